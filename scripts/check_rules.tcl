# Manufacturability rules of the program, checked on a routed design: clock trunk layers, padding, reserved tracks
# Reads FLOW_IN (.odb of the router, or .def) and exits 1 unless every count is zero.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set examples 5

read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_liberty $kit_dir/lib/[dict get $cell_libs slow].lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_[dict get $macro_lib_corners slow].lib
}
set input $::env(FLOW_IN)
if {[file extension $input] eq ".def"} {
    read_def $input
} else {
    read_db $input
}
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
    global dbu
    return [format %.2f [expr {double($value) / $dbu}]]
}

proc routing_level {layer_name} {
    return [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
}

# Every shape of a net's wiring as {layer x0 y0 x1 y1 kind}, a via as one box on each of its metals
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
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
                if {[$layer getType] ne "ROUTING"} continue
                lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
            }
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
        }
    }
    return $shapes
}

proc report_count {label count found} {
    global examples failures
    if {$count == 0} {
        puts "check_rules: ok   $label: 0"
        return
    }
    puts "check_rules: FAIL $label: $count"
    foreach item [lrange $found 0 [expr {$examples - 1}]] {
        puts "check_rules:      $item"
    }
    incr failures
}
set failures 0

# 1. clock trunk
# The clock network runs from each input port through buffers, inverters and clock gates. Its
# trunk is every net of it that reaches no register or macro clock pin.
proc passes_clock {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {![$master isSequential]} {
            set inputs [lmap input [$inst getITerms] {
                if {![$input isInputSignal]} continue
                set input
            }]
            return [expr {[llength $inputs] == 1}]
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [$load isClocked]} { return 1 }
        }
    }
    return 0
}

set clock_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set network {}
    set reaches_clock_pin 0
    set front [list [$bterm getNet]]
    while {[llength $front] > 0} {
        set front [lassign $front net]
        if {$net in $network} continue
        lappend network $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[passes_clock $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
                }
            } elseif {[$iterm isClocked]} {
                set reaches_clock_pin 1
            }
        }
    }
    if {$reaches_clock_pin} {
        puts "check_rules: clock port [$bterm getName], [llength $network] nets"
        lappend clock_nets {*}$network
    }
}

set trunk_nets {}
foreach net $clock_nets {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm isClocked] && ![passes_clock [$iterm getInst]]} { incr sinks }
    }
    if {$sinks == 0} { lappend trunk_nets $net }
}

proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Wire below the trunk layers within one reserved period of tracks of a pin of its net is the way
# into that pin: a via up to Metal4 may have to step past a reserved track or a spaced neighbour.
set lowest_trunk_level [routing_level [lindex $trunk_layers 0]]
set pin_access_reach [expr {$reserved_period * $track_pitch_x}]
set reach [expr {round($pin_access_reach * $dbu)}]
set low_trunk {}
set low_trunk_length 0
set trunk_without_rule {}
foreach net $trunk_nets {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $trunk_rule} { lappend trunk_without_rule [$net getName] }
    set pins [pin_boxes $net]
    foreach shape [wire_shapes $net] {
        lassign $shape layer x0 y0 x1 y1 kind
        if {$kind ne "wire" || [routing_level $layer] >= $lowest_trunk_level} continue
        set access 0
        foreach pin $pins {
            lassign $pin px0 py0 px1 py1
            if {$x0 >= $px0 - $reach && $x1 <= $px1 + $reach && $y0 >= $py0 - $reach && $y1 <= $py1 + $reach} {
                set access 1
                break
            }
        }
        if {$access} continue
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
        incr low_trunk_length $length
        lappend low_trunk "[$net getName] $layer ([um $x0], [um $y0]) to ([um $x1], [um $y1])"
    }
}
puts "check_rules: [llength $trunk_nets] clock trunk nets, pin access within $pin_access_reach um allowed below [lindex $trunk_layers 0]"
report_count "clock trunk wire below [lindex $trunk_layers 0] ([um $low_trunk_length] um)" [llength $low_trunk] $low_trunk
report_count "clock trunk nets without the rule $trunk_rule" [llength $trunk_without_rule] $trunk_without_rule

# Trunk spacing is measured against every other metal of the trunk layers further down, as the walk over all
# nets meets it. Each trunk shape goes into square buckets over its box grown by twice the layer's spacing.
set bucket_size [expr {round(10.0 * $dbu)}]
set trunk_shapes {}
set trunk_buckets {}
set trunk_reach {}
foreach layer_name $trunk_layers {
    dict set trunk_reach $layer_name [expr {$trunk_spacing_factor * [[$tech findLayer $layer_name] getSpacing]}]
}
foreach net $trunk_nets {
    foreach shape [wire_shapes $net] {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ni $trunk_layers} continue
        set reach [dict get $trunk_reach $layer]
        set index [llength $trunk_shapes]
        lappend trunk_shapes [list [$net getName] $layer $x0 $y0 $x1 $y1]
        for {set bx [expr {($x0 - $reach) / $bucket_size}]} {$bx <= ($x1 + $reach) / $bucket_size} {incr bx} {
            for {set by [expr {($y0 - $reach) / $bucket_size}]} {$by <= ($y1 + $reach) / $bucket_size} {incr by} {
                dict lappend trunk_buckets "$layer $bx $by" $index
            }
        }
    }
}

# Metal runs beside a trunk shape when the two overlap along one axis; the gap across is then their distance.
# Shapes that only meet corner to corner are left to the kit's own rules.
set trunk_crowded {}
set trunk_nearest {}
proc check_beside_trunk {name layer x0 y0 x1 y1 kind} {
    global trunk_shapes trunk_buckets trunk_reach trunk_crowded trunk_nearest bucket_size
    if {![dict exists $trunk_reach $layer]} return
    set reach [dict get $trunk_reach $layer]
    set seen {}
    for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
        for {set by [expr {$y0 / $bucket_size}]} {$by <= $y1 / $bucket_size} {incr by} {
            if {![dict exists $trunk_buckets "$layer $bx $by"]} continue
            foreach index [dict get $trunk_buckets "$layer $bx $by"] {
                if {[dict exists $seen $index]} continue
                dict set seen $index 1
                lassign [lindex $trunk_shapes $index] trunk_net trunk_layer tx0 ty0 tx1 ty1
                if {$trunk_net eq $name} continue
                set gap_x [expr {max($x0 - $tx1, $tx0 - $x1)}]
                set gap_y [expr {max($y0 - $ty1, $ty0 - $y1)}]
                if {$gap_x > 0 && $gap_y > 0} continue
                set gap [expr {max($gap_x, $gap_y, 0)}]
                if {![dict exists $trunk_nearest $layer] || $gap < [dict get $trunk_nearest $layer]} {
                    dict set trunk_nearest $layer $gap
                }
                if {$gap < $reach} {
                    lappend trunk_crowded "$name $kind on $layer ([um $x0], [um $y0]) to ([um $x1], [um $y1]), [um $gap] um from $trunk_net"
                }
            }
        }
    }
}

# 2. padding
# A padded cell needs padding_sites free sites on each side in its row, free meaning no cell
# but fill. The edge of a row counts as free.
set padded 0
set lost {}
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr {$padding_sites * $site_width}]
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $cells $index] x0 x1 inst
        set signal_pins 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
        }
        if {$signal_pins < $padding_min_signal_pins} continue
        incr padded
        set left_gap [expr {$index > 0 ? $x0 - [lindex $cells $index-1 1] : $gap}]
        set right_gap [expr {$index < $count - 1 ? [lindex $cells $index+1 0] - $x1 : $gap}]
        if {$left_gap < $gap || $right_gap < $gap} {
            lappend lost "[$inst getName] ([[$inst getMaster] getName]) at ([um $x0], [um $y]): [um $left_gap] um left, [um $right_gap] um right"
        }
    }
}
puts "check_rules: $padded cells with $padding_min_signal_pins or more signal pins"
report_count "cells without $padding_sites free site on each side" [llength $lost] $lost

# 3. reserved tracks
# Tracks reserved_phase, reserved_phase + reserved_period and so on of each reserved layer, counted
# from the die origin, belong to the chip. A signal wire or via on a reserved layer may not
# overlap the least wire width around such a track. No metal of the block, supply included, may
# come nearer to that width than the layer's spacing, except inside the SRAM footprints, where
# Metal4 is the macro's own.
set reserved_stripes {}
foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set step [expr {round(($vertical ? $track_pitch_x : $track_pitch_y) * $dbu)}]
    dict set reserved_stripes $layer_name [list $vertical $step [expr {[$layer getWidth] / 2}] [$layer getSpacing]]
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the reserved track nearest a shape within reach of it, or an empty list
proc reserved_track_near {layer x0 y0 x1 y1 reach} {
    global reserved_stripes reserved_period reserved_phase
    lassign [dict get $reserved_stripes $layer] vertical step half_width
    if {$vertical} {
        lassign [list $x0 $x1] low high
    } else {
        lassign [list $y0 $y1] low high
    }
    set period [expr {$reserved_period * $step}]
    set first [expr {$reserved_phase * $step}]
    set index [expr {int(ceil(double($low - $half_width - $reach - $first) / $period))}]
    set centre [expr {$first + $index * $period}]
    if {$centre - $half_width - $reach < $high && $centre + $half_width + $reach > $low} {
        return [list $vertical $centre [expr {$half_width + $reach}]]
    }
    return {}
}

# whether the part of a shape next to a reserved track lies inside one macro
proc inside_macro {x0 y0 x1 y1 near} {
    global macro_boxes
    lassign $near vertical centre reach
    if {$vertical} {
        set x0 [expr {max($x0, $centre - $reach)}]
        set x1 [expr {min($x1, $centre + $reach)}]
    } else {
        set y0 [expr {max($y0, $centre - $reach)}]
        set y1 [expr {min($y1, $centre + $reach)}]
    }
    foreach box $macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {$x0 >= $mx0 && $x1 <= $mx1 && $y0 >= $my0 && $y1 <= $my1} { return 1 }
    }
    return 0
}

proc check_near_reserved {name layer x0 y0 x1 y1 kind} {
    global reserved_stripes near_reserved
    lassign [dict get $reserved_stripes $layer] vertical step half_width spacing
    set near [reserved_track_near $layer $x0 $y0 $x1 $y1 $spacing]
    if {$near eq "" || [inside_macro $x0 $y0 $x1 $y1 $near]} return
    lappend near_reserved "$name $kind on $layer ([um $x0], [um $y0]) to ([um $x1], [um $y1]), track at [um [lindex $near 1]]"
}

set on_reserved {}
set near_reserved {}
set checked_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    lassign [$box getViaXY] x y
                    foreach pad [$via getBoxes] {
                        set layer [[$pad getTechLayer] getName]
                        check_beside_trunk $name $layer [expr {$x + [$pad xMin]}] [expr {$y + [$pad yMin]}] \
                            [expr {$x + [$pad xMax]}] [expr {$y + [$pad yMax]}] "supply via"
                        if {![dict exists $reserved_stripes $layer]} continue
                        check_near_reserved $name $layer [expr {$x + [$pad xMin]}] [expr {$y + [$pad yMin]}] \
                            [expr {$x + [$pad xMax]}] [expr {$y + [$pad yMax]}] "supply via"
                    }
                } else {
                    set layer [[$box getTechLayer] getName]
                    check_beside_trunk $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] "supply wire"
                    if {![dict exists $reserved_stripes $layer]} continue
                    check_near_reserved $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] "supply wire"
                }
            }
        }
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    incr checked_nets
    foreach shape [wire_shapes $net] {
        lassign $shape layer x0 y0 x1 y1 kind
        check_beside_trunk $name $layer $x0 $y0 $x1 $y1 $kind
        if {![dict exists $reserved_stripes $layer]} continue
        if {[reserved_track_near $layer $x0 $y0 $x1 $y1 0] ne ""} {
            set centre [lindex [reserved_track_near $layer $x0 $y0 $x1 $y1 0] 1]
            lappend on_reserved "$name $kind on $layer ([um $x0], [um $y0]) to ([um $x1], [um $y1]), track at [um $centre]"
        }
        check_near_reserved $name $layer $x0 $y0 $x1 $y1 $kind
    }
}
puts "check_rules: $checked_nets signal nets checked for wiring on every $reserved_period. track of $reserved_layers"
report_count "signal wires and vias on reserved tracks" [llength $on_reserved] $on_reserved
puts "check_rules: every net checked for metal within spacing of those tracks, outside [llength $macro_boxes] macros"
report_count "block metal on or within spacing of reserved tracks" [llength $near_reserved] $near_reserved

# the SRAMs' pins and obstructions on the trunk layers
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set transform [$inst getTransform]
    set boxes [lmap box [$master getObstructions] { list obstruction $box }]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend boxes [list "pin [$mterm getName]" $box] }
        }
    }
    foreach item $boxes {
        lassign $item kind box
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        set rect [$box getBox]
        $transform apply $rect
        check_beside_trunk [$inst getName] [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $kind
    }
}
set nearest [join [lmap layer $trunk_layers {
    expr {[dict exists $trunk_nearest $layer] ? "$layer [um [dict get $trunk_nearest $layer]] um" : "$layer none"}
}] ", "]
puts "check_rules: [llength $trunk_shapes] trunk shapes on [join $trunk_layers " and "], against [join [lmap layer $trunk_layers {
    format "%s um on %s" [um [dict get $trunk_reach $layer]] $layer
}] " and "]; nearest metal beside them: $nearest"
report_count "metal beside clock trunk wiring within twice the layer's spacing" [llength $trunk_crowded] $trunk_crowded

if {$failures > 0} {
    puts "check_rules: $failures of 6 checks failed"
    exit 1
}
puts "check_rules: all 6 checks passed"
