# Synthesis at the slow corner; the Makefile passes its inputs in the SYNTH_* variables.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set sources $::env(SYNTH_RTL)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, standard cells first for the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# The technology LEF gives the wires, so that no wire-load model is taken.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# cells kept out of the netlist
# Clock gates come only from the RTL's wrappers, latches and scan flops only from the layout's scan step, and delay
# cells only from hold repair. The platform also bars sg13g2_dfrbp_2.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*}

# registers as written
# Registers keep their names and polarity, and equal or constant ones stay, so that equivalence and the sign-off's
# register comparison pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n cfg_rst_n}

# sources
# The lane count is a package parameter, which no override reaches, so another count is built from a copy of the package.
if {[info exists ::env(SYNTH_LANES)] && $::env(SYNTH_LANES) ne ""} {
    set copied {}
    foreach source $sources {
        if {[file tail $source] eq "rawang_pkg.sv"} {
            set channel [open $source]
            set text [read $channel]
            close $channel
            if {![regsub {(parameter\s+int\s+LANES\s*=\s*)\d+} $text "\\1$::env(SYNTH_LANES)" text]} {
                error "no LANES parameter in $source"
            }
            set source $out/rawang_pkg.sv
            set channel [open $source w]
            puts -nonewline $channel $text
            close $channel
        }
        lappend copied $source
    }
    set sources $copied
}
# defines of a grade, none for the releases
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -D $define
    }
}
read_slang -top $top {*}$defines {*}$sources

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those that the RTL holds always open.
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {![string match {*$_*} [get_full_name $cell]] && [get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages

# results
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 -format end > $out/paths.txt
report_checks -path_count 1 >> $out/paths.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt

# cell counts for the run record
set counts [dict create cells 0 buffers 0 ties 0 macros 0 area 0.0 macro_area 0.0]
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    }
    if {[string match sg13g2_tie* [get_property $cell ref_name]]} {
        dict incr counts ties
    }
}
set channel [open $out/summary.txt w]
dict for {name value} $counts {
    puts $channel [format "%s %.6g" $name $value]
}
puts $channel "worst_slack [worst_slack -max]"
close $channel
