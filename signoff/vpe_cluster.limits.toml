# Sonorant-VPE cluster top: the specification's limits
kind = "block"
kit = "asap7"

# planned 14,000 cells of the top's own logic, set at twice the estimate; the size check allows 1.5 times this setting
cells = 28000

[limits]
# static drop shared with the tile: 2.0% here, 1.0% there, 3.0% per rail
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 5.0

[timing]
# crossings between clk and pclk, and the asynchronous resets, within one core period
max_delay_ns = 1.176

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# activation stream: the neighbouring cluster abuts
[[timing.port]]
name = "act_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

# sustained workload: issues per PE per 1000 cycles
[[goal]]
figure = "bench_issue_permille"
min = 900

# outline: two rows of four tiles at their 62% outline, the SRAM and feeder row, channels of 10 um at most
[[goal]]
figure = "die_area_um2"
max = 148800
