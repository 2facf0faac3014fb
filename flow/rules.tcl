# Manufacturability rules of the program, applied on top of the kit
# Sourced by every stage from placement on, after the database is read.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# one site of padding beside every cell with five or more signal pins
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} continue
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
        }
        if {$signal_pins >= $padding_min_signal_pins} { lappend padded_masters [$master getName] }
    }
}
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
puts "rules: padding of $padding_sites site on [llength $padded_masters] masters"

# Every reserved_period-th track of Metal4 and Metal5 is left to the chip's buses. The blockage
# runs over the whole die and is as wide as the layer's least wire.
if {[odb::dbIntProperty_find $block reserved_tracks] eq "NULL"} {
    set die [$block getDieArea]
    set count 0
    foreach layer_name $reserved_layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set half_width [expr {[$layer getWidth] / 2}]
        if {[$layer getDirection] eq "VERTICAL"} {
            set step [expr {round($track_pitch_x * $dbu)}]
            set low [$die xMin]
            set high [$die xMax]
        } else {
            set step [expr {round($track_pitch_y * $dbu)}]
            set low [$die yMin]
            set high [$die yMax]
        }
        set first [expr {$reserved_phase * $step}]
        for {set centre $first} {$centre <= $high} {incr centre [expr {$reserved_period * $step}]} {
            if {$centre < $low} continue
            if {[$layer getDirection] eq "VERTICAL"} {
                odb::dbObstruction_create $block $layer [expr {$centre - $half_width}] [$die yMin] \
                    [expr {$centre + $half_width}] [$die yMax]
            } else {
                odb::dbObstruction_create $block $layer [$die xMin] [expr {$centre - $half_width}] \
                    [$die xMax] [expr {$centre + $half_width}]
            }
            incr count
        }
    }
    odb::dbIntProperty_create $block reserved_tracks $count
    puts "rules: $count reserved tracks blocked on $reserved_layers"
}

# Clock trunk rule at double spacing for the clock tree, and its layers
if {[$block findNonDefaultRule $trunk_rule] eq "NULL"} {
    set spacing {}
    foreach layer_name $trunk_layers {
        lappend spacing $layer_name *$trunk_spacing_factor
    }
    create_ndr -name $trunk_rule -width *1 -spacing $spacing
}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
