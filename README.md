# Rawang-RPC

Rawang-RPC is the terrain-corrected RPC geolocation pipeline of an earth-observation
image processor. It takes image points (line, sample, tag) on an AXI4-Stream,
evaluates the inverse rational polynomial camera model in four height iterations
against a 64 x 64 elevation tile, maps the ground position to the output grid and
sends the result on a second AXI4-Stream. Coefficients and constants are written over
AXI4-Lite. The block is one flat level, `rawang_rpc`, on IHP SG13G2 at 120 MHz, with
45,265 standard cells after synthesis, two MAC lanes and ten SRAM macros. Four more
levels are built from the same sources: an ECO that adds a RESULTS register (release
1.2), a compact layout in 85% of the die (1.3), a 150 MHz grade (1.4) and a
low-power version at half the power of release 1.2 (1.5). Release 1.6 repairs the
core reset in the RTL that all five share and lays each of them out again.

![Finished layout of rawang_rpc: tile macro pairs in the north row and south-west, coefficient macros at the south centre, keep-out in the north-east](runs/full7_layout.png)

*Layout of release 1.1 at release 1.6 (layout full7, commit `fa0b856`), drawn by `make picture`.*

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip-level requirements in
[doc/integration.rst](doc/integration.rst), and the review findings with the tests
that cover them in [doc/design_review.rst](doc/design_review.rst). Each release, with
its plan, figures and status, is described in [doc/releases.rst](doc/releases.rst), and
the runs are recorded in [runs/](runs/README.rst).

## Targets and results

These are the figures of `rawang_rpc` at release 1.6, from sign-off run `full7`
(`signoff run --record` on layout full7, commit `48ec9c3`,
[runs/core_reset.rst](runs/core_reset.rst)), which gave SIGNOFF PASS (30 passed), unless
the row names another run or a make target. Its own checks (`make own-checks`) passed
18 of 18.

| target | specification | measured | run |
|---|---|---|---|
| core clock at the slow corner (1.08 V, 125 C), 5% OCV, 250 ps uncertainty | 8.333 ns | setup slack +1.039 ns | full7 |
| hold at the fast and slow corners, 50 ps uncertainty | slack >= 0 | +0.062 ns (fast), +0.204 ns (slow) | full7 |
| scan shift mode, 25 MHz | slack >= 0 | setup +17.73 ns, hold +0.062 ns (fast) | full7 |
| AXI4-Lite clock, core clock divided by two | 16.666 ns, 0 to 0.6 ns behind clk | timed in func at every corner | full7 |
| port budgets (3.3, 4.2, 3.75 and 8.3 ns) | from the mean clock arrival, skew at most 0.5 ns | port skew 0.107 ns (func, slow), 0.112 ns (shift) | full7 |
| sustained rate | 320 / lanes cycles a point | 160.00 cycles at 2 lanes, 320 lane cycles | full7, bench `workload` |
| elevation lookup latency | at most 9 cycles | 9 cycles | `make unit` |
| static IR drop, each rail, typical corner, workload activity | 3% | 0.281% (3.37 mV) on the worse rail, fed every 150 um | full7 |
| DRC with the kit's main and extra rules, LVS | no marker, no waiver | 0 markers, LVS clean | full7 |
| manufacturability rules | zero trunk wiring below Metal4, lost padding, reserved-track wiring; trunks at double spacing | 0, 0, 0; no metal within 0.42 um beside a trunk (nearest 0.46 um) | `make check-rules` |
| reserved tracks free of all block metal | none on or within spacing, outside the SRAMs | 0; all 727 Metal5 tracks open end to end | `make check-rules`, `make check-lef` |
| scan | full scan in eight chains | 8 chains of 680 to 681 flops, one lockup latch, shifted on the routed netlist | `make scan-sim-final` |
| outline | 3:2, 52% starting utilization; die at most 2,250,000 um2 | die 1826.40 x 1220.94 um (2,229,925 um2), core 1811.04 x 1205.82 um | full7 |
| keep-out for the chip's monitor | north-east 15% x 20%, nothing on Metal1 to Metal5 | empty | `make check` |
| SRAM clock pins early (DR-12) | about 0.6 ns before the register mean | 0.530 to 0.559 ns | `make macro-clock` |
| cells | 45,265 at two lanes (the requirements estimated 32,000) | 45,265 at synthesis, 51,201 placed | full7 |
| power (workload, typical corner) | not specified | 34.33 mW | full7 |
| hand-off timing views | within 20 ps of the block at each port, bounds included, both modes | func 3.1 ps (slow), 2.1 ps (typical), 1.6 ps (fast); shift 3.1 ps (slow), 1.6 ps (fast) | `make check-model` |
| hand-off GDS | rebuilds to the same bytes | sha256 `0ff717b5...` | [runs/core_reset.rst](runs/core_reset.rst) |

## Levels

Release 1.6 laid out every level again from the repaired RTL. Each row gives its
sign-off run on the new layout (`signoff run --record`) and its release run
(`signoff run --release`, eleven faults planted and caught; ECO 1's configuration lists
none), and its own checks passed. Release 1.0 (runs full3 and rel1) was the first
sign-off of `rawang_rpc`, and releases 1.1 to 1.5 were signed off by a recorded run and
a release run each ([doc/releases.rst](doc/releases.rst)).

| level | first release | what it is | layout at 1.6 | sign-off and release runs | headline against the bar | GDS sha256 | state at 1.6 |
|---|---|---|---|---|---|---|---|
| `rawang_rpc` | 1.1 | the released block, 120 MHz | full7 | full7, PASS (30 passed); rel4, PASS (32) | setup +1.039 ns at 8.333 ns | `0ff717b5...` | signed off |
| `rawang_rpc_eco` | 1.2 | ECO 1, the RESULTS register, on 1.1's routed database | eco6 | esign6, PASS (31 passed); erel1, PASS (32) | 100 cells added (88 patch, 10 repair, 2 hold), at most 125; 244 nets routed again, at most 255; setup +0.921 ns | `72cb46ac...` | signed off |
| `rawang_rpc_compact` | 1.3 | release 1.2's function in 85% of the die | c12 | compact3, PASS (30 passed); crel2, PASS (32) | die 1,890,380 um2, at most 1,900,000; setup +0.685 ns | `f86b90ce...` | signed off |
| `rawang_rpc_fast` | 1.4 | release 1.2's function at 150 MHz | fast5 | fsign3, PASS (30 passed); frel3, PASS (32) | setup +0.135 ns at 6.666 ns | `67663369...` | signed off |
| `rawang_rpc_lp` | 1.5 | release 1.2's function in half its power | lp5 | lpsign4, PASS (30 passed); lprel3, PASS (32) | 17.50 mW in the workload, at most 28.0 mW | `4a665fc0...` | signed off |

The figures come from commit `48ec9c3`, whose flow (that of commit `fa0b856`) built
each layout to its GDS sum, except ECO 1's: its layout eco6 is the ECO stage of commit
`0ea6f76` on full7, and its runs esign6 and erel1 ran on commit `672ddef`
([runs/eco_reroute.rst](runs/eco_reroute.rst)). The own checks are `make own-checks`, `make eco-checks` and
`make VARIANT=compact|fast|lp own-checks`. The RTL of release 1.1 is that of commit
`4135f29`. ECO 1 changes it only through its patch in `eco/`, and the fast grade and
the low-power version change it under the defines `RAWANG_FAST` and `RAWANG_LP`,
without which every module elaborates to release 1.1's netlist.

## Open items

Each stays listed until it is closed.

Release 1.6, all levels:

- At every level the draw leaves the same five survivors (numbered 19, 97, 99, 100 and 108 in full7): the monomial generator's gate enable and the link's hold count are new, and the unit tests catch both; the other three keep their answers ([runs/core_reset.rst](runs/core_reset.rst), [runs/mutants.rst](runs/mutants.rst)).
- `flow/cts.tcl` and `flow/repair.tcl` give the trunk nets their layer range with the router's own command, which belongs behind `tools/` ([tools/README.rst](tools/README.rst)).
- The repair stage routes a trunk that the router left below Metal4 again without the trunk rule and restores the rule afterwards; the double spacing of such a trunk then rests on the neighbour rounds and `make check-rules`, not on the router (compact layouts c11 and c12, [runs/core_reset.rst](runs/core_reset.rst)).

Release 1.1, `rawang_rpc`:

- 45,265 cells at synthesis, 41% above the requirements' estimate of 32,000, with the two lanes that the sizing rule picked ([runs/synthesis.rst](runs/synthesis.rst)).
- The equivalence check in CI takes an unknown value of the synthesized RTL reference as don't-care; sign-off's own equivalence check needs no such allowance ([tools/README.rst](tools/README.rst)). Sign-off's RTL check of full7 rests 371 of 18,257 compare points on 20,000 random cycles.
- In shift, `scan_en` must change at least 0.93 ns after `clk` at the pin for hold at the fast corner, 0.35 ns later than the budget allows; sign-off holds `scan_en` and cannot see it (measured on release 1.1's first layout, [runs/views.rst](runs/views.rst)).
- The views have empty clock-insertion tables, and `scan_mode` (and `scan_en` in func) are mode pins without arcs, held by case analysis ([doc/integration.rst](doc/integration.rst)).
- The scan-inserted netlist, GDS and SPEF are rebuilt by `make handoff` and not kept in the repository; `handoff/MANIFEST` gives their sums ([runs/handoff.rst](runs/handoff.rst)).
- No chip-level router or timer has read the hand-off views of any level.

Release 1.2, `rawang_rpc_eco`:

- ECO 1 on full7 routes 244 nets again against its goal of 255, with 11 to spare; with the router's seed changed, the same stage routes about 243 to 257 by the same count, one seed of four over the goal, so a new router version could take it over again ([runs/eco_reroute.rst](runs/eco_reroute.rst)).
- The patch script's own proof has no failing case; the ECO netlist's equivalence check stands behind it ([runs/eco1_rectification.rst](runs/eco1_rectification.rst)).

Release 1.3, `rawang_rpc_compact`:

- Sign-off's maximum RC reads the long read-mux wires of the configuration registers about 0.6 ns worse than the flow's extraction, so setup rests on the repair stage's 0.6 ns margin (65 buffers in c12) ([runs/core_reset.rst](runs/core_reset.rst)).
- Global routing of c12 ends with 1,222 tracks over, which the detailed router clears; the layout goes to detailed routing against the flow's rule ([runs/compact_layouts.rst](runs/compact_layouts.rst)).

Release 1.4, `rawang_rpc_fast`:

- Global route ends with 3 tracks over, cleared by the detailed router, against the flow's rule ([runs/fast_layouts.rst](runs/fast_layouts.rst)).
- Setup margin is 0.135 ns; the lookup's vertical step was not timed at global route, so the plan's rule for classes under +0.1 ns was not applied there ([runs/fast_signoff.rst](runs/fast_signoff.rst)).

Release 1.5, `rawang_rpc_lp`:

- Global route ends with 2 tracks over, cleared by the detailed router, against the flow's rule ([runs/lp_layouts.rst](runs/lp_layouts.rst)).
- 88% of the registers are gated against the plan's 91% ([runs/lp_signoff.rst](runs/lp_signoff.rst)).
- The probes and the port comparison with release 1.2 run on the RTL only; mutant 99 rests on a probe, as in 1.1 ([runs/lp_signoff.rst](runs/lp_signoff.rst)).
- The `cfg_clk` leaves were `buf_16` where `buf_4` met the tree builder's slew aim (about 0.08 mW in lp3), and the clock-tree stage has no step that bounds or downsizes tree cells; the `clk` tree's `buf_16` leaves were not examined ([runs/lp_signoff.rst](runs/lp_signoff.rst)).
- The power breakdown script counts the flow's split, balance and SRAM clock buffers as logic ([runs/lp_signoff.rst](runs/lp_signoff.rst)).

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
