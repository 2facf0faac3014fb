Rawang-RPC specification
========================

Rawang-RPC turns image points into map-grid coordinates. It evaluates the inverse
rational polynomial camera (RPC) model of the imager and corrects it for terrain by
looking up an elevation tile. A point enters with its image line, its sample and a
16-bit tag. We normalize line and sample, start from a trial height of zero (the
set's height offset), and evaluate four cubic polynomials in sample, line and height:
the numerator and denominator of normalized latitude and of normalized longitude. Two
dividers give latitude and longitude, the terrain unit interpolates the current
elevation tile at that position, and the interpolated height replaces the trial
height. After exactly four iterations a second-order polynomial maps latitude and
longitude to the output grid, and the result leaves with its tag and four status
bits.

The block is one flat level, ``rawang_rpc``, on IHP SG13G2. It runs at 120 MHz in
the slow corner (1.08 V, 125 C) and holds ten SRAM macros and 45,265 standard cells
at two lanes after the flow's synthesis. The trial synthesis gave 45,233 at two lanes
and 49,380 at four, and the requirements estimated about 32,000. Ports, registers and ordering rules are in :doc:`interface`, the chip-level
requirements in :doc:`integration`.

Units
-----

=====================  =============================================================  ==============================
unit                   function                                                       storage
=====================  =============================================================  ==============================
point_input            point stream slave, normalizes line and sample                 four-point input queue
point_context          four point contexts, job scheduler, slot and set use counters  flops
evaluator              monomial generator, lanes, coefficient memory, dividers        see below
monomial_generator     the 20 monomials of a job, one per cycle                       two pipelined multipliers
mac_lane (x LANES)     coefficient times monomial, accumulated over a polynomial      18x20 multiplier, accumulator
coeff_memory           two 64x64 macros, capture registers, configuration port        two ``sram_64x64``
ratio_divider (x2)     latitude and longitude quotients                               radix-4 sequential
terrain_lookup         tile position, four-bank read, bilinear interpolation,         multipliers
                       height normalization
tile_memory            eight 512x32 macros, capture registers, tile select            eight ``sram_512x32``
tile_loader            tile stream slave, header and post writes, slot state          counters, headers
grid_map               second-order map to grid x and y                               four-entry queue, multiplier
result_output          result FIFO and result stream master                           eight-entry FIFO
config_slave           AXI4-Lite slave on ``cfg_clk``                                 flops
config_registers       control, status and per-set constants on ``clk``               flops
clock_gate             wrapper of ``sg13g2_slgcp_1``
reset_sync             two-stage reset synchronizer with scan bypass
sram_512x32            wrapper of ``RM_IHPSG13_1P_512x32_c2_bm_bist``
sram_64x64             wrapper of ``RM_IHPSG13_1P_64x64_c2_bm_bist``
=====================  =============================================================  ==============================

``LANES`` is a parameter of ``rawang_pkg`` and is 2 or 4. Three lanes is not
supported, because four polynomials do not share out over three lanes without an idle
slot. The value was chosen at the trial synthesis as the one whose cell count lies
nearest the requirements' estimate of 32,000. Two lanes gave 45,233 cells and four
49,380, so the block is built with two (the trial synthesis record in runs).

Number formats
--------------

All arithmetic is two's complement and exact unless a saturation is stated. A right
shift of a signed value is arithmetic (rounds towards minus infinity). ``sat(x, n)``
clamps x to the signed n-bit range and reports whether it clamped.

================================  =========  ================  ==================================
quantity                          bits       fraction bits     range
================================  =========  ================  ==================================
line, sample                      24 u       4                 0 to 1,048,575.9375
normalized s, l, h                18 s       16                -2 to +2
monomial                          20 s       16                -8 to +8
coefficient mantissa              18 s       17                -1 to +1
coefficient exponent              6 s        0                 -32 to 31
accumulator                       42 s       33                no overflow
latitude, longitude (normalized)  24 s       22                -2 to +2
elevation post                    16 s       0 (metres)        -32,767 to 32,767; -32,768 is void
tile position                     14 u       8 (posts)         0 to 62.996
grid x, y                         24 s       set by the map    saturated
================================  =========  ================  ==================================

The guard bit of the normalized values lets the edge of the image (+1.0) and a
moderate overshoot stay exact. Monomials get 20 bits because a cube of a value near 2
is near 8 (1.5 cubed is 3.375), so no monomial is ever clipped.

Normalization
^^^^^^^^^^^^^

Each set holds an offset, a reciprocal scale and a shift for line, sample and height.
For line (sample is alike)::

    diff = line - LINE_OFF                      25-bit signed
    l    = sat((diff * LINE_RECIP) >>> LINE_SHIFT, 18)

LINE_RECIP is unsigned 16-bit. Software sets LINE_RECIP = round(2^(LINE_SHIFT+12) /
LINE_SCALE), where LINE_SCALE is the RPC line scale in pixels. For a scale of 15,000
pixels a shift of 17 gives LINE_RECIP = 35,791. The variables are ``s`` (sample),
``l`` (line) and ``h`` (height). The trial height of the first iteration is h = 0.

For height, the interpolated height ``hq`` is in metres with 16 fraction bits (see
the lookup below)::

    diff = hq - (HGT_OFF << 16)                 33-bit signed
    h    = sat((diff * HGT_RECIP) >>> HGT_SHIFT, 18)

with HGT_RECIP = round(2^HGT_SHIFT / HGT_SCALE). For a scale of 500 m a shift of 24
gives 33,554. Any saturation sets status bit ``norm_sat``.

Monomials
^^^^^^^^^

The 20 terms follow the RPC00B term order, with sample in the first (longitude)
position and line in the second (latitude) position. Each product is truncated to 16
fraction bits (``>>> 16``); the results always fit 20 bits.

====  ==========  =====================  ====  ==========  ====================
k     term        value                  k     term        value
====  ==========  =====================  ====  ==========  ====================
0     1           (constant, see below)  10    s l h       (m4 * h) >>> 16
1     s           s                      11    s^3         (m7 * s) >>> 16
2     l           l                      12    s l^2       (m8 * s) >>> 16
3     h           h                      13    s h^2       (m9 * s) >>> 16
4     s l         (s * l) >>> 16         14    s^2 l       (m7 * l) >>> 16
5     s h         (s * h) >>> 16         15    l^3         (m8 * l) >>> 16
6     l h         (l * h) >>> 16         16    l h^2       (m9 * l) >>> 16
7     s^2         (s * s) >>> 16         17    s^2 h       (m7 * h) >>> 16
8     l^2         (l * l) >>> 16         18    l^2 h       (m8 * h) >>> 16
9     h^2         (h * h) >>> 16         19    h^3         (m9 * h) >>> 16
====  ==========  =====================  ====  ==========  ====================

Polynomials
^^^^^^^^^^^

Polynomial p of set S has mantissas c[0..19] and one exponent e. The constant term is
never multiplied by a stored 1. Its mantissa is loaded into the accumulator, aligned,
on the job's first cycle::

    acc = (c[0] << 16) + sum(k = 1..19) c[k] * m[k]        exact, 42 bits

The value of the polynomial is acc * 2^(e - 33). The four polynomials are latitude
numerator (0), latitude denominator (1), longitude numerator (2) and longitude
denominator (3).

Division
^^^^^^^^

For a numerator accumulator N with exponent en and a denominator D with exponent ed,
let d = en - ed and::

    Q = floor(|N| * 2^(22 + d) / |D|)                     exact rational floor
    q = sign * min(Q, 2^23 - 1)

The sign is negative when exactly one of N and D is negative. When D is zero, q is
+(2^23 - 1), or -(2^23 - 1) when N is negative. Status bit ``range_sat`` is set when D
is zero or Q exceeds 2^23 - 1. The divider takes the same number of cycles in every
case, zero denominator included.

A way to compute this with a 24-step quotient, which the RTL uses: normalize ``|N|`` and
``|D|`` to a leading one in the same bit (shifts zN and zD), let t = 22 + d - zN + zD,
saturate when t > 23, give 0 when t < 0, and otherwise take
F = floor(Nn * 2^23 / Dn) and Q = F >> (23 - t).

Terrain lookup
^^^^^^^^^^^^^^

The current tile of the point's slot has a header with ROW_OFF and COL_OFF (signed,
22 fraction bits, in the set's normalized ground coordinates) and ROW_SCALE and
COL_SCALE (unsigned, 4 fraction bits, posts per normalized unit). Rows follow latitude
and columns follow longitude::

    rp = ((lat - ROW_OFF) * ROW_SCALE) >>> 18          position in 1/256 post
    cp = ((lon - COL_OFF) * COL_SCALE) >>> 18

Each position is clamped to 0 .. 16,127 (62 + 255/256 posts); a clamp sets status bit
``clamped``. Then r = rp >> 8, fr = rp & 255, c = cp >> 8 and fc = cp & 255. The four
posts p00 = P(r, c), p01 = P(r, c+1), p10 = P(r+1, c) and p11 = P(r+1, c+1) are
interpolated exactly::

    top    = p00 * (256 - fc) + p01 * fc
    bottom = p10 * (256 - fc) + p11 * fc
    hq     = top * (256 - fr) + bottom * fr            metres, 16 fraction bits

If any of the four posts is void (-32,768), hq is replaced by HGT_OFF << 16, so the
new normalized height is 0, and status bit ``void_post`` is set.

Grid map
^^^^^^^^

With lat and lon from the last iteration::

    t1 = lat    t2 = lon
    t3 = (lat * lon) >>> 22    t4 = (lat * lat) >>> 22    t5 = (lon * lon) >>> 22
    X  = ((A0 << 22) + A1 t1 + A2 t2 + A3 t3 + A4 t4 + A5 t5) >>> MAP_SHIFT_X
    x  = sat(X, 24)

and y alike with B0..B5 and MAP_SHIFT_Y. A0..A5 and B0..B5 are signed 24-bit. The sums
are exact (51 bits). A saturation sets ``range_sat``.

Iterations
^^^^^^^^^^

A job is one evaluation of the four polynomials for one point, followed by the two
divisions, the lookup and the height normalization. A point takes exactly four jobs
with heights h0 = 0, h1, h2 and h3, where h(i+1) comes from the lookup after job i.
The grid map uses latitude and longitude of job 3. The lookup and the height
normalization after job 3 still run, and their flags count, but that height is not
used. The four status bits are sticky over the four jobs and the map.

Pipeline and schedule
---------------------

A job takes JOB_CYCLES = 80 / LANES evaluator cycles: 20 at four lanes, 40 at two. At
four lanes each lane owns one polynomial. At two lanes lane 0 evaluates the latitude
numerator and then the denominator, and lane 1 the longitude pair. A point occupies
the evaluator for 4 x JOB_CYCLES = 320 / LANES cycles, one point per 80 cycles at four
lanes.

``point_context`` holds four contexts. A context enters the ready queue when its point
is admitted and again when the height of its previous job returns. The evaluator takes
the head of the ready queue whenever it can start a job. Because every job of every
point has the same latency, a point admitted before another stays ahead of it in the
queue, so points complete in the order they arrived and results leave in that order.
With four points in flight the evaluator never waits, as long as a job plus the rest
of the loop fits in four job slots. The budget at four lanes:

==========================================  ===========
step                                        cycles
==========================================  ===========
monomial start                              3
evaluation (the job itself)                 20
lane drain                                  4
divider                                     16
lookup                                      9
height normalization                        3
context hand-off                            2
total, against 4 x 20 = 80                  57
==========================================  ===========

The lookup takes at most nine cycles from the latitude and longitude at its input to
the height at its output: two cycles for the tile position, one for the bank
addresses, one for the SRAM access, one for capture at the macro pins, one for tile
and half-word select, one for the post differences, and one each for the horizontal
and the vertical step. The steps use the exact identities top = 256 p00 + (p01 - p00)
fc and hq = 256 top + (bottom - top) fr, which keep every multiplier short. Each divider accepts one division every JOB_CYCLES cycles, so it
retires two quotient bits a cycle.

Final iterations arrive in bursts: four points that entered together finish one job
apart, and the next four come 4 x JOB_CYCLES later. ``grid_map`` therefore takes a
point every job time, with a four-entry input queue and a multiplier that issues one
product a cycle (13 products, about 16 cycles a point), and the eight-entry result
FIFO absorbs the bursts. A point is admitted to a context only while fewer than 12
points are between admission and the result port, so the queue and the FIFO never
overflow under back-pressure. With the four points that ``point_input`` holds, at most
16 points lie between the point port and the result port. The sustained rate is measured as
(t_last - t_first) / (n - 1) over 64 intervals of whole rotations, after the loop has filled and before it drains.

Configuration accesses to coefficient memory take both macro ports for one cycle.
That cycle becomes a bubble. The evaluator issues no read in it, a valid bit marks the
missing term through the read, capture and monomial stages, and the lanes skip it, so
the job ends one cycle later. A freeze would be wrong, because the macro output has
already moved on when the stall reaches the capture stage. The sustained rate is
stated without configuration traffic.

Memories
--------

Elevation tiles
^^^^^^^^^^^^^^^

A tile is 64 x 64 posts, P(R, C) with row R and column C from 0 to 63. It is spread
over four banks by parity, bank = 2 (R mod 2) + (C mod 2), so the four posts of any
interpolation cell lie in four different banks and a lookup reads them in one cycle.
A bank holds 32 x 32 posts, two to a 32-bit word:

===========  ============================================
item         value
===========  ============================================
bank         2 (R mod 2) + (C mod 2)
word         16 (R >> 1) + (C >> 2)
half         (C >> 1) mod 2 (0: bits 15:0, 1: bits 31:16)
macro        ``u_tile_<slot>_<bank>``
===========  ============================================

One 512x32 macro is one bank of one slot. There are two slots, so eight macros. The
loader writes only the slot that is neither current nor pending, so a load and a
lookup never meet on a macro. A tile beat carries the two posts of one row at columns
2j and 2j + 1, which lie in the two banks of that row's parity at the same word and
half, so each beat is two half-word writes with the bit mask.

A tile macro is enabled in two kinds of cycle only. In the lookup cycle of a job the
four macros of the point's slot are read, so a point reads its slot exactly four times.
Two cycles after a post beat is taken, the two macros of that row's parity in the load
slot are written. Header beats and dropped beats write nothing. In every other cycle,
and during a core reset, all eight tile macros are disabled, because an enabled macro
draws its access current whether or not its data is used.

Coefficients
^^^^^^^^^^^^

Macro 0 holds the latitude polynomials and macro 1 the longitude polynomials. Word
{set, term} (32 set + term) holds the numerator mantissa in bits 17:0 and the
denominator mantissa in bits 35:18, so 40 of the 64 words are used. Both macros are
read every evaluator cycle. Exponents, normalization constants and map constants are
registers, two sets of each. SRAM contents are kept through a core reset and are
undefined at power-up.

All macros have A_DLY tied to 1 and the BIST inputs tied inactive, and A_BM is the
write mask. Every macro output is captured by a register placed at its pins, because
the slow-corner clock-to-output is 6.4 to 6.6 ns (512x32) and 5.2 to 5.3 ns (64x64)
out of the 8.333 ns period.

Clocks, resets and modes
------------------------

=========  =========  ==============  ================================
clock      port       period          domain
=========  =========  ==============  ================================
clk        clk        8.333 ns        everything but config_slave
cfg_clk    cfg_clk    16.666 ns       config_slave
=========  =========  ==============  ================================

``cfg_clk`` is ``clk`` divided by two outside the block, so its rising edges follow
every other rising edge of ``clk`` by the divider's delay. The constraints create both
clocks on their ports with a common origin and give ``cfg_clk`` a source latency of 0
to 0.6 ns against ``clk``, so paths between them are timed at 8.333 ns over that
window.

``rst_n`` resets the core (the ``clk`` domain) and ``cfg_rst_n`` the AXI4-Lite slave.
Each is asserted asynchronously and released through a two-stage ``reset_sync`` in its
own domain. Neither reset ever clears a register of the other domain directly. The
slave passes each access to the core as a four-phase request and acknowledge, and each
end samples the other's handshake signals through a two-stage synchronizer. The core
also sends a ``link`` level, high once the core has left reset and seen the request
low for eight ``clk`` cycles, which is longer than the slave's view of ``link`` can lag. The slave raises AWREADY, WREADY and ARREADY only while it sees ``link`` high, and
the core performs a request only while it is out of reset and has seen the request low
since. An address and data register of the slave are not reset, so a request that the
core samples is complete and stable.

When the core is reset alone, an access that the slave has issued and that has not
been acknowledged completes with SLVERR once the slave sees ``link`` low. A
coefficient-memory write that ends so may or may not have been performed, so software
rewrites a coefficient set after a core reset (the core reset clears the constants in
any case). When ``cfg_rst_n`` is asserted alone, the slave drops its transaction
without a response and the core keeps running. The core may still perform the request
that it had already seen, as a whole. The exact rules are in :doc:`interface`.

=======  ======================  =========================  ===============================
mode     constraints             clocks                     held
=======  ======================  =========================  ===============================
func     constraints/func.sdc    clk 8.333, cfg_clk 16.666  scan_en = 0, scan_mode = 0
shift    constraints/shift.sdc   both 40 ns (25 MHz)        scan_en = 1, scan_mode = 1
=======  ======================  =========================  ===============================

Full scan is stitched into eight chains of near equal length after the first
placement. A chain passes between the two clock domains only through a lockup latch,
and never ends on a synchronizer's first stage. ``scan_mode`` bypasses the reset
synchronizers and forces every clock gate open through its test enable. Clock gates
sit on each register group with a common enable: contexts, lanes while the evaluator
is idle, configuration registers, dividers and the map unit.

Unit interfaces
---------------

These are the handshakes between units inside ``rawang_rpc``. Types are those of
``rawang_pkg``. Every unit in the ``clk`` domain takes ``clk``, the synchronized
active-low reset ``rst_n`` and ``scan_mode``.

Job issue, point_context to evaluator
  ``job_valid``, ``job_ready``, ``job_ctx`` (ctx_t), ``job_set``, ``job_s``, ``job_l``,
  ``job_h`` (norm_t). A job starts in the cycle in which both are high. ``job_ready``
  rises at the earliest cycle at which the evaluator can start the next job, so jobs
  run back to back.

Quotients, evaluator to terrain_lookup
  ``div_valid`` (one cycle), ``div_ctx``, ``div_lat``, ``div_lon`` (quot_t),
  ``div_range_sat``. At four lanes ``div_valid`` comes at most 44 cycles after the job
  started (3 + 20 + 4 + 16 with one cycle of margin), plus one cycle for each bubble.
  At two lanes the bound is 64 cycles.

Height, terrain_lookup to point_context
  ``height_valid`` (one cycle), ``height_ctx``, ``height_h`` (norm_t) and the flags
  ``norm_sat``, ``clamped`` and ``void_post`` of this job, exactly 12 cycles after
  ``div_valid`` (nine for the lookup, three for the height normalization).
  ``point_context`` captures latitude, longitude and ``range_sat`` itself at
  ``div_valid``, so they do not travel through the lookup.

Final point, point_context to grid_map
  ``map_valid``, ``map_ready``, ``map_lat``, ``map_lon`` (quot_t), ``map_set``,
  ``map_slot``, ``map_tag`` and ``map_status`` (status_t).

Result, grid_map to result_output
  ``res_valid``, ``res_ready``, ``res_x``, ``res_y`` (grid_t), ``res_tag``,
  ``res_status``, ``res_set``, ``res_slot``. The slot and set use counters drop when a
  result enters the result FIFO.

Coefficient port, config_registers to coeff_memory
  ``coef_req`` (one cycle), ``coef_write``, ``coef_poly`` (2 bits), ``coef_set``,
  ``coef_term`` (5 bits), ``coef_wdata`` (mant_t); back ``coef_done`` (one cycle, for
  reads and writes) and ``coef_rdata`` (mant_t, valid with ``coef_done``). A request
  takes both macro ports in one cycle, and ``coef_done`` follows within four cycles.

Set constants, config_registers to all
  ``set_const`` (set_const_t, one per set). A set's constants change only while no
  point uses the set.

Floorplan and clocking
----------------------

The outline is a 3:2 rectangle. Utilization is the standard-cell area of the netlist
that enters placement (scan flops, clock gates and ties included, no fill) over the
core area less the macros and the keep-out, and it starts at 52%. The macros take
0.74 mm2 (eight of 416.64 x 191.34 um and two of 784.48 x 64.36 um). The outline and
its derivation from the first synthesis are recorded in the runs records. The compact
derivative of release 1.3 lays out the same design in an outline of at most 1.9 mm2,
with the coefficient macros moved to the south-east corner; its plan is :doc:`compact`.
The fast grade of release 1.4 runs release 1.2's function at 150 MHz on the 1.1
outline, with two pipeline changes that the define ``RAWANG_FAST`` selects; its plan
is :doc:`fast`. The low-power version of release 1.5 runs the same function at 120 MHz
on the 1.1 outline in at most 28.0 mW, with clock gates and coefficient reads that the
define ``RAWANG_LP`` selects; its plan is :doc:`low_power`. Each release, with its sign-off
runs, measured results and open points, is described in :doc:`releases`.

The macros block Metal1 to Metal4 and have all pins on one long edge, so they are
placed as facing pairs with an 80 um channel that holds the capture registers, the
tile select and the write fan-out. Pair b holds bank b of both slots, so the tile
select is a local 2:1 multiplexer. Tile pairs 0, 1 and 2 form the north row west of
the keep-out, pair 3 the south-west corner, and the coefficient macros a stack at the
south centre with the lanes between their pin edges. The middle band holds the point
path, the contexts, the monomial generator, the lookup and the loader, and the east
region below the keep-out the dividers, the map and the result FIFO.

Logic of other units that lands in a channel or beside a macro end must leave it
around the macros, which block Metal2 to Metal4, and that is what crowded the channel
mouths in the first layouts. Soft placement blockages therefore keep cells out of the
middle of each pair channel (a band of seven rows stays open along each pin edge for
the pair's own logic), out of the first 20 um at each end of the pair and lane
channels, out of the neck between pair 3 and the coefficient stack, and out of a strip
beside the stack's east end and a square above each of its top corners. The south pin
group is centred on the edge east of the stack, which keeps the configuration logic
off the stack's corner.

The north-east corner, 15% of the width by 20% of the height, is kept clear for the
chip's process and temperature monitor: no rows, cells, pins or wiring on Metal1 to
Metal5. Signals use Metal1 to Metal5 and the grid uses Metal5 and TopMetal1.

The grid has TopMetal1 straps running north-south over the whole block and ties every
Metal1 rail up to each strap with a via stack. Rows are 3.78 um, nine Metal5 tracks,
and every fourth Metal4 and Metal5 track is reserved for the chip's buses, so three
rails in four lie on a reserved Metal5 track or next to one. A stack's vias above
Metal4 therefore stand at the nearest height midway between two reserved Metal5
tracks, at most 0.84 um from the rail, and a Metal4 stub under the strap joins them to
the vias at the rail. Each strap is centred between two reserved Metal4 tracks, so
the stubs stay clear of them too. Metal5 straps are used only over the macros, between
reserved tracks, to reach their Metal4 supply pins. The static drop limit is 3% of the supply on each rail at the typical
corner with the workload's activity.

The ``clk`` root enters in the south-east pin group. The trunk, from the root to the
last buffer level, runs on Metal4 and Metal5 at double spacing. The SRAM clock pins
are planned about 0.6 ns earlier than the mean register arrival. Their data inputs
need about 0.9 ns of hold at the slow corner and their read paths have under 1 ns of
setup slack, while address and data setup have about 5 ns to spare.

Manufacturability rules
-----------------------

A script in the flow applies three rules to the installed kit at run time, and they
only tighten it. Cells with five or more signal pins get one site of padding on each
side from the first global placement on. Every fourth Metal4 and Metal5 track carries
a routing blockage across the core, so that no block wiring uses it. The clock trunk
gets the double-spacing rule and a Metal4 to Metal5 layer range. The detailed router
keeps that rule's spacing only to routed nets, so while it runs, supply metal on
Metal4 and Metal5 inside a trunk's global-route guides is blocked one spacing wider.
A check of the routed database reports trunk wiring below Metal4, lost padding, block
signal wiring on reserved tracks, block metal of any net (supply included) on a
reserved track or within spacing of it outside the SRAM footprints, and any metal
beside a trunk wire on Metal4 or Metal5 nearer than twice the layer's spacing
(0.42 um). It must report zero of each.

Verification
------------

The reference model (``tb/rpc_model.sv``) computes every result bit-exactly from the
formulas above. The self-checking top-level testbench compares every result and every
AXI4-Lite response with it. Its runs are listed in :doc:`design_review` against the
findings they cover, and the sustained workload run prints ``FIGURE point_interval N``
and ``FIGURE lanes N``, whose product the limits hold to 320 at most.

RTL freeze
----------

The RTL is frozen as of commit ``26be15f``, after the first full pass to GDS and
sign-off, with all bench runs passing and 99.5% of lines and 99.2% of branches
covered. A later RTL change needs a reason from a report, a review or a failing test,
and is recorded in the runs records.
