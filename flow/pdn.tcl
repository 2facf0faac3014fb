# Power grid of rawang_rpc: TopMetal1 straps with rail stacks, Metal5 straps over the macros
source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# supply pins of every cell and macro
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# The reserved Metal4 tracks repeat every reserved_period tracks. Each TopMetal1 strap is centred
# between two of them, so that its one-column rail stacks land on free Metal4 tracks. The VSS
# straps lie half a pitch from the VDD straps, so the pitch is an even number of reserved periods.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set reserved_pitch_x [expr {$reserved_period * $track_pitch_x}]
set strap_pitch [expr {round($top_strap_pitch / $reserved_pitch_x / 2) * 2 * $reserved_pitch_x}]
set first_centre [expr {$core_x0 + $top_strap_offset + $top_strap_width / 2.0}]
set free_phase [expr {($reserved_phase + $reserved_period / 2.0) * $track_pitch_x}]
set first_centre [expr {ceil(($first_centre - $free_phase) / $reserved_pitch_x) * $reserved_pitch_x + $free_phase}]
set strap_offset [expr {$first_centre - $core_x0}]

lassign $grid_layers macro_strap_layer top_strap_layer
define_pdn_grid -name core_grid -voltage_domains CORE -pins $top_strap_layer -starts_with POWER
add_pdn_stripe -grid core_grid -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $top_strap_layer -width $top_strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers [list $rail_layer $top_strap_layer] -max_columns 1

# Metal5 straps over each macro, centred between reserved Metal5 tracks
# (a strap offset counts to the strap's centre line)
set reserved_pitch_y [expr {$reserved_period * $track_pitch_y}]
set macro_strap_pitch [expr {$macro_strap_periods * $reserved_pitch_y}]
set free_phase_y [expr {($reserved_phase + $reserved_period / 2.0) * $track_pitch_y}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set y0 [expr {double([[$inst getBBox] yMin]) / $dbu}]
    set centre [expr {ceil(($y0 + $macro_strap_width - $free_phase_y) / $reserved_pitch_y) * $reserved_pitch_y + $free_phase_y}]
    set grid macro_[string map {. _} $name]
    define_pdn_grid -macro -name $grid -instances [list "^[string map {. \\.} $name]\$"] -starts_with POWER -halo 0
    add_pdn_stripe -grid $grid -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
        -offset [expr {$centre - $y0}]
    add_pdn_connect -grid $grid -layers [list Metal4 $macro_strap_layer]
    add_pdn_connect -grid $grid -layers [list $macro_strap_layer $top_strap_layer]
}

pdngen

foreach net [list $power_net $ground_net] {
    check_power_grid -net $net -floorplanning
}

write_stage $::env(FLOW_OUT)
