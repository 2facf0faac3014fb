# Finish of rawang_rpc: fill, supply connections, final database, DEF and netlist
source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $::env(FLOW_IN)
source $flow_dir/timing.tcl
read_modes
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)

# Fill without decap cells, whose Metal1 breaks M1.b of the kit's rules.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# The reserved-track blockages guided the router alone. They leave with the final database, since
# the rail stacks on the reserved phase touch them and a rule check would take that for a short.
set blockages 0
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ni $reserved_layers} continue
    set full_height [expr {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]}]
    set full_width [expr {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]}]
    if {$full_height || $full_width} {
        odb::dbObstruction_destroy $obstruction
        incr blockages
    }
}
set marker [odb::dbIntProperty_find $block reserved_tracks]
if {$marker ne "NULL"} { odb::dbProperty_destroy $marker }
puts "finish: $blockages reserved-track blockages removed"

# rule check of the router, fill and fixed wires included
drt::check_drc -output_file $reports/drc.rpt
set markers [open $reports/drc.rpt]
set violations [regexp -all -line {^violation type} [read $markers]]
close $markers
puts "finish: $violations violations, [check_wiring] wiring faults"

set final $::env(FLOW_OUT)
write_stage $final
write_verilog -remove_cells $fill_cells [file rootname $final].v

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
report_stage_timing finish "final"
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    report_checks -scene $scene -path_delay max -group_path_count 5 -format end > $reports/setup_$scene.rpt
    report_checks -scene $scene -path_delay min -group_path_count 5 -format end > $reports/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
