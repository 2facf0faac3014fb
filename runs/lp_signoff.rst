Low-power version: sign-off
===========================

The layout is lp3 of :doc:`lp_layouts` (the version's RTL of ``f5965aa`` with the flow
of ``1ab18e5``). ``signoff run signoff/rawang_rpc_lp.toml`` on it (run lpsign1, from a
copy of the repository at ``b03561f`` with a copy of the build, so that the unit tests
could go on in the working tree) passed every check but the record, which a first run
cannot have. The run with ``--record`` on the same layout (lpsign2, at ``7541fb0``,
which adds only documents and the tools' page) gave SIGNOFF PASS::

    PASS  power        4 of 4 items passed, 227 s
    PASS  ir           2 of 2 items passed, 325 s
    PASS  slack        42 of 42 items passed, 75 s
    figures: ... power_mw=16.575 period_ns=8.333 setup_slack_ns=0.83721 hold_slack_ns=0.053695 ...
    SIGNOFF PASS rawang_rpc_lp: 30 passed; not applicable: frozen, levels, faults, record

The workload takes 16.58 mW at the typical corner, against 33.71 mW for release 1.2
(run eco1) and the goal of 28.0 mW. The plan estimated 16.6 mW and the trial power of
the clock-tree database gave 16.7 mW.

Before and after
----------------

=====================================  ==================  ==================
figure                                 eco1 (release 1.2)  lpsign2 (version)
=====================================  ==================  ==================
power, workload, typical corner        33.71 mW            16.58 mW
  registers (sign-off's sequential)    16.20 mW            6.07 mW
  clock tree                           7.52 mW             3.84 mW
  macros                               7.40 mW             4.05 mW
  logic (combinational)                2.60 mW             2.62 mW
  leakage                              0.011 mW            0.011 mW
energy of the workload                 4,109 nJ            2,020 nJ
registers behind a clock gate          2,584 of 5,461      4,863 of 5,508
                                       (47%)               (88%)
mean share of cycles clocked           0.598               0.196
coefficient macro reads a job          80 (40 + 40)        40 (20 + 20)
setup, func, slow corner               +0.858 ns           +0.837 ns
hold, func, fast corner                +0.081 ns           +0.054 ns
hold, func, slow corner                +0.306 ns           +0.310 ns
setup, shift, slow corner              +18.62 ns           +16.86 ns
hold, shift, fast corner               +0.050 ns           +0.054 ns
port skew, func (slow, clk)            0.128 ns            0.084 ns
port skew, shift (slow, clk)           0.176 ns            0.087 ns
clock skew, registers                  0.260 ns            0.202 ns
cells at synthesis                     45,281              43,334
cells placed (sign-off's count)        51,063              49,098
cell area                              766,286 um2         756,739 um2
utilization (sign-off's figure)        68.9%               68.5%
utilization with scan flops, placed    53.8% (1.1)         53.0%
wire length                            2,640,313 um        2,651,958 um
global route overflow (last            3 tracks (1.1's     1 track
iterations)                            build)
static drop, worse rail                0.487% (5.84 mV)    0.255% (3.05 mV)
DRC markers, router violations         0, 0                0, 0
=====================================  ==================  ==================

The ECO was an ECO on release 1.1's routed database, so its placement, tree and
global route are 1.1's; the version is laid out afresh on the same floorplan. Cells and
area fell because the gates hold their registers, and synthesis dropped the hold
multiplexers of the groups whose enable is their load condition.

By unit, from ``scripts/power_breakdown.py`` on both runs (runs/eco1_power_breakdown.md
and runs/lp_power_breakdown.md, generated):

==========================  =========  ========  ==============================================
unit                        eco1 (mW)  lp (mW)   change that acted
==========================  =========  ========  ==============================================
coefficient memory          7.92       4.01      one macro a pass (C1), gated capture
result output               3.93       0.66      entries 1 to 7 gated
terrain lookup              3.82       0.89      twelve stage gates
tile memory                 3.20       0.97      capture per slot, post and select gated
MAC lanes                   2.51       2.55      none (gated since 1.1)
point input                 2.22       1.03      stages after the buffer gated
grid map                    2.21       0.53      queue entries gated
tile loader                 1.83       0.54      headers and write registers gated
monomial generator          1.65       1.62      none
dividers                    1.61       1.60      none
point context               1.32       0.48      queues, job and map registers gated
configuration registers     0.90       0.91      none
configuration slave         0.29       0.43      none
evaluator sequencer         0.23       0.30      held latitude denominator added
all                         33.71      16.58
==========================  =========  ========  ==============================================

The configuration slave and the sequencer rose a little. The slave's registers are
unchanged, and its share of the clock tree went from 0.06 to 0.19 mW, which the next
section traces. The sequencer now counts the 42 held denominator registers.

The ``cfg_clk`` tree
--------------------

The slave's clock-tree share is the ``cfg_clk`` tree, which clocks only the slave's 93
registers and the two registers of the configuration reset synchronizer. The table
compares the tree of release 1.1 (which ECO 1 froze, so eco1 measured the same tree) with
that of lp3. Structure and wire are from ``make clock-tree-report`` and ``make VARIANT=lp
clock-tree-report`` on the two routed databases (GDS ``81664b5d...`` and
``59ba2ef7...``, no layout rebuilt), slew and latency from the tree builder's lines in
each clock-tree stage log, and power from sign-off's ``power/instances.tsv`` of eco1 and
lpsign2, summed over the tree's cells.

=======================================  ============================  ============================
figure                                   release 1.1 (eco1)            lp3 (lpsign2)
=======================================  ============================  ============================
sinks                                    95                            95
spread of the sinks, x                   1316 to 1525 um (209 um)      1170 to 1505 um (335 um)
balance buffers at the root              9 ``buf_2``                   8 ``buf_2``
levels that the tree builder made        1, twelve leaves on the port  3 (2, 2 and 12 buffers)
buffers above the leaves                 2 ``buf_8`` (the flow's       3 ``buf_16``, 1 ``buf_8``
                                         split of the port's net)
leaf buffers, 7 or 8 registers each      12 ``buf_4``                  12 ``buf_16``
largest slew at a register (builder)     85.4 ps                       39.7 ps
latency of the built tree (builder)      341 to 346 ps                 432 to 436 ps
routed wire, above the leaves            821 um                        1048 um
routed wire, leaf nets                   990 um                        1150 um
power, leaf buffers                      0.062 mW                      0.141 mW
power, buffers above the leaves          0.016 mW                      0.058 mW
power, balance buffers                   0.018 mW                      0.016 mW
=======================================  ============================  ============================

Two things changed. The slave's 32 read-data registers sit 212 um further west in lp3
(mean x 1450 um before, 1238 um now), next to the configuration registers whose read
multiplexer feeds them, and those moved 230 um west as a group (mean x 1348 um before,
1118 um now). The version's placement holds gated clock pins out of global placement and
differs throughout, and we did not separate that setting's part from the rest. With
the wider spread the builder made two levels above the leaves instead of hanging them
all on the port. That accounts for the extra level and 390 um of wire, but not for the
leaf size. Each leaf still drives 7 or 8 registers over a box of 48 to 71 um (one of 143 um),
as in release 1.1 (50 to 74 um), whose ``buf_4`` leaves did it at 85.4 ps, near the builder's own aim of
83.6 ps. In lp3 every buffer of the tree is a ``buf_16`` or ``buf_8`` and the registers
see 39.7 ps. The other levels show the same pattern (``make VARIANT=compact
clock-tree-report`` and ``make VARIANT=fast clock-tree-report``): ``cfg_clk`` leaves
are ``buf_8`` in the compact derivative and ``buf_16`` in the fast grade, both with two
``buf_16`` above them, and ``buf_4`` only in release 1.1, whose leaves hang on the port.

The oversized leaves cost 0.08 mW and the new levels 0.04 mW, about 0.7% of the
version's power, because ``cfg_clk`` is free-running and its tree switches in every
cycle. This points to a gap in the flow, not in the design. The clock-tree stage takes
the builder's cell sizes as they come, with no bound on the tree's cells and no step
that downsizes a tree buffer whose slew lies far inside the aim. The ``clk`` tree of
lp3 has 44 ``buf_16`` leaves (0.64 mW in lpsign2) against 15 in release 1.1, and we did
not check those leaf by leaf. The item stays open, since a fix changes the clock-tree
stage and therefore the layout.

Part of the rise in the breakdown is bookkeeping. ``scripts/power_breakdown.py`` takes
a cell as clock tree by its name, so the flow's own clock buffers (the ``cfg_clk``
split and balance buffers and the SRAM root and delay buffers) go to logic. In eco1
they take 0.055 mW, 0.016 mW of which is the two split buffers of the ``cfg_clk`` tree.
In lpsign2 they take 0.030 mW. The generated tables stay as the script writes them.

Hold by class of path
---------------------

The plan asked for hold to be read split by free and gated registers (DR-34).
``scripts/hold_classes.tcl`` on the routed database with lpsign1's fast-corner SPEF, for
register-to-register endpoints with less than 1 ns of hold slack:

================  ===================  ===================
class             func                 shift
================  ===================  ===================
free to free      +0.166 ns (89)       +0.166 ns (63)
free to gated     +0.187 ns (7)        +0.187 ns (7)
gated to free     +0.148 ns (5)        +0.148 ns (5)
gated to gated    +0.119 ns (22)       +0.119 ns (22)
================  ===================  ===================

Sign-off's worst hold (+0.054 ns) is on a path from a port or into a macro, which the
report leaves out.

Our timing of the same layout with sign-off's SPEF (``make VARIANT=lp worst-paths
PATHS_SPEF_DIR=`` lpsign1's parasitics) gives the same worst setup path, +0.837 ns from
the point input's reciprocal into its scaling product, and a worst hold of +0.041 ns on
``rs_tdata`` at the fast corner, 13 ps below sign-off's +0.054 ns.

The project's own checks
------------------------

``make VARIANT=lp own-checks`` on the same build: 16 passed, 0 failed.

======================================  ==============================================================
check                                   result
======================================  ==============================================================
``check`` (floorplan and scan)          78 checks: die 1826.40 x 1220.94 um (1.1's), 2,229,925 um2,
                                        utilization 53.0% placed (plan 53.8%), keep-out empty, pins on
                                        their sides, 8 chains of 688 to 689 flops
``check-rules``                         all six figures 0; nearest metal beside a trunk 0.55 um
                                        (Metal4) and 1.06 um (Metal5)
``scan-sim-final``                      39,061 bits through 8 chains, routed netlist
``reset-xcheck``                        11 control outputs known after reset (the version's RTL)
``macro-clock``                         SRAM clocks 0.681 to 0.715 ns ahead of the register mean
``check-lef``, ``check-model``,         pass; views within 2.7 ps of the block in both modes
``check-scan-description``
each check's failing case               fails as it must
``lp-unit-cases``                       6 tests and 11 faulty copies, 17 passed (below)
======================================  ==============================================================

The version's unit tests (``tests/unit/lp/run.sh``): every output of release 1.2 and of
the version equal at every edge of ``clk`` and ``cfg_clk`` in all eleven bench runs
(14,623 to 63,689 edges of ``clk`` a run); 260 jobs in the workload, with 20 reads of
macro 0 in pass 0 and 20 of macro 1 in pass 1 each (release 1.2: 40 and 40); each of the
43 added gates open in exactly as many cycles as its events, from 0.1% (grid queue
entries) to 35.8% (coefficient capture) of the cycles; the lookup at 9 cycles; the
probed bench at 8.333 ns; the evaluator proofs with the define. The equivalence of the
placed netlist with the version's RTL (``make VARIANT=lp equiv``) gave EQUIVALENT, and
sign-off's ``equiv`` and ``rtl`` checks passed.

Mutants
-------

Sign-off's draw on the version's sources passed its bars (mutants 93.3%, control
mutants 80.0%, against 85.0% for release 1.2) with six survivors, the same kinds as
those of releases 1.1 and 1.2 (:doc:`mutants`)::

    survivor 0 (all): rtl/terrain_lookup.sv:205: u_terrain_lookup.read_valid stuck at 1
    survivor 10 (all): rtl/evaluator.sv:102: u_evaluator.drain_set_q inverted
    survivor 99 (control): rtl/point_context.sv:293: bit 1 of 'map_head + 2'd1' inverted ...
    survivor 100 (control): rtl/point_context.sv:165: u_point_context.g_context[3].div_hit inverted ...
    survivor 109 (control): rtl/config_registers.sv:98: '(state == STATE_IDLE) && request_sync[1]' inverted ...
    survivor 110 (control): rtl/result_output.sv:39: u_result_output.rs_tvalid stuck at 1 in 'rs_tvalid && rs_tready' ...

Sign-off's bench may not reach inside the design, so each is answered in the version's
unit tests (``make lp-unit-cases``), on copies of the version's sources with the define:

========  ==========================================  ============================================
mutant    copy                                        caught by
========  ==========================================  ============================================
0         tile read enable stuck on                   probes: tile macros read with no lookup owed
100       context 3's latitude hold inverted          probes: a division landed between the
                                                      quotients of context 3 and its height
109       access capture condition inverted for       probes (``coefaccess``): access registers
          ``wdata``                                   changed outside a capture cycle
110       pop without ``rs_tvalid``                   gate counts: entry 1's gate open in every
                                                      cycle against 65 events
10        none; proved equivalent as in 1.1, since    the ``drain_set`` proof passes with the
          sign-off's copy also inverts the hold path  define and fails on its copy
99        none; unreachable under the in-flight       the map-queue probe holds in all eleven
          limit, as in 1.1                            runs with the define and fails on a copy
                                                      with a two-entry result FIFO
========  ==========================================  ============================================

Mutant 99 rests on the probe over the bench's runs and the in-flight count, as in 1.1;
no proof covers the whole RTL.

Not run or open
---------------

- The global route's last iterations end with 1 track over on one gcell edge, against
  the flow's rule of none, although the router's final table shows none
  (:doc:`lp_layouts`).
- The probes and the port comparison run on the RTL, not on netlists. The netlists are
  covered by equivalence and by sign-off's gate-level run of the bench.
- The ``cfg_clk`` tree of lp3 has ``buf_16`` leaves where ``buf_4`` would meet the
  builder's slew aim (about 0.08 mW), and the clock-tree stage has no step that
  downsizes such buffers. The ``clk`` tree's 44 ``buf_16`` leaves were not examined.
- ``scripts/power_breakdown.py`` counts the flow's split, balance and SRAM clock
  buffers as logic (0.055 mW in eco1, 0.030 mW in lpsign2).
- The point context's two queues take a wider enable than their load condition,
  because their exact enable depends on registers without reset (DR-40), and the tile
  memory's select registers have two small gates of their own. Registers behind gates
  are 88%, not the plan's 91%.

Release run and fresh build
---------------------------

The release run lprel1 (``--release`` at ``f119b07``) failed 3 of its 11 faults before
planting them: the three faults of the model check name the views and SPEF that a clean
copy of the project needs, and the copy of the fast grade's configuration had renamed
``rawang_rpc_fast.lib`` and ``rawang_rpc_fast.spef`` (the fast corner's) to names that do
not exist, so the copy lacked them and its ``make check-model`` failed without the
fault. The other eight were caught and the record matched. The configuration was
corrected in ``f1d9e0e`` and the release run repeated as lprel2 on that commit, which
gave SIGNOFF PASS (32 passed): all eleven faults planted in the version's build and
caught, record matched, nothing pending.

``make signoff`` on a fresh clone of ``eef6e9d`` with an empty build folder (120
minutes at the default of 4 threads) built and signed off all five levels, with their
own checks:

==================  =================  ===============  ==============================
level               GDS sha256         sign-off         own checks
==================  =================  ===============  ==============================
release 1.1         ``81664b5d...``    PASS, 31         18 passed, 0 failed
ECO 1 (1.2)         ``ec7cff35...``    PASS, 32         7 passed, 0 failed (ECO checks)
compact (1.3)       ``60999293...``    PASS, 31         15 passed, 0 failed
fast grade (1.4)    ``07a17761...``    PASS, 31         17 passed, 0 failed
low power (1.5)     ``59ba2ef7...``    PASS, 31         16 passed, 0 failed
==================  =================  ===============  ==============================

Each GDS equals the one of its MANIFEST. The version's GDS is also the one of the
working build at 8 threads and of a scratch build at 4, and its text views equal those
under ``handoff/lp``. Later commits change the Makefile's design description rule and
worst-path target, the version's fault list and documents, none of which enters a layout.
