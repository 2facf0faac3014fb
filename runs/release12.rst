Release 1.2 (eco1, rel3)
========================

Release 1.2 is ECO 1, the RESULTS register, on the routed database of release 1.1
(:doc:`eco1`). This record holds its sign-off runs.

Clean rebuild
-------------

``make signoff HANDOFF_RUN=full5`` ran in a clean checkout of commit ``9420aaa`` with an
empty build folder. It rebuilt release 1.1 and the ECO and ran both sign-offs and the
own checks of each::

    SIGNOFF PASS rawang_rpc: 31 passed; not applicable: frozen, levels, faults
    own checks: 18 passed, 0 failed
    ECO checks: 7 passed, 0 failed
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rawang_rpc_eco: run once with --record, and commit it
    SIGNOFF FAIL rawang_rpc_eco (not signed off): 31 passed; failed: record; not applicable: levels, faults

Every check of the ECO's configuration passed but the record, which the repository did
not yet hold. The release's layout was the same as 1.1's, byte for byte (GDS sum
``81664b5d...``), and the ECO's DEF and GDS were the same as those of the working
build (GDS sum ``ec7cff35...``).

Record and release runs
-----------------------

``signoff run signoff/rawang_rpc_eco.toml --record`` (run ``eco1``) on that build wrote
the ECO's rows of ``runs/signoff.csv``::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  frozen       7 of 7 items passed, 275 s
    PASS  slack        42 of 42 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 1215 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS rawang_rpc_eco: 31 passed; not applicable: levels, faults, record

On commit ``84f5250``, which adds that record to ``04ca72f`` (whose probe in the patched
unit tests catches mutant 110; ``make eco`` then rebuilt the copy, kept the layout and
passed its 7 checks again),
``signoff run signoff/rawang_rpc_eco.toml --release`` (run ``rel3``) passed::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 182 s
    PASS  drc          3 of 3 items passed, 421 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rawang_rpc_eco: 32 passed; not applicable: levels, faults

The ECO's configuration plants no faults of its own; the release's eleven were planted
and caught in rel2 (:doc:`release11`), and the ECO's checks use the same scripts.

Figures of eco1
---------------

=========================  ====================  ==================
figure                     release 1.1 (full4)   ECO 1 (eco1)
=========================  ====================  ==================
cells added, moved         n/a                   98, 0
nets rerouted              n/a                   203
setup, func, slow          +0.941 ns             +0.858 ns
hold, func, fast           +0.085 ns             +0.081 ns
setup, shift, slow         +18.692 ns            +18.625 ns
hold, shift, fast          +0.079 ns             +0.050 ns
port skew, func, slow      0.081 ns              0.128 ns
registers                  5,444                 5,460
placed cells               50,965                51,063
IR drop, worse rail        0.487%                0.487%
power (workload, typical)  33.57 mW              33.71 mW
mutants caught (all)       93.3%                 93.3%
mutants caught (control)   90.0%                 85.0%
DRC markers                0                     0
=========================  ====================  ==================

The control mutants of the ECO's draw leave 99, 100 and 110 alive, and the whole draw
10 (``drain_set_q``) and 19 as well; :doc:`mutants` covers the first four and
:doc:`eco1` the last.
