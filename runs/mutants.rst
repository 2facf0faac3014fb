Mutant survivors (so_mut1, so_mut2)
===================================

Sign-off's mutant draw passes its bars, but four mutants have survived every bench
since the first full sign-off. We ran ``signoff run signoff/rawang_rpc.toml --only
mutants --out build/so_mut1`` on commit ``9c32f3c`` to see them again::

    PASS  mutants      2 of 2 items passed, 80 s
        note: survivor 9 (all): rtl/evaluator.sv:96: u_evaluator.drain_set_q inverted
        note: survivor 19 (all): rtl/terrain_lookup.sv:170: u_terrain_lookup.read_valid stuck at 1
        note: survivor 99 (control): rtl/point_context.sv:249: bit 1 of 'map_head + 2'd1' inverted, ...
        note: survivor 100 (control): rtl/point_context.sv:157: u_point_context.g_context[3].div_hit inverted ...

None of the four changes a port of the block, so no bench can catch them. Three are
now proved or shown unreachable, and the fourth is checked against a new rule of the
specification. The RTL, the bench and the draw are unchanged.

Mutant 9, the divider hand-off's set select
-------------------------------------------

A hand-made copy of this mutant fails the bench, and sign-off's copy does not. The two
copies are different mutants. We compared sign-off's mutated netlist
(``mutants/mutated.v`` under the run's folder) with the RTL. Yosys writes the enable of
``drain_set_q`` as a multiplexer on the register's own output, and the mutant inverts
that output net, so the inversion feeds the hold path too::

    assign _0849_ = _1778_ ^ _1005_[9];           // drain_set_q, inverted when mutant 9 is on
    assign _0565_ = _0591_ ? _1798_ : _0849_;     // next state: issue_last ? set_q : held value
    assign _1541_ = _0849_ ? { ... } : { ... };   // set_const[drain_set_q]

Between two loads the register therefore toggles every cycle. The dividers take their
exponents only when they start, and ``division_start`` comes exactly four cycles after
``issue_last`` loads the register. After an even number of toggles the inverted output
equals the right set, so the quotients do not change. The runs, seeds
(``+verilator+seed+1 +verilator+rand+reset+1``) and design.json of the draw are the same
as ours, and they play no part.

We rebuilt the bench on four copies of ``evaluator.sv`` with the same seeds:

==========================================================  ===================
copy                                                        runs failed of 10
==========================================================  ===================
set select inverted where it is used                        10
set select stuck at set 0                                   4
set select stuck at set 1                                   9
register output inverted, hold path included (the draw's)   0
==========================================================  ===================

We could not reproduce the earlier figure of five failing runs, because that copy was
not kept. Sign-off's own proof of the mutant stopped at its frame limit
(``No output failed in 7 frames``). Our proof (``drain_set`` in
``tests/unit/evaluator_proofs.sby``) shows from reset, under any inputs of the
evaluator, that the inverted register equals ``drain_set_q`` whenever the dividers
start. It passes in about 20 s, so mutant 9 is equivalent. The proof fails on a copy
whose dividers start one cycle earlier (``tests/cases/evaluator_proofs_faults.sh``).

Mutant 19, a tile-macro read enable stuck on
--------------------------------------------

With ``read_valid`` stuck at 1, the four macros of the last slot read are read in
every cycle. A lookup takes its posts from the read of its own cycle, which the later
reads overwrite only after the capture register has taken it, and a read that meets a
post write on the macro model is a write-through, so the ports show nothing. Sign-off's set-aside rule for reads that no output uses did not
decide it here, since its proof cuts the macros and sees their pins differ in frame 0.

The specification now states, under Memories, Elevation tiles, when a tile macro may
be enabled. We first bound a monitor into the 512x32 macro model from the bench, but
sign-off's design check refuses that (run ``so_bench1``)::

    FAIL  design       13 of 14 items passed, 1 s
        fail bench/inside: 1 places where the bench reaches inside the design: tb/rawang_tb.sv:34 bind ...

So the check lives in ``tests/unit/bench_probes.sv``, which ``tests/unit/run.sh``
binds into a separate build of the bench on the RTL and runs with every plusarg of
design.json. In every cycle it requires 0 or 4 macros read, 2 macros written exactly two
cycles after each post beat and 0 otherwise, no macro read and written at once, no
enable without an access, and four lookups for each accepted point. On a copy with
``read_valid`` stuck on it fails at once::

    PROBE FAIL at cycle 13: tile macros read with no lookup owed to an accepted point

Mutants 99 and 100, the map queue and context 3's latitude
----------------------------------------------------------

Mutant 99 only shows when a final point arrives while another waits in the map queue.
The map register waits only while the grid queue holds four points, and the grid queue
fills only while the result FIFO is full. That needs 8 + 1 + 4 + 1 = 14 points between
admission and the result port, and the specification's limit is 12. Final points come
at least JOB_CYCLES apart, and the grid map takes 16 cycles a point.

Mutant 100 only shows when another pair of quotients lands between context 3's
division and its height, which follows 12 cycles later. Quotients come at least
JOB_CYCLES (40) apart.

The proof ``division_spacing`` (same file) shows from reset, under any inputs of the
evaluator, that ``div_valid`` never rises within JOB_CYCLES of the previous pair. It
fails on a copy whose jobs are a term short. A proof of the map-queue
condition over the whole RTL did not finish in 20 minutes, so that condition rests on
the count above and on the probes. In every bench run the probes require that the map
queue is empty whenever a final point arrives and that ``div_lat`` still equals the
context's captured latitude when its height returns. The backpressure run reaches the
fullest state the limit allows::

    +test=backpressure: 560 lookups, 2048 post writes, 560 heights, 140 final points, at most 12 in flight,
        3 in the grid queue and 1 in the map queue, FIFO full 6118 cycles

Both probes fail on faulty copies (a two-entry result FIFO, and a 45-stage lookup
pipeline). We list both mutants as equivalent under the specification's rules.

Results
-------

``signoff run signoff/rawang_rpc.toml --only design,bench,coverage,mutants --out
build/so_mut2`` on commit ``f13ef98``::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        14 of 14 items passed, 14 s
    PASS  coverage     3 of 3 items passed, 14 s
    PASS  mutants      2 of 2 items passed, 81 s

and in its ``report.json``::

    all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Coverage is 839 of 839 lines and 387 of 387 branches. The same four survive, each for
the reason below.

========  =======================  ====================================================
mutant    so_mut1                  so_mut2 and our checks
========  =======================  ====================================================
9         survived, no reason      survived; equivalent, proof ``drain_set``
19        survived, no reason      survived; extra reads only, caught by the tile
                                   probes of ``make unit``
99        survived, no reason      survived; unreachable under the in-flight limit,
                                   map-queue probe over all runs
100       survived, no reason      survived; unreachable, proof ``division_spacing``
                                   and latitude probe over all runs
========  =======================  ====================================================

``sh tests/unit/run.sh cases`` passed: unit tests, probes over the ten runs, both
proofs, and all five faulty copies failing as they must (about 3 minutes).

Not checked: the probes run on the RTL only, not on netlists. The claim that
``div_lat`` changes only when ``div_valid`` rises is read from ``ratio_divider.sv``
(quotient and done load under the same condition), not proved. Sign-off's gatesim was
not run, because the bench files are unchanged.
