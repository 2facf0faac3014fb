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
keep the divider's delay, including its clock tree, within it. The data paths
between the two domains are timed as synchronous paths; only the request,
acknowledge and link levels of the AXI4-Lite handshake also pass through two-stage
synchronizers. In scan shift both clocks run at
25 MHz from the tester.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low, may be asserted at any time, and are
released through synchronizers inside the block, so the chip may drive them from any
source. Each can be asserted alone (see the interface page, "Resets").

After a core reset the SRAM contents are kept, but every core register is back at its
reset value and set 0 is the active set. Software writes CTRL with SET = 1 and RUN = 0,
writes the constants and mantissas of set 0, then writes CTRL with SET = 0 and RUN = 1.
Both tile slots are marked empty, so a tile must be loaded before points are taken
again, and a tile stream that the reset cut is sent again whole. An AXI4-Lite access that met the reset may have ended with SLVERR, and
software repeats it once the core has left reset.

After an AXI4-Lite reset alone the core keeps running. An access that was in flight
ended without a response and was performed whole or not at all, so software reads the
register back or writes it again. No other step is needed.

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

The block is 1826.40 x 1220.94 um and is placed unmirrored (R0), because a mirror
would move the reserved tracks off the chip's grid.

=========  ==============================================================  =======
edge       ports                                                           layer
=========  ==============================================================  =======
west       ``pt_*``, ``tl_*``                                              Metal3
east       ``rs_*``                                                        Metal3
south      ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``cfg_*``,      Metal2
           ``scan_*``, east of the coefficient macros
=========  ==============================================================  =======

The north-east corner, 15% of the block's width by 20% of its height (from
x 1552.44 um and y 976.75 um to the corner), holds no rows, cells, pins or wiring on
Metal1 to Metal5. It is left for the chip's process and temperature monitor, which is
placed there as a macro of its own at the chip level. The LEF abstract leaves the
corner open on Metal1 to Metal5, so the monitor and its wiring can use every layer up
to Metal5 there. Only the block's TopMetal1 straps cross it, so the monitor's own
TopMetal1 must keep clear of them.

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

At the sustained workload of the testbench the block draws 34.3 mW at the typical
corner (run full7), with the SRAMs' figures from their Liberty views. The static drop
is 0.23% of the supply on VSS and 0.28% on VDD, against the block's share of 3% per rail.

Scan
----

The block has 5,447 scan flops in eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``,
of 680 or 681 flops. Chain 5 starts on ``clk`` and passes to ``cfg_clk`` through one
lockup latch, which is transparent while ``clk`` is low. The other chains stay on
``clk``. Every flip-flop is on a chain, and the SRAM macros are not scanned. In shift
the tester holds ``scan_mode`` and ``scan_en`` at 1 and drives both clocks at 25 MHz,
with each rising edge of ``cfg_clk`` 0 to 0.6 ns after that of ``clk``. ``rst_n`` and
``cfg_rst_n`` must stay high through shift and capture, because ``scan_mode`` bypasses
the reset synchronizers, so a low level clears the flops at once. The scan
description (``rawang_rpc_scan.txt``) lists each chain's ends, its crossing and the
shift protocol, and ``make check-scan-description`` traces it in the netlist.

Hand-off views
--------------

``make handoff`` builds every view into ``build/rawang_rpc/handoff`` with a
``MANIFEST`` of their sha256 sums, the commit that built them and the layout run.
The text views are also kept under ``handoff/``, and sign-off checks that each equals
the one rebuilt from the checkout. The GDS, netlist and SPEF are built only, since the
repository keeps no layout data.

The GDS is written with zero dates in its library and structure records and with
``rawang_rpc`` as its library name, so the same layout always gives the same bytes.
To check a delivered GDS against the sources, build it from the commit that
``MANIFEST`` names and compare sums::

    git checkout COMMIT
    make gds
    sha256sum build/rawang_rpc/final.gds    # equals the rawang_rpc.gds line of handoff/MANIFEST

The netlist, the SPEF and every text view rebuild to their sums in the same way.

=============================  ============================================================  =====================================
view                           use at the chip                                               check
=============================  ============================================================  =====================================
``rawang_rpc.gds``             the layout, SRAMs and cells merged                            sign-off's DRC and LVS of the block
``rawang_rpc.lef``             placement and routing (see below)                             ``make check-lef`` against the layout
``rawang_rpc_slow.lib``        functional STA: setup, slew, capacitance (1.08 V, 125 C)      ``make check-model``, within 20 ps
``rawang_rpc_fast.lib``        functional STA: hold (1.32 V, -40 C cells, -55 C SRAMs)       ``make check-model``, within 20 ps
``rawang_rpc_typ.lib``         functional STA at typical, power, static drop (1.2 V, 25 C)   ``make check-model``, within 20 ps
``rawang_rpc_shift_slow.lib``  scan-shift STA: setup (1.08 V, 125 C)                         ``make check-model``, within 20 ps
``rawang_rpc_shift_fast.lib``  scan-shift STA: hold (1.32 V, -40 C cells, -55 C SRAMs)       ``make check-model``, within 20 ps
``rawang_rpc.v``               scan-inserted netlist, no fill cells                          sign-off's equivalence and gate runs
``rawang_rpc_*.spef``          parasitics of each corner, for both modes                     read back by the views of its corner
``rawang_rpc_func.sdc``        functional constraints, ports and clocks only                 ``make check-handoff-sdc``
``rawang_rpc_shift.sdc``       shift constraints, ports and clocks only                      ``make check-handoff-sdc``
``rawang_rpc_shift_view.sdc``  shift constraints with ``scan_en`` free, for the shift views  ``make check-handoff-sdc``
``rawang_rpc_scan.txt``        chains, crossings and shift protocol                          ``make check-scan-description``
=============================  ============================================================  =====================================

The LEF abstract is a CLASS BLOCK macro of the die's size. Signal pins sit on their
Metal2 and Metal3 shapes, and VDD and VSS are pins along each TopMetal1 strap, where
the chip's TopMetal2 feeds them. Every signal pin carries its gate or diffusion area
and the block's metal and cut area on each layer, so the chip's router can check the
antenna rule on nets into the block. The metal figures count every branch of the
net, so they err high. Metal1 to Metal5 and TopMetal1 are obstructed over the whole
block at the layer's least spacing, except over the keep-out (Metal1 to Metal5), a
spacing around each pin, and every free stretch of a reserved track, which opens as a
0.62 um lane (one least-width wire with its spacing on each side). The block's other
free tracks stay obstructed, because they are its room for ECOs.

The Liberty views are written from the routed database with its extracted
parasitics, one corner a session, from the mode's constraints without driving cells.
The slow and fast SPEF carry capacitance 12% above and below the kit's single RC
model, as sign-off reads those corners, and the shift views use the SPEF of their
corner. The views' setup and hold tables include the block's 5% derates and their
delay tables none, so the chip derates the block's delays as it does any cell's, but
never its timing checks. The chip's functional STA reads the functional views with
``rawang_rpc_func.sdc`` and its scan-shift STA reads the shift views with
``rawang_rpc_shift_view.sdc``.

Most arcs are ordinary clocked arcs, which count the block's clock insertion delay.
The arcs of ports that the constraints bound with ``set_max_delay
-ignore_clock_latency`` are written with ideal clocks instead, so that they hold the
bound itself when the chip applies the same constraint:

===================  ===========================  ==============================================
port                 bound (func)                 what its arc gives
===================  ===========================  ==============================================
``rst_n``            4.0 ns to the synchronizer   setup to ``clk``: wire, buffers and recovery
``cfg_rst_n``        4.0 ns to the synchronizer   setup to ``cfg_clk``: wire, buffers and recovery
``scan_in[7:0]``     16.0 ns to the first flop    setup to the clock of the chain's first flop
``scan_out[7:0]``    16.0 ns from the last flop   clock-to-output from the last flop's clock pin
===================  ===========================  ==============================================

No clock insertion is in these arcs, so the chip must read them only under the same
bounds with ``-ignore_clock_latency``. For example, the slow view gives ``rst_n`` a
setup arc of about 0.58 ns, which leaves 3.42 ns of the 4.0 ns bound for the chip's
reset wiring.

``scan_en`` and ``scan_mode`` are mode pins. The functional views have no arc for
them, since the block's functional constraints hold both at 0 by case analysis, and
the chip must hold them the same way in its functional STA. The shift views have no
arc for ``scan_mode``, which the shift constraints hold at 1, and carry ``scan_en``'s
setup and hold at every scan flop and clock gate. At the fast corner that hold needs
``scan_en`` to change no earlier than 0.93 ns after the ``clk`` edge at the block's pin,
which is about 0.35 ns later than the shift budget's earliest arrival, so the tester
should change ``scan_en`` with the clocks stopped or allow that margin.

``make check-model`` times each view in a small top with the constraints that it is
read with and compares every port's setup, hold and output figure, bounded ones
included, with the block's own timing at the same corner and in the same mode. It
fails on a figure that stands on one side only, and on a pin with neither an arc nor
a bound, except the mode pins above and six inputs that nothing reads
(``cfg_awaddr[1:0]``, ``cfg_araddr[1:0]``, ``cfg_wdata[31:30]``). On the layout of run
full7 the largest differences were 3.1 ps (slow), 2.1 ps (typical) and 1.6 ps (fast)
over 562 figures each, and 3.1 ps (shift slow) and 1.6 ps (shift fast) over 584.

ECO 1: the RESULTS register
---------------------------

ECO 1 adds a read-only register, RESULTS at 0x00C, that counts the results sent on
the result stream since the last core reset (see the interface page of the patched
sources). It was made on the routed database of release 1.1 by ``flow/eco.tcl``, with
the RTL, testbench and interface text as a patch in ``eco/``, and the frozen design
still rebuilds unchanged. For the chip:

- Nothing changes at the pins: the ports, pin shapes, pin order, outline, keep-out
  and reserved tracks are those of release 1.1, and sign-off's frozen check holds
  them. The LEF abstract of the ECO differs from the release's only in three antenna
  figures of ``scan_en``, whose port net the ECO routed again after the new flops'
  scan enables moved off it to buffered copies.
- The scan chains have two more flops each, 682 or 683 flops a chain (5,463 in all),
  with the same ports, the same lockup latch and the same shift protocol. The ECO's
  scan description gives the new lengths.
- Software can read RESULTS. A write to it returns SLVERR, as for any read-only
  register, and no other register changes.
- The ECO's views (``make eco-handoff``, kept under ``handoff/eco1``) replace the
  release's. The GDS, netlist, LEF, Liberty, SPEF and scan description change, and
  the SDC files do not.

Compact derivative (release 1.3)
--------------------------------

The compact derivative is release 1.2's function, the frozen RTL with the RESULTS
register of ECO 1, laid out afresh for a smaller slot (:doc:`compact`). Its views are
kept under ``handoff/compact`` and built by ``make VARIANT=compact handoff``. The top
cell and every port keep their names, so the derivative replaces release 1.2 in a
chip without a change to the chip's netlist, and its interface and register map are
those of release 1.2. For the chip:

- The block is 1683.84 x 1122.66 um (1,890,380 um2, 85% of release 1.2) and is placed
  unmirrored (R0), as before.
- The keep-out for the chip's monitor is the north-east 15% by 20% of the new outline,
  from x 1431.26 um and y 898.13 um to the corner, which the LEF abstract leaves open
  on Metal1 to Metal5. The block's own rows and blockages start on the site and row
  grids below that, at x 1430.88 um and y 895.86 um.
- Pins stay on their sides and layers, but their places move with the outline:

  =====  ============================================  =============================
  edge   ports                                          place along the edge
  =====  ============================================  =============================
  west   ``pt_*``, ``tl_*`` (102, Metal3)               y 497.70 to 624.96 um, 1.26 um apart
  east   ``rs_*`` (70, Metal3)                          y 557.76 to 731.64 um, 2.52 um apart
  south  ``clk``, ``cfg_clk``, resets, ``cfg_*``,       x 505.44 to 810.24 um, 2.40 um apart,
         ``scan_*`` (128, Metal2)                       west of the coefficient macros
  =====  ============================================  =============================

- The reserved tracks keep their phase at the block's origin (tracks 2, 6, 10 and so
  on of Metal4 and Metal5), and the TopMetal1 straps keep their 76.8 um pitch, each net
  every 76.8 um from x 23.04 um (VDD) and 61.44 um (VSS). The feed points for the drop
  analysis are in ``signoff/feed_points_compact.toml``, every 150 um from 75 um as
  before.
- The scan ports, shift protocol and SDC files are those of release 1.2. The chains
  are stitched afresh from the new placement: eight chains of 682 or 683 flops, with
  the one lockup latch between ``clk`` and ``cfg_clk`` now on chain 3, as the
  derivative's scan description gives them.
- Port timing meets the same budgets. The derivative's Liberty views replace release
  1.2's, and their arcs differ with the new placement.

Fast grade (release 1.4)
------------------------

The fast grade is release 1.2's function with the core clock at 150 MHz (:doc:`fast`).
Its views are kept under ``handoff/fast`` and built by ``make VARIANT=fast handoff``.
The top cell, every port, the register map and the interface are those of release 1.2,
and so are the outline (1826.40 x 1220.94 um), the keep-out, the pin places and
layers, the reserved tracks, the TopMetal1 straps and the feed points of
``signoff/feed_points.toml``. For the chip:

- ``clk`` runs at 6.666 ns and ``cfg_clk`` at 13.332 ns, still divided by two from
  ``clk`` outside the block with its edges 0 to 0.6 ns after those of ``clk``. The
  port budgets are unchanged in ns, so the neighbours keep the same delays at the
  faster clock. The functional SDC of the hand-off has the grade's periods, and the
  reset ports' bound is 3.3 ns, half a core period.
- A point reaches its context two cycles later than in release 1.2, so each result
  leaves the result port two cycles later. The rate is unchanged in cycles (160
  cycles of ``clk`` a point at two lanes, about 1.07 us at 150 MHz, and 160.00 in the
  workload of run fsign3), results keep the order of their points, and the point port
  still holds at most four points.
- Inside the block the registers are clocked about 0.3 ns later than in release 1.2,
  because the SRAM clocks lead them by a nanosecond. The Liberty views carry this in
  their arcs, and the port budgets count from the registers' mean arrival as before.
- The scan ports, protocol and shift timing are those of release 1.2. The chains are
  stitched from the grade's placement: eight chains of 712 flops (5,696 in
  all), with the one lockup latch between ``clk`` and ``cfg_clk`` on chain 7, as the
  grade's scan description gives them.

Low-power version (release 1.5)
-------------------------------

The low-power version is release 1.2's function at 120 MHz in less power (:doc:`low_power`). Its views are kept
under ``handoff/lp`` and built by ``make VARIANT=lp handoff``. The top cell, every port, the register map, the
interface, the clocks, the port budgets, the outline, the keep-out, the pins, the reserved tracks, the TopMetal1
straps and the feed points are those of release 1.2. For the chip:

- Every output port is cycle for cycle that of release 1.2, so nothing changes in latency, rate or order. A unit
  test compares all outputs of both in every cycle of every testbench run.
- The sustained workload takes 17.50 mW at the typical corner (run lpsign4), against 34.47 mW for release 1.2 (run esign6).
  The chip's power and drop budgets for the block can be cut by half. The drop inside the block falls with it.
- About 88% of the registers sit behind 55 clock gates, each opened by ``scan_mode`` in the shift mode, so the
  scan ports, protocol and shift timing are those of release 1.2. The chains are stitched from the version's
  placement: eight chains of 688 or 689 flops (5,510 in all), with one lockup latch between ``clk`` and
  ``cfg_clk``, as its scan description gives them.
- The coefficient memory reads one macro a pass, so a coefficient access still costs the job one cycle, as in
  release 1.2.

Known limits
------------

- The views' clock-insertion tables are empty, so the block's clock latency comes into
  the chip's timing through the views' arcs only, not as a latency figure.
- Sign-off does not time capture after a scan shift, because both modes hold
  ``scan_en`` and ``scan_mode`` constant. The shift views leave ``scan_en`` free, so
  their arcs cover the functional ports at 25 MHz as well as the scan ports. The shift constraints guarantee ``scan_out`` from 24 ns into
  the 40 ns cycle.
- The netlist has no supply pins.
- No chip-level router has been run against the LEF abstract.
- The block holds 45,265 cells at synthesis, two lanes, so one point takes 160
  cycles of ``clk`` at the sustained rate.
- The block's setup slack at the slow corner is +1.039 ns and its hold slack at the fast
  corner +0.062 ns (run full7). The worst setup paths are single-cycle multipliers of the
  monomial generator and the lanes.
