Low-power version (release 1.5)
===============================

The low-power version, level ``rawang_rpc_lp``, is release 1.2 (the frozen RTL with ECO 1's RESULTS register)
with the same function at the ports in every cycle, laid out afresh on release 1.1's die at 120 MHz. Its goal is
at most 28.0 mW in the sustained workload at the typical corner, against 33.71 mW for release 1.2 (run eco1).
Every other limit of the specification stands as for release 1.2. The changes are selected by the define
``RAWANG_LP`` in the version's own design description. Without it the sources elaborate to the frozen design,
and with ``RAWANG_FAST`` to the fast grade. The locked ECO patch applies unchanged on top.

This page is the plan. It was written before any RTL change, from sign-off's power figures of run eco1 and
its ``power/instances.tsv``.

Where the power goes
--------------------

Sign-off takes power over the whole workload run (121.9 us, 14,624 cycles of ``clk``) at the typical corner,
from the activity of a simulation of the routed netlist. Run eco1 gives 33.71 mW in four kinds:

=====================  ========  =======
kind                   mW        share
=====================  ========  =======
registers              16.20     48%
clock tree             7.52      22%
macros                 7.40      22%
logic                  2.60      8%
leakage                0.011     0.03%
=====================  ========  =======

``scripts/power_breakdown.py`` splits the same figures by unit (runs/eco1_power_breakdown.md, generated
from eco1). A register, macro or clock gate belongs to the unit of its instance name. A logic cell belongs
to the unit of the nearest register or macro that it feeds, and a clock tree cell is shared out over the
registers below it. The sums are sign-off's within 0.1 mW.

==========================  =========  ======  ===========  =========  =====  ========  ================
unit                        registers  macros  clock tree   registers  logic  total     clocked share
==========================  =========  ======  ===========  =========  =====  ========  ================
coefficient memory          106        6.782   0.294        0.764      0.079  7.92      1.00
result output               552        0       1.069        2.848      0.007  3.93      1.00
terrain lookup              583        0       1.244        2.504      0.071  3.82      1.00
tile memory                 330        0.618   0.929        1.568      0.080  3.20      1.00
MAC lanes                   164        0       0.372        0.939      1.197  2.51      0.72
point input                 328        0       0.753        1.447      0.020  2.22      1.00
grid map                    618        0       0.641        1.433      0.138  2.21      0.51
tile loader                 260        0       0.495        1.319      0.015  1.83      1.00
monomial generator          200        0       0.314        0.744      0.587  1.65      0.71
dividers                    508        0       0.372        0.897      0.336  1.61      0.32
point context               683        0       0.476        0.819      0.026  1.32      0.27
configuration registers     1004       0       0.367        0.524      0.009  0.90      0.11
configuration slave         93         0       0.061        0.228      0.003  0.29      0.50
evaluator sequencer         27         0       0.068        0.143      0.021  0.23      1.00
==========================  =========  ======  ===========  =========  =====  ========  ================

The clocked share is the mean share of ``clk`` cycles in which a unit's registers see a clock edge (the
activity of their clock pins, divided by that of ``clk``; the configuration slave runs on ``cfg_clk``). Two
facts stand out. First, registers and the clock tree take 70% of the power, and about 2,770 of the 5,461 registers
are clocked in every cycle although on average a register's output changes in 1.1% of the cycles. A register
clocked in every cycle costs about 4.5 uW in its own clock pin and about 2.1 uW in the tree leaves that drive
it, so each such register costs about 6.6 uW whether it loads or holds. Second, the two coefficient macros
take 6.78 mW. The evaluator reads both of them in each of the 40 cycles of a job (pass 0 for the numerators,
pass 1 for the denominators), and a read of the 64x64 macro costs 39.7 pJ (6.78 mW x 121.9 us over 2 x 10,400
reads, which matches the kit's typical Liberty). Each word holds both mantissas of one polynomial's term, so
pass 1 fetches the words that pass 0 already read. The tile macros take only 0.62 mW, because the lookup enables
only the four banks that it reads.

Changes
-------

C1, coefficient reads (group: macros of the coefficient memory, 6.78 mW)
    Pass 0 reads only macro 0 (the latitude polynomials) and pass 1 only macro 1 (longitude). Each read gives
    the numerator and the denominator mantissa of one term, so lane 0 accumulates the numerators (latitude in
    pass 0, longitude in pass 1) and lane 1 the denominators. At the end of pass 0 the latitude numerator is
    loaded into its divider as before, and the latitude denominator is held in a 42-bit register until the
    division starts at the end of pass 1, as before. The longitude divider takes both operands at that start.
    The schedule, the bubbles of a configuration access and the division start are cycle for cycle those of
    release 1.2. Reads a job fall from 80 to 40 (20 a macro), and each macro is enabled in 35.6% of the cycles
    instead of 71.1%. Estimate: -3.39 mW. The capture register of each macro loads only in a cycle after its
    macro was enabled. The macro's output holds otherwise, so the register holds the same value as before.
    Estimate: -0.40 mW. The access registers of a configuration request load only with the request:
    -0.25 mW.

C2, clock gates for the units without one (group: registers and clock tree, 13.0 mW in these units)
    Each register group below gets a ``clock_gate`` of its own, whose enable is the group's load condition.
    Where the group already had that condition in the RTL, the gate takes it exactly and the register keeps
    its value in every cycle. Where a free-running pipeline loaded in every cycle, the gate takes the valid of
    the data that enters the stage. Such registers then keep their last valid value where release 1.2 loaded
    idle data, and we gate only groups whose value is read by nothing but logic qualified by that valid.

    =====================  ==============================================================  =========  ========
    unit                   groups and enables                                              share on   estimate
    =====================  ==============================================================  =========  ========
    result output          entries 1 to 7: its load or a pop (exact)                       0.7%       -3.11
    terrain lookup         each of the twelve stages: the valid entering the stage         1.8%       -3.29
    tile memory            capture of each slot: a read of the slot in the cycle before;   1.8%       -2.25
                           post and select registers: the capture stage's valid
    point input            each stage after the buffer: advance with the valid entering    1.3%       -1.14
                           the stage
    tile loader            header of each slot: a header beat for that slot (exact);       0% / 14%   -1.28
                           write registers: a beat taken
    grid map               each of the four queue entries: its push (exact)                0.2%       -1.66
    point context          scheduler and use-count groups of eight bits or more that       (to be     -0.50
                           hold between points (exact)                                     measured)
    =====================  ==============================================================  =========  ========

    The estimate takes each group's registers and tree share from the breakdown, times one minus the new
    clocked share, less 8% of the group's former power for the gate, the tree above it and data toggles
    (the groups gated in release 1.1 show about 3% when idle, so 8% is on the safe side). Registers that a
    port's data enters or leaves from stay on the free clock, so that the port registers keep one clock arrival
    and the port skew and budgets stay as in release 1.2: the point input's two buffer entries (``pt_tdata``),
    the tile loader's input register (``tl_tdata``) and the result output's entry 0 (``rs_tdata``,
    ``rs_tuser``), 233 registers or about 1.5 mW. Valid, reset and counter registers that must see every edge
    stay on the free clock too (about 60). The configuration registers and configuration slave are left as they
    are (1.19 mW together), because ECO 1's patch touches the configuration registers and the slave runs on
    ``cfg_clk``.

Both changes name the groups of the breakdown that call for them. Together:

============================================  ========
item                                          mW
============================================  ========
release 1.2, run eco1                         33.71
C1 coefficient reads                          -3.39
C1 capture and access registers               -0.60
C2 result output                              -3.11
C2 terrain lookup                             -3.29
C2 tile memory                                -2.25
C2 point input                                -1.14
C2 tile loader                                -1.28
C2 grid map queue                             -1.66
C2 point context                              -0.50
added gates (about 45 at 2 uW), valids,       +0.15
the held denominator (gated, loaded once
a job)
estimate                                      16.6
goal                                          28.0
============================================  ========

The margin is 11.4 mW. If the gates saved only half of what C2 estimates (13.2 mW, the residual of 8% being
the least certain figure), the version would still read 23.3 mW, and C1 alone gives 29.9 mW. The C1 figure
takes a read's energy less a disabled cycle's as the 39.7 pJ that the breakdown gives. A trial power figure of
each layout before routing (below) checks all of these before detailed routing.

Clock gating plan
-----------------

Every gate is a ``clock_gate`` (the kit's ``sg13g2_slgcp_1``) whose test enable is ``scan_mode``, as for the
gates of release 1.1. In the shift mode ``scan_mode`` is 1, every gate is open, and the eight chains shift
through the gated groups at every edge of the shift clock. In the functional mode ``scan_mode`` is 0. The
units that lacked a gate get a ``scan_mode`` input under the define.

Registers behind a gate rise from 2,584 of 5,461 (47%) to about 4,990 of about 5,510 (91%). Those left on the
free clock are the port registers above (233), the valid, reset, synchronizer and counter registers (about 64),
the configuration registers outside their sets (106), the configuration slave (93) and the evaluator's
sequencer (27). The mean clocked share of all registers falls from 0.598 to about 0.2, of which the MAC lanes,
monomial generator and dividers (gated in 1.1, clocked in 32% to 72% of the cycles while jobs run) and the
free registers make most. Both figures are measured again on the version's routed netlist with
``scripts/power_breakdown.py --activity``, which also shows whether the gated clock nets carry the workload's
activity.

A group's register loads exactly in the cycles in which the gate is open, so where the enable equals the old
load condition the hold branch of the RTL goes (the gate holds the register, and synthesis saves the hold
multiplexer). An enable is built only from ports of the ``clk`` domain and from registers that ``rst_n``
resets, so that no gate sees an unknown enable after reset. No enable comes from a ``cfg_clk`` register or
from a synchronizer's first stage.

===================  ============================================  ===============================
gate                 enable built from                             deepest source
===================  ============================================  ===============================
result entries 1-7   push (map valid, FIFO state) or pop           ``rs_tready``, 3.3 ns budget
lookup stages        ``div_valid``, stage valids                   registers
tile capture, post   read valid of the slot, capture valid         registers
point input stages   advance and stage valids                      registers and the context's
                                                                   free count
loader header        beat valid, header count, load slot           registers
loader write         beat valid, header count                      registers
grid queue entries   push, write pointer                           ``map_valid`` from the lookup,
                                                                   registers
point context        its own load conditions                       ``pt_tvalid`` (3.3 ns budget)
coefficient capture  macro enable of the cycle before              registers
coefficient access   ``coef_req``                                  registers
held denominator     numerator load                                registers
===================  ============================================  ===============================

The gates are elements of the tree. The tree builder makes the branch below each gate and balances its
registers against the free ones, as for the gates of release 1.1. The skew between gated and free registers
is read at the clock-tree stage. An enable whose slack at synthesis or at global route is under +0.1 ns
keeps the group's hold multiplexer and takes a wider enable from registers.

Coefficient reads
-----------------

===================================  ==============  ==================
                                     release 1.2     version
===================================  ==============  ==================
reads a job, macro 0 and macro 1     40 and 40       20 and 20
share of cycles a macro is enabled   71.1%           35.6%
lane 0, pass 0 and pass 1            lat num, den    lat num, lon num
lane 1, pass 0 and pass 1            lon num, den    lat den, lon den
===================================  ==============  ==================

A configuration access still takes both macro ports for one cycle and the job still ends a cycle later, so
that the version's schedule is release 1.2's. The pass bit travels with each term's valid through the fetch,
capture and lane stages, as it does in release 1.2, so a bubble at the last term of pass 0 or the first of
pass 1 still pairs each word with its own pass. The lane reassignment is made for two lanes only, and the
version refuses to elaborate with any other count. A coefficient read-back answers from the capture register of its
macro, which loads after the access. A write to the inactive set changes a word that no job of the active set
reads. The count of macro reads a job is measured in a unit test.

Timing at 8.333 ns
------------------

Release 1.1's routed classes (run full4, slow corner; eco1 differs only in the RESULTS logic) and run eco1's
figures give the starting slack of each changed class:

============================================  =========  ===================================================
class                                         start      change
============================================  =========  ===================================================
coefficient read (macro to capture)           over +2.0  none; the capture enable is a registered bit
lane product (capture to product)             +0.950     the pass selects other halves (same 2:1 depth)
divider operands                              +0.998     a 42-bit hold register and a 2:1 choice at the
                                                         longitude numerator; both from registers
gate enables, slow corner                     new        a registered valid, or a valid and a port with
                                                         3.3 ns of input budget, through two or three
                                                         gates; the gate's clock pin is ahead of its
                                                         registers by the branch below it (about 0.3 ns),
                                                         so at least 3 ns remain
port registers                                0.176 skew none; they stay on the free clock
hold, fast corner, both modes                 +0.081     paths between free and gated registers; the tree
                                                         balances gated branches and the flow's hold repair
                                                         answers the rest, as in 1.1
============================================  =========  ===================================================

The rule of the fast grade's plan stands here too: a setup class below +0.1 ns at global route is answered in
the RTL or the placement before detailed routing. Hold is repaired by the flow after the tree in both modes,
as for every release, and read at the clock-tree stage split into paths between free and gated registers.
The version's lanes take each half of a word from either macro, so half of the coefficient bus now crosses
the lane channel. The lane product class is read at global route for it.

Trial power before routing
--------------------------

Each RTL change and layout is judged before routing by power computed as sign-off computes it. Sign-off's
activity step is run on the layout after the clock tree (``signoff run`` with the layout's DEF at that stage,
``--only power``, which then stops at the extraction, since nothing is routed), the router writes the
netlist and placement parasitics (``scripts/trial_parasitics.tcl``), and the static timer reads both with
the activity at the typical corner (``scripts/trial_power.tcl``). On release 1.1's clock-tree database this
gave 33.8 mW, against 33.6 mW signed off on its routed layout (run full4). The router's own power report gave
27.4 mW on the same inputs, with 9.5 mW in registers against the static timer's 16.1, so it is not used.

The flow's sizing after routing
-------------------------------

The version uses the flow of the derivatives (repair of slew and capacitance after routing, then the finish)
and no power recovery. Logic is 8% of the power, and downsizing it could buy a few tenths of a milliwatt at
the cost of the setup and hold slack that sign-off's bars need. Clock buffers are not resized after the tree.

Size
----

C2 adds about 45 gates and 60 small valid and enable cells, and removes the hold multiplexers of the groups
with exact enables (up to about 1,400 cells). C1 adds 42 registers and a few multiplexers. Synthesis of
release 1.2 gave 45,281 cells and the placed ECO layout 51,063. We expect within 2% of that, on release 1.1's
die (1826.40 x 1220.94 um) at about the same utilization (release 1.1 placed at 53.8% of the free core, scan flops counted). The version is not allowed to grow the die.

Latency
-------

None. Point to result, the coefficient access bubble and every handshake are cycle for cycle those of
release 1.2. A unit test compares every output port of release 1.2 and of the version in every cycle of every
testbench run, the data of a stream while its valid is low and ``cfg_rdata`` while ``cfg_rvalid`` is low
included (``scan_out`` is tied low in the RTL). A stuck-open gate changes only power, so the same test counts
each gate's open cycles in the workload against the count its enable should give.

Drop
----

The static drop follows the current. Release 1.2 read 0.487% on the worse rail at 33.7 mW (eco1), so at about
15 mW the version should read about 0.25%, well inside 3%.
