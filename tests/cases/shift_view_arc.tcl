# A copy of a timing view with one pin's arcs of one type moved by a fixed time
# Usage, from the repository root: tclsh tests/cases/shift_view_arc.tcl VIEW PIN TIMING_TYPE SHIFT OUTPUT
if {[llength $argv] != 5} {
    puts "usage: tclsh tests/cases/shift_view_arc.tcl VIEW PIN TIMING_TYPE SHIFT OUTPUT"
    exit 2
}
lassign $argv view_path pin timing_type shift output_path

set channel [open $view_path]
set lines [split [read -nonewline $channel] "\n"]
close $channel

proc moved {line shift} {
    set result ""
    set start 0
    foreach range [regexp -all -inline -indices -- {-?[0-9][0-9.e+-]*} $line] {
        lassign $range first last
        append result [string range $line $start $first-1]
        append result [format %.5f [expr {[string range $line $first $last] + $shift}]]
        set start [expr {$last + 1}]
    }
    return $result[string range $line $start end]
}

# Values of the named arcs within the pin's group are moved, every other line is copied.
set pin_line "pin(\"$pin\")"
set output {}
set depth 0
set pin_depth -1
set arc_depth -1
set in_arc 0
set moved 0
foreach line $lines {
    if {$pin_depth < 0 && [string trim $line] eq "$pin_line \{"} {
        set pin_depth $depth
    }
    if {$pin_depth >= 0 && [string trim $line] eq "timing() \{"} {
        set arc_depth $depth
        set in_arc 0
    }
    if {$arc_depth >= 0 && [string trim $line] eq "timing_type : $timing_type;"} {
        set in_arc 1
    }
    if {$in_arc && [regexp {^\s*(values\()?"} $line]} {
        set line [moved $line $shift]
        incr moved
    }
    incr depth [expr {[regexp -all {[\{]} $line] - [regexp -all {[\}]} $line]}]
    if {$arc_depth >= 0 && $depth <= $arc_depth} {
        set arc_depth -1
        set in_arc 0
    }
    if {$pin_depth >= 0 && $depth <= $pin_depth} {
        set pin_depth -1
    }
    lappend output $line
}
if {$moved == 0} {
    puts "shift_view_arc: $view_path has no $timing_type values on pin $pin"
    exit 1
}
set channel [open $output_path w]
puts $channel [join $output "\n"]
close $channel
puts "shift_view_arc: $moved table lines of $pin $timing_type moved by $shift ns"
