# Timing model of rawang_rpc in a small top, against the block's own port timing at the same corner
# Reads MODEL_LIB, MODEL_CORNER, FLOW_SDC, BLOCK_FIGURES and WORK (a scratch folder); exits 1 on a mismatch.
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]
source [file join $script_dir view_corners.tcl]
source [file join $script_dir port_timing.tcl]
set corner $::env(MODEL_CORNER)
set tolerance 0.020
set work $::env(WORK)
file mkdir $work

# the corner's standard cells for the drivers that the constraints name, and the model
read_liberty [lindex [view_libraries $corner] 0]
read_liberty $::env(MODEL_LIB)
set cells [get_lib_cells */rawang_rpc]
if {[llength $cells] != 1} {
    puts "check_model: $::env(MODEL_LIB) holds no single cell rawang_rpc"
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
set top [file join $work model_top_$corner.v]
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
set model_figures [port_timing]
set block_figures [read_port_timing $::env(BLOCK_FIGURES)]

# comparison, figure by figure
set report [open [file join $work compare_$corner.txt] w]
puts $report [format "%-20s %-6s %-8s %9s %9s %9s" port check clock block model difference]
set compared 0
set bounded 0
set faults {}
set largest 0.0
set largest_key {}
foreach key [lsort -unique [concat [dict keys $block_figures] [dict keys $model_figures]]] {
    lassign [expr {[dict exists $block_figures $key] ? [dict get $block_figures $key] : {{} 0}}] block block_bounded
    lassign [expr {[dict exists $model_figures $key] ? [dict get $model_figures $key] : {{} 0}}] model model_bounded
    if {$block_bounded || $model_bounded} {
        incr bounded
        puts $report [format "%-20s %-6s %-8s %9s %9s %9s" {*}$key $block $model "bounded"]
        continue
    }
    if {$block eq "" || $model eq ""} {
        set where [expr {$block eq "" ? "model only" : "block only"}]
        lappend faults [format "%-20s %-6s %-8s %s" {*}$key $where]
        puts $report [format "%-20s %-6s %-8s %9s %9s %9s" {*}$key $block $model $where]
        continue
    }
    incr compared
    set difference [expr {$model - $block}]
    puts $report [format "%-20s %-6s %-8s %9.4f %9.4f %9.4f" {*}$key $block $model $difference]
    if {abs($difference) > abs($largest)} {
        set largest $difference
        set largest_key $key
    }
    if {abs($difference) > $tolerance} {
        lappend faults [format "%-20s %-6s %-8s block %.4f model %.4f difference %+.4f ns" {*}$key $block $model $difference]
    }
}
close $report

foreach fault $faults {
    puts "check_model: FAIL $fault"
}
puts [format "check_model: %s corner, %d figures compared, largest difference %+.4f ns (%s), %d bounded by a path delay and not compared" \
    $corner $compared $largest $largest_key $bounded]
if {$compared == 0} {
    puts "check_model: FAIL no figure could be compared"
    exit 1
}
if {[llength $faults]} {
    puts "check_model: FAIL [llength $faults] figures differ by more than $tolerance ns or stand on one side only"
    exit 1
}
puts "check_model: PASS $corner model within $tolerance ns of the block"
