# Cluster top flow targets

CLUSTER_VERILOG ?= $(addprefix rtl/,vpe_cluster.v vpe_apb_slave.v vpe_cfg_bus.v vpe_fill_dist.v vpe_drain_merge.v \
  vpe_chain_stage.v vpe_bank_feeder.v vpe_sram.v vpe_sync.v vpe_reset_sync.v vpe_clock_gate.v)
CLUSTER_WORK ?= $(CURDIR)/build/flow/vpe_cluster
CLUSTER_TILE_VIEWS ?= $(CURDIR)/build/flow/vpe_tile_route/abstract_closed
CLUSTER_THREADS ?= 8
CLUSTER_STAMPS = $(CLUSTER_WORK)/stamps
CLUSTER_RESULTS = $(CLUSTER_WORK)/results/asap7/vpe_cluster/base
FLOW_HOME ?= /opt/orfs/flow

# Call ORFS on the cluster
# The platform sets DONT_USE_CELLS unconditionally, so the list is given here. DFFHQx4 has no scan
# twin, SDF* cells come only from the scan swap, and ICG* stays usable for the clock gate wrapper.
CLUSTER_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/vpe_cluster/config.mk \
  WORK_HOME=$(CLUSTER_WORK) \
  TILE_VIEWS=$(CLUSTER_TILE_VIEWS) \
  CLUSTER_VERILOG="$(abspath $(CLUSTER_VERILOG))" \
  NUM_CORES=$(CLUSTER_THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*'

# Inputs whose contents decide each stage
# Synthesis reads only the tile's ports from its views, so it takes their list, and the tile's timing
# counts from placement on.
CLUSTER_TILE_PORTS = $(CLUSTER_WORK)/tile_ports.txt
CLUSTER_SYNTH_INPUTS = $(CLUSTER_VERILOG) constraints/vpe_cluster.sdc flow/vpe_cluster/config.mk mk/flow_cluster.mk \
  flow/scripts/tile_scan_swap.tcl $(CLUSTER_TILE_PORTS)
CLUSTER_FLOORPLAN_INPUTS = $(CLUSTER_STAMPS)/synth $(CLUSTER_TILE_VIEWS)/vpe_tile.lef \
  flow/scripts/cluster_die.tcl flow/scripts/cluster_macros.tcl flow/scripts/cluster_pins.tcl flow/scripts/cluster_pdn.tcl
CLUSTER_PLACE_INPUTS = $(CLUSTER_STAMPS)/floorplan flow/scripts/cluster_place_report.tcl flow/scripts/cluster_scan_stitch.tcl \
  flow/scripts/cluster_pin_place.tcl flow/scripts/connect_supplies.tcl $(CLUSTER_TILE_VIEWS)/vpe_tile_slow.lib \
  $(CLUSTER_TILE_VIEWS)/vpe_tile_fast.lib
CLUSTER_CTS_INPUTS = $(CLUSTER_STAMPS)/place flow/scripts/cluster_cts_sram.tcl flow/scripts/cluster_cts.tcl \
  flow/scripts/clock_gates.tcl flow/scripts/clock_balance.tcl flow/scripts/tile_wire_rc.tcl \
  flow/scripts/tile_output_isolation.tcl flow/scripts/clock_leaf_repair.tcl
CLUSTER_GRT_INPUTS = $(CLUSTER_STAMPS)/cts flow/scripts/cluster_route_setup.tcl flow/scripts/cluster_route_repair.tcl \
  flow/scripts/clock_leaf_repair.tcl
CLUSTER_ROUTE_INPUTS = $(CLUSTER_STAMPS)/grt flow/scripts/cluster_layer_rc.tcl

# Run a stage through ORFS
# Arguments: stage, input files, ORFS targets, database.
cluster_stage = $(call run_stage,cluster-$(1),$(CLUSTER_STAMPS)/$(1),$(2),$(CLUSTER_ORFS) $(3),$(4))

.PHONY: cluster-views cluster-synth cluster-floorplan cluster-place cluster-check-floorplan cluster-clean \
  cluster-cts cluster-grt cluster-route

# Check the tile views
# The default views come from the closed tile (after its ECO and Vt recovery), so they are built first.
cluster-views: $(if $(filter $(CURDIR)/build/flow/vpe_tile_route/abstract_closed,$(CLUSTER_TILE_VIEWS)),tile-closed-abstract)
	@test -f $(CLUSTER_TILE_VIEWS)/vpe_tile.lef || { echo "cluster-views: no tile LEF in $(CLUSTER_TILE_VIEWS)"; exit 1; }
	@ls $(CLUSTER_TILE_VIEWS)/vpe_tile*.lib >/dev/null 2>&1 || { echo "cluster-views: no tile Liberty in $(CLUSTER_TILE_VIEWS)"; exit 1; }
	@mkdir -p $(CLUSTER_WORK)
	@awk '$$1 == "PIN" { pin = $$2 } $$1 == "DIRECTION" && pin != "" { print pin, $$2; pin = "" }' \
	  $(CLUSTER_TILE_VIEWS)/vpe_tile.lef | sort > $(CLUSTER_TILE_PORTS)
	@test -s $(CLUSTER_TILE_PORTS) || { echo "cluster-views: no ports read from the tile LEF"; exit 1; }

# Synthesis, the tile a black box
cluster-synth: cluster-views
	@$(call cluster_stage,synth,$(CLUSTER_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,$(CLUSTER_RESULTS)/1_synth.odb)

# Floorplan, macros, pins, taps and power grid
cluster-floorplan: cluster-synth
	@$(call cluster_stage,floorplan,$(CLUSTER_FLOORPLAN_INPUTS),do-floorplan,$(CLUSTER_RESULTS)/2_floorplan.odb)

# Global and detailed placement with repair
cluster-place: cluster-floorplan
	@$(call cluster_stage,place,$(CLUSTER_PLACE_INPUTS),do-place,$(CLUSTER_RESULTS)/3_place.odb)

# Clock tree with repair
cluster-cts: cluster-place
	@$(call cluster_stage,cts,$(CLUSTER_CTS_INPUTS),do-cts,$(CLUSTER_RESULTS)/4_cts.odb)

# Global route with repair
cluster-grt: cluster-cts
	@$(call cluster_stage,grt,$(CLUSTER_GRT_INPUTS),do-5_1_grt,$(CLUSTER_RESULTS)/5_1_grt.odb)

# Detailed route, fill and the final database with its GDS
cluster-route: cluster-grt
	@$(call cluster_stage,route,$(CLUSTER_ROUTE_INPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds,$(CLUSTER_RESULTS)/6_final.odb)

# Timing ECO on the routed top
# The tile's ECO script serves the top: it reads sign-off's parasitics of SS, TT and FF and the SDC as
# sign-off reads it in func mode, and swaps thresholds in place (capturing registers of setup paths to a
# faster twin, data cells faster for setup or slower for hold, each guarded by the other check's
# margin). Nothing is added, moved or rerouted, so the eco variant keeps the routed top's wires; the
# flow's final report and GDS stages go on from its 6_1_fill.odb. An earlier ECO that added cells and
# routed the top again did not converge (runs/cluster_route.rst, cluster-eco-2 to cluster-eco-7).
CLUSTER_ECO_THREADS ?= $(CLUSTER_THREADS)
CLUSTER_ECO_SIGNOFF = build/signoff/vpe_cluster_routed
CLUSTER_ECO_PARASITICS_INPUTS = signoff/vpe_cluster.toml $(CLUSTER_STAMPS)/route
CLUSTER_ECO_PARASITICS_RUN = signoff run signoff/vpe_cluster.toml -D flow_variant=base --only parasitics \
  --out $(CLUSTER_ECO_SIGNOFF) -j 4
.PHONY: cluster-eco-parasitics cluster-eco
cluster-eco-parasitics: cluster-route
	@$(call run_stage,cluster-eco-parasitics,$(CLUSTER_STAMPS)/eco-parasitics,$(CLUSTER_ECO_PARASITICS_INPUTS),$(CLUSTER_ECO_PARASITICS_RUN),$(CLUSTER_ECO_SIGNOFF)/parasitics/SS.spef)

# The eco variant of the routed top
# The typical libraries are named by the top's ORFS variables, which ORFS expands, so that they hold the
# same flavours, the SRAM and the tile as the slow and fast ones. ORFS pipes the session through tee, so
# the log's verdict decides, not the exit status.
CLUSTER_ECO_RESULTS = $(CLUSTER_WORK)/results/asap7/vpe_cluster/eco
CLUSTER_ECO_LOGS = $(CLUSTER_WORK)/logs/asap7/vpe_cluster/eco
CLUSTER_ECO_ORFS = $(CLUSTER_ORFS) NUM_CORES=$(CLUSTER_ECO_THREADS) FLOW_VARIANT=eco
CLUSTER_ECO_INPUTS = $(TILE_ECO_SCRIPT) flow/scripts/pin_shapes.tcl mk/flow_cluster.mk constraints/vpe_cluster.sdc \
  $(CLUSTER_STAMPS)/eco-parasitics
CLUSTER_ECO_RUN = mkdir -p $(CLUSTER_ECO_RESULTS) $(CLUSTER_ECO_LOGS) \
  && cp $(addprefix $(CLUSTER_RESULTS)/,1_2_yosys.v 1_synth.sdc) $(CLUSTER_ECO_RESULTS)/ \
  && $(CLUSTER_ECO_ORFS) run RUN_SCRIPT=$(abspath $(TILE_ECO_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco \
    ECO_IN_DB=$(abspath $(CLUSTER_RESULTS)/6_final.odb) ECO_IN_SDC=$(abspath $(CLUSTER_RESULTS)/6_final.sdc) \
    ECO_SDC=$(abspath constraints/vpe_cluster.sdc) \
    ECO_SPEF_SLOW=$(abspath $(CLUSTER_ECO_SIGNOFF))/parasitics/SS.spef \
    ECO_SPEF_FAST=$(abspath $(CLUSTER_ECO_SIGNOFF))/parasitics/FF.spef \
    ECO_SPEF_TYPICAL=$(abspath $(CLUSTER_ECO_SIGNOFF))/parasitics/TT.spef \
    'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(SRAM_LIB) $$(TILE_VIEWS)/vpe_tile_typical.lib' \
  && grep -q '^tile_eco: PASS$$' $(CLUSTER_ECO_LOGS)/6_0_eco.log \
  && cp $(CLUSTER_ECO_RESULTS)/6_1_fill.sdc $(CLUSTER_ECO_RESULTS)/6_final.sdc \
  && $(CLUSTER_ECO_ORFS) do-6_report do-gds
cluster-eco: cluster-eco-parasitics
	@$(call run_stage,cluster-eco,$(CLUSTER_STAMPS)/eco,$(CLUSTER_ECO_INPUTS),$(CLUSTER_ECO_RUN),$(CLUSTER_ECO_RESULTS)/6_final.gds)

# Hold the placed database to the floorplan
cluster-check-floorplan: cluster-place
	CLUSTER_ODB=$(CLUSTER_RESULTS)/3_place.odb openroad -no_init -no_splash -threads 4 -exit \
	  flow/scripts/cluster_check_floorplan.tcl

cluster-clean:
	rm -rf $(CLUSTER_WORK)

# Bump feed points for sign-off's drop analysis, from the top's floorplan
.PHONY: cluster-bumps
cluster-bumps: cluster-floorplan
	CLUSTER_ODB=$(CLUSTER_RESULTS)/2_floorplan.odb CLUSTER_BUMPS_OUT=build/cluster_bumps.toml \
	  openroad -no_init -no_splash -threads 4 -exit flow/scripts/cluster_bumps.tcl
	(echo "[power]"; cat build/cluster_bumps.toml) > signoff/vpe_cluster.bumps.toml

# Hold every pin of PE 0 and PE 7 to a routed net after global route
.PHONY: cluster-tile-pins
cluster-tile-pins: cluster-grt
	CLUSTER_ODB=$(CLUSTER_RESULTS)/5_1_grt.odb openroad -no_init -no_splash -threads 4 -exit flow/scripts/cluster_tile_pins.tcl

# Name the lockup latches' output nets apart from the latches in a routed top
.PHONY: cluster-lockup-nets
cluster-lockup-nets:
	CLUSTER_ODB=$(CLUSTER_RESULTS)/6_final.odb openroad -no_init -no_splash -exit flow/scripts/cluster_lockup_nets.tcl

# Draw the routed top
.PHONY: cluster-route-picture
cluster-route-picture: cluster-route
	$(call layout_picture,$(CLUSTER_RESULTS)/6_final.odb,runs/vpe_cluster_routed.png,500,400)
