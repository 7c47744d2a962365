# Drava at 1.0 GHz with its power recovered: the specification's limits for the block level, pin for pin and
# outline for outline the same block as drava, with every target of drava and a bound on the workload's power

kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x34 = 1.5

# clocks: functional mode at speed, scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ports: CU job, collocated fill and result from the adjacent neighbours
[[timing.port]]
name = ["job_*", "col_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

# window and original fills from the reference cache
[[timing.port]]
name = ["win_*", "org_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

# AHB-Lite slave on the fabric clock
[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

# throughput of a 16x16 CU at eight lanes, from the workload run's FIGURE cu_cycles
[[goal]]
figure = "bench_cu_cycles"
max = 2300

# the outline of drava: a 4:3 core of 216.0 x 162.0 um in a die of 224.64 x 170.64 um
[[goal]]
figure = "die_area_um2"
max = 38333

# power of the workload run at the typical corner, SRAM allowance included: 78.65 mW in release 1.2, and about
# 55.8 mW reachable with every target kept by the power breakdown of that layout, with 2 mW for its estimates
[[goal]]
figure = "power_mw"
max = 58
