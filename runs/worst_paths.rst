Worst paths of the closed layout
================================

The ten worst setup endpoints in func at the slow corner and the ten worst hold
endpoints at the fast corner in both modes, on the layout of run full3 (commit
``d19b304``), from ``make worst-paths``. Each corner is timed in a session of its own
from the routed database with extracted parasitics, capacitance raised by 12% at the
slow corner and lowered by 12% at the fast one, and the constraints' 5% derates. The
router's extractor and timer read the worst setup slack 57 ps below sign-off's
(+0.885 against +0.942 ns) and the worst hold 18 ps below it (+0.061 against +0.079 ns),
so the order of the paths is the figure to read here, and sign-off's slack the one to
quote. The kind of each path comes from the instance names of its ends.

Setup, func, slow corner
------------------------

::

    setup, func mode, slow corner: worst 0.885 ns, ten worst endpoints
        slack  kind                                startpoint -> endpoint
        0.885  evaluator to monomials              u_evaluator.term_q[0]$_DFFE_PP0P_/Q -> u_evaluator.u_monomial_generator.square_product_q[29]$_DFF_P_/D
        0.906  evaluator to monomials              u_evaluator.term_q[0]$_DFFE_PP0P_/Q -> u_evaluator.u_monomial_generator.square_product_q[34]$_DFF_P_/D
        0.912  evaluator to monomials              u_evaluator.term_q[0]$_DFFE_PP0P_/Q -> u_evaluator.u_monomial_generator.square_product_q[31]$_DFF_P_/D
        0.938  evaluator to monomials              u_evaluator.term_q[2]$_DFFE_PP0P_/Q -> u_evaluator.u_monomial_generator.cube_product_q[23]$_DFF_P_/D
        0.943  monomials to lane                   u_evaluator.u_monomial_generator.monomial[0]$_DFF_P_/Q -> u_evaluator.g_lane[1].u_lane.product_q[32]$_DFF_P_/D
        0.947  monomials to lane                   u_evaluator.u_monomial_generator.monomial[0]$_DFF_P_/Q -> u_evaluator.g_lane[1].u_lane.product_q[28]$_DFF_P_/D
        0.961  evaluator to monomials              u_evaluator.term_q[0]$_DFFE_PP0P_/Q -> u_evaluator.u_monomial_generator.square_product_q[35]$_DFF_P_/D
        0.964  monomials to lane                   u_evaluator.u_monomial_generator.monomial[0]$_DFF_P_/Q -> u_evaluator.g_lane[1].u_lane.product_q[30]$_DFF_P_/D
        0.977  point input                         u_point_input.offset_recip[6]$_DFFE_PP_/Q -> u_point_input.scale_product[41]$_DFFE_PP_/D
        0.996  monomials to lane                   u_evaluator.u_monomial_generator.monomial[0]$_DFF_P_/Q -> u_evaluator.g_lane[1].u_lane.product_q[36]$_DFF_P_/D

The worst paths run from the evaluator's term registers through the 20 x 20 signed
multipliers of the monomial generator into its square and cube product registers, and
from the monomial register through a lane's 18 x 20 multiplier. Each is one multiplier
in one cycle: the worst has about thirty logic cells (NAND, OAI and XNOR stages of the
partial product tree and the final adder), with 6.72 ns of data path after a clock arrival of
1.63 ns. The next kind is the point input's scaling multiplier at +0.977 ns. No path
of the tile memories, the lookup, the dividers or the map is among the ten.

For a faster grade we would first split each of these multipliers over two pipeline
stages. The generator's and the lanes' results are used a fixed number of cycles
later, so an extra stage would shift the evaluator's schedule by one cycle without a
change at the ports, but the schedule was not reworked to show it. Synthesis for delay on
those modules alone, with a faster final adder, comes second. Neither was tried.

Hold, func, fast corner
-----------------------

::

    hold, func mode, fast corner: worst 0.061 ns, ten worst endpoints
        slack  kind                                startpoint -> endpoint
        0.061  crossing clk to cfg_clk             u_config_registers.access_error$_DFFE_PP_/Q -> u_config_slave.cfg_rresp[1]$_DFFE_PP0P_/D
        0.065  crossing clk to cfg_clk             u_config_registers.access_error$_DFFE_PP_/Q -> u_config_slave.cfg_bresp[1]$_DFFE_PP0P_/D
        0.085  macro input, from tile loader       u_tile_loader.write_data[1]$_DFF_P_/Q -> u_tile_memory.u_tile_1_0.u_macro/A_DIN[1]
        0.085  crossing clk to cfg_clk             u_config_registers.access_ack$_DFFE_PP0P_/Q -> u_config_slave.ack_sync[0]$_DFF_PP1_/D
        0.085  crossing clk to cfg_clk             u_config_registers.access_rdata[4]$_DFFE_PP_/Q -> u_config_slave.cfg_rdata[4]$_DFFE_PP0P_/D
        0.085  macro input, from tile loader       u_tile_loader.write_data[1]$_DFF_P_/Q -> u_tile_memory.u_tile_0_0.u_macro/A_DIN[1]
        0.091  macro input, from tile loader       u_tile_loader.write_data[12]$_DFF_P_/Q -> u_tile_memory.u_tile_0_0.u_macro/A_DIN[28]
        0.094  macro input, from tile loader       u_tile_loader.write_data[12]$_DFF_P_/Q -> u_tile_memory.u_tile_1_0.u_macro/A_DIN[28]
        0.094  output port, result output          u_result_output.entry_data[0][23]$_DFFE_PP_/Q -> rs_tdata[23]
        0.096  macro input, from tile loader       u_tile_loader.write_data[15]$_DFF_P_/Q -> u_tile_memory.u_tile_1_0.u_macro/A_DIN[31]

Hold, shift, fast corner
------------------------

::

    hold, shift mode, fast corner: worst 0.061 ns, ten worst endpoints
        slack  kind                                startpoint -> endpoint
        0.061  crossing clk to cfg_clk             u_config_registers.access_error$_DFFE_PP_/Q -> u_config_slave.cfg_rresp[1]$_DFFE_PP0P_/D
        0.065  crossing clk to cfg_clk             u_config_registers.access_error$_DFFE_PP_/Q -> u_config_slave.cfg_bresp[1]$_DFFE_PP0P_/D
        0.085  macro input, from tile loader       u_tile_loader.write_data[1]$_DFF_P_/Q -> u_tile_memory.u_tile_1_0.u_macro/A_DIN[1]
        0.085  crossing clk to cfg_clk             u_config_registers.access_rdata[4]$_DFFE_PP_/Q -> u_config_slave.cfg_rdata[4]$_DFFE_PP0P_/D
        0.085  crossing clk to cfg_clk             u_config_registers.access_ack$_DFFE_PP0P_/Q -> u_config_slave.ack_sync[0]$_DFF_PP1_/D
        0.085  macro input, from tile loader       u_tile_loader.write_data[1]$_DFF_P_/Q -> u_tile_memory.u_tile_0_0.u_macro/A_DIN[1]
        0.091  macro input, from tile loader       u_tile_loader.write_data[12]$_DFF_P_/Q -> u_tile_memory.u_tile_0_0.u_macro/A_DIN[28]
        0.094  macro input, from tile loader       u_tile_loader.write_data[12]$_DFF_P_/Q -> u_tile_memory.u_tile_1_0.u_macro/A_DIN[28]
        0.094  output port, result output          u_result_output.entry_data[0][23]$_DFFE_PP_/Q -> rs_tdata[23]
        0.096  macro input, from tile loader       u_tile_loader.write_data[15]$_DFF_P_/Q -> u_tile_memory.u_tile_1_0.u_macro/A_DIN[31]

Hold is closest where data crosses from ``clk`` to ``cfg_clk`` (the read data and
response of the configuration registers into the AXI4-Lite slave), because the two
trees are balanced at their crossing registers to within 0.05 ns and the data path is
a single wire. Next come the SRAM data inputs from the tile loader, which the flow
repairs with 0.1 ns of margin on the global routes. In shift the same endpoints lead,
since the scan links got their hold repair in the flow like any other path.
