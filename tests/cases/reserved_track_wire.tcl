# Puts a copy of one Metal4 wire of a signal net onto the nearest reserved track
source flow/settings.tcl
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set layer [[ord::get_db_tech] findLayer Metal4]
set step [expr {round($track_pitch_x * $dbu)}]
set period [expr {$reserved_period * $step}]
set first [expr {$reserved_phase * $step}]

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set found ""
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer || [$shape getDY] < 10 * $dbu} continue
        set found [list $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        break
    }
    if {$found ne ""} break
}
if {$found eq ""} {
    error "reserved_track_wire: no signal net with a Metal4 wire of 10 um or more"
}

lassign $found net x0 y0 x1 y1
set half_width [expr {($x1 - $x0) / 2}]
set centre [expr {$first + round(double(($x0 + $x1) / 2 - $first) / $period) * $period}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $centre [expr {$y0 + $half_width}]
$encoder addPoint $centre [expr {$y1 - $half_width}]
$encoder end
puts [format "reserved_track_wire: net %s, Metal4 wire from x %.2f copied to the reserved track at x %.2f" \
    [$net getName] [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {double($centre) / $dbu}]]
write_db $::env(FLOW_OUT)
