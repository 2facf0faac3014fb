# Timing view of the finished rawang_rpc at one corner, in one mode and with one kind of clock
# Reads FLOW_IN (final .odb), FLOW_SDC, HANDOFF_DIR, HANDOFF_CORNER (slow, typ or fast), HANDOFF_VIEW (the file's
# name, such as slow or shift_fast), HANDOFF_CLOCKS (propagated or ideal) and HANDOFF_SPEF, which is written from
# the layout if it does not exist yet and read otherwise.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source [file join [file dirname [info script]] view_corners.tcl]
source [file join [file dirname [info script]] port_timing.tcl]
set_thread_count $thread_count
set corner $::env(HANDOFF_CORNER)
set view_name $::env(HANDOFF_VIEW)
set clocks $::env(HANDOFF_CLOCKS)
set spef $::env(HANDOFF_SPEF)
set out $::env(HANDOFF_DIR)
file mkdir $out
if {$clocks ni {propagated ideal}} {
    error "HANDOFF_CLOCKS is '$clocks', not propagated or ideal"
}

# One corner alone: with several loaded, a timing model takes the slow clock-to-output into the fast view.
read_db $::env(FLOW_IN)
foreach library [view_libraries $corner] {
    read_liberty $library
}

# The model's constraints leave out set_driving_cell, which would count the port's driver into every arc.
set source [open $::env(FLOW_SDC)]
set lines [split [read $source] "\n"]
close $source
set model_sdc [file join $out model_${view_name}_$clocks.sdc]
set copy [open $model_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $copy
set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc

# parasitics of the corner, the same file for every view of it
if {[file exists $spef]} {
    read_spef $spef
} else {
    write_view_parasitics $corner $spef
}

# The writer's own stamp gives way to a line naming the script, the mode and the corner.
proc write_view {path view_name corner} {
    global design_top
    write_timing_model -library_name ${design_top}_$view_name -cell_name $design_top $path
    set channel [open $path]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel
    set lines [lsearch -all -inline -not -regexp $lines {^/\* generated-by: .*\*/$}]
    set mode [expr {[string match shift_* $view_name] ? "shift" : "functional"}]
    set channel [open $path w]
    puts $channel "/* Timing view of $design_top in $mode mode at the $corner corner, written by scripts/handoff.tcl from the routed database */"
    puts $channel [join $lines "\n"]
    close $channel
}

if {$clocks eq "propagated"} {
    write_view [file join $out ${design_top}_${view_name}_propagated.lib] $view_name $corner
    puts [format "handoff: %s view, setup %.3f ns, hold %.3f ns" $view_name [worst_slack -max] [worst_slack -min]]
} else {
    # The ports that a set_max_delay bounds, with the clock slew at the registers of their worst paths
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [get_full_name [$pin instance]] $pin
    }
    set bounded {}
    dict for {key value} [port_timing] {
        if {[lindex $value 1]} {
            lappend bounded [lindex $key 0]
        }
    }
    set bounded [lsort -unique $bounded]
    set register_slews {}
    foreach name $bounded {
        set port [get_ports $name]
        if {[get_property $port direction] eq "input"} {
            set ends [find_timing_paths -from $port -path_delay max -group_path_count 1]
        } else {
            set ends [find_timing_paths -to $port -path_delay max -group_path_count 1]
        }
        set slews {}
        foreach end $ends {
            if {[dead_end $end]} continue
            if {[get_property $port direction] eq "input"} {
                set clock [get_name [get_property $end endpoint_clock]]
                set pin [get_property $end endpoint_clock_pin]
            } else {
                set clock [get_name [get_property $end startpoint_clock]]
                set pin [dict get $clock_pins [get_full_name [[get_property $end startpoint] instance]]]
            }
            if {[dict exists $slews $clock]} continue
            dict set slews $clock [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        }
        dict set register_slews $name $slews
    }

    # Every such bound ignores clock latency, so these ports take their arcs from a view with ideal clocks, where the
    # writer subtracts no clock insertion delay. An ideal clock gives its registers the one slew of the clock, so each
    # port gets a view of its own, with the slew that the tree gives the registers of its worst paths.
    unset_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    set ideal_dir [file join $out ${design_top}_${view_name}_ideal]
    file delete -force $ideal_dir
    file mkdir $ideal_dir
    set listing {}
    set index 0
    foreach name $bounded {
        dict for {clock slews} [dict get $register_slews $name] {
            set_clock_transition -rise [lindex $slews 0] [get_clocks $clock]
            set_clock_transition -fall [lindex $slews 1] [get_clocks $clock]
        }
        set path [file join $ideal_dir [incr index].lib]
        write_view $path $view_name $corner
        lappend listing "$name $path"
    }
    set channel [open [file join $out ${design_top}_$view_name.bounded] w]
    puts $channel [join $listing "\n"]
    close $channel
    puts "handoff: $view_name view, [llength $bounded] ports bounded by a path delay written with ideal clocks"
}
