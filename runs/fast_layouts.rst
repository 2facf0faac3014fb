Fast grade: trial and layouts (fast1 to fast4, fx1, fx2)
=========================================================

The grade's plan (:doc:`../doc/fast`) rests on these runs. Each netlist was laid out
with the flow of its day. fast1 and fast2 ran the stages by hand with the 1.1
constraints' clock periods changed to 6.666 and 13.332 ns, fast3 is
``make VARIANT=fast finish`` on commit ``335d413``, and fx1 and fx2 ran fast3's netlist
through global routing with one setting changed each. The slack in the table is the
flow's own (placement or extracted parasitics without sign-off's 12% capacitance
spread). The class figures in the plan come from a separate timing of each routed
database with sign-off's spread, which reads lower.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - floorplan and tree
     - setup after the tree
     - global route: setup, overflow
     - routed: setup, hold (fast)
   * - fast1
     - patched sources for 6.666 ns, 46,355 cells
     - 1.1 rules (outline sized at 52%, 1836.96 x 1224.72 um), SRAM lead 0.625 ns
     - -0.188 (TNS -37.2)
     - -0.137, 2 tracks
     - -0.153 (TNS -22.6), +0.076
   * - fast2
     - as fast1
     - as fast1, SRAM lead 1.020 ns from three delay buffers ahead of the register tree
     - +0.189
     - +0.214, 1 track
     - +0.210, +0.076
   * - fast3
     - the grade's RTL, 47,257 cells
     - 1.1 die (1826.40 x 1220.94 um), SRAM lead 1.003 ns
     - +0.183
     - +0.188, 4 tracks
     - +0.205, +0.082
   * - fast4
     - as fast3
     - as fast3; the repair stage moves one trunk buffer two sites (commit ``c66e93b``)
     - +0.183
     - +0.188, 4 tracks
     - +0.205, +0.082
   * - fx1
     - as fast3
     - pair channels of 86 um instead of 80
     - +0.162
     - +0.153, 3 tracks
     - not routed
   * - fx2
     - as fast3
     - cell density in the channels' pin bands capped at 55%
     - -0.090
     - -0.052, 12 tracks
     - not routed

fast1: synthesis alone
----------------------

Synthesis for 6.666 ns brought every datapath class of 1.1 to within 0.05 ns, and the
layout then failed by 0.157 ns (sign-off's spread) in the 256 tile reads::

    setup func slow worst -0.157 tns -22.97
      -0.157    256  macro clock-to-output, to tiles   u_tile_1_0.u_macro/A_DOUT[4] -> capture_word[132]
      -0.046      2  evaluator to monomials            term_q[4] -> square_product_q[26]
      -0.043      2  configuration to lookup           constants[329] -> height_product[41]
       0.027      0  tiles to lookup                   bank_post[32] -> twist[17]

The SRAM tree alone reached the macros 0.625 ns ahead of the register mean, with no
delay buffer, so the flow could not give more lead on that side.

fast2: the lead
---------------

The clock tree step took a setting for the lead and, for the grade, grew the delay
ahead of the register tree (three buffers) until the lead was 1.020 ns. The tile
reads went to +0.213 ns, the timing repair after the tree, no longer stalled on them,
lifted the other classes, and the worst path became the point input's buffer read into
the offset subtraction at -0.053 ns. This run sized the two RTL changes of the plan.

fast3: the grade's RTL on the 1.1 die
-------------------------------------

The monomial products and the point input's scaling product split into partial
products, and the point input got its feed and add stages. Synthesis gave 47,257 cells
(2,012 buffers, 666,403 um2 before scan, 5,693 flops against 5,460). fast1 and fast2
had let the outline grow with the netlist, so the grade now sets release 1.1's die
size, and placement stands at 56.2% (plan 55.7%). The monomial products went from
+0.166 to +0.329 ns and the point input from -0.053 to +0.202 ns. The vertical step of
the lookup fell from +0.570 to +0.014 ns, although its RTL did not change::

    row_fraction_delay[8][2]/Q (sdfrbpq_2)                    2.309
    _072905_/Y (xnor2_1)                           0.334      2.646
    _072906_/Y (nand2b_1, 99 fF, slew 0.93 ns)     0.885      3.531
    ...
    height_fixed[30]/D                                        7.827   required 7.842, slack +0.014

A small gate drives a long wire. The congestion report shows why: part of the lookup's
interpolation (``top``, ``top_to_bottom``, ``height_fixed``) was placed in the pin
bands of pair 1's channel, beside the ``bank_post`` registers, and three of the four
overflowed gcell edges lie there, the fourth in pair 3's channel. Sign-off's timing of
fast3 gave +0.102 ns of setup and +0.067 ns of hold (run fast3 timing, the groups
``parasitics``, ``corners``, ``slack``, ``clocks`` and ``electrical`` only), so the
layout was kept. The plan asks that a class below +0.1 ns at global route be answered
in the RTL before detailed routing. We did not time the classes at global route, and
the vertical step was not changed after routing either, because its slack went with
the placement in the channel and not with its logic, which had +0.57 ns in fast2. It
stays listed as open.

Global-route overflow
---------------------

fast3's global route stalls at 4 tracks on 4 gcell edges from the 20th of its extra
iterations on, each a single track over in a pair channel, and the detailed router
then finishes with 0 violations. Release 1.1's own build ends its global route with
3 tracks over on 3 edges. Two changes were judged at global route, each aimed at the
cause that the congestion report names. A wider pair channel (fx1, 86 um) gave 3
tracks in pair 0's channel instead. A density cap of 55% in the pin bands (fx2), to
keep the lookup out of them, pushed the tile logic out as well and gave 12 tracks and
-0.052 ns of setup. Neither was kept, and the grade goes to detailed routing with the
4 tracks, against the flow's rule of none, as release 1.1 did with 3.

fast4: a trunk wire on Metal3
-----------------------------

Sign-off passed on fast3 (run fsign1, SIGNOFF PASS, 30 passed, setup +0.102 ns), but
the project's manufacturability check of the routed database failed one of its six
figures::

    check_rules: FAIL clock trunk wire below Metal4 (2.36 um): 1
    check_rules:      clknet_5_16_0_clk Metal3 (1662.62, 402.26) to (1664.98, 402.46)

The router had reached the input of the trunk buffer ``clkbuf_7_96__f_clk`` on Metal3
from a Metal4 track 2.36 um to the west, beyond the 1.92 um (one reserved period of
tracks) that the rule allows for pin access. The repair stage now looks for such wire
on every trunk net and moves the buffer that it serves two sites east, with every
other cell held, then routes that buffer's nets again. The first version of the search
counted the clock ports' own pins as no pins and moved two root buffers three times;
with the ports counted it moves only ``clkbuf_7_96__f_clk``, once, and the figure is 0.
Timing did not move (+0.205 ns, hold +0.082 ns).
