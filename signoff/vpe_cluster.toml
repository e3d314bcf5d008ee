include = ["signoff/vpe_cluster.limits.toml", "signoff/vpe_cluster.bumps.toml"]
design = "design.json"
patience = 4

[vars]
# Views of the routed tile; CI points this at views of the globally placed tile
tile_views = "build/flow/vpe_tile_route/abstract"

[files]
synth = "build/flow/vpe_cluster/results/asap7/vpe_cluster/base/1_2_yosys.v"
odb = "build/flow/vpe_cluster/results/asap7/vpe_cluster/base/6_final.odb"
gds = "build/flow/vpe_cluster/results/asap7/vpe_cluster/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpe_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpe_cluster.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "vpe_tile"
lef = "$tile_views/vpe_tile.lef"
gds = "build/flow/vpe_tile_route/results/asap7/vpe_tile/base/6_final.gds"
lib = { slow = "$tile_views/vpe_tile_slow.lib", typical = "$tile_views/vpe_tile_typical.lib", fast = "$tile_views/vpe_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, and functional mode holds scan_en low"

# Structure
# Each of chains 0 to 7 passes from the top's segment to PE 0 through a lockup latch that is open while
# clk is low, so PE 0 captures half a period after the top's last flop.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the top's scan segment and PE 0, clocked on the low phase of clk"

# Registers are 32 bits wide at word addresses, so the two lowest address bits are not decoded.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word at a word address, so bits 1 and 0 of the APB address are not decoded"

# Port budgets in shift mode
# The locked budgets name func only. Shift keeps the same delays at its 10 ns period, so the
# functional ports stay timed while the chains shift.
[[timing.port]]
name = "act_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "drain_*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clock and reset pins
# They carry no budget, but the SDC gives each the same driver as the data pins.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"
