# Scan-inserted netlist of the finished rawang_rpc for chip integration
# Reads FLOW_IN (final .odb) and writes FLOW_OUT.
read_db $::env(FLOW_IN)

# Fill and decap cells (class CORE SPACER) have no logic and are left out. Antenna diodes stay, because they
# load their nets and the SPEF of each corner names their pins.
set spacers {}
set kept [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        switch [$master getType] {
            CORE_SPACER { lappend spacers [$master getName] }
            CORE_ANTENNACELL - CORE_WELLTAP { dict set kept [$master getName] 0 }
        }
    }
}
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $spacers} { incr removed }
    if {[dict exists $kept $name]} { dict incr kept $name }
}
write_verilog -remove_cells [lsort $spacers] $::env(FLOW_OUT)

set kept_text [lmap {name count} [lsort -stride 2 $kept] {expr {$count ? "$count $name" : [continue]}}]
puts "handoff_netlist: $removed fill and decap cells left out, kept [expr {[llength $kept_text] ? [join $kept_text {, }] : {no physical-only cells}}]"
