# PE tile clock tree and routing settings

# Clock tree
# BUFx12 at SLVT drives the tree, estimated on M5 by the wire parasitics file. At RVT the slow corner's
# insertion delay reached 376 ps, and its 5% derates cost the input ports more than their budget leaves
# (runs tile-cts-3 to tile-cts-5). The tree's own timing repair is skipped, because the port budgets have
# to follow the built tree first (see tile_cts.tcl).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(TILE_SCRIPTS)/tile_clock_gates.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_SCRIPTS)/tile_cts.tcl
export TILE_ROUTE_SDC = $(TILE_ROOT)/constraints/vpe_tile.sdc

# Hold margin
# Hold is repaired to 5 ps over the SDC's 8 ps of uncertainty at both corners, because on this kit a
# block's hold read 4 to 6 ps worse in flat timing with the top than alone. A margin of 10 ps took
# 6,128 hold buffers against 2,980 at 5 ps, for the same worst slack (runs tile-cts-1 and tile-cts-2).
export HOLD_SLACK_MARGIN = 5

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(TILE_SCRIPTS)/tile_route_setup.tcl
