ECO 1: the RESULTS register
===========================

ECO 1 adds RESULTS at 0x00C, a read-only 16-bit count of result-stream transfers since the last
core reset. The change is ``eco/results_register.patch`` (RTL, testbench, unit tests and interface
text), which ``make eco`` applies to a copy of the frozen sources under ``build/rawang_rpc_eco/src``.
The copy is synthesized with the frozen settings, ``scripts/eco_patch.py`` derives the functional
patch, and ``flow/eco.tcl`` applies it to the routed database of release 1.1
(``build/rawang_rpc/finish.odb``), which stays as make builds it. The ECO has its own sign-off
configuration, ``signoff/rawang_rpc_eco.toml``, with the same locked limits, a ``[frozen]`` table that
starts from the release's DEF, and its own goals.

The patch
---------

The frozen, patched and routed netlists go into one graph whose inputs are ports and register, clock
gate and macro outputs, matched by name. Of 18,292 register, macro and output pins, 14,508 are equal in
structure and a SAT sweep proves 3,767 more equal, which leaves 17 changed pins: the D pins of
``access_rdata[15:0]`` and ``access_error``. The 16 ``result_count`` flops are new. Each changed pin
keeps its routed net and gets a small network in front of it that adds the difference, proved equal to
the patched function before the patch is written (:doc:`eco1_rectification`)::

    eco_patch: rectified pins: 17, pins with the whole cone copied: 0
    eco_patch: patch: 88 cells to add (... 16 sg13g2_dfrbpq_1, 16 sg13g2_or2_1, 19 sg13g2_and2_1 ...)
    eco_patch: patch: 88 new nets, 33 existing nets read, 17 register pins moved, 0 routed cells dead

The layout
----------

The new cells start at the mean of the cells that they exchange data with and are legalized into the
free sites left by the fill, with every start cell locked. Half of the 98 new cells (the patch and the
repair buffers) lie within 45 um of (1334, 189) um, beside the configuration registers in the south
centre; six flops moved up to 60 um for want of free sites nearer. Each flop hangs on a ``clk`` leaf
with fewer than eight loads whose registers' clock arrives within 0.2 ns of the mean register arrival
(leaves 248 to 268 and 345), since a flop on the nearest leaf came up to 0.9 ns early and broke the
port skew limit through ``rs_tready``. The leaves' sinks lie 20 to 403 um from the new flops, so the
leaf wires are long. The flops became scan flops by the flow's swap script and joined the clk segments
of the chains, two a chain: the chains went from 681 and 680 flops to 683 and 682, with no lockup latch
added. Repair of slew, setup and hold touched the patch alone (10 buffers). The reserved-track
blockages went back in for routing and came out after it::

    eco: routing: 168 nets to route
    eco: final: 0 violations, 0 wiring faults
    eco: final: 0 start cells moved, 0 of 91 clock trunk nets rewired

The goals were set before the first run from the first, whole-cone patch: 473 patch cells and about
100 from repair give at most 650 cells added, no start cell may move, and about 1,350 nets whose pins
change give at most 1,500 nets rerouted.

Those goals would still pass a rebuild that added six times the cells of the released patch. For
release 1.3 they were set again from the released figures: at most 125 cells added and 255 nets
rerouted, a quarter over 98 and 203. The rebuild repeats the ECO exactly at the pinned thread count,
so the margin only covers a new router version, which may double the 10 repair buffers and their
nets. The whole-cone patch (1,983 nets rerouted) fails the new goals, and so would a patch of twice
the size.

Sign-off
--------

Run ``eco1`` (``signoff run signoff/rawang_rpc_eco.toml --record`` on the clean rebuild) is
in :doc:`release12`. The frozen check and the goals read:

=========================  =============  ======
figure                     goal           ECO 1
=========================  =============  ======
cells added                at most 650    98
cells removed              none set       0
cells moved                0              0
nets rerouted              at most 1500   203
=========================  =============  ======

=========================  ====================  ==================
sign-off figure            release 1.1 (full4)   ECO 1 (eco1)
=========================  ====================  ==================
setup, func, slow          +0.941 ns             +0.858 ns
hold, func, fast           +0.085 ns             +0.081 ns
hold, func, slow           +0.306 ns             +0.306 ns
setup, shift, slow         +18.692 ns            +18.625 ns
hold, shift, fast          +0.079 ns             +0.050 ns
port skew (func, clk)      0.081 ns              0.128 ns
port skew (shift, clk)     0.177 ns              0.176 ns
registers                  5,444                 5,460
placed cells               50,965                51,063
cell area                  764,436 um2           766,286 um2
power (workload, typical)  33.57 mW              33.71 mW
=========================  ====================  ==================

The worst setup path now runs from ``rs_tready`` into ``result_count[15]`` through the incrementer,
and the worst shift hold path from ``scan_in[4]`` into the scan input of ``result_count[11]``, which
heads chain 4.

Own checks
----------

``make eco`` ends with the ECO's own checks (7 of 7 passed): the patched copy's unit tests with their
failing cases (the counter's wrap from 65,535 to 0 among them), the equivalence checker on the ECO's
routed netlist against the patched RTL (EQUIVALENT, with ``scan_en`` held at 0), the scan shift through
8 chains of 682 to 683 flops, the four-state reset check of the patched RTL, the manufacturability
check (all six figures 0), the LEF check, and the model check and scan description check on the ECO's
hand-off views (largest model differences 2.1, 1.3 and 1.1 ps functional, 4.4 and 2.7 ps shift).

What failed on the way
----------------------

* The first run copied the whole new cone behind each changed pin, from a copy of the release 1.0
  database: 473 cells added and 427 routed cells removed, because synthesis of the patched RTL had
  reshaped the read mux. Sign-off counted 1,983 nets rerouted against the goal of 1,500, and setup
  fell to +0.194 ns through a copied ``nor4`` that drove 82 fF with a 2.1 ns slew. Rectification in
  front of the old read mux replaced it.
* That run also failed the bench, since the patch did not yet carry the testbench, whose ``slverr``
  run still took 0x00C for an unmapped address.
* The first structural comparison called 3,784 pins changed; the SAT sweep brought that to 17.
* Flops hung on the nearest leaf had clocks up to 0.9 ns early and broke the port skew limit.
* The new flops' scan enables first went to the ``scan_en`` port net itself, whose added wire moved
  the shift view's ``scan_en`` setup 20.3 ps from the block (the model check's bar is 20 ps). New cells
  now take a buffered copy of a signal where one exists.
* The ECO's views were first built by the frozen targets with the finished database marked up to
  date, which kept views of an earlier ECO database; the model check failed on them (up to 0.49 ns).
  The views' folder now starts empty.

Not checked
-----------

No chip-level tool has read the ECO's views. The proof inside ``scripts/eco_patch.py`` has no
failing case of its own; the equivalence check of the routed netlist stands behind it. Mutant 110 of
the ECO's draw (the access capture condition inverted) survives sign-off's bench, as no port can show
it; a probe in the unit tests catches it.
