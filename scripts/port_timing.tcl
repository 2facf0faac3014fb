# Setup and hold figures at the data ports, the same in the block's session and in the model's

# An input's figures are the latest arrival that meets setup and the earliest that meets hold, an output's its
# latest and earliest arrival as its check counts it, all in ns from the clock's edge at its port. Each is taken
# per clock of the check, and a figure whose path a set_max_delay bounds is marked as such. An output's arrival is
# the path end's own, since a bound with -ignore_clock_latency drops the clock's arrival from it while the points
# of the path keep it in OpenSTA.
#
# Input arrivals are read at the block's own pin, after the port's driving cell. The router's timer gives a port's
# path point that arrival, while OpenSTA gives it the arrival before the driver and puts the driver's delay on the
# model's pin. So in the model's session, INSTANCE names the model's cell, and its pin of the port's name is read.
#
# A bound from a port also ends at pins where case analysis stops the path, such as the scan_mode leg of a reset
# bypass mux in func. Such an end has no check and no clock, no view can hold it, and it is left out with a line.
proc port_timing {{instance ""}} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set figures {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        foreach {delay check} {max setup min hold} {
            foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 1] {
                if {[dead_end $end]} continue
                set arrival [boundary_arrival [get_property $end points] $name $instance]
                set slack [get_property $end slack]
                set figure [expr {$check eq "setup" ? $arrival + $slack : $arrival - $slack}]
                set figures [keep_worst $figures $port $check [get_property $end endpoint_clock] [$end is_path_delay] $figure]
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach {delay check} {max late min early} {
            foreach end [find_timing_paths -to $port -path_delay $delay -group_path_count 1] {
                set figure [sta::time_sta_ui [$end data_arrival_time]]
                set figures [keep_worst $figures $port $check [get_property $end startpoint_clock] [$end is_path_delay] $figure]
            }
        }
    }
    return $figures
}

# An unclocked end on a pin inside the design, which only a path delay makes an endpoint
proc dead_end {end} {
    if {![$end is_path_delay] || [get_property $end endpoint_clock] ne ""} {
        return 0
    }
    set pin [get_property $end endpoint]
    if {[get_full_name $pin] in [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]} {
        return 0
    }
    puts "port_timing: [get_full_name [get_property $end startpoint]] ends at [get_full_name $pin], a pin without a check, left out"
    return 1
}

# Arrival at the port, or at the model's pin of the port's name
proc boundary_arrival {points name instance} {
    set pin_name [expr {$instance eq "" ? $name : "$instance/$name"}]
    foreach point $points {
        if {[get_full_name [get_property $point pin]] eq $pin_name} {
            return [get_property $point arrival]
        }
    }
    error "port_timing: no point at $pin_name on a path of $name"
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
