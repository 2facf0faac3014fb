# Functional ECO of rawang_rpc on the released routed database
source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $::env(FLOW_IN)
source $flow_dir/rules.tcl
source $flow_dir/timing.tcl
read_modes
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $::env(FLOW_REPORTS)
set checkpoints [file rootname $::env(FLOW_OUT)]
set eco_prefix $::env(ECO_PREFIX)
lassign $signal_layers bottom_layer top_layer

# The kit's fanout limit, which binds clock leaves too
set max_fanout 8

proc eco_say {text} {
    puts "eco: $text"
    set channel [open [file join $::reports eco.txt] a]
    puts $channel $text
    close $channel
}
file delete -force [file join $reports eco.txt] [file join $reports summary.txt]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

# start cells, held where they are
set start_status [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_place [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}
eco_say "[dict size $start_status] cells in the routed database"

# Wires of the clock trunk, to be compared with the final ones: every clock net above the leaves
proc trunk_wires {} {
    set wires [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne $::trunk_rule} continue
        set wire [$net getWire]
        dict set wires [$net getName] [expr {$wire eq "NULL" ? "none" : "[$wire length] [$wire count]"}]
    }
    return $wires
}
set start_trunk [trunk_wires]

# fill out
remove_fillers

# global routing as route.tcl sets it up
# Nets that the patch touches are tracked from here to the end of the incremental route.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$top_layer 0.15
global_route -start_incremental

# patch
set touched [dict create]
set new_insts {}
set removed {}
set tie_count 0
set channel [open $::env(ECO_PATCH)]
set patch_lines [split [read $channel] \n]
close $channel

proc patch_net {kind name} {
    global block db touched tie_count eco_prefix new_insts
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
        }
        existing {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "eco: the patch reads net $name, which the database lacks" }
        }
        tie {
            incr tie_count
            set master [$db findMaster [expr {$name eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
            set tie [odb::dbInst_create $block $master ${eco_prefix}tie_$tie_count]
            lappend new_insts $tie
            set net [odb::dbNet_create $block ${eco_prefix}tie_$tie_count]
            [$tie findITerm [expr {$name eq "1" ? "L_HI" : "L_LO"}]] connect $net
        }
        default { error "eco: unknown net kind $kind" }
    }
    dict set touched [$net getName] 1
    return $net
}

proc patch_pin {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: the patch names instance $inst_name, which the database lacks" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
    return $iterm
}

foreach line $patch_lines {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    switch [lindex $line 0] {
        cell {
            lassign $line - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "eco: no master $master_name" }
            if {[$block findInst $name] ne "NULL"} { error "eco: instance $name is already in the database" }
            lappend new_insts [odb::dbInst_create $block $master $name]
        }
        connect -
        reconnect {
            lassign $line action inst_name pin kind net_name
            set iterm [patch_pin $inst_name $pin]
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
                $iterm disconnect
            }
            $iterm connect [patch_net $kind $net_name]
        }
        remove {
            lassign $line - inst_name master_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
                error "eco: the patch removes $inst_name ($master_name), which the database does not hold"
            }
            lappend removed $inst
        }
        default { error "eco: unread patch line $line" }
    }
}

# Cells that the patch leaves unread go, and with them the nets that nothing else joins.
set removed_names [dict create]
foreach inst $removed {
    dict set removed_names [$inst getName] 1
}
foreach inst $removed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] 1
        if {![$iterm isOutputSignal]} continue
        set readers [lmap load [$net getITerms] {
            if {![$load isInputSignal] || [dict exists $removed_names [[$load getInst] getName]]} continue
            set load
        }]
        if {[llength $readers] > 0 || [llength [$net getBTerms]] > 0} {
            error "eco: [$inst getName] still drives [llength $readers] pins of [$net getName]"
        }
    }
}
set removed_count [llength $removed]
foreach inst $removed {
    odb::dbInst_destroy $inst
}
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr emptied
    }
}
set undriven {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[driver_of $net] eq "NULL" && [llength [$net getBTerms]] == 0} { lappend undriven $name }
}
if {[llength $undriven] > 0} {
    error "eco: [llength $undriven] nets without a driver after the patch, such as [lrange $undriven 0 4]"
}
eco_say "patch: [llength $new_insts] cells added, $removed_count removed, $emptied nets emptied, [dict size $touched] nets touched"

# scan flops
# The swap script turns every plain flop into its scan twin, and the new registers are the only plain ones left.
source $flow_dir/$scan_swap_script
set new_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} continue
    if {[$inst findITerm SCD] ne "NULL"} { lappend new_flops $inst }
}
set new_insts [lmap inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} continue
    set inst
}]
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    dict set touched [[$iterm getNet] getName] 1
}
eco_say "scan swap: [llength $new_flops] new flops"

# first places
# New cells are drawn to the cells that they exchange data with: each starts at the mean of its placed
# neighbours and then moves, round by round, to the mean of all its neighbours, new ones included. Clock,
# reset, scan and other nets of many pins pull on nothing, since their far ends say nothing of the logic.
set pull_pin_limit 16
set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
set anchors [dict create]
set neighbours [dict create]
foreach inst $new_insts {
    set name [$inst getName]
    set fixed {}
    set moving {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$iterm isClocked]} continue
        if {[$inst findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] ni {D Q}} continue
        if {[llength [$net getITerms]] > $pull_pin_limit || [llength [$net getBTerms]] > 0} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $new_names [$other_inst getName]]} {
                lappend moving [$other_inst getName]
            } elseif {[$other_inst isPlaced]} {
                lappend fixed [centre $other_inst]
            }
        }
    }
    dict set anchors $name $fixed
    dict set neighbours $name $moving
}

proc mean_point {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

set all_anchors [concat {*}[dict values $anchors]]
if {[llength $all_anchors] == 0} { error "eco: the new cells exchange data with no placed cell" }
set middle [mean_point $all_anchors]
set position [dict create]
foreach inst $new_insts {
    set fixed [dict get $anchors [$inst getName]]
    dict set position [$inst getName] [expr {[llength $fixed] ? [mean_point $fixed] : $middle}]
}
for {set round 0} {$round < 50} {incr round} {
    set next [dict create]
    foreach inst $new_insts {
        set name [$inst getName]
        set points [dict get $anchors $name]
        foreach other [dict get $neighbours $name] {
            lappend points [dict get $position $other]
        }
        dict set next $name [expr {[llength $points] ? [mean_point $points] : [dict get $position $name]}]
    }
    set position $next
}
foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {round($x) - [[$inst getMaster] getWidth] / 2}] [expr {round($y) - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Legalization moves new cells alone: every start cell is locked around it. A new cell lands in a gap
# between routed cells, and the router reaches its pins on Metal2 beside their wires: most violations of
# the first routing pass are Metal2 shorts within a few microns of a new cell, and each is cured by moving
# routed neighbours, which counts against the ECO's rerouted nets. One free site on each side of every
# new cell gives those pins room (runs/eco_reroute.rst).
set new_cell_padding_sites 1
proc legalize {label} {
    global start_status block new_cell_padding_sites
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
    set new_cells [lmap inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} continue
        set inst
    }]
    set_placement_padding -instances [lmap inst $new_cells {$inst getName}] \
        -left $new_cell_padding_sites -right $new_cell_padding_sites
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus [dict get $start_status [$inst getName]] }
    }
    check_placement -verbose
    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $start_status [$inst getName]]} { incr added }
    }
    eco_say "$label: [llength [$block getInsts]] instances, $added of them new, placement legal"
}
legalize "placement"

# clock leaves
# A new flop hangs on the nearest leaf of its clock that has fewer than max_fanout loads. A leaf net
# is one that a buffer of the tree drives and that reaches register clock pins.
proc same_signal_nets {net} {
    global signal_family
    set name [$net getName]
    if {[info exists signal_family($name)]} { return $signal_family($name) }
    set family [list $net]
    set front [list [list $net 0]]
    while {[llength $front] > 0} {
        set front [lassign $front entry]
        lassign $entry current inverted
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] || ![dict exists $::start_status [[$iterm getInst] getName]]} continue
            set master_name [[[$iterm getInst] getMaster] getName]
            if {[regexp {^sg13g2_buf_} $master_name]} {
                set flip 0
            } elseif {[regexp {^sg13g2_inv_} $master_name]} {
                set flip 1
            } else {
                continue
            }
            set output [output_net [$iterm getInst]]
            if {$output eq "NULL"} continue
            set polarity [expr {$inverted ^ $flip}]
            if {!$polarity} { lappend family $output }
            lappend front [list $output $polarity]
        }
    }
    set signal_family($name) $family
    return $family
}

# Distance from a point to the box of a net's placed pins, kept for each net
proc net_gap {net point} {
    global net_box
    set name [$net getName]
    if {![info exists net_box($name)]} {
        set box {}
        foreach iterm [$net getITerms] {
            if {![[$iterm getInst] isPlaced]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            if {$box eq ""} {
                set box [list $x $y $x $y]
            } else {
                lassign $box x0 y0 x1 y1
                set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
            }
        }
        set net_box($name) $box
    }
    if {$net_box($name) eq ""} { return -1 }
    lassign $net_box($name) x0 y0 x1 y1
    lassign $point x y
    return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}

proc register_clock_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm isClocked] && [[[$iterm getInst] getMaster] isSequential]} { incr count }
    }
    return $count
}

# Moves an input pin of a new cell to the net of the same signal, its own or one behind buffers and
# inverter pairs of the start, that is nearest and has room. Returns the net taken. New cells are never
# passed through, since a cell could then be moved behind its own output.
proc rehang {iterm candidates} {
    global max_fanout touched dbu
    set point [centre [$iterm getInst]]
    # A port's own net is taken only where the signal has no other copy, because every load added there
    # changes the port's capacitance and its boundary timing in the hand-off views.
    set inside [lmap net $candidates {
        if {[llength [$net getBTerms]] > 0} continue
        set net
    }]
    if {[llength $inside] > 0} { set candidates $inside }
    set best ""
    set best_gap 0
    foreach net $candidates {
        set loads [input_count $net]
        if {$net ne [$iterm getNet] && $loads >= $max_fanout} continue
        if {$net eq [$iterm getNet] && $loads > $max_fanout} continue
        set gap [net_gap $net $point]
        if {$gap < 0} continue
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq ""} { return "" }
    if {$best ne [$iterm getNet]} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect $best
        dict set touched [$best getName] 1
    }
    return [list $best [expr {double($best_gap) / $dbu}]]
}

set clock_port_net [[$block findBTerm clk] getNet]
# Leaves of the SRAM clock tree are left out, since their arrival is set apart from the registers'.
proc reaches_macro {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}
# Leaves are taken only where their registers' clock arrives within leaf_window of the mean register
# arrival at the slow corner, because the new flops take rs_tready and sign-off holds port registers to
# 0.5 ns of that mean.
set leaf_window 0.2
proc leaf_arrival {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![$iterm isClocked] || ![[[$iterm getInst] getMaster] isSequential]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
        if {[regexp {\(\S+ \^\) [rf] ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2.0}] }
    }
    return ""
}
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
set register_mean [mean_clock_arrival clk slow]
set clock_leaves [lmap net [same_signal_nets $clock_port_net] {
    if {[register_clock_sinks $net] == 0 || [$net getBTerms] ne "" || [reaches_macro $net]} continue
    set arrival [leaf_arrival $net]
    if {$arrival eq "" || abs($arrival - $register_mean) > $leaf_window} continue
    set net
}]
eco_say [format "clock: %d leaves of clk within %.2f ns of the mean register arrival %.3f ns (slow)" \
    [llength $clock_leaves] $leaf_window $register_mean]
# The flop nearest to a leaf with room is hung first, and so on until every new flop has a leaf.
foreach flop $new_flops {
    if {[[$flop findITerm CLK] getNet] ne $clock_port_net} {
        error "eco: new flop [$flop getName] is not clocked by clk"
    }
}
set waiting $new_flops
while {[llength $waiting] > 0} {
    set best ""
    foreach flop $waiting {
        set point [centre $flop]
        foreach net $clock_leaves {
            if {[input_count $net] >= $max_fanout} continue
            set gap [net_gap $net $point]
            if {$gap >= 0 && ($best eq "" || $gap < [lindex $best 0])} { set best [list $gap $flop $net] }
        }
    }
    if {$best eq ""} { error "eco: no clk leaf has room for [llength $waiting] new flops" }
    lassign $best gap flop net
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    dict set touched [$net getName] 1
    set waiting [lsearch -all -inline -not -exact $waiting $flop]
    eco_say [format "clock: %s on leaf %s of %s, now %d loads, %.1f um from its pins" [$flop getName] [$net getName] \
        [[[driver_of $net] getInst] getName] [input_count $net] [expr {double($gap) / $dbu}]]
}
if {[input_count $clock_port_net] > 2} {
    error "eco: the clk port net drives [input_count $clock_port_net] pins"
}

# other inputs of the new cells
# An input on a net of many loads, such as the reset, the scan enable or a decoded address bit, moves
# to the nearest buffered copy of that signal that has room.
set rehung 0
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm isClocked]} continue
        set net [$iterm getNet]
        if {[$net getSigType] in {POWER GROUND}} continue
        set family [same_signal_nets $net]
        if {[llength $family] == 1 && [input_count $net] <= $max_fanout} continue
        set taken [rehang $iterm $family]
        if {$taken ne "" && [lindex $taken 0] ne $net} { incr rehung }
    }
}
eco_say "inputs: $rehung pins moved to a nearer copy of their signal"

# scan chains
# Chains are followed from their scan_in ports through scan data pins, lockup latches and the buffers,
# inverters and delay cells on the links. A new flop goes into the clk segment of a chain, between two flops or after the port, where
# it adds the least wire. Chains get new flops so that their lengths stay within one of each other.
set scan_first_stage_patterns {{reset_sync\.stage_1\y} {_sync\\?\[0\\?\]}}

proc scan_successor {net} {
    set front [list $net]
    set found {}
    while {[llength $front] > 0} {
        set front [lassign $front current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $iterm]
            } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
                lappend found [list latch $iterm]
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master_name]} {
                set output [output_net $inst]
                if {$output ne "NULL"} { lappend front $output }
            }
        }
    }
    return $found
}

proc clock_domain {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm GATE_N] }
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set next [[$driver getInst] findITerm A]
        if {$next eq "NULL"} { set next [[$driver getInst] findITerm CLK] }
        if {$next eq "NULL"} { return "" }
        set iterm $next
    }
    return ""
}

# links of every chain: {source_point scan_data_iterm} where the source is the port or a clk flop
proc chain_links {chain} {
    global scan_first_stage_patterns block
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set source [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set source_ok 1
    set links {}
    set length 0
    while 1 {
        set next [scan_successor $net]
        if {[llength $next] != 1} {
            error "eco: chain $chain forks or stops after [$net getName] ([llength $next] successors)"
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} break
        set inst [$object getInst]
        if {$kind eq "flop"} {
            incr length
            set domain [clock_domain $inst]
            if {$source_ok && $domain eq "clk"} { lappend links [list $source $object] }
            set source [centre $inst]
            set source_ok [expr {$domain eq "clk"}]
            foreach pattern $scan_first_stage_patterns {
                if {[regexp $pattern [$inst getName]]} { set source_ok 0 }
            }
            set net [$inst findITerm Q]
            set net [$net getNet]
        } else {
            set source_ok 0
            set net [output_net $inst]
        }
    }
    return [list $length $links]
}

set chain_length {}
set chain_link {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lassign [chain_links $chain] length links
    lappend chain_length $length
    lappend chain_link $links
}
set total [expr {[tcl::mathop::+ {*}$chain_length] + [llength $new_flops]}]
set low [expr {$total / $scan_chain_count}]
set long_chains [expr {$total % $scan_chain_count}]
# The chains that are longest now take the long places.
set order [lsort -integer -decreasing -index 1 [lmap chain [lsearch -all $chain_length *] length $chain_length {list $chain $length}]]
set room [lrepeat $scan_chain_count 0]
set rank 0
foreach entry $order {
    lassign $entry chain length
    set target [expr {$low + ($rank < $long_chains)}]
    if {$length > $target} { error "eco: chain $chain has $length flops, more than the $target that balance allows" }
    lset room $chain [expr {$target - $length}]
    incr rank
}
eco_say "scan: chains of [join $chain_length {, }] flops before the ECO"

set waiting $new_flops
set stitched {}
while {[llength $waiting] > 0} {
    set best ""
    foreach flop $waiting {
        set point [centre $flop]
        for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
            if {[lindex $room $chain] == 0} continue
            foreach link [lindex $chain_link $chain] {
                lassign $link source iterm
                set sink [centre [$iterm getInst]]
                set cost [expr {[distance $source $point] + [distance $point $sink] - [distance $source $sink]}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $flop $chain $link] }
            }
        }
    }
    if {$best eq ""} { error "eco: no chain link for the new flops" }
    lassign $best cost flop chain link
    lassign $link source iterm
    set link_net [$iterm getNet]
    dict set touched [$link_net getName] 1
    [$flop findITerm SCD] connect $link_net
    $iterm disconnect
    set q_net [[$flop findITerm Q] getNet]
    $iterm connect $q_net
    dict set touched [$q_net getName] 1
    lset room $chain [expr {[lindex $room $chain] - 1}]
    set links [lindex $chain_link $chain]
    set index [lsearch -exact $links $link]
    set links [lreplace $links $index $index [list $source [$flop findITerm SCD]] [list [centre $flop] $iterm]]
    lset chain_link $chain $links
    lset chain_length $chain [expr {[lindex $chain_length $chain] + 1}]
    set waiting [lsearch -all -inline -not -exact $waiting $flop]
    eco_say [format "scan: %s into chain %d ahead of %s, %.1f um more chain wire" [$flop getName] $chain \
        [[$iterm getInst] getName] [expr {double($cost) / $dbu}]]
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lassign [chain_links $chain] length links
    lset chain_length $chain $length
}
set spread [expr {[tcl::mathfunc::max {*}$chain_length] - [tcl::mathfunc::min {*}$chain_length]}]
eco_say "scan: chains of [join $chain_length {, }] flops after the ECO, spread $spread"
if {$spread > 1} { error "eco: chain lengths spread by $spread" }

write_db $checkpoints.patched.odb

# repair of the changed nets
# Start cells stay locked, since hold repair would otherwise shift neighbours to make room.
# Every other net and every start cell is held by dont_touch, so that slew, capacitance, fanout, setup
# and hold are repaired on the patch alone. The hold margin is route.tcl's.
set held_nets {}
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
set held_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_insts $inst
}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
estimate_parasitics -placement
report_stage_timing eco "patched, placement estimate"
repair_design
repair_timing -setup -skip_cell_moves -skip_placing_again
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin

# Hold repair leaves a few data pins of the patch short of the margin (RSZ-0064), and extraction finds
# others that the estimate passed. Each gets a delay cell of its own while its setup slack stays well above
# what the cell costs. Returns the number of cells added, with the parasitics as they stand.
set delay_cell sg13g2_dlygate4sd3_1
set setup_reserve 1.0
set delay_cells 0
set delay_cell_names {}
set patch_pins [dict create]
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm isClocked] || ![[[$iterm getInst] getMaster] isSequential]} continue
        dict set patch_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
    }
}
proc pad_hold {} {
    global patch_pins hold_margin setup_reserve delay_cell delay_cells eco_prefix touched
    set scenes [lmap scene [sta::scenes] {$scene name}]
    set short [dict create]
    foreach path [find_timing_paths -path_delay min -scenes $scenes -slack_max $hold_margin \
        -group_path_count 10000 -endpoint_path_count 1] {
        set pin [$path endpoint]
        set name [string map {\\ {}} [get_full_name $pin]]
        if {![dict exists $patch_pins $name] || [dict exists $short $name]} continue
        set late [find_timing_paths -path_delay max -scenes $scenes -to $pin -group_path_count 1]
        # Path slacks come in seconds.
        if {[llength $late] == 0 || [[lindex $late 0] slack] > $setup_reserve * 1e-9} { dict set short $name $pin }
    }
    dict for {name pin} $short {
        incr delay_cells
        set cell [insert_buffer -buffer_cell $delay_cell -load_pins $pin \
            -buffer_name ${eco_prefix}hold_delay_$delay_cells -net_name ${eco_prefix}hold_delay_$delay_cells]
        foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
        }
        lappend ::delay_cell_names [[sta::sta_to_db_inst $cell] getName]
    }
    return [dict size $short]
}
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    if {[pad_hold] == 0} break
}
eco_say "repair: $delay_cells delay cells for hold on the patch's data pins, placement estimate"
foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $held_insts { $inst setDoNotTouch 0 }

# Cells that repair added take the ECO's prefix, so that they are told from the start cells.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name] || [string match ${eco_prefix}* $name] || [$inst findITerm SCD] ne "NULL"} continue
    $inst rename ${eco_prefix}$name
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
    }
    incr renamed
}
legalize "repair, $renamed cells added"
estimate_parasitics -placement
report_stage_timing eco "repaired, placement estimate"

# routing of the touched nets
global_route -end_incremental
# The incremental route takes the detailed wires off most nets whose pins changed, and the rest go here.
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
eco_say "routing: $rerouted nets to route"
write_db $checkpoints.global.odb

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/drc_route.rpt -verbose 1
eco_say "routing: [drt::detailed_route_num_drvs] violations after detailed routing"

# hold on extracted wires, padded and routed again where the patch's pins fall short
for {set round 0} {$round < 2} {incr round} {
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
    report_stage_timing eco "routed, extracted"
    set before $delay_cells
    global_route -start_incremental
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
    set added [pad_hold]
    legalize "hold on extracted wires, $added delay cells"
    global_route -end_incremental
    if {$added == 0} break
    foreach name [lrange $delay_cell_names $before end] {
        set cell [$block findInst $name]
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/drc_route.rpt -verbose 1
    eco_say "routing: [drt::detailed_route_num_drvs] violations after routing the delay cells"
}
# Extraction drops the router's patches, which one more pass of the router puts back.
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/drc_route.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt
eco_say "routing: [check_wiring] wiring faults"

# The reserved-track blockages leave again, as in finish.tcl.
set blockages 0
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ni $reserved_layers} continue
    set full_height [expr {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]}]
    set full_width [expr {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]}]
    if {$full_height || $full_width} {
        odb::dbObstruction_destroy $obstruction
        incr blockages
    }
}
set marker [odb::dbIntProperty_find $block reserved_tracks]
if {$marker ne "NULL"} { odb::dbProperty_destroy $marker }
eco_say "routing: $blockages reserved-track blockages removed"

# fill and supplies
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

drt::check_drc -output_file $reports/drc.rpt
set markers [open $reports/drc.rpt]
set violations [regexp -all -line {^violation type} [read $markers]]
close $markers
eco_say "final: $violations violations, [check_wiring] wiring faults"

# start cells and clock trunk against the start
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_place $name]} continue
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_place $name]} { lappend moved $name }
}
set changed_trunk {}
dict for {name wire} [trunk_wires] {
    if {![dict exists $start_trunk $name] || [dict get $start_trunk $name] ne $wire} { lappend changed_trunk $name }
}
eco_say "final: [llength $moved] start cells moved, [llength $changed_trunk] of [dict size $start_trunk] clock trunk nets rewired"
if {[llength $moved] > 0} { error "eco: start cells moved, such as [lrange $moved 0 4]" }

set final $::env(FLOW_OUT)
write_stage $final
write_verilog -remove_cells $fill_cells [file rootname $final].v

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
report_stage_timing eco "final, extracted"
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    report_checks -scene $scene -path_delay max -group_path_count 5 -format end > $reports/setup_$scene.rpt
    report_checks -scene $scene -path_delay min -group_path_count 5 -format end > $reports/hold_$scene.rpt
}
report_checks -path_delay max -group_path_count 3 > $reports/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
