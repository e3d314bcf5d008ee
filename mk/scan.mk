# Scan shift simulation

SCAN_LEVEL ?= tile
SCAN_NETLIST ?=
SCAN_TILE_NETLIST ?=
SCAN_DIR ?= build/scan/$(SCAN_LEVEL)
SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 1800
SCAN_CELL_MODELS ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
SCAN_SIMULATOR ?= verilator

.PHONY: scan-sim

# Trace the chains of a stitched netlist and shift a pattern through all of them
# The top takes its own netlist in SCAN_NETLIST and the tile's in SCAN_TILE_NETLIST.
scan-sim:
	SCAN_LEVEL=$(SCAN_LEVEL) SCAN_NETLIST=$(SCAN_NETLIST) SCAN_TILE_NETLIST=$(SCAN_TILE_NETLIST) \
	  SCAN_DIR=$(SCAN_DIR) SCAN_THREADS=$(SCAN_THREADS) SCAN_TIMEOUT=$(SCAN_TIMEOUT) \
	  SCAN_CELL_MODELS=$(SCAN_CELL_MODELS) SCAN_SIMULATOR=$(SCAN_SIMULATOR) tclsh flow/scripts/scan_sim.tcl
