Releases
========

Rawang-RPC has been released seven times. Releases 1.0 and 1.1 are the frozen block ``rawang_rpc`` at
120 MHz, and release 1.2 adds the RESULTS register to it as an ECO on the routed database of release 1.1.
Releases 1.3 to 1.5 take the function of release 1.2 and lay it out afresh, in a smaller outline (1.3), at
150 MHz (1.4) and in half the power (1.5). Releases 1.0 to 1.5 are each a sign-off level of its own, signed
off by a recorded run and a release run of the sign-off command. Release 1.6 repairs the core reset in the
RTL that all five levels share and lays every level out again:

.. list-table::
   :header-rows: 1

   * - release
     - level
     - layout
     - sign-off run
     - release run, on commit
   * - 1.6, core-reset repair
     - all five
     - full7, eco6, c12, fast5, lp5
     - full7, esign6, compact3, fsign3, lpsign4
     - rel4, crel2, lprel3 on ``5f7e644``, frel3 on ``92e05fd``, erel1 on ``672ddef``
   * - 1.5, low-power version
     - ``rawang_rpc_lp``
     - lp3, flow of ``1ab18e5``
     - lpsign2
     - lprel2, ``f1d9e0e``
   * - 1.4, 150 MHz grade
     - ``rawang_rpc_fast``
     - fast4, built on ``0238bb6``
     - fsign2
     - frel1, ``ee21f42``
   * - 1.3, compact derivative
     - ``rawang_rpc_compact``
     - c8, commit ``7d0913b``
     - compact1
     - crel1, ``2b6e1e9``
   * - 1.2, ECO 1
     - ``rawang_rpc_eco``
     - ECO on the 1.1 database, clean rebuild of ``9420aaa``
     - eco1
     - rel3, ``84f5250``
   * - 1.1
     - ``rawang_rpc``
     - layout of ``f2cddcc``, clean rebuild of ``348f15b``
     - full4
     - rel2, ``a489825``
   * - 1.0
     - ``rawang_rpc``
     - layout of ``d19b304``
     - full3
     - rel1, ``c3dc38f`` (release commit ``0b0149a``)

The own checks of each level are ``make own-checks``, ``make eco-checks``, ``make VARIANT=compact
own-checks``, ``make VARIANT=fast own-checks`` and ``make VARIANT=lp own-checks``. The RTL of release 1.1
is that of commit ``4135f29`` (until release 1.5, that of ``26be15f``). ECO 1 changes it only through its
patch in ``eco/``, and the fast grade and the low-power version add their changes under the defines
``RAWANG_FAST`` and ``RAWANG_LP``, without which every module elaborates to the netlist of release 1.1.

Release 1.6: the core-reset repair
----------------------------------

Two defects of the RTL were in every level, and release 1.6 repairs both in commit ``4135f29``. An access
to the configuration port that met a one-cycle core reset could end with SLVERR and still be performed
after the reset, because the core raised its link before the slave could see it low. The core now raises
the link only after eight cycles with the request seen low. A core reset near the end of a coefficient
write could move the macros' enable, write enable and address in mid-cycle and write a wrong word, so the
registers that drive them take the core reset at a clock edge now. The interface text states the outcome
(an access that ends with SLVERR after a core reset was not performed after it), and two unit tests that
failed on the RTL before the repair pass on it (:doc:`../runs/core_reset`).

Every level was laid out again from the repaired RTL. The flow changed in five points that the new
layouts showed. The die is now a setting, the released 1826.40 x 1220.94 um, since the repaired cells
would have sized release 1.1's outline 0.48 um wider. The repair stage, which release 1.1 now runs too,
moves a clock trunk off an SRAM shape or a supply wire that it passed at single spacing, routes a trunk
that the router left on Metal2 and Metal3 again on the trunk layers, and in the compact derivative repairs
setup to a margin of 0.6 ns for sign-off's maximum RC. The testbench's workload now takes the rate over 64
intervals of whole rotations, and every level gives exactly 160.00 cycles a point (320 lane cycles):

.. list-table::
   :header-rows: 1

   * - level
     - layout, GDS sha256
     - sign-off run
     - setup (slow), hold (fast)
     - power, workload
     - own checks
   * - ``rawang_rpc``
     - full7, ``0ff717b5...``
     - full7, PASS (30 passed)
     - +1.039 ns, +0.062 ns
     - 34.33 mW
     - 18 passed
   * - ``rawang_rpc_eco``
     - eco6, ``72cb46ac...``
     - esign6, PASS (31 passed)
     - +0.921 ns, +0.062 ns
     - 34.47 mW
     - 7 passed (ECO checks)
   * - ``rawang_rpc_compact``
     - c12, ``f86b90ce...``
     - compact3, PASS (30 passed)
     - +0.685 ns, +0.081 ns
     - 34.23 mW
     - 15 passed
   * - ``rawang_rpc_fast``
     - fast5, ``67663369...``
     - fsign3, PASS (30 passed)
     - +0.135 ns, +0.060 ns (6.666 ns)
     - 45.02 mW
     - 17 passed
   * - ``rawang_rpc_lp``
     - lp5, ``4a665fc0...``
     - lpsign4, PASS (30 passed)
     - +0.701 ns, +0.064 ns
     - 17.50 mW (at most 28.0)
     - 16 passed

.. figure:: ../runs/full7_layout.png
   :alt: Finished layout of rawang_rpc at release 1.6, with the floorplan of release 1.1

   Layout of release 1.1 at release 1.6 (run full7), drawn by ``make picture``.

Each run is ``signoff run --record``, which renewed the figures of ``runs/signoff.csv``. The release runs
rel4, crel2, frel3 and lprel3 (``signoff run --release``) gave SIGNOFF PASS (32 passed) with their eleven
faults planted and caught; erel1, ECO 1's, gave SIGNOFF PASS (32 passed), with no fault listed for that level.
The power of every level rose by 2 to 6% against its earlier record, with the longer workload and the new
layouts.

ECO 1 on full7 first routed 256 nets again (eco4), one over its goal of 255. Most of the nets that moved were
routed neighbours that the router pushed aside at the pins of new cells, which legalization had put into
gaps between routed cells. The ECO stage now keeps one free site on each side of every new cell (commit
``0ea6f76``), and layout eco6 routes 244 nets again (:doc:`../runs/eco_reroute`).

Open on release 1.6:

- ECO 1's rerouted nets (244 against at most 255) vary with the router's seed by about 14 nets, and one
  seed of four gave about 257; a new router version could take the count over the goal again.
- The compact derivative's setup rests on the repair stage's margin of 0.6 ns (65 buffers), because
  sign-off's maximum RC reads its long read-mux wires about 0.6 ns worse than the flow's extraction.
- Every level's draw leaves the same five survivors (19, 97, 99, 100 and 108 in full7). The unit tests
  catch the two new ones (the monomial generator's gate probe and the link's hold at the port), and the
  other three keep their earlier answers.
- ``flow/cts.tcl`` and ``flow/repair.tcl`` give the trunk nets their layer range with the router's own
  command, which belongs behind ``tools/``.
- The repair stage routes a trunk that the router left below Metal4 (``clknet_5_6_0_clk`` of the compact layout) again
  without the trunk rule and restores the rule afterwards, so the double spacing of such a trunk rests on
  the stage's neighbour rounds and on ``make check-rules``, not on the router.
- The open items of releases 1.1 to 1.5 below stand, with the figures of the new layouts where the README
  gives them.

Release 1.5: the low-power version
----------------------------------

Release 1.5 (level ``rawang_rpc_lp``) is the function of release 1.2, the frozen RTL with the RESULTS
register of ECO 1, at 120 MHz on the die of release 1.1, in at most 28.0 mW in the sustained workload at the
typical corner. Its plan is :doc:`low_power`. The plan breaks the 33.71 mW of release 1.2 down by unit and
kind from sign-off's figures of run eco1, and it was reviewed before the RTL changed (DR-33 to DR-44 in
:doc:`design_review`). Registers and their clock tree took 70% of the power. About 2,770 registers were
clocked in every cycle, although a register's output changes in 1.1% of the cycles on average, and the two
coefficient macros took 6.78 mW because each pass of a job read both of them.

The define ``RAWANG_LP``, set in the version's own design description, makes two changes. First, pass 0 of
a job reads only the latitude macro and pass 1 only the longitude macro. Each word gives both mantissas of
its term to the two lanes, so a job reads 40 words instead of 80. Second, 43 clock gates with ``scan_mode``
as test enable hold the register groups of the units that had no gate. Each gate opens on its group's load
condition or on the valid that enters a pipeline stage, and 88% of the registers now sit behind a gate.
Every output port is cycle for cycle that of release 1.2, which a unit test compares in every bench run.

In the layout the gated clock pins are held out of global placement, because the placer otherwise pulled
each gated group together (:doc:`../runs/lp_layouts`). ``make VARIANT=lp TARGET`` builds the version in
``build/rawang_rpc_lp``, and its views are kept under ``handoff/lp``. The figures below come from sign-off
run lpsign2 (``signoff run signoff/rawang_rpc_lp.toml --record`` on layout lp3, which was built with the
flow of commit ``1ab18e5``, :doc:`../runs/lp_signoff`), unless the row names a make target.

.. figure:: ../runs/lp_layout.png
   :alt: Layout of the low-power version, with the same floorplan as release 1.1

   Layout lp3 of the low-power version (commit ``1ab18e5``), drawn by ``make VARIANT=lp picture``.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - power, sustained workload, typical corner
     - at most 28.0 mW
     - 16.58 mW (release 1.2: 33.71 mW)
     - lpsign2
   * - core clock at the slow corner, 5% OCV, 250 ps uncertainty
     - 8.333 ns
     - setup slack +0.837 ns
     - lpsign2
   * - AXI4-Lite clock, core clock divided by two
     - 16.666 ns
     - timed in func at every corner
     - lpsign2
   * - hold at the fast and slow corners, 50 ps uncertainty
     - slack >= 0
     - +0.054 ns (fast), +0.310 ns (slow)
     - lpsign2
   * - scan shift mode, 25 MHz
     - slack >= 0
     - setup +16.86 ns, hold +0.054 ns (fast)
     - lpsign2
   * - port budgets (3.3, 4.2, 3.75 and 8.3 ns)
     - from the mean clock arrival, skew at most 0.5 ns
     - port skew 0.084 ns (func), 0.087 ns (shift)
     - lpsign2
   * - function
     - that of release 1.2 at every port
     - every output equal in every cycle of all 11 bench runs
     - ``make lp-unit``
   * - sustained rate
     - at most 320 lane cycles a point
     - 160.00 cycles at 2 lanes, 320 lane cycles
     - rate15, bench ``workload``
   * - elevation lookup latency
     - at most 9 cycles
     - 9 cycles
     - ``make lp-unit``
   * - coefficient reads a job
     - (plan: half of the 80 of release 1.2)
     - 20 of each macro, 40
     - ``make lp-unit``
   * - registers behind a clock gate
     - (plan: about 91%)
     - 4,863 of 5,508 (88%), clocked in 19.6% of the cycles on average
     - lpsign2, ``scripts/power_breakdown.py``
   * - static IR drop, each rail
     - 3%
     - 0.255% (3.05 mV, VSS)
     - lpsign2
   * - DRC, LVS, antennas
     - no marker, no waiver
     - 0 markers, LVS clean
     - lpsign2
   * - manufacturability rules
     - all six figures 0
     - 0, nearest metal beside a trunk 0.55 um
     - ``make VARIANT=lp check-rules``
   * - outline
     - that of release 1.1, die at most 2,250,000 um2
     - 1826.40 x 1220.94 um, 2,229,925 um2
     - ``make VARIANT=lp check``
   * - utilization
     - 53.8% placed as in release 1.1 (plan)
     - 53.0% placed
     - ``make VARIANT=lp check``
   * - keep-out and pin sides
     - as in release 1.1
     - keep-out empty, pins at the places of release 1.1
     - ``make VARIANT=lp check``
   * - scan
     - eight chains
     - 8 chains of 688 to 689 flops, shifted on the routed netlist
     - ``make VARIANT=lp scan-sim-final``
   * - SRAM clock lead
     - about 0.6 ns
     - 0.681 to 0.715 ns
     - ``make VARIANT=lp macro-clock``
   * - cells
     - at most 64,000
     - 43,334 at synthesis, 49,098 placed (release 1.2: 45,281 and 51,063)
     - lpsign2
   * - hand-off views
     - within 20 ps of the block, both modes
     - 2.7 ps worst
     - ``make VARIANT=lp check-model``
   * - hand-off GDS
     - rebuilds to the same bytes
     - sha256 ``59ba2ef7...``
     - :doc:`../runs/lp_signoff`

Release 1.5 is signed off at 16.58 mW. Run lpsign2 gave SIGNOFF PASS (30 passed). The release run lprel2
(``--release`` on commit ``f1d9e0e``) gave SIGNOFF PASS (32 passed), with the eleven release faults planted
in the version's build and caught, and the record matched.

A first release run, lprel1 (at commit ``f119b07``), failed three of its faults. The version's configuration
had been copied from the fast grade's, and it named fast-corner views and SPEF that do not exist. The clean
copy of the project therefore lacked them, and its model check failed before the fault was planted. The other
eight faults were caught. Commit ``f1d9e0e`` corrected the configuration, and lprel2 ran on it.

``make VARIANT=lp own-checks`` passes 16 of 16. Among them are the version's unit tests with eleven failing
cases. They compare every output with that of release 1.2 in every cycle of all eleven bench runs, count 20
reads of each coefficient macro a job, hold each added gate open exactly as often as its group loads, and run
the lookup at 9 cycles, the probes at 8.333 ns and the evaluator proofs with the define. The placed netlist is
equivalent to the version's RTL (``make VARIANT=lp equiv``). Sign-off's mutant draw leaves six survivors of
the kinds seen in releases 1.1 and 1.2. Four of them are caught by the version's probes and gate counts on
copies of its sources, mutant 10 is proved equivalent, and mutant 99 rests on the map-queue probe, as in
release 1.1.

``make signoff`` on a fresh clone of ``eef6e9d`` with an empty build folder built all five levels in
120 minutes, to the GDS sums of their manifests (``81664b5d...``, ``ec7cff35...``, ``60999293...``,
``07a17761...`` and ``59ba2ef7...``), and gave SIGNOFF PASS for each, with all own checks passing. The later
commits change no layout input. A CI run on ``eef6e9d`` had failed the steps ``lp-bench`` and
``lp-signoff-early`` in a fresh build folder, which did not yet hold ``build/rawang_rpc_lp``, and commit
``d547cd4`` makes that folder first. CI (``.ci/run`` with an empty HOME in a fresh clone) then passed 25 of
25 steps on ``f3718ad`` in 8.4 minutes.

Open on release 1.5:

- The last iterations of the global route leave 1 track over on one gcell edge, against the flow's rule of
  none, while the router's final table shows none. The version went to detailed routing with it
  (:doc:`../runs/lp_layouts`).
- 88% of the registers are gated against the plan's 91%, because the point context's queues and the tile
  select registers take wider enables.
- The probes and the port comparison run on the RTL only. The netlists are covered by equivalence and by
  sign-off's gate-level run of the bench.
- CI runs the version's bench, placement, floorplan check and early sign-off. It does not run the version's
  unit tests, which run the bench twice over, nor its routing.
- The configuration slave's share of the clock tree rose from 0.06 to 0.19 mW. The ``cfg_clk`` tree has a
  level more, because the slave's read-data registers spread 126 um wider, and its leaves are ``buf_16``
  where release 1.1's ``buf_4`` met the tree builder's slew aim. The clock-tree stage has no step that
  bounds or downsizes tree cells, which costs about 0.08 mW here, and the ``clk`` tree's 44 ``buf_16``
  leaves were not examined (:doc:`../runs/lp_signoff`, section on the ``cfg_clk`` tree).
- The power breakdown script counts the flow's split, balance and SRAM clock buffers as logic, 0.055 mW in
  eco1 and 0.030 mW in lpsign2.

No limit of the version was found to misstate the requirements.

Release 1.4: the 150 MHz grade
------------------------------

Release 1.4 (level ``rawang_rpc_fast``) is the function of release 1.2, the frozen RTL with the RESULTS
register of ECO 1, with ``clk`` at 6.666 ns and ``cfg_clk`` at 13.332 ns on the die of release 1.1. Its plan
is :doc:`fast`, reviewed before the RTL changed (DR-28 to DR-32 in :doc:`design_review`). The grade is built
from the same sources. The define ``RAWANG_FAST``, set in the grade's own design description, splits the
monomial generator's products and the point input's scaling product into registered partial products and
adds a feed stage to the point input. Without it every module elaborates to the frozen netlist.

Most of the timing that the grade needed came from the clock tree. The slow-corner Liberty of the 512x32
tile macro gives 6.38 to 6.69 ns from its clock to its data, so the SRAM clocks now lead the registers by
a nanosecond. The lead is made by delay ahead of the register tree, which the port budgets do not see.
A point reaches its context two cycles later than in release 1.2, and the rate in cycles is unchanged.
``make VARIANT=fast TARGET`` builds the grade in ``build/rawang_rpc_fast``, and its views are kept under
``handoff/fast``. The figures below come from sign-off run fsign2 (``signoff run
signoff/rawang_rpc_fast.toml --record`` on layout fast4, built on commit ``0238bb6``,
:doc:`../runs/fast_signoff`), unless the row names a make target.

.. figure:: ../runs/fast_layout.png
   :alt: Layout of the fast grade, with the same floorplan as release 1.1

   Layout fast4 of the fast grade (commit ``0238bb6``), drawn by ``make VARIANT=fast picture``.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - core clock at the slow corner, 5% OCV, 250 ps uncertainty
     - 6.666 ns
     - setup slack +0.102 ns
     - fsign2
   * - AXI4-Lite clock, core clock divided by two
     - 13.332 ns
     - timed in func at every corner
     - fsign2
   * - hold at the fast and slow corners, 50 ps uncertainty
     - slack >= 0
     - +0.067 ns (fast), +0.313 ns (slow)
     - fsign2
   * - scan shift mode, 25 MHz
     - slack >= 0
     - setup +18.25 ns, hold +0.067 ns (fast)
     - fsign2
   * - port budgets (3.3, 4.2, 3.75 and 8.3 ns)
     - from the mean clock arrival, skew at most 0.5 ns (1.2 ns in shift)
     - port skew 0.065 ns (func), 0.067 ns (shift)
     - fsign2
   * - sustained rate
     - at most 320 lane cycles a point
     - 160.00 cycles at 2 lanes, 320 lane cycles
     - rate14, bench ``workload`` at 6.666 ns
   * - elevation lookup latency
     - at most 9 cycles
     - 9 cycles
     - ``make VARIANT=fast fast-unit``
   * - static IR drop, each rail
     - 3%
     - 0.414% (VSS), 0.249% (VDD), fed every 150 um
     - fsign2
   * - DRC, LVS, antennas
     - no marker, no waiver
     - 0 markers, LVS clean
     - fsign2
   * - manufacturability rules
     - all six figures 0
     - 0, nearest metal beside a trunk 0.46 um
     - ``make VARIANT=fast check-rules``
   * - outline
     - that of release 1.1, die at most 2,250,000 um2
     - 1826.40 x 1220.94 um, 2,229,925 um2
     - ``make VARIANT=fast check``
   * - utilization
     - starts at 52% in the requirements, and the outline is fixed
     - 54.2% at the floorplan, 56.2% placed (plan 55.7%)
     - ``make VARIANT=fast check``
   * - keep-out and pin sides
     - as in release 1.1
     - keep-out empty, pins at the places of release 1.1
     - ``make VARIANT=fast check``
   * - scan
     - eight chains
     - 8 chains of 711 to 712 flops, shifted on the routed netlist
     - ``make VARIANT=fast scan-sim-final``
   * - SRAM clock lead
     - 1.0 ns, each pin 0.9 to 1.2 ns (plan)
     - 1.024 to 1.057 ns
     - ``make VARIANT=fast macro-clock``
   * - cells
     - at most 64,000
     - 47,257 at synthesis, 53,439 placed at sign-off
     - fsign2
   * - power (workload, typical corner)
     - not specified
     - 43.6 mW
     - fsign2
   * - hand-off views
     - within 20 ps of the block, both modes
     - 6.6 ps worst
     - ``make VARIANT=fast check-model``
   * - hand-off GDS
     - rebuilds to the same bytes
     - sha256 ``07a17761...``, equal in two builds
     - :doc:`../runs/fast_signoff`

Release 1.4 is signed off at 150 MHz. Run fsign2 gave SIGNOFF PASS (30 passed). The release run frel1
(``--release`` on commit ``ee21f42``, which holds the record of fsign2) gave SIGNOFF PASS (32 passed), with
the eleven release faults planted in the grade's build and caught, and the record matched. The DRC of the
release run left out the kit's extra rules, as sign-off does at a release of over 10,000 cells, and fsign2
ran them. An earlier run, fsign1 on layout fast3, also passed, but our trunk check then found 2.36 um of
trunk wire on Metal3, which layout fast4 removes by moving one trunk buffer two sites
(:doc:`../runs/fast_layouts`).

``make VARIANT=fast own-checks`` passes 17 of 17. Among them are the grade's unit tests with their six
failing cases, the bench's probes at 6.666 ns and the evaluator proofs on the grade's sources. The placed
netlist is equivalent to the grade's RTL (``make VARIANT=fast equiv``). Nothing is pending.

``make signoff`` on a clean checkout of ``ee21f42`` rebuilt all four levels to the GDS sums of their
manifests (``81664b5d...``, ``ec7cff35...``, ``60999293...`` and ``07a17761...``). It gave SIGNOFF PASS for
releases 1.1, 1.2 and 1.3 with all their own checks, but it failed the grade's sign-off, because the sign-off
target did not build the grade's design description. After the fix (commit ``03e8d03``) the grade's sign-off
in the same clean build gave SIGNOFF PASS (30 passed) and its own checks passed 17 of 17. CI (``.ci/run`` with
an empty HOME in a fresh clone) passed 21 of 21 steps on ``2b41da8`` in 9.5 minutes and again on
``2d716f6`` in 7 minutes.

Our own timing had read the lookup's vertical step at +0.014 ns, and the plan had expected a drop of 0.65%.
Timed again with sign-off's extraction (``PATHS_SPEF``), the vertical step reads +0.101 ns as in sign-off.
The difference is the router's extraction of coupling capacitance. The drop of 0.414% is that of one ground
rail between pairs 1 and 2, fed through a single via stack, whose clock buffers are smaller in the grade
(:doc:`../runs/fast_signoff`). The plan's class figures now say that they come from the router's extraction.

Open on release 1.4:

- The global route ends with 4 tracks over in the pair channels, which the detailed router clears, so the
  grade went to detailed routing against the flow's rule. Two changes judged at global route did not clear
  it (:doc:`../runs/fast_layouts`).
- The setup margin is 0.10 ns.
- The four mutants that survive in release 1.1 survive the grade's draw as well (numbered 10, 19, 101 and
  102 there), and the same proofs and probes were run on the grade.
- CI runs the grade's bench, unit tests, placement, floorplan check and early sign-off, but not its routing.
- The vertical step was not timed at global route, so the plan's rule for classes under +0.1 ns there was
  not applied.

Release 1.3: the compact derivative
-----------------------------------

Release 1.3 (level ``rawang_rpc_compact``) is the function of release 1.2, the frozen RTL with the RESULTS
register of ECO 1, laid out afresh for a smaller slot in the chip. Its outline is 3:2 at 1683.84 x 1122.66
um, within 85% of the die of release 1.1. The sources are the patched copy that ``make eco`` makes,
synthesized with the frozen settings. The sign-off configuration is ``signoff/rawang_rpc_compact.toml``,
which includes the locked limits. The flow is the same set of scripts with the settings of
``flow/variants/compact.tcl`` over ``flow/settings.tcl`` (``make VARIANT=compact ...``), and ``make`` still
rebuilds release 1.1 and ECO 1 byte for byte (GDS sums ``81664b5d...`` and ``ec7cff35...`` from a fresh
build folder on commit ``7d0913b``). The plan is :doc:`compact`, reviewed before the first layout (DR-22 to
DR-27 in :doc:`design_review`), and the eight layouts that led to it are in
:doc:`../runs/compact_layouts`.

The coefficient macros moved to the south-east corner, which removes the neck beside pair 3 that overflowed
in release 1.1. The slots of the north row share 2 to 1 the 154.08 um that remain west of the keep-out once
the west alley is taken. Alleys of 19.2 um give the closed channel ends a way out, and a repair stage on the
routed database keeps slew, load and the trunks' double spacing within their limits. The figures below come
from sign-off run compact1 (``signoff run signoff/rawang_rpc_compact.toml --record`` on layout c8 of commit
``7d0913b``, :doc:`../runs/compact_signoff`), unless the row names a make target. ``make VARIANT=compact
TARGET`` runs each own check.

.. figure:: ../runs/compact_layout.png
   :alt: Layout of the compact derivative, with tile pairs 0 to 2 in the north row, pair 3 in the south-west
         and the coefficient macros in the south-east corner

   Layout c8 of the compact derivative (commit ``7d0913b``, run compact1), drawn by ``make VARIANT=compact
   picture``. Tile pairs 0 to 2 form the north row with slots of 102.7 and 51.4 um, pair 3 sits in the
   south-west, the coefficient macros in the south-east corner and the keep-out in the north-east.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - die
     - 3:2, at most 1,900,000 um2
     - 1683.84 x 1122.66 um, 1,890,380 um2 (ratio 1.500)
     - compact1
   * - utilization (cells entering placement over the core less macros and keep-out)
     - set by the outline
     - 67.9% at the floorplan, 70.3% placed
     - ``make VARIANT=compact check``
   * - core clock at the slow corner, 5% OCV, 250 ps uncertainty
     - 8.333 ns
     - setup slack +0.403 ns
     - compact1
   * - hold at the fast and slow corners
     - slack >= 0
     - +0.079 ns (fast), +0.217 ns (slow)
     - compact1
   * - scan shift mode, 25 MHz
     - slack >= 0
     - setup +16.78 ns, hold +0.079 ns (fast)
     - compact1
   * - port budgets
     - from the mean clock arrival, skew at most 0.5 ns (1.2 ns in shift)
     - port skew 0.073 ns (func), 0.156 ns (shift)
     - compact1
   * - sustained rate
     - 320 / lanes cycles a point
     - 160.00 cycles at 2 lanes, 320 lane cycles
     - rate13, bench ``workload``
   * - static IR drop, each rail
     - 3%
     - 0.285% (VDD), 0.253% (VSS), fed every 150 um
     - compact1
   * - DRC with the kit's main and extra rules, LVS, antennas
     - no marker, no waiver
     - 0 markers, LVS clean, 0 antenna faults
     - compact1
   * - manufacturability rules
     - all six figures 0
     - 0, nearest metal beside a trunk 0.46 um
     - ``make VARIANT=compact check-rules``
   * - keep-out
     - north-east 15% x 20% of the new outline, empty on Metal1 to Metal5
     - empty, from (1431.26, 898.13) um
     - ``make VARIANT=compact check``
   * - pin sides
     - points and tile loads west, results east, AXI4-Lite and clocks south
     - as specified
     - ``make VARIANT=compact check``
   * - scan
     - eight chains
     - 8 chains of 682 to 683 flops, shifted on the routed netlist
     - ``make VARIANT=compact scan-sim-final``
   * - SRAM clock pins early
     - about 0.6 ns before the register mean
     - 0.698 to 0.724 ns
     - ``make VARIANT=compact macro-clock``
   * - cells
     - planned about 32,000, at most 64,000
     - 45,281 at synthesis, 49,592 after placement, 50,998 at sign-off (clock tree and repairs)
     - compact1, ``place`` log
   * - power (workload, typical corner)
     - not specified
     - 32.9 mW
     - compact1
   * - hand-off views
     - within 20 ps of the block, both modes
     - 3.6 ps worst
     - ``make VARIANT=compact check-model``
   * - hand-off GDS
     - rebuilds to the same bytes
     - sha256 ``60999293...``, equal in two builds
     - :doc:`../runs/compact_signoff`

Release 1.3 is signed off. Run compact1 gave SIGNOFF PASS (30 passed), and the release run crel1
(``--release`` on commit ``2b6e1e9``, which holds the record of compact1) gave SIGNOFF PASS (32 passed), with
the eleven release faults planted in the derivative's build and caught, and the record matched. Nothing is
pending.

``make signoff`` on a clean checkout of commit ``ba01087`` rebuilt release 1.1, ECO 1 and the derivative from
synthesis in 74 minutes. It gave SIGNOFF PASS at all three levels (30, 31 and 30 passed), with the own checks
18 of 18, the ECO's 7 of 7 and the derivative's 15 of 15, and the three GDS sums of the manifests
(``81664b5d...``, ``ec7cff35...`` and ``60999293...``). The derivative's views are kept under
``handoff/compact``, and :doc:`integration` gives its outline, its pin places and what differs from release
1.2.

Open on release 1.3:

- Global routing of c8 ends with 1,206 tracks over, mostly at the mouth of pair 0 and in the alleys. The
  detailed router clears them, so the layout went to detailed routing against the flow's rule of no global
  overflow.
- The setup slack is 0.54 ns below that of release 1.1.
- The drop fell to 0.285% where the plan expected about 0.64%, and we did not trace why the worst point of
  release 1.1 has no counterpart in c8.
- CI runs the derivative's flow through placement, its floorplan check and the early sign-off, but not the
  routing.

Release 1.2: ECO 1, the RESULTS register
----------------------------------------

Release 1.2 adds a read-only register, RESULTS at 0x00C, which counts the results sent on the result stream
since the last core reset, so that software can follow the block's progress. It is the block's first
functional ECO. The frozen RTL and scripts of release 1.1 stay as they are, and ``make`` still rebuilds the
1.1 database byte for byte. ``make eco`` applies the patch in ``eco/`` (RTL, testbench, unit tests and
interface text) to a copy of the sources, derives the functional patch and runs ``flow/eco.tcl`` on the
routed database (:doc:`../runs/eco1`). Its sign-off configuration, ``signoff/rawang_rpc_eco.toml``, includes
the same locked limits, freezes ports, pins, pin order, outline, placement and clock tree against the 1.1
database, and sets its own goals.

Release 1.2 is commit ``84f5250``, on which the release run rel3 (``signoff run --release`` on the ECO's
configuration) passed with 32 checks. The figures below come from run eco1 (:doc:`../runs/release12`), which
gave SIGNOFF PASS (31 passed).

.. list-table::
   :header-rows: 1

   * - ECO target
     - goal or limit
     - measured
     - run
   * - cells added
     - at most 125, set from the released patch with a quarter over (at most 650 when eco1 ran)
     - 98 (88 of the patch, 10 of repair)
     - eco1
   * - cells moved
     - 0
     - 0
     - eco1
   * - nets rerouted
     - at most 255, a quarter over the released patch (at most 1,500 when eco1 ran)
     - 203
     - eco1
   * - ports, pins, pin order, outline, clock tree but the new sinks
     - unchanged
     - unchanged (frozen 7 of 7)
     - eco1
   * - setup at the slow corner
     - slack >= 0
     - +0.858 ns
     - eco1
   * - hold at the fast corner, func and shift
     - slack >= 0
     - +0.081 ns, +0.050 ns
     - eco1
   * - DRC, LVS
     - no marker
     - 0 markers, LVS clean
     - eco1
   * - equivalence of the ECO netlist with the patched RTL
     - proved
     - EQUIVALENT
     - ``make eco-equiv``
   * - scan
     - eight chains, lengths within one flop
     - 8 chains of 682 to 683 flops
     - ``make eco-scan-sim``
   * - manufacturability rules
     - all six figures 0
     - 0
     - ``make eco-check-rules``
   * - hand-off views of the ECO
     - within 20 ps of the block
     - 2.1 ps worst (func), 4.4 ps (shift)
     - ``make eco-view-checks``

The ECO's views are kept under ``handoff/eco1``. Nothing changes at the pins, and each scan chain is two flops
longer (:doc:`integration`).

The goals of eco1 were set before its first run from the whole-cone patch, at 650 cells added and 1,500
nets rerouted. Commit ``be8b159``, after the release, set them again from the released patch, and the first
sign-off to judge the new goals was the clean ``make signoff`` of ``ba01087``, where 98 cells added and 203
nets rerouted passed (:doc:`../runs/compact_signoff`). The ECO's GDS has rebuilt to the sum of its manifest
(``ec7cff35...``) in every later ``make signoff``.

Open on release 1.2:

- Mutant 110 of the ECO's draw (the access capture condition inverted) survives sign-off's bench, because
  the slave holds its access registers through every access and no port can show it. A probe in the patched
  unit tests catches it.
- The ECO's new flops hang on clock leaves whose sinks lie up to 403 um away, since nearer leaves were full
  or outside the arrival window.
- The patch script's own proof has no failing case. The equivalence check of the ECO netlist stands behind
  it.
- CI does not run the ECO.

Release 1.1
-----------

Release 1.1 (commit ``a489825``) corrects the hand-off of release 1.0 and changes no RTL. Its layout was built
from a clean checkout of commit ``348f15b`` by ``make signoff``, which gave SIGNOFF PASS (31 passed) and
passed all 18 own checks. The figures come from sign-off run full4 (``signoff run --record`` on that layout,
:doc:`../runs/release11`), unless the row names another run or a make target, which is then the own check.
The release run rel2 (``signoff run --release``) passed on commit ``a489825`` with 32 checks, the eleven
release faults planted and caught. That commit adds to ``348f15b`` the record of full4 and one commit of
documents (``f2acafb``, integration notes and specification), and no layout input.

.. figure:: ../runs/layout.png
   :alt: Finished layout of rawang_rpc, with tile macro pairs in the north row and the south-west, the
         coefficient macros at the south centre and the keep-out in the north-east

   Layout of release 1.1 (commit ``f2cddcc``, run full4), drawn by ``make picture``.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - core clock at the slow corner (1.08 V, 125 C), 5% OCV, 250 ps uncertainty
     - 8.333 ns
     - setup slack +0.941 ns
     - full4
   * - hold at the fast and slow corners, 50 ps uncertainty
     - slack >= 0
     - +0.085 ns (fast), +0.306 ns (slow)
     - full4
   * - scan shift mode, 25 MHz
     - slack >= 0
     - setup +18.69 ns, hold +0.079 ns (fast)
     - full4
   * - AXI4-Lite clock, core clock divided by two
     - 16.666 ns, 0 to 0.6 ns behind clk
     - timed in func at every corner
     - full4
   * - port budgets (3.3, 4.2, 3.75 and 8.3 ns)
     - from the mean clock arrival, skew at most 0.5 ns
     - port skew 0.081 ns (func, slow), 0.177 ns (shift)
     - full4
   * - sustained rate
     - 320 / lanes cycles a point
     - 160.00 cycles at 2 lanes, 320 lane cycles
     - rate11, bench ``workload``
   * - elevation lookup latency
     - at most 9 cycles
     - 9 cycles
     - ``make unit``
   * - static IR drop, each rail, typical corner, workload activity
     - 3%
     - 0.487% (5.84 mV) on the worse rail, fed every 150 um
     - full4
   * - DRC with the kit's main and extra rules, LVS
     - no marker, no waiver
     - 0 markers, LVS clean
     - full4
   * - manufacturability rules
     - zero trunk wiring below Metal4, lost padding and reserved-track wiring, trunks at double spacing
     - 0, 0 and 0, no metal within 0.42 um beside a trunk (nearest 0.46 um)
     - ``make check-rules``
   * - reserved tracks free of all block metal
     - none on or within spacing, outside the SRAMs
     - 0, all 727 Metal5 tracks open end to end
     - ``make check-rules``, ``make check-lef``
   * - scan
     - full scan in eight chains
     - 8 chains of 680 to 681 flops, one lockup latch, shifted on the routed netlist
     - ``make scan-sim-final``
   * - outline
     - 3:2, 52% starting utilization, die at most 2,250,000 um2
     - die 1826.40 x 1220.94 um (2,229,925 um2), core 1811.04 x 1205.82 um
     - full4
   * - keep-out for the chip's monitor
     - north-east 15% x 20%, nothing on Metal1 to Metal5
     - empty
     - ``make check``
   * - SRAM clock pins early (DR-12)
     - about 0.6 ns before the register mean
     - 0.557 to 0.589 ns
     - ``make macro-clock``
   * - cells
     - about 32,000 (the requirements' estimate), at most 64,000
     - 45,100 at synthesis at two lanes, 50,965 placed
     - full4
   * - power (workload, typical corner)
     - not specified
     - 33.6 mW
     - full4
   * - hand-off timing views
     - within 20 ps of the block at each port, bounds included, both modes
     - func 2.1 ps (slow), 1.3 ps (typical), 1.1 ps (fast), shift 4.3 ps (slow), 2.7 ps (fast)
     - ``make check-model``
   * - hand-off GDS
     - rebuilds to the same bytes
     - sha256 ``81664b5d...``, equal in three builds
     - :doc:`../runs/release11`

What changed against release 1.0, and why:

- The GDS is written with zero dates and a fixed library name. The 1.0 GDS carried the time it was written,
  so a rebuild from the same sources gave another sum, and the delivered file could not be checked. Three
  builds of the 1.1 layout gave one sum, the one in ``handoff/MANIFEST``.
- The functional timing views carry the bounds of ``rst_n``, ``cfg_rst_n``, ``scan_in`` and ``scan_out``.
  The 1.0 views gave these pins arcs that counted the clock insertion delay, which their
  ``-ignore_clock_latency`` bounds leave out, so they were 0.5 to 1.6 ns off. Their arcs now come from a
  timing run with ideal clocks. Shift views at the slow and fast corners are new, written with ``scan_en`` free,
  and ``make check-model`` compares every figure of all five views and fails on a pin with neither arc nor
  bound. The 17.7 ps of 1.0 at ``pt_tdata[39]`` came from the check, which read the port's arrival before the
  driving cell on one side and after it on the other, and not from the view (:doc:`../runs/views`).
- The clock trunks' double spacing is measured. ``make check-rules`` has a sixth figure, metal beside trunk
  wiring nearer than twice the layer's spacing. It read 2 on the 1.0 layout (a supply jog 0.34 um from an
  SRAM clock trunk), since the router keeps the trunk rule's spacing only to routed nets. The route stage now
  blocks supply metal in the trunks' guides one spacing wider while the detailed router runs, and the figure
  reads 0 (:doc:`../runs/trunk_spacing`). The rerouted layout is what changed between the databases of the
  two releases. Its functional timing is that of 1.0 within 6 ps, and its shift setup within 8 ps.
- Three new release faults (a wire at single spacing beside a trunk, a reset arc 0.1 ns late, the fast shift
  view read as the slow one) are planted by sign-off's release run and caught.

Open on release 1.1:

- The block holds 45,100 cells at synthesis with two lanes, 41% above the requirements' estimate of 32,000
  (the trial synthesis of the RTL gave 45,233 at two lanes and 49,380 at four, :doc:`../runs/synthesis`).
  The sizing rule picked two lanes, which halves the point rate against four lanes and meets the limit of
  320 lane cycles a point exactly.
- Four mutants survive sign-off's draw, which still passes its bars (28 of 30, 18 of 20), and none changes a
  port. Mutant 9 is proved equivalent, mutants 99 and 100 cannot be reached under the in-flight limit and the
  spacing of divisions, and mutant 19 only adds reads, which the unit tests' probes catch
  (:doc:`../runs/mutants`).
- The equivalence check in CI takes an unknown value of the RTL reference as don't-care. Sign-off's own
  equivalence and RTL checks pass without that allowance.
- In shift, ``scan_en`` must change at least 0.93 ns after the ``clk`` edge at the block's pin for hold at
  the fast corner, about 0.35 ns later than the shift budget's earliest arrival. Sign-off holds ``scan_en``
  at 1 in both modes and does not see it, and the integration notes ask the tester to change ``scan_en``
  with the clocks stopped or to allow the margin (:doc:`../runs/views`).
- The views have empty clock-insertion tables, and ``scan_mode`` has no arc in either mode.
- No chip-level router or timer has read the hand-off views.

Release 1.0
-----------

Release 1.0 is commit ``0b0149a``, with the layout of commit ``d19b304`` (:doc:`../runs/closure`). Run full3
(``signoff run --record`` on that layout, rebuilt in a clean clone) gave SIGNOFF PASS (30 passed), and the release run
rel1 passed on commit ``c3dc38f`` with 32 checks, its eight release faults planted and caught
(:doc:`../runs/release`). Commit ``0b0149a`` adds only documents and the record of rel1 to ``c3dc38f``.
The table of release 1.0 gave 50,975 placed cells, which is the flow's own count before sign-off's reading.
Sign-off's record of that layout reads 50,965, as that of release 1.1 does.
