Release run (rel1)
==================

``signoff run signoff/rawang_rpc.toml --release`` ran in the clean clone on commit
``c3dc38f``: the layout of full3 (commit ``d19b304``), the hand-off views under
``handoff/`` and the figures that full3 recorded in ``runs/signoff.csv``. No pending
list exists, so nothing was open. It took about 10 minutes::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  slack        42 of 42 items passed, 103 s
    PASS  lvs          11 of 11 items passed, 440 s
    PASS  drc          3 of 3 items passed, 447 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       8 of 8 items passed, 48 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rawang_rpc: 32 passed; not applicable: frozen, levels

Each of the eight faults was planted in a copy of the project and its build, and the
own check it names failed on it::

    cut_scan_link                 the command exited with 2 and printed 'never returned the marker'
    lost_reset                    the command exited with 2 and printed 'reset_xcheck: FAIL'
    narrow_keepout                the command exited with 2 and printed 'FAIL setting keepout_width_fraction'
    changed_port_budget           the command exited with 2 and printed 'only in the boundary form'
    supply_pad_on_reserved_track  the command exited with 2 and printed 'FAIL block metal on or within spacing of reserved tracks'
    fast_view_as_slow             the command exited with 2 and printed 'check_model: FAIL'
    broken_lef                    the command exited with 2 and printed 'FAIL signal pins without an antenna figure'
    swapped_scan_outputs          the command exited with 2 and printed 'differences between'

The run's notes still list the four surviving mutants (9, 19, 99 and 100), which
:doc:`mutants` explains. They also say that the router's checker skips some enclosure
rules of the LEF, which the kit's DRC deck covers and passed, and that nets with a
non-default rule were held to the LEF's spacing. The clock trunk's double spacing is
therefore held by the router's rule alone: ``make check-rules`` checks that every
trunk net carries the rule and lies on Metal4 and Metal5, but does not measure the
spacing.

DRC took 447 s here against 1,239 s in full3, where the CI run and the own checks
shared the machine. Release 1.0 is commit ``0b0149a``, which adds only documentation
and this record to ``c3dc38f``.
