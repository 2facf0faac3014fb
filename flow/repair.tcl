# Repair of rawang_rpc on the routed database: slew and capacitance on extracted wires
source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $::env(FLOW_IN)
source $flow_dir/rules.tcl
source $flow_dir/timing.tcl
read_modes
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
lassign $signal_layers bottom_layer top_layer

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
report_stage_timing repair "routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_before.rpt

# pins of every net before the repair
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# Sign-off's extraction reads up to 13% more slew than this one on the longest nets, so the repair aims
# below the limits by margins. Routed cells stay where they are and keep their footprints.
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental
repair_design -slew_margin $route_repair_slew_margin -cap_margin $route_repair_cap_margin -match_cell_footprint
detailed_placement
dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $status eq "PLACED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
global_connect

# nets whose pins changed lose their wires and are routed again
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} { incr added }
}
puts "repair: $added cells added, $rerouted nets to route again"
global_route -end_incremental

set trunk_keepouts [block_supply_beside_trunks]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/drc.rpt -verbose 1
puts "repair: [drt::detailed_route_num_drvs] violations after detailed routing"
foreach obstruction $trunk_keepouts {
    odb::dbObstruction_destroy $obstruction
}
check_antennas -report_file $reports/antenna.rpt
puts "repair: [check_wiring] wiring faults"

write_stage $::env(FLOW_OUT)

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
report_stage_timing repair "repaired, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
