# Placement of rawang_rpc: global placement with padding, then detailed placement
source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $::env(FLOW_IN)
source $flow_dir/rules.tcl
if {[info exists ::env(FLOW_SDC)] && [file exists $::env(FLOW_SDC)]} {
    read_sdc $::env(FLOW_SDC)
} else {
    puts "place: no constraints, timing is not reported"
}
set block [ord::get_db_block]

# gated clock pins held out of global placement
proc gated_clock_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend pins [list $iterm $net] }
        }
    }
    return $pins
}
set held_clock_pins {}
if {$place_hold_gated_clocks} {
    set held_clock_pins [gated_clock_pins $block]
}
foreach pin $held_clock_pins { [lindex $pin 0] disconnect }
if {$place_hold_gated_clocks} {
    puts "place: [llength $held_clock_pins] gated clock pins held out of global placement"
}

# first global placement, on wire length alone
global_placement -density $place_density

# Scan stitching finds each register's clock, so the gated pins are joined for it.
foreach pin $held_clock_pins { lassign $pin iterm net; $iterm connect $net }

# scan stitching
# Chains are stitched here by location on the first placement, once the script is in the flow.
set scan_stitch [file join $flow_dir $scan_stitch_script]
if {[file exists $scan_stitch]} {
    source $scan_stitch
} else {
    puts "place: no scan stitching in the flow yet ($scan_stitch_script)"
}

foreach pin $held_clock_pins { [lindex $pin 0] disconnect }

# second global placement, from the first, timed with ideal clocks
if {$place_timing_driven && [info exists ::env(FLOW_SDC)] && [file exists $::env(FLOW_SDC)]} {
    global_placement -density $place_density -skip_initial_place -timing_driven
} else {
    global_placement -density $place_density -skip_initial_place
}

# each gate at the centre of its registers
foreach pin $held_clock_pins { lassign $pin iterm net; $iterm connect $net }
if {$place_hold_gated_clocks} {
    set moved_gates 0
    foreach inst [$block getInsts] {
        set gclk [$inst findITerm GCLK]
        if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [[$gclk getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] == 0} continue
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        incr moved_gates
    }
    puts "place: $moved_gates clock gates moved to the centre of their registers"
}

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect

detailed_placement
check_placement -verbose
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

# utilization as the floorplan counts it: cells over core less macros and keep-out
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set keepout_x0 [expr {max([$core xMin], [$die xMax] - $keepout_width_fraction * [$die dx])}]
set keepout_y0 [expr {max([$core yMin], [$die yMax] - $keepout_height_fraction * [$die dy])}]
set keepout_area [expr {([$core xMax] - $keepout_x0) * ([$core yMax] - $keepout_y0) / $dbu / $dbu}]
set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area - $keepout_area}]
puts [format "place: %d instances, cell area %.0f um2, utilization %.1f%%" \
    [llength [$block getInsts]] $cell_area [expr {100.0 * $cell_area / $free}]]

if {[info exists ::env(FLOW_SDC)] && [file exists $::env(FLOW_SDC)]} {
    estimate_parasitics -placement
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_checks -path_delay max -group_path_count 3 -format end
}

write_stage $::env(FLOW_OUT)
