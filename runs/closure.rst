Closure of the hand-off defects (jog, congestion, cfg_clk fanout)
=================================================================

Read as chip integration would, the signed-off layout of full2 still had three
defects that sign-off does not judge: rail via stacks that closed reserved Metal5
tracks, overflow at the channel mouths, and no record of why four mutants survived.
This record covers the layout side. The mutants are in :doc:`mutants` and the
congestion study in :doc:`congestion`.

Rail stacks off the reserved tracks
-----------------------------------

A fifth figure of ``make check-rules`` counts block metal of any net on a reserved
Metal4 or Metal5 track or within the layer's spacing of it, outside the SRAM
footprints. On the full2 layout it read::

    check_rules: FAIL block metal on or within spacing of reserved tracks: 4631
    check_rules:      VDD supply via on Metal5 (1789.13, 971.15) to (1789.75, 971.77), track at 971.88

Every one was a rail stack's Metal5 pad, at three rails in four. The first fix moved
the vias above Via1 to the nearest height midway between two reserved Metal5 tracks
and joined them with a Metal2 stub. The placer's legality check then refused three
SRAMs (a blocked-layers fault), with the stubs as the only change; taking the stubs
out cleared it. The jog was moved to Metal4, which the stack already occupies in the
strap's column: the vias above Metal4 move, and a Metal4 stub of at most 0.84 um
joins them to Via3 at the rail. 3,505 stacks moved and 1,110 already sat midway. The
figure then read 0 after routing, detailed routing stayed clean, and the LEF abstract
found all 727 reserved Metal5 tracks free from edge to edge.

On the floorplan of full2 the jog alone moved global-route overflow from 65 to 90
tracks, which the placement change of the congestion work then removed. The drop was
not run on the jogged grid before full3.

Integration of the congestion fix
---------------------------------

With the soft blockages of :doc:`congestion` and the jogged grid together, global
routing ended with no overflow after six extra rounds (the round before read 3 tracks
on 3 edges), and the tightest gcell was at 95% of what detailed routing can fill.

The centred south pin group left the ``cfg_clk`` tree one level deep, with 12 leaf
buffers on the root net, and the balance chain that the flow grows at that root then
drove 12 loads against the library's fanout limit of 8 (sign-off's electrical check
failed in both modes at every corner). The tree builder's clusters of 8 bound the
leaves only. ``flow/cts.tcl`` now splits every clock net of more than eight loads into
groups by position, each behind a buffer at the group's centre, before the trees are
balanced. Two buffers went in, and the balance chain then drives those two.

=======================  =============  ============  ==========================
figure                   full2          jog only      closed (commit d19b304)
=======================  =============  ============  ==========================
block metal near tracks  4631           0             0
overflow, global route   65 on 53       90 on 72      0
setup slow (sign-off)    +0.680         +1.038        +0.942
hold fast (sign-off)     +0.088         +0.081        +0.079
electrical (sign-off)    pass           pass          pass
router markers           0              0             0
=======================  =============  ============  ==========================

The middle column is the jogged grid on the old floorplan, timed with ``--only
slack,electrical,clocks`` (run jog1); the closed layout was timed the same way (jog2)
before the full run.

Full sign-off of the closed layout (full3)
------------------------------------------

The layout was rebuilt by ``make gds handoff`` in a clean clone of commit ``d19b304``
(the same DEF as the working build, byte for byte), the hand-off views were kept
under ``handoff/`` (commit ``87f5ee8``), and ``signoff run signoff/rawang_rpc.toml
--record`` ran on that checkout in about 21 minutes, most of them in DRC::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  slack        42 of 42 items passed, 128 s
    PASS  clocks       16 of 16 items passed, 218 s
    PASS  ir           2 of 2 items passed, 411 s
    PASS  lvs          11 of 11 items passed, 483 s
    PASS  drc          3 of 3 items passed, 1239 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS rawang_rpc: 30 passed; not applicable: frozen, levels, faults, record

    setup/func/slow_1p08V_125C   0.94219 ns, u_evaluator.term_q[0] to u_monomial_generator.square_product_q[29]
    hold/func/fast_1p32V_m40C    0.08751 ns, u_config_slave.access_request to u_config_registers.request_sync[0]
    removal/shift/fast_1p32V_m40C 0.078679 ns, rst_n to u_core_reset_sync.stage_1
    drop/VDD                     0.23208 % (at most 3), 2.79 mV
    drop/VSS                     0.48742 % (at most 3), 5.85 mV
    total power                  33.57 mW on the run test=workload, corner typ_1p20V_25C

The die-area goal of the copied limits holds (2,229,920 um2 against 2,250,000). The
drop rose from 0.37% to 0.49% on VSS, a sixth of the budget. The jog adds a Metal4
stub to three stacks in four and the placement moved too; the two causes were not
separated. The
project's own checks (``make own-checks``, 18 of them with every failing case) passed
on the same build, and CI (``.ci/run`` with an empty HOME in a fresh clone of
``87f5ee8``) gave 13 passed, 0 failed.

Not run on this layout: a chip-level read of the views, and the faults, which
sign-off plants only at release.
