Fast grade
==========

The fast grade (release 1.4, sign-off level ``rawang_rpc_fast``) is the function of
release 1.2, the frozen RTL with the RESULTS register of ECO 1, with the core clock at
150 MHz. ``clk`` has a period of 6.666 ns at the slow corner (1.08 V, 125 C) with 5%
OCV, and ``cfg_clk`` runs at 75 MHz, exactly twice the core period (13.332 ns), divided
from ``clk`` outside the block as before. Every other limit of the specification
stands: 250 ps setup and 50 ps hold uncertainty, hold at the fast corner, the func and
shift (25 MHz) modes, the port budgets in ns, eight scan chains, clock gating, 3%
static drop per rail, the 1.1 outline (1826.40 x 1220.94 um) with its north-east
keep-out and pin sides, signal routing on Metal1 to Metal5, and the manufacturability
rules. The rates stay in cycles. Two lanes evaluate a point in at most 320 lane cycles,
a point takes four height iterations, and the lookup gives its height in at most nine
cycles.

The grade is built from the same sources as release 1.2. The define ``RAWANG_FAST``,
set in the grade's own design description, selects the changed pipeline stages below.
Without it every module elaborates to the frozen design, so releases 1.1, 1.2 and 1.3
rebuild to the GDS sums of their manifests, and the locked ECO patch applies on top
unchanged. The layout uses the 1.1 floorplan and the settings of
``flow/variants/fast.tcl``.

Where release 1.1 stops
-----------------------

We timed three databases at 6.666 ns, each extracted by the router with the same
capacitance spread as sign-off (12% up at the slow corner) and each endpoint sorted into
a path class by the instance names at its ends. The router's extraction reads a few
percent more capacitance than sign-off's own. On layout fast4 it put the datapath classes
0.04 to 0.09 ns below sign-off's figures and the macro reads about 0.01 ns above them
(:doc:`../runs/fast_signoff`), so the figures below are to be read with that offset. The first is release 1.1's routed database as it
stands, synthesized and repaired for 8.333 ns. The second (run fast1) is the patched
sources synthesized at 6.666 ns with the frozen synthesis settings and laid out with
the 1.1 flow and floorplan. Its outline was sized by the 1.1 rule at 52% and came out
0.9% larger than 1.1's (1836.96 x 1224.72 um), which the grade's layouts no longer do. The third (run fast2) is the same netlist with the
SRAM clocks a nanosecond ahead of the registers (see below). Worst setup slack of each
class, func mode, slow corner:

======================================  ===========================  ============  =======  =======
path class                              logic                        1.1 at 6.666  fast1    fast2
======================================  ===========================  ============  =======  =======
term to monomial product                20 x 20 and 20 x 18 mult.    -0.783        -0.046   +0.166
monomial or coefficient to lane         18 x 20 multiplier           -0.717        +0.146   +0.200
point input, feed and scaling           24-bit subtract, 25 x 16     -0.686        +0.055   -0.053
divider step                            two 43-bit subtracts         -0.669        +0.277   +0.276
lookup offset (stage 1)                 context and slot select      -0.597        +0.308   +0.247
lookup scale (stage 2)                  25 x 16 multiplier           -0.654        +0.149   +0.191
tile read, macro to capture (stage 5)   SRAM clock to output         -0.369        -0.157   +0.213
post differences (stage 7)              corner select, 3 subtracts   -0.296        +0.027   +0.356
horizontal step (stage 8)               17 x 8 multiply and add      -0.539        +0.271   +0.332
vertical step (stage 9)                 26 x 9 multiply and add      -0.667        +0.456   +0.570
height normalization product            33 x 16, set constant        -0.638        -0.043   +0.241
map product                             24 x 24 multiplier           -0.601        +0.158   +0.242
lane accumulate                         42-bit add                   -0.417        +0.592   +0.576
configuration read                      register read mux            -0.204        +0.370   +0.173
rs_tready to result FIFO                port, 3.3 ns budget          -0.074        +0.359   +0.414
coefficient read, macro to capture      SRAM clock to output         +0.385        +0.433   +0.738
tile write and address                  register to SRAM pins        over +2.0     +0.979   +0.817
======================================  ===========================  ============  =======  =======

Release 1.1 as it stands misses by 0.78 ns in 688 endpoints, because its multipliers
were built for 8.333 ns. Synthesis for 6.666 ns alone (fast1) brings every datapath
class to within 0.05 ns, and the layout then fails by 0.157 ns, almost all of it in
the 256 tile reads. A lead of a nanosecond (fast2) turns the tile reads to +0.21 ns,
and the repair, which no longer stalls on them, lifts the other classes to +0.17 ns
and more. What remains is the point input at -0.053 ns and thin margins in the two
multiplier kinds. The changes below follow from these figures.

Budgets at 6.666 ns
-------------------

A register-to-register path gets the period less 0.25 ns of uncertainty, the flop's
setup of about 0.1 ns and the OCV on the clock branches that the two ends do not share,
which is 5% of about 0.4 ns of leaf tree on each side, so about 6.27 ns of data path at
the slow corner, of which 5% is derate. The classes then stand as follows.

Multipliers
  The monomial generator's 20 x 20 square and 20 x 18 cube products, with their operand
  select, took 6.72 ns of data path in 1.1 and the lane's 18 x 20 product 6.6 ns. Built
  for speed they fit with 0.17 to 0.20 ns in fast2. The monomial products are split
  (change 1), since they are the worst datapath class in both 1.1 and fast1. The lane
  product keeps one cycle, with its margin of +0.20 ns watched in every run.

Scaling multiplier
  The point input subtracts the set's offset after a two-way buffer read and a line or
  sample select, and multiplies the 25-bit difference by the 16-bit reciprocal in the
  next cycle. Both ends miss or nearly miss (change 2).

SRAM reads
  The slow-corner Liberty of the 512x32 tile macro gives 6.38 to 6.69 ns from A_CLK to
  A_DOUT over its load and clock-slew axes. The SRAM tree of fast2 delivers a clock
  slew of 64 to 124 ps at the tile macros, which with one capture flop and a short
  wire is 6.42 to 6.45 ns, or 6.74 to 6.77 ns with the late derate. With the capture
  flop's setup, the uncertainty and the wire the read needs about 7.2 ns from the
  macro clock to the next register clock, and the two clock branches that the ends do
  not share lose 5% of their delay on top. fast1, at a lead of 0.625 ns, fails by
  0.157 ns, and fast2, at 1.020 ns, passes by 0.213 ns, so a read needs a lead of
  about 0.8 ns. We set 1.0 ns, and hold every SRAM clock pin between 0.9 and 1.2 ns,
  so that the slowest macro keeps 0.1 ns and the address side loses at most 0.2 ns
  more. The 64x64 coefficient macro's 5.04 to 5.29 ns then has 0.74 ns in hand.

SRAM address and write side
  Address, enables and write data leave registers at the register mean and must reach
  the macro before its next edge, which comes a lead earlier than the registers' next
  edge. So they get 6.666 ns less the lead, the uncertainty and the macro's setup.
  The slow Liberty gives a negative setup for A_ADDR, A_DIN and A_BM (-0.20 to -1.27
  ns) but +0.14 to +0.97 ns for A_MEN, A_WEN and A_REN. At the highest lead of 1.2 ns
  the enables keep about 4.1 ns for a select and a wire. fast2 leaves the tile
  address +0.82 ns, the tile enables +1.24 ns and the write data +2.0 ns. The
  coefficient macros' address, enables and data come from the issue counter and the
  configuration port through a select and have over 2 ns in fast2.

Dividers
  A step is two restoring subtractions of 43 bits in one cycle. fast2 gives +0.28 ns,
  so the radix stays and a division keeps its 16 cycles.

Lookup
  The nine stages are listed below with their slack. The scale to a tile position
  (25 x 16 product, +0.19 ns) and the tile read are the tightest, and nothing in the
  lookup needs a new stage.

Height normalization
  The difference from the set's height offset, the 33 x 16 product with the set's
  reciprocal, and the shift and clamp take one cycle each. The product with its set
  select is at +0.24 ns in fast2.

Map
  One 24 x 24 product a cycle in ``grid_map``, +0.24 ns. The map is outside the height
  loop, so a stage could be added there if a later run asked for it.

Ports
  The budgets stay in ns, so a port path keeps the same room as in 1.1. Points and
  ``rs_tready`` have 6.666 - 3.3 - 0.25 ns, about 3.1 ns for the first register, tile
  loads 2.2 ns and outputs 2.67 ns after the clock. fast2 gives +0.41 ns on
  ``rs_tready`` into the result FIFO and more on the rest. The AXI4-Lite ports have
  13.332 - 8.3 ns on ``cfg_clk``.

clk to cfg_clk
  ``cfg_clk`` edges fall on every second ``clk`` edge, so a crossing in either direction
  has one core period, 6.666 ns, with 0.55 ns of setup uncertainty between the clocks.
  The crossing paths are one register and a wire (the configuration registers' read
  data and acknowledge into the AXI4-Lite slave, and the requests the other way), and
  the flow balances the two trees at their crossing registers as in 1.1. None of them
  is within 1 ns of failing in fast1 or fast2.

Changes to the RTL
------------------

Each change is taken only under ``RAWANG_FAST``. The default text of every module is
left as it was.

1. ``monomial_generator``: each product is built as two partial products in the first
   cycle (the right operand split at bit 10), which are added, truncated and selected
   in the second. The monomial still leaves two cycles after its term, so the
   evaluator's schedule, the lanes and the dividers are unchanged. The kept squares
   (terms 4, 7, 8 and 9) are taken from the sum in the second cycle, as before from the
   product register. Called for by the worst path class of ``runs/worst_paths.rst`` and
   by fast1 (term to monomial product, -0.046 ns).
2. ``point_input``: the head point's value, offset, reciprocal and shift are registered
   after the buffer read (a feed stage), together with its tag, set, slot and the
   line or sample phase, and the scaling product is built as two partial products
   (the reciprocal split at bit 8), added in a stage of its own that carries the same
   fields. The pipeline still stalls as a whole and still takes the line and then the
   sample, and a point reaches ``point_context`` two cycles later than in 1.2. A count
   of the points held keeps ``pt_tready`` low at four points (see below). Called for by
   fast2 (buffer head to offset difference, -0.053 ns) and fast1 (scaling product,
   +0.055 ns).

The valid bit of every new stage is reset by ``rst_n``, as the valid bits before it
are. The data and partial-product registers have no reset, because a valid bit
guards each of them.

The lookup, the lanes, the dividers and the map keep their stages. A run that shows
one of them below +0.1 ns at global route is answered in the RTL before detailed
routing, and the change is added here with its path.

Evaluator schedule
------------------

A job issues one term a cycle. At two lanes a job is two passes of the 20 terms, the
numerators in pass 0 and the denominators in pass 1, so 40 cycles. Cycle by cycle for
term k of a pass that starts at cycle c (no configuration bubble):

======  ================================================  ==============================================
cycle   coefficient side                                  monomial side
======  ================================================  ==============================================
c + k   read of term k issued to both macros              operands of term k selected by ``term_q``
c+k+1   macro output, registered into the word registers  partial products registered (change 1)
c+k+2   word selected by pass, at the lanes               partial products added, truncated, selected
                                                          into ``monomial``
c+k+3   lane product registered                           kept squares ready for the cubes
c+k+4   accumulator updated                               
======  ================================================  ==============================================

The cube of term 10 uses the kept square of term 4, which is in its register at the
end of cycle c + 5 and read at c + 10. Terms 11 to 13 use the squares of terms 7 to 9,
which are in their registers at the end of c + 8 to c + 10 and read at c + 11 to
c + 13, so a bubble only widens these gaps. In pass 1 the same squares are written
again with the same values, and the next job's first square is kept at c + 45, after
the last cube of the job before it has been read at c + 39. The job's
last accumulation comes four cycles after its last issue, the divisions start a cycle
later and take 16 cycles, the lookup 9 and the normalization 3, as in 1.2. A job's
loop, from its first issue to its next job being ready, is then:

==========================================  ===========
step                                        cycles
==========================================  ===========
monomial start                              3
evaluation (the job itself)                 40
lane drain                                  4
divider                                     16
lookup                                      9
height normalization                        3
context hand-off                            2
total, against 4 x 40 = 160                 77
==========================================  ===========

The loop is unchanged by the grade, so with four contexts the evaluator never waits
for a height. A point occupies it for exactly four jobs, 160 cycles, which is the
bound of 320 lane cycles at two lanes, and the four iterations stay four. Change 2 adds
two cycles before the context, outside the loop, so it moves every result two cycles
later and changes no rate.

The new stages could let the point input hold one point more. A buffer entry is
freed when the sample of its point is fed into the stages, and the stages from the
feed to the add hold four half-points, so with the admission stage stalled the unit
could hold the point waiting for a context, two points in the stages and two in the
buffer. That would put 17 points between the point port and the result port, against
the specification's 16. In the grade a count of the points between acceptance and
admission therefore also holds ``pt_tready`` low while four are held, as in 1.2. The
rate is unchanged, because the evaluator takes a point only every 160 cycles.

Lookup stages
-------------

The lookup keeps its nine cycles from ``div_valid`` to the height. The slack of a stage
is the worst of its endpoints.

=====  ==============================================  ============  ============
stage  work                                            fast1 (ns)    fast2 (ns)
=====  ==============================================  ============  ============
1      offset from the tile origin (context select)    +0.308        +0.247
2      scale to 1/256 post (25 x 16 product)           +0.149        +0.191
3      clamp, bank addresses and half-word select      +1.572        over +2.0
4      SRAM access (address and write side)            +0.979        +0.817
5      capture at the macro pins (tile read)           -0.157        +0.213
6      tile and half-word select                       +1.520        +1.782
7      post differences                                +0.027        +0.356
8      horizontal step                                 +0.271        +0.332
9      vertical step                                   +0.456        +0.570
=====  ==============================================  ============  ============

The three normalization stages after the lookup give +0.641, -0.043 and +0.560 ns in
fast1 and +0.768, +0.241 and +0.673 ns in fast2. The post differences (+0.027 ns in
fast1) are read from ``bank_post`` registers that stand beside the macros, so most of
that path is the bank read bus through the channels. They are watched as the lane
product is.

Macro clock lead
----------------

The flow's clock tree step gives the SRAM clock pins a tree of their own, rooted
beside the ``clk`` port. In fast1 that tree alone reaches the macros at 0.77 ns at the
slow corner, 0.63 ns ahead of the register mean of 1.39 ns, and it cannot be made
earlier, since its wires cross the die to the north row. For the grade the flow adds
delay buffers ahead of the register tree instead, at its root beside the port, until
the mean SRAM arrival leads the register mean by 1.0 ns (fast2: 0.737 ns against
1.757 ns with three buffers). The port budgets count from the registers' mean arrival,
so the later register tree costs the ports nothing. The ``cfg_clk`` tree is balanced to
the later ``clk`` registers at their crossing registers with more buffers at its root
(12 in fast2, 9 in fast1).

Every delay in both branches is cells and wires, so at the fast corner the lead
shrinks with them, to about 0.55 to 0.66 ns. Hold then stands as follows. At the macro
inputs the data leaves registers that are clocked a lead later than the macro, so the
macro's hold (up to 1.22 ns at the slow corner on the 64x64 data inputs, 0.43 to 0.64
ns at the fast corner on the address) gains the lead. At the capture registers the
data leaves the macro 2.34 ns (512x32) or 1.85 ns (64x64) after its clock at the fast
corner, against a lead of at most 0.66 ns and a hold of under 0.1 ns, which leaves
about 0.9 ns. Setup of the address and write side loses the lead, which the budget
above allows for. The own check of the macro clock arrival holds every SRAM clock pin
to 0.9 to 1.2 ns ahead of the register mean at the slow corner on the routed
database. The check reads the mean, not each macro's own capture registers, so
sign-off's timing of the 256 tile reads is the figure that settles each macro.

Size and utilization
--------------------

Synthesis of the patched sources for 6.666 ns gave 46,355 cells (1,916 of them
buffers), 1,074 more than for 8.333 ns, with 648,411 um2 of standard cells before
scan. With the flops counted as their scan twins that is 728,400 um2, 52.7% of the
free core of the 1.1 outline, 1,382,042 um2 (core less macros and keep-out), and
placement with its port buffers and repair brings it to 54.7% (the unchanged
sources placed on the 1.1 outline). Change 1 replaces
the 74 product flops of the generator by 112 partial-product flops (18 x 10 and 18 x 8
for the square, 20 x 10 and 20 x 8 for the cube). Change 2 adds the feed stage (89
flops), the two partial products of 33 bits and the fields that travel with them (about
90 flops). About 220 flops more, at 64 um2 each as scan flops, add some 14,000 um2,
so the grade should enter placement with about 46,700 cells, 742,000 um2 and 53.7%
utilization, and stand at about 55.7% once placed. The outline is that of release
1.1 by the specification's limits, and the floorplan sets that die size rather than
sizing one from the utilization, so the grade starts about two points above the
requirements' 52%, from its faster and larger cells and its new stages. The floorplan
check holds the placed design to 55.7%, from two points below to four above.

Power and drop
--------------

Release 1.1 drew 33.6 mW in the workload at the typical corner and dropped 0.487% on
its worse rail (run full4). Dynamic power scales with the clock, so the grade should
draw about 42 mW, plus the delay buffers and the partial-product registers, some 45 mW
in all. The static drop scales with the current on the same grid, to about 0.65% on
the worse rail, well inside 3%. The grid is that of 1.1 and is not changed.
