# LEF abstract of rawang_rpc read back against the routed database
# Reads FLOW_IN (.odb of the router) and FLOW_LEF, and exits 1 unless every count is zero.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set examples 5
set lef_path $::env(FLOW_LEF)
if {![file readable $lef_path]} {
    puts "check_lef: FAIL no LEF at $lef_path"
    exit 1
}

read_db $::env(FLOW_IN)
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
set top_layer [lindex $grid_layers end]
set obstructed_layers [concat $track_layers [list $top_layer]]

proc um {value} {
    global dbu
    return [format %.2f [expr {double($value) / $dbu}]]
}

proc where {box} {
    lassign $box x0 y0 x1 y1
    return "([um $x0], [um $y0]) to ([um $x1], [um $y1])"
}

set failures 0
set checks 0
proc report_count {label found} {
    global examples failures checks
    incr checks
    if {[llength $found] == 0} {
        puts "check_lef: ok   $label: 0"
        return
    }
    puts "check_lef: FAIL $label: [llength $found]"
    foreach item [lrange $found 0 [expr {$examples - 1}]] {
        puts "check_lef:      $item"
    }
    incr failures
}

# LEF
# Statements end at a semicolon, blocks at END. Coordinates go to database units of the
# layout, shifted by the die origin.
set source [open $lef_path]
set text [read $source]
close $source
regsub -all -line {#.*$} $text {} text
regsub -all {;} $text { ; } text
set tokens [regexp -all -inline {\S+} $text]

proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

set macro ""
set macro_class ""
set origin {}
set size {}
set pins {}
set obstructions {}
set obstruction_spacing {}
set not_understood {}
set context top
set pin ""
set layer_name ""
set count [llength $tokens]
set index 0
while {$index < $count} {
    set token [lindex $tokens $index]
    incr index
    if {$token eq "END"} {
        switch $context {
            port { set context pin }
            obs { set context macro }
            pin { incr index; set context macro }
            macro { incr index; set context top }
            default { incr index }
        }
        continue
    }
    if {$context eq "macro" && $token eq "PIN"} {
        set pin [lindex $tokens $index]
        incr index
        dict set pins $pin [dict create direction "" use "" rects {} antenna {}]
        set context pin
        continue
    }
    if {$context eq "pin" && $token eq "PORT"} {
        set context port
        set layer_name ""
        continue
    }
    if {$context eq "macro" && $token eq "OBS"} {
        set context obs
        set layer_name ""
        continue
    }
    if {$context eq "top" && $token eq "MACRO"} {
        set macro [lindex $tokens $index]
        incr index
        set context macro
        continue
    }
    if {$context eq "top" && $token eq "UNITS"} {
        continue
    }
    set statement [list $token]
    while {$index < $count && [lindex $tokens $index] ne ";"} {
        lappend statement [lindex $tokens $index]
        incr index
    }
    incr index
    set arguments [lrange $statement 1 end]
    set understood 1
    switch -- "$context $token" {
        "top VERSION" - "top BUSBITCHARS" - "top DIVIDERCHAR" - "top DATABASE" {}
        "macro CLASS" { set macro_class [lindex $arguments 0] }
        "macro ORIGIN" { set origin [lmap value $arguments {to_dbu $value}] }
        "macro SIZE" { set size [list [to_dbu [lindex $arguments 0]] [to_dbu [lindex $arguments 2]]] }
        "macro FOREIGN" - "macro SYMMETRY" {}
        "pin DIRECTION" { dict set pins $pin direction [lindex $arguments 0] }
        "pin USE" { dict set pins $pin use [lindex $arguments 0] }
        "pin ANTENNAMODEL" {}
        "pin ANTENNAGATEAREA" - "pin ANTENNADIFFAREA" - "pin ANTENNAPARTIALMETALAREA" - "pin ANTENNAPARTIALCUTAREA" {
            dict set pins $pin antenna [concat [dict get $pins $pin antenna] [list $token $arguments]]
        }
        "port LAYER" - "obs LAYER" {
            set layer_name [lindex $arguments 0]
            if {$context eq "obs"} {
                set spacing [lsearch -exact $arguments SPACING]
                if {$spacing >= 0} { dict set obstruction_spacing $layer_name [to_dbu [lindex $arguments $spacing+1]] }
            }
        }
        "port RECT" - "obs RECT" {
            lassign [lmap value $arguments {to_dbu $value}] x0 y0 x1 y1
            set box [list [expr {min($x0, $x1) + $die_x0}] [expr {min($y0, $y1) + $die_y0}] \
                [expr {max($x0, $x1) + $die_x0}] [expr {max($y0, $y1) + $die_y0}]]
            if {$layer_name eq "" || [$tech findLayer $layer_name] eq "NULL"} {
                set understood 0
            } elseif {$context eq "obs"} {
                dict lappend obstructions $layer_name $box
            } else {
                dict set pins $pin rects [concat [dict get $pins $pin rects] [list [list $layer_name {*}$box]]]
            }
        }
        default { set understood 0 }
    }
    if {!$understood} { lappend not_understood "$context: $statement" }
}
report_count "LEF statements not understood" $not_understood

# The tool's own LEF reader must take the file too.
set unreadable {}
if {[catch {read_lef -library $lef_path} message]} {
    lappend unreadable $message
} else {
    set master [[ord::get_db] findMaster $macro]
    if {$master eq "NULL"} {
        lappend unreadable "no macro $macro after reading"
    } elseif {[llength [$master getMTerms]] != [dict size $pins]} {
        lappend unreadable "[llength [$master getMTerms]] pins read, [dict size $pins] parsed"
    }
}
report_count "LEF that the reader rejects" $unreadable

# outline
set outline {}
if {$macro ne $design_top} { lappend outline "macro '$macro', not $design_top" }
if {$macro_class ne "BLOCK"} { lappend outline "class '$macro_class', not BLOCK" }
if {$origin ne {0 0}} { lappend outline "origin '$origin', not 0 0" }
if {$size ne [list [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]} {
    lappend outline "size '[lmap value $size {um $value}]', die [um [expr {$die_x1 - $die_x0}]] by [um [expr {$die_y1 - $die_y0}]]"
}
report_count "outline different from the die" $outline

# pins
set without_pin {}
set misplaced {}
set wrong_kind {}
set not_ports {}
set pin_nets {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pins $name] || [llength [dict get $pins $name rects]] == 0} {
        lappend without_pin $name
        continue
    }
    set rects [dict get $pins $name rects]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set held 0
            foreach rect $rects {
                lassign $rect rect_layer x0 y0 x1 y1
                if {$rect_layer eq $layer && $x0 <= [$box xMin] && $y0 <= [$box yMin] && $x1 >= [$box xMax] && $y1 >= [$box yMax]} {
                    set held 1
                    break
                }
            }
            if {!$held} {
                lappend misplaced "$name $layer [where [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
            }
        }
    }
    set direction [dict get $pins $name direction]
    set use [dict get $pins $name use]
    set expected_use [$bterm getSigType]
    if {$direction ne [$bterm getIoType] || !($use eq $expected_use || ($expected_use eq "SIGNAL" && $use eq "CLOCK"))} {
        lappend wrong_kind "$name: $direction $use in the LEF, [$bterm getIoType] $expected_use in the layout"
    }
    if {[$bterm getNet] ne "NULL"} { dict set pin_nets $name [[$bterm getNet] getName] }
}
foreach name [dict keys $pins] {
    if {[$block findBTerm $name] eq "NULL"} { lappend not_ports $name }
}
report_count "ports without a pin" $without_pin
report_count "pin shapes of the layout missing from their pin" $misplaced
report_count "pins of another direction or use" $wrong_kind
report_count "pins that are no port" $not_ports

# antenna figures
# Gate and diffusion areas must match the masters' antenna data on the port's net.
proc pair_sum {pairs} {
    set sum 0.0
    foreach pair $pairs {
        set sum [expr {$sum + [lindex $pair 0]}]
    }
    return $sum
}

set without_figure {}
set wrong_figure {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || ![dict exists $pins $name]} continue
    incr signal_pins
    set figures [dict get $pins $name antenna]
    set missing {}
    set direction [$bterm getIoType]
    if {$direction in {INPUT INOUT} && ![dict exists $figures ANTENNAGATEAREA]} { lappend missing ANTENNAGATEAREA }
    if {$direction in {OUTPUT INOUT} && ![dict exists $figures ANTENNADIFFAREA]} { lappend missing ANTENNADIFFAREA }
    if {![dict exists $figures ANTENNAPARTIALMETALAREA]} { lappend missing ANTENNAPARTIALMETALAREA }
    if {[llength $missing] > 0} {
        lappend without_figure "$name ($direction): no [join $missing {, }]"
        continue
    }
    set gate 0.0
    set diff 0.0
    if {[$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm hasDefaultAntennaModel]} {
                set gate [expr {$gate + [pair_sum [[$mterm getDefaultAntennaModel] getGateArea]]}]
            }
            set diff [expr {$diff + [pair_sum [$mterm getDiffArea]]}]
        }
    }
    foreach {keyword value} [list ANTENNAGATEAREA $gate ANTENNADIFFAREA $diff] {
        if {![dict exists $figures $keyword]} continue
        set written [lindex [dict get $figures $keyword] 0]
        if {abs($written - $value) > 0.0005} {
            lappend wrong_figure [format "%s %s %s, cells on the net %.4f" $name $keyword $written $value]
        }
    }
}
puts "check_lef: $signal_pins signal pins, [expr {[dict size $pins] - $signal_pins}] supply pins"
report_count "signal pins without an antenna figure" $without_figure
report_count "antenna figures that differ from the cells on the net" $wrong_figure

# obstructions by layer, in buckets of bucket_size
set bucket_size [expr {20 * $dbu}]
proc bucket_range {box} {
    global bucket_size
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 / $bucket_size}] [expr {$y0 / $bucket_size}] \
        [expr {($x1 - 1) / $bucket_size}] [expr {($y1 - 1) / $bucket_size}]]
}

foreach layer_name $obstructed_layers {
    set rects {}
    if {[dict exists $obstructions $layer_name]} { set rects [dict get $obstructions $layer_name] }
    puts "check_lef: $layer_name obstruction of [llength $rects] boxes"
    set index 0
    foreach rect $rects {
        lassign [bucket_range $rect] bx0 by0 bx1 by1
        for {set bx $bx0} {$bx <= $bx1} {incr bx} {
            for {set by $by0} {$by <= $by1} {incr by} {
                lappend buckets($layer_name,$bx,$by) $index
            }
        }
        incr index
    }
}

proc obstructions_near {layer_name box} {
    global buckets obstructions
    lassign [bucket_range $box] bx0 by0 bx1 by1
    set indices {}
    for {set bx $bx0} {$bx <= $bx1} {incr bx} {
        for {set by $by0} {$by <= $by1} {incr by} {
            if {[info exists buckets($layer_name,$bx,$by)]} { lappend indices {*}$buckets($layer_name,$bx,$by) }
        }
    }
    set rects [dict get $obstructions $layer_name]
    return [lmap index [lsort -integer -unique $indices] {lindex $rects $index}]
}

# Pieces of the box that the rectangles leave
proc subtract {pieces rects} {
    foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        set left {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$rx0 >= $x1 || $rx1 <= $x0 || $ry0 >= $y1 || $ry1 <= $y0} {
                lappend left $piece
                continue
            }
            if {$rx0 > $x0} { lappend left [list $x0 $y0 $rx0 $y1] }
            if {$rx1 < $x1} { lappend left [list $rx1 $y0 $x1 $y1] }
            set mx0 [expr {max($x0, $rx0)}]
            set mx1 [expr {min($x1, $rx1)}]
            if {$ry0 > $y0} { lappend left [list $mx0 $y0 $mx1 $ry0] }
            if {$ry1 < $y1} { lappend left [list $mx0 $ry1 $mx1 $y1] }
        }
        set pieces $left
        if {[llength $pieces] == 0} break
    }
    return $pieces
}

# keep-out, as the plan sizes it from the outline
set keepout [list [expr {round($die_x1 - $keepout_width_fraction * ($die_x1 - $die_x0))}] \
    [expr {round($die_y1 - $keepout_height_fraction * ($die_y1 - $die_y0))}] $die_x1 $die_y1]
set keepout_blocked {}
foreach layer_name $track_layers {
    if {![dict exists $obstructions $layer_name]} continue
    lassign $keepout kx0 ky0 kx1 ky1
    foreach rect [obstructions_near $layer_name $keepout] {
        lassign $rect x0 y0 x1 y1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} { lappend keepout_blocked "$layer_name [where $rect]" }
    }
}
puts "check_lef: keep-out [where $keepout] on $track_layers"
report_count "obstructions over the keep-out" $keepout_blocked

# block shapes
# Every wire, via, pin and instance of the block on an obstructed layer, as {layer x0 y0 x1 y1 net kind}.
# Instances count with their outline on each layer that their master uses.
proc add_shape {layer x0 y0 x1 y1 net kind} {
    global shapes obstructed_layers
    set layer_name [$layer getName]
    if {$layer_name ni $obstructed_layers} return
    lappend shapes($layer_name) [list $x0 $y0 $x1 $y1 $net $kind]
}

foreach layer_name $obstructed_layers {
    set shapes($layer_name) {}
}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    add_shape [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $name via
                }
            } else {
                add_shape [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name wire
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                lassign [$sbox getViaXY] x y
                foreach box [$via getBoxes] {
                    add_shape [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $name via
                }
            } else {
                add_shape [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $name wire
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set name [expr {[$bterm getNet] eq "NULL" ? "" : [[$bterm getNet] getName]}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            add_shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name pin
        }
    }
}
set master_layers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $master_layers $master_name]} {
        set layers {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL"} { dict set layers [$box getTechLayer] 1 }
                }
            }
        }
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] ne "NULL"} { dict set layers [$box getTechLayer] 1 }
        }
        dict set master_layers $master_name [dict keys $layers]
    }
    set box [$inst getBBox]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    foreach layer [dict get $master_layers $master_name] {
        add_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName] $kind
    }
}

# Pins are cut out of the obstruction, so each net may fill its own pins' cut-outs.
set pin_cutouts {}
dict for {name pin} $pins {
    if {![dict exists $pin_nets $name]} continue
    foreach rect [dict get $pin rects] {
        lassign $rect layer_name x0 y0 x1 y1
        set spacing [[$tech findLayer $layer_name] getSpacing]
        dict lappend pin_cutouts "[dict get $pin_nets $name] $layer_name" \
            [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    }
}

set in_opening {}
set shape_count 0
foreach layer_name $obstructed_layers {
    if {![dict exists $obstructions $layer_name]} {
        lappend in_opening "$layer_name: no obstruction at all"
        continue
    }
    foreach item $shapes($layer_name) {
        incr shape_count
        lassign $item x0 y0 x1 y1 net kind
        set box [list $x0 $y0 $x1 $y1]
        set left [subtract [list $box] [obstructions_near $layer_name $box]]
        if {[llength $left] > 0 && [dict exists $pin_cutouts "$net $layer_name"]} {
            set left [subtract $left [dict get $pin_cutouts "$net $layer_name"]]
        }
        if {[llength $left] > 0} {
            lappend in_opening "$net $kind on $layer_name [where $box], open part [where [lindex $left 0]]"
        }
    }
}
puts "check_lef: $shape_count block shapes on $obstructed_layers"
report_count "block wires, vias, pins and instances in an opening" $in_opening

# reserved tracks
# A stretch of a reserved track is free where a chip wire of the layer's least width has the
# spacing of the kit's table to every block shape, macros counted whole. Such a stretch must hold
# no obstruction within the chip wire's half width plus the obstruction's spacing.
set obstructed_free {}
foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set step [expr {round(($vertical ? $track_pitch_x : $track_pitch_y) * $dbu)}]
    set period [expr {$reserved_period * $step}]
    set first [expr {$reserved_phase * $step}]
    set half_width [expr {[$layer getWidth] / 2}]
    set least_spacing [$layer getSpacing]
    if {$vertical} {
        lassign [list $die_x0 $die_x1 $die_y0 $die_y1] across_low across_high along_low along_high
    } else {
        lassign [list $die_y0 $die_y1 $die_x0 $die_x1] across_low across_high along_low along_high
    }

    array unset closed
    foreach item $shapes($layer_name) {
        lassign $item x0 y0 x1 y1 net kind
        if {$vertical} {
            lassign [list $x0 $x1 $y0 $y1] p0 p1 a0 a1
        } else {
            lassign [list $y0 $y1 $x0 $x1] p0 p1 a0 a1
        }
        if {$kind eq "macro"} {
            set spacing $least_spacing
        } else {
            set width [expr {max(min($x1 - $x0, $y1 - $y0), [$layer getWidth])}]
            set spacing [$layer findV55Spacing $width [expr {$a1 - $a0}]]
        }
        set reach [expr {$half_width + $spacing}]
        set index [expr {int(ceil(double($p0 - $reach - $first) / $period))}]
        for {set centre [expr {$first + $index * $period}]} {$centre - $reach < $p1} {incr centre $period} {
            if {$centre + $reach > $p0} {
                lappend closed($centre) [list [expr {$a0 - $spacing}] [expr {$a1 + $spacing}]]
            }
        }
    }

    set obstruction_reach [expr {$half_width + $least_spacing}]
    if {[dict exists $obstruction_spacing $layer_name]} {
        set obstruction_reach [expr {$half_width + [dict get $obstruction_spacing $layer_name]}]
    }
    set tracks 0
    set free_stretches 0
    set free_length 0
    for {set centre $first} {$centre <= $across_high} {incr centre $period} {
        if {$centre < $across_low} continue
        incr tracks
        set position $along_low
        set stretches {}
        set intervals {}
        if {[info exists closed($centre)]} { set intervals [lsort -integer -index 0 $closed($centre)] }
        foreach interval [concat $intervals [list [list $along_high $along_high]]] {
            lassign $interval a0 a1
            if {$a0 > $position} { lappend stretches [list $position [expr {min($a0, $along_high)}]] }
            set position [expr {max($position, $a1)}]
        }
        foreach stretch $stretches {
            lassign $stretch a0 a1
            # Openings end on the manufacturing grid inside the stretch.
            if {$a0 > $along_low} { set a0 [expr {$a0 + $grid}] }
            if {$a1 < $along_high} { set a1 [expr {$a1 - $grid}] }
            if {$a1 <= $a0} continue
            incr free_stretches
            incr free_length [expr {$a1 - $a0}]
            if {$vertical} {
                set band [list [expr {$centre - $obstruction_reach}] $a0 [expr {$centre + $obstruction_reach}] $a1]
            } else {
                set band [list $a0 [expr {$centre - $obstruction_reach}] $a1 [expr {$centre + $obstruction_reach}]]
            }
            set hits {}
            foreach rect [obstructions_near $layer_name $band] {
                lassign $rect rx0 ry0 rx1 ry1
                lassign $band bx0 by0 bx1 by1
                if {$rx0 < $bx1 && $rx1 > $bx0 && $ry0 < $by1 && $ry1 > $by0} { lappend hits $rect }
            }
            if {[llength $hits] > 0} {
                lappend obstructed_free "$layer_name track at [expr {$vertical ? "x" : "y"}] [um $centre], free [where $band], obstructed by [where [lindex $hits 0]]"
            }
        }
    }
    puts "check_lef: $layer_name $tracks reserved tracks, $free_stretches free stretches over [um $free_length] um"
}
report_count "free stretches of reserved tracks that are obstructed" $obstructed_free

if {$failures > 0} {
    puts "check_lef: $failures of $checks checks failed"
    exit 1
}
puts "check_lef: all $checks checks passed"
