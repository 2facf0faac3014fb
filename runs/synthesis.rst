Trial synthesis
===============

The first synthesis of the full RTL decides the lane count, which the plan sets to the value whose cell
count lies nearest 32,000, and it gives the standard-cell area from which the outline is derived at 52%
utilization. We synthesized the RTL once with the package's four lanes (``make synth``) and once with
two (``make synth LANES=2``), both at the slow corner (1.08 V, 125 C) with the functional constraints.
Wires were estimated from the technology LEF. Registers keep their names and polarity, so that the
equivalence and sign-off checks can pair them.

Results
-------

Cells are standard cells. The ten SRAM macros (738,737 um2) are counted apart, as is the scan that layout
adds later. The last row gives the area once every flop is replaced by its scan twin, which is what the
floorplan sizes the core for.

============================================  ============  ============
Figure                                        4 lanes       2 lanes
============================================  ============  ============
cells                                         49,380        45,233
cells without buffers                         46,637        42,287
buffers                                       2,743         2,946
registers                                     5,603         5,444
clock gates (from the RTL)                    14            12
standard-cell area (um2)                      680,954       638,256
standard-cell area with scan flops (um2)      762,776       717,930
============================================  ============  ============

Two lanes come nearest 32,000, but both counts lie far above it (by 54% and 41%), and the choice saves
only about 4,100 cells, less than a tenth of the design, for half the point rate. Each lane is about
2,000 cells, and most of the size sits in the datapath outside the lanes. A hierarchical run of the same
RTL with four lanes gave these shares:

=========================  =======
Unit                       cells
=========================  =======
``terrain_lookup``         10,138
``mac_lane`` (four)        7,944
``grid_map``               6,204
``ratio_divider`` (two)    5,625
``config_registers``       4,493
``monomial_generator``     3,748
``point_input``            3,579
``point_context``          2,787
``result_output``          2,516
the rest                   2,785
=========================  =======

At 52% utilization the four-lane netlist with scan flops needs 1.47 mm2 of free core beside the macros
and the keep-out, against the plan's 1.04 mm2 (0.54 mm2 of cells).

Timing
------

The netlists were timed at the slow corner with ideal clocks and no wire parasitics, with the functional
constraints (``make synth-timing``). Both meet the 8.333 ns clock. The ten worst endpoints of ``clk``
are the same in both, the capture registers behind the 512x32 macros, whose clock-to-output is 6.70 ns::

   Endpoint                                                  Required  Actual   Slack
   u_tile_memory.capture_word[0]$_DFF_P_/D (sg13g2_dfrbpq_1)     7.88    6.70    1.18 (MET)
   u_tile_memory.capture_word[100]$_DFF_P_/D (sg13g2_dfrbpq_1)   7.88    6.70    1.18 (MET)
   ... eight more capture_word bits at 1.18

Between standard-cell registers the worst slack is 2.12 ns with four lanes and 2.10 ns with two. These
are the ten worst of each:

===================================================  ===========  ===================================================  ===========
4 lanes                                              slack (ns)   2 lanes                                              slack (ns)
===================================================  ===========  ===================================================  ===========
``u_evaluator.g_lane[3].u_lane.accumulator[41]``     2.12         ``u_terrain_lookup.height_fixed[31]``                2.10
``u_evaluator.g_lane[1].u_lane.product_q[30]``       2.15         ``u_terrain_lookup.height_fixed[30]``                2.11
``u_terrain_lookup.row_diff[23]``                    2.19         ``u_terrain_lookup.height_fixed[28]``                2.13
``u_evaluator.u_monomial_generator.cube_product_q``  2.19         ``u_terrain_lookup.height_fixed[29]``                2.13
``u_grid_map.product_q[43]``                         2.20         ``u_terrain_lookup.row_diff[23]``                    2.18
``u_terrain_lookup.row_diff[24]``                    2.21         ``u_grid_map.product_q[43]``                         2.18
``u_evaluator.g_lane[1].u_lane.product_q[36]``       2.21         ``u_terrain_lookup.top_to_bottom[25]``               2.21
``u_grid_map.product_q[41]``                         2.21         ``u_grid_map.product_q[41]``                         2.21
``u_evaluator.u_monomial_generator.square_product``  2.22         ``u_terrain_lookup.height_fixed[27]``                2.22
``u_grid_map.sum_q[50]``                             2.22         ``u_terrain_lookup.row_diff[24]``                    2.24
===================================================  ===========  ===================================================  ===========

``cfg_clk`` has over 6 ns to spare in both. The synthesis tool's own estimate of the layout (wires, clock
tree, port buffers) met the clock by 0.25 ns with four lanes and 0.29 ns with two. Its plain timing with
wires by fan-out and no repair read -0.93 ns and -0.64 ns, on the monomial products and lane
accumulators.

What this leaves out
--------------------

Hold, the fast corner, real wires and the clock tree were not timed. The reset nets are left unbuffered
until layout, so their recovery paths (one multiplexer drives over 1,000 clears) were not judged here. The
RTL was still changing while we ran: two earlier states of the same session gave 55,896 and 49,503 cells
with four lanes, so the counts should be taken again at RTL freeze.
