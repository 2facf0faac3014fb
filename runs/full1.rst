Full sign-off, first pass (full1)
=================================

The first full pass took the two-lane RTL from synthesis to GDS with ``make gds``
(3 minutes 23 seconds on four router threads) and ran ``signoff run
signoff/rawang_rpc.toml --out build/so/full1`` on it. The layout was built from the RTL,
constraints and flow of commit ``8ec0ea1``, and the bench was the one later committed
as ``26be15f``. The run took 54 minutes, 51 of them in DRC with the kit's extra rules.

Result
------

::

    PASS  drc          3 of 3 items passed, 3074 s
    PASS  lvs          11 of 11 items passed, 1137 s
    PASS  slack        42 of 42 items passed, 298 s
    PASS  electrical   19 of 19 items passed, 292 s
    PASS  gatesim      20 of 20 items passed, 544 s
    PASS  rtl          7 of 7 items passed, 865 s
    PASS  ir           2 of 2 items passed, 822 s
    FAIL  structure    6 of 7 items passed, 104 s
            fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": cfg_araddr[0], cfg_araddr[1], cfg_awaddr[0], cfg_awaddr[1], cfg_wdata[30] and 1 more
    FAIL  mutants      1 of 2 items passed, 426 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL rawang_rpc (not signed off): 27 passed; failed: mutants, structure, record

=====================================  ===========================
figure                                 value
=====================================  ===========================
setup slack, func, slow                +0.680 ns
setup slack, func, typical / fast      +2.628 / +3.380 ns
setup slack, shift, slow               +18.875 ns
hold slack, func and shift, fast       +0.088 ns
hold slack, func, slow                 +0.307 ns
clock skew / port skew                 0.223 / 0.134 ns
clock latency (mean) / clock slew      1.701 ns / 60.8 ps
die                                    1826.40 x 1220.94 um (2.230 mm2)
core                                   1811.04 x 1205.82 um
cells at synthesis / placed            45,100 / 50,878
standard-cell area placed              762,505 um2
utilization, cells and macros          68.7% of the core
DRC markers / router markers           0 / 0
power, workload, typical corner        33.08 mW (7.40 mW in macros)
static drop                            0.37% (4.5 mV)
lines / branches covered               99.5% / 99.2%
lane cycles a point                    311.94 (155.97 x 2)
=====================================  ===========================

The drop in this run was taken with sign-off's default feed over the whole length of
every TopMetal1 strap. A separate run (``--only power,ir``, ir1) with the feed points
of the integration notes, one every 150 um on each strap, read 0.376% (4.5 mV).

Diagnosis and fixes
-------------------

Structure. The six inputs are the byte-address bits of the AXI4-Lite address channels,
which the registers ignore because every register is a word, and data bits 31:30,
which no register field uses. They are listed under ``[[allow]]`` with that reason.

Mutants. The bench of this run was an earlier state than the one committed. Its
survivors were negative sample saturation hidden by the map, an early-TLAST stream
followed at once by a good one, an AXI4-Lite reset while a response was held, and a
few that no port shows (a queue pointer of the map that never holds two entries, a
latitude capture of context 3 that no other division overtakes). The committed bench
adds the first three cases and catches 28 of 30 and 18 of 20 in control logic.

Record. No ``runs/signoff.csv`` existed yet; the next full run writes it with
``--record``.

Not judged here: the scan chains (sign-off does not trace them; ``make
scan-sim-final`` does), the manufacturability rules (``make check-rules``) and the
lookup latency (``make unit``).
