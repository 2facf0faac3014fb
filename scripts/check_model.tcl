# Timing model of rawang_rpc in a small top, against the block's own port timing at the same corner and mode
# Reads MODEL_LIB, MODEL_VIEW (such as slow or shift_fast), MODEL_CORNER, MODEL_MODE (func or shift), FLOW_SDC,
# BLOCK_FIGURES and WORK (a scratch folder); exits 1 on a mismatch.
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]
source [file join $script_dir view_corners.tcl]
source [file join $script_dir port_timing.tcl]
set corner $::env(MODEL_CORNER)
set view_name $::env(MODEL_VIEW)
set mode $::env(MODEL_MODE)
set tolerance 0.020

# Mode pins that the constraints hold by case analysis, so that the mode's view has no arc for them
set held_pins {
    func {scan_en scan_mode}
    shift {scan_mode}
}
# Inputs that nothing reads, in either mode: registers are word-aligned, so address bits 1:0 are ignored, and no
# register field uses write-data bits 31:30.
set unread_pins {cfg_awaddr[0] cfg_awaddr[1] cfg_araddr[0] cfg_araddr[1] cfg_wdata[30] cfg_wdata[31]}
if {![dict exists $held_pins $mode]} {
    puts "check_model: FAIL $view_name: no mode $mode, only [dict keys $held_pins]"
    exit 1
}
set work $::env(WORK)
file mkdir $work

# the corner's standard cells for the drivers that the constraints name, and the model
read_liberty [lindex [view_libraries $corner] 0]
read_liberty $::env(MODEL_LIB)
set cells [get_lib_cells */rawang_rpc]
if {[llength $cells] != 1} {
    puts "check_model: FAIL $view_name: $::env(MODEL_LIB) holds no single cell rawang_rpc"
    exit 1
}
set cell [lindex $cells 0]

# A top with the block's ports, each wired straight to the model's pin of the same name
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    set name [$port name]
    set range ""
    if {[$port is_bus]} {
        regexp {\[\d+:\d+\]$} [$port bus_name] range
        append range " "
    }
    lappend names $name
    lappend declarations "  [sta::liberty_port_direction $port] $range$name;"
    lappend connections "    .$name\($name\)"
}
$ports finish
set top [file join $work model_top_$view_name.v]
set file [open $top w]
puts $file "module model_top ([join $names {, }]);"
puts $file [join $declarations "\n"]
puts $file "  rawang_rpc u_block ("
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file
read_verilog $top
link_design model_top

# The chip applies the block's constraints, derates included, to the model's cell as to any other. The view's
# setup and hold tables already hold the block's derates and its delay tables none, and the cell derates of
# the constraints leave checks alone, so each is derated once.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set model_figures [port_timing u_block]
set block_figures [read_port_timing $::env(BLOCK_FIGURES)]

# comparison, figure by figure, bounded ones too
set report [open [file join $work compare_$view_name.txt] w]
puts $report [format "%-20s %-6s %-8s %9s %9s %9s" port check clock block model difference]
set compared 0
set bounded 0
set faults {}
set largest 0.0
set largest_key {}
foreach key [lsort -unique [concat [dict keys $block_figures] [dict keys $model_figures]]] {
    lassign [expr {[dict exists $block_figures $key] ? [dict get $block_figures $key] : {{} 0}}] block block_bounded
    lassign [expr {[dict exists $model_figures $key] ? [dict get $model_figures $key] : {{} 0}}] model model_bounded
    if {$block eq "" || $model eq ""} {
        set where [expr {$block eq "" ? "model only" : "block only"}]
        lappend faults [format "%-20s %-6s %-8s %s" {*}$key $where]
        puts $report [format "%-20s %-6s %-8s %9s %9s %9s" {*}$key $block $model $where]
        continue
    }
    if {$block_bounded != $model_bounded} {
        lappend faults [format "%-20s %-6s %-8s bounded by a path delay in the %s only" {*}$key [expr {$block_bounded ? "block" : "model"}]]
    }
    incr compared
    incr bounded $block_bounded
    set difference [expr {$model - $block}]
    puts $report [format "%-20s %-6s %-8s %9.4f %9.4f %9.4f%s" {*}$key $block $model $difference [expr {$block_bounded ? " bounded" : ""}]]
    if {abs($difference) > abs($largest)} {
        set largest $difference
        set largest_key $key
    }
    if {abs($difference) > $tolerance} {
        lappend faults [format "%-20s %-6s %-8s block %.4f model %.4f difference %+.4f ns" {*}$key $block $model $difference]
    }
}
close $report

# Every pin of the view has a figure, except the clocks and the mode pins held by case analysis.
set timed [lsort -unique [lmap key [dict keys $model_figures] { lindex $key 0 }]]
set clock_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_pins [get_full_name $source]
    }
}
set block_timed [lsort -unique [lmap key [dict keys $block_figures] { lindex $key 0 }]]
foreach port [concat [all_inputs] [all_outputs]] {
    set pin [get_full_name $port]
    if {$pin in $clock_pins} continue
    set exempt [expr {$pin in [dict get $held_pins $mode] || $pin in $unread_pins}]
    if {$exempt && ($pin in $timed || $pin in $block_timed)} {
        lappend faults [format "%-20s listed as held or unread, but timed" $pin]
    } elseif {!$exempt && $pin ni $timed} {
        lappend faults [format "%-20s neither an arc nor a bound" $pin]
    }
}

foreach fault $faults {
    puts "check_model: FAIL $view_name: $fault"
}
puts [format "check_model: %s view (%s, %s corner), %d figures compared (%d bounded by a path delay), largest difference %+.4f ns (%s)" \
    $view_name $mode $corner $compared $bounded $largest [join $largest_key " "]]
if {$compared == 0} {
    puts "check_model: FAIL $view_name: no figure could be compared"
    exit 1
}
if {[llength $faults]} {
    puts "check_model: FAIL $view_name: [llength $faults] figures differ by more than $tolerance ns, stand on one side only or are missing"
    exit 1
}
puts "check_model: PASS $view_name view within $tolerance ns of the block, every pin timed but [join [dict get $held_pins $mode] { and }] (held by case analysis) and [llength $unread_pins] unread inputs"
