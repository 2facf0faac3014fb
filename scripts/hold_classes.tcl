# Worst hold slack at the fast corner by class of path: launch and capture register each on the free clock or
# behind a clock gate. Reads FLOW_IN (.odb), FLOW_SDC, HOLD_SPEF (a SPEF of the fast corner) and HOLD_MODE.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source [file join [file dirname [info script]] view_corners.tcl]
set_thread_count $thread_count

read_db $::env(FLOW_IN)
foreach library [view_libraries fast] {
    read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(HOLD_SPEF)

# registers behind a gate: their clock pin's net is driven, through tree buffers, by a gate's GCLK
set block [ord::get_db_block]
proc behind_gate {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} { return 1 }
        set input "NULL"
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} { set input $candidate; break }
        }
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}
set gated [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    dict set gated [$inst getName] [behind_gate $clock]
}

set worst [dict create]
set counted [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 1.0] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $start is_port] || [get_property $end is_port]} continue
    set from [get_full_name [get_cells -of_objects $start]]
    set to [get_full_name [get_cells -of_objects $end]]
    if {![dict exists $gated $from] || ![dict exists $gated $to]} continue
    set class "[expr {[dict get $gated $from] ? {gated} : {free}}] to [expr {[dict get $gated $to] ? {gated} : {free}}]"
    set slack [get_property $path slack]
    dict incr counted $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} { dict set worst $class $slack }
}
puts "hold_classes: $::env(HOLD_MODE), fast corner, register to register endpoints with less than 1 ns of hold slack"
foreach class {{free to free} {free to gated} {gated to free} {gated to gated}} {
    if {[dict exists $worst $class]} {
        puts [format "hold_classes: %-16s worst %+.3f ns over %d endpoints" $class [dict get $worst $class] [dict get $counted $class]]
    } else {
        puts [format "hold_classes: %-16s no endpoint under 1 ns" $class]
    }
}
