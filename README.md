# Rawang-RPC

Rawang-RPC is the terrain-corrected RPC geolocation pipeline of an earth-observation
image processor. It takes image points (line, sample, tag) on an AXI4-Stream,
evaluates the inverse rational polynomial camera model in four height iterations
against a 64 x 64 elevation tile, maps the ground position to the output grid and
sends the result on a second AXI4-Stream. Coefficients and constants are written over
AXI4-Lite. The block is one flat level, `rawang_rpc`, on IHP SG13G2 at 120 MHz, with
45,100 standard cells after synthesis, two MAC lanes and ten SRAM macros.

![Finished layout of rawang_rpc: tile macro pairs in the north row and south-west, coefficient macros at the south centre, keep-out in the north-east](runs/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip-level requirements in
[doc/integration.rst](doc/integration.rst), and the review findings with the tests
that cover them in [doc/design_review.rst](doc/design_review.rst). Runs are recorded
in [runs/](runs/README.rst).

## Targets and results

Figures come from sign-off run `full2` ([runs/full2.rst](runs/full2.rst)), a full
`signoff run --record` on the layout that `make gds` built from commit `b9a0efb`,
unless the row names another run. Own checks are the make targets named.

| target | specification | measured | run |
|---|---|---|---|
| core clock at the slow corner (1.08 V, 125 C), 5% OCV, 250 ps uncertainty | 8.333 ns | setup slack +0.680 ns | full2 |
| hold at the fast and slow corners, 50 ps uncertainty | slack >= 0 | +0.088 ns (fast), +0.307 ns (slow) | full2 |
| scan shift mode, 25 MHz | slack >= 0 | setup +18.87 ns, hold +0.088 ns | full2 |
| AXI4-Lite clock, core clock divided by two | 16.666 ns, 0 to 0.6 ns behind clk | timed in func at every corner | full2 |
| port budgets (3.3, 4.2, 3.75 and 8.3 ns) | from the mean clock arrival | port skew 0.134 ns | full2 |
| sustained rate | 320 / lanes cycles a point | 155.97 cycles at 2 lanes, 311.9 lane cycles | bench `workload` |
| elevation lookup latency | at most 9 cycles | 9 cycles | `make unit` |
| static IR drop, each rail, typical corner, workload activity | 3% | 0.37% (4.5 mV), fed every 150 um | full2 |
| DRC with the kit's main and extra rules, LVS | no marker, no waiver | 0 markers, LVS clean | full2 |
| manufacturability rules | zero trunk wiring below Metal4, lost padding, reserved-track wiring | 0, 0, 0 | `make check-rules` |
| scan | full scan in eight chains | 8 chains of 680 to 681 flops, one lockup latch, shifted on the routed netlist | `make scan-sim-final` |
| outline | 3:2, 52% starting utilization | die 1826.40 x 1220.94 um (1.496, 2.230 mm2), core 1811.04 x 1205.82 um (2.184 mm2), 51.8% | floorplan of full2 |
| keep-out for the chip's monitor | north-east 15% x 20%, nothing on Metal1 to Metal5 | empty | `make check` |
| SRAM clock pins early (DR-12) | about 0.6 ns before the register mean | 0.76 to 0.79 ns | `make macro-clock` |
| cells | 45,100 at two lanes (first synthesis; the requirements estimated 32,000) | 45,100 at synthesis, 50,878 placed | full2 |
| power (workload, typical corner) | not specified | 33.1 mW | full2 |

## Status

Signed off: `signoff run` gives SIGNOFF PASS on run `full2`, and the project's own
checks (`make own-checks`: unit tests, four-state reset check, floorplan and scan
check, scan shift on the routed netlist, macro clock arrival, manufacturability check
and its failing case) pass.

The RTL is frozen as of commit `26be15f`. Later RTL changes need a reason from a
report, a review or a failing test.

Open, and listed here because no check fails on them:

- The planned size is the 45,100 cells that the first synthesis measured at two lanes
  (about 49,400 at four); the requirements' estimate was 32,000. The sizing rule picked two
  lanes, which halves the point rate against four lanes and still meets the limit of
  320 lane cycles a point. The specification's cell bar (1.5 times 64,000) holds.
- Global routing ends with 65 overflowed tracks on 53 edges, at the mouths of the
  north channels. Detailed routing finishes with no marker, but the channel exits
  have no margin (see [runs/first_layout.rst](runs/first_layout.rst)).
- The rail stacks block three of every nine reserved Metal5 tracks under each
  TopMetal1 strap (DR-18); the integration notes list them for the chip.
- Two mutants in the general draw and two in control logic survive; the draw still
  passes its bars (28 of 30, 18 of 20). A tile-macro read enable stuck on only adds
  reads that no output uses. The map hand-off pointer of `point_context` never sees two
  waiting entries, and no other division overtakes context 3's latitude capture, so no
  port shows those two. The divider hand-off's set select (`drain_set_q`) inverted
  also survives sign-off's draw, although a hand-made copy of that mutant fails five
  of the ten runs since the two sets got different exponent differences; the cause of
  the difference was not found.
- The equivalence check in CI takes an unknown value of the RTL reference as don't-care,
  because the reference that the tool writes gives some if/else-if register loads an
  unknown default for the case in which no arm is taken (for example the AXI4-Lite
  access address in `config_slave`). The register keeps its value in that case, so the
  unknown is never loaded. Sign-off's own equivalence and RTL checks pass without that
  allowance.
- The hand-off Liberty covers the slow and fast corners only.

## Building

The flow needs the installed tools that [tools/README.rst](tools/README.rst) names
(synthesis, the router, the simulator and the equivalence checker), OpenROAD and
KLayout for pictures and the GDS merge, Verilator, the IHP SG13G2 kit in `$PDK_ROOT`,
and the installed sign-off command `signoff`, which is the project's sign-off.

| command | what it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan swap, placement and scan stitch |
| `make finish gds` | clock trees, routing, finishing and the merged GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and both SDCs for chip integration |
| `make signoff` | the whole sign-off, then the project's own checks |
| `make ci` | the checks of every landing |

The test command is `make ci`, which `.ci/run` calls. Results go to `build/`, which
may be a link to a cache folder; every result is rebuilt from the committed files, and
a stage is redone only when the content of its inputs changes.
