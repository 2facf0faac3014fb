# Placement parasitics and netlist of a stage's database, for a trial power figure before routing
# Reads FLOW_IN (.odb), writes TRIAL_OUT.v and TRIAL_OUT.spef at the typical corner.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source [file join [file dirname [info script]] view_corners.tcl]
set_thread_count $thread_count

read_db $::env(FLOW_IN)
foreach library [view_libraries typ] {
    read_liberty $library
}
source $kit_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(TRIAL_OUT).spef
write_verilog $::env(TRIAL_OUT).v
