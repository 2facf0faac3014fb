Low-power version: trial layouts lp1 to lp4
===========================================

Each layout below is the version's RTL of commit ``f5965aa`` (``RAWANG_LP`` on the
patched sources) with the flow of the commit named, built with ``make VARIANT=lp
THREADS=8 cts`` and then judged at global route alone (``flow/route.tcl`` with
``FLOW_GLOBAL_ONLY``), with the congestion report and map, before any detailed routing.
Power before routing is ``make VARIANT=lp trial-power`` (:doc:`../doc/low_power`,
"Trial power before routing").

Synthesis and trial power
-------------------------

Synthesis gave 43,334 cells (release 1.2: 45,281) and 622,742 um2 against 637,185,
with the slow corner's worst slack at +1.18 ns on the tile read, as in 1.2. The gates
take the hold multiplexers out of the groups with exact enables, which is where the
cells went. The clock-tree database of lp1 gave this trial power, against release
1.1's clock-tree database with the same method:

================  ================  ===============
group (mW)        release 1.1 CTS   lp1 CTS
================  ================  ===============
registers         16.1              6.08
logic and tree    10.4              6.58
macros            7.36              4.03
total             33.8              16.7
================  ================  ===============

The static timer, without clocks defined, counts the clock tree with the logic. The
figure agreed with the plan's 16.6 mW, so the layout went on.

lp1: the version on release 1.1's floorplan
-------------------------------------------

After the tree, the slow corner's setup slack was +0.962 ns and the fast corner's hold
+0.100 ns, as for 1.1 (+0.976, +0.101). Global routing ended with 5 tracks over on 5
gcell edges, four of them stacked at the east end of pair 0's channel (x = 360 um,
y = 950 to 1015 um) and one in pair 1's channel::

    [INFO GRT-9038] Overflow: 5 tracks on 5 gcell edges, 0 edges short of tracks.
    route: global route: slow setup 0.515 (0.000) hold 0.238 (0.000); fast setup 3.237 (0.000) hold 0.052 ...

.. image:: lp_lp1_congestion.png

The nets over those edges were the tile memory's post and capture registers and the
lookup's post differences. In 1.1 the window 300 to 420 um by 930 to 1030 um held 144
cells, in lp1 276, most of them the multiplexers and subtractors that feed
``twist`` and ``across``. The post registers of all four banks had gathered around
their one gate, and the logic after them followed. Release 1.1 places each bank's 16
post registers beside its own pair (median x of banks 0 and 1 at 305 and 736 um); lp1
spread bank 1 over 231 to 663 um and bank 2 over 195 to 1440 um. A gated clock net has
a few dozen pins, so global placement pulls its registers together like any signal
net, while it leaves the free clock's net of thousands of pins out. With the gated
clock pins disconnected for the two global placements (a scratch run of
``flow/place.tcl``), banks 0 and 1 were back at 276 and 729 um.

lp2: gated clock pins held out of global placement
--------------------------------------------------

``place_hold_gated_clocks`` (off for the released levels, on in
``flow/variants/lp.tcl``) disconnects the gated clock pins for both global
placements, joins them for scan stitching between the two, and sets each gate at the
centre of its registers before the repair and legalization. The pair channels cleared,
and 9 tracks went over on 9 edges at the mouths of slots 0 and 1 below the north row
(y = 742 to 756 um), mostly the tile loader's write bus and the lookup's read
addresses. Setup at global route +0.648 ns.

lp3: strips free of logic below slots 0 and 1
---------------------------------------------

The compact derivative met the same crowding below its slots with a 20 um soft blockage
in the band below each slot (``slot_mouth_depth``), which lp3 takes. Its global route
ends with 1 track over on 1 gcell edge in the last of its extra iterations, while the
router's final congestion table shows none on every layer and it wrote no congestion
report::

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    Total          1113519        365707           32.84%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (432.0, 187.2) (460.8, 216.0) um: 104% of what detailed routing can fill; 0.0% of the die is above 100%.
    route: global route: slow setup 0.909 (0.000) hold 0.262 (0.000); fast setup 3.431 (0.000) hold 0.066 ...

.. image:: lp_lp3_congestion.png

lp4: strips outside the mouths of pair 3 and the lane channel
-------------------------------------------------------------

The tightest area of lp3 lies just outside the east mouth of pair 3's channel, so lp4
added the compact derivative's strips there (``outer_mouths``). The placement moved far
more than that corner, and global routing ended with 55 tracks over on 55 edges around
(504 to 533, 763 to 792) um below slot 0. lp4 was not kept.

Detailed routing of lp3
-----------------------

lp3 went on to detailed routing (``make VARIANT=lp finish``, commit ``1ab18e5``), with
the one track of the last iterations standing against the flow's rule of none. Release
1.1 itself ends its global route with 3 tracks by the same message and none in its
final table. The router finished with 0 violations, 0 antenna faults and 0 wiring
faults::

    route: 0 violations after detailed routing
    route: detailed route: slow setup 1.083 (0.000) hold 0.300 (0.000); fast setup 3.349 (0.000) hold 0.085 ...

Sign-off found no violation on the routed layout, so no ECO stage ran on it.

This layout, lp3, is the version's sign-off layout. Its hand-off views are under
``handoff/lp``, and its sign-off runs are in :doc:`lp_signoff`.
