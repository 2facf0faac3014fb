# Placed design: fixed and legal macros, connected supplies
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
read_db $::env(FLOW_IN)
set block [ord::get_db_block]

# macros
set loose {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        lappend loose [$inst getName]
    }
}
if {[llength $loose]} {
    error "[llength $loose] macros are not fixed: [lrange $loose 0 9]"
}
check_placement -verbose -report_file_name $::env(FLOW_REPORTS)/placement.rpt

# supplies
check_power_grid -net $power_net -error_file $::env(FLOW_REPORTS)/$power_net.rpt
check_power_grid -net $ground_net -error_file $::env(FLOW_REPORTS)/$ground_net.rpt
