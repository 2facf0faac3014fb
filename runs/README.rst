Runs
====

Each run that decided something has a short record here. Slacks are in ns, worst
negative slack (WNS) with the total (TNS) where it is not zero. Setup is at the slow
corner with maximum RC, hold at the fast corner with minimum RC, unless a record says
otherwise. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - stage reached
     - setup WNS (TNS)
     - hold WNS
     - overflow
     - DRC
     - area (um2)
   * - :doc:`synthesis`
     - four and two lanes
     - synthesis
     - +1.18 (ideal clocks, no wires)
     - not timed
     - n/a
     - n/a
     - 680,954 and 638,256
   * - :doc:`first_layout`, placement
     - four lanes, 49,503 cells
     - placement
     - +0.700 (ideal clocks)
     - n/a
     - 386 tracks on 226 edges (trial global route)
     - n/a
     - about 762,800 with scan
   * - :doc:`first_layout`, routing
     - four lanes, 55,336 cells
     - routed and extracted; sign-off slack and electrical
     - +1.087 (sign-off)
     - +0.020 (sign-off)
     - 221 tracks on 169 edges
     - 0 router markers
     - not recorded
   * - :doc:`full1`
     - two lanes, 45,100 cells after synthesis
     - GDS, full sign-off (FAIL: structure, mutants, record)
     - +0.680 (sign-off)
     - +0.088 (sign-off)
     - 65 tracks on 53 edges (global route)
     - 0
     - 762,505
   * - :doc:`full2`
     - the same layout, rebuilt
     - GDS, full sign-off with ``--record``
     - +0.680 (sign-off)
     - +0.088 (sign-off)
     - 65 tracks on 53 edges (global route)
     - 0
     - 762,505
   * - :doc:`congestion`
     - two lanes, 45,100 cells after synthesis
     - routed; sign-off slack passed, electrical failed (fanout of 12 on the ``cfg_clk`` root)
     - +0.965 (sign-off)
     - +0.058 (sign-off)
     - 0 (global route)
     - 0 router markers
     - 764,467
   * - :doc:`mutants`
     - the RTL of commit ``26be15f`` with the bench of ``f13ef98``
     - sign-off function checks (so_mut2)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`closure`, jog1
     - the jogged grid on the floorplan of full2
     - routed; sign-off slack, electrical and clocks
     - +1.038 (sign-off)
     - +0.081 (sign-off)
     - 90 tracks on 72 edges (global route)
     - 0 router markers
     - not recorded
   * - :doc:`closure`, full3
     - jogged grid, soft blockages, split clock root (commit ``d19b304``)
     - GDS, full sign-off with ``--record``; hand-off views (:doc:`handoff`, :doc:`worst_paths`)
     - +0.942 (sign-off)
     - +0.088 (sign-off; removal +0.079)
     - 0 (global route)
     - 0
     - 764,440
   * - :doc:`release`
     - the layout of full3 with its views (commit ``c3dc38f``)
     - full sign-off with ``--release``, eight planted faults
     - +0.942 (sign-off)
     - +0.088 (sign-off; removal +0.079)
     - 0 (global route)
     - 0
     - 764,440
   * - :doc:`views`
     - the layout of full3 with the views of release 1.1
     - timing views in both modes and the model check
     - not rerun
     - not rerun
     - n/a
     - n/a
     - 764,440
   * - :doc:`trunk_spacing`
     - trunk keep-outs in the route stage (commit ``f2cddcc``)
     - routed and finished; the manufacturability check's sixth figure
     - +1.046 (flow's timer)
     - +0.086 (flow's timer)
     - 0 (global route)
     - 0 router markers
     - 764,436
   * - :doc:`release11`, full4 and rel2
     - the layout of ``f2cddcc`` rebuilt from a clean checkout of ``348f15b``
     - GDS, full sign-off with ``--record``, then ``--release`` with eleven planted faults
     - +0.941 (sign-off)
     - +0.085 (sign-off; shift +0.079)
     - 0 (global route)
     - 0
     - 764,436
   * - :doc:`eco1`, first run
     - ECO 1 copying the whole new cone, on a copy of the release 1.0 database
     - routed and filled; full sign-off FAIL (bench without the testbench patch, nets rerouted 1,983 over the goal of 1,500)
     - +0.194 (sign-off)
     - +0.057 (sign-off, shift)
     - n/a
     - 0
     - not recorded
   * - :doc:`eco1_rectification`
     - ECO 1 by rectification on the routed database of release 1.1
     - routed and filled; sign-off frozen, goals, slack, bench, placement and clocks
     - +0.857 (sign-off)
     - +0.047 (sign-off, shift)
     - n/a
     - 0 router markers
     - 766,286
   * - :doc:`release12`, eco1 and rel3
     - ECO 1 rebuilt from a clean checkout of ``9420aaa`` on the release 1.1 database
     - full sign-off of the ECO's configuration with ``--record``, then ``--release``
     - +0.858 (sign-off)
     - +0.081 (sign-off; shift +0.050)
     - n/a
     - 0
     - 766,286
   * - :doc:`compact_layouts`, c1 to c3
     - compact derivative at 1.89 mm2, the reviewed plan and two variants
     - global route
     - -0.403, -2.190, -0.860 (global route)
     - not judged
     - 2,434, 6,539, 2,591 tracks
     - n/a
     - 741,654 (c1, placed)
   * - :doc:`compact_layouts`, c4 and c5
     - compact floorplan at 1.99 mm2, alleys in c5
     - global route; c5 routed in detail
     - -0.160, -0.244 (global route); c5 +0.589 (router)
     - c5 +0.063 (router)
     - 620, 607 tracks
     - c5: 0 router markers
     - not recorded
   * - :doc:`compact_layouts`, c6 and c7 (run compact-c6)
     - compact derivative at 1.89 mm2, c5's floorplan
     - GDS, full sign-off FAIL (electrical: slew 3.12 ns, 322.6 fF); c7 with the repair stage failed the trunk-spacing figure
     - +0.234 (sign-off)
     - +0.100 (sign-off)
     - 2,818 tracks
     - 0
     - 762,405
   * - :doc:`compact_signoff`, compact1 and crel1
     - compact derivative, layout c8 (commit ``7d0913b``)
     - GDS, full sign-off with ``--record``, then ``--release``
     - +0.403 (sign-off)
     - +0.079 (sign-off; shift +0.079)
     - 1,206 tracks (global route)
     - 0
     - 763,728
   * - :doc:`fast_layouts`, fast1 and fast2
     - patched sources synthesized for 6.666 ns, 46,355 cells; fast2 with the SRAM lead of 1.0 ns
     - routed in detail (trial, stages run by hand)
     - -0.153 (TNS -22.6), +0.210 (router)
     - +0.076 (router)
     - 2, 1 tracks
     - 0 router markers
     - not recorded
   * - :doc:`fast_layouts`, fast3 (run fsign1)
     - fast grade RTL, 47,257 cells, on the 1.1 die
     - GDS, full sign-off PASS with ``--record``; own check of trunk wiring below Metal4 failed (1 wire)
     - +0.102 (sign-off)
     - +0.067 (sign-off)
     - 4 tracks
     - 0
     - 797,224
   * - :doc:`fast_layouts`, fx1 and fx2
     - fast3's netlist, pair channels of 86 um; pin-band density cap of 55%
     - global route
     - +0.153, -0.052 (global route)
     - not judged
     - 3, 12 tracks
     - n/a
     - not recorded
   * - :doc:`fast_signoff`, fsign2 and frel1
     - fast grade, layout fast4 (commit ``0238bb6``)
     - GDS, full sign-off with ``--record``, then ``--release``; clean ``make signoff`` of ``ee21f42``
     - +0.102 (sign-off)
     - +0.067 (sign-off; shift +0.067)
     - 4 tracks (global route)
     - 0
     - 797,224
   * - :doc:`lp_layouts`, lp1 to lp4
     - low-power RTL (``f5965aa``), 43,334 cells, on the 1.1 floorplan; lp2 with gated clock pins held out of
       global placement, lp3 with strips below slots 0 and 1, lp4 with strips outside pair 3's mouth
     - global route (trial power 16.7 mW at the clock-tree stage of lp1)
     - +0.515, +0.648, +0.909, +0.621 (global route)
     - +0.052, +0.066 (global route, before its hold repair)
     - 5, 9, 1, 55 tracks
     - n/a
     - not recorded
   * - :doc:`lp_signoff`, lpsign1, lpsign2, lprel1 and lprel2
     - low-power version, layout lp3 (commit ``1ab18e5``), 16.58 mW
     - GDS, full sign-off, then ``--record`` and ``--release``; fresh ``make signoff`` of ``eef6e9d``
     - +0.837 (sign-off)
     - +0.054 (sign-off; shift +0.054)
     - 1 track (last iterations)
     - 0
     - 756,739
   * - :doc:`core_reset`, rate11 to rate15
     - every level's RTL before the core-reset repair (``c17536e``) with the corrected workload
     - sign-off bench (``--only design,bench``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`core_reset`, full5 to full7, eco2 to eco4, c9 to c12, lp4 and lp5
     - the repaired RTL (``4135f29``); the layouts that a flow change replaced
     - GDS; full5, eco2 and lpsign3 signed off (PASS); c9, c10, lp4 and full6 failed the manufacturability check; c11 failed setup (compact2, -0.165)
     - see the record
     - see the record
     - as below
     - 0 router violations
     - not recorded
   * - :doc:`core_reset`, full7
     - release 1.1 at release 1.6, repaired RTL, fixed die (commit ``48ec9c3``)
     - GDS, full sign-off with ``--record``
     - +1.039 (sign-off)
     - +0.062 (sign-off; shift +0.062)
     - 0 (global route)
     - 0
     - 764,131
   * - :doc:`core_reset`, eco4
     - ECO 1 on full7
     - full sign-off of the ECO's configuration with ``--record``
     - +0.809 (sign-off)
     - +0.063 (sign-off; shift +0.063)
     - n/a
     - 0
     - 766,007
   * - :doc:`core_reset`, compact3
     - compact derivative, layout c12
     - GDS, full sign-off with ``--record``
     - +0.685 (sign-off)
     - +0.081 (sign-off; shift +0.081)
     - 1,222 tracks (global route)
     - 0
     - 767,248
   * - :doc:`core_reset`, fsign3
     - fast grade, layout fast5
     - GDS, full sign-off with ``--record``
     - +0.135 (sign-off)
     - +0.060 (sign-off; shift +0.060)
     - 3 tracks (global route)
     - 0
     - 794,103
   * - :doc:`core_reset`, lpsign4
     - low-power version, layout lp5, 17.50 mW
     - GDS, full sign-off with ``--record``
     - +0.701 (sign-off)
     - +0.064 (sign-off; shift +0.065)
     - 2 tracks (global route)
     - 0
     - 758,661
   * - :doc:`eco_reroute`, eco6, esign6 and erel1
     - ECO 1 on full7, new cells padded one site (commit ``0ea6f76``); 244 nets rerouted
     - full sign-off with ``--record`` (eco6 failed only on a stale pending row; esign6 PASS) and with ``--release`` (erel1 PASS)
     - +0.921 (sign-off)
     - +0.062 (sign-off; shift +0.062)
     - n/a
     - 0
     - 766,012
   * - :doc:`core_reset`, rel4, crel2, frel2, frel3 and lprel3
     - release runs of full7, c12, fast5 and lp5
     - full sign-off with ``--release``, eleven planted faults each; frel2 failed one fault (views older than the settings)
     - as the record runs
     - as the record runs
     - n/a
     - 0
     - as the record runs
