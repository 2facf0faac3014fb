# Rawang-RPC scan shift mode

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]

# cfg_clk still passes the divider's flop outside the block, so its edges trail those of clk by 0 to 0.6 ns.
# We put it in the middle of that window and widen the uncertainty between the two clocks by the other 0.3 ns.
# A window of source latency would also count against paths inside cfg_clk, whose edges all come from one divider.
set_clock_latency -source 0.3 [get_clocks cfg_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_uncertainty -setup 0.55 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 0.55 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks cfg_clk] -to [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift holds every clock gate open and bypasses the reset synchronizers, so the chains see both resets directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# core ports, scan and reset on clk
set core [at_mean_arrival clk]

set core_inputs [get_ports {rst_n pt_tvalid pt_tdata[*] pt_tlast tl_tvalid tl_tdata[*] tl_tlast rs_tready scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs

set core_outputs [get_ports {pt_tready tl_tready rs_tvalid rs_tdata[*] rs_tuser[*] scan_out[*]}]
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# configuration on cfg_clk
set lite [at_mean_arrival cfg_clk]

set lite_inputs [get_ports {cfg_rst_n cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready}]
set_input_delay {*}$lite -max 16.0 $lite_inputs
set_input_delay {*}$lite -min 0.0 $lite_inputs

set lite_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid cfg_rdata[*] cfg_rresp[*]}]
set_output_delay {*}$lite -max 16.0 $lite_outputs
set_output_delay {*}$lite -min 0.0 $lite_outputs
