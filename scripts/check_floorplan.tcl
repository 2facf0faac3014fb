# Floorplan and scan targets of rawang_rpc, checked on a placed design and the flow settings
# Reads FLOW_IN (.odb of the router, or .def) and exits 1 on any miss.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

# targets of the plan, and of the compact derivative, the fast grade or the low-power version where FLOW_VARIANT
# names it
set targets {
    core_utilization        0.52
    outline_aspect          1.5
    keepout_width_fraction  0.15
    keepout_height_fraction 0.20
    pair_channel            80.0
    lane_channel            250.0
    slot_min                40.0
    coef_clearance          40.0
    macro_halo              10.0
    reserved_period         4
    padding_sites           1
    padding_min_signal_pins 5
    trunk_spacing_factor    2
    scan_chain_count        8
}
set utilization_margin {0.02 0.06}
set placed_utilization {}
set outline_area_max {}
set target_die {}
set target_stack_place centre
set target_alleys {0.0 0.0}
set target_east_pair {}
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : ""}]
switch -- $variant {
    "" {}
    compact {
        dict set targets core_utilization 0.68
        # Port buffers and repair in placement add about 2.5 points to the 67.9% of the floorplan.
        set utilization_margin {0.02 0.04}
        set outline_area_max 1900000.0
        set target_stack_place east
        set target_alleys {19.2 19.2}
        dict set targets macro_halo 5.0
    }
    fast {
        # The die is release 1.1's; the grade's faster cells and new stages fill about 55.7% of it once placed.
        set placed_utilization 0.557
        set utilization_margin {0.02 0.04}
        set outline_area_max 2250000.0
        set target_die {1826.40 1220.94}
    }
    lp {
        # The die is release 1.1's, which placed at 53.8%; the version's gates and hold register add little.
        set placed_utilization 0.538
        set utilization_margin {0.02 0.04}
        set outline_area_max 2250000.0
        set target_die {1826.40 1220.94}
    }
    default { error "check_floorplan: no targets for the variant $variant" }
}
set target_pin_sides {
    west       {pt_* tl_*}
    east       {rs_*}
    south_east {clk cfg_clk rst_n cfg_rst_n cfg_* scan_*}
}
set target_signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set target_grid_layers {Metal5 TopMetal1}
set target_reserved_layers {Metal4 Metal5}
set target_trunk_layers {Metal4 Metal5}
set target_pin_layers {Metal2 Metal3 Metal4}
set pin_gap 1.0
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

set failures {}
set checked 0
proc fail {message} {
    global failures
    lappend failures $message
    puts "check_floorplan: FAIL $message"
}
proc pass {message} {
    global checked
    incr checked
    puts "check_floorplan: ok   $message"
}
proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} { pass $message } else { fail $message }
}

# settings against the plan
dict for {name value} $targets {
    set actual [set ::$name]
    expect {abs($actual - $value) < 1e-6} "setting $name = $actual (plan $value)"
}
expect {[lindex $signal_layers 1] eq "Metal5" && [lsearch $target_signal_layers [lindex $signal_layers 0]] >= 0} \
    "signal layers [join $signal_layers -] within Metal1-Metal5, up to Metal5"
expect {$grid_layers eq $target_grid_layers} "grid layers $grid_layers"
expect {$reserved_layers eq $target_reserved_layers} "reserved tracks on $reserved_layers"
expect {$trunk_layers eq $target_trunk_layers} "clock trunk on $trunk_layers"
expect {$pin_groups eq $target_pin_sides} "pin groups by edge"
expect {$pin_layer_horizontal in $target_pin_layers && $pin_layer_vertical in $target_pin_layers} \
    "pin layers $pin_layer_horizontal and $pin_layer_vertical"

# design
set input $::env(FLOW_IN)
if {[file extension $input] eq ".def"} {
    read_lef $kit_dir/lef/sg13g2_tech.lef
    read_lef $kit_dir/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
        read_lef $sram_dir/lef/$master.lef
    }
    read_def $input
} else {
    read_db $input
}
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
proc box_of {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}
proc grow {box left bottom right top} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
}

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
expect {abs($aspect / $outline_aspect - 1) < 0.01} [format "outline %.2f x %.2f um, aspect %.3f" \
    [um [$die dx]] [um [$die dy]] $aspect]
if {$target_die ne ""} {
    expect {abs([um [$die dx]] - [lindex $target_die 0]) < 1e-3 && abs([um [$die dy]] - [lindex $target_die 1]) < 1e-3} \
        [format "die %.2f x %.2f um, plan %.2f x %.2f" [um [$die dx]] [um [$die dy]] {*}$target_die]
}
if {$outline_area_max ne ""} {
    set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
    expect {$die_area <= $outline_area_max} [format "die area %.0f um2, at most %.0f" $die_area $outline_area_max]
}

# keep-out as the plan sizes it, from the outline
set keepout [list [expr {round([$die xMax] - $keepout_width_fraction * [$die dx])}] \
    [expr {round([$die yMax] - $keepout_height_fraction * [$die dy])}] [$die xMax] [$die yMax]]
set keepout_um [lmap value $keepout {um $value}]

# utilization: cells (flops not yet swapped counted as their scan twins) over core less macros and keep-out
set cell_area 0.0
set twin_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[$master getType] ne "CORE" || [regexp {fill|decap|tap} [$master getName]]} continue
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    if {[regsub {^sg13g2_df} [$master getName] sg13g2_sdf twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL"} {
            set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
        }
    }
    set twin_area [expr {$twin_area + $area}]
}
lassign $keepout kx0 ky0
set keepout_core [expr {[um [expr {[$core xMax] - max($kx0, [$core xMin])}]] * [um [expr {[$core yMax] - max($ky0, [$core yMin])}]]}]
set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area - $keepout_core}]
set utilization [expr {$twin_area / $free}]
set planned [expr {$placed_utilization eq "" ? $core_utilization : $placed_utilization}]
lassign $utilization_margin below above
expect {$utilization >= $planned - $below && $utilization <= $planned + $above} \
    [format "utilization %.1f%% with scan flops (%.1f%% as placed) of %.0f um2, plan %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $cell_area / $free}] $free [expr {100 * $planned}]]

# keep-out: no rows, cells, macros or pins, and Metal1 to Metal5 blocked
set rows_inside 0
foreach row [$block getRows] {
    if {[overlap [box_of [$row getBBox]] $keepout]} { incr rows_inside }
}
expect {$rows_inside == 0} "keep-out from ([format %.2f [lindex $keepout_um 0]], [format %.2f [lindex $keepout_um 1]]) holds no row ($rows_inside)"
set insts_inside {}
foreach inst [concat $macros $cells] {
    if {[$inst isPlaced] && [overlap [box_of [$inst getBBox]] $keepout]} { lappend insts_inside [$inst getName] }
}
expect {[llength $insts_inside] == 0} "keep-out holds no instance ([llength $insts_inside]: [lrange $insts_inside 0 4])"
set pins_inside {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {$supply && [[$box getTechLayer] getName] eq "TopMetal1"} continue
            if {[touch [box_of $box] $keepout]} { lappend pins_inside [$bterm getName] }
        }
    }
}
expect {[llength $pins_inside] == 0} "keep-out holds no pin but the TopMetal1 supply straps ([lrange $pins_inside 0 4])"
foreach layer_name $keepout_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        lassign [box_of $box] x0 y0 x1 y1
        if {$x0 <= $kx0 && $y0 <= $ky0 && $x1 >= [$die xMax] && $y1 >= [$die yMax]} { set covered 1 }
    }
    expect {$covered} "keep-out blocked for routing on $layer_name"
}

# supply wiring: rails on Metal1, straps on the grid layers, and nothing but TopMetal1 over the keep-out
set supply_inside {}
set supply_layers {}
set jog_stubs 0
set long_jogs {}
set jog_limit [expr {round(($reserved_period * $track_pitch_y / 2 + 0.3) * $dbu)}]
set strap_on_reserved 0
set reserved_step_y [expr {round($track_pitch_y * $dbu)}]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set box [box_of $sbox]
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layer [[$sbox getTechLayer] getName]
                set layers [list $layer]
                set shape [$sbox getWireShapeType]
                if {$layer eq $rail_jog_layer && $shape eq "STRIPE"} {
                    # a rail stack's jog under its strap, which may not run further than half a reserved period
                    if {[$sbox getDY] > $jog_limit} { lappend long_jogs "[$net getName] ([$sbox xMin], [$sbox yMin])" }
                    incr jog_stubs
                } elseif {$shape ne "DRCFILL"} {
                    dict incr supply_layers $layer/$shape
                }
                if {$layer eq "Metal5" && $shape eq "STRIPE"} {
                    set period [expr {$reserved_period * $reserved_step_y}]
                    set first [expr {$reserved_phase * $reserved_step_y}]
                    set low [expr {[$sbox yMin] - $first}]
                    set high [expr {[$sbox yMax] - $first}]
                    if {floor(double($high) / $period) > floor(double($low - 1) / $period)} { incr strap_on_reserved }
                }
            }
            foreach layer $layers {
                if {$layer in $keepout_layers && [overlap $box $keepout]} {
                    lappend supply_inside "[$net getName] $layer"
                }
            }
        }
    }
}
expect {[llength $supply_inside] == 0} "keep-out holds no supply wiring below TopMetal1 ([lrange $supply_inside 0 3])"
expect {[llength $long_jogs] == 0} "$jog_stubs rail jogs on $rail_jog_layer, none over [expr {double($jog_limit) / $dbu}] um ([lrange $long_jogs 0 3])"
set allowed_supply [list $rail_layer/FOLLOWPIN {*}[lmap layer $grid_layers {set layer $layer/STRIPE}]]
set stray_supply [lmap key [dict keys $supply_layers] {
    if {$key in $allowed_supply} continue
    set key
}]
expect {[llength $stray_supply] == 0} "supply wires only as $rail_layer rails and straps on $grid_layers ([dict keys $supply_layers])"
expect {$strap_on_reserved == 0} "Metal5 straps off the reserved tracks ($strap_on_reserved on them)"

# signal wiring, once routed: on the signal layers, and none over the keep-out
set routed 0
set wiring_inside 0
set wiring_layers {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    set layer ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION \
            || $opcode == $::odb::dbWireDecoder_SHORT || $opcode == $::odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            dict incr wiring_layers $layer
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA || $opcode == $::odb::dbWireDecoder_VIA} {
            set layer [[$decoder getLayer] getName]
            dict incr wiring_layers $layer
        } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {$layer in $keepout_layers && [touch [list $x $y $x $y] $keepout]} { incr wiring_inside }
        }
    }
}
if {$routed == 0} {
    puts "check_floorplan: note no signal wiring yet, routed layers not checked"
} else {
    set stray_layers [lmap layer [dict keys $wiring_layers] {
        if {$layer in $target_signal_layers} continue
        set layer
    }]
    expect {[llength $stray_layers] == 0} "signal wiring of $routed nets on [dict keys $wiring_layers]"
    expect {$wiring_inside == 0} "keep-out holds no signal wiring ($wiring_inside points)"
}

# macros: legal, on the grids, facing pairs in the planned places
set grid [$tech getManufacturingGrid]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set x [expr {($sum_x / $count - [$box xMin]) / [$box getDX] - 0.5}]
    set y [expr {($sum_y / $count - [$box yMin]) / [$box getDY] - 0.5}]
    if {abs($y) >= abs($x)} {
        return [expr {$y < 0 ? "bottom" : "top"}]
    }
    return [expr {$x < 0 ? "left" : "right"}]
}

set tiles [dict create]
set coefs [dict create]
foreach inst $macros {
    set name [$inst getName]
    set box [box_of [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set legal [expr {[$inst isPlaced] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}
        && $x0 >= [$core xMin] && $y0 >= [$core yMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax]
        && $x0 % $grid == 0 && $y0 % $grid == 0 && ($x0 - [$core xMin]) % $site_width == 0}]
    expect {$legal} "macro $name fixed inside the core on the manufacturing and site grids"
    foreach other $macros {
        if {$other ne $inst && [overlap $box [box_of [$other getBBox]]]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    if {[regexp $tile_pattern $name -> slot bank]} {
        dict set tiles $bank $slot $inst
    } elseif {[regexp $coef_pattern $name -> index]} {
        dict set coefs $index $inst
    } else {
        fail "macro $name is none of the plan's"
    }
}
expect {[dict size $tiles] == 4 && [dict size $coefs] == 2} "four tile pairs and two coefficient macros"

proc compare_height {a b} {
    return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}

# Checks one facing pair; the pins of the upper macro point down, those of the lower one up.
proc check_pair {label upper lower channel} {
    global dbu row_height core
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    set upper_side [pin_side $upper]
    set lower_side [pin_side $lower]
    expect {$upper_side eq "bottom" && $lower_side eq "top"} \
        "$label: [$upper getName] [$upper getOrient] pins $upper_side, [$lower getName] [$lower getOrient] pins $lower_side"
    set gap [expr {[$upper_box yMin] - [$lower_box yMax]}]
    expect {[$upper_box xMin] == [$lower_box xMin] && $gap >= round($channel * $dbu) && $gap < round($channel * $dbu) + $row_height} \
        [format "%s: stacked in line, %.2f um between pin edges (plan %.0f)" $label [um $gap] $channel]
    expect {([$upper_box yMin] - [$core yMin]) % $row_height == 0 && ([$lower_box yMax] - [$core yMin]) % $row_height == 0} \
        "$label: pin edges on row boundaries"
}

if {[dict size $tiles] == 4 && [dict size $coefs] == 2} {
    dict for {bank slots} $tiles {
        lassign [lsort -command compare_height [dict values $slots]] lower upper
        check_pair "tile pair $bank" $upper $lower $pair_channel
    }
    set coef_lower [dict get $coefs 0]
    set coef_upper [dict get $coefs 1]
    check_pair "coefficient stack" $coef_upper $coef_lower $lane_channel

    # north row west of the keep-out, with slots between the pairs
    set previous ""
    foreach bank $north_pairs {
        set upper [lindex [lsort -command compare_height [dict values [dict get $tiles $bank]]] end]
        set box [$upper getBBox]
        expect {[$core yMax] - [$box yMax] < $row_height && [$box xMax] <= $kx0} \
            "tile pair $bank in the north row, west of the keep-out"
        if {$previous ne ""} {
            set slot [expr {[$box xMin] - [$previous xMax]}]
            expect {$slot >= round($slot_min * $dbu)} [format "slot of %.2f um west of tile pair %s" [um $slot] $bank]
        }
        set previous $box
    }
    expect {$east_pair eq $target_east_pair} "pair below the keep-out: [expr {$east_pair eq "" ? "none" : $east_pair}]"
    if {$east_pair ne ""} {
        set east_boxes [lmap inst [dict values [dict get $tiles $east_pair]] {$inst getBBox}]
        set east_top [tcl::mathfunc::max {*}[lmap box $east_boxes {$box yMax}]]
        set east_west [tcl::mathfunc::min {*}[lmap box $east_boxes {$box xMin}]]
        expect {$east_top <= $ky0 && $east_west >= [$previous xMax]} \
            [format "tile pair %s below the keep-out (top %.2f um) and east of the north row" $east_pair [um $east_top]]
    }
    set corner_boxes [lmap inst [dict values [dict get $tiles $corner_pair]] {$inst getBBox}]
    set corner_x1 [tcl::mathfunc::max {*}[lmap box $corner_boxes {$box xMax}]]
    lassign $target_alleys west_alley_target east_alley_target
    expect {[list $west_alley $east_alley] eq $target_alleys} "alleys of $west_alley um (west) and $east_alley um (east)"
    expect {[tcl::mathfunc::min {*}[lmap box $corner_boxes {$box xMin}]] == [$core xMin] + round($west_alley_target * $dbu)
        && [tcl::mathfunc::min {*}[lmap box $corner_boxes {$box yMin}]] - [$core yMin] < $row_height} \
        "tile pair $corner_pair in the south-west corner"
    set coef_box [$coef_lower getBBox]
    expect {[$coef_box yMin] - [$core yMin] < $row_height && [$coef_box xMin] - $corner_x1 >= round($coef_clearance * $dbu)} \
        [format "coefficient stack on the south edge, %.2f um east of tile pair %s" [um [expr {[$coef_box xMin] - $corner_x1}]] $corner_pair]
    if {$target_stack_place eq "east"} {
        set gap [expr {[$core xMax] - [$coef_box xMax] - round($east_alley_target * $dbu)}]
        expect {$gap >= 0 && $gap < $site_width} \
            [format "coefficient stack at the core's east edge, %.2f um from it" [um [expr {[$core xMax] - [$coef_box xMax]}]]]
    } else {
        set middle [expr {([$coef_box xMin] + [$coef_box xMax]) / 2.0 - ([$core xMin] + [$core xMax]) / 2.0}]
        expect {abs($middle) < 2 * $site_width || [$coef_box xMin] - $corner_x1 < round($coef_clearance * $dbu) + $site_width} \
            [format "coefficient stack centred on the south edge (%.2f um off the centre)" [um $middle]]
    }
}

# halos: no cell within macro_halo of a macro edge without pins
set halo [expr {round($macro_halo * $dbu)}]
set halo_boxes {}
foreach inst $macros {
    set box [box_of [$inst getBBox]]
    set side [pin_side $inst]
    lassign [list $halo $halo $halo $halo] left bottom right top
    set $side 0
    lappend halo_boxes [grow $box $left $bottom $right $top]
}
set in_halo {}
foreach inst $cells {
    if {![$inst isPlaced]} continue
    set box [box_of [$inst getBBox]]
    foreach halo_box $halo_boxes {
        if {[overlap $box $halo_box]} { lappend in_halo [$inst getName] ; break }
    }
}
expect {[llength $in_halo] == 0} "no cell in a macro halo ([llength $in_halo]: [lrange $in_halo 0 3])"

# pins: side, layer, spacing, and never facing a macro
set coef_east 0
set coef_west [$die xMax]
foreach inst $macros {
    if {[regexp $coef_pattern [$inst getName]]} {
        set coef_east [expr {max($coef_east, [[$inst getBBox] xMax])}]
        set coef_west [expr {min($coef_west, [[$inst getBBox] xMin])}]
    }
}
set reach_x [expr {[$core xMin] - [$die xMin] + $halo}]
set reach_y [expr {[$core yMin] - [$die yMin] + $halo}]
set macro_boxes [lmap inst $macros {box_of [$inst getBBox]}]
set along {west {} east {} south {} north {}}
set pin_faults {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ni $grid_layers} { lappend pin_faults "$name supply pin on [[$box getTechLayer] getName]" }
            }
        }
        continue
    }
    incr signal_ports
    set group ""
    dict for {side patterns} $target_pin_sides {
        foreach pattern $patterns {
            if {$group eq "" && [string match $pattern $name]} { set group $side }
        }
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        lappend pin_faults "$name unplaced"
        continue
    }
    set shape [lindex [[lindex $bpins 0] getBoxes] 0]
    set box [box_of $shape]
    set layer [[$shape getTechLayer] getName]
    lassign $box x0 y0 x1 y1
    if {$x0 == [$die xMin]} {
        set edge west ; set inward [list $x0 $y0 [expr {$x1 + $reach_x}] $y1]
    } elseif {$x1 == [$die xMax]} {
        set edge east ; set inward [list [expr {$x0 - $reach_x}] $y0 $x1 $y1]
    } elseif {$y0 == [$die yMin]} {
        set edge south ; set inward [list $x0 $y0 $x1 [expr {$y1 + $reach_y}]]
    } elseif {$y1 == [$die yMax]} {
        set edge north ; set inward [list $x0 [expr {$y0 - $reach_y}] $x1 $y1]
    } else {
        lappend pin_faults "$name off the edge"
        continue
    }
    if {$group eq ""} {
        lappend pin_faults "$name in no pin group"
        continue
    }
    set wanted [dict get {west west east east south_east south} $group]
    if {$edge ne $wanted} { lappend pin_faults "$name on the $edge edge, not $wanted" }
    if {$group eq "south_east" && $target_stack_place eq "centre" && $x0 <= $coef_east} {
        lappend pin_faults "$name west of the coefficient stack's east end"
    }
    if {$group eq "south_east" && $target_stack_place eq "east" && $x0 >= $coef_west} {
        lappend pin_faults "$name east of the coefficient stack's west end"
    }
    if {$layer ni $target_pin_layers} { lappend pin_faults "$name on $layer" }
    if {$layer eq "Metal4"} {
        set step [expr {round($track_pitch_x * $dbu)}]
        set centre [expr {($x0 + $x1) / 2}]
        if {$centre % $step == 0 && ($centre / $step - $reserved_phase) % $reserved_period == 0} {
            lappend pin_faults "$name on a reserved Metal4 track"
        }
    }
    foreach macro_box $macro_boxes {
        if {[overlap $inward $macro_box]} { lappend pin_faults "$name under a macro" }
    }
    if {$edge in {west east}} {
        dict lappend along $edge [list $y0 $y1 $name]
    } else {
        dict lappend along $edge [list $x0 $x1 $name]
    }
}
dict for {edge spans} $along {
    set previous ""
    foreach span [lsort -integer -index 0 $spans] {
        if {$previous ne "" && [lindex $span 0] - [lindex $previous 1] < round($pin_gap * $dbu)} {
            lappend pin_faults "[lindex $previous 2] and [lindex $span 2] closer than $pin_gap um"
        }
        set previous $span
    }
}
expect {[llength $pin_faults] == 0} "pins of $signal_ports ports on their sides and layers, $pin_gap um apart, none facing a macro ([lrange $pin_faults 0 4])"

# scan chains, once stitched
set flop_masters {^sg13g2_s?df}
set latch_masters {^sg13g2_dl[hl]}
proc scan_pin {master} {
    foreach name {SCD SI} {
        if {[$master findMTerm $name] ne "NULL"} { return $name }
    }
    return ""
}
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} { set next $input }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}
# Next element of a chain: a scan input, a lockup latch or a scan output, through buffers
proc chain_next {net} {
    set front [list $net]
    set seen {}
    for {set depth 0} {$depth < 64 && [llength $front] > 0} {incr depth} {
        set next_front {}
        foreach net $front {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { return [list port $bterm] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq [scan_pin $master]} { return [list flop $inst] }
                if {$pin eq "D" && [regexp $::latch_masters [$master getName]]} { return [list latch $inst] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {_(buf|inv|dlygate[0-9a-z]*)_} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next_front [$output getNet] }
                    }
                }
            }
        }
        set front $next_front
    }
    return {}
}
proc output_net {inst} {
    foreach name {Q Q_N} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

set scan_inputs {}
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {[string match scan_in* $name]} { lappend scan_inputs [$block findBTerm $name] }
}
set stitched 0
foreach bterm $scan_inputs {
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} { set stitched 1 }
}
if {!$stitched} {
    puts "check_floorplan: note scan chains not stitched yet, chain check skipped"
} else {
    set lengths {}
    set on_chain [dict create]
    set chain_faults {}
    foreach bterm $scan_inputs {
        set net [$bterm getNet]
        set length 0
        set domain ""
        set latch_since_flop 0
        set end ""
        while {1} {
            set step [chain_next $net]
            if {[llength $step] == 0} { lappend chain_faults "[$bterm getName] chain broken after $length flops" ; break }
            lassign $step kind object
            if {$kind eq "port"} { set end [$object getName] ; break }
            if {$kind eq "latch"} {
                set latch_since_flop 1
                set net [output_net $object]
                continue
            }
            if {[dict exists $on_chain [$object getName]]} { lappend chain_faults "[$object getName] on two chains" ; break }
            dict set on_chain [$object getName] 1
            incr length
            set root [clock_root [$object findITerm CLK]]
            if {$domain ne "" && $root ne $domain && !$latch_since_flop} {
                lappend chain_faults "[$bterm getName] passes from $domain to $root at [$object getName] without a lockup latch"
            }
            set domain $root
            set latch_since_flop 0
            set net [output_net $object]
            if {$net eq "NULL"} { lappend chain_faults "[$object getName] drives nothing" ; break }
        }
        lappend lengths $length
        puts "check_floorplan: chain [$bterm getName] to $end, $length flops"
    }
    set unscanned {}
    set scan_flops 0
    foreach inst $cells {
        set master [$inst getMaster]
        if {![regexp $flop_masters [$master getName]]} continue
        if {[scan_pin $master] eq ""} { lappend unscanned [$inst getName] ; continue }
        incr scan_flops
        if {![dict exists $on_chain [$inst getName]]} { lappend unscanned [$inst getName] }
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    expect {[llength $lengths] == $scan_chain_count} "[llength $lengths] scan chains (plan $scan_chain_count)"
    expect {$longest - $shortest <= max(1, $scan_chain_spread * $longest)} "chain lengths $shortest to $longest flops"
    expect {[llength $chain_faults] == 0} "chains traced from scan_in to scan_out ([lrange $chain_faults 0 3])"
    expect {[llength $unscanned] == 0} "every flop on a chain, $scan_flops scan flops ([llength $unscanned] off: [lrange $unscanned 0 3])"
}

puts "check_floorplan: [expr {$checked + [llength $failures]}] checks, [llength $failures] failed"
if {[llength $failures] > 0} {
    exit 1
}
