# Floorplan of rawang_rpc: outline, keep-out, macros, halos and pins
source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design $design_top
if {[info exists ::env(FLOW_SDC)] && [file exists $::env(FLOW_SDC)]} {
    read_sdc $::env(FLOW_SDC)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc to_um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# Side of a master (in its own frame) that carries its signal pins
proc master_pin_side {master} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    set x [expr {$sum_x / $count / [$master getWidth] - 0.5}]
    set y [expr {$sum_y / $count / [$master getHeight] - 0.5}]
    if {abs($y) >= abs($x)} {
        return [expr {$y < 0 ? "bottom" : "top"}]
    }
    return [expr {$x < 0 ? "left" : "right"}]
}

# standard-cell area, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regsub {^sg13g2_df} [$master getName] sg13g2_sdf twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL"} {
            set area [expr {[to_um [$twin getWidth]] * [to_um [$twin getHeight]]}]
            incr flop_count
        }
    }
    set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: cell area %.0f um2 (%d flops as scan twins), macro area %.0f um2" \
    $cell_area $flop_count $macro_area]

# outline from utilization: cells / (core - macros - keep-out)
proc free_area {height} {
    global outline_aspect core_margin_x core_margin_y keepout_width_fraction keepout_height_fraction macro_area
    set width [expr {$outline_aspect * $height}]
    set core [expr {($width - 2 * $core_margin_x) * ($height - 2 * $core_margin_y)}]
    set keepout [expr {($keepout_width_fraction * $width - $core_margin_x) \
        * ($keepout_height_fraction * $height - $core_margin_y)}]
    return [expr {$core - $keepout - $macro_area}]
}
if {$die_size ne ""} {
    set core_width [expr {[lindex $die_size 0] - 2 * $core_margin_x}]
    set core_height [expr {[lindex $die_size 1] - 2 * $core_margin_y}]
} elseif {$outline_area eq ""} {
    set needed [expr {$cell_area / $core_utilization}]
    set low 100.0
    set high 20000.0
    while {$high - $low > 0.01} {
        set middle [expr {($low + $high) / 2.0}]
        if {[free_area $middle] < $needed} { set low $middle } else { set high $middle }
    }
    set core_width [expr {ceil(($outline_aspect * $high - 2 * $core_margin_x) / $site_width) * $site_width}]
    set core_height [expr {ceil(($high - 2 * $core_margin_y) / $row_height) * $row_height}]
} else {
    set high [expr {sqrt($outline_area / $outline_aspect)}]
    set core_height [expr {floor(($high - 2 * $core_margin_y) / $row_height + 1e-6) * $row_height}]
    set core_width [expr {floor(($outline_aspect * ($core_height + 2 * $core_margin_y) - 2 * $core_margin_x) \
        / $site_width + 1e-6) * $site_width}]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks on the cell grid for Metal1 to Metal5, kit pitches above
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    if {$name in $track_layers} {
        make_tracks $name -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
    } else {
        make_tracks $name
    }
}

# north-east keep-out
set keepout_x0 [snap_down [expr {$die_width * (1 - $keepout_width_fraction)}] $core_x0 $site_width]
set keepout_y0 [snap_down [expr {$die_height * (1 - $keepout_height_fraction)}] $core_y0 $row_height]
set keepout [list $keepout_x0 $keepout_y0 $die_width $die_height]
create_blockage -region $keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    create_obstruction -region $keepout -layer $layer
}

# Rows stop one row below the keep-out and three sites west of it, so that no rail of a row
# beside it enters the keep-out.
set row_stop_x [expr {round(($keepout_x0 - 3 * $site_width) * $dbu)}]
set row_stop_y [expr {round(($keepout_y0 - $row_height) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $row_stop_y || [$box xMax] <= $row_stop_x} continue
    set origin [$row getOrigin]
    set sites [expr {($row_stop_x - [lindex $origin 0]) / [$row getSpacing]}]
    set name [$row getName]
    set orient [$row getOrient]
    set row_site [$row getSite]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $spacing
    }
}

# macros by master and instance name
set tile_macros [dict create]
set coef_macros [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $tile_master && [regexp $tile_pattern [$inst getName] -> slot bank]} {
        dict set tile_macros $bank $slot $inst
    } elseif {$master_name eq $coef_master && [regexp $coef_pattern [$inst getName] -> index]} {
        dict set coef_macros $index $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "floorplan: macro [$inst getName] ($master_name) has no place in the plan"
    }
}
if {[dict size $tile_macros] != 4 || [dict size $coef_macros] != 2} {
    error "floorplan: expected four tile pairs and two coefficient macros"
}

# orientations that turn the pins down and up
set tile_lef_side [master_pin_side [$db findMaster $tile_master]]
set coef_lef_side [master_pin_side [$db findMaster $coef_master]]
foreach side [list $tile_lef_side $coef_lef_side] {
    if {$side ni {bottom top}} {
        error "floorplan: macro pins on the $side edge, the plan needs them on a long edge"
    }
}
proc pins_down {lef_side} { return [expr {$lef_side eq "bottom" ? "R0" : "MX"}] }
proc pins_up {lef_side} { return [expr {$lef_side eq "bottom" ? "MX" : "R0"}] }

set tile_width [to_um [[$db findMaster $tile_master] getWidth]]
set tile_height [to_um [[$db findMaster $tile_master] getHeight]]
set coef_width [to_um [[$db findMaster $coef_master] getWidth]]
set coef_height [to_um [[$db findMaster $coef_master] getHeight]]
set channel_pitch [expr {ceil($pair_channel / $row_height - 1e-6) * $row_height}]
set lane_pitch [expr {ceil($lane_channel / $row_height - 1e-6) * $row_height}]

# Slots share what the keep-out leaves of the north row.
set slot [expr {($keepout_x0 - $core_x0 - [llength $north_pairs] * $tile_width) / ([llength $north_pairs] - 1)}]
set slot [expr {floor($slot / $site_width + 1e-6) * $site_width}]
if {$slot_width ne ""} {
    set slot $slot_width
}
if {$slot < $slot_min} {
    set needed_width [expr {([llength $north_pairs] * $tile_width + ([llength $north_pairs] - 1) * $slot_min \
        + $core_x0) / (1 - $keepout_width_fraction)}]
    error [format "floorplan: north macro row does not fit, slots of %.1f um (%.0f um needed) in an outline %.1f um wide; it needs %.0f um, or pair [lindex $north_pairs end] moves below the keep-out" \
        $slot $slot_min $die_width $needed_width]
}

# Each pair puts its pin edges on row boundaries, upper macro pins down and lower macro pins up.
set lower_slot [expr {1 - $upper_slot}]
set macro_places {}
proc place_pair {bank x upper_pin_edge} {
    global tile_macros upper_slot lower_slot tile_height channel_pitch tile_lef_side macro_places
    set upper [dict get $tile_macros $bank $upper_slot]
    set lower [dict get $tile_macros $bank $lower_slot]
    lappend macro_places [list $upper $x $upper_pin_edge [pins_down $tile_lef_side] bottom]
    set lower_pin_edge [expr {$upper_pin_edge - $channel_pitch}]
    lappend macro_places [list $lower $x [expr {$lower_pin_edge - $tile_height}] [pins_up $tile_lef_side] top]
}

# Slots may share the room by weight, each snapped to sites and the last one taking the rest.
set north_pin_edge [snap_down [expr {$core_y1 - $tile_height}] $core_y0 $row_height]
if {$slot_weights eq ""} {
    set column 0
    foreach bank $north_pairs {
        place_pair $bank [expr {$core_x0 + $column * ($tile_width + $slot)}] $north_pin_edge
        incr column
    }
} else {
    set room [expr {$keepout_x0 - $core_x0 - $west_alley - [llength $north_pairs] * $tile_width}]
    set weight_sum [tcl::mathop::+ {*}$slot_weights]
    set slot_widths {}
    foreach weight [lrange $slot_weights 0 end-1] {
        lappend slot_widths [expr {floor($room * $weight / $weight_sum / $site_width + 1e-6) * $site_width}]
    }
    lappend slot_widths [expr {floor(($room - [tcl::mathop::+ 0.0 {*}$slot_widths]) / $site_width + 1e-6) * $site_width}]
    set slot [tcl::mathfunc::min {*}$slot_widths]
    if {$slot < $slot_min} {
        error [format "floorplan: a slot of %.1f um is narrower than %.0f um" $slot $slot_min]
    }
    set x [expr {$core_x0 + $west_alley}]
    foreach bank $north_pairs width [concat $slot_widths 0] {
        place_pair $bank $x $north_pin_edge
        set x [expr {$x + $tile_width + $width}]
    }
    puts "floorplan: slots of [join [lmap width $slot_widths {format %.2f $width}] { and }] um"
}
set south_pin_edge [snap_up [expr {$core_y0 + $tile_height}] $core_y0 $row_height]
place_pair $corner_pair [expr {$core_x0 + $west_alley}] [expr {$south_pin_edge + $channel_pitch}]

# A pair east of the north row stands below the keep-out, with a strip of the core east of it.
if {$east_pair ne ""} {
    set east_pin_edge [snap_down [expr {$keepout_y0 - $tile_height}] $core_y0 $row_height]
    set east_x [snap_down [expr {$core_x1 - $east_strip - $tile_width}] $core_x0 $site_width]
    place_pair $east_pair $east_x $east_pin_edge
}

if {$coef_stack_place eq "east"} {
    set coef_x [snap_down [expr {$core_x1 - $east_alley - $coef_width}] $core_x0 $site_width]
} else {
    set coef_x [snap_down [expr {($core_x0 + $core_x1 - $coef_width) / 2.0}] $core_x0 $site_width]
}
set coef_x_min [snap_up [expr {$core_x0 + $tile_width + $coef_clearance}] $core_x0 $site_width]
if {$coef_x < $coef_x_min} { set coef_x $coef_x_min }
set coef_pin_edge [snap_up [expr {$core_y0 + $coef_height}] $core_y0 $row_height]
lappend macro_places [list [dict get $coef_macros 0] $coef_x [expr {$coef_pin_edge - $coef_height}] \
    [pins_up $coef_lef_side] top]
lappend macro_places [list [dict get $coef_macros 1] $coef_x [expr {$coef_pin_edge + $lane_pitch}] \
    [pins_down $coef_lef_side] bottom]

set north_row_bottom [expr {$north_pin_edge - $channel_pitch - $tile_height}]
set middle_band_bottom [expr {max($south_pin_edge + $channel_pitch + $tile_height, $coef_pin_edge + $lane_pitch + $coef_height)}]
if {$north_row_bottom - $middle_band_bottom < 2 * $macro_halo} {
    error [format "floorplan: no middle band between the macro rows (%.1f um)" [expr {$north_row_bottom - $middle_band_bottom}]]
}

foreach place $macro_places {
    lassign $place inst x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-40s %-3s at (%.2f, %.2f)" [$inst getName] $orient $x $y]
}

# Rows stop short of the macros, because a rail on the macro edge would touch its Metal1.
cut_rows -halo_width_x $macro_halo -halo_width_y [expr {$row_height / 4}]

# halos on the edges without pins, clipped to the core
proc clip_to_core {x0 y0 x1 y1} {
    global core_x0 core_y0 core_x1 core_y1
    return [list [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] \
        [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
}
foreach place $macro_places {
    lassign $place inst x y orient pin_side
    set box [$inst getBBox]
    set x0 [to_um [$box xMin]]
    set y0 [to_um [$box yMin]]
    set x1 [to_um [$box xMax]]
    set y1 [to_um [$box yMax]]
    set halos [dict create \
        left   [list [expr {$x0 - $macro_halo}] $y0 $x0 $y1] \
        right  [list $x1 $y0 [expr {$x1 + $macro_halo}] $y1] \
        bottom [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] $y0] \
        top    [list [expr {$x0 - $macro_halo}] $y1 [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]]
    dict for {side region} $halos {
        if {$side eq $pin_side} continue
        lassign [clip_to_core {*}$region] hx0 hy0 hx1 hy1
        if {$hx1 > $hx0 && $hy1 > $hy0} {
            create_blockage -region [list $hx0 $hy0 $hx1 $hy1]
        }
    }
}

# Soft blockages at both ends of each pair channel keep logic out of the channel mouths,
# where the routes into the channel crowd. A third one fills the middle of the channel and
# leaves a band of pin_band_rows along each pin edge for the capture registers, the tile select
# and the write fan-out. Other logic placed in a channel has to reach the rest of its module
# through the mouths, which it overflowed.
dict for {bank slots} $tile_macros {
    set upper [[dict get $slots $upper_slot] getBBox]
    set lower [[dict get $slots $lower_slot] getBBox]
    set x0 [to_um [$upper xMin]]
    set x1 [to_um [$upper xMax]]
    set y0 [to_um [$lower yMax]]
    set y1 [to_um [$upper yMin]]
    set band [expr {$pin_band_rows * $row_height}]
    create_blockage -soft -region [list $x0 $y0 [expr {$x0 + $mouth_depth}] $y1]
    create_blockage -soft -region [list [expr {$x1 - $mouth_depth}] $y0 $x1 $y1]
    create_blockage -soft -region [list [expr {$x0 + $mouth_depth}] [expr {$y0 + $band}] \
        [expr {$x1 - $mouth_depth}] [expr {$y1 - $band}]]
}

# Where slots are narrow, a partial blockage caps their cell density, so that their vertical tracks
# stay with the routes of the pairs beside them.
set north_boxes [lmap bank $north_pairs {[dict get $tile_macros $bank $lower_slot] getBBox}]
if {$slot_max_density ne ""} {
    foreach west_box [lrange $north_boxes 0 end-1] east_box [lrange $north_boxes 1 end] {
        create_blockage -region [list [to_um [$west_box xMax]] [to_um [$west_box yMin]] [to_um [$east_box xMin]] $core_y1] \
            -max_density $slot_max_density
    }
}

# Below a slot, where its routes and the clock trunk to the north row fan out into the middle band,
# a strip of the band may stay free of logic too.
if {$slot_mouth_depth ne ""} {
    foreach west_box [lrange $north_boxes 0 end-1] east_box [lrange $north_boxes 1 end] {
        set mouth_top [to_um [$west_box yMin]]
        create_blockage -soft -region [list [to_um [$west_box xMax]] [expr {$mouth_top - $slot_mouth_depth}] \
            [to_um [$east_box xMin]] $mouth_top]
    }
}

# Routes between the lane channel and the middle band turn around the ends of the upper
# coefficient macro. The neck between pair 3 and the stack, the strip of the same width beside
# the stack's east end and a square of that width above each top corner are kept free of logic,
# and the lane channel gets mouths like the pair channels.
set pair_macro [[dict get $tile_macros $corner_pair $upper_slot] getBBox]
set stack_top [[dict get $coef_macros 1] getBBox]
set stack_bottom [[dict get $coef_macros 0] getBBox]
set stack_x0 [to_um [$stack_top xMin]]
set stack_x1 [to_um [$stack_top xMax]]
set stack_y1 [to_um [$stack_top yMax]]
set neck [expr {$stack_x0 - [to_um [$pair_macro xMax]]}]
if {$neck_blockages} {
    create_blockage -soft -region [list [to_um [$pair_macro xMax]] [to_um [$pair_macro yMin]] $stack_x0 $stack_y1]
    create_blockage -soft -region [list $stack_x1 [to_um [$stack_top yMin]] [expr {$stack_x1 + $neck}] $stack_y1]
    foreach corner_x [list $stack_x0 $stack_x1] {
        create_blockage -soft -region [list [expr {$corner_x - $neck}] $stack_y1 [expr {$corner_x + $neck}] [expr {$stack_y1 + $neck}]]
    }
}
set lane_y0 [to_um [$stack_bottom yMax]]
set lane_y1 [to_um [$stack_top yMin]]
create_blockage -soft -region [list $stack_x0 $lane_y0 [expr {$stack_x0 + $mouth_depth}] $lane_y1]
# A stack flush with the core edge has no east mouth.
if {$core_x1 - $stack_x1 >= $macro_halo} {
    create_blockage -soft -region [list [expr {$stack_x1 - $mouth_depth}] $lane_y0 $stack_x1 $lane_y1]
}
# Routes between the lane channel's west mouth and the band above the stack turn around the west end
# of the upper coefficient macro. A strip west of it and a square above its corner stay free of logic.
if {$stack_corner_blockage ne ""} {
    set reach $stack_corner_blockage
    create_blockage -soft -region [list [expr {$stack_x0 - $reach}] [to_um [$stack_top yMin]] $stack_x0 $stack_y1]
    create_blockage -soft -region [list [expr {$stack_x0 - $reach}] $stack_y1 [expr {$stack_x0 + $reach}] [expr {$stack_y1 + $reach}]]
}

# Outside the mouths of pair 3's channel and the lane channel, where no neck blockage covers them,
# strips of the mouth depth stay free of logic too.
if {$outer_mouths} {
    set corner_upper [[dict get $tile_macros $corner_pair $upper_slot] getBBox]
    set corner_lower [[dict get $tile_macros $corner_pair $lower_slot] getBBox]
    set corner_x1 [to_um [$corner_upper xMax]]
    create_blockage -soft -region [list $corner_x1 [to_um [$corner_lower yMax]] [expr {$corner_x1 + $mouth_depth}] [to_um [$corner_upper yMin]]]
    create_blockage -soft -region [list [expr {$stack_x0 - $mouth_depth}] $lane_y0 $stack_x0 $lane_y1]
}
puts [format "floorplan: neck of %.2f um beside both ends of the coefficient stack" $neck]

# pins: each group in the longest stretch of its edge that no macro or keep-out faces
proc port_names {patterns} {
    global block
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names && $name ni $matched} {
                lappend matched $name
            }
        }
        foreach name [lsort -dictionary $matched] {
            lappend names $name
        }
    }
    return $names
}

proc free_stretches {edge} {
    global block core_x0 core_y0 core_x1 core_y1 pin_macro_clearance keepout dbu west_alley east_alley
    if {$edge in {west east}} {
        set span [list $core_y0 $core_y1]
    } else {
        set span [list $core_x0 $core_x1]
    }
    set blocked {}
    set obstacles [list $keepout]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        switch $edge {
            west  { set near [expr {$x0 - $core_x0 < $pin_macro_clearance + $west_alley}] ; set range [list $y0 $y1] }
            east  { set near [expr {$core_x1 - $x1 < $pin_macro_clearance + $east_alley}] ; set range [list $y0 $y1] }
            south { set near [expr {$y0 - $core_y0 < $pin_macro_clearance}] ; set range [list $x0 $x1] }
            north { set near [expr {$core_y1 - $y1 < $pin_macro_clearance}] ; set range [list $x0 $x1] }
        }
        if {$near} {
            lappend blocked [list [expr {[lindex $range 0] - $pin_macro_clearance}] \
                [expr {[lindex $range 1] + $pin_macro_clearance}]]
        }
    }
    set stretches [list $span]
    foreach cut $blocked {
        lassign $cut cut_low cut_high
        set kept {}
        foreach stretch $stretches {
            lassign $stretch low high
            if {$cut_high <= $low || $cut_low >= $high} {
                lappend kept $stretch
                continue
            }
            if {$cut_low > $low} { lappend kept [list $low $cut_low] }
            if {$cut_high < $high} { lappend kept [list $cut_high $high] }
        }
        set stretches $kept
    }
    return $stretches
}

proc place_pin_group {names edge} {
    global pin_layer_horizontal pin_layer_vertical pin_min_pitch pin_max_pitch track_pitch_x track_pitch_y die_width
    set best {0 0}
    foreach stretch [free_stretches $edge] {
        if {[lindex $stretch 1] - [lindex $stretch 0] > [lindex $best 1] - [lindex $best 0]} {
            set best $stretch
        }
    }
    lassign $best low high
    if {$edge in {west east}} {
        set layer $pin_layer_horizontal
        set track $track_pitch_y
    } else {
        set layer $pin_layer_vertical
        set track $track_pitch_x
    }
    set count [llength $names]
    set pitch [expr {floor(min($pin_max_pitch, ($high - $low) / $count) / $track) * $track}]
    set least [expr {ceil($pin_min_pitch / $track - 1e-6) * $track}]
    if {$pitch < $least} {
        error [format "floorplan: %d pins do not fit on the %s edge (%.1f um free)" $count $edge [expr {$high - $low}]]
    }
    set start [expr {round((($low + $high) / 2.0 - ($count - 1) * $pitch / 2.0) / $track) * $track}]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $pitch}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts [format "floorplan: %d pins on the %s edge from %.2f at a pitch of %.2f um on %s" \
        $count $edge $start $pitch $layer]
}

# The south-east group is centred on the stretch east of the coefficient stack. Started at the
# stack, it drew the configuration registers and the clock root onto the stack's east end,
# where the lane channel's routes turn north.
dict for {group patterns} $pin_groups {
    set edge [dict get {west west east east south_east south} $group]
    place_pin_group [port_names $patterns] $edge
}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced] > 0} {
    error "floorplan: ports in no pin group: $unplaced"
}

# summary
set keepout_core [expr {($core_x1 - $keepout_x0) * ($core_y1 - $keepout_y0)}]
set free [expr {$core_width * $core_height - $macro_area - $keepout_core}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, keep-out from (%.2f, %.2f), slots %.2f um" \
    $die_width $die_height $core_width $core_height $keepout_x0 $keepout_y0 $slot]
puts [format "floorplan: utilization %.1f%% of %.0f um2 free core" [expr {100.0 * $cell_area / $free}] $free]

# scan flop swap
# The swap runs here, on the floorplan and before the power grid, once its script is in the flow.
set scan_swap [file join $flow_dir $scan_swap_script]
if {[file exists $scan_swap]} {
    source $scan_swap
} else {
    puts "floorplan: no scan flop swap in the flow yet ($scan_swap_script)"
}

write_stage $::env(FLOW_OUT)
