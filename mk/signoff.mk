# Sign-off of both levels and the project's own checks

SIGNOFF_TILE_OUT = build/signoff/vpe_tile_vtr
SIGNOFF_CLUSTER_OUT = build/signoff/vpe_cluster_vtr
SIGNOFF_JOBS ?= 8
SIGNOFF_VTR_JOBS ?= 6
SIGNOFF_TILE_JOBS ?= 4
SIGNOFF_TILE_ODB = $(TILE_CLOSED_RESULTS)/6_final.odb
SIGNOFF_CLUSTER_ODB = $(CLUSTER_VTR_RESULTS)/6_final.odb

.PHONY: signoff signoff-tile signoff-cluster flat-timing signoff-checks

# Run the command on each level's closed database, then on its Vt-recovered one
# The closed tile is the eco variant of the routed tile (make tile-eco), and the recovered one the vtr
# variant (make tile-vtr), which is signed off on signoff/vpe_tile_vtr.toml and handed over. The top's
# levels check reads the tile's run from its default folder. Only SIGNOFF PASS counts, so an OPEN
# verdict, which exits 0, fails the target too.
# Arguments: configuration, jobs, log.
signoff_level = set -o pipefail; signoff run $(1) --record -j $(2) | tee $(3); grep -q '^SIGNOFF PASS' $(3)

signoff-tile: tile-closed-abstract
	@mkdir -p build
	@status=0; \
	$(call signoff_level,signoff/vpe_tile.toml,$(SIGNOFF_TILE_JOBS),build/signoff_tile.log) || status=1; \
	$(call signoff_level,signoff/vpe_tile_vtr.toml,$(SIGNOFF_TILE_JOBS),build/signoff_tile_vtr.log) || status=1; \
	exit $$status

# The closed top is the variant that CLUSTER_VTR_SOURCE names (the Makefile's default is repair), and
# both runs are told so, as the configurations' own defaults may differ.
# The closed top's run starts once its ECO is done and runs beside the Vt recovery and the recovered top's
# run, which only needs the closed database, so the two runs overlap (about 70 and 90 minutes each in
# cluster-signoff-5 and cluster-vtr-signoff-3). -k lets one run finish when the other misses.
.PHONY: signoff-cluster-closed signoff-cluster-vtr
signoff-cluster-closed: cluster-$(CLUSTER_VTR_SOURCE_STAGE)
	@mkdir -p build
	@$(call signoff_level,signoff/vpe_cluster.toml -D flow_variant=$(CLUSTER_VTR_SOURCE),$(SIGNOFF_JOBS),build/signoff_cluster.log)

signoff-cluster-vtr: cluster-vtr
	@mkdir -p build
	@$(call signoff_level,signoff/vpe_cluster_vtr.toml -D source_variant=$(CLUSTER_VTR_SOURCE),$(SIGNOFF_VTR_JOBS),build/signoff_cluster_vtr.log)

signoff-cluster:
	@$(MAKE) --no-print-directory -k -j2 signoff-cluster-closed signoff-cluster-vtr

# Time the whole hierarchy flat
# Both netlists and parasitics come from the two sign-off runs. Each mode and corner runs in a session of its own.
flat-timing:
	@mkdir -p build/flat
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    echo "flat-timing: $$mode $$corner"; \
	    FLAT_CORNER=$$corner SIGNOFF_MODE=$$mode \
	    FLAT_LIBS="$$(if [ $$corner = slow ]; then echo '$(call clock_cell_libs,SS)'; else echo '$(call clock_cell_libs,FF)'; fi) $(CLOCK_LIB_DIR)/fakeram_256x128.lib" \
	    FLAT_TILE_NETLIST=$(SIGNOFF_TILE_OUT)/layout/final.v FLAT_TILE_SPEF=$(SIGNOFF_TILE_OUT)/parasitics/$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi).spef \
	    FLAT_TOP_NETLIST=$(SIGNOFF_CLUSTER_OUT)/layout/final.v FLAT_TOP_SPEF=$(SIGNOFF_CLUSTER_OUT)/parasitics/$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi).spef \
	      sta -no_init -no_splash -threads 4 -exit flow/scripts/flat_timing.tcl > build/flat/$$mode-$$corner.log 2>&1 \
	      || status=1; \
	    grep '^flat_timing:' build/flat/$$mode-$$corner.log || { echo "flat-timing: no verdict in build/flat/$$mode-$$corner.log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# Run the project's own checks on the routed levels
# Each check runs even when one before it fails, and the summary names every failure.
signoff-checks:
	@failed=""; \
	run() { echo "signoff-checks: $$1"; shift; "$$@" || failed="$$failed $$name"; }; \
	name=flat-timing; run "flat timing" $(MAKE) --no-print-directory flat-timing; \
	name=scan-tile; run "scan shift, tile" $(MAKE) --no-print-directory scan-sim SCAN_LEVEL=tile \
	  SCAN_NETLIST=$(SIGNOFF_TILE_OUT)/layout/final.v; \
	name=scan-cluster; run "scan shift, top" $(MAKE) --no-print-directory scan-sim SCAN_LEVEL=cluster \
	  SCAN_NETLIST=$(SIGNOFF_CLUSTER_OUT)/layout/final.v SCAN_TILE_NETLIST=$(SIGNOFF_TILE_OUT)/layout/final.v; \
	name=rtl-drivers; run "RTL drivers" $(MAKE) --no-print-directory rtl-drivers; \
	name=xcheck; run "four-state simulation" $(MAKE) --no-print-directory xcheck; \
	name=vt-tile; run "Vt share, tile" $(MAKE) --no-print-directory vt-share VT_DB=$(SIGNOFF_TILE_ODB) \
	  VT_REPORT=$(CHECK_DIR)/vt_share_vpe_tile.rpt; \
	name=vt-cluster; run "Vt share, top" $(MAKE) --no-print-directory vt-share VT_DB=$(SIGNOFF_CLUSTER_ODB) \
	  VT_REPORT=$(CHECK_DIR)/vt_share_vpe_cluster.rpt; \
	name=utilization; run "tile utilization" $(MAKE) --no-print-directory utilization UTIL_DB=$(SIGNOFF_TILE_ODB); \
	name=clock-tile; run "tile clock" $(MAKE) --no-print-directory clock-report CLOCK_LEVEL=vpe_tile \
	  CLOCK_DB=$(SIGNOFF_TILE_ODB) CLOCK_SPEF=$(SIGNOFF_TILE_OUT)/parasitics/SS.spef; \
	name=clock-cluster; run "top clock" $(MAKE) --no-print-directory clock-report CLOCK_LEVEL=vpe_cluster \
	  CLOCK_DB=$(SIGNOFF_CLUSTER_ODB) CLOCK_TILE_VIEWS=$(TILE_CLOSED_ABSTRACT); \
	if [ -n "$$failed" ]; then echo "signoff-checks: FAIL:$$failed"; exit 1; fi; \
	echo "signoff-checks: PASS"

# Rebuild both levels from a clean checkout, sign them off and run the own checks
# A miss in one step does not stop the next, so one run shows every open item.
# The tile's sign-off runs beside the top's flow, and each step's start and end go to build/signoff_times.log.
signoff:
	@mkdir -p build; : > build/signoff_times.log; status=0; \
	stamp() { echo "$$(date -u '+%F %T') $$1" | tee -a build/signoff_times.log; }; \
	stamp "start"; \
	$(MAKE) --no-print-directory tile-closed-abstract || status=1; \
	stamp "tile routed, ECO and Vt recovery done, views written"; \
	$(MAKE) --no-print-directory -j2 signoff-tile cluster-route || status=1; \
	stamp "tile signed off, top routed"; \
	$(MAKE) --no-print-directory signoff-cluster || status=1; \
	stamp "top signed off"; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	stamp "own checks done"; \
	if [ $$status -ne 0 ]; then echo "signoff: not signed off, see the lines above"; exit 1; fi; \
	echo "signoff: both levels and the own checks passed"
