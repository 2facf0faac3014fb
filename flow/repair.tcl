# Repair of rawang_rpc on the routed database: slew and capacitance on extracted wires
source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $::env(FLOW_IN)
source $flow_dir/rules.tcl
source $flow_dir/timing.tcl
read_modes
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
lassign $signal_layers bottom_layer top_layer

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
report_stage_timing repair "routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_before.rpt

# shapes of a net's wire, and trunk wire below the trunk layers away from the pins that it serves
proc net_shapes {net layers} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING" || [$layer getName] ni $layers} continue
                lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } elseif {[[$shape getTechLayer] getName] in $layers} {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

proc low_trunk_loads {reach} {
    global trunk_rule
    set block [ord::get_db_block]
    set loads {}
    set ::low_trunk_nets {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne $trunk_rule} continue
        set pins [lmap iterm [$net getITerms] {
            set box [$iterm getBBox]
            list $iterm [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pins [list port [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach shape [net_shapes $net {Metal1 Metal2 Metal3}] {
            lassign $shape layer x0 y0 x1 y1
            set nearest {}
            set distance {}
            set access 0
            foreach pin $pins {
                lassign $pin iterm px0 py0 px1 py1
                if {$x0 >= $px0 - $reach && $x1 <= $px1 + $reach && $y0 >= $py0 - $reach && $y1 <= $py1 + $reach} {
                    set access 1
                    break
                }
                if {$iterm eq "port" || ![$iterm isInputSignal]} continue
                set gap [expr {max($px0 - $x1, $x0 - $px1, 0) + max($py0 - $y1, $y0 - $py1, 0)}]
                if {$distance eq "" || $gap < $distance} {
                    set distance $gap
                    set nearest [$iterm getInst]
                }
            }
            if {!$access && $net ni $::low_trunk_nets} { lappend ::low_trunk_nets $net }
            if {!$access && $nearest ne "" && $nearest ni $loads} { lappend loads $nearest }
        }
    }
    return $loads
}

set access_reach [expr {round($reserved_period * $track_pitch_x * [$block getDefUnits])}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Trunk nets below the trunk layers
# Where the rule's double spacing leaves the router no way on Metal4 and Metal5, it can route a whole trunk net
# on Metal2 and Metal3, and moving its buffers does not change that. Such a net is routed again without the rule,
# held to the trunk layers as the clock tree stage holds it, and then takes the rule back. The trunk signal
# rounds at the end move the metal beside it out to twice the spacing.
proc route_trunks_on_layers {} {
    global block reports bottom_layer top_layer trunk_rule trunk_layers access_reach
    low_trunk_loads $access_reach
    set off_layer $::low_trunk_nets
    puts "repair: [llength $off_layer] trunk nets below [lindex $trunk_layers 0]"
    if {[llength $off_layer] > 0} {
        set rule [$block findNonDefaultRule $trunk_rule]
        foreach net $off_layer {
            puts "repair: trunk net [$net getName] routed again without the rule"
            set_net_routing -layers [join $trunk_layers -] [get_nets [$net getName]]
            $net setNonDefaultRule NULL
        }
        global_route -start_incremental
        foreach net $off_layer {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        set trunk_keepouts [block_supply_beside_trunks]
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $reports/drc.rpt -verbose 1
        puts "repair: [drt::detailed_route_num_drvs] violations after routing the trunk nets again"
        foreach obstruction $trunk_keepouts {
            odb::dbObstruction_destroy $obstruction
        }
        foreach net $off_layer {
            $net setNonDefaultRule $rule
        }
        low_trunk_loads $access_reach
        puts "repair: [llength $::low_trunk_nets] trunk nets below [lindex $trunk_layers 0] after routing them again"
    }
    return [llength $off_layer]
}
route_trunks_on_layers

# pins of every net before the repair
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# Sign-off's extraction reads up to 13% more slew than this one on the longest nets, so the repair aims
# below the limits by margins. Routed cells stay where they are and keep their footprints.
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental
repair_design -slew_margin $route_repair_slew_margin -cap_margin $route_repair_cap_margin -match_cell_footprint

# Sign-off's maximum RC reads 12% more wire capacitance than this extraction, which cost the long read-mux
# wires of the compact layout 0.6 ns. A level whose settings ask for it repairs setup to that margin here,
# with the same footprints and without touching the clock tree.
if {[info exists route_repair_setup_margin]} {
    repair_timing -setup -setup_margin $route_repair_setup_margin -match_cell_footprint -skip_last_gasp
}
detailed_placement
dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $status eq "PLACED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
global_connect

# nets whose pins changed lose their wires and are routed again
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} { incr added }
}
puts "repair: $added cells added, $rerouted nets to route again"
global_route -end_incremental

set trunk_keepouts [block_supply_beside_trunks]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/drc.rpt -verbose 1
puts "repair: [drt::detailed_route_num_drvs] violations after detailed routing"
foreach obstruction $trunk_keepouts {
    odb::dbObstruction_destroy $obstruction
}
check_antennas -report_file $reports/antenna.rpt
puts "repair: [check_wiring] wiring faults"

# Signal metal beside the clock trunks
# In gcells that global routing left over capacity, the detailed router can leave signal metal, mostly
# its patches and via pads, nearer a trunk wire than the trunk rule's spacing. Those nets are routed
# again while strips one spacing wide, one spacing away from the trunk shape, block the layer around
# the place, so that nothing else comes nearer than twice the spacing there. Up to three rounds.

proc trunk_neighbours {} {
    global trunk_rule trunk_layers trunk_spacing_factor
    set ::trunk_crowding {}
    set block [ord::get_db_block]
    set bucket [expr {round(10.0 * [$block getDefUnits])}]
    set buckets {}
    set trunk_nets {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne $trunk_rule} continue
        lappend trunk_nets $net
        foreach shape [net_shapes $net $trunk_layers] {
            lassign $shape layer x0 y0 x1 y1
            for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
                for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
                    dict lappend buckets "$layer $bx $by" $shape
                }
            }
        }
    }
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || $net in $trunk_nets} continue
        foreach shape [net_shapes $net $trunk_layers] {
            lassign $shape layer x0 y0 x1 y1
            set reach [expr {$trunk_spacing_factor * [[[ord::get_db_tech] findLayer $layer] getSpacing]}]
            set near 0
            for {set bx [expr {($x0 - $reach) / $bucket}]} {$bx <= ($x1 + $reach) / $bucket && !$near} {incr bx} {
                for {set by [expr {($y0 - $reach) / $bucket}]} {$by <= ($y1 + $reach) / $bucket && !$near} {incr by} {
                    if {![dict exists $buckets "$layer $bx $by"]} continue
                    foreach trunk [dict get $buckets "$layer $bx $by"] {
                        lassign $trunk - tx0 ty0 tx1 ty1
                        set gap_x [expr {max($x0 - $tx1, $tx0 - $x1)}]
                        set gap_y [expr {max($y0 - $ty1, $ty0 - $y1)}]
                        if {$gap_x > 0 && $gap_y > 0} continue
                        if {max($gap_x, $gap_y, 0) < $reach} {
                            set near 1
                            lappend ::trunk_crowding [list $layer $tx0 $ty0 $tx1 $ty1 $x0 $y0 $x1 $y1]
                            break
                        }
                    }
                }
            }
            if {$near} { lappend found $net ; break }
        }
    }
    return $found
}

# Fixed metal beside the clock trunks
# The router holds a trunk's double spacing to routed nets only, so a trunk can run past an SRAM's pin or
# obstruction, or a supply wire outside the trunk guides, at the layer's own spacing. Such a trunk net is
# routed again while every fixed shape that it passed is grown by one spacing, up to three rounds.
proc fixed_shapes_beside_trunks {} {
    global trunk_rule trunk_layers trunk_spacing_factor
    set block [ord::get_db_block]
    set bucket [expr {round(10.0 * [$block getDefUnits])}]
    set buckets {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne $trunk_rule} continue
        foreach shape [net_shapes $net $trunk_layers] {
            lassign $shape layer x0 y0 x1 y1
            for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
                for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
                    dict lappend buckets "$layer $bx $by" [concat [list $net] $shape]
                }
            }
        }
    }

    # SRAM pins and obstructions, and supply wires
    set fixed {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set transform [$inst getTransform]
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        foreach box $boxes {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $trunk_layers} continue
            set rect [$box getBox]
            $transform apply $rect
            lappend fixed [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {[$layer getName] ni $trunk_layers} continue
                lappend fixed [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set found {}
    foreach shape $fixed {
        lassign $shape layer x0 y0 x1 y1
        set reach [expr {$trunk_spacing_factor * [$layer getSpacing]}]
        set seen {}
        for {set bx [expr {($x0 - $reach) / $bucket}]} {$bx <= ($x1 + $reach) / $bucket} {incr bx} {
            for {set by [expr {($y0 - $reach) / $bucket}]} {$by <= ($y1 + $reach) / $bucket} {incr by} {
                if {![dict exists $buckets "[$layer getName] $bx $by"]} continue
                foreach trunk [dict get $buckets "[$layer getName] $bx $by"] {
                    lassign $trunk net - tx0 ty0 tx1 ty1
                    set gap_x [expr {max($x0 - $tx1, $tx0 - $x1)}]
                    set gap_y [expr {max($y0 - $ty1, $ty0 - $y1)}]
                    if {$gap_x > 0 && $gap_y > 0} continue
                    if {max($gap_x, $gap_y, 0) < $reach && ![dict exists $seen $net]} {
                        dict set seen $net 1
                        lappend found [list $net $layer $x0 $y0 $x1 $y1]
                    }
                }
            }
        }
    }
    return $found
}

for {set round 1} {$round <= 3} {incr round} {
    set crowded [fixed_shapes_beside_trunks]
    set trunk_nets [lsort -unique [lmap item $crowded { lindex $item 0 }]]
    puts "repair: round $round, [llength $crowded] fixed shapes beside [llength $trunk_nets] trunk nets"
    if {[llength $crowded] == 0} break
    set grown {}
    foreach item [lsort -unique $crowded] {
        lassign $item net layer x0 y0 x1 y1
        set space [$layer getSpacing]
        lappend grown [odb::dbObstruction_create $block $layer [expr {$x0 - $space}] [expr {$y0 - $space}] \
            [expr {$x1 + $space}] [expr {$y1 + $space}]]
    }
    global_route -start_incremental
    foreach net $trunk_nets {
        puts "repair: trunk net [$net getName] routed again"
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    set trunk_keepouts [block_supply_beside_trunks]
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/drc.rpt -verbose 1
    puts "repair: [llength $grown] fixed shapes grown, [drt::detailed_route_num_drvs] violations after routing the trunks again"
    foreach obstruction [concat $trunk_keepouts $grown] {
        odb::dbObstruction_destroy $obstruction
    }
}

# Trunk wire below the trunk layers, away from the pins that it serves
# Where the Metal4 track above a trunk buffer's input is reserved or held by the trunk's spacing, the
# router can come down some sites away and run on Metal3 to the pin, further than the rules allow for
# pin access. That buffer moves two sites east, with every other cell held, and its nets are routed
# again, up to three rounds.


for {set round 1} {$round <= 3} {incr round} {
    set loads [low_trunk_loads $access_reach]
    puts "repair: round $round, [llength $loads] trunk buffers reached below [lindex $trunk_layers 0]"
    if {[llength $loads] == 0} break
    set held [dict create]
    foreach inst [$block getInsts] {
        if {$inst in $loads} continue
        dict set held [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    foreach inst $loads {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 2 * $site_width}] $y
        puts "repair: [$inst getName] moved two sites east"
    }
    detailed_placement
    dict for {name status} $held {
        set inst [$block findInst $name]
        if {$status eq "PLACED"} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose
    global_route -start_incremental
    foreach inst $loads {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental
    set trunk_keepouts [block_supply_beside_trunks]
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/drc.rpt -verbose 1
    puts "repair: [drt::detailed_route_num_drvs] violations after routing the moved buffers' nets again"
    foreach obstruction $trunk_keepouts {
        odb::dbObstruction_destroy $obstruction
    }
}

set strip_window [expr {round(2.0 * [$block getDefUnits])}]
proc separate_trunk_neighbours {} {
    global block reports bottom_layer top_layer strip_window
    for {set round 1} {$round <= 3} {incr round} {
        set neighbours [trunk_neighbours]
        puts "repair: round $round, [llength $neighbours] nets with metal beside a trunk"
        if {[llength $neighbours] == 0} break
        set strips {}
        foreach place $::trunk_crowding {
            lassign $place layer_name tx0 ty0 tx1 ty1 nx0 ny0 nx1 ny1
            set layer [[ord::get_db_tech] findLayer $layer_name]
            set space [$layer getSpacing]
            set wx0 [expr {$nx0 - $strip_window}]
            set wy0 [expr {$ny0 - $strip_window}]
            set wx1 [expr {$nx1 + $strip_window}]
            set wy1 [expr {$ny1 + $strip_window}]
            set outer [list [expr {$tx0 - 2 * $space}] [expr {$ty0 - 2 * $space}] [expr {$tx1 + 2 * $space}] [expr {$ty1 + 2 * $space}]]
            lassign $outer ox0 oy0 ox1 oy1
            foreach strip [list \
                [list $ox0 $oy0 [expr {$tx0 - $space}] $oy1] [list [expr {$tx1 + $space}] $oy0 $ox1 $oy1] \
                [list $ox0 $oy0 $ox1 [expr {$ty0 - $space}]] [list $ox0 [expr {$ty1 + $space}] $ox1 $oy1]] {
                lassign $strip sx0 sy0 sx1 sy1
                set sx0 [expr {max($sx0, $wx0)}]
                set sy0 [expr {max($sy0, $wy0)}]
                set sx1 [expr {min($sx1, $wx1)}]
                set sy1 [expr {min($sy1, $wy1)}]
                if {$sx1 <= $sx0 || $sy1 <= $sy0} continue
                lappend strips [odb::dbObstruction_create $block $layer $sx0 $sy0 $sx1 $sy1]
            }
        }
        global_route -start_incremental
        foreach net $neighbours {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        set trunk_keepouts [block_supply_beside_trunks]
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $reports/drc.rpt -verbose 1
        puts "repair: [llength $strips] strips, [drt::detailed_route_num_drvs] violations after routing the nets again"
        foreach obstruction [concat $trunk_keepouts $strips] {
            odb::dbObstruction_destroy $obstruction
        }
    }
}
separate_trunk_neighbours

# Rerouted neighbours can push a trunk off its layers again, which the steps above then repeat once.
if {[route_trunks_on_layers] > 0} {
    separate_trunk_neighbours
}
check_antennas -report_file $reports/antenna.rpt
puts "repair: [check_wiring] wiring faults after the trunk neighbours"

write_stage $::env(FLOW_OUT)

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
report_stage_timing repair "repaired, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
