# Copy of the abstract with one input's gate area dropped and one Metal4 opening moved onto a signal wire
source flow/settings.tcl
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set layer [[ord::get_db_tech] findLayer Metal4]
set step [expr {round($track_pitch_x * $dbu)}]
set period [expr {$reserved_period * $step}]
set first [expr {$reserved_phase * $step}]
set opening [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

# A Metal4 wire of 10 um or more, midway between two reserved tracks and clear of the macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set found ""
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer || [$shape getDY] < 10 * $dbu} continue
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        if {($x - $first) % $period != $period / 2} continue
        set clear 1
        foreach box $macros {
            if {[$shape xMax] > [$box xMin] - $period && [$shape xMin] < [$box xMax] + $period \
                && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} { set clear 0 }
        }
        if {!$clear} continue
        set found [list [$net getName] $x [$shape yMin] [$shape yMax]]
        break
    }
    if {$found ne ""} break
}
if {$found eq ""} {
    error "check_lef_broken: no Metal4 signal wire of 10 um midway between reserved tracks"
}
lassign $found net_name wire_x wire_y0 wire_y1
set track_x [expr {$wire_x - $period / 2}]

proc lef {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# The obstruction closes the reserved track beside the wire over the wire's length and opens over the wire.
set closing [list [expr {$track_x - $opening}] $wire_y0 [expr {$track_x + $opening}] $wire_y1]
set hole [list [expr {$wire_x - $opening}] $wire_y0 [expr {$wire_x + $opening}] $wire_y1]
proc cut {rect} {
    global hole dbu
    lassign [lmap value $rect {expr {round($value * $dbu)}}] x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} { return [list [list $x0 $y0 $x1 $y1]] }
    set pieces {}
    if {$hx0 > $x0} { lappend pieces [list $x0 $y0 $hx0 $y1] }
    if {$hx1 < $x1} { lappend pieces [list $hx1 $y0 $x1 $y1] }
    set mx0 [expr {max($x0, $hx0)}]
    set mx1 [expr {min($x1, $hx1)}]
    if {$hy0 > $y0} { lappend pieces [list $mx0 $y0 $mx1 $hy0] }
    if {$hy1 < $y1} { lappend pieces [list $mx0 $hy1 $mx1 $y1] }
    return $pieces
}

set source [open $::env(FLOW_LEF)]
set lines [split [read $source] "\n"]
close $source
set output {}
set pin ""
set dropped ""
set in_obs 0
set layer_name ""
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    switch -- $keyword {
        PIN { set pin [lindex $words 1] }
        OBS { set in_obs 1 }
        LAYER { set layer_name [lindex $words 1] }
    }
    if {$keyword eq "ANTENNAGATEAREA" && $dropped eq "" && [lindex $words 1] > 0} {
        set dropped $pin
        continue
    }
    if {$in_obs && $layer_name eq "Metal4" && $keyword eq "RECT"} {
        foreach piece [cut [lrange $words 1 4]] {
            lappend output "      RECT [join [lmap value $piece {lef $value}]] ;"
        }
        continue
    }
    lappend output $line
    if {$in_obs && $keyword eq "LAYER" && $layer_name eq "Metal4"} {
        lappend output "      RECT [join [lmap value $closing {lef $value}]] ;"
    }
}
set copy [open $::env(FLOW_OUT) w]
puts -nonewline $copy [join $output "\n"]
close $copy
puts "check_lef_broken: gate area of $dropped dropped"
puts "check_lef_broken: opening of the Metal4 track at x [lef $track_x] moved onto $net_name at x [lef $wire_x], y [lef $wire_y0] to [lef $wire_y1]"
