# Corners of the timing views: the layout's own, and the typical one that the chip's power and drop analysis reads
set view_cell_libs [dict merge $cell_libs {typ sg13g2_stdcell_typ_1p20V_25C}]
set view_macro_corners [dict merge $macro_lib_corners {typ typ_1p20V_25C}]

proc view_libraries {corner} {
    global kit_dir sram_dir macro_masters view_cell_libs view_macro_corners
    if {![dict exists $view_cell_libs $corner]} {
        error "no timing view at corner $corner, only at [dict keys $view_cell_libs]"
    }
    set files [list $kit_dir/lib/[dict get $view_cell_libs $corner].lib]
    foreach master $macro_masters {
        lappend files $sram_dir/lib/${master}_[dict get $view_macro_corners $corner].lib
    }
    return $files
}

# The kit has one RC model. Sign-off times the slow corner with capacitance raised by 12% and the fast one
# with it lowered by 12%, so the views' parasitics carry the same spread in the SPEF's capacitance unit.
set view_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc write_view_parasitics {corner spef} {
    global kit_dir view_capacitance_scale
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $spef
    set channel [open $spef]
    set text [read $channel]
    close $channel
    set scale [dict get $view_capacitance_scale $corner]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
        error "write_view_parasitics: $spef has no capacitance unit of 1 PF"
    }
    set channel [open $spef w]
    puts -nonewline $channel $text
    close $channel
    read_spef $spef
}
