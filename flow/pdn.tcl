# Power grid of rawang_rpc: TopMetal1 straps with rail stacks, Metal5 straps over the macros
source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# supply pins of every cell and macro
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# The reserved Metal4 tracks repeat every reserved_period tracks. Each TopMetal1 strap is centred
# between two of them, so that its one-column rail stacks land on free Metal4 tracks. The VSS
# straps lie half a pitch from the VDD straps, so the pitch is an even number of reserved periods.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set reserved_pitch_x [expr {$reserved_period * $track_pitch_x}]
set strap_pitch [expr {round($top_strap_pitch / $reserved_pitch_x / 2) * 2 * $reserved_pitch_x}]
set first_centre [expr {$core_x0 + $top_strap_offset + $top_strap_width / 2.0}]
set free_phase [expr {($reserved_phase + $reserved_period / 2.0) * $track_pitch_x}]
set first_centre [expr {ceil(($first_centre - $free_phase) / $reserved_pitch_x) * $reserved_pitch_x + $free_phase}]
set strap_offset [expr {$first_centre - $core_x0}]

lassign $grid_layers macro_strap_layer top_strap_layer
define_pdn_grid -name core_grid -voltage_domains CORE -pins $top_strap_layer -starts_with POWER
add_pdn_stripe -grid core_grid -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $top_strap_layer -width $top_strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers [list $rail_layer $top_strap_layer] -max_columns 1

# Metal5 straps over each macro, centred between reserved Metal5 tracks
# (a strap offset counts to the strap's centre line)
set reserved_pitch_y [expr {$reserved_period * $track_pitch_y}]
set macro_strap_pitch [expr {$macro_strap_periods * $reserved_pitch_y}]
set free_phase_y [expr {($reserved_phase + $reserved_period / 2.0) * $track_pitch_y}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set y0 [expr {double([[$inst getBBox] yMin]) / $dbu}]
    set centre [expr {ceil(($y0 + $macro_strap_width - $free_phase_y) / $reserved_pitch_y) * $reserved_pitch_y + $free_phase_y}]
    set grid macro_[string map {. _} $name]
    define_pdn_grid -macro -name $grid -instances [list "^[string map {. \\.} $name]\$"] -starts_with POWER -halo 0
    add_pdn_stripe -grid $grid -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
        -offset [expr {$centre - $y0}]
    add_pdn_connect -grid $grid -layers [list Metal4 $macro_strap_layer]
    add_pdn_connect -grid $grid -layers [list $macro_strap_layer $top_strap_layer]
}

pdngen

# Rail stacks off the reserved Metal5 tracks
# A rail's stack would land on Metal5 at the rail's own y, where its 0.62 um pad blocks the
# nearest reserved track whenever the rail lies within one track of it. The vias above the jog
# layer move to the nearest y midway between two reserved tracks, and a stub on the jog layer
# joins them to the vias left at the rail. The jog is at most half a reserved period, and the
# stub lies in the strap's own Metal4 column, which is clear of the reserved Metal4 tracks.
set landing_step [expr {round($reserved_pitch_y * $dbu)}]
set landing_first [expr {round($free_phase_y * $dbu)}]
set jog [[ord::get_db_tech] findLayer $rail_jog_layer]
set jog_level [$jog getRoutingLevel]
set jog_half_width [expr {[$jog getWidth] / 2}]
set patch_limit [expr {round(1.0 * $dbu)}]
set rail_level [[[ord::get_db_tech] findLayer $rail_layer] getRoutingLevel]

proc via_levels {via} {
    set levels {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} { lappend levels [$layer getRoutingLevel] }
    }
    return [lsort -integer $levels]
}

set moved 0
set kept 0
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set rail_stacks {}
        set uppers {}
        set lowers {}
        set patches {}
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[$box getDX] < $patch_limit && [$box getDY] < $patch_limit \
                    && [[$box getTechLayer] getRoutingLevel] > $jog_level} {
                    set centre "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
                    dict lappend patches $centre $box
                }
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} continue
            set position [$box getViaXY]
            set levels [via_levels $via]
            if {[lindex $levels 0] == $rail_level} {
                dict set rail_stacks $position 1
            }
            if {[lindex $levels 0] >= $jog_level} {
                dict lappend uppers $position $box
            } elseif {[lindex $levels end] == $jog_level} {
                dict set lowers $position $via
            }
        }
        dict for {position unused} $rail_stacks {
            lassign $position x y
            set landing [expr {$landing_first + round(double($y - $landing_first) / $landing_step) * $landing_step}]
            if {$landing == $y || ![dict exists $uppers $position] || ![dict exists $lowers $position]} {
                incr kept
                continue
            }
            set shift [expr {$landing - $y}]
            foreach box [dict get $uppers $position] {
                set upper [list [$box getBlockVia] $x $landing [$box getWireShapeType]]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire {*}$upper
            }
            if {[dict exists $patches $position]} {
                foreach box [dict get $patches $position] {
                    set patch [list [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] \
                        [expr {[$box yMax] + $shift}] [$box getWireShapeType]]
                    odb::dbSBox_destroy $box
                    odb::dbSBox_create $swire {*}$patch
                }
            }
            set reach 0
            foreach pad [[dict get $lowers $position] getBoxes] {
                if {[$pad getTechLayer] eq $jog} { set reach [expr {max($reach, [$pad yMax])}] }
            }
            odb::dbSBox_create $swire $jog [expr {$x - $jog_half_width}] [expr {min($y, $landing) - $reach}] \
                [expr {$x + $jog_half_width}] [expr {max($y, $landing) + $reach}] STRIPE
            incr moved
        }
    }
}
puts "pdn: $moved rail stacks moved to land between reserved Metal5 tracks, $kept in place"

foreach net [list $power_net $ground_net] {
    check_power_grid -net $net -floorplanning
}

write_stage $::env(FLOW_OUT)
