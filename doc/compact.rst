Compact derivative
==================

The compact derivative (release 1.3, sign-off level ``rawang_rpc_compact``) is the
function of release 1.2, the frozen RTL with the RESULTS register of ECO 1, laid out
afresh for a smaller slot in the chip. It is synthesized from the patched sources
with the frozen synthesis settings, and its top cell stays ``rawang_rpc``. The
outline must be 3:2 and at most 1,900,000 um2, which is 85% of the 1.1 die
(2,229,925 um2). Every other limit of the specification holds as it is: the clocks,
port budgets and modes, eight scan chains, 3% static drop per rail, the north-east
keep-out, the pin sides, the routing and grid layers, and the manufacturability
rules. The sizes below are derived from the 1.1 layout (the placed and globally
routed database of run full4) and from the floorplan script's rules, which are the
same for both outlines. The layout's settings are in ``flow/variants/compact.tcl``.

Outline and utilization
-----------------------

The floorplan script takes the largest 3:2 outline on the row and site grids within
the area. The core has 293 rows of 3.78 um (1107.54 um) and 3476 sites of 0.48 um
(1668.48 um), and the margins are those of 1.1:

================================  ==================  ==================
figure                            1.1                 compact
================================  ==================  ==================
die                               1826.40 x 1220.94   1683.84 x 1122.66
die area                          2,229,925 um2       1,890,380 um2
core                              1811.04 x 1205.82   1668.48 x 1107.54
keep-out, from                    (1552.32, 975.24)   (1430.88, 895.86)
keep-out inside the core          63,441 um2          53,775 um2
macros                            738,737 um2         738,737 um2
standard-cell room                1,381,610 um2       1,055,396 um2
cells entering placement          715,429 um2         716,700 um2
utilization                       51.8%               67.9%
================================  ==================  ==================

The keep-out is 252.96 um by 226.80 um, which covers 15% of the width (252.58 um)
and 20% of the height (224.53 um) after snapping to the site and row grids. The
cells entering placement count flops as their scan twins. The patched netlist has
5,460 flops and 1,068 um2 more cells than the frozen one, so it needs 1,300 um2 more
room than 1.1. The die shrinks by 15%, but the macros keep their 738,737 um2, so the
standard-cell room shrinks by 23.6% and utilization rises from 52% to 68%.

Macro places
------------

The macros keep their pairs and orientations. Tile pairs 0, 1 and 2 form the north
row west of the keep-out, and pair 3 stays in the south-west corner. The north row
needs 3 x 416.64 um, which leaves 172.80 um for the two slots west of the keep-out,
so each slot is 86.40 um (147.36 um in 1.1).

The coefficient stack moves from the south centre to the south-east corner, flush
with the core's east edge (x from 891.36 um). Centred as in 1.1, it would start at
the 40 um minimum east of pair 3, since the centre of the narrower core leaves only
25 um. In 1.1 the neck between pair 3 and the stack was 96.48 um wide and had to be
kept free of logic, because every route from pair 3 and from the lane channel's west
mouth climbs through it (165 nets cross the neck at the stack's top edge in the 1.1
global route). At the east edge the neck becomes a south-centre region 467 um wide,
the lane channel keeps only its west mouth, and the south pin group moves west of
the stack.

Channel widths follow from the nets that cross the channel mouths in the 1.1 global
route. Each mouth passes its nets on Metal3 and Metal5 (horizontal). With the global
router's adjustments (Metal2 0.5, Metal3 0.3, Metal4 and Metal5 0.15) and the
reserved quarter of Metal4 and Metal5, a cut of length L has about 1.67 L free
horizontal tracks per um on Metal3 and 1.52 L on Metal5, and 1.04 L vertical tracks
on Metal2 and 1.33 L on Metal4.

=============================  =========  ==============  ==================  ==================
cut                            nets, 1.1  free tracks 1.1  length, compact     free tracks compact
=============================  =========  ==============  ==================  ==================
pair 3 east mouth              219        265             83.16 um            265
pair 1 west mouth              190        265             83.16 um            265
pair 0 east mouth              148        265             83.16 um            265
slot 0 at the middle band      273        349             86.40 um            205
slot 1 at the middle band      202        349             86.40 um            205
lane channel, west mouth       261        807             253.26 um           807
lane channel, east mouth       351        807             closed              none
=============================  =========  ==============  ==================  ==================

Pair 3's channel has only its east mouth, and 219 nets cross it, so a 60 um channel
(193 free tracks) would not pass them. The pair channels therefore keep 80 um (22
rows, 83.16 um between pin edges), with seven rows along each pin edge for the
pair's own logic and soft blockages over the middle and the 20 um mouths as in 1.1.
The lane channel keeps 250 um (253.26 um). Its one mouth must then pass the 612 nets
that crossed both mouths in 1.1 (76% of its tracks), which is acceptable because the
dividers, most of the east mouth's traffic in 1.1, now sit at the west mouth.

The slots are the tight cut. In 1.1 they had 147 um and the tightest gcell of the
global route (95%) lay in slot 0 at the middle band. At 86.40 um a slot has 205 free
vertical tracks, fewer than the 273 nets that crossed slot 0. Part of that count is
logic that the placer put into the slots (56,000 um2 of lookup and grid-map cells in
1.1), while the pairs' own traffic (read data, write fan-out, clock and scan) is
about 90 nets a pair. We therefore cap the cell density in the slots with partial
placement blockages at 30%, which keeps about 20,000 um2 of cells there and leaves
the slots' tracks mostly to the pairs.

Regions and units
-----------------

The middle band lies between the top of pair 3 (474.84 um) and the bottom of the
north row (647.82 um). It is 172.98 um high, 64% of 1.1's 271.26 um. East of the stack
the band reaches down to the stack's top (393.22 um). The unit areas are the 1.1
placement's, with each logic cell counted to the unit of the nearest register.

==================  ========================  ==========  ======================================
region              extent                    free area   planned units
==================  ========================  ==========  ======================================
middle band         full width, 172.98 um     271,000     point_input and tile_loader (west),
                                                          point_context, terrain_lookup (centre),
                                                          grid_map (east)
south centre        467.04 x 467.28 um        213,000     config_slave, config_registers, reset
                                                          synchronizers, monomial_generator,
                                                          both dividers at the lane mouth
lane channel        784.48 x 253.26 um        193,600     lanes, coefficient memory logic
above the stack     784.80 x 81.62 um         56,200      grid_map, result_output
east region         245.76 x 248.04 um        59,100      result_output (east pins)
slots               2 x 86.40 x 465.84 um     65,200      capped at 30%
pair channels       4 x 416.64 x 83.16 um     79,700      capture registers, tile select, write
                                                          fan-out
total                                         937,800
==================  ========================  ==========  ======================================

Free area is the region less halos and soft blockages. The cells (716,700 um2) fill
76% of it. The 1.1 unit areas are terrain_lookup 108,600 um2, config_registers
109,000, grid_map 80,600, point_context 64,100, result_output 55,800, point_input
45,400, the two dividers 74,000, monomial_generator 40,900, lanes 35,000,
tile_memory 31,100, tile_loader 25,700 and coefficient memory logic 15,500. The
west part of the middle band (x below 1013.76 um) has 161,000 um2 free. point_input,
tile_loader and point_context need 135,200 um2 of it (84%), so terrain_lookup, which
reads all four pairs, spreads east of them under the slots and into the south centre,
and grid_map takes the band's east part. The configuration registers spread from the
south pins towards their readers, as in 1.1.

Padding
-------

Every scan flop has seven signal pins and gets one site of padding on each side, as
do cells such as a22oi and mux4. In the 1.1 placement the padding raised the density
by 7% in the lane channel (55% to 58%) and by 7.5% in the middle band (54% to 58%).
The compact's 76% of free area therefore becomes about 82% padded, before the clock
tree and timing repair add their 3 to 5%. This is the plan's main risk, so the
global placement density is 0.80 and each layout is judged at global route. The
lane channel, whose flop-heavy lanes the requirements name, holds about 88,900 um2
of lanes, coefficient logic and monomial generator logic in 1.1, which is 46% of its
free area and 49% padded, so the lanes are not the densest region.

If the first layout overflows, the next ones free placement room where it costs
the least routing: the pair channels' middle blockages (45,600 um2, now 30 um of
each channel), and halos of 5 um in place of 10 um on macro edges without pins
(about 25,000 um2).

Pins
----

Each pin group takes the longest stretch of its edge that no macro or keep-out
faces within 10 um. The west edge is free only beside the middle band.

=====  ====  ===============================  ==============  =========
edge   pins  free stretch                     pitch, layer    1.1 pitch
=====  ====  ===============================  ==============  =========
west   102   484.84 to 637.82 um (153 um)     1.26 um Metal3  2.10 um
east   70    403.22 to 885.86 um (483 um)     2.52 um Metal3  2.52 um
south  128   434.32 to 881.36 um (447 um)     2.40 um Metal2  2.40 um
=====  ====  ===============================  ==============  =========

A west pin every 1.26 um uses one Metal3 track in three. The 313 nets that crossed
the middle band's west edge in 1.1 meet 487 free horizontal tracks over 153 um. The
south group lies between pair 3 and the stack, so ``clk`` enters in the south
centre.

Power grid and drop
-------------------

The grid is that of 1.1: TopMetal1 straps 2.2 um wide at a 76.8 um pitch (40
reserved-track periods, rounded from the 75.6 um setting), rail stacks to every
strap, and Metal5 straps over the macros. The chip feeds the straps every 150 um.
Release 1.1 dropped 0.487% (VSS) at 33.57 mW. The power stays the same, while the
cell area per um of rail rises by the ratio of the standard-cell rooms (1.31), so the
rail and strap currents rise by about that much, and we expect about 0.64%, well
inside the 3% limit.

Reserved tracks and clock trunk
-------------------------------

Every fourth Metal4 and Metal5 track stays reserved, from the same phase at the die
origin, and the TopMetal1 straps stay centred between reserved Metal4 tracks. The
``clk`` root enters in the south centre, and the trunk runs north through the south
centre into the middle band, then west and east along it on Metal4 and Metal5 at
double spacing. The lane channel is reached through its west mouth and the east
region from the band's east end. The trunk is shorter than in 1.1, where it started
east of the stack.
