# Scan description of the routed rawang_rpc for the chip's test integration
# Reads FLOW_IN (routed .odb), FLOW_SDC_SHIFT and writes FLOW_OUT. Exits 1 if a chain can't be traced.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

read_db $::env(FLOW_IN)
read_liberty $kit_dir/lib/[dict get $cell_libs slow].lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_[dict get $macro_lib_corners slow].lib
}
set block [ord::get_db_block]

proc fail {message} {
    puts "scan_description: FAIL $message"
    exit 1
}

# Netlist name of an instance, without the database's escapes
proc plain {name} {
    regsub -all {\\(.)} $name {\1}
}

# Kind and pins of a master, from its Liberty: scan_flop, flop, latch, clock_gate, tie, logic or macro
proc cell_info {master_name} {
    global cell_info_cache
    if {[info exists cell_info_cache($master_name)]} {
        return $cell_info_cache($master_name)
    }
    set master [[ord::get_db] findMaster $master_name]
    set info [dict create kind logic inputs {} outputs {} through {} function {}]
    if {[$master isBlock]} {
        dict set info kind macro
    }
    set cell [lindex [get_lib_cells $master_name] 0]
    if {$cell eq "" || [dict get $info kind] eq "macro"} {
        set cell_info_cache($master_name) $info
        return $info
    }
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set name [$port bus_name]
        switch [sta::liberty_port_direction $port] {
            input { dict lappend info inputs $name }
            output {
                dict lappend info outputs $name
                dict set info function $name [$port function]
                if {[$port function] in {0 1}} {
                    dict set info kind tie
                    dict set info value [$port function]
                }
            }
        }
        switch [$port scan_signal_type] {
            test_scan_in { dict set info scan_in $name }
            test_scan_enable { dict set info scan_enable $name }
            test_scan_out { dict set info scan_out $name }
        }
    }
    $iterator finish
    set roles {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [[$arc_set from] bus_name]
        set to [[$arc_set to] bus_name]
        set role [$arc_set role]
        lappend roles $role
        switch $role {
            "Reg Clk to Q" { dict set info clock $from }
            "Latch En to Q" { dict set info enable $from }
            "Latch D to Q" { dict set info data $from }
            combinational { dict lappend info through [list $from $to] }
        }
    }
    if {"Reg Clk to Q" in $roles} {
        dict set info kind [expr {[dict exists $info scan_in] ? "scan_flop" : "flop"}]
    } elseif {"Latch D to Q" in $roles} {
        dict set info kind latch
    } elseif {"setup" in $roles && [llength [dict get $info through]] > 0} {
        dict set info kind clock_gate
    }
    dict set info through [lsort -unique [dict get $info through]]
    set cell_info_cache($master_name) $info
    return $info
}

proc inst_info {inst} {
    cell_info [[$inst getMaster] getName]
}

# Inputs of a cell with an arc to an output pin
proc arc_inputs {info output} {
    set inputs {}
    foreach arc [dict get $info through] {
        if {[lindex $arc 1] eq $output} { lappend inputs [lindex $arc 0] }
    }
    return [lsort -unique $inputs]
}

# Liberty function as a Tcl expression, with the given pin values
proc function_value {function values} {
    set expression [string map {* " && " + " || " ^ " ^ "} $function]
    set expression [regsub -all {[A-Za-z_][A-Za-z_0-9]*} $expression {[dict get $values &]}]
    expr $expression
}

# Source of the net on an input pin, found backwards through buffers, inverters, clock gates and logic whose
# other inputs are held by the ports in held: {port NAME INVERTED}, {constant VALUE}, {register INST} or {logic INST}
proc source_of {iterm held} {
    global source_cache
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {open} }
    set key "[$net getId] $held"
    if {![info exists source_cache($key)]} {
        # A combinational loop meets this entry and ends as logic.
        set source_cache($key) [list logic [$iterm getInst]]
        set source_cache($key) [net_source $net $held]
    }
    return $source_cache($key)
}

proc net_source {net held} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set name [$bterm getName]
            if {[dict exists $held $name]} { return [list constant [dict get $held $name]] }
            return [list port $name 0]
        }
    }
    set driver ""
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return {open} }
    set inst [$driver getInst]
    set info [inst_info $inst]
    set output [[$driver getMTerm] getName]
    switch [dict get $info kind] {
        tie { return [list constant [dict get $info value]] }
        scan_flop - flop - latch - macro { return [list register $inst] }
    }
    set inputs [arc_inputs $info $output]
    set function [dict get [dict get $info function] $output]
    if {[llength $inputs] == 1 && $function eq ""} {
        # a clock gate's output follows its clock input
        return [source_of [$inst findITerm [lindex $inputs 0]] $held]
    }
    if {$function eq "" || [llength $inputs] > 4} { return [list logic $inst] }

    # the inputs on which the output still depends, with the held ports in place
    set values [dict create]
    set free {}
    foreach input $inputs {
        set source [source_of [$inst findITerm $input] $held]
        if {[lindex $source 0] eq "constant"} {
            dict set values $input [lindex $source 1]
        } else {
            lappend free $input
            set free_source($input) $source
        }
    }
    set table {}
    for {set pattern 0} {$pattern < (1 << [llength $free])} {incr pattern} {
        set bit 0
        foreach input $free {
            dict set values $input [expr {($pattern >> $bit) & 1}]
            incr bit
        }
        lappend table [function_value $function $values]
    }
    set used {}
    set bit 0
    foreach input $free {
        for {set pattern 0} {$pattern < [llength $table]} {incr pattern} {
            if {[lindex $table $pattern] != [lindex $table [expr {$pattern ^ (1 << $bit)}]]} {
                lappend used $bit
                break
            }
        }
        incr bit
    }
    if {[llength $used] == 0} { return [list constant [lindex $table 0]] }
    if {[llength $used] > 1} { return [list logic $inst] }
    set input [lindex $free [lindex $used 0]]
    set source $free_source($input)
    if {[lindex $source 0] eq "port"} {
        # The output with every free input at 0 tells whether the one that counts is inverted.
        return [list port [lindex $source 1] [expr {[lindex $source 2] ^ [lindex $table 0]}]]
    }
    return $source
}

proc source_text {source} {
    switch [lindex $source 0] {
        port { return [expr {[lindex $source 2] ? "inverted [lindex $source 1]" : [lindex $source 1]}] }
        constant { return "tied to [lindex $source 1]" }
        register { return "register [plain [[lindex $source 1] getName]]" }
        logic { return "logic at [plain [[lindex $source 1] getName]]" }
        default { return [lindex $source 0] }
    }
}

# clock domain of a clock pin: the port name, with "!" where the clock arrives inverted
proc domain_of {iterm} {
    set source [source_of $iterm {}]
    if {[lindex $source 0] ne "port"} {
        fail "clock of [plain [[$iterm getInst] getName]] comes from [source_text $source]"
    }
    return [expr {[lindex $source 2] ? "!" : ""}][lindex $source 1]
}

# Next chain element after a net, found forwards through single-input cells: {kind inst-or-port inverted buffers}
proc chain_next {net} {
    set sinks {}
    set front [list [list $net 0 0]]
    set visited [dict create]
    while {[llength $front] > 0} {
        set next_front {}
        foreach entry $front {
            lassign $entry net inverted buffers
            if {[dict exists $visited [$net getId]]} continue
            dict set visited [$net getId] 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    lappend sinks [list port [$bterm getName] $inverted $buffers]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set info [inst_info $inst]
                set pin [[$iterm getMTerm] getName]
                set kind [dict get $info kind]
                if {$kind eq "scan_flop" && $pin eq [dict get $info scan_in]} {
                    lappend sinks [list flop $inst $inverted $buffers]
                } elseif {$kind eq "latch" && $pin eq [dict get $info data]} {
                    lappend sinks [list latch $inst $inverted $buffers]
                } elseif {$kind eq "logic" && [llength [dict get $info inputs]] == 1 && [llength [dict get $info outputs]] == 1} {
                    set output [lindex [dict get $info outputs] 0]
                    set output_net [[$inst findITerm $output] getNet]
                    if {$output_net eq "NULL"} continue
                    set inverting [string match !* [dict get [dict get $info function] $output]]
                    lappend next_front [list $output_net [expr {$inverted ^ $inverting}] [expr {$buffers + 1}]]
                }
            }
        }
        set front $next_front
    }
    return $sinks
}

# held values of the shift constraints, and the figures that the protocol names
set shift_interp [interp create -safe]
foreach command {create_clock set_clock_latency set_case_analysis set_input_delay set_output_delay set_clock_uncertainty} {
    interp alias $shift_interp $command {} shift_record $command
}
proc shift_record {command args} {
    global shift_commands
    lappend shift_commands [list $command {*}$args]
}
set shift_commands {}
$shift_interp eval {
    proc get_ports {patterns} { return [list ports {*}$patterns] }
    proc get_clocks {patterns} { return [list clocks {*}$patterns] }
    proc all_clocks {} { return {clocks *} }
    proc all_inputs {} { return {ports *} }
    proc all_outputs {} { return {ports *} }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc source {args} {}
    proc unknown {args} {}
}
set channel [open $::env(FLOW_SDC_SHIFT)]
$shift_interp eval [read $channel]
close $channel
interp delete $shift_interp

# Options of a recorded command as a dict, flags as 1, and the positional arguments after them
proc sdc_options {arguments flags} {
    set options [dict create]
    set positionals {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set argument [lindex $arguments $index]
        if {[string match -* $argument] && ![string is double $argument]} {
            if {$argument in $flags} {
                dict set options $argument 1
            } else {
                incr index
                dict set options $argument [lindex $arguments $index]
            }
        } else {
            lappend positionals $argument
        }
    }
    return [list $options $positionals]
}

set held [dict create]
set clock_period [dict create]
set clock_latency [dict create]
set base_setup_uncertainty 0.0
set crossing_setup_uncertainty [dict create]
set scan_input_budget ""
set scan_output_budget ""
set delay_flags {-max -min -rise -fall -add_delay -source -network_latency_included -source_latency_included}
foreach command $shift_commands {
    lassign [sdc_options [lrange $command 1 end] $delay_flags] options positionals
    switch [lindex $command 0] {
        create_clock {
            dict set clock_period [dict get $options -name] [dict get $options -period]
        }
        set_clock_latency {
            if {[dict exists $options -source]} {
                foreach clock [lrange [lindex $positionals 1] 1 end] { dict set clock_latency $clock [lindex $positionals 0] }
            }
        }
        set_clock_uncertainty {
            if {![dict exists $options -setup]} continue
            if {[dict exists $options -from]} {
                foreach from [lrange [dict get $options -from] 1 end] {
                    foreach to [lrange [dict get $options -to] 1 end] {
                        dict set crossing_setup_uncertainty "$from $to" [dict get $options -setup]
                    }
                }
            } else {
                set base_setup_uncertainty [dict get $options -setup]
            }
        }
        set_case_analysis {
            foreach port [lrange [lindex $positionals 1] 1 end] { dict set held $port [lindex $positionals 0] }
        }
        set_input_delay - set_output_delay {
            if {![dict exists $options -max]} continue
            lassign $positionals budget ports
            if {[lindex $command 0] eq "set_input_delay" && {scan_in[*]} in $ports} { set scan_input_budget $budget }
            if {[lindex $command 0] eq "set_output_delay" && {scan_out[*]} in $ports} { set scan_output_budget $budget }
        }
    }
}
foreach port {scan_en scan_mode} {
    if {![dict exists $held $port] || [dict get $held $port] ne "1"} {
        fail "$::env(FLOW_SDC_SHIFT) does not hold $port at 1"
    }
}
foreach clock {clk cfg_clk} {
    if {![dict exists $clock_period $clock]} { fail "$::env(FLOW_SDC_SHIFT) has no clock $clock" }
}
if {$scan_input_budget eq "" || $scan_output_budget eq ""} {
    fail "$::env(FLOW_SDC_SHIFT) gives scan_in or scan_out no delay"
}

# trace every chain from its scan-in port
set chain_count 0
set chain_elements [dict create]
set chained [dict create]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set input_name "scan_in\[$chain\]"
    set net [[$block findBTerm $input_name] getNet]
    if {$net eq "NULL"} { fail "$input_name is not connected" }
    set elements {}
    while {1} {
        set sinks [chain_next $net]
        if {[llength $sinks] != 1} {
            set from [expr {[llength $elements] ? [plain [[lindex $elements end 1] getName]] : $input_name}]
            fail "chain $chain after $from reaches [llength $sinks] scan inputs: [lmap sink $sinks {lindex $sink 0}]"
        }
        lassign [lindex $sinks 0] kind target inverted buffers
        if {$kind eq "port"} {
            set output_name $target
            lappend elements [list port $target $inverted $buffers]
            break
        }
        if {[dict exists $chained [$target getId]]} {
            fail "[plain [$target getName]] is reached twice, the second time on chain $chain"
        }
        dict set chained [$target getId] $chain
        set info [inst_info $target]
        if {$kind eq "flop"} {
            set domain [domain_of [$target findITerm [dict get $info clock]]]
            set output [dict get $info scan_out]
        } else {
            set domain [domain_of [$target findITerm [dict get $info enable]]]
            set output [lindex [dict get $info outputs] 0]
        }
        lappend elements [list $kind $target $inverted $buffers $domain]
        set net [[$target findITerm $output] getNet]
        if {$net eq "NULL"} { fail "chain $chain ends open at [plain [$target getName]]" }
    }
    if {$output_name ne "scan_out\[$chain\]"} {
        fail "chain $chain leaves at $output_name"
    }
    dict set chain_elements $chain $elements
    incr chain_count
}
if {$chain_count == 0} { fail "no scan_in ports" }
if {$chain_count != $scan_chain_count} {
    fail "$chain_count chains traced, the settings plan $scan_chain_count"
}

# sequential cells, enables and clears
set macros [dict create]
set non_scan {}
set clock_gates {}
foreach inst [$block getInsts] {
    set info [inst_info $inst]
    set kind [dict get $info kind]
    switch $kind {
        macro { dict incr macros [[$inst getMaster] getName] }
        clock_gate { lappend clock_gates $inst }
        scan_flop - flop - latch {
            if {![dict exists $chained [$inst getId]]} {
                lappend non_scan "[plain [$inst getName]] ([[$inst getMaster] getName])"
            }
        }
    }
}
set shift_held [dict create scan_mode 1 scan_en 1]
set enables [dict create]
set clears [dict create]
set clear_pins [dict create]
dict for {chain elements} $chain_elements {
    foreach element $elements {
        lassign $element kind inst inverted buffers domain
        if {$kind ne "flop"} continue
        set info [inst_info $inst]
        dict incr enables [source_text [source_of [$inst findITerm [dict get $info scan_enable]] {}]]
        set reset_pins [lsearch -all -inline -glob [dict get $info inputs] RESET*]
        if {[llength $reset_pins] == 0} {
            dict incr clears "no clear"
            continue
        }
        dict set clear_pins [lindex $reset_pins 0] 1
        set source [source_of [$inst findITerm [lindex $reset_pins 0]] $shift_held]
        dict incr clears "$domain, [source_text $source]"
    }
}
set gate_tests [dict create]
foreach gate $clock_gates {
    set info [inst_info $gate]
    set output [lindex [dict get $info outputs] 0]
    set clock [lindex [arc_inputs $info $output] 0]
    # inputs other than the clock and the functional enable (GATE)
    foreach pin [lsearch -all -inline -not -regexp [dict get $info inputs] "^($clock|GATE)\$"] {
        dict incr gate_tests [source_text [source_of [$gate findITerm $pin] {}]]
    }
}

# text
set lines {}
lappend lines "Scan chains of rawang_rpc. Generated by scripts/scan_description.tcl from the routed database; do not edit."
lappend lines ""

set flop_total 0
set latch_total 0
dict for {chain elements} $chain_elements {
    foreach element $elements {
        switch [lindex $element 0] {
            flop { incr flop_total }
            latch { incr latch_total }
        }
    }
}
lappend lines "The block has $flop_total scan flops in $chain_count chains and $latch_total lockup [expr {$latch_total == 1 ? "latch" : "latches"}]."
lappend lines "Cell names are given as in the scan-inserted netlist, without Verilog's leading backslash."
lappend lines "A chain's length counts its scan flops. Lockup latches add no shift cycle."
lappend lines ""

# chain table
lappend lines "Chains"
lappend lines ""
set format "%-5s  %-10s  %-11s  %6s  %-12s  %-12s  %9s  %14s  %12s"
lappend lines [format $format chain scan-in scan-out length "first domain" "last domain" crossings "lockup latches" "link buffers"]
dict for {chain elements} $chain_elements {
    set flops [lmap element $elements {expr {[lindex $element 0] eq "flop" ? $element : [continue]}}]
    set latches [llength [lsearch -all -index 0 $elements latch]]
    set buffers [tcl::mathop::+ {*}[lmap element $elements {lindex $element 3}]]
    set crossings 0
    set previous ""
    foreach flop $flops {
        if {$previous ne "" && [lindex $flop 4] ne $previous} { incr crossings }
        set previous [lindex $flop 4]
    }
    lappend lines [format $format $chain "scan_in\[$chain\]" "scan_out\[$chain\]" [llength $flops] \
        [lindex $flops 0 4] [lindex $flops end 4] $crossings $latches $buffers]
}
lappend lines ""
lappend lines "Link buffers count the buffers, inverters and delay cells on a chain's links, its ports' included."

# inverted links
set inverted_links {}
dict for {chain elements} $chain_elements {
    set position 0
    foreach element $elements {
        if {[lindex $element 0] eq "flop"} { incr position }
        if {[lindex $element 2]} { lappend inverted_links "chain $chain before position [expr {$position + 1}]" }
    }
}
if {[llength $inverted_links] == 0} {
    lappend lines "No link inverts the data, so scan_out gives each bit as it was shifted in."
} else {
    lappend lines "These links invert the data: [join $inverted_links {, }]."
}
lappend lines ""

# ends and crossings of each chain
set end_count 5
dict for {chain elements} $chain_elements {
    set flops [lmap element $elements {expr {[lindex $element 0] eq "flop" ? $element : [continue]}}]
    set length [llength $flops]
    lappend lines "Chain $chain, scan_in\[$chain\] to scan_out\[$chain\], $length flops"
    set shown {}
    for {set position 1} {$position <= $length} {incr position} {
        if {$position <= $end_count || $position > $length - $end_count} { lappend shown $position }
    }
    foreach position $shown {
        if {$position == $length - $end_count + 1 && $position > $end_count + 1} { lappend lines "    ..." }
        set flop [lindex $flops $position-1]
        lappend lines [format "  %5d  %-8s %s" $position [lindex $flop 4] [plain [[lindex $flop 1] getName]]]
    }
    set position 0
    set previous ""
    foreach element $elements {
        lassign $element kind inst inverted buffers domain
        switch $kind {
            flop {
                if {$previous ne "" && [lindex $previous 4] ne $domain && [lindex $previous 0] eq "flop"} {
                    lappend lines "  Crossing from [lindex $previous 4] to $domain without a lockup latch, after flop $position"
                }
                incr position
            }
            latch {
                # An enable pin named *_N is active low.
                set active_low [string match *_N [dict get [inst_info $inst] enable]]
                set enable [string trimleft $domain !]
                set open [expr {([string match !* $domain] ^ $active_low) ? "low" : "high"}]
                set next [lindex $elements [lsearch -exact $elements $element]+1]
                lappend lines "  Crossing from [lindex $previous 4] to [lindex $next 4] through lockup latch [plain [$inst getName]]\
                    ([[$inst getMaster] getName]), transparent while $enable is $open:"
                lappend lines [format "  %5d  %-8s %s" $position [lindex $previous 4] [plain [[lindex $previous 1] getName]]]
                lappend lines [format "  %5d  %-8s %s" [expr {$position + 1}] [lindex $next 4] [plain [[lindex $next 1] getName]]]
            }
        }
        set previous $element
    }
    lappend lines ""
}

# cells outside the chains
lappend lines "Cells outside the chains"
lappend lines ""
if {[llength $non_scan] == 0} {
    lappend lines "Every flip-flop of the block is a scan flop on a chain. The only latches outside the clock gates are the lockup latches."
} else {
    lappend lines "[llength $non_scan] flip-flops or latches are on no chain:"
    foreach name [lsort $non_scan] { lappend lines "  $name" }
}
set macro_text {}
foreach master [lsort [dict keys $macros]] {
    lappend macro_text "[dict get $macros $master] $master"
}
lappend lines "The SRAM macros ([join $macro_text {, }]) have no scan and are on no chain."
lappend lines ""

# shift protocol
set clk_period [dict get $clock_period clk]
set cfg_period [dict get $clock_period cfg_clk]
set frequency [format %g [expr {1000.0 / $clk_period}]]
set half [format %g [expr {$clk_period / 2.0}]]
set strobe [format %g [expr {$clk_period - $scan_output_budget}]]
# cfg_clk's edges lie in a window around its source latency, as wide as the extra uncertainty between the clocks
set latency [expr {[dict exists $clock_latency cfg_clk] ? [dict get $clock_latency cfg_clk] : 0.0}]
set spread 0.0
if {[dict exists $crossing_setup_uncertainty "clk cfg_clk"]} {
    set spread [expr {[dict get $crossing_setup_uncertainty "clk cfg_clk"] - $base_setup_uncertainty}]
}
set early [format %g [expr {round(($latency - $spread) * 1000) / 1000.0}]]
set late [format %g [expr {round(($latency + $spread) * 1000) / 1000.0}]]
if {$clk_period == $cfg_period} {
    set periods "both with a [format %g $clk_period] ns period"
} else {
    set periods "with periods of [format %g $clk_period] ns and [format %g $cfg_period] ns"
}
lappend lines "Shift protocol"
lappend lines ""
lappend lines "scan_mode is held at 1 for the whole test. scan_en at 1 selects shift, and a capture cycle takes scan_en to 0"
lappend lines "while scan_mode stays at 1. clk and cfg_clk come from the tester at $frequency MHz, $periods."
lappend lines "Each rising edge of cfg_clk must follow the rising edge of clk by $early to $late ns, as in functional mode,"
lappend lines "because the shift constraints time the chain crossings with that window."
lappend lines ""
lappend lines "One shift cycle, from a rising edge of clk at 0 ns:"
lappend lines "  1. At 0 ns clk rises. Every clk flop shifts, and each lockup latch closes and holds the bit from before the edge."
lappend lines "  2. cfg_clk rises $early to $late ns later. Every cfg_clk flop shifts, and the first one after a lockup latch"
lappend lines "     takes the held bit."
lappend lines "  3. scan_in may change from 0 ns to [format %g $scan_input_budget] ns, the shift constraints' input delay, and must then be stable"
lappend lines "     until the next rising edge of clk."
lappend lines "  4. At $half ns clk falls and each lockup latch opens again."
lappend lines "  5. scan_out is valid from $strobe ns ([format %g $scan_output_budget] ns output delay) until the next rising edge, where it is strobed."
lappend lines "A chain of n flops takes n shift cycles to load. Its first flop's bit is at scan_out after n - 1 further cycles,"
lappend lines "and the bit of the last flop is at scan_out before the first shift edge."
lappend lines ""
lappend lines "scan_en of the scan flops comes from:"
dict for {source count} [lsort -stride 2 $enables] {
    lappend lines "  $source: $count flops"
}
lappend lines "Test enables of the [llength $clock_gates] clock gates come from:"
dict for {source count} [lsort -stride 2 $gate_tests] {
    lappend lines "  $source: $count gates"
}
if {[dict keys $gate_tests] eq "scan_mode"} {
    lappend lines "With scan_mode at 1 every clock gate is open, so each flop sees every shift edge."
} else {
    lappend lines "Not every test enable comes from scan_mode, so a clock gate may hold back shift edges."
}
lappend lines ""
lappend lines "Clears of the scan flops ([join [dict keys $clear_pins] {, }]) with scan_mode and scan_en at 1, by clock domain:"
dict for {source count} [lsort -stride 2 $clears] {
    lappend lines "  $source: $count flops"
}
set pin_clears 1
dict for {source count} $clears {
    if {![regexp {, (rst_n|cfg_rst_n|tied to 1)$} $source]} { set pin_clears 0 }
}
if {$pin_clears} {
    lappend lines "scan_mode bypasses the reset synchronizers, so rst_n and cfg_rst_n act directly. Both must be held at 1 through"
    lappend lines "shift and capture. A low level on either pin clears every flop that it reaches at once, whatever the clocks do,"
    lappend lines "and with them the chains' contents. The synchronizer flops are on the chains and cleared by their pins as well."
} else {
    lappend lines "Some clears do not come straight from rst_n or cfg_rst_n in shift, so shift can clear flops on its own."
}
lappend lines ""
lappend lines "Both modes' constraints hold scan_en and scan_mode constant, so the change of scan_en between shift and capture"
lappend lines "is not timed by them."

# The file ends with a newline and holds nothing of the run, so the same database gives the same bytes.
set channel [open $::env(FLOW_OUT) w]
fconfigure $channel -translation lf
puts $channel [join $lines \n]
close $channel
puts "scan_description: $chain_count chains, $flop_total scan flops, $latch_total lockup latches, [llength $non_scan] flops off the chains"
