# Rawang-RPC

Rawang-RPC is the terrain-corrected RPC geolocation pipeline of an earth-observation
image processor. It takes image points (line, sample, tag) on an AXI4-Stream,
evaluates the inverse rational polynomial camera model in four height iterations
against a 64 x 64 elevation tile, maps the ground position to the output grid and
sends the result on a second AXI4-Stream. Coefficients and constants are written over
AXI4-Lite. The block is one flat level, `rawang_rpc`, on IHP SG13G2 at 120 MHz, with
45,100 standard cells after synthesis, two MAC lanes and ten SRAM macros. Release 1.3
is a compact derivative of the same function in 85% of the die, release 1.4 a
150 MHz grade of it on the same die, and release 1.5 a low-power version at 120 MHz
that takes half the power of release 1.2.

![Finished layout of rawang_rpc: tile macro pairs in the north row and south-west, coefficient macros at the south centre, keep-out in the north-east](runs/layout.png)

*Layout of release 1.1 (commit `f2cddcc`, run full4), drawn by `make picture`.*

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip-level requirements in
[doc/integration.rst](doc/integration.rst), and the review findings with the tests
that cover them in [doc/design_review.rst](doc/design_review.rst). Runs are recorded
in [runs/](runs/README.rst).

## Targets and results

Release 1.1 is commit `a489825`. Its layout was built from a clean checkout of
commit `348f15b` by `make signoff`, which gave SIGNOFF PASS (31 passed) and passed all
18 own checks; the figures come from sign-off run `full4` (`signoff run --record` on
that layout, [runs/release11.rst](runs/release11.rst)) unless the row names another
run or a make target. The release run `rel2` (`signoff run --release`) passed on
commit `a489825`, which adds only full4's record to `348f15b`. Own checks are the make targets named.

| target | specification | measured | run |
|---|---|---|---|
| core clock at the slow corner (1.08 V, 125 C), 5% OCV, 250 ps uncertainty | 8.333 ns | setup slack +0.941 ns | full4 |
| hold at the fast and slow corners, 50 ps uncertainty | slack >= 0 | +0.085 ns (fast), +0.306 ns (slow) | full4 |
| scan shift mode, 25 MHz | slack >= 0 | setup +18.69 ns, hold +0.079 ns (fast) | full4 |
| AXI4-Lite clock, core clock divided by two | 16.666 ns, 0 to 0.6 ns behind clk | timed in func at every corner | full4 |
| port budgets (3.3, 4.2, 3.75 and 8.3 ns) | from the mean clock arrival, skew at most 0.5 ns | port skew 0.081 ns (func, slow), 0.177 ns (shift) | full4 |
| sustained rate | 320 / lanes cycles a point | 155.97 cycles at 2 lanes, 311.9 lane cycles | full4, bench `workload` |
| elevation lookup latency | at most 9 cycles | 9 cycles | `make unit` |
| static IR drop, each rail, typical corner, workload activity | 3% | 0.487% (5.84 mV) on the worse rail, fed every 150 um | full4 |
| DRC with the kit's main and extra rules, LVS | no marker, no waiver | 0 markers, LVS clean | full4 |
| manufacturability rules | zero trunk wiring below Metal4, lost padding, reserved-track wiring; trunks at double spacing | 0, 0, 0; no metal within 0.42 um beside a trunk (nearest 0.46 um) | `make check-rules` |
| reserved tracks free of all block metal | none on or within spacing, outside the SRAMs | 0; all 727 Metal5 tracks open end to end | `make check-rules`, `make check-lef` |
| scan | full scan in eight chains | 8 chains of 680 to 681 flops, one lockup latch, shifted on the routed netlist | `make scan-sim-final` |
| outline | 3:2, 52% starting utilization; die at most 2,250,000 um2 | die 1826.40 x 1220.94 um (2,229,925 um2), core 1811.04 x 1205.82 um | full4 |
| keep-out for the chip's monitor | north-east 15% x 20%, nothing on Metal1 to Metal5 | empty | `make check` |
| SRAM clock pins early (DR-12) | about 0.6 ns before the register mean | 0.557 to 0.589 ns | `make macro-clock` |
| cells | 45,100 at two lanes (first synthesis; the requirements estimated 32,000) | 45,100 at synthesis, 50,965 placed | full4 |
| power (workload, typical corner) | not specified | 33.6 mW | full4 |
| hand-off timing views | within 20 ps of the block at each port, bounds included, both modes | func 2.1 ps (slow), 1.3 ps (typical), 1.1 ps (fast); shift 4.3 ps (slow), 2.7 ps (fast) | `make check-model` |
| hand-off GDS | rebuilds to the same bytes | sha256 `81664b5d...`, equal in three builds | [runs/release11.rst](runs/release11.rst) |

## Status

Signed off: `signoff run` gives SIGNOFF PASS on runs `full4` and `rel2` (release 1.1),
on runs `eco1` and `rel3` (ECO 1, release 1.2), on runs `compact1` and `crel1`
(the compact derivative, release 1.3) and on runs `fsign2` and `frel1` (the 150 MHz
grade, release 1.4) and on runs `lpsign2` and `lprel1` (the low-power version, release 1.5),
and the project's own checks (`make own-checks`, `make eco-checks`, `make VARIANT=compact
own-checks`, `make VARIANT=fast own-checks`, `make VARIANT=lp own-checks`) pass. The frozen RTL is that of commit
`26be15f`; ECO 1 changes it only through its patch in `eco/`.

Open, and listed here because no check fails on them:

- The cell count is the 45,100 that the first synthesis measured at two lanes (about
  49,400 at four), 41% above the requirements' estimate of 32,000. The sizing rule
  picked two lanes, which halves the point rate against four lanes and still meets
  the limit of 320 lane cycles a point.
- Four mutants survive sign-off's draw, which still passes its bars (28 of 30, 18 of
  20), and none changes a port. Mutant 9 (`drain_set_q` inverted) is proved
  equivalent: sign-off's copy also inverts the register's own hold path, so the value
  is right whenever the dividers read it. Mutants 99 and 100 cannot be reached under
  the in-flight limit and the spacing of divisions (a count and a proof, with probes
  over every bench run). Mutant 19 (a tile read enable stuck on) only adds reads; the
  unit tests' probes catch it, but sign-off's bench may not reach inside the design
  ([runs/mutants.rst](runs/mutants.rst)).
- The equivalence check in CI takes an unknown value of the RTL reference as
  don't-care, because the reference that the tool writes gives some if/else-if
  register loads an unknown default for the case in which no arm is taken (for
  example the AXI4-Lite access address in `config_slave`). The register keeps its
  value in that case. Sign-off's own equivalence and RTL checks pass without that
  allowance.
- In shift, `scan_en` must change at least 0.93 ns after the `clk` edge at the
  block's pin for hold at the fast corner, about 0.35 ns later than the shift budget's
  earliest arrival. Sign-off holds `scan_en` at 1 in both modes and does not see it;
  the shift view carries it, and the integration notes ask the tester to change
  `scan_en` with the clocks stopped or to allow the margin ([runs/views.rst](runs/views.rst)).
- The views have empty clock-insertion tables, and `scan_mode` has no arc in either
  mode (`scan_en` none in func): they are mode pins that the chip must hold by case
  analysis as the block's constraints do.
- The scan-inserted netlist, GDS and SPEF are built by `make handoff` and not kept in
  the repository, which keeps no layout data; `handoff/MANIFEST` gives their sums,
  and each rebuilds to its sum from the commit that MANIFEST names.
- No chip-level router or timer has read the hand-off views.
- ECO 1: mutant 110 of the ECO's draw (the access capture condition inverted) survives
  sign-off's bench, because the slave holds its access registers through every access
  and no port can show it; a probe in the patched unit tests catches it. The ECO's new
  flops hang on clock leaves whose sinks lie up to 403 um away, since nearer leaves were
  full or outside the arrival window. The patch script's own proof has no failing case;
  the equivalence check of the ECO netlist stands behind it. CI does not run the ECO.

## Release 1.5: the low-power version

Release 1.5 (sign-off level `rawang_rpc_lp`) is release 1.2's function, the frozen RTL
with ECO 1's RESULTS register, at 120 MHz on release 1.1's die, in at most 28.0 mW in
the sustained workload at the typical corner. Its plan is
[doc/low_power.rst](doc/low_power.rst), which breaks release 1.2's 33.71 mW down by unit
and kind from sign-off's figures of run eco1 and was reviewed before the RTL changed
(DR-33 to DR-44). Registers and their clock tree took 70% of the power, with 2,770
registers clocked in every cycle although a register's output changes in 1.1% of them,
and the two coefficient macros took 6.8 mW, since each pass of a job read both. The
define `RAWANG_LP`, set in the version's own design description, makes two changes, and
without it every module elaborates to the frozen netlist. Pass 0 of a job now reads only
the latitude macro and pass 1 only the longitude macro, each word giving both mantissas
of its term to the two lanes, so a job reads 40 words instead of 80. And 43 clock gates
(with `scan_mode` as test enable) hold the register groups of the units that had none,
each opened by its group's load condition or by the valid entering a pipeline stage,
so that 88% of the registers sit behind a gate. Every output port is cycle for cycle
release 1.2's, which a unit test compares in every bench run. In the layout the gated
clock pins are held out of global placement, because the placer otherwise pulled each
gated group together ([runs/lp_layouts.rst](runs/lp_layouts.rst)). `make VARIANT=lp
TARGET` builds it in `build/rawang_rpc_lp`, and its views are under `handoff/lp`.
Figures are from sign-off run `lpsign2` (`signoff run signoff/rawang_rpc_lp.toml
--record` on layout lp3, built from commit `1ab18e5`,
[runs/lp_signoff.rst](runs/lp_signoff.rst)) unless the row names a make target.

![Layout of the low-power version: the same floorplan as release 1.1](runs/lp_layout.png)

*Layout lp3 of the low-power version (commit `1ab18e5`), drawn by `make VARIANT=lp picture`.*

| target | specification | measured | run |
|---|---|---|---|
| power, sustained workload, typical corner | at most 28.0 mW | 16.58 mW (release 1.2: 33.71 mW) | lpsign2 |
| core clock at the slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns | setup slack +0.837 ns | lpsign2 |
| AXI4-Lite clock, core clock divided by two | 16.666 ns | timed in func at every corner | lpsign2 |
| hold at the fast and slow corners, 50 ps uncertainty | slack >= 0 | +0.054 ns (fast), +0.310 ns (slow) | lpsign2 |
| scan shift mode, 25 MHz | slack >= 0 | setup +16.86 ns, hold +0.054 ns (fast) | lpsign2 |
| port budgets (3.3, 4.2, 3.75 and 8.3 ns) | from the mean clock arrival, skew at most 0.5 ns | port skew 0.087 ns (func) | lpsign2 |
| function | release 1.2's at every port | every output equal in every cycle of all 11 bench runs | `make lp-unit` |
| sustained rate | at most 320 lane cycles a point | 155.97 cycles at 2 lanes, 311.94 lane cycles | lpsign2, bench `workload` |
| elevation lookup latency | at most 9 cycles | 9 cycles | `make lp-unit` |
| coefficient reads a job | (plan: half of release 1.2's 80) | 20 of each macro, 40 | `make lp-unit` |
| registers behind a clock gate | (plan: about 91%) | 4,863 of 5,508 (88%), clocked in 19.6% of the cycles on average | lpsign2, `scripts/power_breakdown.py` |
| static IR drop, each rail | 3% | 0.255% (VSS) | lpsign2 |
| DRC, LVS, antennas | no marker, no waiver | 0 markers, LVS clean | lpsign2 |
| manufacturability rules | all six figures 0 | 0; nearest metal beside a trunk 0.55 um | `make VARIANT=lp check-rules` |
| outline | release 1.1's, die at most 2,250,000 um2 | 1826.40 x 1220.94 um, 2,229,925 um2 | `make VARIANT=lp check` |
| utilization | release 1.1's 53.8% placed (plan) | 53.0% placed | `make VARIANT=lp check` |
| keep-out and pin sides | as release 1.1 | empty; pins at 1.1's places | `make VARIANT=lp check` |
| scan | eight chains | 8 chains of 688 to 689 flops, shifted on the routed netlist | `make VARIANT=lp scan-sim-final` |
| SRAM clock lead | about 0.6 ns | 0.681 to 0.715 ns | `make VARIANT=lp macro-clock` |
| cells | at most 64,000 | 43,334 at synthesis, 49,098 placed (release 1.2: 45,281 and 51,063) | lpsign2 |
| hand-off views | within 20 ps of the block, both modes | 2.7 ps worst | `make VARIANT=lp check-model` |
| hand-off GDS | rebuilds to the same bytes | sha256 `59ba2ef7...` | [runs/lp_signoff.rst](runs/lp_signoff.rst) |

Signed off at 16.58 mW: run `lpsign2` gave SIGNOFF PASS (30 passed) and the release run
`lprel2` (`--release` on commit `f1d9e0e`) gave SIGNOFF PASS (32 passed, the eleven release faults planted in the version's build and caught, record
matched). `make VARIANT=lp own-checks` passes 16 of 16,
including the version's unit tests with eleven failing cases (every output equal to release 1.2's in every
cycle of all eleven bench runs, 20 reads of each coefficient macro a job, each added gate open exactly as often
as its group loads, the lookup at 9 cycles, the probes at 8.333 ns and the evaluator proofs with the define),
and the placed netlist is equivalent to the version's RTL (`make VARIANT=lp equiv`). The six survivors of
sign-off's mutant draw are the kinds of releases 1.1 and 1.2; four are caught by the version's probes and gate
counts on copies of its sources, mutant 10 is proved equivalent and mutant 99 rests on the map-queue probe, as
in 1.1 ([runs/lp_signoff.rst](runs/lp_signoff.rst)). `make signoff` on a fresh clone of `eef6e9d` with an empty
build folder built all five levels to the GDS sums of their manifests (`81664b5d...`, `ec7cff35...`,
`60999293...`, `07a17761...`, `59ba2ef7...`) and gave SIGNOFF PASS for each, with all own checks passing
(120 minutes); the later commits change no layout input. A first release run, `lprel1`, failed three of its
faults because the version's configuration named fast-corner views that do not exist (fixed in `f1d9e0e`).
CI (`.ci/run`, empty HOME, fresh clone) passed 25 of 25 steps on `f3718ad` in 8.4 minutes. Open on the version: the global route's last iterations leave 1 track over on one gcell edge,
against the flow's rule of none, while the router's final table shows none, and the version went to
detailed routing with it ([runs/lp_layouts.rst](runs/lp_layouts.rst)); 88% of the registers are gated
against the plan's 91%, because the point context's queues and the tile select registers take wider enables;
the probes and the port comparison run on the RTL only, with the netlists covered by equivalence and
sign-off's gate-level bench; CI runs the version's bench, placement, floorplan check and early sign-off, not
its unit tests (they run the bench twice over) or its routing; the configuration slave's share of the clock
tree rose from 0.06 to 0.19 mW in the new tree, which we did not trace. No limit of the version was found to misstate
the requirements.

## Release 1.4: the 150 MHz grade

Release 1.4 (sign-off level `rawang_rpc_fast`) is release 1.2's function, the frozen
RTL with ECO 1's RESULTS register, with `clk` at 6.666 ns and `cfg_clk` at 13.332 ns
on release 1.1's die. Its plan is [doc/fast.rst](doc/fast.rst), reviewed before the
RTL changed (DR-28 to DR-32). The grade is built from the same sources: the define
`RAWANG_FAST`, set in the grade's own design description, splits the monomial
generator's products and the point input's scaling product into registered partial
products and adds a feed stage to the point input, and without it every module
elaborates to the frozen netlist. Most of the time came from the clock tree. A tile
read takes up to 6.6 ns from the macro clock at the slow corner, so the SRAM clocks now
lead the registers by a nanosecond, made by delay ahead of the register tree, which the
port budgets do not see. A point reaches its context two cycles later than in 1.2, and
the rate in cycles is unchanged. `make VARIANT=fast TARGET` builds it in
`build/rawang_rpc_fast`, and its views are under `handoff/fast`. Figures are from
sign-off run `fsign2` (`signoff run signoff/rawang_rpc_fast.toml --record` on layout
fast4, commit `0238bb6`, [runs/fast_signoff.rst](runs/fast_signoff.rst)) unless the row
names a make target.

![Layout of the fast grade: the same floorplan as release 1.1](runs/fast_layout.png)

*Layout fast4 of the fast grade (commit `0238bb6`), drawn by `flow/picture.tcl` as `make VARIANT=fast picture` runs it.*

| target | specification | measured | run |
|---|---|---|---|
| core clock at the slow corner, 5% OCV, 250 ps uncertainty | 6.666 ns | setup slack +0.102 ns | fsign2 |
| AXI4-Lite clock, core clock divided by two | 13.332 ns | timed in func at every corner | fsign2 |
| hold at the fast and slow corners, 50 ps uncertainty | slack >= 0 | +0.067 ns (fast), +0.313 ns (slow) | fsign2 |
| scan shift mode, 25 MHz | slack >= 0 | setup +18.25 ns, hold +0.067 ns (fast) | fsign2 |
| port budgets (3.3, 4.2, 3.75 and 8.3 ns) | from the mean clock arrival, skew at most 0.5 ns (1.2 ns in shift) | port skew 0.065 ns (func), 0.067 ns (shift) | fsign2 |
| sustained rate | at most 320 lane cycles a point | 155.97 cycles at 2 lanes, 311.94 lane cycles | fsign2, bench `workload` at 6.666 ns |
| elevation lookup latency | at most 9 cycles | 9 cycles | `make VARIANT=fast fast-unit` |
| static IR drop, each rail | 3% | 0.414% (VSS), 0.249% (VDD), fed every 150 um | fsign2 |
| DRC, LVS, antennas | no marker, no waiver | 0 markers, LVS clean | fsign2 |
| manufacturability rules | all six figures 0 | 0; nearest metal beside a trunk 0.46 um | `make VARIANT=fast check-rules` |
| outline | release 1.1's, die at most 2,250,000 um2 | 1826.40 x 1220.94 um, 2,229,925 um2 | `make VARIANT=fast check` |
| utilization | starts at 52% in the requirements; the outline is fixed | 54.2% at the floorplan, 56.2% placed (plan 55.7%) | `make VARIANT=fast check` |
| keep-out and pin sides | as release 1.1 | empty; pins at 1.1's places | `make VARIANT=fast check` |
| scan | eight chains | 8 chains of 711 to 712 flops, shifted on the routed netlist | `make VARIANT=fast scan-sim-final` |
| SRAM clock lead | 1.0 ns, each pin 0.9 to 1.2 ns (plan) | 1.024 to 1.057 ns | `make VARIANT=fast macro-clock` |
| cells | at most 64,000 | 47,257 at synthesis, 53,439 placed at sign-off | fsign2 |
| power (workload, typical) | not specified | 43.6 mW | fsign2 |
| hand-off views | within 20 ps of the block, both modes | 6.6 ps worst | `make VARIANT=fast check-model` |
| hand-off GDS | rebuilds to the same bytes | sha256 `07a17761...`, equal in two builds | [runs/fast_signoff.rst](runs/fast_signoff.rst) |

Signed off at 150 MHz: run `fsign2` gave SIGNOFF PASS (30 passed) and the
release run `frel1` (`--release` on commit `ee21f42`, which holds fsign2's record) gave
SIGNOFF PASS (32 passed, the eleven release faults planted in the grade's build and
caught, record matched). `make VARIANT=fast own-checks` passes 17 of 17, including the
grade's unit tests with their six failing cases, the bench's probes at 6.666 ns and the
evaluator proofs on the grade's sources; the placed netlist is equivalent to the
grade's RTL (`make VARIANT=fast equiv`). Nothing is pending. `make signoff` on a
clean checkout of `ee21f42` rebuilt all four levels to the GDS sums of their manifests
(`81664b5d...`, `ec7cff35...`, `60999293...`, `07a17761...`) and gave SIGNOFF PASS for
releases 1.1, 1.2 and 1.3 with all their own checks, but failed the grade's sign-off,
since the sign-off target did not build the grade's design description; after the fix
(`03e8d03`) the grade's sign-off in the same clean build gave SIGNOFF PASS (30 passed)
and its own checks 17 of 17. CI (`.ci/run`, empty HOME, fresh clone) passed 21 of 21
steps on `2b41da8` in 9.5 minutes and again on `2d716f6` in 7 minutes. Open on the grade: its
global route ends with 4 tracks over in the pair channels, which the detailed router
clears, so it went to detailed routing against the flow's rule (two changes judged at
global route did not clear it, [runs/fast_layouts.rst](runs/fast_layouts.rst)); the
setup margin is 0.10 ns; the four mutants of release
1.1 survive the grade's draw as well, with the same proofs and probes run on the
grade; CI
runs the grade's bench, unit tests, placement, floorplan check and early sign-off, not
its routing. Our own timing had read the lookup's vertical step at +0.014 ns and the
plan had expected a drop of 0.65%. Timed again with sign-off's extraction
(`PATHS_SPEF`), the vertical step reads +0.101 ns as in sign-off, the difference being
the router's extraction of coupling capacitance, and the drop of 0.414% is that of one
ground rail between pairs 1 and 2 fed through a single via stack, whose clock buffers
are smaller in the grade ([runs/fast_signoff.rst](runs/fast_signoff.rst)). The plan's
class figures now say that they come from the router's extraction. The vertical step
was not timed at global route, so the plan's rule for classes under +0.1 ns there was
not applied, and it stays open.

## Release 1.3: the compact derivative

![Layout of the compact derivative: tile pairs 0 to 2 in the north row with slots of 102.7 and 51.4 um, pair 3 in the south-west, the coefficient macros in the south-east corner, keep-out in the north-east](runs/compact_layout.png)

*Layout c8 of the compact derivative (commit `7d0913b`, run `compact1`), drawn by `make VARIANT=compact picture`.*

Release 1.3 is release 1.2's function, the frozen RTL with ECO 1's RESULTS register,
laid out afresh for a smaller slot in the chip: a 3:2 outline of 1683.84 x 1122.66 um,
85% of the 1.1 die. The sources are the patched copy that `make eco` makes,
synthesized with the frozen settings, and the level is `rawang_rpc_compact`
(`signoff/rawang_rpc_compact.toml`, which includes the locked limits). The flow is
the same set of scripts with the settings of `flow/variants/compact.tcl` over
`flow/settings.tcl` (`make VARIANT=compact ...`), and `make` still rebuilds release 1.1
and ECO 1 byte for byte (GDS sums `81664b5d...` and `ec7cff35...` from a fresh build
folder on commit `7d0913b`). The plan is [doc/compact.rst](doc/compact.rst), reviewed before the
first layout (DR-22 to DR-27 in [doc/design_review.rst](doc/design_review.rst)), and
the eight layouts that led to it are in [runs/compact_layouts.rst](runs/compact_layouts.rst).

The coefficient macros moved to the south-east corner, which removes the neck beside
pair 3 that overflowed in 1.1, and the slots of the north row share the 154.08 um
left west of the keep-out and the west alley 2 to 1. Alleys of 19.2 um give the closed channel ends a way
out, and a repair stage on the routed database keeps slew, load and the trunks'
double spacing within their limits. Figures are from sign-off run `compact1`
(`signoff run signoff/rawang_rpc_compact.toml --record` on layout c8 of commit
`7d0913b`, [runs/compact_signoff.rst](runs/compact_signoff.rst)) unless the row
names a make target; `make VARIANT=compact TARGET` runs each own check.

| target | specification | measured | run |
|---|---|---|---|
| die | 3:2, at most 1,900,000 um2 | 1683.84 x 1122.66 um, 1,890,380 um2 (ratio 1.500) | compact1 |
| utilization (cells entering placement over core less macros and keep-out) | set by the outline | 67.9% at the floorplan, 70.3% placed | `make VARIANT=compact check` |
| core clock at the slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns | setup slack +0.403 ns | compact1 |
| hold at the fast and slow corners | slack >= 0 | +0.079 ns (fast), +0.217 ns (slow) | compact1 |
| scan shift mode, 25 MHz | slack >= 0 | setup +16.78 ns, hold +0.079 ns (fast) | compact1 |
| port budgets | from the mean clock arrival, skew at most 0.5 ns (1.2 ns in shift) | port skew 0.073 ns (func), 0.156 ns (shift) | compact1 |
| sustained rate | 320 / lanes cycles a point | 155.97 cycles at 2 lanes, 311.94 lane cycles | compact1, bench `workload` |
| static IR drop, each rail | 3% | 0.285% (VDD), 0.253% (VSS), fed every 150 um | compact1 |
| DRC with the kit's main and extra rules, LVS, antennas | no marker, no waiver | 0 markers, LVS clean, 0 antenna faults | compact1 |
| manufacturability rules | all six figures 0 | 0; nearest metal beside a trunk 0.46 um | `make VARIANT=compact check-rules` |
| keep-out | north-east 15% x 20% of the new outline, empty on Metal1 to Metal5 | empty, from (1431.26, 898.13) um | `make VARIANT=compact check` |
| pin sides | points and tile loads west, results east, AXI4-Lite and clocks south | as specified | `make VARIANT=compact check` |
| scan | eight chains | 8 chains of 682 to 683 flops, shifted on the routed netlist | `make VARIANT=compact scan-sim-final` |
| SRAM clock pins early | about 0.6 ns before the register mean | 0.698 to 0.724 ns | `make VARIANT=compact macro-clock` |
| cells | planned about 32,000, at most 64,000 | 45,281 at synthesis, 49,592 after placement, 50,998 at sign-off (clock tree and repairs) | compact1, `place` log |
| power (workload, typical) | not specified | 32.9 mW | compact1 |
| hand-off views | within 20 ps of the block, both modes | 3.6 ps worst | `make VARIANT=compact check-model` |
| hand-off GDS | rebuilds to the same bytes | sha256 `60999293...`, equal in two builds | [runs/compact_signoff.rst](runs/compact_signoff.rst) |

Status: signed off. `make signoff` on a clean checkout of commit `ba01087` rebuilt
release 1.1, ECO 1 and the derivative from synthesis in 74 minutes and gave SIGNOFF
PASS at all three levels (30, 31 and 30 passed), with the own checks 18 of 18, the
ECO's 7 of 7 and the derivative's 15 of 15, and the three GDS sums of the manifests
(`81664b5d...`, `ec7cff35...`, `60999293...`). Run `compact1` gave SIGNOFF PASS (30 passed), and the release run `crel1`
(`--release`, 32 passed, the eleven release faults planted in the derivative's build
and caught, record matched) passed. Nothing is pending. The derivative's views are under `handoff/compact`, and the integration
notes give its outline, pin places and what differs from release 1.2. Open on the
derivative: global routing of c8 ends with 1,206 tracks over, mostly at pair 0's mouth
and in the alleys, which the detailed router clears, so the layout went to detailed
routing against the flow's rule of no global overflow; its setup slack is 0.54 ns below
1.1's; and CI runs its flow through placement, its floorplan check and the early
sign-off, not the routing.

## Release 1.2: ECO 1, the RESULTS register

Release 1.2 adds a read-only register, RESULTS at 0x00C, which counts the results sent
on the result stream since the last core reset, so that software can follow the
block's progress. It is the block's first functional ECO: the frozen RTL and scripts
of release 1.1 stay as they are and `make` still rebuilds the 1.1 database byte for
byte, while `make eco` applies the patch in `eco/` (RTL, testbench, unit tests and
interface text) to a copy of the sources, derives the functional patch and runs
`flow/eco.tcl` on the routed database ([runs/eco1.rst](runs/eco1.rst)). Its sign-off
configuration, `signoff/rawang_rpc_eco.toml`, includes the same locked limits, freezes
ports, pins, pin order, outline, placement and clock tree against the 1.1 database,
and sets its own goals. Release 1.2 is commit `84f5250`, on which the release run `rel3`
(`signoff run --release` on the ECO's configuration) passed; later commits add only
documentation. Figures from run `eco1` ([runs/release12.rst](runs/release12.rst)):

| ECO target | goal or limit | measured | run |
|---|---|---|---|
| cells added | at most 125 (set from the released patch, a quarter over) | 98 (88 of the patch, 10 of repair) | eco1 |
| cells moved | 0 | 0 | eco1 |
| nets rerouted | at most 255 (a quarter over the released patch) | 203 | eco1 |
| ports, pins, pin order, outline, clock tree but the new sinks | unchanged | unchanged (frozen 7 of 7) | eco1 |
| setup at the slow corner | slack >= 0 | +0.858 ns | eco1 |
| hold at the fast corner, func and shift | slack >= 0 | +0.081 ns, +0.050 ns | eco1 |
| DRC, LVS | no marker | 0 markers, LVS clean | eco1 |
| equivalence of the ECO netlist with the patched RTL | proved | EQUIVALENT | `make eco-equiv` |
| scan | eight chains, lengths within one flop | 8 chains of 682 to 683 flops | `make eco-scan-sim` |
| manufacturability rules | all six figures 0 | 0 | `make eco-check-rules` |
| hand-off views of the ECO | within 20 ps of the block | 2.1 ps worst (func), 4.4 ps (shift) | `make eco-view-checks` |

The ECO's views are kept under `handoff/eco1`. Nothing changes at the pins; the scan
chains are two flops longer each ([doc/integration.rst](doc/integration.rst)).

## Release 1.1

Release 1.1 (commit `a489825`) corrects the hand-off of release 1.0 and changes no
RTL. What changed, and why:

- The GDS is written with zero dates and a fixed library name. The 1.0 GDS carried the
  time it was written, so a rebuild from the same sources gave another sum and nobody
  could check the delivered file. Three builds of the 1.1 layout gave one sum, the one
  in `handoff/MANIFEST`.
- The functional timing views carry the bounds of `rst_n`, `cfg_rst_n`, `scan_in` and
  `scan_out`. The 1.0 views gave these pins arcs that counted the clock insertion
  delay, which their `-ignore_clock_latency` bounds leave out, so they were 0.5 to
  1.6 ns off. Their arcs now come from a session with ideal clocks. Shift views at the
  slow and fast corners are new, written with `scan_en` free, and `make check-model`
  compares every figure of all five views and fails on a pin with neither arc nor
  bound. The 17.7 ps of 1.0 at `pt_tdata[39]` was the check reading the port's arrival
  before the driving cell on one side and after it on the other, not the view
  ([runs/views.rst](runs/views.rst)).
- The clock trunks' double spacing is measured: `make check-rules` has a sixth figure,
  metal beside trunk wiring nearer than twice the layer's spacing. It read 2 on the 1.0
  layout (a supply jog 0.34 um from an SRAM clock trunk), since the router keeps the
  trunk rule's spacing only to routed nets. The route stage now blocks supply metal in
  the trunks' guides one spacing wider while the detailed router runs, and the figure
  reads 0 ([runs/trunk_spacing.rst](runs/trunk_spacing.rst)). The rerouted layout is
  what changed between the releases' databases, with the same timing to within 6 ps.
- Three new release faults (a wire at single spacing beside a trunk, a reset arc 0.1 ns
  late, the fast shift view read as the slow one) are planted by sign-off's release run
  and caught.

## Release 1.0

Release 1.0 is commit `0b0149a`, with the layout of commit `d19b304` (runs `full3` and
`rel1`, [runs/closure.rst](runs/closure.rst), [runs/release.rst](runs/release.rst)).
Its table gave 50,975 placed cells, which is the flow's own count before sign-off's
reading; sign-off's record of that layout reads 50,965, as 1.1's does.

## Delivered

The GDS, the scan-inserted netlist, the LEF abstract, Liberty views of the functional
mode at the slow, typical and fast corners and of shift mode at the slow and fast
corners, SPEF of each corner, the SDC of both modes (and the shift views' own), and the
scan description, built by `make handoff`. The text views are kept under `handoff/`,
sign-off checks that each equals the one rebuilt from the checkout, and
`handoff/MANIFEST` gives the sha256 of every view. The views of ECO 1 are under
`handoff/eco1`, those of the compact derivative under `handoff/compact` and those of
the fast grade under `handoff/fast` and those of the low-power version under `handoff/lp`,
each with its MANIFEST. How to integrate the block is in
[doc/integration.rst](doc/integration.rst).

## Building

The flow needs the installed tools that [tools/README.rst](tools/README.rst) names
(synthesis, the router, the simulator and the equivalence checker), OpenROAD, OpenSTA
and KLayout for pictures, the model check and the GDS merge, Verilator, SymbiYosys for
the unit proofs, ABC for the ECO's patch, `patch`, the IHP SG13G2 kit in `$PDK_ROOT`, and the
installed sign-off command
`signoff`, which is the project's sign-off; only its SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan swap, placement and scan stitch |
| `make finish gds` | clock trees, routing, finishing and the merged GDS |
| `make handoff` | GDS, LEF, Liberty of both modes, netlist, SPEF, the SDCs and the scan description, with their MANIFEST |
| `make handoff-update` | copies the text views and MANIFEST into `handoff/` |
| `make eco` | ECO 1 on the routed database: patched copy, its synthesis, the functional patch, `flow/eco.tcl`, GDS and the ECO's own checks |
| `make eco-handoff`, `make eco-handoff-update` | the ECO's hand-off views, and their copy into `handoff/eco1` |
| `make VARIANT=compact place`, `finish gds`, `handoff`, `handoff-update` | the compact derivative's flow and views, in `build/rawang_rpc_compact` and `handoff/compact` |
| `make VARIANT=compact global-route` | the derivative's global route alone on its clock-tree database, to judge a floorplan |
| `make VARIANT=fast place`, `finish gds`, `handoff`, `handoff-update`, `own-checks` | the fast grade's flow, views and own checks, in `build/rawang_rpc_fast` and `handoff/fast` |
| `make VARIANT=lp place`, `finish gds`, `handoff`, `handoff-update`, `own-checks` | the low-power version's flow, views and own checks, in `build/rawang_rpc_lp` and `handoff/lp` |
| `make VARIANT=lp trial-power` | power of the clock-tree database in the workload before routing, for trials (never a sign-off figure) |
| `make signoff` | release 1.1's sign-off and own checks, ECO 1 with its checks and sign-off, then the compact derivative's, the fast grade's and the low-power version's sign-off and own checks |
| `make ci` | the checks of every landing |

The test command is `make ci`, which `.ci/run` calls. Results go to `build/`, which
may be a link to a cache folder; every result is rebuilt from the committed files, and
a stage is redone only when the content of its inputs changes.
