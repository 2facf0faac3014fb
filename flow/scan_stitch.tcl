# Scan chains stitched by location on the first global placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Scan, clock and data pins of a master, from its Liberty
proc scan_cell_pins {master_name} {
    global scan_cell_pin_cache
    if {[info exists scan_cell_pin_cache($master_name)]} {
        return $scan_cell_pin_cache($master_name)
    }
    set pins {}
    set cell [lindex [get_lib_cells $master_name] 0]
    if {$cell ne ""} {
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            switch [$port scan_signal_type] {
                test_scan_in { dict set pins scan_in [$port bus_name] }
                test_scan_enable { dict set pins scan_enable [$port bus_name] }
                test_scan_out { dict set pins scan_out [$port bus_name] }
            }
        }
        $iterator finish
        foreach arc_set [$cell timing_arc_sets] {
            set from [[$arc_set from] bus_name]
            set to [[$arc_set to] bus_name]
            switch [$arc_set role] {
                "Reg Clk to Q" { dict set pins clock $from }
                setup {
                    if {![dict exists $pins scan_in] || $to ni [list [dict get $pins scan_in] [dict get $pins scan_enable]]} {
                        dict lappend pins data $to
                    }
                }
                combinational { dict lappend pins through [list $from $to [string match !* [[$arc_set to] function]]] }
            }
        }
    }
    set scan_cell_pin_cache($master_name) $pins
    return $pins
}

# Clock port that reaches a clock pin through buffers, inverters and clock gates, "!" marking an inversion
proc scan_clock_root {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inverted ? "!" : ""}][$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set output [[$driver getMTerm] getName]
        set inputs {}
        set driver_pins [scan_cell_pins [[[$driver getInst] getMaster] getName]]
        if {![dict exists $driver_pins through]} { return "" }
        foreach arc [dict get $driver_pins through] {
            lassign $arc from to inverting
            if {$to eq $output} { lappend inputs [list $from $inverting] }
        }
        if {[llength [lsort -unique $inputs]] != 1} { return "" }
        lassign [lindex $inputs 0] from inverting
        set inverted [expr {$inverted ^ $inverting}]
        set iterm [[$driver getInst] findITerm $from]
    }
    return ""
}

# scan flops and their clock domains
set scan_flops {}
foreach inst [$block getInsts] {
    set pins [scan_cell_pins [[$inst getMaster] getName]]
    if {![dict exists $pins scan_in] || ![dict exists $pins clock]} continue
    if {[[$inst findITerm [dict get $pins scan_in]] getNet] ne "NULL"} {
        error "scan stitch: [$inst getName] is already on a chain"
    }
    set enable_net [[$inst findITerm [dict get $pins scan_enable]] getNet]
    if {$enable_net eq "NULL" || [llength [$enable_net getBTerms]] == 0 || [[lindex [$enable_net getBTerms] 0] getName] ne "scan_en"} {
        error "scan stitch: scan enable of [$inst getName] is not on scan_en"
    }
    set domain [scan_clock_root [$inst findITerm [dict get $pins clock]]]
    if {$domain eq ""} {
        error "scan stitch: no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set scan_flop($inst) [list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}] $domain]
    lappend scan_flops $inst
}
if {[llength $scan_flops] == 0} {
    error "scan stitch: no scan flops, so the flop swap has not run"
}

# First stages of the two-stage synchronizers. Each is chained just ahead of its second stage, so that its
# output feeds that stage alone and no chain ends on it. Brackets in the database's names are escaped.
set scan_first_stage_patterns {{reset_sync\.stage_1\y} {_sync\\?\[0\\?\]}}
set scan_second_of [dict create]
foreach inst $scan_flops {
    set name [$inst getName]
    set first 0
    foreach pattern $scan_first_stage_patterns {
        if {[regexp $pattern $name]} { set first 1 }
    }
    if {!$first} continue
    set pins [scan_cell_pins [[$inst getMaster] getName]]
    set front [list [[$inst findITerm [dict get $pins scan_out]] getNet]]
    set seconds {}
    for {set depth 0} {$depth < 4 && [llength $front] > 0} {incr depth} {
        set next_front {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set load_pins [scan_cell_pins [[$load getMaster] getName]]
                set pin [[$iterm getMTerm] getName]
                if {[dict exists $load_pins data] && $pin in [dict get $load_pins data]} {
                    lappend seconds $load
                } elseif {[dict exists $load_pins through] && [llength [dict get $load_pins through]] == 1} {
                    set output_net [[$load findITerm [lindex [dict get $load_pins through] 0 1]] getNet]
                    if {$output_net ne "NULL"} { lappend next_front $output_net }
                }
            }
        }
        set front $next_front
    }
    if {[llength $seconds] != 1 || ![info exists scan_flop([lindex $seconds 0])]} {
        error "scan stitch: synchronizer stage $name feeds [llength $seconds] flops"
    }
    dict set scan_second_of $inst [lindex $seconds 0]
}

# Chain units: a flop, or a synchronizer's two stages in order, at their mean location
set scan_units [dict create]
set scan_paired [dict create]
dict for {first second} $scan_second_of {
    dict set scan_paired $second 1
}
foreach inst $scan_flops {
    if {[dict exists $scan_paired $inst]} continue
    lassign $scan_flop($inst) x y domain
    set members [list $inst]
    if {[dict exists $scan_second_of $inst]} {
        set second [dict get $scan_second_of $inst]
        lassign $scan_flop($second) second_x second_y second_domain
        if {$second_domain ne $domain} {
            error "scan stitch: synchronizer stages [$inst getName] and [$second getName] are clocked apart"
        }
        set x [expr {($x + $second_x) / 2}]
        set y [expr {($y + $second_y) / 2}]
        lappend members $second
    }
    dict lappend scan_units $domain [list $x $y $members]
}

# The largest domain fills the chains. Each other domain is a single segment at the end of the chain that
# lies nearest to it, behind one lockup latch.
set scan_domains {}
dict for {domain units} $scan_units {
    lappend scan_domains [list $domain [llength $units]]
}
set scan_domains [lmap entry [lsort -integer -decreasing -index 1 $scan_domains] {lindex $entry 0}]
set scan_main_domain [lindex $scan_domains 0]
set scan_tail_domains [lrange $scan_domains 1 end]
if {[llength $scan_tail_domains] > $scan_chain_count} {
    error "scan stitch: [llength $scan_domains] clock domains for $scan_chain_count chains"
}

# scan ports, ordered along the edge
proc scan_port_centre {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
}

# Recursive bisection across the longer side, each half taking the unit counts of its leaves
proc scan_bisect {units counts} {
    if {[llength $counts] == 1} {
        return [list $units]
    }
    set half [expr {[llength $counts] / 2}]
    set wanted [tcl::mathop::+ {*}[lrange $counts 0 $half-1]]
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $units]
    set taken 0
    set cut 0
    foreach unit $sorted {
        if {$taken >= $wanted} break
        incr taken [llength [lindex $unit 2]]
        incr cut
    }
    return [concat [scan_bisect [lrange $sorted 0 $cut-1] [lrange $counts 0 $half-1]] \
        [scan_bisect [lrange $sorted $cut end] [lrange $counts $half end]]]
}

proc scan_centroid {units} {
    set sum_x 0.0
    set sum_y 0.0
    foreach unit $units {
        set sum_x [expr {$sum_x + [lindex $unit 0]}]
        set sum_y [expr {$sum_y + [lindex $unit 1]}]
    }
    return [list [expr {$sum_x / [llength $units]}] [expr {$sum_y / [llength $units]}]]
}

proc scan_flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 2]]
    }
    return $count
}

# chain lengths as even as the flop count allows
set scan_total [llength $scan_flops]
set scan_lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend scan_lengths [expr {$scan_total / $scan_chain_count + ($chain < $scan_total % $scan_chain_count)}]
}

# A first cut with even counts shows which region each tail domain joins, and the second cut leaves room there.
set main_units [dict get $scan_units $scan_main_domain]
set regions [scan_bisect $main_units $scan_lengths]
set main_counts $scan_lengths
set tail_region [dict create]
foreach domain $scan_tail_domains {
    lassign [scan_centroid [dict get $scan_units $domain]] tail_x tail_y
    set best -1
    set best_distance 0
    set region_index 0
    foreach region $regions {
        lassign [scan_centroid $region] region_x region_y
        set distance [expr {abs($region_x - $tail_x) + abs($region_y - $tail_y)}]
        if {![dict exists $tail_region $region_index] && ($best < 0 || $distance < $best_distance)} {
            set best $region_index
            set best_distance $distance
        }
        incr region_index
    }
    dict set tail_region $best $domain
    lset main_counts $best [expr {[lindex $main_counts $best] - [scan_flop_count [dict get $scan_units $domain]]}]
}
if {[tcl::mathfunc::min {*}$main_counts] <= 0} {
    error "scan stitch: a tail domain is longer than a chain"
}
set regions [scan_bisect $main_units $main_counts]

# Regions take the chain ports in the order of their centroids along the edge of the ports.
set region_order {}
set index 0
foreach region $regions {
    lappend region_order [list $index [lindex [scan_centroid $region] 0]]
    incr index
}
set region_order [lsort -real -index 1 $region_order]
set port_order {}
set index 0
foreach name $scan_inputs {
    lappend port_order [list $index [lindex [scan_port_centre $name] 0]]
    incr index
}
set port_order [lsort -real -index 1 $port_order]

# Open path from a start point through every unit to an end point: nearest neighbour first, then 2-opt moves
# among each unit's nearest neighbours, in Manhattan distance.
proc scan_order {units start end} {
    set count [llength $units]
    set index 0
    foreach unit $units {
        set x($index) [lindex $unit 0]
        set y($index) [lindex $unit 1]
        incr index
    }
    set first $count
    set last [expr {$count + 1}]
    lassign $start x($first) y($first)
    lassign $end x($last) y($last)

    # nearest neighbour
    set left {}
    for {set node 0} {$node < $count} {incr node} {
        lappend left $node
    }
    set path [list $first]
    set current $first
    while {[llength $left] > 0} {
        set best_position 0
        set best_distance -1
        set position 0
        foreach node $left {
            set distance [expr {abs($x($node) - $x($current)) + abs($y($node) - $y($current))}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best_distance $distance
                set best_position $position
            }
            incr position
        }
        set current [lindex $left $best_position]
        lappend path $current
        set left [lreplace $left $best_position $best_position]
    }
    lappend path $last

    # nearest units of every node
    set neighbour_count 10
    for {set node 0} {$node <= $last} {incr node} {
        set distances {}
        for {set other 0} {$other < $count} {incr other} {
            if {$other == $node} continue
            lappend distances [list $other [expr {abs($x($node) - $x($other)) + abs($y($node) - $y($other))}]]
        }
        set neighbours($node) [lmap pair [lrange [lsort -real -index 1 $distances] 0 $neighbour_count-1] {lindex $pair 0}]
    }

    # 2-opt: reverse path[i+1..j], where one new edge joins a node to one of its neighbours
    set size [llength $path]
    for {set i 0} {$i < $size} {incr i} {
        set place($i) [lindex $path $i]
        set position_of([lindex $path $i]) $i
    }
    for {set pass 0} {$pass < 50} {incr pass} {
        set improved 0
        for {set i 0} {$i < $size - 1} {incr i} {
            set a $place($i)
            foreach c $neighbours($a) {
                set i_next [expr {$i + 1}]
                set b $place($i_next)
                set j $position_of($c)
                if {$j > $i + 1 && $j < $size - 1} {
                    set d $place([expr {$j + 1}])
                    set low $i_next
                    set high $j
                } elseif {$j < $i} {
                    set d $place([expr {$j + 1}])
                    set low [expr {$j + 1}]
                    set high $i
                } else {
                    continue
                }
                # edges a-b and c-d become a-c and b-d
                set gain [expr {abs($x($a) - $x($b)) + abs($y($a) - $y($b)) + abs($x($c) - $x($d)) + abs($y($c) - $y($d)) \
                    - abs($x($a) - $x($c)) - abs($y($a) - $y($c)) - abs($x($b) - $x($d)) - abs($y($b) - $y($d))}]
                if {$gain <= 0} continue
                while {$low < $high} {
                    set swap $place($low)
                    set place($low) $place($high)
                    set place($high) $swap
                    set position_of($place($low)) $low
                    set position_of($place($high)) $high
                    incr low
                    incr high -1
                }
                set improved 1
                set a $place($i)
            }
        }
        if {!$improved} break
    }
    set order {}
    for {set i 1} {$i < $size - 1} {incr i} {
        lappend order [lindex $units $place($i)]
    }
    return $order
}

# Net on an output pin, made if the pin has none
proc scan_output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Removes a net's driver once nothing reads the net, and so on backwards
proc scan_remove_unread {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        scan_remove_unread $input
    }
}

# lockup latch: transparent while the clock of the flop before it is low; its clear is tied off
set scan_lockup_master [$db findMaster sg13g2_dllrq_1]
set scan_tie_master ""
foreach cell [get_lib_cells *] {
    set master [$db findMaster [$cell name]]
    if {$master eq "NULL" || [$master getType] ne "CORE"} continue
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[sta::liberty_port_direction $port] eq "output" && [$port function] eq "1"} {
            set scan_tie_master $master
            set scan_tie_pin [$port bus_name]
        }
    }
    $iterator finish
}
if {$scan_lockup_master eq "NULL" || $scan_tie_master eq ""} {
    error "scan stitch: no lockup latch or tie-high cell in the libraries"
}

proc scan_place_near {inst reference} {
    $inst setLocation {*}[$reference getLocation]
    $inst setPlacementStatus PLACED
}

# stitch
set scan_table {}
set scan_wire_total 0.0
set chain_of_region [dict create]
foreach region_entry $region_order port_entry $port_order {
    dict set chain_of_region [lindex $region_entry 0] [lindex $port_entry 0]
}
for {set region_index 0} {$region_index < $scan_chain_count} {incr region_index} {
    set chain [dict get $chain_of_region $region_index]
    set input_name [lindex $scan_inputs $chain]
    set output_name [lindex $scan_outputs $chain]
    set start [scan_port_centre $input_name]
    set end [scan_port_centre $output_name]

    # unit order: the main segment, then the tail domain's segment if the region has one
    set segments {}
    if {[dict exists $tail_region $region_index]} {
        set tail_units [dict get $scan_units [dict get $tail_region $region_index]]
        set main_order [scan_order [lindex $regions $region_index] $start [scan_centroid $tail_units]]
        set junction [lrange [lindex $main_order end] 0 1]
        lappend segments $main_order [scan_order $tail_units $junction $end]
    } else {
        lappend segments [scan_order [lindex $regions $region_index] $start $end]
    }

    # links
    set bterm [$block findBTerm $input_name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $input_name]
        $bterm connect $net
    }
    set previous ""
    set point $start
    set wire 0.0
    set length 0
    set lockups 0
    set domains {}
    foreach segment $segments {
        foreach unit $segment {
            foreach inst [lindex $unit 2] {
                set pins [scan_cell_pins [[$inst getMaster] getName]]
                lassign $scan_flop($inst) x y domain
                if {$previous ne "" && $domain ne [lindex $domains end]} {
                    set latch [odb::dbInst_create $block $scan_lockup_master "scan_lockup_$chain"]
                    set tie [odb::dbInst_create $block $scan_tie_master "scan_lockup_${chain}_tie"]
                    set high [odb::dbNet_create $block "scan_lockup_${chain}_high"]
                    [$tie findITerm $scan_tie_pin] connect $high
                    [$latch findITerm RESET_B] connect $high
                    [$latch findITerm D] connect $net
                    set previous_pins [scan_cell_pins [[$previous getMaster] getName]]
                    [$latch findITerm GATE_N] connect [[$previous findITerm [dict get $previous_pins clock]] getNet]
                    set net [scan_output_net $latch Q "scan_lockup_${chain}_q"]
                    scan_place_near $latch $previous
                    scan_place_near $tie $previous
                    incr lockups
                }
                [$inst findITerm [dict get $pins scan_in]] connect $net
                set net [scan_output_net $inst [dict get $pins scan_out] "scan_link_[$inst getId]"]
                set wire [expr {$wire + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
                set point [list $x $y]
                if {$domain ne [lindex $domains end]} { lappend domains $domain }
                set previous $inst
                incr length
            }
        }
    }
    foreach pattern $scan_first_stage_patterns {
        if {[regexp $pattern [$previous getName]]} {
            error "scan stitch: chain $chain ends on synchronizer stage [$previous getName]"
        }
    }

    # The output port leaves its tie-off for the last flop.
    set bterm [$block findBTerm $output_name]
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
        $bterm disconnect
        scan_remove_unread $old_net
    }
    $bterm connect $net
    set wire [expr {($wire + abs([lindex $end 0] - [lindex $point 0]) + abs([lindex $end 1] - [lindex $point 1])) / $dbu}]
    set scan_wire_total [expr {$scan_wire_total + $wire}]
    lappend scan_table [list $chain $length [join $domains " > "] $lockups $wire]
}

# table
set scan_report {}
lappend scan_report [format "%-6s %-12s %-13s %7s %-16s %8s %10s" chain "in" "out" flops domains lockups "wire (um)"]
foreach row [lsort -integer -index 0 $scan_table] {
    lassign $row chain length domains lockups wire
    lappend scan_report [format "%-6d %-12s %-13s %7d %-16s %8d %10.0f" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
        $length $domains $lockups $wire]
}
set lengths [lmap row $scan_table {lindex $row 1}]
lappend scan_report [format "%d flops in %d chains of %d to %d, %d lockup latches, %d synchronizers chained first stage to second" \
    [tcl::mathop::+ {*}$lengths] $scan_chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
    [tcl::mathop::+ {*}[lmap row $scan_table {lindex $row 3}]] [dict size $scan_second_of]]
lappend scan_report [format "%.0f um of chain wiring by Manhattan distance, %.1f um a link" $scan_wire_total \
    [expr {$scan_wire_total / ([tcl::mathop::+ {*}$lengths] + $scan_chain_count)}]]
foreach line $scan_report {
    puts "scan stitch: $line"
}
if {[info exists ::env(FLOW_REPORTS)] && $::env(FLOW_REPORTS) ne ""} {
    set channel [open [file join $::env(FLOW_REPORTS) scan_chains.txt] w]
    puts $channel [join $scan_report \n]
    close $channel
}
