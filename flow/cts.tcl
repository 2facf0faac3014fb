# Clock trees of rawang_rpc, SRAM clocks ahead of the registers, and timing repair at both corners
source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $::env(FLOW_IN)
source $flow_dir/rules.tcl
source $flow_dir/timing.tcl
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $::env(FLOW_REPORTS)
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]

# An instance passes a clock on if it is a buffer, an inverter or a gate whose output reaches clock pins.
proc passes_clock {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {![$master isSequential]} { return 1 }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [$load isClocked]} { return 1 }
        }
    }
    return 0
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

# Nets of a clock's network, from its port through everything that passes the clock on
proc clock_network {port} {
    set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set nets {}
    while {[llength $front] > 0} {
        set front [lassign $front net]
        if {$net in $nets} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [passes_clock [$iterm getInst]]} {
                lappend front [output_net [$iterm getInst]]
            }
        }
    }
    return $nets
}

# Register and macro clock pins on a net
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm isClocked] && ![passes_clock [$iterm getInst]]} { lappend sinks $iterm }
    }
    return $sinks
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return [expr {$count + [llength [lmap bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set bterm
    }]]}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Arrival of the rising clock edge at a pin or port, midway between early and late, in one scene
proc clock_arrival {object scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $object]
    if {![regexp {\(\S+ \^\) [rf] ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clock edge arrives at [get_full_name $object] in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {iterms scene} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [clock_arrival [get_pins [pin_name $iterm]] $scene]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# SRAM clock pins leave the register tree, which would balance them with the registers. They get
# a tree of their own once the register tree stands.
set sram_clock_pins {}
foreach port $clock_ports {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isClocked]} {
            dict lappend sram_clock_pins $port $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [llength [concat {*}[dict values $sram_clock_pins]]] SRAM clock pins set aside"

# clock trees
# Clusters of 8 keep the kit's fanout limit, which binds clock nets too. The trunk rule is given
# below to the nets that the trunk is made of, so the tree builder applies none of its own.
set cluster_size 8
set max_skew 0.15
clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew -apply_ndr none
set ::clock_tree_built 1

# A clock of ten registers or fewer can be left without a tree: every net from a port or a clock
# gate straight to register clock pins gets a buffer.
set small_clock_buffers 0
foreach port $clock_ports {
    foreach net [clock_network $port] {
        set sinks [clock_sinks $net]
        if {[llength $sinks] == 0 || [llength $sinks] < [load_count $net]} continue
        set driven_by_tree 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} { set driven_by_tree 1 }
        }
        if {$driven_by_tree} continue
        incr small_clock_buffers
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
            -buffer_name ${port}_leaf_$small_clock_buffers -net_name ${port}_leaf_$small_clock_buffers
    }
}
puts "cts: $small_clock_buffers buffers for clock nets that the tree builder left alone"

# The builder keeps clusters of 8 at the leaves but not above them: a small tree can hang all its leaf
# buffers on the port. Such a net is split into groups of at most 8 loads, by position, each behind a
# buffer at the group's centre, before the trees are balanced.
set split_cell sg13g2_buf_8
set split_buffers 0
foreach port $clock_ports {
    foreach net [clock_network $port] {
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            list $x $y $iterm
        }]
        if {[llength $loads] <= $cluster_size} continue
        set groups [expr {int(ceil(double([llength $loads]) / $cluster_size))}]
        set size [expr {int(ceil(double([llength $loads]) / $groups))}]
        set loads [lsort -integer -index 0 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]) / $dbu}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
            incr split_buffers
            insert_buffer -buffer_cell $split_cell -load_pins [get_pins [lmap load $group {pin_name [lindex $load 2]}]] \
                -location [list $x $y] -buffer_name ${port}_split_$split_buffers -net_name ${port}_split_$split_buffers
        }
    }
}
puts "cts: $split_buffers buffers split clock nets of more than $cluster_size loads"
estimate_parasitics -placement

# Grows a chain of delay buffers from a net towards its loads while each buffer brings a measure
# (a script) nearer its goal. The buffers stand delay_pitch apart, north of the origin, so that the
# nets between them are long enough to be routed as trunk. Returns the count kept and the measure.
set delay_pitch 20.0
proc grow_delay_chain {net cell name origin measure goal} {
    lassign $origin x y
    set value [uplevel #0 $measure]
    set count 0
    while {$count < 40} {
        begin_trial
        set buffer [insert_buffer -buffer_cell $cell -net [$net getName] \
            -location [list $x [expr {$y + ($count + 1) * $::delay_pitch}]] \
            -buffer_name ${name}_[expr {$count + 1}] -net_name ${name}_[expr {$count + 1}]]
        estimate_parasitics -placement
        set next [uplevel #0 $measure]
        if {abs($next - $goal) >= abs($value - $goal)} {
            end_trial -undo
            break
        }
        end_trial -keep
        incr count
        set value $next
        set net [output_net [sta::sta_to_db_inst $buffer]]
    }
    return [list $count $value]
}

# SRAM clock tree
# The SRAM clock pins get a tree of their own, whose root buffer stands beside the clock port. Delay
# buffers then set the mean SRAM arrival sram_clock_lead ahead of the mean register arrival at the slow
# corner: behind the SRAM root, or with sram_lead_delay "registers" ahead of the register tree, for a
# lead that the SRAM tree alone cannot give.
set sram_clock_cell sg13g2_buf_8
set sram_delay_cell sg13g2_buf_2
# Lead of the SRAM pins on the registers of their clock at the slow corner
proc sram_lead {port pins} {
    return [expr {[mean_clock_arrival $port slow] - [mean_arrival $pins slow]}]
}

# Delay buffers between the port and the register tree, east of the SRAM root, until the lead is
# sram_clock_lead. The first buffer takes every load of the port net but the SRAM root.
proc delay_register_tree {port sram_net pins cell origin} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$port_net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq $sram_net} continue
        if {[output_net [$iterm getInst]] eq $sram_net} continue
        pin_name $iterm
    }]
    lassign $origin x y
    set x [expr {$x + $::delay_pitch}]
    set lead [sram_lead $port $pins]
    if {$lead >= $::sram_clock_lead} {
        return [list 0 [mean_arrival $pins slow]]
    }
    set first [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location [list $x $y] \
        -buffer_name ${port}_register_delay_0 -net_name ${port}_register_delay_0]
    estimate_parasitics -placement
    lassign [grow_delay_chain [output_net [sta::sta_to_db_inst $first]] $cell ${port}_register_delay [list $x $y] \
        [list sram_lead $port $pins] $::sram_clock_lead] count lead
    return [list [expr {$count + 1}] [mean_arrival $pins slow]]
}

dict for {port pins} $sram_clock_pins {
    set port_net [[$block findBTerm $port] getNet]
    set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
    set root_y [expr {[$port_box yMax] / double($dbu) + 10.0}]
    foreach iterm $pins { $iterm connect $port_net }
    set root [insert_buffer -buffer_cell $sram_clock_cell -load_pins [get_pins [lmap iterm $pins {pin_name $iterm}]] \
        -location [list $root_x $root_y] -buffer_name ${port}_sram_root -net_name ${port}_sram]
    set sram_net [output_net [sta::sta_to_db_inst $root]]
    clock_tree_synthesis -clk_nets [$sram_net getName] -sink_clustering_size $cluster_size -apply_ndr none
    estimate_parasitics -placement

    set register_mean [mean_clock_arrival $port slow]
    if {$sram_lead_delay eq "registers"} {
        lassign [delay_register_tree $port $sram_net $pins $sram_delay_cell [list $root_x $root_y]] delay_buffers sram_mean
    } else {
        set target [expr {$register_mean - $sram_clock_lead}]
        lassign [grow_delay_chain $sram_net $sram_delay_cell ${port}_sram_delay [list $root_x $root_y] \
            [list mean_arrival $pins slow] $target] delay_buffers sram_mean
    }
    set register_mean [mean_clock_arrival $port slow]
    puts [format "cts: %d SRAM clock pins of %s at %.3f ns with %d delay buffers, %.3f ns ahead of the registers' mean %.3f ns (slow)" \
        [llength $pins] $port $sram_mean $delay_buffers [expr {$register_mean - $sram_mean}] $register_mean]
}

# Trees balanced at their crossing registers
# cfg_clk has a far smaller tree than clk. The earlier tree gets buffers at its root until the mean
# latency of its registers that exchange data with the other clock matches the other side's,
# without the source latency of the constraints.
proc crossing_clock_pins {from to} {
    set block [ord::get_db_block]
    set pins {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max \
        -group_path_count 100000 -endpoint_path_count 1] {
        foreach {pin side} [list [$path startpoint] $from [$path endpoint] $to] {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set inst [$block findInst [get_full_name $cell]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isClocked] && [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                    if {![dict exists $pins $side] || $iterm ni [dict get $pins $side]} { dict lappend pins $side $iterm }
                }
            }
        }
    }
    return $pins
}

proc crossing_lag {pins scene} {
    set latency {}
    dict for {clock iterms} $pins {
        set source [clock_arrival [get_ports $clock] $scene]
        dict set latency $clock [expr {[mean_arrival $iterms $scene] - $source}]
    }
    return $latency
}

set balance_cell sg13g2_buf_2
set crossing [crossing_clock_pins cfg_clk clk]
dict for {clock iterms} [crossing_clock_pins clk cfg_clk] {
    foreach iterm $iterms {
        if {![dict exists $crossing $clock] || $iterm ni [dict get $crossing $clock]} { dict lappend crossing $clock $iterm }
    }
}
dict for {clock iterms} $crossing {
    puts "cts: [llength $iterms] $clock registers exchange data with the other clock"
}
proc clock_lag {crossing scene} {
    set latency [crossing_lag $crossing $scene]
    return [expr {[dict get $latency clk] - [dict get $latency cfg_clk]}]
}
set latency [crossing_lag $crossing slow]
puts [format "cts: crossing registers, clk %.3f ns and cfg_clk %.3f ns of tree latency at the slow corner" \
    [dict get $latency clk] [dict get $latency cfg_clk]]
set lag [clock_lag $crossing slow]
set early [expr {$lag > 0 ? "cfg_clk" : "clk"}]
set early_port [$block findBTerm $early]
set port_box [[lindex [$early_port getBPins] 0] getBBox]
set origin [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] [expr {[$port_box yMax] / double($dbu)}]]
lassign [grow_delay_chain [$early_port getNet] $balance_cell ${early}_balance $origin \
    [list clock_lag $crossing slow] 0.0] balance_buffers lag
set fast_latency [crossing_lag $crossing fast]
puts [format "cts: %d buffers at the root of %s balance the crossing registers to %+.3f ns (slow) and %+.3f ns (fast)" \
    $balance_buffers $early $lag [expr {[dict get $fast_latency clk] - [dict get $fast_latency cfg_clk]}]]

# clock trunk: every clock net from the root to the last buffer level, on Metal4 and Metal5 at double spacing
set trunk_nets 0
set leaf_nets 0
foreach port $clock_ports {
    foreach net [clock_network $port] {
        if {[llength [clock_sinks $net]] > 0} {
            incr leaf_nets
            continue
        }
        assign_ndr -ndr $trunk_rule -net [$net getName]
        set_net_routing -layers [join $trunk_layers -] [get_nets [$net getName]]
        incr trunk_nets
    }
}
puts "cts: $trunk_nets trunk nets with rule $trunk_rule on [join $trunk_layers -], $leaf_nets leaf nets"

# Port budgets now count from the mean register arrival of the built tree.
read_modes
estimate_parasitics -placement

report_stage_timing cts "after the tree"
report_clock_skew -digits 3

# repair in both modes at both corners
# Hold gets 0.1 ns in hand, which the SRAM data inputs need at the slow corner.
set hold_margin 0.1
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing cts "after repair"

# reports
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    report_checks -scene $scene -path_delay max -group_path_count 5 -format end > $reports/setup_$scene.rpt
    report_checks -scene $scene -path_delay min -group_path_count 5 -format end > $reports/hold_$scene.rpt
}
report_checks -path_delay max -group_path_count 3 > $reports/paths.rpt
report_clock_skew -digits 3 > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
puts "cts: [llength [$block getInsts]] instances"

write_stage $::env(FLOW_OUT)
