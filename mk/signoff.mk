# Sign-off of both levels and the project's own checks

SIGNOFF_TILE_OUT = build/signoff/vpe_tile
SIGNOFF_CLUSTER_OUT = build/signoff/vpe_cluster
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-tile signoff-cluster flat-timing

# Run the command on the routed tile, then on the routed top
# The top's levels check reads the tile's run from its default folder.
signoff-tile: tile-route tile-route-abstract
	signoff run signoff/vpe_tile.toml -j $(SIGNOFF_JOBS)

signoff-cluster: cluster-route
	signoff run signoff/vpe_cluster.toml -j $(SIGNOFF_JOBS)

# Time the whole hierarchy flat
# Both netlists and parasitics come from the two sign-off runs. Each mode and corner runs in a session of its own.
flat-timing:
	@mkdir -p build/flat
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    echo "flat-timing: $$mode $$corner"; \
	    FLAT_CORNER=$$corner SIGNOFF_MODE=$$mode FLOW_HOME=$(FLOW_HOME) \
	    FLAT_TILE_NETLIST=$(SIGNOFF_TILE_OUT)/layout/final.v FLAT_TILE_SPEF=$(SIGNOFF_TILE_OUT)/parasitics/$$corner.spef \
	    FLAT_TOP_NETLIST=$(SIGNOFF_CLUSTER_OUT)/layout/final.v FLAT_TOP_SPEF=$(SIGNOFF_CLUSTER_OUT)/parasitics/$$corner.spef \
	      sta -no_init -no_splash -threads 4 -exit flow/scripts/flat_timing.tcl > build/flat/$$mode-$$corner.log 2>&1 \
	      || status=1; \
	    grep '^flat_timing:' build/flat/$$mode-$$corner.log || { echo "flat-timing: no verdict in build/flat/$$mode-$$corner.log"; status=1; }; \
	  done; \
	done; \
	exit $$status
