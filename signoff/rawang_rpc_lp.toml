# Rawang-RPC low-power version (release 1.5): release 1.2's function at 120 MHz in at most 28.0 mW, the patched
# sources of ECO 1 with the version's define, laid out on the outline of release 1.1, whose feed points it shares
include = ["signoff/rawang_rpc_lp.limits.toml", "signoff/feed_points.toml"]
design = "build/rawang_rpc_lp/design.json"

# cfg_clk is clk divided by two outside the block, with a fixed phase to it
related_clocks = [["clk", "cfg_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[files]
synth = "build/rawang_rpc_lp/synth/rawang_rpc.v"
def = "build/rawang_rpc_lp/finish.def"
gds = "build/rawang_rpc_lp/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after the first global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each released through a two-stage reset_sync in the domain that it clears"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so in shift the tester drives every clear straight from the pins"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk to cfg_clk; it is transparent while clk is low, so the cfg_clk flop after it takes the bit of the previous shift"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "registers are word-aligned, so address bits 1:0 are ignored, and no register field uses write-data bits 31:30"

# hand-off views kept under handoff/lp, each equal to the one that make VARIANT=lp handoff rebuilds
[[rebuilt]]
committed = "handoff/lp/rawang_rpc.lef"
built = "build/rawang_rpc_lp/handoff/rawang_rpc.lef"

[[rebuilt]]
committed = "handoff/lp/rawang_rpc_*.lib"
built = "build/rawang_rpc_lp/handoff/rawang_rpc_*.lib"

[[rebuilt]]
committed = "handoff/lp/rawang_rpc_*.sdc"
built = "build/rawang_rpc_lp/handoff/rawang_rpc_*.sdc"

[[rebuilt]]
committed = "handoff/lp/rawang_rpc_scan.txt"
built = "build/rawang_rpc_lp/handoff/rawang_rpc_scan.txt"

# the project's own checks, each seen to fail on a bad input planted in a copy of the project
[[fault]]
name = "narrow_keepout"
patch = "tests/faults/narrow_keepout.patch"
command = "make VARIANT=lp -o build/rawang_rpc_lp/place.odb check"
says = "FAIL setting keepout_width_fraction"
needs = ["build/rawang_rpc_lp/place.odb", "build/rawang_rpc_lp/place.def", "build/rawang_rpc_lp/synth/rawang_rpc.v"]
release = true

[[fault]]
name = "lost_reset"
patch = "tests/faults/lost_reset.patch"
command = "make VARIANT=lp reset-xcheck"
says = "reset_xcheck: FAIL"
release = true

[[fault]]
name = "supply_pad_on_reserved_track"
build = "make VARIANT=lp -o build/rawang_rpc_lp/finish.odb plant-supply-landing"
command = "make VARIANT=lp -o build/rawang_rpc_lp/finish.odb check-rules"
says = "FAIL block metal on or within spacing of reserved tracks"
needs = ["build/rawang_rpc_lp/finish.odb"]
release = true

[[fault]]
name = "trunk_at_single_spacing"
build = "make VARIANT=lp -o build/rawang_rpc_lp/finish.odb plant-trunk-spacing"
command = "make VARIANT=lp -o build/rawang_rpc_lp/finish.odb check-rules"
says = "FAIL metal beside clock trunk wiring"
needs = ["build/rawang_rpc_lp/finish.odb"]
release = true

[[fault]]
name = "broken_lef"
build = "make VARIANT=lp -o build/rawang_rpc_lp/finish.odb plant-broken-lef"
command = "make VARIANT=lp -o build/rawang_rpc_lp/finish.odb check-lef"
says = "FAIL signal pins without an antenna figure"
needs = ["build/rawang_rpc_lp/finish.odb", "build/rawang_rpc_lp/lef/rawang_rpc.lef"]
release = true

[[fault]]
name = "fast_view_as_slow"
build = "make VARIANT=lp -o build/rawang_rpc_lp/finish.odb plant-swapped-view"
command = "make VARIANT=lp -o build/rawang_rpc_lp/finish.odb check-model"
says = "check_model: FAIL slow: "
needs = ["build/rawang_rpc_lp/finish.odb", "build/rawang_rpc_lp/views/rawang_rpc_slow.lib", "build/rawang_rpc_lp/views/rawang_rpc_typ.lib",
    "build/rawang_rpc_lp/views/rawang_rpc_fast.lib", "build/rawang_rpc_lp/views/rawang_rpc_shift_slow.lib",
    "build/rawang_rpc_lp/views/rawang_rpc_shift_fast.lib", "build/rawang_rpc_lp/views/rawang_rpc_shift_view.sdc",
    "build/rawang_rpc_lp/views/rawang_rpc_slow.spef", "build/rawang_rpc_lp/views/rawang_rpc_typ.spef",
    "build/rawang_rpc_lp/views/rawang_rpc_fast.spef"]
release = true

[[fault]]
name = "reset_arc_late"
build = "make VARIANT=lp -o build/rawang_rpc_lp/finish.odb plant-shifted-reset-arc"
command = "make VARIANT=lp -o build/rawang_rpc_lp/finish.odb check-model"
says = "check_model: FAIL slow: rst_n"
needs = ["build/rawang_rpc_lp/finish.odb", "build/rawang_rpc_lp/views/rawang_rpc_slow.lib", "build/rawang_rpc_lp/views/rawang_rpc_typ.lib",
    "build/rawang_rpc_lp/views/rawang_rpc_fast.lib", "build/rawang_rpc_lp/views/rawang_rpc_shift_slow.lib",
    "build/rawang_rpc_lp/views/rawang_rpc_shift_fast.lib", "build/rawang_rpc_lp/views/rawang_rpc_shift_view.sdc",
    "build/rawang_rpc_lp/views/rawang_rpc_slow.spef", "build/rawang_rpc_lp/views/rawang_rpc_typ.spef",
    "build/rawang_rpc_lp/views/rawang_rpc_fast.spef"]
release = true

[[fault]]
name = "fast_shift_view_as_slow"
build = "make VARIANT=lp -o build/rawang_rpc_lp/finish.odb plant-swapped-shift-view"
command = "make VARIANT=lp -o build/rawang_rpc_lp/finish.odb check-model"
says = "check_model: FAIL shift_slow: "
needs = ["build/rawang_rpc_lp/finish.odb", "build/rawang_rpc_lp/views/rawang_rpc_slow.lib", "build/rawang_rpc_lp/views/rawang_rpc_typ.lib",
    "build/rawang_rpc_lp/views/rawang_rpc_fast.lib", "build/rawang_rpc_lp/views/rawang_rpc_shift_slow.lib",
    "build/rawang_rpc_lp/views/rawang_rpc_shift_fast.lib", "build/rawang_rpc_lp/views/rawang_rpc_shift_view.sdc",
    "build/rawang_rpc_lp/views/rawang_rpc_slow.spef", "build/rawang_rpc_lp/views/rawang_rpc_typ.spef",
    "build/rawang_rpc_lp/views/rawang_rpc_fast.spef"]
release = true

[[fault]]
name = "swapped_scan_outputs"
build = "make VARIANT=lp -o build/rawang_rpc_lp/finish.odb plant-swapped-scan-outputs"
command = "make VARIANT=lp -o build/rawang_rpc_lp/finish.odb check-scan-description"
says = "differences between"
needs = ["build/rawang_rpc_lp/finish.odb", "build/rawang_rpc_lp/integration/rawang_rpc.v", "build/rawang_rpc_lp/integration/rawang_rpc_scan.txt"]
release = true

[[fault]]
name = "cut_scan_link"
build = "make VARIANT=lp -o build/rawang_rpc_lp/finish.odb plant-cut-scan-link"
command = "make VARIANT=lp -o build/rawang_rpc_lp/finish.odb scan-sim-final"
says = "never returned the marker"
needs = ["build/rawang_rpc_lp/finish.odb", "build/rawang_rpc_lp/finish.v"]
release = true

[[fault]]
name = "changed_port_budget"
build = "make VARIANT=lp -o build/rawang_rpc_lp/finish.odb plant-changed-budget"
command = "make VARIANT=lp -o build/rawang_rpc_lp/finish.odb check-handoff-sdc"
says = "only in the boundary form"
needs = ["build/rawang_rpc_lp/finish.odb", "build/rawang_rpc_lp/integration/rawang_rpc_func.sdc", "build/rawang_rpc_lp/integration/rawang_rpc_shift.sdc",
    "build/rawang_rpc_lp/integration/rawang_rpc_shift_view.sdc", "build/rawang_rpc_lp/views/rawang_rpc_shift_view.sdc"]
release = true
