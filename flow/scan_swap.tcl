# Scan flop swap: every flip-flop becomes its scan twin, with its scan enable on scan_en

# Function of a library cell as its pins and timing arcs, scan pins left out
proc scan_cell_signature {cell} {
    set skipped {}
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set direction [sta::liberty_port_direction $port]
        if {$direction eq "internal" || [$port is_pwr_gnd]} continue
        if {[$port scan_signal_type] in {test_scan_in test_scan_enable}} {
            lappend skipped [$port bus_name]
            continue
        }
        lappend ports [list [$port bus_name] $direction [$port function]]
    }
    $iterator finish
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [[$arc_set from] bus_name]
        set to [[$arc_set to] bus_name]
        if {$from in $skipped || $to in $skipped} continue
        lappend arcs [list $from $to [$arc_set role]]
    }
    return [list [lsort $ports] [lsort -unique $arcs]]
}

# flip-flops and scan flip-flops among the standard cells
set db [ord::get_db]
set block [ord::get_db_block]
set scan_flop_cells [dict create]
set scan_twin_cells [dict create]
set scan_enable_pin [dict create]
foreach cell [get_lib_cells *] {
    set name [$cell name]
    if {[dict exists $scan_flop_cells $name] || [dict exists $scan_twin_cells $name]} continue
    set master [$db findMaster $name]
    if {$master eq "NULL" || [$master getType] ne "CORE"} continue
    set scan_types {}
    set port_names {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        lappend scan_types [$port scan_signal_type]
        lappend port_names [$port bus_name]
    }
    $iterator finish
    set roles [lmap arc_set [$cell timing_arc_sets] {$arc_set role}]
    if {"test_scan_in" in $scan_types && "test_scan_enable" in $scan_types} {
        dict set scan_twin_cells $name [scan_cell_signature $cell]
        dict set scan_enable_pin $name [lindex $port_names [lsearch -exact $scan_types test_scan_enable]]
    } elseif {"Reg Clk to Q" in $roles} {
        dict set scan_flop_cells $name [scan_cell_signature $cell]
    }
}

# Each flop gets the twin of the same function and drive strength, else the smallest twin.
set scan_twin_of [dict create]
dict for {name signature} $scan_flop_cells {
    set best ""
    set best_area 0
    set drive [lindex [regexp -inline {_\d+$} $name] 0]
    dict for {twin twin_signature} $scan_twin_cells {
        if {$twin_signature ne $signature} continue
        set master [$db findMaster $twin]
        if {$master eq "NULL"} continue
        set area [expr {[$master getWidth] * [$master getHeight]}]
        if {$drive ne "" && [string match *$drive $twin]} { set area 0 }
        if {$best eq "" || $area < $best_area} {
            set best $twin
            set best_area $area
        }
    }
    if {$best ne ""} {
        dict set scan_twin_of $name $best
    }
}

# scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "scan swap: no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable_net
}

# The kit's scan flops have two more pins, which swapMaster refuses, so each flop is made again under its own name
# with its connections. The scan data input stays open until the chains are stitched.
set scan_swapped [dict create]
set scan_missing {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_flop_cells $master_name]} continue
    if {![dict exists $scan_twin_of $master_name]} {
        lappend scan_missing "[$inst getName] ($master_name)"
        continue
    }
    set twin [$db findMaster [dict get $scan_twin_of $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm [dict get $scan_enable_pin [$twin getName]]] connect $scan_enable_net
    $inst setOrient $orient
    $inst setLocation {*}$location
    if {$status ne "NONE"} {
        $inst setPlacementStatus $status
    }
    $inst setDoNotTouch $dont_touch
    dict incr scan_swapped "$master_name -> [$twin getName]"
}
if {[llength $scan_missing] > 0} {
    error "scan swap: [llength $scan_missing] flops have no scan twin, such as [lrange $scan_missing 0 4]"
}

set scan_total 0
dict for {pair count} $scan_swapped {
    puts "scan swap: $count $pair"
    incr scan_total $count
}
puts "scan swap: scan_en drives [llength [$scan_enable_net getITerms]] pins, $scan_total flops swapped"
