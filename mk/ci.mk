# Continuous integration

CI_DIR := build/ci
CI_JOBS ?= 8
CI_TILE_GP = $(TILE_RESULTS)/3_3_place_gp.odb
CI_CLUSTER_WORK = $(CURDIR)/$(CI_DIR)/cluster

.PHONY: ci ci-function ci-flow ci-tile-views

# Run the function checks beside the flow
ci:
	@mkdir -p $(CI_DIR)
	@echo "ci: function checks and flow side by side, each printed when it ends"
	@$(MAKE) --no-print-directory -j2 --output-sync=target ci-function ci-flow
	@echo "ci: 2 passed, 0 failed"

# Lock, design, bench and coverage at both levels, mutants at the top, the RTL's drivers and the four-state bench
ci-function:
	@mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory rtl-drivers
	$(MAKE) --no-print-directory xcheck
	signoff run signoff/vpe_cluster.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/signoff_cluster
	signoff run signoff/vpe_tile.toml --only lock,design,bench,coverage -j 4 --out $(CI_DIR)/signoff_tile

# The tile through global placement, the top's floorplan, their checks, and both levels' constraints
ci-flow: tile-gp-check ci-tile-views
	TILE_DB=$(CI_TILE_GP) TILE_STAGE=global openroad -exit -no_init -no_splash -threads 4 flow/scripts/check_tile_floorplan.tcl
	signoff run signoff/vpe_tile.toml --early $(CI_TILE_GP) -j 4 --out $(CI_DIR)/early_tile
	$(MAKE) --no-print-directory cluster-floorplan CLUSTER_TILE_VIEWS=$(CURDIR)/$(CI_DIR)/tile_views CLUSTER_WORK=$(CI_CLUSTER_WORK)
	CLUSTER_ODB=$(CI_CLUSTER_WORK)/results/asap7/vpe_cluster/base/2_floorplan.odb CLUSTER_STAGE=floorplan \
	  openroad -exit -no_init -no_splash -threads 4 flow/scripts/cluster_check_floorplan.tcl
	signoff run signoff/vpe_cluster.toml --early $(CI_CLUSTER_WORK)/results/asap7/vpe_cluster/base/1_2_yosys.v \
	  -D tile_views=$(CI_DIR)/tile_views -j 4 --out $(CI_DIR)/early_cluster

# Views of the globally placed tile for the top's synthesis
ci-tile-views: tile-gp
	$(call tile_abstract_run,3_3_place_gp,$(CI_DIR)/tile_views)
