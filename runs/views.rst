Timing views with bounds and shift mode
=======================================

This record covers the views of release 1.1, built from the routed database of run
``full3`` (layout of commit ``d19b304``, not rebuilt). Until now the functional views
left ``rst_n``, ``cfg_rst_n``, ``scan_in`` and ``scan_out`` to the chip, the model check
listed their 20 figures without comparing them, and no shift-mode view existed. The
slow view also read 17.7 ps away from the block at ``pt_tdata[39]`` setup.

The 17.7 ps at pt_tdata[39]
---------------------------

We took the setup path from ``pt_tdata[39]`` in the block and the same figure in the
model's small top at the slow corner, and compared them arc by arc.

===========================================  ==============  ==============
quantity                                     block           model
===========================================  ==============  ==============
pin capacitance seen by the driver           13.6 fF (net)   13.64 fF
input slew at the pin (rise)                 0.0473 ns       0.0484 ns
clock pin capacitance at ``clk``             19.7 fF (net)   19.69 fF
clock slew at ``clk`` (rise)                 0.0554 ns       0.0572 ns
driving cell delay (``sg13g2_buf_4``, rise)  0.0181 ns       0.0182 ns
setup figure as the old check read it        8.3497 ns       8.3320 ns
setup figure at the block's pin              8.3497 ns       8.3502 ns
===========================================  ==============  ==============

The view was right. The slews differ by 1 to 2 ps because the block's driver sees an
RC net and the model's a lumped load, and the setup table, interpolated at the
model's slews, gives -0.2435 ns, which moves the figure by 0.5 ps. Derates are applied
once on both sides. The difference came from where the check read the arrival. The
check takes a figure as the arrival at the port plus the slack. The router's timer
gives the port's path point its arrival after the driving cell (4.9515 ns, with the
input delay at 4.9334 ns), while OpenSTA gives the same point the arrival before the
driver (3.3263 ns) and puts the driver's 18.2 ps on the model's pin. So the model's
figure lacked one driver delay, and the port with the largest pin capacitance showed
the largest difference. The typical view's 10.2 ps at the same port and the fast
view's 6.6 ps at ``cfg_wvalid`` hold had the same cause.

The fix is in the check, not in the view. An input's arrival is now read at the
block's own pin (the port in the block, the model's pin of that name in the top), and
``pt_tdata[39]`` setup now differs by +0.5 ps.

Bounded ports
-------------

Both resets carry a 4.0 ns bound to their synchronizers and the scan ports a 16 ns
bound, each with ``-ignore_clock_latency``. Read with the same constraints at the
top, the old views missed every bound by about the clock insertion delay, as
expected. The setup arc of ``rst_n`` was -0.775 ns where the block's path needs
+0.576 ns (0.368 ns of wire and buffers plus 0.208 ns of recovery). The writer had
subtracted the capture clock's insertion from the arc, which the bound does not let
the chip add back. An output arc such as ``clk`` to ``scan_out[7]`` carried the launch
insertion, which the bound leaves out. The old views were optimistic on the inputs and
pessimistic on the outputs, by these amounts:

======  ======================  ==========================
corner  bounded figures (ns)    largest
======  ======================  ==========================
slow    +1.322 to +1.577        ``scan_out[7]`` late
typ     +0.815 to +0.972        ``scan_out[7]`` late
fast    +0.525 to +0.625        ``scan_out[7]`` late
======  ======================  ==========================

Each view is now written in two sessions of the same corner. The first, with
propagated clocks, writes the view. The second finds the bounded ports, makes the
clocks ideal without latency and writes each bounded port's arcs, which then replace
those of the first view (``scripts/merge_view.tcl``). A first try with plain ideal
clocks left the bounded input figures 9 to 24 ps stricter than the block
(``scan_in[7]`` -24.3 ps), because an ideal clock gives every register a slew of zero,
and both setup and clock-to-output depend on it (``scan_out[2]``'s launch flop gives
0.292 ns from a zero slew and 0.339 ns from the tree's 0.080 ns). An assigned
transition on the clock pins did not move an ideal clock's slew, so each bounded port
is written on its own with the clock transition that the tree gives the registers of
its worst paths. That takes 18 views of about a second each per corner, and every
bounded figure now agrees within 2.0 ps.

The output figures needed a change in the check as well. OpenSTA's path points to
``scan_out[5]`` keep the arrival of ``cfg_clk`` at the model's pin (its 0.3 ns source
latency and the driver), which the bound drops, so an output's figure is now the path
end's own data arrival in both timers.

A bound from a reset also ends at the ``A1`` pin of its bypass mux (``_42273_`` for
``rst_n``, ``_41047_`` for ``cfg_rst_n``), where ``scan_mode`` at 0 stops the path.
These ends have no check and no clock, no view can hold them, and the check now
names and leaves them out. That accounts for the other two of the 20 figures.

Shift views
-----------

The shift views at the slow and fast corners are written from
``constraints/shift.sdc`` with the case analysis on ``scan_en`` removed, generated as
``rawang_rpc_shift_view.sdc`` by ``scripts/view_sdc.tcl`` and handed off in its
boundary form. ``check-handoff-sdc`` finds 923 constraint lines in both forms. They
read the corner's functional SPEF. With ``scan_en`` free, every port has an arc,
``scan_mode`` excepted.

The shift views show one thing that sign-off cannot, since it holds ``scan_en`` at 1.
At the fast corner ``scan_en`` reaches the ``SCE`` pins of the ``cfg_clk`` flops
about 0.35 ns too early for hold when it changes at the shift budget's earliest time,
the mean ``clk`` arrival (0.577 ns), because the 0.3 ns source latency of ``cfg_clk``
and the 0.35 ns hold uncertainty between the clocks both count against it. The view's hold figure says that ``scan_en`` must
change no earlier than 0.933 ns after the ``clk`` edge at the block's pin (1.260 ns at
the slow corner). The integration notes state this for the chip's scan timing.

Results
-------

``make check-model`` now compares every figure of each view, bounded ones included,
and fails on a figure of one side only and on a pin with neither an arc nor a bound,
apart from the mode pins held by case analysis (``scan_en`` and ``scan_mode`` in func,
``scan_mode`` in shift) and the six unread inputs. A first run failed on those six
inputs before they were listed, so that rule has been seen to fail.

==========  =======  =========================  ===========  =====================================
view        mode     before (ns), at            figures      after (ns), at
==========  =======  =========================  ===========  =====================================
slow        func     -0.0177 ``pt_tdata[39]``   544 (+20)    +0.0021 ``rs_tdata[24]`` late
typ         func     -0.0102 ``pt_tdata[39]``   544 (+20)    +0.0013 ``rs_tdata[12]`` late
fast        func     -0.0066 ``cfg_wvalid``     544 (+20)    -0.0011 ``cfg_araddr[3]`` setup
shift_slow  shift    no view                    584          -0.0044 ``scan_en`` setup, cfg_clk
shift_fast  shift    no view                    584          -0.0026 ``scan_en`` setup, cfg_clk
==========  =======  =========================  ===========  =====================================

Before, the 20 bounded figures of each functional view were listed and not compared.
Now each functional view compares 562 figures, 18 of them bounded (largest 2.0 ps, at
``scan_in[0]``), and each shift view 584. The check's cases fail as they must:

::

    check_model: FAIL slow: rst_n                setup  clk      block 3.4283 model 3.3283 difference -0.1000 ns
    shifted_reset_arc: the check failed as it must
    check_model: FAIL shift_slow: scan_en              hold   cfg_clk  block 1.2598 model 0.9141 difference -0.3457 ns
    swapped_shift_corner: the check failed as it must
    check_model: slow view (func, slow corner), 562 figures compared (18 bounded by a path delay), largest difference -1.8530 ns (scan_out[0] late clk)
    swapped_corner: the check failed as it must

Built twice into different folders, the slow and the fast shift views came out the
same byte for byte. Each case was also planted through its make target in a copy of the views, and ``make
check-model`` then failed on that view alone, with 2, 578 and 556 failing lines
respectively.

Not run
-------

Sign-off's release run, which plants the faults itself, was not run on these views.
``make handoff`` was not run, since it needs the GDS, so ``handoff/`` still holds the
views of release 1.0. No chip-level timer has read the new views.
