# Rawang-RPC after ECO 1 (the RESULTS register), on the released routed database
include = ["signoff/rawang_rpc.limits.toml", "signoff/feed_points.toml"]
design = "build/rawang_rpc_eco/design.json"

# cfg_clk is clk divided by two outside the block, with a fixed phase to it
related_clocks = [["clk", "cfg_clk"]]

[[mode]]
name = "func"
sdc = ["build/rawang_rpc_eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/rawang_rpc_eco/src/constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[files]
synth = "build/rawang_rpc_eco/synth/rawang_rpc.v"
def = "build/rawang_rpc_eco/eco.def"
gds = "build/rawang_rpc_eco/eco.gds"

# The release's routed database is the start. Cells that flow/eco.tcl adds (named eco1_*) are no change to the
# kept items. The patch rectifies the changed read pins in front of the old read mux and removes no routed cell,
# so the only exceptions are the sixteen RESULTS flops, which keep their register names and join leaves of the
# clock tree.
[frozen]
start = "build/rawang_rpc/finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO 1 adds the RESULTS register, and its read path beside the existing read logic"
except = ["u_config_registers.result_count*"]

# Targets of the ECO, from the released patch (eco1): 88 patch cells and 10 repair buffers added, no start
# cell moved, 203 nets routed again. The rebuild repeats these exactly at the pinned thread count, so the
# margin only has to cover a new router version: a quarter over each figure, which takes twice the repair
# buffers and their nets, while the first whole-cone patch (1,983 nets rerouted) or a patch twice the
# size fails.
[[goal]]
figure = "cells_added"
max = 125

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 255

# hand-off views of the ECO, kept under handoff/eco1 by make eco-handoff-update
[[rebuilt]]
committed = "handoff/eco1/rawang_rpc.lef"
built = "build/rawang_rpc_eco/views_build/rawang_rpc/handoff/rawang_rpc.lef"

[[rebuilt]]
committed = "handoff/eco1/rawang_rpc_*.lib"
built = "build/rawang_rpc_eco/views_build/rawang_rpc/handoff/rawang_rpc_*.lib"

[[rebuilt]]
committed = "handoff/eco1/rawang_rpc_*.sdc"
built = "build/rawang_rpc_eco/views_build/rawang_rpc/handoff/rawang_rpc_*.sdc"

[[rebuilt]]
committed = "handoff/eco1/rawang_rpc_scan.txt"
built = "build/rawang_rpc_eco/views_build/rawang_rpc/handoff/rawang_rpc_scan.txt"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after the first global placement; the ECO's flops join the chains in the same way"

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
