# Sonorant-VPE build

SHELL := /bin/bash
.DEFAULT_GOAL := help

# The top's closed database: the repair variant (make cluster-eco-repair); eco takes the timing ECO's
# threshold swaps alone, base the routed top. Sign-off's configurations name the same variant.
CLUSTER_VTR_SOURCE ?= repair

# Pull in the unit fragments
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make ci          checks that CI runs on every change"
	@echo "make bench       the testbench on RTL (RUN=test=NAME for one run)"
	@echo "make tile-place  the PE tile through placement"
	@echo "make tile-route  the PE tile through routing to GDS"
	@echo "make cluster-route  the cluster top through routing to GDS"
	@echo "make signoff     both levels to GDS, the sign-off command and the project's own checks"
	@echo "make xcheck      four-state simulation of the RTL: reset, traffic and forwarding enables"
	@echo "make rtl-drivers every used RTL net has one driver and no logic loop"
	@echo "make scan-sim    scan shift simulation (SCAN_LEVEL, SCAN_NETLIST)"
	@echo "make flat-timing flat timing of the top with its tiles, from the sign-off runs"
