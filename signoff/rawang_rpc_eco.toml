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
# kept items. The exceptions are the sixteen RESULTS flops, which keep their register names and join leaves of
# the clock tree, and the routed cells that the patch leaves unread and removes (the remove lines of
# build/rawang_rpc_eco/patch.txt).
[frozen]
start = "build/rawang_rpc/finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO 1 adds the RESULTS register and its read path, and takes out the read logic that it replaces"
except = [
    "u_config_registers.result_count*",
    "fanout9169", "fanout9183", "fanout9233", "rebuffer4620", "rebuffer4625", "rebuffer4626", "rebuffer4637",
    "rebuffer4658", "rebuffer4671", "rebuffer4677", "rebuffer4678", "rebuffer4679", "rebuffer5010", "rebuffer5020",
    "rebuffer5997", "rebuffer6103", "rebuffer6764", "rebuffer6765", "rebuffer6787", "rebuffer7328", "_41141_",
    "_41148_", "_41155_", "_41158_", "_41161_", "_41162_", "_41168_", "_41172_", "_41183_", "_41196_", "_41201_",
    "_41202_", "_41218_", "_41220_", "_41222_", "_41223_", "_41224_", "_41229_", "_41230_", "_41258_", "_41271_",
    "_41272_", "_41286_", "_41293_", "_41294_", "_41295_", "_41296_", "_41297_", "_41298_", "_41325_", "_41326_",
    "_41330_", "_41331_", "_41332_", "_41333_", "_41334_", "_41335_", "_41336_", "_41337_", "_41338_", "_41339_",
    "_41340_", "_41341_", "_41342_", "_41343_", "_41344_", "_41345_", "_41346_", "_41350_", "_41355_", "_41356_",
    "_41380_", "_41381_", "_41382_", "_41393_", "_41395_", "_41396_", "_41400_", "_41405_", "_41411_", "_41414_",
    "_41415_", "_41423_", "_41428_", "_41432_", "_41440_", "_41441_", "_41446_", "_41454_", "_41458_", "_41459_",
    "_41460_", "_41461_", "_41467_", "_41482_", "_41509_", "_41513_", "_41515_", "_41516_", "_41517_", "_41518_",
    "_41519_", "_41520_", "_41527_", "_41528_", "_41529_", "_41530_", "_41532_", "_41535_", "_41536_", "_41537_",
    "_41538_", "_41541_", "_41543_", "_41544_", "_41545_", "_41546_", "_41547_", "_41549_", "_41551_", "_41553_",
    "_41554_", "_41555_", "_41556_", "_41562_", "_41567_", "_41570_", "_41571_", "_41572_", "_41573_", "_41577_",
    "_41578_", "_41580_", "_41581_", "_41582_", "_41586_", "_41591_", "_41592_", "_41593_", "_41594_", "_41596_",
    "_41597_", "_41599_", "_41600_", "_41601_", "_41603_", "_41604_", "_41605_", "_41606_", "_41607_", "_41609_",
    "_41610_", "_41611_", "_41612_", "_41613_", "_41614_", "_41615_", "_41616_", "_41619_", "_41620_", "_41624_",
    "_41634_", "_41636_", "_41637_", "_41639_", "_41641_", "_41643_", "_41644_", "_41646_", "_41647_", "_41648_",
    "_41649_", "_41650_", "_41651_", "_41652_", "_41653_", "_41654_", "_41655_", "_41656_", "_41657_", "_41661_",
    "_41664_", "_41667_", "_41669_", "_41670_", "_41671_", "_41672_", "_41673_", "_41674_", "_41675_", "_41676_",
    "_41677_", "_41678_", "_41679_", "_41680_", "_41689_", "_41690_", "_41691_", "_41692_", "_41693_", "_41694_",
    "_41695_", "_41696_", "_41700_", "_41701_", "_41702_", "_41707_", "_41708_", "_41709_", "_41710_", "_41711_",
    "_41712_", "_41713_", "_41714_", "_41715_", "_41716_", "_41717_", "_41718_", "_41722_", "_41723_", "_41724_",
    "_41725_", "_41726_", "_41727_", "_41728_", "_41729_", "_41730_", "_41733_", "_41737_", "_41738_", "_41743_",
    "_41744_", "_41745_", "_41746_", "_41748_", "_41749_", "_41750_", "_41751_", "_41752_", "_41753_", "_41754_",
    "_41755_", "_41756_", "_41757_", "_41758_", "_41759_", "_41760_", "_41761_", "_41762_", "_41763_", "_41766_",
    "_41767_", "_41768_", "_41769_", "_41773_", "_41774_", "_41779_", "_41780_", "_41781_", "_41782_", "_41784_",
    "_41785_", "_41786_", "_41787_", "_41788_", "_41789_", "_41790_", "_41791_", "_41792_", "_41793_", "_41794_",
    "_41795_", "_41796_", "_41797_", "_41798_", "_41799_", "_41803_", "_41804_", "_41805_", "_41809_", "_41814_",
    "_41815_", "_41816_", "_41817_", "_41819_", "_41820_", "_41821_", "_41822_", "_41823_", "_41824_", "_41825_",
    "_41826_", "_41827_", "_41828_", "_41829_", "_41830_", "_41831_", "_41832_", "_41833_", "_41834_", "_41835_",
    "_41838_", "_41839_", "_41840_", "_41841_", "_41846_", "_41847_", "_41851_", "_41852_", "_41853_", "_41854_",
    "_41856_", "_41857_", "_41858_", "_41859_", "_41860_", "_41861_", "_41862_", "_41863_", "_41864_", "_41865_",
    "_41866_", "_41867_", "_41868_", "_41869_", "_41870_", "_41871_", "_41874_", "_41876_", "_41877_", "_41881_",
    "_41886_", "_41887_", "_41888_", "_41889_", "_41891_", "_41892_", "_41893_", "_41894_", "_41895_", "_41896_",
    "_41897_", "_41898_", "_41899_", "_41900_", "_41901_", "_41902_", "_41903_", "_41904_", "_41905_", "_41909_",
    "_41910_", "_41911_", "_41912_", "_41915_", "_41916_", "_41921_", "_41922_", "_41923_", "_41924_", "_41926_",
    "_41929_", "_41930_", "_41931_", "_41932_", "_41933_", "_41934_", "_41935_", "_41936_", "_41937_", "_41938_",
    "_41939_", "_41940_", "_41941_", "_41942_", "_41943_", "_41945_", "_41946_", "_41951_", "_41952_", "_41953_",
    "_41954_", "_41955_", "_41956_", "_41957_", "_41958_", "_41959_", "_41960_", "_41961_", "_41962_", "_41966_",
    "_41967_", "_41968_", "_41969_", "_41970_", "_41971_", "_41972_", "_41973_", "_41976_", "_41977_", "_41978_",
    "_41983_", "_41984_", "_41985_", "_41986_", "_41987_", "_41988_", "_41989_", "_41990_", "_41991_", "_41992_",
    "_41993_", "_41994_", "_41998_", "_41999_", "_42000_", "_42001_", "_42002_", "_42003_", "_42004_", "_42005_",
    "_42008_", "_42009_", "_42010_", "_42011_", "_79413_", "_79414_",
]

# Targets of the ECO, set from the patch before the first run: 473 cells of the patch and about 100 buffers
# and delay cells of repair, no start cell moved, and about 1,350 nets routed again (those whose pins change).
[[goal]]
figure = "cells_added"
max = 650

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500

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
