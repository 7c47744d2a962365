include = "signoff/drava_1200.limits.toml"
design = "design_1200.json"

[files]
synth = "build/flow_1200/synth/drava.v"
def = "build/flow_1200/final.def"
gds = "build/flow_1200/final.gds"

# the functional constraints at the grade's core period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }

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

# the grade drops into the place of release 1.2 in the encoder, so its ports, pin shapes, pin order and outline are
# those of the 1.2 layout, while every cell and wire inside is its own
[frozen]
start = "build/metal/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "pin-compatible with release 1.2, laid out afresh inside the same outline"
