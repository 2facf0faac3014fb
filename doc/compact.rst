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
keep-out blockage, from           (1552.32, 975.24)   (1430.88, 895.86)
keep-out inside the core          63,441 um2          53,775 um2
macros                            738,737 um2         738,737 um2
standard-cell room                1,381,610 um2       1,055,396 um2
cells entering placement          715,429 um2         716,700 um2
utilization                       51.8%               67.9%
================================  ==================  ==================

The keep-out proper starts at (1431.26, 898.13) um, 15% of the width (252.58 um) and
20% of the height (224.53 um) from the north-east corner. The block's blockage snaps
to the site and row grids below that and is 252.96 um by 226.80 um. The
cells entering placement count flops as their scan twins. The patched netlist has
5,460 flops and 1,068 um2 more cells than the frozen one, so it needs 1,300 um2 more
room than 1.1. The die shrinks by 15%, but the macros keep their 738,737 um2, so the
standard-cell room shrinks by 23.6% and utilization rises from 52% to 68%. The
requirements' 52% is the released block's starting utilization; at 52% these cells
would need about 2.2 mm2 of die, so the outline limit sets the derivative's
utilization. The floorplan check holds the placed design to 68%, from two points
below to four above, since port buffers and placement repair add about 2.5 points
(70.3% in the layout that stands).

Macro places
------------

The macros keep their pairs and orientations. Tile pairs 0, 1 and 2 form the north
row west of the keep-out, and pair 3 stays in the south-west corner. The coefficient
stack moves from the south centre to the south-east corner. Centred as in 1.1, it
would start at the 40 um minimum east of pair 3, since the centre of the narrower core
leaves only 25 um. In 1.1 the neck between pair 3 and the stack was 96.48 um wide and
had to be kept free of logic, because every route from pair 3 and from the lane
channel's west mouth climbs through it (165 nets cross the neck at the stack's top
edge in the 1.1 global route). In the south-east corner the neck becomes a
south-centre region 430 um wide, the lane channel keeps only its west mouth, and the
south pin group moves west of the stack.

==========================  ===================================  ===========================
item                        compact (x, y of the lower left)     1.1
==========================  ===================================  ===========================
pair 0                      (26.88, 647.82), north row           (7.68, 746.10)
pair 1                      (546.24, 647.82)                     (571.68, 746.10)
pair 2                      (1014.24, 647.82), ends at 1430.88   (1135.68, 746.10)
pair 3                      (26.88, 9.00)                        (7.68, 9.00)
coefficient stack           (872.16, 11.24), 19.2 um from the    (520.80, 11.24), centred
                            east edge of the core
slots                       102.72 and 51.36 um                  147.36 and 147.36 um
alleys                      19.2 um west of pairs 0 and 3 and    none
                            east of the stack
pair and lane channels      83.16 and 253.26 um                  the same
halos                       5 um                                 10 um
==========================  ===================================  ===========================

The north row needs 3 x 416.64 um west of the keep-out, which leaves 173.28 um. The
alley west of pair 0 takes 19.2 um and the two slots share the other 154.08 um 2 to 1,
because
slot 0 carries all of pair 0's routes and half of pair 1's, while pair 2's channel
also opens east below the keep-out. In the first layout slot 0 carried 263 nets at
the middle band and slot 1 115.

Channel widths follow from the nets that cross the channel mouths in the 1.1 global
route. Each mouth passes its nets on Metal3 and Metal5 (horizontal). With the global
router's adjustments (Metal2 0.5, Metal3 0.3, Metal4 and Metal5 0.15) and the
reserved quarter of Metal4 and Metal5, a cut of length L has about 1.67 L free
horizontal tracks on Metal3 and 1.52 L on Metal5, and 1.04 L vertical tracks on
Metal2 and 1.33 L on Metal4 (L in um).

=============================  =========  ===============  ==================  ===================
cut                            nets, 1.1  free tracks 1.1  length, compact     free tracks compact
=============================  =========  ===============  ==================  ===================
pair 3 east mouth              219        265              83.16 um            265
pair 1 west mouth              190        265              83.16 um            265
pair 0 east mouth              148        265              83.16 um            265
slot 0 at the middle band      273        349              102.72 um           243
slot 1 at the middle band      202        349              51.36 um            122
lane channel, west mouth       261        807              253.26 um           807
lane channel, east mouth       351        807              19.2 um alley       45 vertical
=============================  =========  ===============  ==================  ===================

Pair 3's channel has only its east mouth, and 219 nets cross it, so a 60 um channel
(193 free tracks) would not pass them. The pair channels therefore keep 80 um (22
rows, 83.16 um between pin edges), with seven rows along each pin edge for the pair's
own logic and soft blockages over the middle and the 20 um mouths, as in 1.1. The
lane channel keeps 250 um (253.26 um).

The slots are the tight cut, and the layouts confirmed it (:doc:`../runs/compact_layouts`).
Slot 0 has fewer free tracks than the nets that crossed it in 1.1, and global routing
overflows there in every layout at 1.9 mm2. The detailed router clears it, which the
router's own check and the sign-off DRC of the layout show. A partial placement
blockage caps the slots' cell density at 30%, and in practice the placer leaves them
empty. Outside pair 3's mouth and the lane channel's mouth, where the configuration
logic now lies, strips of 20 um are kept free of logic, and a soft blockage of 40 um
lies beside and above the west end of the upper coefficient macro, where the lane
channel's routes turn north. The alleys give the closed ends of pair 0's and pair 3's
channels and of the lane channel a way out, which the router otherwise took through
the 7.68 um die margins. Below each slot, where the slot's routes and the clock trunk
to the north row fan out into the middle band, 20 um of the band are kept free of
logic as well.

Regions and units
-----------------

The middle band lies between the top of pair 3 (474.84 um) and the bottom of the
north row (647.82 um). It is 172.98 um high, 64% of 1.1's 271.26 um. East of the stack
the band reaches down to the stack's top (393.22 um).

==================  ========================  ==========  ============================================
region              extent                    free area   planned units, 1.1 area (um2)
==================  ========================  ==========  ============================================
middle band         full width, 172.98 um     276,000     point_input 45,400, tile_loader 25,700,
                                                          point_context 64,100, terrain_lookup 108,600
south centre        428.64 x 467.28 um        190,000     config_registers 109,000, config_slave 8,400,
                                                          reset synchronizers 600
lane channel        784.48 x 253.26 um        193,600     lanes 35,000, coefficient logic 15,500,
                                                          dividers 74,000, monomial_generator 40,900
above the stack     803.28 x 81.62 um         61,500      grid_map 80,600, result_output 55,800
and east region     245.28 x 248.04 um        60,000
alleys and slots    19.2, 102.72, 51.36 um    35,000      capped at 30%
pair channels       4 x 416.64 x 83.16 um     79,700      tile_memory 31,100, evaluator top 5,400
total                                         895,800
==================  ========================  ==========  ============================================

Free area is the region less halos and soft blockages. The unit areas are those of
the 1.1 placement, with each logic cell counted to the unit of the nearest register,
and sum to 697,700 um2 (the cells entering placement, 716,700 um2, count the flops as
scan twins). The table is a budget, not a fence: the placer puts each cell where its
nets pull it. It shows where the room is. The lane channel can take the dividers and
the monomial generator (165,400 um2, 85%), which feed and read the lanes, so the
south centre keeps the configuration logic (62%) and the middle band the point path
and the lookup (88%). grid_map and result_output (136,400 um2) overfill the east
regions (112%) and spill into the band's east part and the south centre. In the first
layout the placer put the dividers, the lanes and 24,400 um2 of configuration
registers into the lane channel (77%), and the lookup across the middle band and the
south centre.

Padding and density
-------------------

Every scan flop has seven signal pins and gets one site of padding on each side, as
do cells such as a22oi and mux4. In the 1.1 placement the padding raised the density
by 7% in the lane channel (55% to 58%) and by 7.5% in the middle band (54% to 58%).
With padding the cells take about 773,300 um2, 86% of the free area above, before
the clock tree and timing repair add their 3 to 5%. This is the plan's main risk. The
global placement density is therefore 0.88, just above the padded average, and each
layout is judged at global route. The lane channel, whose flop-heavy lanes the
requirements name, would be at 85% with the dividers and the monomial generator, and
91% padded. The first placement put 77% (83% padded) there, the same as in the middle
band and the south centre.

Pins
----

Each pin group takes the longest stretch of its edge that no macro or keep-out
faces within 10 um, or within 10 um and the alley where an alley lies between
the macro and the edge. The west edge is free only beside the middle band.

=====  ====  ===============================  ==============  =========
edge   pins  free stretch                     pitch, layer    1.1 pitch
=====  ====  ===============================  ==============  =========
west   102   484.84 to 637.82 um (153 um)     1.26 um Metal3  2.10 um
east   70    403.22 to 885.86 um (483 um)     2.52 um Metal3  2.52 um
south  128   453.52 to 862.16 um (409 um)     2.40 um Metal2  2.40 um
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
inside the 3% limit. Sign-off measured 0.285% on VDD and 0.253% on VSS (run
compact1), less than 1.1's figure, whose worst point has no counterpart in the
compact layout.

Repair on the routed database
-----------------------------

The derivative's flow has one stage more than 1.1's, between routing and the finish.
Sign-off's extraction reads up to 13% more slew than the router's on the longest nets
of this denser layout, so the stage repairs slew and capacitance with 20% of each
limit kept in hand, the routed cells locked, and routes the changed nets again. It
also routes again any signal net that the router left nearer a clock trunk wire than
twice the layer's spacing, with strips that block the layer one spacing away from the
trunk around the place.

Reserved tracks and clock trunk
-------------------------------

Every fourth Metal4 and Metal5 track stays reserved, from the same phase at the die
origin, and the TopMetal1 straps stay centred between reserved Metal4 tracks. The
``clk`` root enters in the south centre, and the trunk runs north through the south
centre into the middle band, then west and east along it on Metal4 and Metal5 at
double spacing. The lane channel is reached through its west mouth and the east
region from the band's east end. The trunk is shorter than in 1.1, where it started
east of the stack.
