# what every level of drava shares: the srams, the inserted scan ports, the ports that the limits leave out, the
# crossings and the inputs that the interface leaves unread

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
from = ["u_ahb.request", "u_regs.acknowledge", "crossing_reset"]
reason = "request and acknowledge levels of the register handshake and the crossing's reset flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_wdata", "u_regs.response_rdata", "u_regs.response_error"]
reason = "held stable from before the request or acknowledge is raised until the other side has seen it"

# the register handshake across a core reset of three cycles, a bench of its own since the bench holds twelve runs at
# most, counted for coverage and mutants
[[extra_bench]]
top = "drava_handshake_tb"
files = ["tb/drava_handshake_tb.sv"]
inc = ["tb"]
plusargs = ["+test=short_reset"]
timescale = "1ns/1ps"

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
