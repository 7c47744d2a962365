include = "signoff/drava.limits.toml"
design = "design.json"

[files]
synth = "build/eco/synth/drava.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# scan ports in functional mode: the fabric chain keeps the AHB budget, the core chains the neighbour one
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, the core reset and the test controls
[[timing.port]]
name = ["clk", "hclk", "rst_n", "scan_en", "test_mode"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift at 100 MHz: every port has 40% of the period on each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# fed at the encoder's bumps above the block, not over every strap: each rail on a 54 um square array, VSS half a
# pitch off VDD in x and y, and each 16 um pad taken at the nine crossings of its net's M9 and M8 straps beneath it
[power]
sources.VDD = [
    ["M9", 11.82, 11.82], ["M9", 17.82, 11.82], ["M9", 23.82, 11.82],
    ["M9", 11.82, 17.82], ["M9", 17.82, 17.82], ["M9", 23.82, 17.82],
    ["M9", 11.82, 23.82], ["M9", 17.82, 23.82], ["M9", 23.82, 23.82],
    ["M9", 65.82, 11.82], ["M9", 71.82, 11.82], ["M9", 77.82, 11.82],
    ["M9", 65.82, 17.82], ["M9", 71.82, 17.82], ["M9", 77.82, 17.82],
    ["M9", 65.82, 23.82], ["M9", 71.82, 23.82], ["M9", 77.82, 23.82],
    ["M9", 119.82, 11.82], ["M9", 125.82, 11.82], ["M9", 131.82, 11.82],
    ["M9", 119.82, 17.82], ["M9", 125.82, 17.82], ["M9", 131.82, 17.82],
    ["M9", 119.82, 23.82], ["M9", 125.82, 23.82], ["M9", 131.82, 23.82],
    ["M9", 173.82, 11.82], ["M9", 179.82, 11.82], ["M9", 185.82, 11.82],
    ["M9", 173.82, 17.82], ["M9", 179.82, 17.82], ["M9", 185.82, 17.82],
    ["M9", 173.82, 23.82], ["M9", 179.82, 23.82], ["M9", 185.82, 23.82],
    ["M9", 11.82, 65.82], ["M9", 17.82, 65.82], ["M9", 23.82, 65.82],
    ["M9", 11.82, 71.82], ["M9", 17.82, 71.82], ["M9", 23.82, 71.82],
    ["M9", 11.82, 77.82], ["M9", 17.82, 77.82], ["M9", 23.82, 77.82],
    ["M9", 65.82, 65.82], ["M9", 71.82, 65.82], ["M9", 77.82, 65.82],
    ["M9", 65.82, 71.82], ["M9", 71.82, 71.82], ["M9", 77.82, 71.82],
    ["M9", 65.82, 77.82], ["M9", 71.82, 77.82], ["M9", 77.82, 77.82],
    ["M9", 119.82, 65.82], ["M9", 125.82, 65.82], ["M9", 131.82, 65.82],
    ["M9", 119.82, 71.82], ["M9", 125.82, 71.82], ["M9", 131.82, 71.82],
    ["M9", 119.82, 77.82], ["M9", 125.82, 77.82], ["M9", 131.82, 77.82],
    ["M9", 173.82, 65.82], ["M9", 179.82, 65.82], ["M9", 185.82, 65.82],
    ["M9", 173.82, 71.82], ["M9", 179.82, 71.82], ["M9", 185.82, 71.82],
    ["M9", 173.82, 77.82], ["M9", 179.82, 77.82], ["M9", 185.82, 77.82],
    ["M9", 11.82, 119.82], ["M9", 17.82, 119.82], ["M9", 23.82, 119.82],
    ["M9", 11.82, 125.82], ["M9", 17.82, 125.82], ["M9", 23.82, 125.82],
    ["M9", 11.82, 131.82], ["M9", 17.82, 131.82], ["M9", 23.82, 131.82],
    ["M9", 65.82, 119.82], ["M9", 71.82, 119.82], ["M9", 77.82, 119.82],
    ["M9", 65.82, 125.82], ["M9", 71.82, 125.82], ["M9", 77.82, 125.82],
    ["M9", 65.82, 131.82], ["M9", 71.82, 131.82], ["M9", 77.82, 131.82],
    ["M9", 119.82, 119.82], ["M9", 125.82, 119.82], ["M9", 131.82, 119.82],
    ["M9", 119.82, 125.82], ["M9", 125.82, 125.82], ["M9", 131.82, 125.82],
    ["M9", 119.82, 131.82], ["M9", 125.82, 131.82], ["M9", 131.82, 131.82],
    ["M9", 173.82, 119.82], ["M9", 179.82, 119.82], ["M9", 185.82, 119.82],
    ["M9", 173.82, 125.82], ["M9", 179.82, 125.82], ["M9", 185.82, 125.82],
    ["M9", 173.82, 131.82], ["M9", 179.82, 131.82], ["M9", 185.82, 131.82]
]
sources.VSS = [
    ["M9", 38.82, 38.82], ["M9", 44.82, 38.82], ["M9", 50.82, 38.82],
    ["M9", 38.82, 44.82], ["M9", 44.82, 44.82], ["M9", 50.82, 44.82],
    ["M9", 38.82, 50.82], ["M9", 44.82, 50.82], ["M9", 50.82, 50.82],
    ["M9", 92.82, 38.82], ["M9", 98.82, 38.82], ["M9", 104.82, 38.82],
    ["M9", 92.82, 44.82], ["M9", 98.82, 44.82], ["M9", 104.82, 44.82],
    ["M9", 92.82, 50.82], ["M9", 98.82, 50.82], ["M9", 104.82, 50.82],
    ["M9", 146.82, 38.82], ["M9", 152.82, 38.82], ["M9", 158.82, 38.82],
    ["M9", 146.82, 44.82], ["M9", 152.82, 44.82], ["M9", 158.82, 44.82],
    ["M9", 146.82, 50.82], ["M9", 152.82, 50.82], ["M9", 158.82, 50.82],
    ["M9", 200.82, 38.82], ["M9", 206.82, 38.82], ["M9", 212.82, 38.82],
    ["M9", 200.82, 44.82], ["M9", 206.82, 44.82], ["M9", 212.82, 44.82],
    ["M9", 200.82, 50.82], ["M9", 206.82, 50.82], ["M9", 212.82, 50.82],
    ["M9", 38.82, 92.82], ["M9", 44.82, 92.82], ["M9", 50.82, 92.82],
    ["M9", 38.82, 98.82], ["M9", 44.82, 98.82], ["M9", 50.82, 98.82],
    ["M9", 38.82, 104.82], ["M9", 44.82, 104.82], ["M9", 50.82, 104.82],
    ["M9", 92.82, 92.82], ["M9", 98.82, 92.82], ["M9", 104.82, 92.82],
    ["M9", 92.82, 98.82], ["M9", 98.82, 98.82], ["M9", 104.82, 98.82],
    ["M9", 92.82, 104.82], ["M9", 98.82, 104.82], ["M9", 104.82, 104.82],
    ["M9", 146.82, 92.82], ["M9", 152.82, 92.82], ["M9", 158.82, 92.82],
    ["M9", 146.82, 98.82], ["M9", 152.82, 98.82], ["M9", 158.82, 98.82],
    ["M9", 146.82, 104.82], ["M9", 152.82, 104.82], ["M9", 158.82, 104.82],
    ["M9", 200.82, 92.82], ["M9", 206.82, 92.82], ["M9", 212.82, 92.82],
    ["M9", 200.82, 98.82], ["M9", 206.82, 98.82], ["M9", 212.82, 98.82],
    ["M9", 200.82, 104.82], ["M9", 206.82, 104.82], ["M9", 212.82, 104.82],
    ["M9", 38.82, 146.82], ["M9", 44.82, 146.82], ["M9", 50.82, 146.82],
    ["M9", 38.82, 152.82], ["M9", 44.82, 152.82], ["M9", 50.82, 152.82],
    ["M9", 38.82, 158.82], ["M9", 44.82, 158.82], ["M9", 50.82, 158.82],
    ["M9", 92.82, 146.82], ["M9", 98.82, 146.82], ["M9", 104.82, 146.82],
    ["M9", 92.82, 152.82], ["M9", 98.82, 152.82], ["M9", 104.82, 152.82],
    ["M9", 92.82, 158.82], ["M9", 98.82, 158.82], ["M9", 104.82, 158.82],
    ["M9", 146.82, 146.82], ["M9", 152.82, 146.82], ["M9", 158.82, 146.82],
    ["M9", 146.82, 152.82], ["M9", 152.82, 152.82], ["M9", 158.82, 152.82],
    ["M9", 146.82, 158.82], ["M9", 152.82, 158.82], ["M9", 158.82, 158.82],
    ["M9", 200.82, 146.82], ["M9", 206.82, 146.82], ["M9", 212.82, 146.82],
    ["M9", 200.82, 152.82], ["M9", 206.82, 152.82], ["M9", 212.82, 152.82],
    ["M9", 200.82, 158.82], ["M9", 206.82, 158.82], ["M9", 212.82, 158.82]
]

# clock-domain crossings and the asynchronous reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer in scan shift, so the tester drives the reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_regs.acknowledge", "core_reset"]
reason = "request and acknowledge levels of the register handshake and the core reset flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_wdata", "u_regs.response_rdata", "u_regs.response_error"]
reason = "held stable from before the request or acknowledge is raised until the other side has seen it"

# inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["job_data[6]", "job_data[7]"]
reason = "reserved bits of the job word, ignored by the interface specification"

[[allow]]
what = "unread_input"
names = ["col_data[44]", "col_data[45]", "col_data[46]", "col_data[47]", "col_data[48]", "col_data[49]", "col_data[50]", "col_data[51]", "col_data[52]", "col_data[53]", "col_data[54]", "col_data[55]", "col_data[56]", "col_data[57]", "col_data[58]", "col_data[59]", "col_data[60]", "col_data[61]", "col_data[62]", "col_data[63]"]
reason = "bits above the collocated entry and its index, ignored by the interface specification"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only word accesses are served, so the byte offset is unused, and SEQ is served as NONSEQ and BUSY as IDLE"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a bit above 21"

# release 1.1 is an eco on the signed-off layout of release 1.0: no cell of it moves, the new registers join its clock
# tree, and the old read mux of the response register is swept, because the read mux is taken whole from the
# synthesis of the 1.1 rtl
# the netlist and logic items are not kept: new loads on 1.0 nets get repair buffers, and the new flops join the
# scan chains, which changes 1.0 cells' connections; the equivalence checks judge the logic instead
[frozen]
start = "build/flow/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "u_regs.busy_cycles, u_regs.conflict_cycles and u_col_store.fetch* are the new registers of release 1.1, added to the clock tree, spare_* are the spare cells, whose flops count as added flops though their clock pins are tied off, and the named gates are the old read mux of u_regs.response_rdata, which the new one replaces"
except = [
    "u_regs.busy_cycles*", "u_regs.conflict_cycles*", "u_col_store.fetch*", "spare_*",
    "_052699_", "_052700_", "_052704_", "_052714_", "_052715_", "_052718_", "_052719_", "_052722_", "_052723_",
    "_052726_", "_052727_", "_052728_", "_052731_", "_052732_", "_052733_", "_052734_", "_052735_", "_052736_",
    "_052737_", "_052738_", "_052739_", "_052743_", "_052745_", "_052746_", "_052747_", "_052748_", "_052749_",
    "_052750_", "_052751_", "_052752_", "_052753_", "_052754_", "_052755_", "_052756_", "_052757_", "_052758_",
    "_052760_", "_052763_", "_052765_", "_052766_", "_052767_", "_052768_", "_052781_", "_052782_", "_052784_",
    "_052786_", "_052787_", "_052789_", "_052790_", "_052793_", "_052797_", "_052800_", "_052801_", "_052806_",
    "_052809_", "_052811_", "_052812_", "_052814_", "_052815_", "_052816_", "_052817_", "_052818_", "_052819_",
    "_052820_", "_052822_", "_052824_", "_052825_", "_052827_", "_052830_", "_052831_", "_052832_", "_052834_",
    "_052836_", "_052838_", "_052839_", "_052840_", "_052841_", "_052842_", "_052843_", "_052845_", "_052846_",
    "_052847_", "_052849_", "_052851_", "_052852_", "_052853_", "_052854_", "_052855_", "_052857_", "_052859_",
    "_052860_", "_052861_", "_052863_", "_052865_", "_052867_", "_052868_", "_052870_", "_052872_", "_052874_",
    "_052875_", "_052876_", "_052878_", "_052879_", "_052880_", "_052882_", "_052884_", "_052885_", "_052886_",
    "_052887_", "_052890_", "_052891_", "_052892_", "_052893_", "_052894_", "_052895_", "_052896_", "_052897_",
    "_052898_", "_052899_", "_052900_", "_052901_", "_052902_", "_052903_", "_052904_", "_052905_", "_052906_",
    "_052908_", "_052910_", "_052911_", "_052913_", "_052915_", "_052917_", "_052918_", "_052921_", "_052923_",
    "_052924_", "_052925_", "_052936_", "_052937_", "_052938_", "_052939_", "_052940_", "_052945_", "_052946_",
    "_052947_", "_052948_", "_052949_", "_052950_", "_052951_", "_052952_", "_052953_", "_052954_", "_052955_",
    "_052956_", "_052957_", "_052958_", "_052959_", "_052960_", "_052961_", "_052962_", "_052963_", "_052964_",
    "_052965_", "_052966_", "_052967_", "_052968_", "_052969_", "_052970_", "_052971_", "_052972_", "_052976_",
    "_052979_", "_052981_", "_052982_", "_052983_", "_052984_", "_052985_", "_052986_", "_052987_", "_052988_",
    "_052989_", "_052990_", "_052991_", "_052992_", "_052993_", "_052994_", "_052995_", "_052996_", "_052997_",
    "_052998_", "_052999_", "_053000_", "_053004_", "_053005_", "_053006_", "_053007_", "_053008_", "_053009_",
    "_053010_", "_053011_", "_053012_", "_053013_", "_053014_", "_053015_", "_053016_", "_053017_", "_053018_",
    "_053019_", "_053020_", "_053021_", "_053022_", "_053023_", "_053024_", "_053025_", "_053026_", "_053027_",
    "_053028_", "_053029_", "_053030_", "_053031_", "_053032_", "_053033_", "_053034_", "_053035_", "_053036_",
    "_053037_", "_053038_", "_053039_", "_053040_", "_053041_", "_053042_", "_053043_", "_053044_", "_053045_",
    "_053046_", "_053047_", "_053048_", "_053049_", "_053050_", "_053051_", "_053052_", "_053053_", "_053054_",
    "_053055_", "_053056_", "_053057_", "_053058_", "_053059_", "_053060_", "_053061_", "_053062_", "_053063_",
    "_053064_", "_053065_", "_053066_", "_053067_", "_053068_", "_053069_", "_053070_", "_053071_", "_053072_",
    "_053073_", "_053077_", "_053081_", "_053082_", "_053083_", "_053084_", "_053085_", "_053086_", "_053087_",
    "_053088_", "_053089_", "_053090_", "_053091_", "_053092_", "_053093_", "_053094_", "_053095_", "_053096_",
    "_053097_", "_053098_", "_053099_", "_053100_", "_053103_", "_053104_", "_053105_", "_053106_", "_053107_",
    "_053108_", "_053109_", "_053110_", "_053111_", "_053112_", "_053113_", "_053114_", "_053115_", "_053116_",
    "_053117_", "_053118_", "_053119_", "_053120_", "_053121_", "_053122_", "_053123_", "_053124_", "_053125_",
    "_053126_", "_053127_", "_053128_", "_053129_", "_053130_", "_053131_", "_053132_", "_053133_", "_053134_",
    "_053137_", "_053138_", "_053139_", "_053140_", "_053141_", "_053142_", "_053143_", "_053144_", "_053145_",
    "_053146_", "_053147_", "_053148_", "_053149_", "_053150_", "_053151_", "_053152_", "_053153_", "_053154_",
    "_053155_", "_053156_", "_053157_", "_053158_", "_053159_", "_053160_", "_053161_", "_053162_", "_053163_",
    "_053164_", "_053165_", "_053166_", "_053167_", "_053168_", "_053169_", "_053170_", "_053171_", "_053172_",
    "_053173_", "_053174_", "_053175_", "_053176_", "_053177_", "_053178_", "_053179_", "_053180_", "_053181_",
    "_053182_", "_053183_", "_053184_", "_053185_", "_053186_", "_053187_", "_053188_", "_053189_", "_053190_",
    "_053191_", "_053192_", "_053193_", "_053194_", "_053195_", "_053196_", "_053197_", "_053198_", "_053199_",
    "_053200_", "_053201_", "_053202_", "_053203_", "_053204_", "_053208_", "_053212_", "_053213_", "_053214_",
    "_053215_", "_053216_", "_053217_", "_053218_", "_053219_", "_053220_", "_053221_", "_053222_", "_053223_",
    "_053224_", "_053225_", "_053226_", "_053227_", "_053228_", "_053229_", "_053230_", "_053231_", "_053232_",
    "_053233_", "_053234_", "_053235_", "_053236_", "_053237_", "_053238_", "_053239_", "_053240_", "_053241_",
    "_053245_", "_053249_", "_053250_", "_053251_", "_053252_", "_053253_", "_053254_", "_053255_", "_053256_",
    "_053257_", "_053258_", "_053259_", "_053260_", "_053261_", "_053262_", "_053263_", "_053264_", "_053265_",
    "_053266_", "_053267_", "_053268_", "_053269_", "_053270_", "_053271_", "_053272_", "_053273_", "_053274_",
    "_053275_", "_053276_", "_053277_", "_053278_", "_053282_", "_053286_", "_053287_", "_053288_", "_053289_",
    "_053290_", "_053291_", "_053292_", "_053293_", "_053294_", "_053295_", "_053296_", "_053297_", "_053298_",
    "_053299_", "_053300_", "_053301_", "_053302_", "_053303_", "_053304_", "_053305_", "_053306_", "_053307_",
    "_053308_", "_053309_", "_053310_", "_053311_", "_053312_", "_053313_", "_053314_", "_053315_", "_053316_",
    "_053317_", "_053318_", "_053319_", "_053320_", "_053321_", "_053322_", "_053323_", "_053324_", "_053325_",
    "_053326_", "_053327_", "_053328_", "_053329_", "_053330_", "_053331_", "_053332_", "_053333_", "_053334_",
    "_053335_", "_053336_", "_053337_", "_053338_", "_053339_", "_053340_", "_053341_", "_053342_", "_053343_",
    "_053344_", "_053345_", "_053346_", "_053350_", "_053354_", "_053355_", "_053356_", "_053357_", "_053360_",
    "_053361_", "_053364_", "_053365_", "_053368_", "_053369_", "_053370_", "_053372_", "_053375_", "_053376_",
    "_053379_", "_053380_", "_053383_", "_053384_", "_053387_", "_053388_", "_053390_", "_053392_", "_053394_",
    "_053396_", "_053398_", "_053400_", "_053402_", "_053404_", "_053406_", "_053408_", "rebuffer3069",
    "rebuffer3070", "rebuffer717", "rebuffer905", "rebuffer907"
]
