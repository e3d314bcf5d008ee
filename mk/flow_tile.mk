# PE tile flow through placement

TILE_WORK ?= build/flow/vpe_tile
TILE_VERILOG ?= $(addprefix rtl/,vpe_tile.v vpe_context_table.v vpe_picker.v vpe_round_robin.v vpe_token_queue.v \
	vpe_addr_gen.v vpe_clock_gate.v vpe_read_port.v vpe_issue_stage.v vpe_credit_return.v vpe_datapath.v)
TILE_FLOW_HOME := $(or $(FLOW_HOME),/opt/orfs/flow)
TILE_RESULTS = $(TILE_WORK)/results/asap7/vpe_tile/base
TILE_STAMPS = $(TILE_WORK)/stamps
TILE_ABSTRACT = $(TILE_WORK)/abstract

# Call ORFS with four threads
# ORFS runs its steps one at a time (-j1), because a caller's parallel make would otherwise start a step
# before the one it reads from.
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan
# twin, SDF* cells come only from the scan swap, and ICG* is left usable for the RTL's clock gates.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*
TILE_ORFS = $(MAKE) -j1 --no-print-directory -C $(TILE_FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/vpe_tile/config.mk) \
	WORK_HOME=$(abspath $(TILE_WORK)) \
	TILE_VERILOG="$(abspath $(TILE_VERILOG))" \
	DONT_USE_CELLS="$(TILE_DONT_USE)" \
	NUM_CORES=4

# Stage inputs
# The netlist stage copies the SDC for the later stages, so the SDC is one of its inputs.
TILE_NETLIST_INPUTS = $(TILE_VERILOG) constraints/vpe_tile.sdc flow/vpe_tile/config.mk mk/flow_tile.mk
TILE_SYNTH_INPUTS = flow/vpe_tile/config.mk flow/scripts/tile_scan_swap.tcl flow/scripts/tile_wire_rc.tcl
TILE_FLOORPLAN_INPUTS = flow/vpe_tile/config.mk flow/scripts/tile_outline.tcl flow/scripts/tile_power_grid.tcl
TILE_GP_INPUTS = flow/vpe_tile/config.mk flow/scripts/tile_pins.tcl flow/scripts/tile_scan_stitch.tcl \
	flow/scripts/connect_supplies.tcl
TILE_PLACE_INPUTS = flow/vpe_tile/config.mk flow/scripts/tile_place_repair.tcl flow/scripts/connect_supplies.tcl
TILE_ABSTRACT_INPUTS = flow/vpe_tile/config.mk flow/scripts/tile_lef_obstruct.py

# Stages
# Each stage lists the previous stage's stamp among its inputs.
.PHONY: tile-netlist
tile-netlist:
	@$(call run_stage,tile-netlist,$(TILE_STAMPS)/netlist.done,$(TILE_NETLIST_INPUTS),$(TILE_ORFS) do-yosys-canonicalize do-yosys,$(TILE_RESULTS)/1_2_yosys.v)

.PHONY: tile-synth
tile-synth: tile-netlist
	@$(call run_stage,tile-synth,$(TILE_STAMPS)/synth.done,$(TILE_SYNTH_INPUTS) $(TILE_STAMPS)/netlist.done,$(TILE_ORFS) do-1_synth,$(TILE_RESULTS)/1_synth.odb)

.PHONY: tile-floorplan
tile-floorplan: tile-synth
	@$(call run_stage,tile-floorplan,$(TILE_STAMPS)/floorplan.done,$(TILE_FLOORPLAN_INPUTS) $(TILE_STAMPS)/synth.done,$(TILE_ORFS) do-floorplan,$(TILE_RESULTS)/2_floorplan.odb)

.PHONY: tile-gp
tile-gp: tile-floorplan
	@$(call run_stage,tile-gp,$(TILE_STAMPS)/gp.done,$(TILE_GP_INPUTS) $(TILE_STAMPS)/floorplan.done,$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(TILE_RESULTS)/3_3_place_gp.odb)

.PHONY: tile-place
tile-place: tile-gp
	@$(call run_stage,tile-place,$(TILE_STAMPS)/place.done,$(TILE_PLACE_INPUTS) $(TILE_STAMPS)/gp.done,$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(TILE_RESULTS)/3_place.odb)

# Abstract of the placed tile, one corner a session
# With both corners loaded, the fast view gets the slow clock-to-output and hides hold at the top.
# Arguments: source database stem, destination folder.
tile_abstract_run = mkdir -p $(2) \
	&& $(TILE_ORFS) do-generate_abstract ABSTRACT_SOURCE=$(1) CORNERS=slow \
	&& mv $(TILE_RESULTS)/vpe_tile_slow.lib $(2)/vpe_tile_slow.lib \
	&& $(TILE_ORFS) do-generate_abstract ABSTRACT_SOURCE=$(1) CORNERS=fast \
	&& mv $(TILE_RESULTS)/vpe_tile_fast.lib $(2)/vpe_tile_fast.lib \
	&& $(TILE_ORFS) do-generate_abstract ABSTRACT_SOURCE=$(1) CORNERS=typical \
	&& mv $(TILE_RESULTS)/vpe_tile_typical.lib $(2)/vpe_tile_typical.lib \
	&& cp $(TILE_RESULTS)/vpe_tile.lef $(2)/vpe_tile.lef \
	&& python3 flow/scripts/tile_lef_obstruct.py $(2)/vpe_tile.lef

.PHONY: tile-abstract
tile-abstract: tile-place
	@$(call run_stage,tile-abstract,$(TILE_STAMPS)/abstract.done,$(TILE_ABSTRACT_INPUTS) $(TILE_STAMPS)/place.done,$(call tile_abstract_run,3_place,$(TILE_ABSTRACT)),$(TILE_ABSTRACT)/vpe_tile.lef)

# Floorplan and scan check on the placed tile
.PHONY: tile-check
tile-check: tile-place
	TILE_DB=$(TILE_RESULTS)/3_place.odb openroad -exit -no_init -no_splash -threads 4 flow/scripts/check_tile_floorplan.tcl

# Placement checks on the globally placed tile
# They fail on a constraint that matches nothing, an unconstrained endpoint, an illegal macro or an
# open supply pin.
.PHONY: tile-gp-check
tile-gp-check: tile-gp
	@rm -f $(TILE_WORK)/gp_check.verdict
	@$(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/placement_checks.tcl) \
	  CHECK_DB=$(abspath $(TILE_RESULTS)/3_3_place_gp.odb) CHECK_SDC=$(abspath constraints/vpe_tile.sdc) \
	  CHECK_VERDICT=$(abspath $(TILE_WORK)/gp_check.verdict) 2>&1 | grep -v 'STA-1111\|^read_liberty'
	@test "$$(cat $(TILE_WORK)/gp_check.verdict 2>/dev/null)" = PASS
