# LEF abstract of the routed rawang_rpc for chip integration
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

read_db $::env(FLOW_IN)
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
set top_layer [lindex $grid_layers end]
set obstructed_layers [concat $track_layers [list $top_layer]]

# LEF coordinates count from the die's lower left corner.
proc lef_x {value} {
    global die_x0 dbu
    return [format %.3f [expr {double($value - $die_x0) / $dbu}]]
}

proc lef_y {value} {
    global die_y0 dbu
    return [format %.3f [expr {double($value - $die_y0) / $dbu}]]
}

proc lef_rect {box} {
    lassign $box x0 y0 x1 y1
    return "RECT [lef_x $x0] [lef_y $y0] [lef_x $x1] [lef_y $y1] ;"
}

proc snap_down {value} {
    global grid
    return [expr {int(floor(double($value) / $grid)) * $grid}]
}

proc snap_up {value} {
    global grid
    return [expr {int(ceil(double($value) / $grid)) * $grid}]
}

# Area of a union of boxes, in dbu squared
proc union_area {boxes} {
    set xs [lsort -integer -unique [concat [lmap box $boxes {lindex $box 0}] [lmap box $boxes {lindex $box 2}]]]
    set area 0
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $xa && $x1 >= $xb} { lappend spans [list $y0 $y1] }
        }
        set covered 0
        set reach {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$reach eq "" || $y0 > $reach} {
                incr covered [expr {$y1 - $y0}]
                set reach $y1
            } elseif {$y1 > $reach} {
                incr covered [expr {$y1 - $reach}]
                set reach $y1
            }
        }
        incr area [expr {($xb - $xa) * $covered}]
    }
    return $area
}

# Intervals of low..high that the merged intervals leave free
proc free_intervals {intervals low high} {
    set free {}
    set position $low
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval a b
        if {$a > $position} { lappend free [list $position [expr {min($a, $high)}]] }
        if {$b > $position} { set position $b }
        if {$position >= $high} break
    }
    if {$position < $high} { lappend free [list $position $high] }
    return [lmap interval $free {
        if {[lindex $interval 1] <= [lindex $interval 0]} continue
        set interval
    }]
}

# Boxes covering the area less the holes. Slabs run across the sweep axis and merge while
# their free spans stay the same, so stripes along a layer's tracks come out whole.
proc cover_boxes {area holes sweep_x} {
    if {!$sweep_x} {
        set area [lmap index {1 0 3 2} {lindex $area $index}]
        set holes [lmap hole $holes {lmap index {1 0 3 2} {lindex $hole $index}}]
    }
    lassign $area ax0 ay0 ax1 ay1
    set clipped {}
    foreach hole $holes {
        lassign $hole x0 y0 x1 y1
        set x0 [expr {max($x0, $ax0)}]
        set y0 [expr {max($y0, $ay0)}]
        set x1 [expr {min($x1, $ax1)}]
        set y1 [expr {min($y1, $ay1)}]
        if {$x1 > $x0 && $y1 > $y0} { lappend clipped [list $x0 $y0 $x1 $y1] }
    }
    set clipped [lsort -integer -index 0 $clipped]
    set edges [list $ax0 $ax1]
    foreach hole $clipped {
        lappend edges [lindex $hole 0] [lindex $hole 2]
    }
    set edges [lsort -integer -unique $edges]

    set boxes {}
    set open {}
    set active {}
    set next 0
    set count [llength $clipped]
    foreach xa [lrange $edges 0 end-1] xb [lrange $edges 1 end] {
        while {$next < $count && [lindex $clipped $next 0] <= $xa} {
            lappend active [lindex $clipped $next]
            incr next
        }
        set active [lmap hole $active {
            if {[lindex $hole 2] <= $xa} continue
            set hole
        }]
        set spans [free_intervals [lmap hole $active {list [lindex $hole 1] [lindex $hole 3]}] $ay0 $ay1]
        set still_open {}
        foreach span $spans {
            if {[dict exists $open $span]} {
                dict set still_open $span [dict get $open $span]
            } else {
                dict set still_open $span $xa
            }
        }
        dict for {span start} $open {
            if {![dict exists $still_open $span]} {
                lappend boxes [list $start [lindex $span 0] $xa [lindex $span 1]]
            }
        }
        set open $still_open
    }
    dict for {span start} $open {
        lappend boxes [list $start [lindex $span 0] $ax1 [lindex $span 1]]
    }
    if {!$sweep_x} {
        set boxes [lmap box $boxes {lmap index {1 0 3 2} {lindex $box $index}}]
    }
    return $boxes
}

# Metal and cut boxes of a net's routing, as {layer x0 y0 x1 y1}
proc net_wire_boxes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set boxes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } else {
            lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}

proc special_wire_boxes {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                lassign [$sbox getViaXY] x y
                foreach box [$via getBoxes] {
                    lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } else {
                lappend boxes [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $boxes
}

proc bpin_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Layers of a master's pins and obstructions
proc master_layers {master} {
    set layers {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} { dict set layers [[$box getTechLayer] getName] 1 }
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL"} { dict set layers [[$box getTechLayer] getName] 1 }
    }
    return [dict keys $layers]
}

# keep-out
set keepout [list [snap_down [expr {$die_x1 - $keepout_width_fraction * ($die_x1 - $die_x0)}]] \
    [snap_down [expr {$die_y1 - $keepout_height_fraction * ($die_y1 - $die_y0)}]] $die_x1 $die_y1]

# reserved tracks
# A chip wire of the layer's least width on a reserved track needs the spacing of the kit's table
# to every shape of the block, so a block shape closes the stretch of the track that lies within
# that spacing of it. Macros count whole on every layer that they use, as their abstracts do.
set reserved {}
foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set step [expr {round(($vertical ? $track_pitch_x : $track_pitch_y) * $dbu)}]
    set period [expr {$reserved_period * $step}]
    set first [expr {$reserved_phase * $step}]
    if {$vertical} {
        lassign [list $die_x0 $die_x1 $die_y0 $die_y1] across_low across_high along_low along_high
    } else {
        lassign [list $die_y0 $die_y1 $die_x0 $die_x1] across_low across_high along_low along_high
    }
    set centres {}
    for {set centre $first} {$centre <= $across_high} {incr centre $period} {
        if {$centre >= $across_low} { lappend centres $centre }
    }
    dict set reserved $layer_name [dict create layer $layer vertical $vertical first $first period $period \
        centres $centres along [list $along_low $along_high] half_width [expr {[$layer getWidth] / 2}] \
        opening [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]]
}

proc block_tracks {layer_name x0 y0 x1 y1 spacing cause} {
    global reserved blocked
    set track [dict get $reserved $layer_name]
    set first [dict get $track first]
    set period [dict get $track period]
    if {[dict get $track vertical]} {
        lassign [list $x0 $x1 $y0 $y1] p0 p1 a0 a1
    } else {
        lassign [list $y0 $y1 $x0 $x1] p0 p1 a0 a1
    }
    set reach [expr {[dict get $track half_width] + $spacing}]
    set low [expr {int(floor(double($p0 - $reach - $first) / $period))}]
    set high [expr {int(ceil(double($p1 + $reach - $first) / $period))}]
    for {set index $low} {$index <= $high} {incr index} {
        set centre [expr {$first + $index * $period}]
        if {$centre - $reach < $p1 && $centre + $reach > $p0} {
            lappend blocked($layer_name,$centre) [list [expr {$a0 - $spacing}] [expr {$a1 + $spacing}] $cause]
        }
    }
}

proc block_box {layer box cause} {
    global reserved
    set layer_name [$layer getName]
    if {![dict exists $reserved $layer_name]} return
    lassign $box x0 y0 x1 y1
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set vertical [dict get $reserved $layer_name vertical]
    set run_length [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
    set spacing [$layer findV55Spacing [expr {max($width, [$layer getWidth])}] $run_length]
    block_tracks $layer_name $x0 $y0 $x1 $y1 $spacing $cause
}

set signal_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach box [net_wire_boxes $net] {
        incr signal_shapes
        block_box [lindex $box 0] [lrange $box 1 4] signal
    }
}
set special_shapes 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach box [special_wire_boxes $net] {
        incr special_shapes
        block_box [lindex $box 0] [lrange $box 1 4] supply
    }
}
foreach bterm [$block getBTerms] {
    foreach box [bpin_boxes $bterm] {
        block_box [lindex $box 0] [lrange $box 1 4] pin
    }
}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    foreach layer_name [master_layers $master] {
        if {![dict exists $reserved $layer_name]} continue
        set layer [$tech findLayer $layer_name]
        block_tracks $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$layer getSpacing] macro
    }
}
puts "write_lef: $signal_shapes signal and $special_shapes supply shapes, [llength $macros] macros against the reserved tracks"

# Free stretches become openings as wide as a chip wire and its spacing on each side.
set holes {}
set cause_tracks {}
dict for {layer_name track} $reserved {
    dict with track {
        set openings {}
        set free_tracks 0
        set closed_tracks {}
        set closed_length 0
        foreach centre $centres {
            set intervals {}
            if {[info exists blocked($layer_name,$centre)]} { set intervals $blocked($layer_name,$centre) }
            set free [free_intervals [lmap interval $intervals {lrange $interval 0 1}] {*}$along]
            if {$free eq [list $along]} {
                incr free_tracks
            } else {
                set closed [free_intervals $free {*}$along]
                set where {}
                foreach stretch $closed {
                    lassign $stretch a0 a1
                    incr closed_length [expr {$a1 - $a0}]
                    set causes [lsort -unique [lmap interval $intervals {
                        if {[lindex $interval 1] <= $a0 || [lindex $interval 0] >= $a1} continue
                        lindex $interval 2
                    }]]
                    if {"macro" in $causes} { set causes macro }
                    lappend where [format "%.2f to %.2f (%s)" [expr {double($a0) / $dbu}] [expr {double($a1) / $dbu}] [join $causes {, }]]
                    foreach cause $causes {
                        dict set cause_tracks $layer_name $cause $centre 1
                    }
                }
                lappend closed_tracks [list $centre $where]
            }
            foreach stretch $free {
                lassign $stretch a0 a1
                set a0 [expr {$a0 == [lindex $along 0] ? $a0 : [snap_up $a0]}]
                set a1 [expr {$a1 == [lindex $along 1] ? $a1 : [snap_down $a1]}]
                if {$a1 <= $a0} continue
                set c0 [expr {$centre - $opening}]
                set c1 [expr {$centre + $opening}]
                if {$vertical} {
                    lappend openings [list $c0 $a0 $c1 $a1]
                } else {
                    lappend openings [list $a0 $c0 $a1 $c1]
                }
            }
        }
        dict lappend holes $layer_name {*}$openings
        puts [format "write_lef: %s %d reserved tracks, %d free over the whole die, %d closed over %.1f um, %d openings" \
            $layer_name [llength $centres] $free_tracks [llength $closed_tracks] [expr {double($closed_length) / $dbu}] [llength $openings]]
        if {[dict exists $cause_tracks $layer_name]} {
            dict for {cause tracks} [dict get $cause_tracks $layer_name] {
                puts "write_lef: $layer_name [dict size $tracks] tracks closed in part by $cause"
            }
        }
        foreach item $closed_tracks {
            lassign $item centre where
            set position [format %.2f [expr {double($centre) / $dbu}]]
            puts "write_lef:   $layer_name track at [expr {$vertical ? "x" : "y"}] $position closed at [join $where {, }]"
        }
    }
}

# Pins are cut out of their layer's obstruction with the layer's spacing around them.
foreach bterm [$block getBTerms] {
    foreach box [bpin_boxes $bterm] {
        lassign $box layer x0 y0 x1 y1
        set spacing [$layer getSpacing]
        dict lappend holes [$layer getName] [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
            [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    }
}
foreach layer_name $track_layers {
    dict lappend holes $layer_name $keepout
}

# antenna figures
# Gate and diffusion areas come from the masters' antenna data. The metal of a port's net counts
# on every layer whose antenna rule is an area ratio, all branches included, so it errs high.
set area_layers {}
set side_layers {}
foreach layer [$tech getLayers] {
    if {![$layer hasDefaultAntennaRule]} continue
    set rule [$layer getDefaultAntennaRule]
    if {[$rule getPAR] > 0 || [$rule getCAR] > 0} { lappend area_layers [$layer getName] }
    if {[$rule getPSR] > 0 || [$rule getCSR] > 0} { lappend side_layers [$layer getName] }
}
if {[llength $side_layers] > 0} {
    puts "write_lef: side area ratios on $side_layers are not written"
}

proc pair_sum {pairs} {
    set sum 0.0
    foreach pair $pairs {
        set sum [expr {$sum + [lindex $pair 0]}]
    }
    return $sum
}

proc antenna_figures {bterm} {
    global area_layers dbu
    set net [$bterm getNet]
    set gate 0.0
    set diff 0.0
    set metal {}
    set cut {}
    if {$net eq "NULL"} { return [list $gate $diff $metal $cut] }
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm hasDefaultAntennaModel]} {
            set gate [expr {$gate + [pair_sum [[$mterm getDefaultAntennaModel] getGateArea]]}]
        }
        set diff [expr {$diff + [pair_sum [$mterm getDiffArea]]}]
    }
    set by_layer {}
    foreach box [concat [net_wire_boxes $net] [bpin_boxes $bterm]] {
        set layer_name [[lindex $box 0] getName]
        if {$layer_name in $area_layers} { dict lappend by_layer $layer_name [lrange $box 1 4] }
    }
    foreach layer [[ord::get_db_tech] getLayers] {
        set layer_name [$layer getName]
        if {![dict exists $by_layer $layer_name]} continue
        set boxes [dict get $by_layer $layer_name]
        set area [expr {double([union_area $boxes]) / $dbu / $dbu}]
        if {[$layer getType] eq "CUT"} {
            lappend cut $layer_name $area
        } else {
            lappend metal $layer_name $area
        }
    }
    return [list $gate $diff $metal $cut]
}

# A port is a clock when buffers and inverters alone lead from it to a clock pin.
proc reaches_clock_pin {net} {
    set front [list $net]
    set seen {}
    while {[llength $front] > 0 && [llength $seen] < 256} {
        set front [lassign $front net]
        if {$net in $seen} continue
        lappend seen $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[$iterm isClocked]} { return 1 }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} continue
            set inputs 0
            set outputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} { incr inputs }
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend outputs [$pin getNet] }
            }
            if {$inputs == 1} { lappend front {*}$outputs }
        }
    }
    return 0
}

# LEF
set lef_path $::env(FLOW_LEF)
file mkdir [file dirname $lef_path]
set out [open $lef_path w]
puts $out "# LEF abstract of $design_top, written by scripts/write_lef.tcl from [file tail $::env(FLOW_IN)]"
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out ""
puts $out "MACRO $design_top"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN $design_top 0 0 ;"
puts $out "  SIZE [lef_x $die_x1] BY [lef_y $die_y1] ;"

set pin_count {}
set gate_areas {}
set diff_areas {}
set metal_areas {}
foreach bterm [lsort -dictionary -index 0 [lmap bterm [$block getBTerms] {list [$bterm getName] $bterm}]] {
    lassign $bterm name bterm
    set direction [$bterm getIoType]
    set use [$bterm getSigType]
    if {$use eq "SIGNAL" && $direction eq "INPUT" && [$bterm getNet] ne "NULL" && [reaches_clock_pin [$bterm getNet]]} {
        set use CLOCK
    }
    dict incr pin_count "$direction $use"
    puts $out "  PIN $name"
    puts $out "    DIRECTION $direction ;"
    puts $out "    USE $use ;"
    if {$use ni {POWER GROUND}} {
        lassign [antenna_figures $bterm] gate diff metal cut
        foreach {layer_name area} $metal {
            puts $out [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $layer_name]
            lappend metal_areas $area
        }
        foreach {layer_name area} $cut {
            puts $out [format "    ANTENNAPARTIALCUTAREA %.4f LAYER %s ;" $area $layer_name]
        }
        if {$direction ne "INPUT" || $diff > 0} {
            puts $out [format "    ANTENNADIFFAREA %.4f ;" $diff]
            if {$direction ne "INPUT"} { lappend diff_areas $diff }
        }
        if {$direction ne "OUTPUT" || $gate > 0} {
            puts $out "    ANTENNAMODEL OXIDE1 ;"
            puts $out [format "      ANTENNAGATEAREA %.4f ;" $gate]
            if {$direction ne "OUTPUT"} { lappend gate_areas $gate }
        }
    }
    # One port a pin box, less boxes that another box of the pin holds
    set boxes [bpin_boxes $bterm]
    set kept {}
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set inside 0
        foreach other $boxes {
            lassign $other other_layer ox0 oy0 ox1 oy1
            if {$other eq $box || $other_layer ne $layer} continue
            if {$ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1 && ($ox0 < $x0 || $oy0 < $y0 || $ox1 > $x1 || $oy1 > $y1)} {
                set inside 1
                break
            }
        }
        if {!$inside && $box ni $kept} { lappend kept $box }
    }
    foreach box $kept {
        puts $out "    PORT"
        puts $out "      LAYER [[lindex $box 0] getName] ;"
        puts $out "        [lef_rect [lrange $box 1 4]]"
        puts $out "    END"
    }
    puts $out "  END $name"
}

# Obstructions hold the layer's least spacing, not the wide-metal spacing that their size would ask for.
puts $out "  OBS"
set die_box [list $die_x0 $die_y0 $die_x1 $die_y1]
foreach layer_name $obstructed_layers {
    set layer [$tech findLayer $layer_name]
    set layer_holes {}
    if {[dict exists $holes $layer_name]} { set layer_holes [dict get $holes $layer_name] }
    set boxes [cover_boxes $die_box $layer_holes [expr {[$layer getDirection] eq "VERTICAL"}]]
    puts $out "    LAYER $layer_name SPACING [format %.3f [expr {double([$layer getSpacing]) / $dbu}]] ;"
    foreach box $boxes {
        puts $out "      [lef_rect $box]"
    }
    puts "write_lef: $layer_name obstruction of [llength $boxes] boxes around [llength $layer_holes] openings and pins"
}
puts $out "  END"
puts $out "END $design_top"
puts $out ""
puts $out "END LIBRARY"
close $out

# summary
proc range_of {values} {
    if {[llength $values] == 0} { return "none" }
    set sorted [lsort -real $values]
    return [format "%.4f to %.4f um2" [lindex $sorted 0] [lindex $sorted end]]
}
puts "write_lef: pins [join [lmap {kind count} $pin_count {list $count $kind}] {, }]"
puts "write_lef: gate area on inputs [range_of $gate_areas], [llength [lsearch -all -exact -real $gate_areas 0.0]] inputs without gates"
puts "write_lef: diffusion area on outputs [range_of $diff_areas]"
puts "write_lef: partial metal area per layer [range_of $metal_areas]"
puts [format "write_lef: keep-out opened from (%s, %s) on %s" [lef_x [lindex $keepout 0]] [lef_y [lindex $keepout 1]] $track_layers]
puts "write_lef: wrote $lef_path"
