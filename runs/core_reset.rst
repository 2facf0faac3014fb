Core-reset repair and the corrected workload (full7, eco4, compact3, fsign3, lpsign4)
=====================================================================================

Two defects of the configuration path and the coefficient memory were found in the RTL
that every level shares, and the locked testbench's workload now takes the rate over
whole rotations. We repaired the RTL once (commit ``4135f29``), laid out all five levels
again from it, and signed each off with ``--record``. Five changes to the flow came out
of the new layouts.

The defects
-----------

An access around a one-cycle core reset could end with SLVERR and still be performed.
The core raised ``link`` as soon as its request synchronizer had seen the request low
once, about five ``clk`` cycles after a one-cycle reset. The slave's two-stage
``cfg_clk`` synchronizer still showed ``link`` high, so the slave started an access,
the core performed it in its decode cycle and acknowledged it, and the slave, by then
seeing ``link`` low, answered SLVERR. A constant, CTRL.RUN and SET and the STATUS W1C
were hit this way. ``config_registers`` now raises ``link`` only after eight cycles with
the request seen low. A stale start comes at most two ``cfg_clk`` edges after ``link``
falls, and the core sees its request two ``clk`` edges later, before the count ends.

A core reset near the end of a coefficient write could write a wrong word.
``port_busy`` and the evaluator's ``active_q``, ``term_q`` and ``set_q`` (and ``pass_q``
under ``RAWANG_LP``) drive the macros' enable, write enable and address, and their
asynchronous clears moved those pins with no timing relation to ``A_CLK``. Static timing
does not see this, since the assertion goes through the clear arcs. These registers now
take the core reset at a clock edge. The tile macros keep their clears, because a core
reset marks both tile slots empty.

Tests before and after
----------------------

Both tests were written from the interface text and run on the RTL before the repair
(``c17536e``) and after it (``4135f29``), in each define set:

====================================  ==================================  ==========================
test                                  ``c17536e``                         ``4135f29``
====================================  ==================================  ==========================
``tests/unit/config_reset.sh``, 574   FAIL, 6 failures: CTRL, LINE_OFF    PASS, 0 failures
trials at offsets -12 to +28          and STATUS W1C at offsets 2 and 3
                                      ended SLVERR and were performed
``tests/unit/macro_reset.sh``         FAIL: ``port_busy``, ``active_q``,  PASS: 8 registers (9 with
                                      ``set_q``, ``term_q`` (and          ``RAWANG_LP``), none with
                                      ``pass_q``) have clears             an asynchronous clear
====================================  ==================================  ==========================

A failing line of the first::

    FAIL LINE_OFF write phase 1 offset 2 SLVERR: LINE_OFF read 0x00100001, expected 0x00000000

Each has a faulty copy under ``tests/faults`` that ``sh tests/unit/run.sh cases`` runs
and that must fail (the early link, and ``term_q`` with its clear back).

Mutants
-------

The draw of full7 passes its bars (29 of 30 caught, 16 of 20 in control logic) with five
survivors. Mutants 19, 99 and 100 are the ones of :doc:`mutants`, with the same answers.
Mutant 9 of the new draw is another mutant (``set_q`` stuck at 0) and is caught. Two
survivors are new, and neither changes a port in the locked testbench's runs:

- 108, ``quiet_count[1]`` stuck at 1, raises ``link`` after four cycles instead of
  eight. The configuration test now holds a write through a 20-cycle and a one-cycle
  core reset and requires AWREADY at the ``clk`` edge that the interface text's rule
  gives, 16 or 17 after ``rst_n`` rises by the phase of ``cfg_clk``. The mutant gives
  12 and 13.
- 97, the monomial generator's gate enable stuck at 1, opens that clock gate in every
  cycle. A probe in the testbench's probe build (``tests/unit/gate_probes.sv``) fails a
  run when the gate opens in a cycle with no job start, issued term or product stage.
  A copy with the mutant fails all ten runs.

Both checks have faulty copies too (``short_hold``, ``open_gate``). The draws of eco4,
compact3, fsign3 and lpsign4 leave the same five mutants (under other numbers in the
fast grade and the low-power version); mutant 110 of the ECO's earlier draw is not among
them.

The rate
--------

The locked testbench's workload now sends 96 points and measures results 16 to 80, 16
whole rotations after the loop has filled and before it drains. The earlier workload
took 65 points from an empty loop, whose drain gained about 258 cycles over 64
intervals, so it read 155.97 cycles a point. Sign-off's bench on the RTL before the
repair, with the corrected testbench, gave exactly 160.00 cycles a point (320 lane
cycles) at every level (runs rate11 to rate15, ``signoff run --only design,bench`` at
``c17536e`` for ``rawang_rpc``, ``_eco``, ``_compact``, ``_fast`` and ``_lp``). The
repair does not change the schedule, and every record below gives 160.00.

Layouts
-------

Each level was built by make from the repaired RTL at the pinned four router threads.
Release 1.2 is ECO 1 again, on the routed database of release 1.1. The patch added 88
cells, as before.

The first round (full5, c9, fast5 and lp4, with the ECO as eco2) used the flow of
``c17536e``. The layouts that came out of it and of the later rounds led to five changes
of the flow:

- Release 1.1 sized its outline from the new cell area at 52%, which gave a die 0.48 um
  wider (1826.88 um) than the released one, while the fast grade and the low-power
  version keep the released die. The die is now a setting, 1826.40 x 1220.94 um, for
  every level but the compact derivative (``a811d5b``). Release 1.1 was laid out again
  (full6), and the derivatives' databases came out the same bytes.
- The manufacturability check failed on c9 and lp4. A trunk passed an SRAM obstruction
  (c9, 0.28 um) and a supply wire (lp4, 0.34 um), where the router holds the trunk
  rule's spacing only to routed nets. The repair stage now routes such a trunk again
  with the fixed shape grown by one spacing (``a0239e2``), which cleared both (c10,
  lp5). The fast grade's repair found nothing, and its GDS stayed the same.
- In c9 and c10 the trunk ``clknet_5_6_0_clk`` was routed wholly on Metal2 and Metal3
  (984.88 um below Metal4 after the repair stage), though its global route and its layer
  range lie on Metal4 and Metal5. Rerouting it alone, first among the nets, without
  timing, with the Metal5 nets of its channel ripped up, or with its driver moved 2 or 5
  sites gave 1,190 to 1,215 um below Metal4 again. Without the rule's double spacing it
  routed on Metal4 and Metal5, but only when the layer range was given again in the
  session. The repair stage now does that for every trunk net with wire below Metal4
  away from its pins, puts the rule back and lets its neighbour rounds move signal
  metal out to twice the spacing (``1f40d12``). c11 passes the check.
- Sign-off of c11 (run compact2) failed setup by 0.165 ns at one endpoint,
  ``u_config_registers.address[2]`` to ``access_rdata[18]``, where the flow's extraction
  gave +0.436 ns. The path's two long read-mux wires (126 and 109 fF, behind an
  ``a22oi_1`` and a ``nand4_1``) take the 12% more capacitance of sign-off's maximum RC
  at about 0.6 ns. The repair stage now repairs setup to a margin where a level's
  settings ask for one, and the compact derivative asks for 0.6 ns (``fa0b856``). In
  c12 that inserted 65 buffers, and sign-off's slack check gave +0.685 ns.
- full6 then failed the check where a signal via lay 0.28 um from a trunk. Only the
  derivatives had the repair stage, so release 1.1 now runs it too (``57cc4b4``). In
  full7 it added no cell and moved one net.

The layouts that were signed off, by the flow's own timer (ns):

=========  ================  ================================  ==========  ============
layout     global route      setup (slow), hold (fast) at the  router      check-rules
           overflow, final   end of the repair stage           violations
=========  ================  ================================  ==========  ============
full7      0                 +1.111, +0.069                    0           passed
eco4       the ECO on full7  see sign-off                      0           passed
c12        1,222             +0.985, +0.079                    0           passed
fast5      3                 +0.118, +0.093                    0           passed
lp5        2                 +0.758, +0.086                    0           passed
=========  ================  ================================  ==========  ============

Sign-off
--------

Each level was signed off with ``signoff run --record`` on its layout, and its own checks
were run on the same build:

==================  =========  ===========================  ===========================  ===========
level               run        verdict                      setup (slow), hold (fast),   own checks
                                                            power
==================  =========  ===========================  ===========================  ===========
``rawang_rpc``      full7      PASS (30 passed)             +1.039, +0.062 ns, 34.33 mW  18 passed
``rawang_rpc_eco``  eco4       FAIL on goals (30 passed)    +0.809, +0.063 ns, 34.47 mW  7 passed
``_compact``        compact3   PASS (30 passed)             +0.685, +0.081 ns, 34.23 mW  15 passed
``_fast``           fsign3     PASS (30 passed)             +0.135, +0.060 ns, 45.02 mW  17 passed
``_lp``             lpsign4    PASS (30 passed)             +0.701, +0.064 ns, 17.50 mW  16 passed
==================  =========  ===========================  ===========================  ===========

Every run gives ``bench_point_interval`` 160 and ``lane_cycles_per_point`` 320. The
figures of ``runs/signoff.csv`` moved with the new layouts and the longer workload; for
release 1.1, against full4:

=======================  ==========  ===========
figure                   full4       full7
=======================  ==========  ===========
point interval, cycles   155.97      160.00
setup slack, ns          +0.941      +1.039
hold slack, ns           +0.079      +0.062
power, mW                33.57       34.33
cells at synthesis       45,100      45,265
cell area, um2           764,436     764,131
=======================  ==========  ===========

ECO 1 on full7 (eco4) added 100 cells (88 patch, 10 repair buffers and two hold delay
cells on its scan hops, which reached +0.029 ns in shift at the fast corner after
routing), moved none, and routed 256 nets again, one over its goal of 255. The two delay
cells and their second routing round make the difference: the same patch on full5
(eco2) routed 200 nets again. Padding hold on the global routes instead, so that the delay
cells are routed in the first round (run eco5, not signed off), made it worse: 182 existing
nets changed and 100 new ones in the DEF, against 159 and 100 for eco4 by the same count,
which sign-off's figure of 256 follows within three. That change was taken back. The miss
stands in ``signoff/pending``, and eco4's verdict is FAIL on that goal alone.

That account of the cause was wrong: the second routing round moved one net. Most of the moved
nets were routed neighbours pushed aside at the pins of the new cells; :doc:`eco_reroute`
records the analysis and layout eco6, which meets the goal with 244.

Release runs
------------

``signoff run --release`` on commit ``5f7e644`` gave SIGNOFF PASS (32 passed) for release
1.1 (rel4), the compact derivative (crel2) and the low-power version (lprel3), each with
its eleven faults planted and caught and its record matched. The fast grade's run frel2
failed one fault::

    FAIL  faults       10 of 11 items passed, 293 s
            fail fast_shift_view_as_slow: the command exited with 0 and did not print 'check_model: FAIL shift_slow: '

The grade's views were older than ``flow/settings.tcl`` (the die setting), because its
layout had come out the same bytes and its views were not built again, so ``make
check-model`` in the fault's copy built them anew and undid the planted view. The views
built again equal those under ``handoff/fast`` (``92e05fd``), and frel3 on that commit
passed: SIGNOFF PASS (32 passed), eleven faults caught. ECO 1 has no release run, since its goal miss is open. The runs note
that the kit's extra DRC rules are not run at a release of over 10,000 cells; the record
runs ran them and passed.

A clean clone of ``48ec9c3`` rebuilt all five layouts to the same GDS sums
(``0ff717b5``, ``ad10bd18``, ``f86b90ce``, ``67663369`` and ``4a665fc0``). CI
(``.ci/run`` with an empty HOME in a fresh clone of ``44b1550``) passed 25 of 25 steps
in 13.0 minutes.

Not run: the probes and the new unit tests run on the RTL only.
