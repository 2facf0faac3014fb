Fast grade: sign-off (fsign1, fsign2, frel1)
============================================

Layout fast4 (:doc:`fast_layouts`) was built by ``make VARIANT=fast finish`` and
``make VARIANT=fast handoff`` on commit ``0238bb6`` and signed off by ``signoff run
signoff/rawang_rpc_fast.toml --record`` (run ``fsign2``, 21 minutes, DRC 1,125 s of
it)::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 1125 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS rawang_rpc_fast: 30 passed; not applicable: frozen, levels, faults, record

The bench ran every run of the locked testbench at 6.666 ns (sign-off adds
``+period_ns`` from the grade's design description), on the RTL and on the
synthesized and routed netlists. The sustained workload gives 155.97 cycles a point at
two lanes, 311.94 lane cycles (at most 320). The netlist has 47,257 cells at
synthesis and sign-off counts 53,439 placed cells. The record went into
``runs/signoff.csv`` under ``rawang_rpc_fast``. Sign-off's RTL check notes that 432 of
its 18,995 compare points, bits of the lanes' product registers, rest on 20,000 random
cycles rather than a proof; its equivalence check and our own (below) prove the
netlists.

Run ``fsign1`` was the same command on layout fast3, a layout that differed from fast4
only by one trunk buffer two sites to the west. It also gave SIGNOFF PASS with the same
figures, and the project's trunk check then failed on that buffer's input wire, which
fast4 mends.

The release run
---------------

``signoff run signoff/rawang_rpc_fast.toml --release`` (run ``frel1``) ran on the
commit holding the record (``ee21f42``), with the same build::

    PASS  faults       11 of 11 items passed, 48 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rawang_rpc_fast: 32 passed; not applicable: frozen, levels

Each of the eleven release faults was planted in a copy of the grade's build and
caught by its own check with the message it must print: the narrowed keep-out, the
lost reset, a supply pad on a reserved track, a wire at single spacing beside a
trunk, the broken LEF, the three swapped or shifted views, the swapped scan outputs,
the cut scan link and the changed port budget. The release run's DRC left out the
kit's extra rules, as sign-off does at a release of over 10,000 cells; run fsign2 ran
them.

Against release 1.1
-------------------

Sign-off's figures of run full4 (release 1.1, 8.333 ns) and of run fsign2 (6.666 ns).
Overflow and the router's wire length are the flow's global route (for 1.1 that of
its current build, whose GDS equals full4's). The worst path of
each class is the router's extraction with sign-off's capacitance spread, per path
class as the plan sorts them (``lookup`` rows by pipeline stage), so each figure is
against its own period: the grade has 1.667 ns less.

==================================  ===================  ===================
figure                              full4 (1.1)          fsign2 (1.4)
==================================  ===================  ===================
core clock                          8.333 ns             6.666 ns
die                                 1826.40 x 1220.94    1826.40 x 1220.94
cells at synthesis                  45,100               47,257
placed cells (sign-off)             50,965               53,439
utilization, specification          51.8%                54.2% at floorplan, 56.2% placed
utilization, sign-off               68.8%                70.3%
standard-cell area                  764,436 um2          797,224 um2
wire length (sign-off)              2.63 m               2.61 m
wire length (global route)          3.63 m               3.63 m
global-route overflow               3 tracks             4 tracks
setup, func, slow                   +0.941 ns            +0.102 ns
setup, shift, slow                  +18.69 ns            +18.25 ns
hold, func, fast                    +0.085 ns            +0.067 ns
hold, shift, fast                   +0.079 ns            +0.067 ns
port skew, func (clk, slow)         0.081 ns             0.065 ns
port skew, shift (clk, slow)        0.177 ns             0.067 ns
clock skew                          0.265 ns             0.157 ns
register clock mean (clk, slow)     1.45 ns (flow)       1.76 ns
SRAM clock lead (slow)              0.557 to 0.589 ns    1.024 to 1.057 ns
static drop, worse rail             0.487% (VSS)         0.414% (VSS)
power, workload, typical            33.57 mW             43.65 mW
DRC markers, router markers         0, 0                 0, 0
==================================  ===================  ===================

======================================  =============  =============
worst setup path of a class             full4          fast4
======================================  =============  =============
monomial products                       +0.884         +0.329
lane product                            +0.950         +0.259
lane accumulate                         +1.250         +0.627
point input scaling                     +0.981         +0.202
point input feed and offset             +1.209         +0.549
divider step                            +0.998         +0.457
lookup offset (stage 1)                 +1.070         +0.453
lookup scale (stage 2)                  +1.013         +0.375
tile read (stage 5)                     +1.298         +0.223
post differences (stage 7)              +1.371         +0.395
horizontal step (stage 8)               +1.128         +0.413
vertical step (stage 9)                 +1.000         +0.014
height normalization product            +1.029         +0.274
map product                             +1.066         +0.364
tile address and enables                over +2.0      +1.191
coefficient read                        over +2.0      +0.883
======================================  =============  =============

The grade gave up 0.84 ns of setup slack for 1.667 ns of period. The tile reads, which
would have failed at 6.666 ns with 1.1's lead, gained the nanosecond of lead, and the
two split multipliers of the plan went from the worst classes to the middle. The
vertical step of the lookup is now the worst class by our timing, because part of the
interpolation was placed in the pin bands of pair 1's channel (:doc:`fast_layouts`),
although sign-off reads the block's worst path at +0.102 ns. The drop fell although the
power rose by 30%. The plan expected about 0.65%. The worst point moved from a clock
buffer at (1018, 870) um in 1.1 to a lookup register at (1116.9, 869.1) um, and we did
not trace why the drop there is lower.

The project's own checks
------------------------

``make VARIANT=fast own-checks`` on the same build: 17 passed, 0 failed.

======================================  ==============================================================
check                                   result
======================================  ==============================================================
``check`` (floorplan and scan)          78 checks: die 1826.40 x 1220.94 um (1.1's), 2,229,925 um2 at
                                        most 2,250,000, utilization 56.2% placed (plan 55.7%), keep-out
                                        empty and blocked on Metal1 to Metal5, pins on their sides,
                                        macros in their pairs and orientations, 8 chains
``check-rules``                         all six figures 0; nearest metal beside a trunk 0.46 um
                                        (Metal4) and 1.05 um (Metal5)
``scan-sim-final``                      40,363 bits through 8 chains of 711 to 712 flops, routed
                                        netlist
``reset-xcheck``                        11 control outputs known after reset (grade's RTL)
``macro-clock``                         SRAM clocks 1.024 to 1.057 ns ahead of the register mean,
                                        within the plan's 0.9 to 1.2 ns
``check-lef``                           12 checks; every free stretch of 727 Metal5 and 951 Metal4
                                        reserved tracks open
``check-model``                         all five views within 7 ps of the block (largest 6.6 ps)
``check-scan-description``              chains traced in the hand-off netlist
``fast-unit-cases``                     monomial generator (240,000 monomials), point input (latency 5
                                        cycles without the define, 7 with it, at most four points held),
                                        lookup at nine cycles, every bench run at 6.666 ns with the
                                        probes, the evaluator proofs; six faulty copies fail
failing cases                           every case fails as it must, the macro clock check among them
======================================  ==============================================================

Equivalence of the placed netlist with the grade's RTL (``make VARIANT=fast equiv``)::

    equivalence: Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0;
        ... golden_x: dont_care (an x in the golden may be any value) ...

The same allowance for unknown values of the reference stands as for release 1.1 (see
the README). Mutants: sign-off's draw on the grade's sources passes its bars, and the
same four mutants as in release 1.1 survive (now numbered 10, 19, 101 and 102). The
reasons of :doc:`mutants` hold for the grade and were run on it: the proofs
``drain_set`` and ``division_spacing`` on the grade's evaluator, and the probes over
every bench run at 6.666 ns, which catch the read enable stuck on (mutant 19) and hold
the map-queue and latitude conditions (mutants 101 and 102).

Reproducibility
---------------

``make signoff`` on a clean checkout of commit ``ee21f42`` in a fresh build folder
rebuilt all four levels from synthesis (1 hour 42 minutes on this machine) and gave::

    SIGNOFF PASS rawang_rpc: 30 passed; not applicable: lock, frozen, levels, faults
    own checks: 18 passed, 0 failed
    ECO checks: 7 passed, 0 failed
    SIGNOFF PASS rawang_rpc_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS rawang_rpc_compact: 30 passed; not applicable: lock, frozen, levels, faults
    own checks: 15 passed, 0 failed
    SIGNOFF FAIL rawang_rpc_fast (not signed off): 1 passed; failed: design, bench, ...
        error run: design: there is no file build/rawang_rpc_fast/design.json
    own checks: 17 passed, 0 failed

with the GDS sums ``81664b5d...`` (release 1.1), ``ec7cff35...`` (ECO 1),
``60999293...`` (release 1.3) and ``07a17761...`` (the grade), each the sum of its
manifest. The grade's sign-off failed because the sign-off target did not build the
grade's design description, which only the unit and reset targets had made before in
the working folder; the own checks, which did build it, passed. Commit ``03e8d03``
makes the sign-off target build it. In the same clean build folder, pulled to that
commit, ``make VARIANT=fast signoff-level`` then gave the result below; the three
other levels were not signed off again there.

::

    SIGNOFF PASS rawang_rpc_fast: 30 passed; not applicable: lock, frozen, levels, faults
    own checks: 17 passed, 0 failed

The grade's GDS was also equal in the working build folder and in the clean one
(``07a17761...``).

The vertical step and the drop, against sign-off's reports
----------------------------------------------------------

Two figures of fsign2 disagreed with our own: our timing put the lookup's vertical step
(stage 9, endpoints ``u_terrain_lookup.height_fixed[*]``) at +0.014 ns where sign-off
reads the block's worst setup path at +0.102 ns, and the drop fell to 0.414% while the
power rose 30% over full4. Both were traced in a scratch folder from the files that
sign-off kept for fsign2 and full4, and no layout was made.

Timing. The DEF that sign-off read (byte for byte the build's ``finish.def`` of fast4)
was loaded into the router, and ``scripts/worst_paths.tcl`` ran on it with the grade's
functional SDC (made as the Makefile makes it, clk 6.666 ns, cfg_clk 13.332 ns, reset
bound 3.3 ns), func mode, slow corner. The same path was then reported in that session
with the router's extraction and with sign-off's SPEF of the slow corner, and set
beside sign-off's own ``setup.rpt``. The path is the same in all three, from
``row_fraction_delay[8][2]`` through 28 cells to ``height_fixed[30]``, with the same
clock buffers on both branches::

    router extraction
    _072906_/Y (sg13g2_nand2b_1)   98.8 fF  slew 0.928  0.8776   3.5968 v
    height_fixed[30]/D                                           7.9049   slack 0.0070
    sign-off SPEF, same session
    _072906_/Y (sg13g2_nand2b_1)   95.9 fF  slew 0.902  0.8563   3.5543 v
    height_fixed[30]/D                                           7.7966   slack 0.1012

==============================  =================  ==============  ==================
part of the path (ns)           router extraction  sign-off SPEF   sign-off's report
==============================  =================  ==============  ==================
launch clock at the register    1.8533             1.8383          1.8382
data path                       6.0516             5.9583          5.9572
of which wires                  0.0587             0.0579          not reported
arrival                         7.9049             7.7966          7.7954
capture clock (less 6.666)      1.7322             1.7194          1.7189
uncertainty                     -0.250             -0.250          -0.250
clock reconvergence credit      +0.1235            +0.1227         +0.1227
setup of the flop               -0.3598            -0.3603         -0.3604
slack                           +0.007             +0.101          +0.102
==============================  =================  ==============  ==================

Derates (5% early and late, from the SDC), uncertainty, the credit for the common
clock branch and the 12% capacitance spread are the same on both sides, and the timer
agrees with sign-off's within a picosecond once it reads sign-off's SPEF. What differs
is the extraction. The router's own extractor gives the 26 data nets 200.1 fF against
190.1 fF (both with the spread), 5% more, and puts far more of it into coupling.
Resistance agrees within 1%:

=============================  ====================  ==================  ==================  ==================
net (driver)                   C, router (fF)        C, sign-off (fF)    R, router (ohm)     R, sign-off (ohm)
=============================  ====================  ==================  ==================  ==================
``_031362_`` (``_072906_``)    93.0 (42.5 coupled)   90.1 (6.0 coupled)  499.0               500.1
``_032011_`` (``_073555_``)    33.8                  32.6                660.0               662.7
``_031361_`` (``_072905_``)    12.7                  12.2                204.3               205.3
``net10366`` (``remap10562``)  9.4                   8.7                 179.8               180.3
``clknet_2_0__f_clk``          171.4                 172.1               1632.8              1616.7
``clknet_7_36__f_clk``         20.0                  18.6                812.5               815.7
=============================  ====================  ==================  ==================  ==================

The long net of ``_072906_`` costs 0.021 ns of the difference. The rest is spread over
the small nets, which get 0.2 to 0.4 fF more each, and their 25 stages add 0.07 ns,
while the launch branch is 0.015 ns later and the capture branch 0.013 ns later. The
+0.014 ns of the class table above is also what this script gives on the build's own
``finish.odb``. On the DEF it gives +0.007 ns, because the router extracts the DEF with
a few more pieces of metal, and we did not trace that further. Sign-off's +0.102 ns stands. It is
the extraction that the specification's sign-off judges, and our script, reading the
same SPEF, reproduces it.

The script is what was wrong, because its figures were set against sign-off's while it
read the router's extraction. ``scripts/worst_paths.tcl`` now reads the SPEF named by
``PATHS_SPEF`` where one is given, and says in its first line which extraction it
used. On the same DEF, before and after::

    setup, func mode, slow corner: worst 0.007 ns, ten worst endpoints
    setup, func mode, slow corner, sign-off SPEF: worst 0.101 ns, ten worst endpoints
        0.101  lookup   ... row_fraction_delay[8][2]$_DFF_P_/Q -> ... height_fixed[30]$_DFF_P_/D
        0.127  lookup   ... row_fraction_delay[8][2]$_DFF_P_/Q -> ... height_fixed[31]$_DFF_P_/D
        0.156  configuration   ... address[5]$_DFFE_PP_/Q -> ... access_rdata[4]$_DFFE_PP_/D
        0.189  macro clock-to-output, to tiles   ... u_tile_1_1.u_macro/A_DOUT[22] -> ... capture_word[182]

which are sign-off's first four paths (+0.1018, +0.1280, +0.1569, +0.1894). Without
``PATHS_SPEF`` the script gives +0.007 ns as before. We then timed the worst path into
the endpoint bus of each class of fast4 both ways on the DEF. Every datapath class reads
0.04 to 0.09 ns better with sign-off's SPEF, and the two macro read classes read about
0.01 ns worse:

==========================  =================  =============
class of fast4 (ns)         router extraction  sign-off SPEF
==========================  =================  =============
lookup offset (stage 1)     +0.449             +0.491
lookup scale (stage 2)      +0.368             +0.441
tile read (stage 5)         +0.201             +0.189
post differences (stage 7)  +0.384             +0.440
horizontal step (stage 8)   +0.397             +0.480
vertical step (stage 9)     +0.007             +0.101
normalization product       +0.255             +0.310
monomial products           +0.298             +0.367
lane product                +0.256             +0.321
divider step                +0.447             +0.528
point input scaling         +0.176             +0.243
map product                 +0.357             +0.416
coefficient read            +0.827             +0.815
==========================  =================  =============

By sign-off's extraction the vertical step has +0.101 ns in the routed layout, just
above the plan's 0.1 ns. The plan's rule is about global route, which still was not
timed, so the step stays watched. The plan's class figures of fast1 and fast2 came from
the router's extraction too, and were not timed again, because sign-off never ran on
those layouts. The plan now says so.

Drop. Sign-off's drop reports (``ir/VSS.voltage.csv``, ``ir/VSS.current.csv`` and
``power/instances.tsv`` of each run) put the worst VSS point of both runs on the same
Metal1 rail, at y = 869.40 um, in the slot between pairs 1 and 2 (x from 988.3 to
1135.7 um, between ``u_tile_1_1`` and ``u_tile_1_2``). The rails of that slot end at the
macro halos, and each takes all of its current through one via stack under the VSS
TopMetal1 strap at x = 1059.84 um, which is fed at (1059.84, 825) and (1059.84, 975) um.
The nearest VSS straps on either side (x = 983.04 and 1136.64 um) lie over the two
macros and feed none of them. A rail of the slot drops about 0.09 mV for each uA
through its stack, so the worst drop of the block is set by the current of the busiest
rail in the slot:

======================================  ========================  ===========================
VSS (ground) rail                       full4                     fsign2
======================================  ========================  ===========================
power, die                              33.57 mW                  43.65 mW
mean drop (sign-off)                    0.836 mV                  1.07 mV
worst point                             (1018.4, 869.8) um,       (1116.9 to 1125.4, 869.4) um,
                                        ``clkbuf_leaf_211_clk``   beside ``height_product[1]``
worst drop                              5.84 mV, 0.487%           4.97 mV, 0.414%
current through the rail's stack        67.2 uA                   54.7 uA
cells on the rail, power                80.6 uW in 29 cells       65.6 uW in 48 cells
clock buffers among them                48.9 uW (four, a buf_8    39.0 uW (three, a buf_8
                                        and three buf_4)          and two buf_2)
power in the whole slot                 0.601 mW                  0.524 mW
drop at the other run's worst point     5.77 mV                   4.92 mV
======================================  ========================  ===========================

The mean drop rose by 28% with the power, as the plan expected, but the worst point
follows one rail. In full4 that rail carried the tree buffer ``clkbuf_6_29__f_clk``
(17.6 uW) and three leaf buffers of about 10.5 uW each. The grade's tree puts a buf_8
there (``clkbuf_4_5_0_clk``, 26.3 uW) but its leaf buffers are buf_2 of about 6 uW, and
the rail lost 15 uW, so it lost 15% of its drop. The plan's 0.65% scaled the worst drop
with the die's current, which holds for the mean only. The drop stays far inside 3%,
since the worst rail would need about 400 uA for that. The VDD rail is worse in fsign2
than in full4 (0.249% at ``clkbuf_leaf_312_clk``, (496.9, 41.3) um, west of
``u_coef_0``, against 0.232%), and was not traced further.

What was not done: no layout or sign-off was run, the classes of fast1, fast2 and
release 1.1 at 6.666 ns were not timed with sign-off's extraction, the Makefile's
``worst-paths`` target does not pass ``PATHS_SPEF`` yet, and the router's extra metal
on the DEF against its own database (+0.007 against +0.014 ns) was not explained.
