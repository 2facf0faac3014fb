# Timing view and parasitics of the finished rawang_rpc at one corner
# Reads FLOW_IN (final .odb), FLOW_SDC, HANDOFF_DIR and HANDOFF_CORNER (slow, typ or fast).
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source [file join [file dirname [info script]] view_corners.tcl]
set_thread_count $thread_count
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

# One corner alone: with several loaded, a timing model takes the slow clock-to-output into the fast view.
read_db $::env(FLOW_IN)
foreach library [view_libraries $corner] {
    read_liberty $library
}

# The model's constraints leave out set_driving_cell, which would count the port's driver into every arc.
set source [open $::env(FLOW_SDC)]
set lines [split [read $source] "\n"]
close $source
set model_sdc [file join $out model_$corner.sdc]
set copy [open $model_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $copy
set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc

# parasitics, written and then timed from the file
write_view_parasitics $corner [file join $out ${design_top}_$corner.spef]

set view [file join $out ${design_top}_$corner.lib]
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $view

# The writer's own stamp gives way to a line naming the script and the corner.
set channel [open $view]
set lines [split [read -nonewline $channel] "\n"]
close $channel
set lines [lsearch -all -inline -not -regexp $lines {^/\* generated-by: .*\*/$}]
set channel [open $view w]
puts $channel "/* Timing view of $design_top at the $corner corner, written by scripts/handoff.tcl from the routed database */"
puts $channel [join $lines "\n"]
close $channel
puts [format "handoff: %s corner, setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]
