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
eco_say "[dict size $start_status] cells in the routed database"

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
# Each new cell starts at the mean of the placed pins on its nets. Cells that reach only other new
# cells follow once those have a place.
proc pin_mean {inst placed} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} continue
            lassign [dict get $placed [$other_inst getName]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { dict set placed [$inst getName] [centre $inst] }
}
set waiting $new_insts
for {set pass 0} {$pass < 20 && [llength $waiting] > 0} {incr pass} {
    set next {}
    set found {}
    foreach inst $waiting {
        set point [pin_mean $inst $placed]
        if {$point eq ""} {
            lappend next $inst
        } else {
            lappend found $inst $point
        }
    }
    foreach {inst point} $found {
        dict set placed [$inst getName] $point
    }
    set waiting $next
}
if {[llength $waiting] > 0} {
    error "eco: [llength $waiting] new cells reach no placed cell, such as [[lindex $waiting 0] getName]"
}
foreach inst $new_insts {
    lassign [dict get $placed [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Legalization moves new cells alone: every start cell is locked around it.
proc legalize {label} {
    global start_status block
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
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
    set family [list $net]
    set front [list [list $net 0]]
    while {[llength $front] > 0} {
        set front [lassign $front entry]
        lassign $entry current inverted
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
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
    return $family
}

proc nearest_pin {net point} {
    set best -1
    foreach iterm [$net getITerms] {
        if {![[$iterm getInst] isPlaced]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set gap [distance $point [list $x $y]]
        if {$best < 0 || $gap < $best} { set best $gap }
    }
    return $best
}

proc register_clock_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm isClocked] && [[[$iterm getInst] getMaster] isSequential]} { incr count }
    }
    return $count
}

# Moves an input pin of a new cell to the net of the same signal, its own or one behind buffers and
# inverter pairs, that is nearest and has room. Returns the net taken.
proc rehang {iterm candidates} {
    global max_fanout touched dbu
    set point [centre [$iterm getInst]]
    set best ""
    set best_gap 0
    foreach net $candidates {
        set loads [input_count $net]
        if {$net ne [$iterm getNet] && $loads >= $max_fanout} continue
        if {$net eq [$iterm getNet] && $loads > $max_fanout} continue
        set gap [nearest_pin $net $point]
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
set clock_leaves [lmap net [same_signal_nets $clock_port_net] {
    if {[register_clock_sinks $net] == 0 || [$net getBTerms] ne "" || [reaches_macro $net]} continue
    set net
}]
foreach flop $new_flops {
    set clock_pin [$flop findITerm CLK]
    if {[$clock_pin getNet] ne $clock_port_net} {
        error "eco: new flop [$flop getName] is not clocked by clk"
    }
    set taken [rehang $clock_pin $clock_leaves]
    if {$taken eq "" || [lindex $taken 0] eq $clock_port_net} {
        error "eco: no clk leaf has room for [$flop getName]"
    }
    lassign $taken net gap
    set driver [driver_of $net]
    eco_say [format "clock: %s on leaf %s of %s, %d loads, nearest sink %.1f um" [$flop getName] [$net getName] \
        [[$driver getInst] getName] [input_count $net] $gap]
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
# Chains are followed from their scan_in ports through scan data pins, lockup latches and the buffers on
# the links. A new flop goes into the clk segment of a chain, between two flops or after the port, where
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
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master_name]} {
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
# Every other net and every start cell is held by dont_touch, so that slew, capacitance, fanout and hold
# are repaired on the patch alone. The hold margin is route.tcl's.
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
estimate_parasitics -placement
report_stage_timing eco "patched, placement estimate"
repair_design
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin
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
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
eco_say "routing: [dict size $touched] nets touched, $rerouted of them with wires taken off"
write_db $checkpoints.global.odb

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/drc_route.rpt -verbose 1
eco_say "routing: [drt::detailed_route_num_drvs] violations after detailed routing"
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
