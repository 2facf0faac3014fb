# SRAM clock-pin arrival against the mean register arrival of its clock, at the slow corner
# Reads FLOW_IN (.odb) and FLOW_SDC; a routed design is extracted, an earlier one estimated.
source [file normalize [file join [file dirname [info script]] .. flow setup.tcl]]
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set scene slow

set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

# rising clock edge at a pin, midway between early and late: {clock time}
proc rising_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene $::scene -digits 6 $pin]
    if {![regexp {\((\S+) \^\) [rf] ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return {}
    }
    return [list $clock [expr {($early + $late) / 2.0}]]
}

# A macro's BIST clock is tied off, so only the pins that a clock reaches count, one at least.
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ![$iterm isClocked]} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set arrival [rising_arrival [get_pins $name]]
        if {$arrival eq ""} continue
        lappend rows [list $name {*}$arrival]
        incr clocked
    }
    if {$clocked == 0} {
        puts "macro_clock_arrival: no clock reaches macro [$inst getName]"
        exit 1
    }
}

set means {}
set leads {}
puts [format "%-52s %-8s %9s %9s" "macro clock pin" clock "arrival" "lead"]
foreach row [lsort -index 0 $rows] {
    lassign $row name clock arrival
    if {![dict exists $means $clock]} { dict set means $clock [mean_clock_arrival $clock $scene] }
    set lead [expr {[dict get $means $clock] - $arrival}]
    lappend leads $lead
    puts [format "%-52s %-8s %9.3f %9.3f" $name $clock $arrival $lead]
}
dict for {clock mean} $means {
    puts [format "macro_clock_arrival: mean register arrival of %s %.3f ns at the %s corner" $clock $mean $scene]
}
puts [format "macro_clock_arrival: %d SRAM clock pins lead the register mean by %.3f to %.3f ns, %.3f on average" \
    [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] \
    [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]]

# against the lead of the plan, where MACRO_CLOCK_LEAD gives its range in ns
if {[info exists ::env(MACRO_CLOCK_LEAD)] && [string trim $::env(MACRO_CLOCK_LEAD)] ne ""} {
    lassign $::env(MACRO_CLOCK_LEAD) low high
    set outside 0
    foreach row [lsort -index 0 $rows] lead $leads {
        if {$lead < $low || $lead > $high} {
            puts [format "macro_clock_arrival: FAIL %s leads by %.3f ns, outside %.2f to %.2f ns" [lindex $row 0] $lead $low $high]
            incr outside
        }
    }
    if {$outside > 0} { exit 1 }
    puts [format "macro_clock_arrival: every SRAM clock pin leads by %.2f to %.2f ns, as planned" $low $high]
}
