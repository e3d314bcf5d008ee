# PE tile flow from the clock tree through routing

TILE_ROUTE_WORK ?= build/flow/vpe_tile_route
TILE_ROUTE_THREADS ?= 8
TILE_ROUTE_RESULTS = $(TILE_ROUTE_WORK)/results/asap7/vpe_tile/base
TILE_ROUTE_STAMPS = $(TILE_ROUTE_WORK)/stamps

# Call ORFS in a folder of its own
TILE_ROUTE_ORFS = $(MAKE) -j1 --no-print-directory -C $(TILE_FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/vpe_tile/config.mk) \
	WORK_HOME=$(abspath $(TILE_ROUTE_WORK)) \
	TILE_VERILOG="$(abspath $(TILE_VERILOG))" \
	DONT_USE_CELLS="$(TILE_DONT_USE)" \
	NUM_CORES=$(TILE_ROUTE_THREADS)

# Copy the placed tile
# The placement flow's folder is only read here, and its stages are not run again for the route.
TILE_ROUTE_COPY = mkdir -p $(TILE_ROUTE_RESULTS) \
	&& cp $(addprefix $(TILE_RESULTS)/,1_2_yosys.v 1_synth.sdc 2_floorplan.sdc 3_place.odb 3_place.sdc) $(TILE_ROUTE_RESULTS)/

# Stage inputs
TILE_CTS_INPUTS = flow/vpe_tile/config.mk flow/vpe_tile/route.mk flow/scripts/tile_cts.tcl flow/scripts/clock_gates.tcl \
	flow/scripts/tile_wire_rc.tcl constraints/vpe_tile.sdc mk/flow_tile_route.mk $(TILE_STAMPS)/place.done
TILE_GRT_INPUTS = flow/vpe_tile/route.mk flow/scripts/tile_route_setup.tcl
TILE_ROUTE_INPUTS = flow/vpe_tile/route.mk

# Stages
# The tree starts from the placement stage's stamp, and each later stage from the one before it.
.PHONY: tile-cts
tile-cts: tile-place
	@$(call run_stage,tile-cts,$(TILE_ROUTE_STAMPS)/cts.done,$(TILE_CTS_INPUTS),$(TILE_ROUTE_COPY) && $(TILE_ROUTE_ORFS) do-cts,$(TILE_ROUTE_RESULTS)/4_cts.odb)

.PHONY: tile-grt
tile-grt: tile-cts
	@$(call run_stage,tile-grt,$(TILE_ROUTE_STAMPS)/grt.done,$(TILE_GRT_INPUTS) $(TILE_ROUTE_STAMPS)/cts.done,$(TILE_ROUTE_ORFS) do-5_1_grt,$(TILE_ROUTE_RESULTS)/5_1_grt.odb)

.PHONY: tile-route
tile-route: tile-grt
	@$(call run_stage,tile-route,$(TILE_ROUTE_STAMPS)/route.done,$(TILE_ROUTE_INPUTS) $(TILE_ROUTE_STAMPS)/grt.done,$(TILE_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds,$(TILE_ROUTE_RESULTS)/6_final.odb)

# Report the routed tile from extracted wires
.PHONY: tile-route-report
tile-route-report: tile-route
	$(TILE_ROUTE_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/tile_route_report.tcl) \
	  REPORT_DB=$(abspath $(TILE_ROUTE_RESULTS)/6_final.odb) RUN_LOG_NAME_STEM=tile_route_report

# Draw the routed tile
.PHONY: tile-route-picture
tile-route-picture: tile-route
	$(call layout_picture,$(TILE_ROUTE_RESULTS)/6_final.odb,runs/vpe_tile_routed.png,400,480)

# Views of the tile for the top, one corner a session
# The flow's SDC has no set_driving_cell, so the views carry no port driver. The LEF is obstructed over
# the whole outline below M7, so that it is the same at every stage once the pins are placed.
# Arguments: source database stem, destination folder.
tile_route_abstract_run = mkdir -p $(2) \
	&& $(TILE_ROUTE_ORFS) do-generate_abstract ABSTRACT_SOURCE=$(1) CORNERS=slow \
	&& mv $(TILE_ROUTE_RESULTS)/vpe_tile_slow.lib $(2)/vpe_tile_slow.lib \
	&& $(TILE_ROUTE_ORFS) do-generate_abstract ABSTRACT_SOURCE=$(1) CORNERS=fast \
	&& mv $(TILE_ROUTE_RESULTS)/vpe_tile_fast.lib $(2)/vpe_tile_fast.lib \
	&& $(TILE_ROUTE_ORFS) do-generate_abstract ABSTRACT_SOURCE=$(1) CORNERS=typical \
	&& mv $(TILE_ROUTE_RESULTS)/vpe_tile_typical.lib $(2)/vpe_tile_typical.lib \
	&& cp $(TILE_ROUTE_RESULTS)/vpe_tile.lef $(2)/vpe_tile.lef \
	&& python3 flow/scripts/tile_lef_obstruct.py $(2)/vpe_tile.lef

# Views of the routed tile
TILE_ROUTE_ABSTRACT = $(TILE_ROUTE_WORK)/abstract
.PHONY: tile-route-abstract
tile-route-abstract: tile-route
	@$(call run_stage,tile-route-abstract,$(TILE_ROUTE_STAMPS)/route-abstract.done,mk/flow_tile_route.mk flow/scripts/tile_lef_obstruct.py $(TILE_ROUTE_STAMPS)/route.done,$(call tile_route_abstract_run,6_final,$(TILE_ROUTE_ABSTRACT)),$(TILE_ROUTE_ABSTRACT)/vpe_tile.lef)

# Views of the globally routed tile
# They let the top's placement start before the tile is routed. Their LEF must equal the routed tile's
# (make tile-views-check), and the top's sign-off reads the routed views.
TILE_GRT_ABSTRACT = $(TILE_ROUTE_WORK)/abstract_grt
.PHONY: tile-grt-abstract tile-views-check
tile-grt-abstract: tile-grt
	@$(call run_stage,tile-grt-abstract,$(TILE_ROUTE_STAMPS)/grt-abstract.done,mk/flow_tile_route.mk flow/scripts/tile_lef_obstruct.py $(TILE_ROUTE_STAMPS)/grt.done,$(call tile_route_abstract_run,5_1_grt,$(TILE_GRT_ABSTRACT)),$(TILE_GRT_ABSTRACT)/vpe_tile.lef)

tile-views-check: tile-route-abstract
	@cmp $(TILE_GRT_ABSTRACT)/vpe_tile.lef $(TILE_ROUTE_ABSTRACT)/vpe_tile.lef \
	  && echo "tile-views-check: the globally routed and routed tile LEFs are the same"
