# Routing of rawang_rpc: global routing, hold and antenna repair, detailed routing
source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $::env(FLOW_IN)
source $flow_dir/rules.tcl
source $flow_dir/timing.tcl
read_modes
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
lassign $signal_layers bottom_layer top_layer

# global routing
# Metal2 and Metal3 keep tracks in hand for the pin access of the rows. The usual 0.65 and 0.5
# overflowed at the channel mouths of the north tile pairs, through which every net of a pair
# passes, so both give up less here.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$top_layer 0.15
file delete -force $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose
write_guides $reports/guides.txt
estimate_parasitics -global_routing
report_stage_timing route "global route"

# A trial of a floorplan ends here, with the global route's guides and congestion report.
if {[info exists ::env(FLOW_GLOBAL_ONLY)]} {
    exit
}

# Hold is repaired again on the global routes, whose estimates lie nearer the extracted wires than
# those of the placement. The SRAM data inputs need the 0.1 ns at the fast corner too, where sign-off
# takes the least wire capacitance.
set hold_margin 0.1
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing route "hold repair"

# antennas
# Diodes go in on the global routes, so that detailed routing starts with them placed.
set diode_cell sg13g2_antennanp
repair_antennas $diode_cell -ratio_margin 30
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage_timing route "antenna repair"

set trunk_keepouts [block_supply_beside_trunks]
puts "route: [llength $trunk_keepouts] supply shapes inside trunk guides blocked one spacing wider"

# detailed routing
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/drc.rpt -verbose 1
puts "route: [drt::detailed_route_num_drvs] violations after detailed routing"
foreach obstruction $trunk_keepouts {
    odb::dbObstruction_destroy $obstruction
}
check_antennas -report_file $reports/antenna.rpt
puts "route: [check_wiring] wiring faults"

# Extraction drops the router's patches, so the database is written first.
write_stage $::env(FLOW_OUT)

# timing on extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
report_stage_timing route "detailed route"
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    report_checks -scene $scene -path_delay max -group_path_count 5 -format end > $reports/setup_$scene.rpt
    report_checks -scene $scene -path_delay min -group_path_count 5 -format end > $reports/hold_$scene.rpt
}
report_checks -path_delay max -group_path_count 3 > $reports/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
