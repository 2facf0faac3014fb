# Timing of the synthesized netlist at the slow corner, with ideal clocks and no wire parasitics
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(FLOW_NETLIST)
link_design rawang_rpc
read_sdc $::env(FLOW_SDC)

# Reset nets are left unbuffered until layout, so recovery paths are shown apart and not counted here.
foreach group {clk cfg_clk} {
    report_checks -path_delay max -path_group $group -group_path_count 10 -endpoint_path_count 1 -format end
}

# paths between standard-cell registers, behind the SRAM paths that lead the list above
set flops {}
set data_pins {}
foreach cell [all_registers -cells] {
    if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        lappend flops $cell
        lappend data_pins {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
}
report_checks -path_delay max -path_group clk -from $flops -to $data_pins -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -path_group clk -from $flops -to $data_pins -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay max -path_group asynchronous -group_path_count 1 -format end
