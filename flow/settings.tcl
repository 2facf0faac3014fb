# Layout settings of rawang_rpc, by stage

# setup
set design_top rawang_rpc
set thread_count 4
set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tile_master RM_IHPSG13_1P_512x32_c2_bm_bist
set coef_master RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_masters [list $tile_master $coef_master]
set cell_libs {
    slow sg13g2_stdcell_slow_1p08V_125C
    fast sg13g2_stdcell_fast_1p32V_m40C
}
set macro_lib_corners {
    slow slow_1p08V_125C
    fast fast_1p32V_m55C
}
set site_name CoreSite
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# floorplan: outline and keep-out
# With no outline area the outline is sized from the utilization, else it is the largest 3:2 outline on
# the row and site grids within that area. A die size, in um on those grids, wins over both.
set core_utilization 0.52
set outline_aspect 1.5
set outline_area {}
# The die is the one that 52% gave release 1.1's first cells, and it stays fixed for chip integration.
set die_size {1826.40 1220.94}
set core_margin_x 7.68
set core_margin_y 7.56
set keepout_width_fraction 0.15
set keepout_height_fraction 0.20

# floorplan: macros
set tile_pattern {u_tile_(\d)_(\d)}
set coef_pattern {u_coef_(\d)}
set north_pairs {0 1 2}
set corner_pair 3
set upper_slot 0
# centre of the south edge, or flush with the east edge of the core
set coef_stack_place centre
# Channels run between pin edges and are rounded up to whole rows.
set pair_channel 80.0
set lane_channel 250.0
set slot_min 40.0
# a pair below the keep-out east of the north row, and the width of core left east of it
set east_pair {}
set east_strip 150.0
# a fixed slot width, or the room west of the keep-out shared
set slot_width {}
# shares of the slots by weight from west to east, or equal shares
set slot_weights {}
# highest cell density in the slots, in percent, or none
set slot_max_density {}
# depth of the soft blockage in the middle band below each slot, or none
set slot_mouth_depth {}
set coef_clearance 40.0
set macro_halo 10.0
set mouth_depth 20.0
# soft blockages over the neck between pair 3 and the coefficient stack, and around the stack's ends
set neck_blockages 1
# soft blockages outside the channel mouths of pair 3 and of the lane channel
set outer_mouths 0
# size of the soft blockages beside and above the west end of the upper coefficient macro, or none
set stack_corner_blockage {}
# Alleys between the core edge and the macros that would stand on it (pairs 0 and 3 on the west, an east
# stack on the east) give closed channel ends a way out; pins keep clear of them.
set west_alley 0.0
set east_alley 0.0
# Seven rows along each pin edge hold a pair's tile logic (about 9,000 um2) at 45%.
set pin_band_rows 7

# floorplan: pins
set pin_groups {
    west       {pt_* tl_*}
    east       {rs_*}
    south_east {clk cfg_clk rst_n cfg_rst_n cfg_* scan_*}
}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_min_pitch 1.0
set pin_max_pitch 2.52
set pin_macro_clearance 10.0

# tracks: x pitch on vertical layers, y pitch on horizontal ones
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# routing layers
set signal_layers {Metal2 Metal5}
set grid_layers {Metal5 TopMetal1}
set rail_layer Metal1
set rail_width 0.44

# power grid
set power_net VDD
set ground_net VSS
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set macro_strap_width 1.0
set macro_strap_periods 8
set rail_jog_layer Metal4

# clock tree
# mean SRAM clock arrival ahead of the mean register arrival at the slow corner, in ns, and where its
# delay buffers stand: behind the SRAM tree's root (sram) or ahead of the register tree (registers)
set sram_clock_lead 0.6
set sram_lead_delay sram

# manufacturability rules
set padding_min_signal_pins 5
set padding_sites 1
set reserved_layers {Metal4 Metal5}
# Tracks reserved_phase, reserved_phase + reserved_period and so on, counted from the die origin
set reserved_period 4
set reserved_phase 2
set trunk_rule clock_trunk
set trunk_spacing_factor 2
set trunk_layers {Metal4 Metal5}

# placement
set place_density 0.62
# Registers behind a clock gate share a net of a few dozen pins, which global placement pulls together like
# any signal net, while it leaves the free clock's large net out. Where this is set, the gated clock pins
# are held out of both global placements and each gate then stands at the centre of its registers.
set place_hold_gated_clocks 0

# repair on the routed database, in stages that run it, as percent of the limits kept in hand
set route_repair_slew_margin 20
set route_repair_cap_margin 20
set place_timing_driven 1

# scan
set scan_chain_count 8
set scan_chain_spread 0.02
set scan_swap_script scan_swap.tcl
set scan_stitch_script scan_stitch.tcl

# A derivative's settings file in flow/variants/ overrides these.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source [file join [file dirname [file normalize [info script]]] variants $::env(FLOW_VARIANT).tcl]
}
