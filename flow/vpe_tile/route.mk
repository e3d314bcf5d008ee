# PE tile clock tree and routing settings

# Clock tree
# Each RTL clock gate is cloned per group of CLOCK_GATE_GROUP sinks and placed at the group's centroid
# before the tree (clock_gates.tcl), so every gated branch stays local and the free registers need
# no delay padding to match it. The tree takes BUFx4, BUFx8 and BUFx12 at SLVT, estimated on M5 by the
# wire parasitics file. Its own timing repair is skipped, because the port budgets have to follow the
# built tree first (see tile_cts.tcl).
export CLOCK_GATE_GROUP = 32
export CLOCK_GATE_MASTER = ICGx2_ASAP7_75t_SL
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(TILE_SCRIPTS)/clock_gates.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_SCRIPTS)/tile_cts.tcl
export TILE_ROUTE_SDC = $(TILE_ROOT)/constraints/vpe_tile.sdc

# Repair margins
# Slew and capacitance are repaired to 80% of their limits from the tree on, because routed wires are
# longer than the estimates.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Hold margin
# Hold is repaired to 5 ps over the SDC's 8 ps of uncertainty at both corners, because on this kit a
# block's hold read 4 to 6 ps worse in flat timing with the top than alone. A margin of 10 ps took
# 6,128 hold buffers against 2,980 at 5 ps, for the same worst slack (runs tile-cts-1 and tile-cts-2).
export HOLD_SLACK_MARGIN = 5

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(TILE_SCRIPTS)/tile_route_setup.tcl
