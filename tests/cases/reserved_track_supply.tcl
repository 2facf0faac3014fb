# Puts one supply landing pad of Metal5 onto a reserved track, under a TopMetal1 strap and outside the macros
source flow/settings.tcl
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]
set metal5 [$tech findLayer Metal5]
set step [expr {round($track_pitch_y * $dbu)}]
set period [expr {$reserved_period * $step}]
set first [expr {$reserved_phase * $step}]
set pad [expr {round(0.62 * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
proc clear_of_macros {x y} {
    global macros pad
    foreach box $macros {
        if {$x + $pad > [$box xMin] && $x - $pad < [$box xMax] && $y + $pad > [$box yMin] && $y - $pad < [$box yMax]} { return 0 }
    }
    return 1
}

set net [$block findNet $power_net]
set found ""
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne [lindex $grid_layers 1]} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set y [expr {$first + ($middle - $first) / $period * $period}]} {$y > [$box yMin]} {incr y -$period} {
            if {[clear_of_macros $x $y]} {
                set found [list $swire $x $y]
                break
            }
        }
        if {$found ne ""} break
    }
    if {$found ne ""} break
}
if {$found eq ""} {
    error "reserved_track_supply: no strap position on a reserved Metal5 track clear of the macros"
}

lassign $found swire x y
set half [expr {$pad / 2}]
odb::dbSBox_create $swire $metal5 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] STRIPE
puts [format "reserved_track_supply: %s pad of Metal5 at (%.2f, %.2f) on a reserved track" $power_net \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
write_db $::env(FLOW_OUT)
