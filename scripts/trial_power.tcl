# Workload power of a design before routing, at the typical corner, for trials, in the static timer
# Reads TRIAL_OUT.v and TRIAL_OUT.spef (scripts/trial_parasitics.tcl), TRIAL_LIBS, TRIAL_ACTIVITY (the activity
# that sign-off's activity step wrote for the same database) and TRIAL_LOAD_PF, and writes TRIAL_OUT.power.
# Wires are estimated from placement, so the figures compare layouts and RTL changes and are never sign-off's.
foreach library $::env(TRIAL_LIBS) {
    read_liberty $library
}
read_verilog $::env(TRIAL_OUT).v
link_design rawang_rpc
read_spef $::env(TRIAL_OUT).spef
set_load -pin_load $::env(TRIAL_LOAD_PF) [all_outputs]

set activity $::env(TRIAL_ACTIVITY)
if {![file exists $activity]} {
    error "trial_power: no activity file $activity"
}
namespace eval ::so {}
source $activity

set unannotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
        incr unannotated
        if {$unannotated <= 10} { puts "no activity: [get_full_name $pin]" }
    }
}
if {$pins == 0 || $unannotated > 0.10 * $pins} {
    error "trial_power: $unannotated of $pins pins lack the workload's activity"
}

report_power > $::env(TRIAL_OUT).power
set channel [open $::env(TRIAL_OUT).power a]
puts $channel "pins $pins, without activity $unannotated"
close $channel
