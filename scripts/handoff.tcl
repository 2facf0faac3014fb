# Views of the finished rawang_rpc for chip integration, one corner a session
# Reads FLOW_IN (final .odb), FLOW_SDC, HANDOFF_DIR and HANDOFF_CORNER (slow or fast). The first corner
# of the settings also writes the LEF abstract and the netlist.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set_thread_count $thread_count
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

# One corner alone: with several loaded, a timing model takes the slow clock-to-output into the fast view.
read_db $::env(FLOW_IN)
read_liberty $kit_dir/lib/[dict get $cell_libs $corner].lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_[dict get $macro_lib_corners $corner].lib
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
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef [file join $out ${design_top}_$corner.spef]
read_spef [file join $out ${design_top}_$corner.spef]

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top [file join $out ${design_top}_$corner.lib]
puts "handoff: $corner corner, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

if {$corner eq [lindex [dict keys $cell_libs] 0]} {
    write_abstract_lef [file join $out $design_top.lef]
    set fill_cells {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] eq "CORE_SPACER"} { lappend fill_cells [$master getName] }
        }
    }
    write_verilog -remove_cells $fill_cells [file join $out $design_top.v]
}
