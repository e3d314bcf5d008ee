include = "signoff/vpe_tile.limits.toml"
design = "designs/vpe_tile.json"

[files]
synth = "build/flow/vpe_tile/results/asap7/vpe_tile/base/1_2_yosys.v"
odb = "build/flow/vpe_tile_route/results/asap7/vpe_tile/base/6_final.odb"
gds = "build/flow/vpe_tile_route/results/asap7/vpe_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpe_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpe_tile.sdc"]

# The top's SRAM, which the cluster testbench around the tile needs
[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, and functional mode holds scan_en low"

# Port budgets
# A path between tiles is split into 250 ps of launch, 550 ps in the top and 150 ps of capture, with
# 35 ps of uncertainty (specification, Timing budgets). The tile's inputs arrive at the period less
# 185 ps, and its outputs leave the period less 285 ps for the top.
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
against = "mean"

# The lockup latch ahead of scan_out opens at the falling edge, so its budget counts from half a period.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.303]
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.715]
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.991]
output_ns = [0.0, 0.891]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 9.815]
output_ns = [0.0, 9.715]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"
