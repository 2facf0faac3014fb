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

Release 1.0 is the commit tagged `v1.0`. Its layout was built by `make gds` from
commit `d19b304`, and the figures come from sign-off run `full3`
([runs/closure.rst](runs/closure.rst)), a full `signoff run --record` on that layout,
unless the row names another run. The release run `rel1` (`signoff run --release`)
passed on commit `c3dc38f`, with the same layout and views ([runs/release.rst](runs/release.rst));
the tagged commit adds only documentation and the run's record to it. Own checks are
the make targets named.

| target | specification | measured | run |
|---|---|---|---|
| core clock at the slow corner (1.08 V, 125 C), 5% OCV, 250 ps uncertainty | 8.333 ns | setup slack +0.942 ns | full3 |
| hold at the fast and slow corners, 50 ps uncertainty | slack >= 0 | +0.088 ns (fast), +0.300 ns (slow) | full3 |
| scan shift mode, 25 MHz | slack >= 0 | setup +18.68 ns, hold +0.088 ns (removal of the core reset +0.079 ns) | full3 |
| AXI4-Lite clock, core clock divided by two | 16.666 ns, 0 to 0.6 ns behind clk | timed in func at every corner | full3 |
| port budgets (3.3, 4.2, 3.75 and 8.3 ns) | from the mean clock arrival | port skew 0.082 ns | full3 |
| sustained rate | 320 / lanes cycles a point | 155.97 cycles at 2 lanes, 311.9 lane cycles | bench `workload` |
| elevation lookup latency | at most 9 cycles | 9 cycles | `make unit` |
| static IR drop, each rail, typical corner, workload activity | 3% | 0.49% on VSS (5.85 mV), 0.23% on VDD, fed every 150 um | full3 |
| DRC with the kit's main and extra rules, LVS | no marker, no waiver | 0 markers, LVS clean | full3 |
| manufacturability rules | zero trunk wiring below Metal4, lost padding, reserved-track wiring | 0, 0, 0 | `make check-rules` |
| reserved tracks free of all block metal | none on or within spacing, outside the SRAMs | 0; all 727 Metal5 tracks open end to end | `make check-rules`, `make check-lef` |
| global routing | no overflow | 0 | full3 layout, [runs/congestion.rst](runs/congestion.rst) |
| scan | full scan in eight chains | 8 chains of 680 to 681 flops, one lockup latch, shifted on the routed netlist | `make scan-sim-final` |
| outline | 3:2, 52% starting utilization; die at most 2,250,000 um2 | die 1826.40 x 1220.94 um (1.496, 2,229,920 um2), core 1811.04 x 1205.82 um, 51.8% | full3 |
| keep-out for the chip's monitor | north-east 15% x 20%, nothing on Metal1 to Metal5 | empty | `make check` |
| SRAM clock pins early (DR-12) | about 0.6 ns before the register mean | 0.557 to 0.589 ns | `make macro-clock` |
| cells | 45,100 at two lanes (first synthesis; the requirements estimated 32,000) | 45,100 at synthesis, 50,975 placed | full3 |
| power (workload, typical corner) | not specified | 33.6 mW | full3 |
| hand-off timing views | within 20 ps of the block at each port, bounds included | func 2.1 ps (slow), 1.3 ps (typical), 1.1 ps (fast); shift 4.4 ps (slow), 2.6 ps (fast) | `make check-model` |

## Status

Signed off: `signoff run` gives SIGNOFF PASS on run `full3` and on the release run
`rel1`, and the project's own checks (`make own-checks`) pass. The RTL is frozen as
of commit `26be15f`, and was not changed for this release.

Closed in this release: the rail stacks no longer touch a reserved track (DR-18,
DR-19), global routing has no overflow, the four surviving mutants are explained and
covered, the worst paths are recorded ([runs/worst_paths.rst](runs/worst_paths.rst)),
and the hand-off views are built, checked and kept under `handoff/`.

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
- The timing views of release 1.1 carry the bounds of `rst_n`, `cfg_rst_n`, `scan_in`
  and `scan_out` and add shift views at the slow and fast corners
  ([runs/views.rst](runs/views.rst)). In shift, `scan_en` must change at least 0.93 ns
  after the `clk` edge at the block's pin for hold at the fast corner, later than the
  shift budget's earliest arrival; sign-off holds `scan_en` at 1 and does not see it.
- The scan-inserted netlist, GDS and SPEF are built by `make handoff` and not kept in
  the repository, which keeps no layout data; `handoff/MANIFEST` gives their sums.
- No chip-level router or timer has read the hand-off views.
- The clock trunk's double spacing rests on the router's non-default rule: the
  manufacturability check holds every trunk net to the rule and to Metal4 and Metal5,
  and sign-off held those nets to the LEF's spacing only, so the doubled spacing
  itself is not measured ([runs/release.rst](runs/release.rst)).

## Release 1.0

Delivered to chip integration: the GDS, the scan-inserted netlist, the LEF abstract,
Liberty views at the slow, typical and fast corners, SPEF of each corner, the SDC of
both modes and the scan description, built by `make handoff` from the layout of commit
`d19b304` (run `full3`). The text views are kept under `handoff/`, sign-off checks that
each equals the one rebuilt from the checkout, and `handoff/MANIFEST` gives the sha256
of every view. How to integrate the block is in
[doc/integration.rst](doc/integration.rst).

## Building

The flow needs the installed tools that [tools/README.rst](tools/README.rst) names
(synthesis, the router, the simulator and the equivalence checker), OpenROAD, OpenSTA
and KLayout for pictures, the model check and the GDS merge, Verilator, SymbiYosys for
the unit proofs, the IHP SG13G2 kit in `$PDK_ROOT`, and the installed sign-off command
`signoff`, which is the project's sign-off; only its SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan swap, placement and scan stitch |
| `make finish gds` | clock trees, routing, finishing and the merged GDS |
| `make handoff` | GDS, LEF, Liberty of both modes, netlist, SPEF, the SDCs and the scan description, with their MANIFEST |
| `make handoff-update` | copies the text views and MANIFEST into `handoff/` |
| `make signoff` | the whole sign-off, then the project's own checks |
| `make ci` | the checks of every landing |

The test command is `make ci`, which `.ci/run` calls. Results go to `build/`, which
may be a link to a cache folder; every result is rebuilt from the committed files, and
a stage is redone only when the content of its inputs changes.
