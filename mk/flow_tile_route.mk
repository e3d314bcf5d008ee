# PE tile flow from the clock tree through routing

TILE_ROUTE_WORK ?= build/flow/vpe_tile_route
TILE_ROUTE_THREADS ?= 8
TILE_ROUTE_RESULTS = $(TILE_ROUTE_WORK)/results/asap7/vpe_tile/base
TILE_ROUTE_STAMPS = $(TILE_ROUTE_WORK)/stamps
TILE_ROUTE_CONFIG = $(TILE_ROUTE_WORK)/config.mk

# Call ORFS on a config that adds the routing settings
TILE_ROUTE_ORFS = $(MAKE) -j1 --no-print-directory -C $(TILE_FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TILE_ROUTE_CONFIG)) \
	WORK_HOME=$(abspath $(TILE_ROUTE_WORK)) \
	TILE_VERILOG="$(abspath $(TILE_VERILOG))" \
	DONT_USE_CELLS="$(TILE_DONT_USE)" \
	NUM_CORES=$(TILE_ROUTE_THREADS)

# Copy the placed tile beside a wrapper config
# The placement flow's folder is only read here, and its stages are not run again for the route.
TILE_ROUTE_COPY = mkdir -p $(TILE_ROUTE_RESULTS) \
	&& printf 'include %s\ninclude %s\n' $(abspath flow/vpe_tile/config.mk) $(abspath flow/vpe_tile/route.mk) > $(TILE_ROUTE_CONFIG) \
	&& cp $(addprefix $(TILE_RESULTS)/,1_2_yosys.v 1_synth.sdc 2_floorplan.sdc 3_place.odb 3_place.sdc) $(TILE_ROUTE_RESULTS)/

# Stage inputs
TILE_CTS_INPUTS = flow/vpe_tile/config.mk flow/vpe_tile/route.mk flow/scripts/tile_cts.tcl flow/scripts/tile_clock_gates.tcl \
	flow/scripts/tile_wire_rc.tcl constraints/vpe_tile.sdc mk/flow_tile_route.mk $(TILE_STAMPS)/place.done
TILE_GRT_INPUTS = flow/vpe_tile/route.mk flow/scripts/tile_route_setup.tcl
TILE_ROUTE_INPUTS = flow/vpe_tile/route.mk

# Run a stage when its inputs' content changed
# As in the placement flow, the stamp hashes the inputs and the previous stage's stamp.
# Arguments: stage, inputs, previous stage, command, result.
define tile_route_stage
.PHONY: tile-$(1)
tile-$(1): $(if $(3),tile-$(3),tile-place)
	@mkdir -p $(TILE_ROUTE_STAMPS)
	@want=$$$$(cat $(2) $(if $(3),$(TILE_ROUTE_STAMPS)/$(3).done) | sha256sum | cut -c1-16); \
	if [ -f $(5) ] && [ "$$$$want" = "$$$$(cat $(TILE_ROUTE_STAMPS)/$(1).done 2>/dev/null)" ]; then \
	  echo "tile-$(1): up to date ($$$$want)"; \
	else \
	  echo "tile-$(1): running ($$$$want)"; \
	  rm -f $(TILE_ROUTE_STAMPS)/$(1).done; \
	  ( $(4) ) && echo $$$$want > $(TILE_ROUTE_STAMPS)/$(1).done; \
	fi
endef

$(eval $(call tile_route_stage,cts,$(TILE_CTS_INPUTS),,$(TILE_ROUTE_COPY) && $(TILE_ROUTE_ORFS) do-cts,$(TILE_ROUTE_RESULTS)/4_cts.odb))
$(eval $(call tile_route_stage,grt,$(TILE_GRT_INPUTS),cts,$(TILE_ROUTE_ORFS) do-5_1_grt,$(TILE_ROUTE_RESULTS)/5_1_grt.odb))
$(eval $(call tile_route_stage,route,$(TILE_ROUTE_INPUTS),grt,$(TILE_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds,$(TILE_ROUTE_RESULTS)/6_final.odb))

# Report the routed tile from extracted wires
.PHONY: tile-route-report
tile-route-report: tile-route
	$(TILE_ROUTE_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/tile_route_report.tcl) \
	  REPORT_DB=$(abspath $(TILE_ROUTE_RESULTS)/6_final.odb) RUN_LOG_NAME_STEM=tile_route_report

# Draw the routed tile
.PHONY: tile-route-picture
tile-route-picture: tile-route
	$(call layout_picture,$(TILE_ROUTE_RESULTS)/6_final.odb,runs/vpe_tile_routed.png,400,480)

# Views of the routed tile for the top, one corner a session
# The flow's SDC has no set_driving_cell, so the views carry no port driver.
TILE_ROUTE_ABSTRACT = $(TILE_ROUTE_WORK)/abstract
tile_route_abstract_run = mkdir -p $(TILE_ROUTE_ABSTRACT) \
	&& $(TILE_ROUTE_ORFS) do-generate_abstract ABSTRACT_SOURCE=6_final CORNERS=slow \
	&& mv $(TILE_ROUTE_RESULTS)/vpe_tile_slow.lib $(TILE_ROUTE_ABSTRACT)/vpe_tile_slow.lib \
	&& $(TILE_ROUTE_ORFS) do-generate_abstract ABSTRACT_SOURCE=6_final CORNERS=fast \
	&& mv $(TILE_ROUTE_RESULTS)/vpe_tile_fast.lib $(TILE_ROUTE_ABSTRACT)/vpe_tile_fast.lib \
	&& $(TILE_ROUTE_ORFS) do-generate_abstract ABSTRACT_SOURCE=6_final CORNERS=typical \
	&& mv $(TILE_ROUTE_RESULTS)/vpe_tile_typical.lib $(TILE_ROUTE_ABSTRACT)/vpe_tile_typical.lib \
	&& cp $(TILE_ROUTE_RESULTS)/vpe_tile.lef $(TILE_ROUTE_ABSTRACT)/vpe_tile.lef

$(eval $(call tile_route_stage,route-abstract,mk/flow_tile_route.mk,route,$(tile_route_abstract_run),$(TILE_ROUTE_ABSTRACT)/vpe_tile.lef))
