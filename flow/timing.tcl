# Constraints of both modes and the timing summary of a layout stage, once the clock tree stands

# Functional constraints keep the corners' scenes of the setup; shift gets a scene at each corner too,
# so that repairs and reports see both modes.
proc read_modes {} {
    global cell_libs macro_masters macro_lib_corners kit_dir sram_dir
    set ::clock_tree_built 1
    set_mode func
    read_sdc -mode func $::env(FLOW_SDC)
    read_sdc -mode shift $::env(FLOW_SDC_SHIFT)
    set scenes [lmap scene [sta::scenes] {$scene name}]
    dict for {corner cell_lib} $cell_libs {
        if {"shift_$corner" in $scenes} continue
        set files [list $kit_dir/lib/$cell_lib.lib]
        foreach master $macro_masters {
            lappend files $sram_dir/lib/${master}_[dict get $macro_lib_corners $corner].lib
        }
        define_scene shift_$corner -mode shift -liberty $files
    }
}

proc report_stage_timing {stage label} {
    set line "$stage: $label:"
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        set setup [worst_slack -max -scene $scene]
        set setup_total [total_negative_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        set hold_total [total_negative_slack -min -scene $scene]
        append line [format " %s setup %.3f (%.3f) hold %.3f (%.3f);" $scene $setup $setup_total $hold $hold_total]
    }
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} { incr cells }
    }
    append line " $cells cells"
    puts $line
    if {[info exists ::env(FLOW_REPORTS)]} {
        set mode [expr {[info exists ::stage_summary_started] ? "a" : "w"}]
        set ::stage_summary_started 1
        set summary [open [file join $::env(FLOW_REPORTS) summary.txt] $mode]
        puts $summary $line
        close $summary
    }
}
