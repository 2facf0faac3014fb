Release 1.1 (full4, rel2)
=========================

Release 1.1 corrects the hand-off of release 1.0 without an RTL change: a GDS that
rebuilds to the same bytes, timing views with the reset and scan bounds and a shift
mode, and a measured clock trunk spacing. The layout changed only in routing, where
the route stage now keeps supply metal one spacing further from the trunks
(:doc:`trunk_spacing`). The views are described in :doc:`views`.

What was rebuilt
----------------

Everything, from a clean checkout of commit ``348f15b`` with an empty build folder:
``make signoff HANDOFF_RUN=full4`` ran synthesis, the layout, the GDS and every
hand-off view, then sign-off and the own checks. It ended with SIGNOFF PASS
(31 passed, no ``--record``) and ``own checks: 18 passed, 0 failed``. On that layout
``signoff run --record`` (run ``full4``) wrote ``runs/signoff.csv``, and on commit
``a489825``, which adds that record and a commit of documents (``f2acafb``, integration
notes and specification) and no layout input, ``signoff run --release`` (run ``rel2``)
passed::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  slack        42 of 42 items passed, 86 s
    PASS  lvs          11 of 11 items passed, 388 s
    PASS  drc          3 of 3 items passed, 403 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       11 of 11 items passed, 49 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rawang_rpc: 32 passed; not applicable: frozen, levels

The three new release faults were planted and caught like the eight of 1.0::

    trunk_at_single_spacing   the command exited with 2 and printed 'FAIL metal beside clock trunk wiring'
    fast_shift_view_as_slow   the command exited with 2 and printed 'check_model: FAIL shift_slow: '
    reset_arc_late            the command exited with 2 and printed 'check_model: FAIL slow: rst_n'

GDS sum
-------

The same layout was built three times: in the working build from the sources of
``f2cddcc`` (the route change), in a clean clone of ``f2cddcc`` (the run before this
release's, which also gave SIGNOFF PASS but for the views it had not rebuilt), and in
the clean rebuild above. The three GDS files had one sum, and the clean rebuild's
``MANIFEST`` matched ``handoff/MANIFEST`` in all 15 sums (GDS, netlist, SPEF, LEF,
five Liberty views, three SDC files and the scan description)::

    81664b5d0f063a8b712c01adc9863af519883377da7a90d79fe03f80e78a901f  rawang_rpc.gds

To check it, build ``make gds`` at the commit that ``MANIFEST`` names and compare the
sum of ``build/rawang_rpc/final.gds`` with that line.

Figures
-------

==================================  ================  ================
sign-off figure                     1.0 (full3)       1.1 (full4)
==================================  ================  ================
setup, func, slow                   +0.942 ns         +0.941 ns
hold, func, fast                    +0.088 ns         +0.085 ns
hold, func, slow                    +0.300 ns         +0.306 ns
setup, shift, slow                  +18.684 ns        +18.692 ns
hold, shift, fast                   +0.079 ns         +0.079 ns
port skew (func, slow, clk)         0.081 ns          0.081 ns
placed cells                        50,965            50,965
wire length                         2,624,754 um      2,625,123 um
vias                                397,871           397,981
IR drop, worse rail                 0.487%            0.487%
power (workload, typical)           33.57 mW          33.57 mW
DRC markers                         0                 0
==================================  ================  ================

The model check on the clean rebuild read 2.1, 1.3 and 1.1 ps on the functional views
(slow, typical, fast, 562 figures each) and 4.3 and 2.7 ps on the shift views (slow,
fast, 584 figures each). The manufacturability check read 0 on all six figures, with
the nearest metal beside a trunk 0.46 um away.

Not run
-------

No chip-level tool has read the views. The table of 1.0 in the README gave 50,975
placed cells, the flow's count before sign-off, where full3 itself recorded 50,965.
