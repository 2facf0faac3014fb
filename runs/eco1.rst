ECO 1: the RESULTS register
===========================

ECO 1 adds RESULTS at 0x00C, a read-only 16-bit count of result-stream transfers since the last
core reset (see the interface document, register map). The change is ``eco/results_register.patch``,
applied by ``make eco`` to a copy of the frozen sources under ``build/rawang_rpc_eco/src``. The copy
is synthesized with the frozen settings, and ``flow/eco.tcl`` applies the functional patch to the
release's routed database ``build/rawang_rpc/finish.odb``, which stays as make builds it.

How the patch is found
----------------------

``scripts/eco_patch.py`` reads the frozen netlist, the patched netlist and the routed netlist of the
release into one and-inverter graph whose inputs are ports, register outputs, clock gates and macro
outputs, named by register and port. A register, macro or output pin is changed when its function
differs between the frozen and the patched netlist. Equal structure settles 14,508 of the 18,292 pins,
and a SAT sweep of the whole graph by ABC proves 3,767 more equal (synthesis had restructured them).
The 17 pins left are exactly the D pins of ``access_rdata[15:0]`` and ``access_error``, and the 16
``result_count`` flops are new. The gates behind those pins are copied from the patched netlist until
they reach a net whose function the routed netlist already carries, and routed cells that nothing
reads any more are removed.

================================  ======================================================
patch                             figure
================================  ======================================================
cells added by the patch          473 (16 flops, the incrementer, 16 bits of read mux)
routed cells removed              427 (the old read mux of bits 15:0 and its buffers)
existing nets read by the patch   635
register pins moved               17
cells added by repair             63 buffers (no delay cell was needed in the last run)
nets routed again                 1,310 in the flow; sign-off counts 1,983
================================  ======================================================

The read mux of the low 16 bits is rebuilt whole (about 450 of the 473 cells), because synthesis of
the patched RTL shaped that mux differently and no net inside it matches one of the release. A search
for a rectification point (``access_rdata`` taken from the old mux or from ``result_count``) would
shrink the patch to about 60 cells, and was not done in this run. :doc:`eco1_rectification` does it.

Layout
------

New cells start at the mean of the cells they exchange data with, are drawn together for 50 rounds,
and are legalized into the free sites left by the fill with every start cell locked. The legalizer
moved 12 cells by more than 12 rows (at most 145.5 um) for want of space near the configuration
registers. Each new flop hangs on the nearest ``clk`` leaf that has fewer than eight loads and whose
registers' clock arrives within 0.2 ns of the mean register arrival (1.512 ns at the slow corner); 359
leaves qualify, and the flops went onto leaves 265, 358, 367, 368, 345 and 264. The flops became scan
flops through the flow's swap script and went into the clk segments of the chains, two per chain,
where they add the least wire: the chains grew from 681/680 to 683/682 flops, no lockup latch was
added or moved, and no chain ends on a synchronizer stage. Repair of slew, setup and hold ran with
every other net and cell held by dont_touch. The reserved-track blockages were put back for routing
and removed after it, as in finish.tcl. The router left 0 violations, ``drt::check_drc`` found 0 on
the filled database, no start cell moved and none of the 91 clock trunk nets was rewired.

Estimate and goals
------------------

The goals of ``signoff/rawang_rpc_eco.toml`` were set from the patch before the first sign-off run:
473 patch cells and about 100 from repair give at most 650 cells added, no start cell may move, and
the nets whose pins change (about 1,350) give at most 1,500 nets rerouted. Sign-off counts 536 cells
added and 0 moved, but 1,983 nets rerouted, so the nets goal is missed: the router also rewired
neighbours of the changed nets. The goal was left as it was set.

Frozen check and timing
-----------------------

``signoff run signoff/rawang_rpc_eco.toml --only frozen,timing`` (run ``so_eco_part``) passed:

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 427 changes
            note: clock_tree: frozen.except allows 16 changes
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: setup_slack_ns=0.19427 hold_slack_ns=0.057173

==========================  ==============  ===============
sign-off figure             release (full3)  ECO 1 (so_eco_part)
==========================  ==============  ===============
setup, func, slow           +0.942          +0.194
hold, func, fast            +0.088          +0.088
setup, shift, slow          +18.68          +18.71
hold, shift, fast           +0.079          +0.057
port skew                   0.082           0.177
cells added / moved         n/a             536 / 0
==========================  ==============  ===============

The worst setup path now runs through the copied read mux into ``access_rdata[9]``: a ``nor4`` of the
patch drives 82 fF with a 2.1 ns slew, because that flop stands far from the free sites that the mux
cells found. It meets the clock, but the margin fell from 0.94 to 0.19 ns.

Full sign-off
-------------

``signoff run signoff/rawang_rpc_eco.toml --record`` (run ``so_eco_full``) ended in SIGNOFF FAIL, with
25 checks passed, among them frozen, equiv, rtl, structure, crossings, slack, clocks, electrical,
routing, antenna, grid, ir, lvs and drc (0 markers, 1,210 s). What failed:

::

    FAIL  bench        fail run/test=slverr: read 0x00c: response 0, expected 2
    FAIL  gatesim      fail synth/test=slverr, final/test=slverr (the same error)
    ERROR coverage, mutants: run test=slverr does not pass
    FAIL  goals        fail nets_rerouted: 1983 (at most 1500)

The first three come from the frozen testbench, which treats 0x00C as unmapped. The run's figures are
in ``runs/signoff.csv`` under ``rawang_rpc_eco``.

Own checks
----------

``make eco-checks`` passed all five: the equivalence checker proved the ECO's routed netlist equal
to the patched RTL (EQUIVALENT, scan_en held at 0), the scan shift passed through 8 chains of 682 to
683 flops (all 5,460 scan flops), the four-state reset check passed on the patched RTL, the
manufacturability check found no trunk wire below Metal4, no lost padding and no wiring on reserved
tracks, and the LEF written from the ECO database passed its 12 checks.

What failed on the way
----------------------

* The first structural comparison called 3,784 pins changed, since synthesis of the patched RTL
  restructured logic far from the change. The SAT sweep over the whole graph brought that to 17.
* The first placement put the result counter where its clock, reset and scan-enable nets pulled it,
  and the incrementer missed setup by 5.8 ns through 0.1 pF wires. New cells now follow only their
  data nets.
* Moving pins to buffered copies of their signal once went through a new inverter pair and made a
  combinational loop, which the equivalence checker rejected. Only start cells are passed through now.
* Hold repair shifted one start cell by a site to make room, until start cells were locked for it.
* In an earlier run three scan links of the new flops met hold by only 0.002 ns on extracted wires,
  although the placement estimate passed them. The ECO now extracts after routing and gives such pins
  a delay cell (none was needed in the last run).
* Flops hung on the leaf nearest to them had clocks up to 0.9 ns early, which broke the port skew
  limit (``result_count`` takes ``rs_tready``). Leaves are now chosen within 0.2 ns of the mean.

Not checked
-----------

The testbench patch for RESULTS is not in ``eco/`` yet, so sign-off runs the frozen testbench on the
patched RTL. Its ``slverr`` run expects 0x00C to be unmapped and fails (``read 0x00c: response 0,
expected 2``), which also stops coverage and mutants. The scan description, timing views and other hand-off
views were not rebuilt for the ECO.
