# Libraries, corners and parasitics of rawang_rpc
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

# technology, cells and macros, unless the database already holds them
if {[ord::get_db_tech] eq "NULL"} {
    read_lef $kit_dir/lef/sg13g2_tech.lef
    read_lef $kit_dir/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
        read_lef $sram_dir/lef/$master.lef
    }
}

# slow and fast corners
define_corners {*}[dict keys $cell_libs]
dict for {corner cell_lib} $cell_libs {
    read_liberty -corner $corner $kit_dir/lib/$cell_lib.lib
    foreach master $macro_masters {
        read_liberty -corner $corner $sram_dir/lib/${master}_[dict get $macro_lib_corners $corner].lib
    }
}

set_dont_use $dont_use_cells

# wire parasitics of the kit
source $kit_dir/setRC.tcl

# stage database, with its DEF beside it
proc write_stage {odb_path} {
    write_db $odb_path
    write_def "[file rootname $odb_path].def"
}
