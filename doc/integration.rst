Integration notes
=================

This page lists what the chip must provide to ``rawang_rpc`` and what the block
leaves for the chip. The figures of the layout come from the flow's settings and
runs, named where they are given.

Clocks
------

``clk`` runs at 120 MHz. ``cfg_clk`` must be ``clk`` divided by two, made by a
flip-flop outside the block, so that each rising edge of ``cfg_clk`` follows a rising
edge of ``clk`` at the block's pins by 0 to 0.6 ns. The block's constraints time
every path between the two clocks at 8.333 ns over that window, so the chip must
keep the divider's delay, including its clock tree, within it. No synchronizer
protects the data paths between the two domains. In scan shift both clocks run at
25 MHz from the tester.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low, may be asserted at any time, and are
released through synchronizers inside the block, so the chip may drive them from any
source. Each can be asserted alone (see the interface page, "Resets"). After a core
reset software must write the set constants and the coefficient set again, then set
CTRL.RUN.

Port timing
-----------

=============================  ====================  ======================
ports                          input budget (func)    output budget (func)
=============================  ====================  ======================
``pt_*``, ``rs_tready``        3.3 ns                3.75 ns
``tl_*``                       4.2 ns                3.75 ns
``rs_*``                                             3.75 ns
``cfg_*``                      8.3 ns on cfg_clk     8.3 ns on cfg_clk
every port in shift            16 ns                 16 ns
=============================  ====================  ======================

Budgets count from the mean clock arrival at the block's registers. Inputs are
assumed to be driven by ``sg13g2_buf_4`` and outputs to see 20 fF.

Pins and keep-out
-----------------

Points and tile loads enter on the west edge, results leave on the east edge, and
clocks, resets, AXI4-Lite and scan sit in a group on the south edge east of the
coefficient macros. Pins are on Metal2 and Metal3.

The north-east corner, 15% of the block's width by 20% of its height, holds no rows,
cells, pins or wiring on Metal1 to Metal5. It is left for the chip's process and
temperature monitor. Only the block's TopMetal1 straps cross it.

Reserved tracks
---------------

Every fourth Metal4 and Metal5 routing track over the block is reserved for the chip's
top-level buses, and the block leaves them free. They are the tracks
2, 6, 10 and so on of each layer's grid, counted from the block's origin: Metal4 has a
0.48 um pitch (one reserved track every 1.92 um) and Metal5 a 0.42 um pitch (every
1.68 um).

No metal of the block, supply included, lies on a reserved track or nearer to it than
the layer's spacing, outside the SRAM footprints. A rail's via stack to the TopMetal1
straps would land on Metal5 at the rail's own height, and its 0.62 um pad would close
the reserved track next to it. So the vias above Metal4 stand at the nearest height
midway between two reserved Metal5 tracks, and a Metal4 stub of at most 0.84 um under
the strap joins them to the rest of the stack. The stub lies in the strap's own Metal4
column, which is centred between two reserved Metal4 tracks.

All 727 reserved Metal5 tracks are free from edge to edge of the block, over the SRAM
macros too, where the block's Metal5 straps lie between reserved tracks. Over the
macros Metal4 is the macro's own: of the 951 reserved Metal4 tracks, 755 cross an SRAM
footprint and are closed there (386 mm of track in all), and 196 are free over the
whole height of the block. ``make check-rules`` counts block metal on or within
spacing of a reserved track outside the macros, and the LEF abstract opens every free
stretch of a reserved track (``make check-lef`` compares the two).

Power
-----

The block's grid uses Metal5 (over the macros only) and TopMetal1 (straps running
north-south over the whole block, the keep-out included, VDD and VSS interleaved, each
net every 76.8 um). The chip feeds VDD and VSS through TopMetal2 straps of each net
that cross the TopMetal1 straps every 150 um, the first 75 um above the block's south
edge. The block's static drop limit is 3% of the supply on each rail at the typical
corner, which is the block's share of the chip's budget; the drop analysis of the
sign-off feeds the grid at exactly those crossings (``signoff/feed_points.toml``).

Hand-off views
--------------

``make handoff`` builds the GDS, the LEF abstract, the Liberty timing views of each
corner, the scan-inserted netlist, the SPEF of each corner and the SDC of both modes
into ``build/handoff``.
