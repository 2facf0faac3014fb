Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw
only the requirements and the plan. Each finding below has its failing case, the fix
that is now in the specification, and the test or run that covers it. Rows DR-14 to
DR-17 come from a second review of the plan, DR-18 from the first floorplan, and the
rows DR-19 and DR-20 from reading the signed-off block as chip integration would,
DR-21 from the review of ECO 1, DR-22 to DR-27 from the review of the compact
derivative's plan (:doc:`compact`) before its first layout, and DR-28 to DR-32 from the
review of the fast grade's plan (:doc:`fast`) before its RTL changes, and DR-33 to DR-44 from the review of
the low-power version's plan (:doc:`low_power`) before its RTL changes. Bench runs are named by their ``+test=`` argument (see ``design.json``).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - After an odd number of AXI4-Lite accesses request and acknowledge are both 1.
       A ``cfg_rst_n`` pulse alone clears the request, and the core performs an access
       nobody issued. A ``rst_n`` pulse alone clears the acknowledge, and the core
       replays the last write.
     - high
     - Four-phase handshake with a ``link`` level. The core acts on a request only
       after it has seen it low since its reset, and the slave issues one only after
       it has seen the acknowledge low. See DR-16 for the reset rules.
     - bench ``corereset`` and ``cfgreset``, each after an odd and an even number of
       accesses, with an access in the first cycle after release
   * - DR-2
     - A point accepted in the cycle of a tile's TLAST still sits in the input skid
       buffer. The loader sees no context on the old slot and overwrites it, and the
       point reads a mix of two tiles. A set can likewise be overwritten while a point
       in the map still needs its constants.
     - high
     - Use counters per slot and per set from the point handshake until the result
       enters the FIFO. They hold ``tl_tready`` low and turn set writes into SLVERR.
     - bench ``tileswap`` (point in the TLAST cycle of back-to-back loads) and
       ``slverr`` (write to a set in use)
   * - DR-3
     - Rows are nine Metal5 tracks and every fourth track is reserved, so one rail in
       four lies on the reserved phase. Metal5 straps kept off those tracks leave
       rails unconnected.
     - high
     - Every Metal1 rail is tied straight up to each TopMetal1 strap by a via stack.
       Metal5 straps only run over the macros, between reserved tracks. Stack landings
       on reserved tracks are supply wiring and are listed in :doc:`integration`.
     - CI's placement run (no unconnected supply), the early sign-off run, the
       floorplan check; later the manufacturability check on the routed database
   * - DR-4
     - Four points that enter together finish one job apart, then nothing for 260
       cycles. A map sized for one point per 80 cycles loses results, and a rate read
       from one interval reads 20, 80 or 260.
     - high
     - ``grid_map`` takes a point every job time with a four-entry queue and a
       pipelined multiplier, and the rate is (t_last - t_first) / (n - 1) over at
       least 64 results.
     - bench ``workload`` (every result checked, ``point_interval`` printed) and the
       goal lane_cycles_per_point at most 320
   * - DR-5
     - A coefficient-port steal done as a freeze loses term k, because the capture
       register has already moved on when the stall arrives.
     - medium
     - The steal is a bubble carried by a valid bit, and the job ends a cycle later.
     - bench ``coefaccess``
   * - DR-6
     - After ``rst_n`` alone the constants are at reset values, yet points would run
       and give plausible, unflagged results.
     - medium
     - CTRL.RUN resets to 0 and gates the point port, and STATUS.CORE_RESET records
       the reset.
     - bench ``corereset``
   * - DR-7
     - Line 33,000 normalizes to 1.2 and wraps, a high post wraps, a near-zero
       denominator overflows, and the constant monomial 1.0 is not representable.
     - medium
     - One guard bit, the constant term loaded into the accumulator, saturation with
       status bits everywhere, and a fixed divider latency at zero.
     - bench ``edges``; the divider unit test
   * - DR-8
     - The host activates the next scene's set before its tile has loaded. A point maps
       with the new set onto the old tile and reads a far-away post, unflagged.
     - medium
     - The header names its set, and a point is accepted only when the current tile
       was made for the active set.
     - bench ``setswitch``
   * - DR-9
     - The south edge centre lies under coefficient macro 0, where a clock pin has no
       access and the trunk cannot go north.
     - medium
     - Clock pins in the south-east group east of the coefficient stack.
     - floorplan check (pin sides, no pin under a macro); the first clock tree
   * - DR-10
     - ``cfg_clk`` trails ``clk`` by the outside divider's delay. A common origin
       models that as zero, so hold across the crossing passes and fails in silicon.
     - medium
     - A source latency window of 0 to 0.6 ns on ``cfg_clk`` in ``func``, stated in
       :doc:`integration`. The constraints model it as a fixed 0.3 ns latency with 0.3
       ns more uncertainty between the two clocks, both ways, because a min/max
       latency also charged 0.6 ns of hold to paths inside ``cfg_clk``.
     - sign-off timing in ``func`` at both corners; the early sign-off run checks the
       constraint
   * - DR-11
     - The north macro row fits the outline with only 41 um to spare, so a smaller
       netlist breaks the row.
     - medium
     - The slot width is derived from the outline with a 40 um minimum, and the
       floorplan script stops if the row does not fit.
     - floorplan stage and the floorplan check in CI
   * - DR-12
     - SRAM input hold is about 0.9 ns at the slow corner, so channel registers miss
       hold on some 880 macro inputs.
     - low
     - Macro clock pins planned about 0.6 ns ahead of the mean register arrival.
     - the first routed run's hold report at both corners (not run yet)
   * - DR-13
     - At 34,000 cells with four lanes and 31,500 with two, the rule picks two lanes
       and halves the rate.
     - low
     - No change: the requirements accept two to four lanes. Both counts are recorded.
     - the trial synthesis record
   * - DR-14
     - A prefetched tile becomes current at its TLAST while about 970 points of the
       old tile are still to come, which are then looked up in the new tile.
     - high
     - A completed tile is pending until a point marked with ``pt_tlast`` retires the
       current one, or current at once when none is current.
     - bench ``tileswap``
   * - DR-15
     - A core reset alone clears both ends of the handshake while an accepted read is
       outstanding. The master waits for ever, or gets OKAY with invalid data.
     - high
     - The outstanding access and the response channels stay on ``cfg_rst_n`` only.
       An access that the core had not acknowledged ends with SLVERR once the slave
       sees ``link`` low.
     - bench ``corereset``
   * - DR-16
     - ``cfg_rst_n`` asynchronously clears handshake registers that drive the running
       core, so a constant can load in part. ``rst_n`` does the same to READY.
     - high
     - Neither reset clears a register of the other domain. Each end reads the
       other's request, acknowledge and ``link`` through two-stage synchronizers, and
       the slave's address and data registers are not reset, so the core performs an
       access whole or not at all.
     - bench ``cfgreset`` and ``corereset``; the reset crossing is not judged by
       sign-off and rests on these runs
   * - DR-17
     - A normalized value of 1.5 cubes to 3.375, which 18 bits with 16 fraction bits
       cannot hold.
     - medium
     - Monomials are signed 20-bit with 16 fraction bits, and the lane multipliers
       take 20-bit operands. The 42-bit accumulator still cannot overflow.
     - bench ``edges`` (normalized values near -2 and +2)
   * - DR-18
     - Found in the first floorplan. A rail's via stack lands on Metal5 with a 0.62 um
       pad, which leaves 0.01 um to a bus wire on the next track against a 0.21 um
       rule. So at each TopMetal1 strap the landings block three of the nine reserved
       Metal5 tracks that cross a row, not one.
     - medium
     - First left in place and listed for the chip's router (see DR-19). Now fixed in
       the grid: the vias above Metal4 stand midway between two reserved Metal5
       tracks, joined to the rail's lower vias by a Metal4 stub of at most 0.84 um in
       the strap's own Metal4 column.
     - ``make check-rules`` (block metal on or within spacing of a reserved track,
       required 0; its failing case puts one supply pad on a reserved track) and
       ``make check-lef`` (all 727 reserved Metal5 tracks open from edge to edge), on
       the layout of run full3
   * - DR-19
     - Reopened at hand-off. With the landings left in place, a chip bus on one of the
       blocked Metal5 tracks cannot cross the block, because it needs the track from
       end to end. Stepping around a landing means leaving the reserved track, so a
       third of the reserved Metal5 tracks were lost to integration.
     - high
     - The fix of DR-18. The TopMetal1 pitch stays, because the drop was 0.37% of a
       3% budget and the stacks were not the cause of the channel-mouth congestion.
     - as DR-18
   * - DR-20
     - Found by the mutants check. A tile macro's read enable stuck on gives a read in
       every cycle, and no port shows it, so the bench passed.
     - low
     - The specification states when a tile macro is enabled (a lookup read or a
       post write). Probes inside the RTL check every tile macro in every cycle of all
       ten bench runs; sign-off's bench may not reach inside the design, so the probes
       run with the unit tests.
     - ``make unit`` (probes), failing case ``tests/cases/bench_probes_faults.sh``
       (read enable stuck on)
   * - DR-21
     - ECO 1 (the RESULTS register), read with the AXI4-Lite port and both resets by a
       reviewer who had no part in it. A read meets a transfer in every cycle. With
       100 results counted before the read's address handshake, the RTL returns 102,
       but the interface text said only that the core takes the data "in one clk
       cycle of the access", so a bench working from the ports could accept anything
       from 100 to about 110. Reset in mid-traffic, first access after each reset,
       writes and aliases of 0x00C, the read decode of every address, scan mode and
       the wrap matched the text.
     - medium
     - The interface text states the edge at the ports: a read returns the results
       sent up to and including the first ``clk`` edge after its address handshake.
     - ``+test=results`` (reads landing on transfers, resets, SLVERR writes), the
       counter's unit test in the ECO's ``tests/unit`` (exact edge) and probes, run
       by ``make eco-unit``. The wrap from 65,535 to 0 needs more results than a
       bench run can afford, so only the unit test covers it.
   * - DR-22
     - Compact plan. Padded, the cells take 773,300 um2, 82.5% of the free area of
       the plan's region table and 86.7% once the slots are capped, and 89 to 91%
       after clock tree and repair growth. A global placement density of 0.80 cannot
       hold them.
     - high
     - The plan states the padded balance, and the density is 0.88, just above the
       padded average. Every layout was judged at global route.
     - floorplan and placement of c1 to c8 (``runs/compact_layouts``): 70.3% of the
       free core after placement repair in c8
   * - DR-23
     - Compact plan. The region table does not balance: the south centre was planned
       at 105%, grid_map and result_output at 118% of the east regions, the lookup had
       no region and the monomial generator was counted twice, while the lane channel
       was 26% full.
     - high
     - The table is a budget of every unit. The dividers and the monomial generator
       are budgeted into the lane channel, the lookup into the middle band, and the
       east units spill into the band's east part.
     - region densities of the c1 placement (77% in the lane channel, the middle band
       and the south centre)
   * - DR-24
     - Compact plan. Slot 0 carries pair 0's only mouth and pair 1's west mouth,
       about 180 nets or more of 205 free tracks at 86.4 um, and a 30% density cap does
       not lower the pairs' own traffic.
     - high
     - Slots shared by load, an alley west of pair 0, the band below each slot kept
       free of logic, and judged at global route. At 1.9 mm2 global routing still
       overflows at pair 0's mouth and in the alleys (1,206 tracks in c8); the detailed
       router clears it.
     - global routes of c1 to c8; detailed route of c8 (0 violations) and the DRC of
       sign-off run compact1 (0 markers)
   * - DR-25
     - Compact plan. The south pins move west of the stack, so the configuration
       logic lies between pair 3's only mouth (83% of its tracks) and the lane
       channel's only mouth (76%).
     - medium
     - Soft blockages of 20 um outside both mouths and of 40 um beside and above the
       stack's west end, and an alley east of the stack that gives the lane channel a
       second way out.
     - global routes of c4 to c8
   * - DR-26
     - Compact plan. The outline limit forces 67.9% utilization against the
       requirements' 52% starting figure, and neither the plan nor the floorplan check
       said so.
     - medium
     - The plan states that the outline sets the derivative's utilization, and the
       floorplan check holds the compact to 68% within two points and to the die limit.
     - ``make VARIANT=compact check`` (also in CI)
   * - DR-27
     - Compact plan. The slots' free area was overstated by 3,300 um2, and opening the
       channel middles would feed more nets into full mouths.
     - low
     - Figures corrected. The channel middles stay blocked.
     - floorplan of c6
   * - DR-28
     - Fast plan. The lead was derived from the load axis of the tile macro's Liberty
       only. The clock-slew axis reaches 6.69 ns, and fast1 and fast2 show that a read
       needs about 0.8 ns of lead, so a macro at the lower end of the planned 1.0 ns
       +-0.2 ns would miss by 0.01 ns, more with the skew of its own capture registers.
     - medium
     - Derivation from the measured clock slew at the macros (64 to 124 ps), and the
       macro clock check holds every SRAM pin to 0.9 to 1.2 ns ahead of the register
       mean. Sign-off times each of the 256 tile reads.
     - ``make VARIANT=fast macro-clock`` on the routed database, and the tile-read
       paths in sign-off's timing
   * - DR-29
     - Fast plan. The macro setup was quoted as negative for every input, but A_MEN,
       A_WEN and A_REN need +0.14 to +0.97 ns at the slow corner. The hold and
       clock-to-output figures of the 64x64 macro were misquoted, and the coefficient
       macros' address and enable side had no path class.
     - low
     - Figures corrected in the budget, and the coefficient macros' inputs added with
       their fast2 slack (over 2 ns).
     - fast layout runs and sign-off timing of the macro pins at both corners
   * - DR-30
     - Fast plan. The point input's new stages let a freed buffer entry take another
       point, so the unit holds five points, not four, and the plan did not say that
       the tag, set, slot and phase travel through the new stages. A point with
       ``pt_tlast`` whose tag and slot were read late would leave with the next tile's.
     - medium
     - The plan states the stage contents (every field travels with its half-point
       under the same stall). A count of the points held keeps ``pt_tready`` low at
       four, so the specification's 16 points between the ports stand. The first RTL
       without that count failed the bench's back-pressure run (17 points).
     - point input unit test (order, fields and the count held, under stalls and
       ``pt_tvalid`` gaps) and the bench's tile-swap and back-pressure runs at the
       grade's period
   * - DR-31
     - Fast plan. No reset rule for the new registers. A stage valid bit left without
       reset would pair a stale line with the next sample after ``rst_n`` and admit a
       point that no transfer brought, whose result would then wrap the use counters.
     - medium
     - Every new valid bit is reset by ``rst_n``, data and partial products are not.
     - four-state reset check of the grade's RTL (``make VARIANT=fast reset-xcheck``)
       and the bench's ``corereset`` run at the grade's period, with the probes
   * - DR-32
     - Fast plan. The area estimate mixed the pre-scan area with the scan-inserted
       utilization (665,000 um2 is 47.5% of the free core, not 53.3%), the flop count
       did not add up, and the plan did not say that the grade starts above the
       requirements' 52%.
     - low
     - Estimate derived from the scan-inserted area (742,000 um2, 53.7% of the 1.1
       outline's free core, about 55.7% once placed), and the deviation stated with
       its reason. The floorplan sets 1.1's die size, and the floorplan check holds the
       grade to that die and to 55.7% placed.
     - ``make VARIANT=fast check`` (also in CI)
   * - DR-33
     - Low-power plan. The port registers (point input buffer, tile loader input, result entry 0) would
       move behind gates while ``pt_tready``, ``tl_tready`` and ``rs_tvalid`` stay on the free clock. The
       gate and its branch put 0.3 to 0.6 ns between registers of one port group, against the 0.5 ns port
       skew bound, and take it from the output budget.
     - high
     - Registers that a port's data enters or leaves from stay on the free clock (233 registers, about 1.5
       mW kept). The estimate is corrected.
     - sign-off's port skew and budgets in both modes (``clocks``, ``slack``) on the version's layout
   * - DR-34
     - Low-power plan. The timing table said both that a gate's clock runs ahead of its registers and that
       gated leaves arrive later, and the hold class starts at +0.081 ns, below the +0.1 ns rule, with many
       new paths from free valid registers into gated stages.
     - medium
     - One structure: gates are elements of the tree, whose branch below each gate is balanced against the
       free leaves. The +0.1 ns rule is for setup classes at global route. Hold is repaired by the flow
       after the tree in both modes and read at the clock-tree stage split into paths between free and
       gated registers.
     - clock-tree stage report of the version's layout, sign-off's hold at the fast corner in both modes
   * - DR-35
     - Low-power plan. Scan chains hop between free and gated registers and between gates. With every gate
       open in shift, a direct Q to scan-in hop into a gated register still loses the gate's delay at the
       fast corner.
     - medium
     - The flow's hold repair runs on the shift constraints as well, as in release 1.1, whose gated groups
       are already in the chains.
     - sign-off's shift-mode hold at the fast corner, ``make VARIANT=lp scan-sim-final`` (eight chains on
       the routed netlist)
   * - DR-36
     - Low-power plan. A gate stuck open (a lookup stage's enable forced to 1) behaves as release 1.2 at
       every port, so no testbench run or mutant check sees it, and up to 3.3 mW would be lost unnoticed
       until sign-off's power.
     - medium
     - A unit test counts each new gate's open cycles in the workload against the count that its enable
       must give, and fails on a wider enable.
     - the version's unit test of gate counts, with a faulty copy whose gate is stuck open
   * - DR-37
     - Low-power plan. If gate outputs and the buffers below them lacked the workload's activity, the power
       figure would take the clock's own activity there and hide a unit's saving.
     - medium
     - The version's routed run is broken down with ``scripts/power_breakdown.py --activity``, which gives
       each unit's clocked share from the activity of the registers' clock pins, against the plan's shares.
       Sign-off's power check counts the annotated pins.
     - breakdown of the version's routed sign-off run in the run record
   * - DR-38
     - Low-power plan. Estimate errors: 98% gated cannot hold with the free registers listed, two unit
       lines did not recompute, the access registers' saving exceeded their cost, and a 42-bit held
       denominator on the free clock would cost 0.28 mW.
     - low
     - Figures corrected (91% gated, 16.6 mW estimated). The held denominator is gated by the numerator
       load. A trial power figure before routing checks the estimate.
     - trial power of the version at the clock-tree stage, sign-off's power
   * - DR-39
     - Low-power plan. Exact enables are the old load conditions, which ended at a multiplexer select and
       now must reach the gate before its earlier clock. Enables from ``pt_tvalid``, from a ``cfg_clk``
       register or from a synchronizer's first stage were not listed.
     - medium
     - The plan tables every enable and its source. Enables come only from ``clk``-domain ports and
       registers reset by ``rst_n``. An enable under +0.1 ns at synthesis or global route keeps the hold
       multiplexer with a wider registered enable.
     - sign-off's gating checks at the slow corner (``slack``) and ``crossings``, global-route timing of
       the version
   * - DR-40
     - Low-power plan. Data registers without reset behind valid gates stay unknown until their first
       valid, and an enable decoded from a register without reset would clock unknown values into control
       state.
     - medium
     - Every enable is built from reset registers and ports. Data registers without reset are read only
       under their valid.
     - ``make VARIANT=lp reset-xcheck`` (four-state reset simulation of the version's RTL), bench
       ``corereset``
   * - DR-41
     - Low-power plan. The cycle-by-cycle port comparison did not name its ports. ``scan_out`` of a netlist
       shows chain ends, and an RTL-only comparison sees no gate timing.
     - low
     - The comparison covers every output of the RTL in every cycle of every bench run, stream data while
       its valid is low and ``cfg_rdata`` while ``cfg_rvalid`` is low included. ``scan_out`` is tied low in
       the RTL. The netlists are covered by equivalence with the version's RTL and by sign-off's gate-level
       run of the bench.
     - the version's port comparison unit test, equivalence of the placed netlist, sign-off's ``equiv`` and
       ``gatesim``
   * - DR-42
     - Low-power plan. The interface's register map as read did not give the RESULTS register of ECO 1, so
       its source group was not named.
     - medium
     - RESULTS is in the specification of ECO 1, which the version's patched sources carry, and it lives in
       the configuration registers, which the version leaves unchanged. The locked patch applies unchanged.
     - bench ``results`` and the port comparison on the version; the patch applied by make
   * - DR-43
     - Low-power plan. C1: the pass bit must travel with each term through a bubble at a pass boundary; the
       capture enable must include configuration accesses; the longitude divider takes both operands at its
       start; LANES other than 2 is undefined; half of the coefficient bus crosses the lane channel.
     - medium
     - The pass travels with the term's valid as in 1.2. The capture enable is the macro's enable of the
       cycle before, accesses included. The divider normalizes both operands after its start in every
       release, so the 16 cycles stand. The version refuses to elaborate at other lane counts. The lane
       product class is read at global route.
     - the version's unit tests (macro reads a job, evaluator hand-off), bench ``coefaccess`` and
       ``setswitch``, the evaluator proofs on the version
   * - DR-44
     - Low-power plan. A reset released into gated registers tightens removal at the fast corner, and a
       beat or access in the first cycle after reset needs the gate's latch to have taken a known enable.
     - low
     - Enables come from registers and ports, and sign-off times recovery and removal in both modes.
     - bench ``corereset`` and ``cfgreset`` (an access in the first cycle after each), sign-off's ``slack``
