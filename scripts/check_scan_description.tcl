# Scan description against a netlist: each chain traced from scan_in to scan_out in the Verilog text
# Usage, from the repository root: tclsh scripts/check_scan_description.tcl NETLIST DESCRIPTION LIBERTY
if {[llength $argv] != 3} {
    puts "usage: tclsh scripts/check_scan_description.tcl NETLIST DESCRIPTION LIBERTY"
    exit 2
}
lassign $argv netlist description liberty

proc fail {message} {
    puts "check_scan_description: FAIL $message"
    exit 1
}

foreach path [list $netlist $description $liberty] {
    if {![file readable $path]} { fail "can't read $path" }
}

# cells of the Liberty file: pin directions, output functions, scan pins, and the kind of each cell
set channel [open $liberty]
set stack {}
set cell ""
set pin ""
while {[gets $channel line] >= 0} {
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {$opens > 0 && [regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group name]} {
        lappend stack $group
        incr opens -1
        switch $group {
            cell {
                set cell $name
                dict set cells $cell kind logic
            }
            pin { set pin $name }
            ff - latch {
                if {"test_cell" ni $stack && [dict get $cells $cell kind] ne "clock_gate"} { dict set cells $cell kind $group }
            }
        }
    } elseif {$cell ne "" && [regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> attribute value]} {
        set value [string trim $value]
        switch $attribute {
            direction { if {[lindex $stack end] eq "pin"} { dict set cells $cell pins $pin $value } }
            function { if {[lindex $stack end] eq "pin"} { dict set cells $cell function $pin $value } }
            signal_type { dict set cells $cell scan $value $pin }
            clocked_on { if {"test_cell" ni $stack} { dict set cells $cell clock $value } }
            enable { if {"test_cell" ni $stack} { dict set cells $cell enable $value } }
            data_in { if {"test_cell" ni $stack} { dict set cells $cell data $value } }
            clock_gating_integrated_cell { dict set cells $cell kind clock_gate }
            clock_gate_clock_pin { dict set cells $cell clock $pin }
        }
    }
    for {} {$opens > 0} {incr opens -1} { lappend stack "" }
    set stack [lrange $stack 0 end-$closes]
}
close $channel
if {![info exists cells] || ![dict exists $cells sg13g2_buf_1]} { fail "$liberty holds no standard cells" }

# instances and nets of the netlist
set channel [open $netlist]
set text [read $channel]
close $channel
proc net_name {text} {
    string trim [string trimleft [string trim $text] \\]
}
set instances [dict create]
set loads [dict create]
set drivers [dict create]
set input_ports {}
set output_ports {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low name]} {
        set bits [list $name]
        if {$high ne ""} {
            set bits {}
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend bits "$name\[$bit\]" }
        }
        foreach bit $bits {
            if {$direction eq "input"} {
                lappend input_ports $bit
                dict set drivers $bit [list port $bit]
            } else {
                lappend output_ports $bit
                dict lappend loads $bit [list port $bit]
            }
        }
        continue
    }
    if {![regexp {^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} continue
    if {$master in {module wire assign}} continue
    set name [net_name $name]
    if {![dict exists $cells $master]} {
        dict set instances $name [dict create master $master pins {}]
        continue
    }
    set pins [dict create]
    foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)} $body] {
        set net [net_name $net]
        if {$net eq ""} continue
        dict set pins $pin $net
        switch [dict get $cells $master pins $pin] {
            input { dict lappend loads $net [list $name $pin] }
            output {
                if {[dict exists $drivers $net]} { fail "net $net has two drivers" }
                dict set drivers $net [list $name $pin]
            }
        }
    }
    dict set instances $name [dict create master $master pins $pins]
}
if {[dict size $instances] == 0} { fail "$netlist holds no instances" }

proc cell_of {name} {
    global cells instances
    dict get $cells [dict get $instances $name master]
}

proc inputs_of {name} {
    set cell [cell_of $name]
    lmap {pin direction} [dict get $cell pins] {expr {$direction eq "input" ? $pin : [continue]}}
}

proc outputs_of {name} {
    set cell [cell_of $name]
    lmap {pin direction} [dict get $cell pins] {expr {$direction eq "output" ? $pin : [continue]}}
}

proc pin_net {name pin} {
    global instances
    set pins [dict get $instances $name pins]
    expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}
}

# Clock port of a clock pin, backwards through buffers, inverters and clock gates, "!" where it is inverted
proc clock_domain {name pin} {
    global drivers
    set inverted 0
    set net [pin_net $name $pin]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![dict exists $drivers $net]} { fail "clock net $net of $name has no driver" }
        lassign [dict get $drivers $net] driver output
        if {$driver eq "port"} {
            return [expr {$inverted ? "!" : ""}]$output
        }
        set cell [cell_of $driver]
        if {[dict get $cell kind] eq "clock_gate"} {
            set net [pin_net $driver [dict get $cell clock]]
            continue
        }
        set inputs [inputs_of $driver]
        if {[dict get $cell kind] ne "logic" || [llength $inputs] != 1} {
            fail "clock of $name passes [dict get [dict get $::instances $driver] master] $driver"
        }
        if {[string match !* [dict get $cell function $output]]} { set inverted [expr {!$inverted}] }
        set net [pin_net $driver [lindex $inputs 0]]
    }
    fail "clock of $name is deeper than 64 cells"
}

# Chain cells reached from a net through single-input cells: {kind name buffers}
proc chain_sinks {net} {
    global loads
    set sinks {}
    set front [list [list $net 0]]
    set seen [dict create]
    while {[llength $front] > 0} {
        set next {}
        foreach entry $front {
            lassign $entry net buffers
            if {[dict exists $seen $net] || ![dict exists $loads $net]} continue
            dict set seen $net 1
            foreach load [dict get $loads $net] {
                lassign $load name pin
                if {$name eq "port"} {
                    if {[string match scan_out* $pin]} { lappend sinks [list port $pin $buffers] }
                    continue
                }
                set cell [cell_of $name]
                set kind [dict get $cell kind]
                if {$kind eq "ff" && [dict exists $cell scan test_scan_in] && $pin eq [dict get $cell scan test_scan_in]} {
                    lappend sinks [list flop $name $buffers]
                } elseif {$kind eq "latch" && $pin eq [dict get $cell data]} {
                    lappend sinks [list latch $name $buffers]
                } elseif {$kind eq "logic" && [llength [inputs_of $name]] == 1 && [llength [outputs_of $name]] == 1} {
                    set output_net [pin_net $name [lindex [outputs_of $name] 0]]
                    if {$output_net ne ""} { lappend next [list $output_net [expr {$buffers + 1}]] }
                }
            }
        }
        set front $next
    }
    return $sinks
}

# trace of every chain
set traced [dict create]
set on_chain [dict create]
for {set chain 0} {"scan_in\[$chain\]" in $input_ports} {incr chain} {
    set net "scan_in\[$chain\]"
    set flops {}
    set latches {}
    set buffers 0
    while {1} {
        set sinks [chain_sinks $net]
        if {[llength $sinks] != 1} {
            fail "chain $chain after [llength $flops] flops reaches [llength $sinks] scan inputs"
        }
        lassign [lindex $sinks 0] kind name link_buffers
        incr buffers $link_buffers
        if {$kind eq "port"} {
            set output $name
            break
        }
        if {[dict exists $on_chain $name]} { fail "$name is on chain [dict get $on_chain $name] and on chain $chain" }
        dict set on_chain $name $chain
        set cell [cell_of $name]
        if {$kind eq "flop"} {
            lappend flops [list $name [clock_domain $name [string trimleft [dict get $cell clock] !]]]
            set net [pin_net $name [dict get $cell scan test_scan_out]]
        } else {
            set enable [string trim [dict get $cell enable] "!'"]
            lappend latches [list $name [llength $flops] [clock_domain $name $enable]]
            set net [pin_net $name [lindex [outputs_of $name] 0]]
        }
        if {$net eq ""} { fail "chain $chain ends open at $name" }
    }
    dict set traced $chain [dict create output $output flops $flops latches $latches buffers $buffers]
}
if {[dict size $traced] == 0} { fail "$netlist has no scan_in ports" }

# the description
set channel [open $description]
set lines [split [read $channel] \n]
close $channel
if {![string match "*Generated by scripts/scan_description.tcl*" [lindex $lines 0]]} {
    fail "$description does not start as a generated scan description"
}
set rows [dict create]
set stated_off_chain ""
set listed [dict create]
set crossings [dict create]
set section ""
foreach line $lines {
    if {[regexp {^(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)$} $line \
            -> chain input output length first last crossing_count latch_count buffers]} {
        dict set rows $chain [list $input $output $length $first $last $crossing_count $latch_count $buffers]
    } elseif {[regexp {^Every flip-flop of the block is a scan flop on a chain\.} $line]} {
        set stated_off_chain 0
    } elseif {[regexp {^(\d+) flip-flops or latches are on no chain:} $line -> count]} {
        set stated_off_chain $count
    } elseif {[regexp {^Chain (\d+), } $line -> section]} {
    } elseif {[regexp {^\S} $line]} {
        set section ""
    } elseif {$section ne "" && [regexp {^\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> position domain name]} {
        dict set listed $section $position [list $domain $name]
    } elseif {$section ne "" && [regexp {^\s+Crossing from (\S+) to (\S+) through lockup latch (\S+) } $line -> from to latch]} {
        dict lappend crossings $section [list $from $to $latch]
    }
}
if {[dict size $rows] == 0} { fail "$description has no chain table" }

# comparison
set mismatches {}
proc mismatch {message} {
    global mismatches
    lappend mismatches $message
}
if {[lsort -integer [dict keys $rows]] ne [lsort -integer [dict keys $traced]]} {
    mismatch "the description lists chains [lsort -integer [dict keys $rows]], the netlist has [lsort -integer [dict keys $traced]]"
}
set checked_cells 0
dict for {chain row} $rows {
    if {![dict exists $traced $chain]} continue
    lassign $row input output length first last crossing_count latch_count buffers
    set trace [dict get $traced $chain]
    set flops [dict get $trace flops]
    set latches [dict get $trace latches]
    set domains [lmap flop $flops {lindex $flop 1}]
    set crossing_total 0
    for {set index 1} {$index < [llength $domains]} {incr index} {
        if {[lindex $domains $index] ne [lindex $domains $index-1]} { incr crossing_total }
    }
    set expected [list "scan_in\[$chain\]" [dict get $trace output] [llength $flops] [lindex $domains 0] [lindex $domains end] \
        $crossing_total [llength $latches] [dict get $trace buffers]]
    foreach label {scan-in scan-out length "first domain" "last domain" crossings "lockup latches" "link buffers"} \
            stated $row found $expected {
        if {$stated ne $found} { mismatch "chain $chain: $label is $stated in the description and $found in the netlist" }
    }
    if {![dict exists $listed $chain]} {
        mismatch "chain $chain: the description lists none of its cells"
        continue
    }
    dict for {position entry} [dict get $listed $chain] {
        lassign $entry domain name
        set flop [lindex $flops $position-1]
        if {$flop eq ""} {
            mismatch "chain $chain: the description has $name at $position, the chain has [llength $flops] flops"
        } elseif {$flop ne [list $name $domain]} {
            mismatch "chain $chain: position $position is $name on $domain in the description and [lindex $flop 0] on [lindex $flop 1] in the netlist"
        }
        incr checked_cells
    }
    set stated_latches [lmap crossing [expr {[dict exists $crossings $chain] ? [dict get $crossings $chain] : {}}] {lindex $crossing 2}]
    set found_latches [lmap latch $latches {lindex $latch 0}]
    if {$stated_latches ne $found_latches} {
        mismatch "chain $chain: lockup latches are {$stated_latches} in the description and {$found_latches} in the netlist"
    }
}

# flip-flops and latches outside the chains
set off_chain 0
dict for {name instance} $instances {
    set master [dict get $instance master]
    if {[dict exists $cells $master] && [dict get $cells $master kind] in {ff latch} && ![dict exists $on_chain $name]} {
        incr off_chain
    }
}
if {$stated_off_chain eq ""} {
    mismatch "the description does not say which flip-flops are on no chain"
} elseif {$stated_off_chain != $off_chain} {
    mismatch "$stated_off_chain flip-flops or latches are on no chain in the description and $off_chain in the netlist"
}

if {[llength $mismatches] > 0} {
    foreach message [lrange $mismatches 0 19] { puts "check_scan_description: $message" }
    fail "[llength $mismatches] differences between $description and $netlist"
}
set flop_total [tcl::mathop::+ {*}[lmap {chain trace} $traced {llength [dict get $trace flops]}]]
puts "check_scan_description: PASS, [dict size $traced] chains of $flop_total flops traced in the netlist, ends and\
    $checked_cells listed cells as described"
