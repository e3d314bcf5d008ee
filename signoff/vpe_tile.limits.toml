# Sonorant-VPE PE tile: the specification's limits
kind = "block"
kit = "asap7"

# planned 24,000 cells, set at twice the estimate; the size check allows 1.5 times this setting
cells = 48000

[limits]
# static drop shared with the top: 1.0% here, 2.0% there, 3.0% per rail
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# sustained workload: issues per PE per 1000 cycles
[[goal]]
figure = "bench_issue_permille"
min = 900

# outline at 62% utilization, height 1.2 times the width: the routed tile's cell area with taps
# (6,467 um2 at RTL freeze) over 0.62 gives a core of 10,430 um2 and a die of about 94.2 x 113.1 um
[[goal]]
figure = "die_area_um2"
max = 10650
