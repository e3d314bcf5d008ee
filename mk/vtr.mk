# Vt recovery on the closed tile and top

VTR_THREADS ?= 4
VTR_SCRIPT = flow/scripts/vt_recovery.tcl

# Run the script in one ORFS session
# ORFS pipes the session through tee, so the log's verdict decides, not the exit status.
# Arguments: ORFS call, log folder, log stem, session variables.
vtr_session = $(1) run RUN_SCRIPT=$(abspath $(VTR_SCRIPT)) RUN_LOG_NAME_STEM=$(3) $(4) \
  && grep -q '^vt_recovery: PASS$$' $(2)/$(3).log

# Inputs of a session
# Sign-off writes each corner's parasitics into its out folder as parasitics/SS.spef and FF.spef. The
# typical libraries are named by the level's ORFS variables, which ORFS expands, so that they hold the
# same flavours as the slow and fast ones.
# Arguments: database, SDC, sign-off out folder, typical libraries.
vtr_inputs = VTR_IN_DB=$(abspath $(1)) VTR_SDC=$(abspath $(2)) \
  VTR_SPEF_SLOW=$(abspath $(3))/parasitics/SS.spef VTR_SPEF_FAST=$(abspath $(3))/parasitics/FF.spef \
  'VTR_POWER_LIBS=$(4)'

# Setup margin of the func session that chooses the swaps
# Every port budget counts from the mean clock arrival, and the register nearest that mean differs
# between the modes: on the closed tile the shift mode's reference arrives 6.3 ps earlier, which takes
# 6.3 ps from every output path in shift (res_data[36]: 13.01 ps in func, 6.71 ps in shift after the
# first recovery of tile-eco-1, whose shift judge then failed). The func session keeps 17 ps, so that
# shift keeps the judges' 10 ps.
VTR_FUNC_SETUP_MARGIN ?= 17.0

# Recover one level
# Shift mode is timed on the closed database first, with the cells of its paths under a margin listed,
# and the swaps are chosen in func among the other cells. The result is
# then timed afresh in each mode, since the ECO's own session reads its swaps incrementally, and held
# to the closed database's figures. Last, the variant gets its GDS.
# Arguments: ORFS call of the vtr variant, its log folder, its results folder, closed database, SDC,
# sign-off out folder of the closed database, typical libraries.
vtr_run = $(call vtr_session,$(1),$(2),6_vtr_shift_closed,SIGNOFF_MODE=shift VTR_SWAP=0 \
    VTR_SAVE_FIGURES=$(abspath $(3))/closed_shift.figures VTR_PROTECT_OUT=$(abspath $(3))/shift_protected.txt \
    $(call vtr_inputs,$(4),$(5),$(6),$(7))) \
  && $(call vtr_session,$(1),$(2),6_vtr,SIGNOFF_MODE=func VTR_SETUP_MARGIN=$(VTR_FUNC_SETUP_MARGIN) \
    VTR_SAVE_FIGURES=$(abspath $(3))/closed_func.figures VTR_PROTECT_IN=$(abspath $(3))/shift_protected.txt \
    $(call vtr_inputs,$(4),$(5),$(6),$(7))) \
  && $(call vtr_session,$(1),$(2),6_vtr_func,SIGNOFF_MODE=func VTR_SWAP=0 \
    VTR_JUDGE_FIGURES=$(abspath $(3))/closed_func.figures $(call vtr_inputs,$(3)/6_final.odb,$(5),$(6),$(7))) \
  && $(call vtr_session,$(1),$(2),6_vtr_shift,SIGNOFF_MODE=shift VTR_SWAP=0 \
    VTR_JUDGE_FIGURES=$(abspath $(3))/closed_shift.figures $(call vtr_inputs,$(3)/6_final.odb,$(5),$(6),$(7))) \
  && $(1) do-gds

# Sign-off's parasitics of the closed tile
# The closed tile is the eco variant (make tile-eco). The parasitics check alone extracts every corner
# into the out folder, without the rest of a run.
TILE_VTR_SIGNOFF = build/signoff/vpe_tile_closed
TILE_VTR_PARASITICS_INPUTS = signoff/vpe_tile.toml $(TILE_ROUTE_STAMPS)/eco.done
TILE_VTR_PARASITICS_RUN = signoff run signoff/vpe_tile.toml --only parasitics --out $(TILE_VTR_SIGNOFF) -j $(VTR_THREADS)
.PHONY: tile-vtr-parasitics
tile-vtr-parasitics: tile-eco
	@$(call run_stage,tile-vtr-parasitics,$(TILE_ROUTE_STAMPS)/vtr-parasitics.done,$(TILE_VTR_PARASITICS_INPUTS),$(TILE_VTR_PARASITICS_RUN),$(TILE_VTR_SIGNOFF)/parasitics/SS.spef)

# Recover the routed tile into its vtr variant
TILE_VTR_RESULTS = $(TILE_ROUTE_WORK)/results/asap7/vpe_tile/vtr
TILE_VTR_LOGS = $(TILE_ROUTE_WORK)/logs/asap7/vpe_tile/vtr
TILE_VTR_ORFS = $(TILE_ROUTE_ORFS) NUM_CORES=$(VTR_THREADS) FLOW_VARIANT=vtr
TILE_VTR_LIBS = $$(TC_NLDM_LIB_FILES)
TILE_VTR_INPUTS = $(VTR_SCRIPT) flow/scripts/pin_shapes.tcl mk/vtr.mk constraints/vpe_tile.sdc $(TILE_ROUTE_STAMPS)/vtr-parasitics.done
.PHONY: tile-vtr
tile-vtr: vtr-config-check tile-vtr-parasitics
	@$(call run_stage,tile-vtr,$(TILE_ROUTE_STAMPS)/vtr.done,$(TILE_VTR_INPUTS),$(call vtr_run,$(TILE_VTR_ORFS),$(TILE_VTR_LOGS),$(TILE_VTR_RESULTS),$(TILE_ECO_RESULTS)/6_final.odb,constraints/vpe_tile.sdc,$(TILE_VTR_SIGNOFF),$(TILE_VTR_LIBS)),$(TILE_VTR_RESULTS)/6_final.gds)

# The top's closed database
# eco is the variant of the top's timing ECO (make cluster-eco), and base the routed top of cluster-route.
CLUSTER_VTR_SOURCE ?= eco
CLUSTER_VTR_SOURCE_STAGE = $(if $(filter eco,$(CLUSTER_VTR_SOURCE)),eco,route)

# Sign-off's parasitics of the closed top
CLUSTER_VTR_SIGNOFF = build/signoff/vpe_cluster_closed
CLUSTER_VTR_PARASITICS_INPUTS = signoff/vpe_cluster.toml $(CLUSTER_STAMPS)/$(CLUSTER_VTR_SOURCE_STAGE)
CLUSTER_VTR_PARASITICS_RUN = signoff run signoff/vpe_cluster.toml -D flow_variant=$(CLUSTER_VTR_SOURCE) --only parasitics \
  --out $(CLUSTER_VTR_SIGNOFF) -j $(VTR_THREADS)
.PHONY: cluster-vtr-parasitics
cluster-vtr-parasitics: cluster-$(CLUSTER_VTR_SOURCE_STAGE)
	@$(call run_stage,cluster-vtr-parasitics,$(CLUSTER_STAMPS)/vtr-parasitics,$(CLUSTER_VTR_PARASITICS_INPUTS),$(CLUSTER_VTR_PARASITICS_RUN),$(CLUSTER_VTR_SIGNOFF)/parasitics/SS.spef)

# Recover the routed top into its vtr variant
# Its GDS takes the recovered tile's layout, which the top's own flow must then have been built around.
CLUSTER_VTR_TILE_GDS ?= $(TILE_VTR_RESULTS)/6_final.gds
CLUSTER_VTR_RESULTS = $(CLUSTER_WORK)/results/asap7/vpe_cluster/vtr
CLUSTER_VTR_LOGS = $(CLUSTER_WORK)/logs/asap7/vpe_cluster/vtr
CLUSTER_VTR_ORFS = $(CLUSTER_ORFS) NUM_CORES=$(VTR_THREADS) FLOW_VARIANT=vtr TILE_GDS=$(abspath $(CLUSTER_VTR_TILE_GDS))
CLUSTER_VTR_LIBS = $$(TC_NLDM_LIB_FILES) $$(SRAM_LIB) $$(TILE_VIEWS)/vpe_tile_typical.lib
CLUSTER_VTR_INPUTS = $(VTR_SCRIPT) flow/scripts/pin_shapes.tcl mk/vtr.mk constraints/vpe_cluster.sdc $(CLUSTER_STAMPS)/vtr-parasitics
.PHONY: cluster-vtr
cluster-vtr: vtr-config-check cluster-vtr-parasitics
	@$(call run_stage,cluster-vtr,$(CLUSTER_STAMPS)/vtr,$(CLUSTER_VTR_INPUTS),$(call vtr_run,$(CLUSTER_VTR_ORFS),$(CLUSTER_VTR_LOGS),$(CLUSTER_VTR_RESULTS),$(CLUSTER_WORK)/results/asap7/vpe_cluster/$(CLUSTER_VTR_SOURCE)/6_final.odb,constraints/vpe_cluster.sdc,$(CLUSTER_VTR_SIGNOFF),$(CLUSTER_VTR_LIBS)),$(CLUSTER_VTR_RESULTS)/6_final.gds)

# Hold each vtr configuration to its level's
# The command refuses a key set again over an include, so the vtr configurations are copies; this fails
# on any key that has drifted from the level's configuration.
.PHONY: vtr-config-check
vtr-config-check:
	python3 flow/scripts/vtr_config_check.py signoff/vpe_tile.toml signoff/vpe_tile_vtr.toml
	python3 flow/scripts/vtr_config_check.py signoff/vpe_cluster.toml signoff/vpe_cluster_vtr.toml
