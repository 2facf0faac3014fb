Compact derivative: sign-off (compact1, crel1)
==============================================

Layout c8 (:doc:`compact_layouts`) was built by ``make VARIANT=compact gds`` on commit
``7d0913b`` and signed off by ``signoff run signoff/rawang_rpc_compact.toml --record``
(run ``compact1``, 18 minutes, DRC 1,034 s of it)::

    PASS  electrical   19 of 19 items passed, 103 s
    PASS  slack        42 of 42 items passed, 105 s
    PASS  ir           2 of 2 items passed, 368 s
    PASS  lvs          11 of 11 items passed, 419 s
    PASS  drc          3 of 3 items passed, 1034 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS rawang_rpc_compact: 30 passed; not applicable: frozen, levels, faults, record

The netlist has 45,281 cells at synthesis (2,636 of them buffers), the placed design
49,592 instances with the port buffers and placement repair, and sign-off counts
50,998 placed cells after the clock tree and the repairs.

The goals are the specification's two: 311.94 lane cycles a point (at most 320) and a
die of 1,890,380 um2 (at most 1,900,000). The record went into ``runs/signoff.csv``
under ``rawang_rpc_compact``.

The release run
---------------

``signoff run signoff/rawang_rpc_compact.toml --release`` (run ``crel1``) ran on the
commit holding the record (``2b6e1e9``), with the same build::

    PASS  faults       11 of 11 items passed, 28 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rawang_rpc_compact: 32 passed; not applicable: frozen, levels

Each fault of release 1.1 was planted in a copy of the derivative's build and caught by
its own check with the message it must print: the narrowed keep-out, the lost reset,
a supply pad on a reserved track, a wire at single spacing beside a trunk, the broken
LEF, the three swapped or shifted views, the swapped scan outputs, the cut scan link
and the changed port budget.

Against release 1.1
-------------------

Both columns are sign-off's figures, of run full4 (release 1.1, commit ``348f15b``) and
of run compact1. Overflow and the router's wire length are the flow's global route.

==============================  ===================  ===================
figure                          full4 (1.1)          compact1 (1.3)
==============================  ===================  ===================
die                             1826.40 x 1220.94    1683.84 x 1122.66
die area                        2,229,925 um2        1,890,380 um2
utilization, specification      51.8%                67.9%
utilization, sign-off           68.8%                81.3%
standard-cell area              764,436 um2          763,728 um2
placed cells                    50,965               50,998
wire length (sign-off)          2.63 m               2.55 m
wire length (global route)      3.63 m               3.56 m
global-route overflow           0                    1,206 tracks
setup, func, slow               +0.941 ns            +0.403 ns
setup, shift, slow              +18.69 ns            +16.78 ns
hold, func, fast                +0.085 ns            +0.079 ns
hold, shift, fast               +0.079 ns            +0.079 ns
port skew, func (clk, slow)     0.081 ns             0.073 ns
port skew, shift (clk, slow)    0.177 ns             0.156 ns
clock skew                      0.265 ns             0.229 ns
static drop, worse rail         0.487% (VSS)         0.285% (VDD)
power, workload, typical        33.57 mW             32.91 mW
DRC markers, router markers     0, 0                 0, 0
==============================  ===================  ===================

The setup slack fell by 0.54 ns. The worst paths of 1.1 were the single-cycle
multipliers of the monomial generator and the lanes, and the denser placement
lengthens their nets; the router's own extraction read +0.546 ns on c8 against
sign-off's +0.403 ns. The drop fell although the cells are denser: the plan expected
about 0.64%, from 1.1's 0.487% on VSS at a clock buffer at (1018, 870) um, while c8's
worst point is a result register at the east edge, (1667.6, 774.4) um, on VDD. We did
not trace why the worst point of 1.1 has no counterpart in c8.

The project's own checks
------------------------

``make VARIANT=compact own-checks`` on the same build: 15 passed, 0 failed.

======================================  ==============================================================
check                                   result
======================================  ==============================================================
``check`` (floorplan and scan)          77 checks: outline 3:2 (1.500), die 1,890,380 um2 at most
                                        1,900,000, utilization 70.3% placed (plan 68%), keep-out empty
                                        and blocked on Metal1 to Metal5, pins on their sides, macros
                                        in their pairs and orientations, 8 chains of 682 to 683 flops
``check-rules``                         all six figures 0; nearest metal beside a trunk 0.46 um
                                        (Metal4) and 0.54 um (Metal5)
``scan-sim-final``                      38,732 bits through 8 chains of the routed netlist
``reset-xcheck``                        11 control outputs known after reset (patched RTL)
``macro-clock``                         SRAM clocks 0.698 to 0.724 ns ahead of the register mean
``check-lef``                           every free stretch of 668 Metal5 and 877 Metal4 reserved
                                        tracks open
``check-model``                         all five views within 4 ps of the block (largest 3.6 ps)
``check-scan-description``              chains traced in the hand-off netlist
failing cases                           every case fails as it must
======================================  ==============================================================

The RTL checks of the patched sources (unit tests, equivalence of the ECO's netlist)
are the ECO's (``make eco-checks``). Sign-off's own equivalence check proved the
compact netlist against the patched RTL.

Reproducibility
---------------

Two builds of layout c8, in the working build folder and in a fresh one, gave the GDS
sum ``60999293...``, the one in ``handoff/compact/MANIFEST``. On the same scripts (commit
``7d0913b``) a fresh build folder rebuilt release 1.1 and ECO 1 to ``81664b5d...`` and
``ec7cff35...``, the sums of their manifests.

``make signoff`` on a clean checkout of commit ``ba01087`` (74 minutes on this
machine) rebuilt all three levels from synthesis and gave::

    SIGNOFF PASS rawang_rpc: 30 passed; not applicable: lock, frozen, levels, faults
    own checks: 18 passed, 0 failed
    ECO checks: 7 passed, 0 failed
    SIGNOFF PASS rawang_rpc_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS rawang_rpc_compact: 30 passed; not applicable: lock, frozen, levels, faults
    own checks: 15 passed, 0 failed

with the GDS sums ``81664b5d...``, ``ec7cff35...`` and ``60999293...`` of the three
manifests. The ECO's sign-off in that run judged the new goals (98 cells added of at
most 125, 203 nets rerouted of at most 255).
