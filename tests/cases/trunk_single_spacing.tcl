# Puts a short Metal4 wire of a signal net beside a clock trunk wire, at the layer's own spacing
source flow/settings.tcl
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set layer [[ord::get_db_tech] findLayer Metal4]
set spacing [$layer getSpacing]

# a straight trunk wire of 10 um or more
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set found ""
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $trunk_rule || [$net getWire] eq "NULL"} continue
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer || [$shape getDY] < 10 * $dbu} continue
        set found [list $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        break
    }
    if {$found ne ""} break
}
if {$found eq ""} {
    error "trunk_single_spacing: no clock trunk net with a Metal4 wire of 10 um or more"
}
lassign $found trunk x0 y0 x1 y1

# any routed signal net off the trunk carries the planted wire
set victim ""
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[$net getNonDefaultRule] ne "NULL"} continue
    set victim $net
    break
}

set width [$layer getWidth]
set centre [expr {$x1 + $spacing + $width / 2}]
set middle [expr {($y0 + $y1) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$victim getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $centre [expr {$middle - $dbu}]
$encoder addPoint $centre [expr {$middle + $dbu}]
$encoder end
puts [format "trunk_single_spacing: net %s, 2 um of Metal4 at x %.2f, %.2f um beside trunk net %s" \
    [$victim getName] [expr {double($centre) / $dbu}] [expr {double($spacing) / $dbu}] [$trunk getName]]
write_db $::env(FLOW_OUT)
