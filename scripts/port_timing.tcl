# Setup and hold figures at the data ports, the same in the block's session and in the model's

# An input's figures are the latest arrival that meets setup and the earliest that meets hold, an output's
# its latest and earliest arrival, all in ns from the clock's edge at its port. Each is taken per clock of
# the check. A figure whose path a set_max_delay bounds is marked, since a timing model cannot hold the
# exception: it stands for the clocked check of the port instead.
proc port_timing {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set figures {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in $clock_ports} continue
        foreach {delay check} {max setup min hold} {
            foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 1] {
                set start [lindex [get_property $end points] 0]
                set arrival [get_property $start arrival]
                set slack [get_property $end slack]
                set figure [expr {$check eq "setup" ? $arrival + $slack : $arrival - $slack}]
                set figures [keep_worst $figures $port $check [get_property $end endpoint_clock] [$end is_path_delay] $figure]
            }
        }
    }
    foreach port [all_outputs] {
        foreach {delay check} {max late min early} {
            foreach end [find_timing_paths -to $port -path_delay $delay -group_path_count 1] {
                set figure [get_property [lindex [get_property $end points] end] arrival]
                set figures [keep_worst $figures $port $check [get_property $end startpoint_clock] [$end is_path_delay] $figure]
            }
        }
    }
    return $figures
}

# {port check clock} -> {figure bounded}, where a later path to the same key counts if it is worse
proc keep_worst {figures port check clock bounded figure} {
    set clock_name [expr {$clock eq "" ? "none" : [get_name $clock]}]
    set key [list [get_full_name $port] $check $clock_name]
    if {[dict exists $figures $key]} {
        lassign [dict get $figures $key] kept was_bounded
        set bounded [expr {$bounded || $was_bounded}]
        if {$check in {setup early}} {
            set figure [expr {min($figure, $kept)}]
        } else {
            set figure [expr {max($figure, $kept)}]
        }
    }
    dict set figures $key [list $figure $bounded]
    return $figures
}

proc write_port_timing {path} {
    set file [open $path w]
    dict for {key value} [port_timing] {
        puts $file [format "%-20s %-6s %-8s %9.4f %d" {*}$key {*}$value]
    }
    close $file
}

proc read_port_timing {path} {
    set file [open $path]
    set figures {}
    foreach line [split [read $file] "\n"] {
        if {[llength $line] == 0} continue
        if {[llength $line] != 5 || ![string is double [lindex $line 3]]} {
            close $file
            error "$path: unreadable line '$line'"
        }
        lassign $line port check clock figure bounded
        dict set figures [list $port $check $clock] [list $figure $bounded]
    }
    close $file
    return $figures
}
