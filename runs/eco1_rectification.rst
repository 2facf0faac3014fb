ECO 1 by rectification
======================

The first ECO 1 run (:doc:`eco1`) copied the whole new cone behind each changed pin. Synthesis of the
patched RTL had reshaped the read mux, so no net inside it matched one of the release, and the patch
rebuilt the low 16 bits of the mux: 473 cells added and 427 routed cells removed. Sign-off then counted
1,983 nets rerouted against the goal of 1,500, and the worst setup path moved into the copied mux.

Fix
---

``scripts/eco_patch.py`` now keeps the routed net of a changed pin (old function F) and puts a small
network in front of the pin that adds the difference D, in one of three forms: F xor D, F or D (when F
implies the new function) or F and D (when the new function implies F). For each pin we build F xor new,
new and not F, and new or not F over register and port outputs, and ABC collapses them to BDDs, in which
the old read mux cancels. The forms are mapped by ABC onto the combinational cells that synthesis used,
and the form with the fewest cells, then the least area, is compared with the size of the whole cone.
Every chosen form is put back together with the routed net of F and proved equal to the patched
function by ``cec`` before the patch is written. A pin whose rectification is not smaller, or a collapse
that does not finish, falls back to the whole-cone copy.

For ECO 1 the difference is the read of 0x00C in the decode state, which was unmapped before:

::

    eco_patch: rectification: 17 pins proved by cec against the patched functions
    eco_patch: pin u_config_registers.access_error/D: and form of 9 cells, whole cone 12 cells
    eco_patch: pin u_config_registers.access_rdata\[0\]/D: or form of 10 cells, whole cone 50 cells
    eco_patch: rectified pins: 17, pins with the whole cone copied: 0
    eco_patch: patch: 88 new nets, 33 existing nets read, 17 register pins moved, 0 routed cells dead

The eight cells of the address decode are shared, so each of the 16 data bits costs one ``and2`` and one
``or2``. The other 56 of the 88 cells are the 16 ``result_count`` flops and their incrementer. Since
nothing is removed, the frozen exceptions of ``signoff/rawang_rpc_eco.toml`` are now the 16 new flops
alone.

Results
-------

``make eco`` and ``make eco-checks`` passed (5 of 5, the equivalence checker's verdict EQUIVALENT with
scan_en held at 0). The layout log reports ``patch: 88 cells added, 0 removed``, ``routing: 167 nets to
route``, ``final: 0 violations, 0 wiring faults`` and ``final: 0 start cells moved, 0 of 91 clock trunk
nets rewired``. Partial sign-off (run ``so_part2``, groups frozen, goals, slack, bench, placement and
clocks) passed all six:

::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 16 changes
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        5 of 5 items passed

===========================  ===============  ========================
figure                       whole-cone copy  rectification (so_part2)
===========================  ===============  ========================
cells in the patch           473              88
routed cells removed         427              0
cells added (sign-off)       536              98
cells moved                  0                0
nets routed in the flow      1,310            167
nets rerouted (sign-off)     1,983            203
setup, func, slow            +0.194           +0.857
hold, func, fast             +0.088           +0.081
hold, shift, fast            +0.057           +0.047
port skew                    0.177            0.176
===========================  ===============  ========================

The worst setup path is now ``rs_tready`` into ``result_count[15]`` through the incrementer (+0.857 ns),
and the copied mux and its 2.1 ns slew are gone. The worst hold path is ``scan_in[4]`` into the scan input
of ``result_count[11]``, which heads chain 4 (+0.047 ns in shift at the fast corner).

Not run
-------

The full sign-off was not run on this layout, so DRC, LVS, routing, antenna, electrical, equivalence,
gate-level simulation, coverage and mutants have no figures for it. The cec proof inside the patch
script has no failing case in ``tests/cases``.
