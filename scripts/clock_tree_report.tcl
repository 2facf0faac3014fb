# Buffers, levels, routed wire and sinks of one clock's tree in a routed database
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock $::env(TREE_CLOCK)

set port [$block findBTerm $clock]
if {$port eq "NULL"} {
    puts "clock_tree_report: FAIL, no port $clock"
    exit 1
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

# tree walk from the port
# A buffer or inverter passes the clock on; any other load is a sink.
set front [list [list [$port getNet] 0]]
set tree_cells {}
set sinks {}
set trunk_wire 0.0
set leaf_wire 0.0
set nets 0
while {[llength $front] > 0} {
    set front [lassign $front entry]
    lassign $entry net level
    incr nets
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
    set net_sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set next [output_net $inst]
            set fanout 0
            foreach load [$next getITerms] {
                if {[$load isInputSignal]} { incr fanout }
            }
            lappend tree_cells [list [expr {$level + 1}] [$inst getName] $master $fanout]
            lappend front [list $next [expr {$level + 1}]]
        } else {
            incr net_sinks
            lassign [$inst getLocation] x y
            lappend sinks [list [microns $x] [microns $y] [$inst getName]]
        }
    }
    if {$net_sinks > 0} {
        set leaf_wire [expr {$leaf_wire + $length}]
    } else {
        set trunk_wire [expr {$trunk_wire + $length}]
    }
}
if {[llength $sinks] == 0} {
    puts "clock_tree_report: FAIL, no sinks found below $clock"
    exit 1
}

# cells by level
foreach cell [lsort -integer -index 0 $tree_cells] {
    lassign $cell level name master fanout
    puts [format "clock_tree_report: level %2d %-36s %-15s fanout %d" $level $name $master $fanout]
}
set masters [dict create]
foreach cell $tree_cells {
    dict incr masters [lindex $cell 2]
}
set xs [lmap sink $sinks {lindex $sink 0}]
set ys [lmap sink $sinks {lindex $sink 1}]
puts [format "clock_tree_report: %s has %d buffers in %d levels (%s), %d nets" $clock [llength $tree_cells] \
    [tcl::mathfunc::max {*}[lmap cell $tree_cells {lindex $cell 0}]] \
    [join [lmap {master count} $masters {list $count $master}] ", "] $nets]
puts [format "clock_tree_report: routed wire %.0f um, %.0f um on nets with sinks and %.0f um above them" \
    [expr {$trunk_wire + $leaf_wire}] $leaf_wire $trunk_wire]
puts [format "clock_tree_report: %d sinks, x %.1f to %.1f um, y %.1f to %.1f um" [llength $sinks] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
