# Picture of a stage of rawang_rpc, read from its DEF
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $::env(FLOW_IN)

# cells and macros only: the rails and straps would hide them
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    lappend options -display_option [list Layers/$layer false]
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width {*}$options $::env(FLOW_OUT)
