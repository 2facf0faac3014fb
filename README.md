# Rawang-RPC

Rawang-RPC is the terrain-corrected RPC geolocation pipeline of an earth-observation
image processor. It takes image points (line, sample, tag) on an AXI4-Stream,
evaluates the inverse rational polynomial camera model in four height iterations
against a 64 x 64 elevation tile, maps the ground position to the output grid and
sends the result on a second AXI4-Stream. Coefficients and constants are written over
AXI4-Lite. The block is one flat level, `rawang_rpc`, on IHP SG13G2 at 120 MHz, with
45,100 standard cells after synthesis, two MAC lanes and ten SRAM macros. Four more
levels are built from the same sources: an ECO that adds a RESULTS register (release
1.2), a compact layout in 85% of the die (1.3), a 150 MHz grade (1.4) and a
low-power version at half the power of release 1.2 (1.5).

![Finished layout of rawang_rpc: tile macro pairs in the north row and south-west, coefficient macros at the south centre, keep-out in the north-east](runs/layout.png)

*Layout of release 1.1 (commit `f2cddcc`, run full4), drawn by `make picture`.*

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip-level requirements in
[doc/integration.rst](doc/integration.rst), and the review findings with the tests
that cover them in [doc/design_review.rst](doc/design_review.rst). Each release, with
its plan, figures and status, is described in [doc/releases.rst](doc/releases.rst), and
the runs are recorded in [runs/](runs/README.rst).

## Targets and results

These are the figures of the released block, `rawang_rpc` (release 1.1, commit
`a489825`). Its layout was built from a clean checkout of commit `348f15b` by
`make signoff`, which gave SIGNOFF PASS (31 passed) and passed all 18 own checks. The
figures come from sign-off run `full4` (`signoff run --record` on that layout,
[runs/release11.rst](runs/release11.rst)) unless the row names another run or a make
target. The release run `rel2` (`signoff run --release`) passed on `a489825`, which
adds full4's record and a commit of documents (`f2acafb`) to `348f15b` and changes no
layout input.

| target | specification | measured | run |
|---|---|---|---|
| core clock at the slow corner (1.08 V, 125 C), 5% OCV, 250 ps uncertainty | 8.333 ns | setup slack +0.941 ns | full4 |
| hold at the fast and slow corners, 50 ps uncertainty | slack >= 0 | +0.085 ns (fast), +0.306 ns (slow) | full4 |
| scan shift mode, 25 MHz | slack >= 0 | setup +18.69 ns, hold +0.079 ns (fast) | full4 |
| AXI4-Lite clock, core clock divided by two | 16.666 ns, 0 to 0.6 ns behind clk | timed in func at every corner | full4 |
| port budgets (3.3, 4.2, 3.75 and 8.3 ns) | from the mean clock arrival, skew at most 0.5 ns | port skew 0.081 ns (func, slow), 0.177 ns (shift) | full4 |
| sustained rate | 320 / lanes cycles a point | 155.97 cycles at 2 lanes, 311.94 lane cycles | full4, bench `workload` |
| elevation lookup latency | at most 9 cycles | 9 cycles | `make unit` |
| static IR drop, each rail, typical corner, workload activity | 3% | 0.487% (5.84 mV) on the worse rail, fed every 150 um | full4 |
| DRC with the kit's main and extra rules, LVS | no marker, no waiver | 0 markers, LVS clean | full4 |
| manufacturability rules | zero trunk wiring below Metal4, lost padding, reserved-track wiring; trunks at double spacing | 0, 0, 0; no metal within 0.42 um beside a trunk (nearest 0.46 um) | `make check-rules` |
| reserved tracks free of all block metal | none on or within spacing, outside the SRAMs | 0; all 727 Metal5 tracks open end to end | `make check-rules`, `make check-lef` |
| scan | full scan in eight chains | 8 chains of 680 to 681 flops, one lockup latch, shifted on the routed netlist | `make scan-sim-final` |
| outline | 3:2, 52% starting utilization; die at most 2,250,000 um2 | die 1826.40 x 1220.94 um (2,229,925 um2), core 1811.04 x 1205.82 um | full4 |
| keep-out for the chip's monitor | north-east 15% x 20%, nothing on Metal1 to Metal5 | empty | `make check` |
| SRAM clock pins early (DR-12) | about 0.6 ns before the register mean | 0.557 to 0.589 ns | `make macro-clock` |
| cells | 45,100 at two lanes (planned from the flow's synthesis; the requirements estimated 32,000) | 45,100 at synthesis, 50,965 placed | full4 |
| power (workload, typical corner) | not specified | 33.6 mW | full4 |
| hand-off timing views | within 20 ps of the block at each port, bounds included, both modes | func 2.1 ps (slow), 1.3 ps (typical), 1.1 ps (fast); shift 4.3 ps (slow), 2.7 ps (fast) | `make check-model` |
| hand-off GDS | rebuilds to the same bytes | sha256 `81664b5d...`, equal in three builds | [runs/release11.rst](runs/release11.rst) |

## Levels

Every level below gives SIGNOFF PASS in its recorded run and its release run, and its
own checks pass. `make signoff` on a fresh clone of `eef6e9d` with an empty build folder
rebuilt all five to the GDS sums of their MANIFESTs and signed each off again with its
own checks ([runs/lp_signoff.rst](runs/lp_signoff.rst)); later commits change no layout
input. Release 1.0 (runs full3 and rel1) was the first sign-off of `rawang_rpc`, whose
hand-off release 1.1 corrected.

| level | release | what it is | figures from | sign-off run | release run | headline against the bar | GDS sha256 | state |
|---|---|---|---|---|---|---|---|---|
| `rawang_rpc` | 1.1 | the released block, 120 MHz | `a489825` (layout of `348f15b`) | full4 | rel2 | setup +0.941 ns at 8.333 ns (full4) | `81664b5d...` | signed off |
| `rawang_rpc_eco` | 1.2 | ECO 1, the RESULTS register, on 1.1's routed database | `84f5250` | eco1 | rel3 | 98 cells added, goal at most 125; setup +0.858 ns (eco1) | `ec7cff35...` | signed off |
| `rawang_rpc_compact` | 1.3 | release 1.2's function in 85% of the die | `7d0913b` (layout c8) | compact1 | crel1 | die 1,890,380 um2, at most 1,900,000; setup +0.403 ns (compact1) | `60999293...` | signed off |
| `rawang_rpc_fast` | 1.4 | release 1.2's function at 150 MHz | `0238bb6` (layout fast4) | fsign2 | frel1 | setup +0.102 ns at 6.666 ns (fsign2) | `07a17761...` | signed off |
| `rawang_rpc_lp` | 1.5 | release 1.2's function in half its power | `1ab18e5` (layout lp3) | lpsign2 | lprel2 | 16.58 mW in the workload, at most 28.0 mW (lpsign2) | `59ba2ef7...` | signed off |

ECO 1's goal of at most 125 added cells was set after run eco1, which was judged
against 650, and every `make signoff` since has judged it. The own checks are
`make own-checks`, `make eco-checks` and `make VARIANT=compact|fast|lp own-checks`. The frozen RTL is that of commit `26be15f`. ECO 1 changes it only through
its patch in `eco/`, and the fast grade and the low-power version change it under the
defines `RAWANG_FAST` and `RAWANG_LP`, without which every module elaborates to the
frozen netlist.

## Open items

No check fails on these, and each stays listed until it is closed.

Release 1.1, `rawang_rpc`:

- 45,100 cells at synthesis, 41% above the requirements' estimate of 32,000, with the two lanes that the sizing rule picked ([runs/synthesis.rst](runs/synthesis.rst)).
- Mutants 9, 19, 99 and 100 survive sign-off's draw, which passes its bars; a proof, an unreachability count and probes answer them ([runs/mutants.rst](runs/mutants.rst)).
- The equivalence check in CI takes an unknown value of the synthesized RTL reference as don't-care; sign-off's own equivalence check needs no such allowance ([tools/README.rst](tools/README.rst)).
- In shift, `scan_en` must change at least 0.93 ns after `clk` at the pin for hold at the fast corner, 0.35 ns later than the budget allows; sign-off holds `scan_en` and cannot see it ([runs/views.rst](runs/views.rst)).
- The views have empty clock-insertion tables, and `scan_mode` (and `scan_en` in func) are mode pins without arcs, held by case analysis ([doc/integration.rst](doc/integration.rst)).
- The scan-inserted netlist, GDS and SPEF are rebuilt by `make handoff` and not kept in the repository; `handoff/MANIFEST` gives their sums ([runs/handoff.rst](runs/handoff.rst)).
- No chip-level router or timer has read the hand-off views of any level.

Release 1.2, `rawang_rpc_eco`:

- Mutant 110 of the ECO's draw survives sign-off's bench; a probe in the patched unit tests catches it ([runs/eco1.rst](runs/eco1.rst)).
- The ECO's new flops hang on clock leaves whose sinks lie up to 403 um away ([runs/eco1.rst](runs/eco1.rst)).
- The patch script's own proof has no failing case; the ECO netlist's equivalence check stands behind it ([runs/eco1_rectification.rst](runs/eco1_rectification.rst)).

Release 1.3, `rawang_rpc_compact`:

- Global routing of c8 ends with 1,206 tracks over, which the detailed router clears; the layout went to detailed routing against the flow's rule ([runs/compact_layouts.rst](runs/compact_layouts.rst)).
- Setup slack is 0.54 ns below release 1.1's, and the drop of 0.285% against the plan's 0.64% is untraced ([runs/compact_signoff.rst](runs/compact_signoff.rst)).

Release 1.4, `rawang_rpc_fast`:

- Global route ends with 4 tracks over in the pair channels, cleared by the detailed router, against the flow's rule ([runs/fast_layouts.rst](runs/fast_layouts.rst)).
- Setup margin is 0.10 ns; the lookup's vertical step was not timed at global route, so the plan's rule for classes under +0.1 ns was not applied there ([runs/fast_signoff.rst](runs/fast_signoff.rst)).
- Release 1.1's four mutant survivors survive the grade's draw too (10, 19, 101, 102), answered as in 1.1 ([runs/fast_signoff.rst](runs/fast_signoff.rst)).

Release 1.5, `rawang_rpc_lp`:

- The global route's last iterations leave 1 track over on one gcell edge (final table none), against the flow's rule ([runs/lp_layouts.rst](runs/lp_layouts.rst)).
- 88% of the registers are gated against the plan's 91% ([runs/lp_signoff.rst](runs/lp_signoff.rst)).
- The probes and the port comparison with release 1.2 run on the RTL only; mutant 99 rests on a probe, as in 1.1 ([runs/lp_signoff.rst](runs/lp_signoff.rst)).
- The `cfg_clk` leaves are `buf_16` where `buf_4` met the tree builder's slew aim (about 0.08 mW), and the clock-tree stage has no step that bounds or downsizes tree cells; the `clk` tree's 44 `buf_16` leaves were not examined ([runs/lp_signoff.rst](runs/lp_signoff.rst)).
- The power breakdown script counts the flow's split, balance and SRAM clock buffers as logic (0.055 mW in eco1, 0.030 mW in lpsign2) ([runs/lp_signoff.rst](runs/lp_signoff.rst)).

CI: `make ci` routes release 1.1, but runs the derivatives only through placement, their floorplan check and early sign-off (with the bench of the fast grade and the low-power version, and the fast grade's unit tests). It runs neither the ECO nor the low-power version's unit tests ([doc/releases.rst](doc/releases.rst)).

No limit was found to misstate the requirements.

## Delivered

The GDS, the scan-inserted netlist, the LEF abstract, Liberty views of the functional
mode at the slow, typical and fast corners and of shift mode at the slow and fast
corners, SPEF of each corner, the SDC of both modes (and the shift views' own), and the
scan description, built by `make handoff`. The text views are kept under `handoff/`,
sign-off checks that each equals the one rebuilt from the checkout, and
`handoff/MANIFEST` gives the sha256 of every view. The views of ECO 1 are under
`handoff/eco1`, those of the compact derivative under `handoff/compact`, those of the
fast grade under `handoff/fast` and those of the low-power version under `handoff/lp`,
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
| `make clock-tree-report` (`TREE_CLOCK=clk` for the core clock) | one clock's tree in the routed database: cells by level, routed wire and the spread of its sinks |
| `make VARIANT=lp trial-power` | power of the clock-tree database in the workload before routing, for trials (never a sign-off figure) |
| `make signoff` | release 1.1's sign-off and own checks, ECO 1 with its checks and sign-off, then the compact derivative's, the fast grade's and the low-power version's sign-off and own checks |
| `make ci` | the checks of every landing |

The test command is `make ci`, which `.ci/run` calls. Results go to `build/`, which
may be a link to a cache folder; every result is rebuilt from the committed files, and
a stage is redone only when the content of its inputs changes.
