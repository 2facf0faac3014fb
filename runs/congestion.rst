Global-route overflow at the channel mouths (congestion)
========================================================

The two-lane layout of commit ``9c32f3c`` ended global routing with 65 overflowed
tracks on 53 gcell edges. Detailed routing still finished clean, but with no margin at
the places listed below. This run removed the overflow with soft placement blockages
and a move of the south pin group. The outline, the macro places, the channels, the
grid and the manufacturability rules are unchanged.

.. image:: congestion_start.png

.. image:: congestion_result.png

The maps come from ``make congestion-picture``. The shade of a gcell is the number of
nets whose route guides cover it on Metal2 to Metal5, black frames are the gcells of the
congestion report and green hatching marks soft blockages. The first map was drawn from
the placement and routing report of commit ``9c32f3c``, with route guides written by a
global-route-only script that repeats the route stage's global route on the same
clock-tree database (same 65 tracks on 53 edges). The second is from commit ``85105cc``.

Cause at each overflowed place
------------------------------

The congestion report of the start listed 44 gcells with 63 tracks in four places. For
each we listed the nets whose guides cross the place and traced their drivers and loads
to the nearest named register or macro pin.

=====================================  ========  ====  =============================================
place                                  tracks    nets  cause
=====================================  ========  ====  =============================================
neck between pair 3 and the lower      52        372   192 point-input cells (3,600 um2, 39% of the
coefficient macro's top, x 425 to      (50 V)          neck) sat below the macro's top; 225 of the
526 um, y 360 to 396 um                                nets are internal to the point input. About
                                                       30 more carry read addresses and write data
                                                       from the lookup and loader to pair 3.
east mouth of pair 2, x 1548 to        5 (H)     107   The keep-out covers the upper half of the
1555 um, y 936 to 972 um                               mouth, so 38 um of it is open. Grid-map logic
                                                       (9,700 um2, 28% of the channel) sat in the
                                                       channel; 59 of the nets are internal to it.
north-east corner of the upper         5 (V)     137   The configuration registers (6,000 cells)
coefficient macro, x 1303 to 1346 um,                  were centred on the corner, with 602 cells in
y 381 to 396 um                                        the lane channel below it and 2,080 above the
                                                       macro; 96 of the nets are internal to them.
west edge beside pair 0's channel      1 (V)     12    Lookup and capture nets along the die edge.
=====================================  ========  ====  =============================================

The north channel mouths that the first four-lane layout overflowed (pair 0's east
mouth, pair 2's west mouth) were clean in this placement, but they overflowed with two
other placement seeds: seed 2 put 174 tracks into pair 2's west mouth, where 186 of 356
crossing nets belonged to lookup logic placed in the channel. A pair's own traffic
is small against a channel. The data, mask and output pins of bits 0 to 15 lie along
the west half of each macro edge, bits 16 to 31 along the east half and the address and
controls in the middle, so the capture registers spread over the whole channel and the
half-word select joins bits 225 um apart. We estimate 70 to 100 nets along a channel
that has about 265 horizontal tracks. Every overflow came from logic of other modules
placed in a channel or beside a macro end, whose nets must then leave through a mouth or
turn around the macro, because the macros block Metal2 to Metal4.

The rail stacks and padding were checked as causes and ruled out. Doubling the
TopMetal1 strap pitch raised the global-route capacity of Metal2, Metal4 and Metal5 by
only 0.6%, 0.8% and 1.8%, and the overflow stayed at 42 tracks, so we see no reason to
change the pitch. Padding is a rule and was not varied.

Attempts
--------

Global routing reacts strongly to small changes of placement, so each idea was judged
on three placement seeds (1, the flow's own, 2 and 3) with the global-route-only script.
The figures are overflowed tracks, slow setup and fast hold in ns at global route,
before the hold repair that follows it.

=========================================================  ==============  ======================  ======================
attempt                                                    tracks          setup                   hold
=========================================================  ==============  ======================  ======================
start                                                      65 / 244 / 75   0.768 / 0.700 / 0.625   0.035 / 0.044 / 0.069
partial blockages, 40% in the channels, 20% in the neck    2,292 (seed 1)  -1.344                  0.057
soft blockage over the neck                                23 / 59 / 33    0.725 / 0.823 / 0.912   -0.020 / 0.058 / 0.066
neck, pair 2 lowered 45.36 um below the keep-out           70 / 315 / 105  -0.443 / 0.306 / 1.148  0.000 / 0.042 / -0.006
neck, soft middle of each pair channel                     53 / 6 / 23     -0.656 / 0.885 / 0.236  -0.042 / 0.062 / 0.050
as before, lane-channel mouths, 20 um beside the east end  43 / 3 / 30     0.055 / 0.851 / 0.870   0.016 / 0.051 / 0.017
as before, south pin group centred                         37 / 8 / 5      -0.676 / 1.037 / 1.037  0.036 / 0.066 / 0.032
as before, 40 um squares above the top corners             10 / 0 / 33     0.745 / 0.881 / -0.246  0.044 / 0.054 / 0.038
as before, strip beside the east end as wide as the neck   2 / 3 / 1       0.884 / 0.611 / 1.265   0.048 / 0.074 / 0.041
as before, corner squares as wide as the neck (result)     0 / 3 / 3       0.868 / 0.891 / 0.970   0.009 / 0.079 / 0.061
=========================================================  ==============  ======================  ======================

The partial blockages emptied the channels to 7 to 9%, capture registers included, and
a second try at 80% gave a placement 8.8 ns short, so they are not used. Lowering pair 2
opened its east mouth but crowded the east region. Without the corner squares the last
variant but one read 4, 3 and 7 tracks, without the lane-channel mouths 8, 19 and 3, and
with the pin group at the stack 5, 8 and 0, so every part was kept. Routability-driven
placement changed nothing at its usual target, and at a target of 0.9 it left 26, 14 and
28 tracks with the blockages of the row that adds the lane-channel mouths. On the
second-to-last row, a hundred congestion rounds left the same tracks, and global routing
without timing weights left 2 and 3 tracks on seeds 1 and 2. These settings and the layer adjustments are unchanged.

Worst setup at global route is set by deep logic (height products of the lookup,
squares of the monomial generator) or by the read multiplexer of the configuration
registers, which ranged from -0.68 to +0.87 ns between placements. Its nets detour
around the upper coefficient macro when the registers straddle its corner. In the
result fewer of them sit in the lane channel (182 cells against 602), and the free strip
and squares leave their routes a clear way round the corner.

Fix
---

``flow/floorplan.tcl`` adds soft blockages that keep cells out of these places:

- the middle of each pair channel, which leaves a band of seven rows along each pin
  edge for the capture registers, the tile select and the write fan-out (about
  9,000 um2 of logic a pair, 45% of the bands),
- the neck between pair 3 and the coefficient stack (96.48 um wide),
- a strip of the neck's width beside the stack's east end, and a square of that width
  above each top corner of the upper coefficient macro,
- the first 20 um at each end of the lane channel, as at the pair channels.

The south-east pin group is centred on its stretch east of the stack instead of
starting at the stack. That moves ``clk`` from x 1316.64 um to 1414.56 um, and the
configuration slave and registers away from the stack's corner.

Result
------

``make finish`` ran on the result (commit ``85105cc``). The route stage printed::

    route: global route: slow setup 0.868 (0.000) hold 0.226 (0.000); fast setup 3.286 (0.000) hold 0.009 (0.000); ...
    route: 0 violations after detailed routing
    route: 0 wiring faults
    route: detailed route: slow setup 1.098 (0.000) hold 0.307 (0.000); fast setup 3.336 (0.000) hold 0.086 (0.000); ...

==========================================  ===================  ===================
figure                                      start (9c32f3c)      result (85105cc)
==========================================  ===================  ===================
global-route overflow                       65 tracks, 53 edges  0
fullest area, share of capacity             113%                 95%
global-route wire length                    3,621,774 um         3,633,619 um
slow setup / fast hold at global route      +0.768 / +0.035 ns   +0.868 / +0.009 ns
fast hold after the hold repair             +0.100 ns            +0.100 ns
detailed-route markers, first round / last  471 / 0              404 / 0
slow setup / fast hold, extracted           +0.919 / +0.085 ns   +1.098 / +0.086 ns
antenna and wiring faults                   0 / 0                0 / 0
standard-cell area after routing            762,489 um2          764,467 um2
utilization at the floorplan                51.8%                51.8%
==========================================  ===================  ===================

``make check`` passed 72 of 72 checks, ``make check-rules`` passed its 4 checks,
``make macro-clock`` reads a 0.567 ns SRAM clock lead on average (0.554 to 0.584 ns) and
``make signoff-early`` passed. Sign-off's slack and electrical checks
(``signoff run signoff/rawang_rpc.toml --only slack,electrical``) gave::

    FAIL  electrical   13 of 19 items passed, 64 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst cfg_clk_balance_99400/X 12 (at most 8)
    PASS  slack        42 of 42 items passed, 64 s
    figures: period_ns=8.333 setup_slack_ns=0.96537 hold_slack_ns=0.058374

The fanout fault repeats in both modes at the three corners. With this placement the
tree builder made the ``cfg_clk`` tree one level deep, with 12 leaf buffers on the last
of the balance buffers at its root, where the start had two branch buffers. The sink
clustering of 8 bounds the leaves, not the root. The other two placement seeds and the
start keep every clock net at 8 loads or fewer, and with the pin group back at the stack
the fault goes away but 32 tracks overflow and setup at global route falls to +0.710 ns.
The fault is left open here. Bounding the fanout of the tree's upper levels belongs to
the clock-tree script.

Not checked
-----------

Of sign-off only the slack and electrical checks ran on this result, so DRC, LVS, drop
and the rest were left to the closed layout. Placement seeds 2 and 3 still leave 3
tracks each at the west mouths of pairs 1 and 2; the flow uses seed 1. The result was
built with the power grid of commit ``9c32f3c``, before the rail jogs. The fanout fault,
the combination with the jogged grid (no overflow) and the full sign-off of both are in
:doc:`closure`.
