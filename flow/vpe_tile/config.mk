# PE tile flow settings

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_SCRIPTS := $(TILE_ROOT)/flow/scripts

# Design
export PLATFORM = asap7
export DESIGN_NAME = vpe_tile
export DESIGN_NICKNAME = vpe_tile
export VERILOG_FILES = $(TILE_VERILOG)
export SDC_FILE = $(TILE_ROOT)/constraints/vpe_tile.sdc

# Synthesis
# Synthesis maps at the slow corner, which sets the clock. The SDC computes its period, so ABC gets it here.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Threshold voltages
# RVT comes first, so flops, clock buffers, ties and hold buffers are RVT. Flops alone are over a quarter
# of the tile's cells and the shift paths' hold buffers add more, which carries the 30% RVT share with
# little help from recovery. LVT and SLVT stay open to the logic, and the Vt recovery ECO holds SLVT
# under 35%.
export ASAP7_USE_VT = RVT LVT SLVT

# Adders and the generic pass
# The stock full-adder map builds ripple chains that miss the multiply and sum stages at 1,176 ps,
# and the generic ABC pass inside synth flattens the structure ahead of the timed mapping.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Scan flops
# Flops become scan flops in the synthesized database, so that every later repair times them.
export POST_SYNTH_TCL = $(TILE_SCRIPTS)/tile_scan_swap.tcl

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Typical libraries, for the typical timing view that sign-off reads at the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Wire parasitics
export LAYER_PARASITICS_FILE = $(TILE_SCRIPTS)/tile_wire_rc.tcl

# Floorplan
# The outline follows the routed cell area with taps, 6,467 um2 at RTL freeze (run tile-route-2), at 62%
# utilization, which gives a die of 94.176 x 112.860 um. Before a routed tile existed, the synthesized
# area with scan flops, lockup latches and port buffers was grown by TILE_AREA_GROWTH instead.
export TILE_UTILIZATION = 62
export TILE_ASPECT = 1.2
export TILE_ROUTED_AREA = 6467
export TILE_AREA_GROWTH = 1.12
export TILE_MARGIN = 0.54
export PRE_FLOORPLAN_TCL = $(TILE_SCRIPTS)/tile_outline.tcl

# Power grid
export PDN_TCL = $(TILE_SCRIPTS)/tile_power_grid.tcl

# Routing layers
# The tile owns M1 to M6, and the top crosses it on M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Pins
# North pins fit on M5 alone at this width, so M3 stays free for the logic.
# Side pins use one horizontal layer, so that the tile turned R180 in the top still has every pin on a track.
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(TILE_SCRIPTS)/tile_pins.tcl

# Reports
# The stock metrics reports take minutes a stage at this size, and the project reads timing itself.
export SKIP_REPORT_METRICS = 1

# Placement
# The density stays at the routed utilization, so repair buffers find room where they land.
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_SCRIPTS)/tile_scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_SCRIPTS)/tile_place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(TILE_SCRIPTS)/connect_supplies.tcl
export POST_RESIZE_TCL = $(TILE_SCRIPTS)/connect_supplies.tcl

# Clock tree and routing
# Their settings stand apart, so that a change to them leaves the placement's stamps as they are.
include $(TILE_ROOT)/flow/vpe_tile/route.mk
