# Boundary constraints against the block's own, as the timer resolves both on the routed netlist before the tree
# Reads FLOW_IN (.odb), FLOW_SDC (the block's constraints) and HANDOFF_SDC (their boundary form); exits 1 on a difference.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

proc fail {message} {
    puts "check_handoff_sdc: FAIL $message"
    exit 1
}

read_db $::env(FLOW_IN)
read_liberty $kit_dir/lib/[dict get $cell_libs slow].lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_[dict get $macro_lib_corners slow].lib
}

# Without the tree the sign-off procedures name no register pin, so both forms must resolve to the same constraints.
set ::clock_tree_built 0
read_sdc -mode block $::env(FLOW_SDC)
read_sdc -mode boundary $::env(HANDOFF_SDC)

set folder [file dirname $::env(HANDOFF_SDC)]
set resolved {}
foreach mode {block boundary} {
    set path [file join $folder [file rootname [file tail $::env(HANDOFF_SDC)]].$mode.resolved]
    write_sdc -mode $mode $path
    set channel [open $path]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*(#|$)}]
    close $channel
    file delete $path
    if {[llength [lsearch -all -regexp $lines {^create_clock }]] == 0} {
        fail "the $mode form of [file tail $::env(HANDOFF_SDC)] resolves to no clock"
    }
    dict set resolved $mode $lines
}

# every object of the boundary form is a port or a clock
set channel [open $::env(HANDOFF_SDC)]
set text [read $channel]
close $channel
foreach line [split $text \n] {
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {get_pins|get_cells|get_nets|-reference_pin|at_mean_arrival|^\s*source\s} $line]} {
        fail "$::env(HANDOFF_SDC) names an object inside the block or a sign-off procedure: $line"
    }
}

set block_lines [dict get $resolved block]
set boundary_lines [dict get $resolved boundary]
set missing [lmap line $block_lines {expr {$line in $boundary_lines ? [continue] : $line}}]
set extra [lmap line $boundary_lines {expr {$line in $block_lines ? [continue] : $line}}]
if {[llength $missing] > 0 || [llength $extra] > 0} {
    foreach line [lrange $missing 0 9] { puts "check_handoff_sdc: only in the block's form: $line" }
    foreach line [lrange $extra 0 9] { puts "check_handoff_sdc: only in the boundary form: $line" }
    fail "[llength $missing] constraints only in $::env(FLOW_SDC), [llength $extra] only in $::env(HANDOFF_SDC)"
}
puts "check_handoff_sdc: PASS, $::env(HANDOFF_SDC) resolves to the [llength $block_lines] constraint lines of $::env(FLOW_SDC)"
