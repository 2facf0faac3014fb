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
