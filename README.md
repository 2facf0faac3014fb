# Rawang-RPC

Rawang-RPC is the terrain-corrected RPC geolocation pipeline of an earth-observation
image processor. It takes image points (line, sample, tag) on an AXI4-Stream,
evaluates the inverse rational polynomial camera model in four height iterations
against a 64 x 64 elevation tile, maps the ground position to the output grid and
sends the result on a second AXI4-Stream. Coefficients and constants are written over
AXI4-Lite. The block is one flat level, `rawang_rpc`, on IHP SG13G2 at 120 MHz, with
about 45,000 standard cells after synthesis and ten SRAM macros.

![Finished layout of rawang_rpc: tile macro pairs in the north row and south-west, coefficient macros at the south centre, keep-out in the north-east](runs/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip-level requirements in
[doc/integration.rst](doc/integration.rst), and the review findings with the tests
that cover them in [doc/design_review.rst](doc/design_review.rst). Runs are recorded
in [runs/](runs/README.rst).

## Targets and results

Figures come from sign-off run `full1` (see [runs/full1.rst](runs/full1.rst)) on the
layout built from commit `8ec0ea1` (RTL, constraints and flow of that commit; the
bench of commit `26be15f`), unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV | 8.333 ns, setup slack >= 0 | see runs/full1.rst | full1 |
| hold, fast and slow corners | slack >= 0 | see runs/full1.rst | full1 |
| scan shift mode, 25 MHz | slack >= 0 | see runs/full1.rst | full1 |
| sustained rate | 320 / lanes cycles a point | 155.97 cycles at 2 lanes (311.9 lane cycles) | bench `workload` |
| elevation lookup latency | at most 9 cycles | 9 cycles | `make unit` |
| static IR drop, each rail | 3% | 0.38% (4.5 mV), fed every 150 um | ir1 |
| DRC (kit deck) and LVS | no marker, no waiver | see runs/full1.rst | full1 |
| manufacturability rules | zero trunk wiring below Metal4, lost padding, reserved-track wiring | 0, 0, 0 | `make check-rules` |
| scan | full scan, eight chains | 8 chains of 680 to 681 flops, one lockup latch | `make scan-sim-final` |
| outline | 3:2, 52% starting utilization | 1826.40 x 1220.94 um (1.496), 51.8% | floorplan log |
| cells | planned about 32,000 | 45,100 after synthesis | synthesis |

## Status

Closed: the RTL (frozen, see below), its bench with every run passing, full line and
branch coverage and the mutant bars, the flow from synthesis to GDS, equivalence of
the routed netlist, timing in both modes at both corners, the electrical limits, the
grid and the drop, DRC and LVS as listed in `runs/full1.rst`, and the project's own
checks.

Open: see `signoff/pending` and runs/full1.rst. The cell count lies 41% above the
plan's estimate, which the specification's limit allows (it bars 1.5 times the
limits' 64,000).

RTL freeze: the RTL was frozen at commit `26be15f`. Later RTL changes need a reason
from a report, a review or a failing test.

## Building

The flow needs the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, the router, the simulator, the equivalence checker), OpenROAD and KLayout
for pictures and the GDS merge, Verilator, the IHP SG13G2 kit in `$PDK_ROOT`, and the
sign-off command `signoff`, which is the project's sign-off.

| command | what it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan swap, placement and scan stitch |
| `make finish gds` | clock trees, routing, finishing and the merged GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and both SDCs for chip integration |
| `make signoff` | the whole sign-off, then the project's own checks |
| `make ci` | the checks of every landing |

The test command is `make ci`, which `.ci/run` calls. Results go to `build/`, which
may be a link to a cache folder; every result is rebuilt from the committed files.
