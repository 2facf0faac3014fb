First layout at four lanes
==========================

The first floorplan, placement and routing ran on a netlist of the four-lane RTL as it
stood during its first integration (49,503 cells at synthesis), before the lane count
was set to two. It decided the floorplan details, the clock-tree structure and the
extra hold repair on the global routes.

Floorplan and placement
-----------------------

The outline came out at 1867.20 x 1247.40 um (1.497) with a core of 1851.84 x
1232.28 um and slots of 164.64 um in the north row (the 40 um minimum holds). The
floorplan stops with the DR-11 message below about 0.39 mm2 of cells, which was tried
once. Utilization was 51.8% at the floorplan, with flops counted as their scan twins,
and 53.7% after placement. check_placement was clean and the grid had no unconnected
supply.

Timing-driven placement gave +0.70 ns of setup slack with ideal clocks; an earlier
netlist without it read -1.26 ns, so it stays on.

A trial global route reported 386 overflowed tracks on 226 edges, 0.1% of the die
above capacity, all at the mouths of the north channels (pair 0's east mouth at x 375
to 424 um, pair 2's west mouth at x 1150 to 1217 um) and along the west edge, where
about 590 nets of pair 0 leave through one 83 um mouth.

Two facts of the layout differ from the plan and are kept. Macro pin edges sit on row
boundaries, so the 80 um and 250 um channels became 83.16 um and 253.26 um, and the
row next to each macro edge is cut because its rail would touch the macro's Metal1
obstruction. The rail stacks also block more reserved Metal5 tracks than the plan
counted (DR-18 in the review table).

Clock tree and routing
----------------------

================================  ===========  ===========  ==========  ===========
step                              slow setup   slow hold    fast setup  fast hold
================================  ===========  ===========  ==========  ===========
after the tree                    +0.489       -0.133       +3.249      -0.409 (-10.6)
after repair                      +1.097       +0.279       +3.263      +0.101
global route, after hold repair   +0.928       +0.314       +3.364      +0.100
routed, extracted                 +1.149       +0.256       +3.307      +0.070
================================  ===========  ===========  ==========  ===========

The SRAM clock pins were taken off before the register tree was built and given their
own tree from the clk root, which put them 0.58 to 0.60 ns ahead of the register mean
(1.39 ns) at the slow corner, as DR-12 asks. Nine buffers at the cfg_clk root balance
the two trees at their 163 crossing registers (+0.007 ns slow, +0.042 ns fast).

Global routing still left 221 overflowed tracks on 169 edges. Stock layer adjustments
made it worse (917 tracks), and 100 um channels did not clear it. Every overflowed
edge still had free tracks next to it, so detailed routing was started and finished
with no marker in 16 s.

Sign-off's slack and electrical checks passed on this layout, with +1.087 ns of setup
and +0.020 ns of hold at the fast corner::

    PASS  electrical   19 of 19 items passed, 206 s
    PASS  slack        42 of 42 items passed, 207 s

An attempt before the second hold repair on the global routes had missed fast hold by
0.003 ns at an SRAM data input of ``u_tile_0_0`` in both modes. Its report was
overwritten by the next run, so only that figure is kept. That is why ``flow/route.tcl`` repairs hold again on the global routes. The flow reads
0.070 ns where sign-off reads 0.020 ns, because sign-off takes minimum wire
capacitance at the fast corner and the kit's extraction rules have one RC model.

Not run on this layout: DRC, LVS, power, drop, equivalence of the routed netlist.
