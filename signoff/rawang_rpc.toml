# Rawang-RPC as built: modes, macros, results and the scan that layout adds
include = ["signoff/rawang_rpc.limits.toml", "signoff/feed_points.toml"]
design = "design.json"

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
synth = "build/rawang_rpc/synth/rawang_rpc.v"
def = "build/rawang_rpc/finish.def"
gds = "build/rawang_rpc/final.gds"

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

# hand-off views kept in the repository, each equal to the one that make handoff rebuilds
[[rebuilt]]
committed = "handoff/rawang_rpc.lef"
built = "build/rawang_rpc/handoff/rawang_rpc.lef"

[[rebuilt]]
committed = "handoff/rawang_rpc_*.lib"
built = "build/rawang_rpc/handoff/rawang_rpc_*.lib"

[[rebuilt]]
committed = "handoff/rawang_rpc_*.sdc"
built = "build/rawang_rpc/handoff/rawang_rpc_*.sdc"

[[rebuilt]]
committed = "handoff/rawang_rpc_scan.txt"
built = "build/rawang_rpc/handoff/rawang_rpc_scan.txt"
