# Scan shift simulation of a stitched netlist through every chain
# Usage, from the repository root: SIM="simulator command" tclsh scripts/scan_shift_sim.tcl NETLIST FOLDER
package require json

set root [file normalize [file join [file dirname [info script]] ..]]
if {[llength $argv] != 2} {
    puts "usage: SIM=\"simulator command\" tclsh scripts/scan_shift_sim.tcl NETLIST FOLDER"
    exit 2
}
lassign [lmap path $argv {file normalize $path}] netlist folder

proc fail {message} {
    puts "scan_shift_sim: FAIL $message"
    exit 1
}

if {![info exists ::env(SIM)] || [string trim $::env(SIM)] eq ""} {
    fail "no simulator command in SIM"
}
if {![file readable $netlist]} {
    fail "no netlist $netlist"
}

# scan flops of the netlist, by their scan data pin
set channel [open $netlist]
set text [read $channel]
close $channel
set scan_flops [regexp -all {\.SCD\s*\(} $text]
if {$scan_flops == 0} {
    fail "$netlist has no scan flops"
}

# the kit's cell and SRAM models
set design [json::json2dict [read [set channel [open $root/design.json]]]]
close $channel
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set models [list $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v]
foreach macro [dict get $design macros] {
    lappend models $kit/sg13g2_sram/verilog/$macro.v
}
lappend models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

file mkdir $folder
set channel [open $folder/files.f w]
puts $channel $root/tests/scan/scan_shift_tb.sv
puts $channel $netlist
foreach model $models {
    puts $channel "-v $model"
}
close $channel

# The flush runs as many cycles as there are scan flops, so even one chain through all of them is measured.
set log $folder/scan_shift.log
cd $folder
set status 0
if {[catch {exec {*}$::env(SIM) -f $folder/files.f +flush=$scan_flops >& $log} result]} {
    set status 1
}

set channel [open $log]
set output [read $channel]
close $channel
set lengths {}
foreach {line chain length} [regexp -all -inline -line {^SCAN CHAIN (\d+) LENGTH (\d+)$} $output] {
    lappend lengths $length
    puts [format "scan_shift_sim: chain %d shifts through %d flops" $chain $length]
}
foreach line [regexp -all -inline -line {^.*SCAN SHIFT (?:PASS|FAIL).*$} $output] {
    puts "scan_shift_sim: [string trim $line]"
}

if {$status != 0 || ![regexp -line {^SCAN SHIFT PASS} $output]} {
    fail "the shift test failed, see $log"
}
if {[llength $lengths] != 8} {
    fail "[llength $lengths] chains measured, 8 planned"
}
set shifted [tcl::mathop::+ {*}$lengths]
if {$shifted != $scan_flops} {
    fail "the chains shift through $shifted flops, the netlist has $scan_flops"
}
puts "scan_shift_sim: PASS, 8 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, all $scan_flops scan flops"
