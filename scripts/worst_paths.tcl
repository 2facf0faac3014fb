# Ten worst endpoints of rawang_rpc for one mode, corner and check, each with the kind of path that reaches it
# Reads FLOW_IN (.odb), FLOW_SDC, PATHS_MODE, PATHS_CORNER (slow, typ or fast), PATHS_CHECK (setup or hold),
# PATHS_SPEF if set, and appends to PATHS_OUT.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source [file join [file dirname [info script]] view_corners.tcl]
set_thread_count $thread_count
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set check $::env(PATHS_CHECK)

read_db $::env(FLOW_IN)
foreach library [view_libraries $corner] {
    read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
# The router's own extraction reads a few percent more capacitance than sign-off's (0.09 ns on the lookup's vertical
# step in fast4), so figures to hold against sign-off read sign-off's SPEF of the same corner instead.
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    read_spef $::env(PATHS_SPEF)
    set parasitics "sign-off SPEF"
} else {
    set spef [file join [file dirname $::env(PATHS_OUT)] worst_paths_$corner.spef]
    write_view_parasitics $corner $spef
    file delete $spef
    set parasitics "router extraction"
}

# Units by the instance names of the RTL, first match wins
set units {
    {_divider\.}               divider
    {\.g_lane\[\d+\]\.u_lane\.} lane
    {u_monomial_generator\.}   monomials
    {u_coeff_memory\.}         coefficients
    {^u_grid_map\.}            map
    {^u_terrain_lookup\.}      lookup
    {^u_tile_memory\.}         tiles
    {^u_tile_loader\.}         {tile loader}
    {^u_point_input\.}         {point input}
    {^u_point_context\.}       {point context}
    {^u_result_output\.}       {result output}
    {^u_config_}               configuration
    {_reset_sync\.}            {reset synchronizer}
    {^u_evaluator\.}           evaluator
    {^scan_lockup}             {scan lockup}
}

proc unit_of {pin} {
    set instance [regsub {/[^/]*$} $pin {}]
    foreach {pattern unit} $::units {
        if {[regexp $pattern $instance]} { return $unit }
    }
    return other
}

proc is_macro_pin {pin} {
    regexp {\.u_(tile_\d_\d|coef_\d)\.u_macro/} $pin
}

# One kind for each path, from its ends and clocks
proc path_kind {start end start_clock end_clock} {
    set start_port [expr {[string first / $start] < 0}]
    set end_port [expr {[string first / $end] < 0}]
    if {[regexp {^scan_} $start] || [regexp {^scan_} $end]} { return "scan port" }
    if {[regexp {/SCD$} $end] || [regexp {^scan_lockup} $start$end]} { return "scan chain" }
    if {$start_port} { return "input port, [unit_of $end]" }
    if {$end_port} { return "output port, [unit_of $start]" }
    if {$start_clock ne $end_clock && $start_clock ne "" && $end_clock ne ""} {
        return "crossing $start_clock to $end_clock"
    }
    if {[is_macro_pin $start]} { return "macro clock-to-output, to [unit_of $end]" }
    if {[is_macro_pin $end]} { return "macro input, from [unit_of $start]" }
    if {[regexp {/RESET_B$} $end]} { return "reset, [unit_of $end]" }
    set from [unit_of $start]
    set to [unit_of $end]
    return [expr {$from eq $to ? $from : "$from to $to"}]
}

set delay [dict get {setup max hold min} $check]
set found {}
foreach end [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[dict exists $found $endpoint]} continue
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    dict set found $endpoint [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [expr {$start_clock eq "" ? "" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]]
}
set rows [lrange [lsort -real -index 1 [lmap {endpoint row} $found {list $endpoint {*}$row}]] 0 9]

set out [open $::env(PATHS_OUT) a]
puts $out [format "%s, %s mode, %s corner, %s: worst %.3f ns, ten worst endpoints" $check $mode $corner $parasitics [worst_slack -$delay]]
puts $out [format "  %7s  %-34s  %s" "slack" "kind" "startpoint -> endpoint"]
foreach row $rows {
    lassign $row endpoint slack start start_clock end_clock
    puts $out [format "  %7.3f  %-34s  %s -> %s" $slack [path_kind $start $endpoint $start_clock $end_clock] $start $endpoint]
}
puts $out ""
close $out
puts "worst_paths: $check, $mode mode, $corner corner, [llength $rows] endpoints"
