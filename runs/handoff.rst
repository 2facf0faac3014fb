Hand-off views of run full3
===========================

``make handoff HANDOFF_RUN=full3`` built every view from the layout of commit
``d19b304`` in a clean clone, and ``make handoff-update`` copied the text views and
``MANIFEST`` into ``handoff/``. Building them twice from the same database gave the
same bytes, and the layout itself was the same DEF, byte for byte, in the working
build and in the clean clone. The checks below ran on that layout.

Model check
-----------

``make check-model`` timed each Liberty view in a small top with the functional
constraints and compared 544 port figures (latest and earliest input arrival that
meets setup and hold, latest and earliest output arrival) with the block's own
timing at the same corner. Twenty figures bounded by a path delay (``rst_n``,
``cfg_rst_n``, ``scan_in``, ``scan_out``) are listed but not compared.

======  ===========================  ===========================
corner  largest difference (ns)      at
======  ===========================  ===========================
slow    -0.0177                      ``pt_tdata[39]`` setup, clk
typ     -0.0102                      ``pt_tdata[39]`` setup, clk
fast    -0.0066                      ``cfg_wvalid`` setup, cfg_clk
======  ===========================  ===========================

The slow view comes within 2.3 ps of the 20 ps bar, so a later layout may need the
bar's cause looked at before it fails. The case in which the fast view is checked
as the slow one (``make check-model-case``) failed on all 544 figures, worst
-1.51 ns, as it must.

LEF, scan description and constraints
-------------------------------------

::

    check_lef: Metal4 951 reserved tracks, 3507 free stretches over 774819.46 um
    check_lef: Metal5 727 reserved tracks, 727 free stretches over 1327792.80 um
    check_lef: ok   free stretches of reserved tracks that are obstructed: 0
    check_lef: all 12 checks passed
    check_scan_description: PASS, 8 chains of 5444 flops traced in the netlist, ends and 82 listed cells as described
    check_handoff_sdc: PASS, build/rawang_rpc/integration/rawang_rpc_func.sdc resolves to the 925 constraint lines of constraints/func.sdc
    check_handoff_sdc: PASS, build/rawang_rpc/integration/rawang_rpc_shift.sdc resolves to the 924 constraint lines of constraints/shift.sdc

Each check has a failing case (``make check-lef-case``, ``check-scan-description-case``,
``handoff-sdc-case``), and each is registered as a release fault in the sign-off
configuration.

Not run: no chip-level router or timer has read these views.

The views of release 1.1 replace these: they carry the bounds of the resets and scan
ports, add shift views, and the model check compares every figure (see the record of
the timing views).
