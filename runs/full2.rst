Full sign-off, second pass (full2)
==================================

The layout of full1 was rebuilt with ``make gds`` from commit ``b9a0efb`` (equal
stage figures) and ``signoff run signoff/rawang_rpc.toml --record --out
build/so/full2`` ran on it, with the unread-input allowance and the feed points of the
integration notes in place. It took about 50 minutes, 45 of them in DRC with the
kit's extra rules, and wrote ``runs/signoff.csv``.

::

    PASS  drc          3 of 3 items passed, 2705 s
    PASS  lvs          11 of 11 items passed, 918 s
    PASS  ir           2 of 2 items passed, 721 s
    PASS  mutants      2 of 2 items passed, 292 s
    PASS  structure    7 of 7 items passed, 69 s
    SIGNOFF PASS rawang_rpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal those of full1 (setup +0.680 ns at the slow corner, hold +0.088 ns
at the fast corner, 0 DRC markers), except the drop, which with the 150 um feed points
reads 0.37% (4.5 mV). The project's own checks (``make own-checks``) passed on the
same build: 7 passed, 0 failed.

After this run the bench gave the two coefficient sets different exponent differences
(commit ``634a9ed``). ``--only lock,design,bench,coverage,mutants,gatesim`` passed on
that commit (func3); mutant 9 still survives there, see the README.
