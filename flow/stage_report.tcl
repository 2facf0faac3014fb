# Timing and cell count of a layout stage, by corner, into the log and the stage's summary

proc report_stage_timing {stage label} {
    set line "$stage: $label:"
    foreach scene {slow fast} {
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
