# Cluster top flow settings

CLUSTER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CLUSTER_SCRIPTS := $(CLUSTER_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = vpe_cluster
export DESIGN_NICKNAME = vpe_cluster

# Sources
# CLUSTER_VERILOG comes from the make fragment and holds the top's own modules. The tile is a black
# box, known from its Liberty view in ADDITIONAL_LIBS.
export VERILOG_FILES ?= $(CLUSTER_VERILOG)
export SDC_FILE = $(CLUSTER_ROOT)/constraints/vpe_cluster.sdc

# Hard macros
# The tile comes as the abstract of its placed or routed database, one Liberty view per corner.
# The SRAM has a typical view only, which serves both corners under the 10% derate of the SDC.
export TILE_VIEWS ?= $(CLUSTER_ROOT)/build/flow/vpe_tile/abstract
export TILE_LEF ?= $(TILE_VIEWS)/vpe_tile.lef
export TILE_SLOW_LIB ?= $(TILE_VIEWS)/vpe_tile_slow.lib
export TILE_FAST_LIB ?= $(TILE_VIEWS)/vpe_tile_fast.lib
export SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
export SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_LEF)

# The closed tile's layout (after its ECO and Vt recovery) goes into the top's GDS
export TILE_GDS ?= $(CLUSTER_ROOT)/build/flow/vpe_tile_route/results/asap7/vpe_tile/vtr/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_SLOW_LIB)

# Libraries and corners
# RVT comes first, so flops and clock buffers are RVT. Synthesis maps at the slow corner.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_FAST_LIB)

# Synthesis
# Hierarchy is kept down to the smallest module, so cell names carry the unit they belong to.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Scan flops
# The tile's swap script serves the top too. The first stages of the synchronizers stay plain flops.
export POST_SYNTH_TCL = $(CLUSTER_SCRIPTS)/tile_scan_swap.tcl
export SCAN_EXCLUDE = *sync_first*

# Floorplan
# The die, the macro positions and the pins are derived in the hooks from the tile and SRAM outlines.
# CLUSTER_CHANNEL is the widest channel that the specification allows, in um.
export CLUSTER_CHANNEL = 10
export PRE_FLOORPLAN_TCL = $(CLUSTER_SCRIPTS)/cluster_die.tcl
export POST_MACRO_PLACE_TCL = $(CLUSTER_SCRIPTS)/cluster_pins.tcl
export MACRO_PLACEMENT_TCL = $(CLUSTER_SCRIPTS)/cluster_macros.tcl

# Rows stop 1 um short of every macro
# The stock 2 um would take 4 of the 9.8 um of a channel between two tiles.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Power grid
export PDN_TCL = $(CLUSTER_SCRIPTS)/cluster_pdn.tcl

# Repair margins
# Slew and capacitance are repaired to 80% of their limits at every stage, because the wires of a
# routed top are longer than the estimates (305 slew misses at sign-off, run cluster-signoff-2).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Reports
# The stock metrics reports take minutes a stage at this size, and the project reads timing itself.
export SKIP_REPORT_METRICS = 1

# Placement
# The top's cells fill about a sixth of the free area, so a local density of 60% keeps them near their
# pins and leaves room for the hold buffers at the SRAM inputs.
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(CLUSTER_SCRIPTS)/cluster_place_report.tcl
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_SCRIPTS)/connect_supplies.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CLUSTER_SCRIPTS)/cluster_scan_stitch.tcl
export POST_RESIZE_TCL = $(CLUSTER_SCRIPTS)/connect_supplies.tcl

# Routing layers
# Signals stop at M7, and M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# BUFx4, BUFx8 and BUFx12 at LVT build the tree, estimated on M5 as in the tile. Each RTL clock gate is
# cloned per group of CLOCK_GATE_GROUP registers and placed at the group's centroid, as in the tile. The
# tree builder takes the clones as macro sinks, which it clusters four at a time by default; sixteen
# within 40 um cut the gated branches' depth and the skew (runs cluster-cts-3 and cluster-cts-5). The
# SRAMs come off the clock before the tree and go onto their bank data registers' leaves after it, and
# the tiles get a trunk of their own, aligned to the top's registers by their views' insertion delay
# (see cluster_cts.tcl). The tree's own repair is skipped, because the
# port budgets have to follow the built tree first (see cluster_cts.tcl).
export LAYER_PARASITICS_FILE = $(CLUSTER_SCRIPTS)/tile_wire_rc.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -macro_clustering_size 16 -macro_clustering_max_diameter 40
export CLOCK_GATE_GROUP = 32
export CLOCK_GATE_MASTER = ICGx2_ASAP7_75t_L
# Clock leaves: the driver of a clock net with a register clock pin over this slew (ps, read at the
# slow corner) takes a larger size after the tree and again on the global route's guides (see
# clock_leaf_repair.tcl). Sign-off holds clock pins to 60 ps at TT; cluster-signoff-5 read 79.2 ps at TT
# on a pin that the global route's guides had put at 85.5 ps, so 45 ps leaves room for the typical
# corner's reading and the detailed route.
export CLOCK_LEAF_SLEW = 45
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CLUSTER_SCRIPTS)/cluster_cts_sram.tcl
export POST_CTS_TCL = $(CLUSTER_SCRIPTS)/cluster_cts.tcl
export CLUSTER_ROUTE_SDC = $(CLUSTER_ROOT)/constraints/vpe_cluster.sdc

# Hold margin
# As in the tile, 5 ps over the SDC's uncertainty.
export HOLD_SLACK_MARGIN = 5

# Global route
# The pre hook sets the layer capacities and skips the stage's own repair, which the post hook does (see
# cluster_route_setup.tcl and cluster_route_repair.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_SCRIPTS)/cluster_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(CLUSTER_SCRIPTS)/cluster_route_repair.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(CLUSTER_SCRIPTS)/cluster_layer_rc.tcl
