# Four-state simulation of the RTL through reset and idle cycles
# Usage, from the repository root: SIM="simulator command" tclsh scripts/reset_xcheck.tcl FOLDER [RTL_FOLDER]
# RTL_FOLDER, if given, holds copies of some RTL files, which then stand in for the design's own.
package require json

set root [file normalize [file join [file dirname [info script]] ..]]
if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts "usage: SIM=\"simulator command\" tclsh scripts/reset_xcheck.tcl FOLDER \[RTL_FOLDER\]"
    exit 2
}
set folder [file normalize [lindex $argv 0]]
set copies [expr {[llength $argv] == 2 ? [file normalize [lindex $argv 1]] : ""}]

proc fail {message} {
    puts "reset_xcheck: FAIL $message"
    exit 1
}

if {![info exists ::env(SIM)] || [string trim $::env(SIM)] eq ""} {
    fail "no simulator command in SIM"
}

# RTL of the design, with the stand-in copies
set channel [open $root/design.json]
set design [json::json2dict [read $channel]]
close $channel
set sources {}
set replaced 0
foreach file [dict get $design files] {
    set path $root/$file
    if {$copies ne "" && [file exists $copies/[file tail $file]]} {
        set path $copies/[file tail $file]
        incr replaced
    }
    lappend sources $path
}
if {$copies ne "" && $replaced == 0} {
    fail "$copies holds none of the RTL files"
}

# the kit's models of the clock gate cell and the SRAMs
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set models [list $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v]
foreach macro [dict get $design macros] {
    lappend models $kit/sg13g2_sram/verilog/$macro.v
}
lappend models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

file mkdir $folder
set channel [open $folder/files.f w]
puts $channel [join $sources \n]
puts $channel $root/tests/reset/reset_xcheck_tb.sv
foreach model $models {
    puts $channel "-v $model"
}
close $channel

set log $folder/reset_xcheck.log
cd $folder
set status 0
if {[catch {exec {*}$::env(SIM) -f $folder/files.f >& $log}]} {
    set status 1
}

set channel [open $log]
set output [read $channel]
close $channel
foreach line [regexp -all -inline -line {^.*RESET XCHECK .*$} $output] {
    puts "reset_xcheck: [string trim $line]"
}
if {$status != 0 || ![regexp -line {^RESET XCHECK PASS} $output]} {
    fail "an output is unknown or the simulation failed, see $log"
}
puts "reset_xcheck: PASS[expr {$replaced ? " with $replaced RTL files from $copies" : ""}]"
