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

# The detailed router keeps the trunk rule's double spacing to other routed nets, but only the layer's own
# spacing to supply metal, and the rail stacks' Metal4 jogs lie in the trunks' way. While the router runs,
# supply metal on a trunk layer inside a trunk net's guides is blocked one spacing wider. Returns the
# obstructions, which the caller removes after routing.
proc block_supply_beside_trunks {} {
    global trunk_rule trunk_layers trunk_spacing_factor trunk_guides bucket_size
    set block [ord::get_db_block]
    set bucket_size [expr {round(10.0 * [$block getDefUnits])}]
    set trunk_guides {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne $trunk_rule} continue
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {$layer ni $trunk_layers} continue
            set box [$guide getBox]
            for {set bx [expr {[$box xMin] / $bucket_size}]} {$bx <= [$box xMax] / $bucket_size} {incr bx} {
                for {set by [expr {[$box yMin] / $bucket_size}]} {$by <= [$box yMax] / $bucket_size} {incr by} {
                    dict lappend trunk_guides "$layer $bx $by" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set keepouts {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {[$layer getName] ni $trunk_layers} continue
                set grow [$layer getSpacing]
                set reach [expr {$trunk_spacing_factor * $grow}]
                if {![in_trunk_guide [$layer getName] [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]} continue
                lappend keepouts [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $grow}] \
                    [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
            }
        }
    }
    return $keepouts
}

proc in_trunk_guide {layer x0 y0 x1 y1} {
    global trunk_guides bucket_size
    for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
        for {set by [expr {$y0 / $bucket_size}]} {$by <= $y1 / $bucket_size} {incr by} {
            if {![dict exists $trunk_guides "$layer $bx $by"]} continue
            foreach box [dict get $trunk_guides "$layer $bx $by"] {
                lassign $box gx0 gy0 gx1 gy1
                if {$x0 < $gx1 && $x1 > $gx0 && $y0 < $gy1 && $y1 > $gy0} { return 1 }
            }
        }
    }
    return 0
}
