# Port figures of the routed rawang_rpc at one corner, from its SPEF, for the model check
# Reads FLOW_IN (.odb), FLOW_SDC, VIEW_CORNER, VIEW_SPEF and writes FIGURES.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source [file join [file dirname [info script]] view_corners.tcl]
source [file join [file dirname [info script]] port_timing.tcl]
set_thread_count $thread_count

read_db $::env(FLOW_IN)
foreach library [view_libraries $::env(VIEW_CORNER)] {
    read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(VIEW_SPEF)

write_port_timing $::env(FIGURES)
puts [format "block_port_timing: %s corner, setup %.3f ns, hold %.3f ns" $::env(VIEW_CORNER) [worst_slack -max] [worst_slack -min]]
