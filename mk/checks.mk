# Project checks beside sign-off

CHECK_DIR := build/checks
CHECK_OPENROAD = openroad -exit -no_init -no_splash -threads 4
CHECK_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

.PHONY: xcheck rtl-drivers vt-share utilization clock-report

# RTL of the two RTL checks
# RTL_OVERRIDE names a folder whose files replace the RTL files of the same name, for a check's bad inputs.
RTL_OVERRIDE ?=
CHECK_RTL = $(foreach file,$(sort $(wildcard rtl/*.v)),$(or $(wildcard $(RTL_OVERRIDE)/$(notdir $(file))),$(file)))
CHECK_CELLS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v

# Name each replaced file, and fail on a file that replaces none (the check's name is the argument)
define check_rtl_override
	@if [ -n "$(RTL_OVERRIDE)" ]; then \
	  for file in $(RTL_OVERRIDE)/*.v; do \
	    [ -f "rtl/$$(basename $$file)" ] || { echo "$(1): $$file replaces no RTL file"; echo "$(1): FAIL"; exit 1; }; \
	    echo "$(1): rtl/$$(basename $$file) replaced by $$file"; \
	  done; \
	fi
endef

# Four-state simulation from unknown flops
XCHECK_DIR := $(CHECK_DIR)/xcheck

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@command -v iverilog >/dev/null && command -v vvp >/dev/null \
	  || { echo "xcheck: iverilog or vvp not on the path"; echo "xcheck: FAIL"; exit 1; }
	$(call check_rtl_override,xcheck)
	@echo "xcheck: $$(iverilog -V 2>&1 | head -n 1)"
	@echo "xcheck: compiling $(words $(CHECK_RTL)) RTL files with the clock gate and SRAM models"
	@iverilog -g2012 -Wall -Wno-timescale -Wno-implicit-dimensions -o $(XCHECK_DIR)/vpe_xcheck_tb.vvp -s vpe_xcheck_tb \
	  $(CHECK_CELLS) $(CHECK_RTL) tb/vpe_xcheck_tb.sv > $(XCHECK_DIR)/compile.log 2>&1 \
	  || { cat $(XCHECK_DIR)/compile.log; echo "xcheck: FAIL"; exit 1; }
	@echo "xcheck: compiled, $$(grep -c warning $(XCHECK_DIR)/compile.log) warnings in $(XCHECK_DIR)/compile.log"
	@set -o pipefail; vvp -n $(XCHECK_DIR)/vpe_xcheck_tb.vvp | tee $(XCHECK_DIR)/xcheck.log \
	  || { echo "xcheck: simulator failed"; echo "xcheck: FAIL"; exit 1; }
	@if [ "$$(tail -n 1 $(XCHECK_DIR)/xcheck.log)" = "XCHECK PASS" ]; then \
	  echo "xcheck: PASS"; \
	else \
	  echo "xcheck: FAIL"; exit 1; \
	fi

# Drivers of every RTL net
# Yosys elaborates the RTL under vpe_cluster, with the clock gate and SRAM cells as black boxes, and
# 'check -assert' fails on a used net without a driver, a net with two drivers or a logic loop.
# A bit left without a driver reads 0 in the two-state simulations of the bench, so only this check and the
# four-state bench see it.
RTL_DRIVERS_DIR := $(CHECK_DIR)/rtl_drivers

rtl-drivers:
	@mkdir -p $(RTL_DRIVERS_DIR)
	@command -v yosys >/dev/null || { echo "rtl-drivers: yosys not on the path"; echo "rtl-drivers: FAIL"; exit 1; }
	$(call check_rtl_override,rtl-drivers)
	@echo "rtl-drivers: $$(yosys -V 2>&1 | head -n 1)"
	@echo "rtl-drivers: $(words $(CHECK_RTL)) RTL files under vpe_cluster"
	@yosys -l $(RTL_DRIVERS_DIR)/yosys.log -q -p "read_verilog -lib $(CHECK_CELLS); read_verilog -sv $(CHECK_RTL); \
	  hierarchy -check -top vpe_cluster; proc; check -assert" > /dev/null 2>&1; \
	status=$$?; \
	grep -E "^Warning: .*(driver|loop)|^ERROR" $(RTL_DRIVERS_DIR)/yosys.log | sed 's/^/rtl-drivers: /'; \
	reported=$$(sed -n 's/^Found and reported \([0-9]*\) problems\.$$/\1/p' $(RTL_DRIVERS_DIR)/yosys.log); \
	if [ $$status -eq 0 ] && [ "$$reported" = "0" ]; then \
	  echo "rtl-drivers: 0 problems, log in $(RTL_DRIVERS_DIR)/yosys.log"; echo "rtl-drivers: PASS"; \
	else \
	  echo "rtl-drivers: yosys exit $$status, $${reported:-no count of} problems, log in $(RTL_DRIVERS_DIR)/yosys.log"; \
	  echo "rtl-drivers: FAIL"; exit 1; \
	fi

# Threshold voltage share of one database
VT_DB ?=
VT_REPORT ?= $(CHECK_DIR)/vt_share_$(basename $(notdir $(VT_DB))).rpt

vt-share:
	@mkdir -p $(CHECK_DIR) $(dir $(VT_REPORT))
	@test -n "$(VT_DB)" || { echo "vt-share: give the database as VT_DB=..."; echo "vt-share: FAIL"; exit 1; }
	@report=$(VT_REPORT); \
	set -o pipefail; \
	VT_DB=$(VT_DB) $(CHECK_OPENROAD) flow/scripts/vt_share.tcl 2>&1 | tee $$report; \
	status=$$?; \
	echo "vt-share: report in $$report"; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $$report)" = "vt_share: PASS" ]

# Utilization of one database
UTIL_DB ?=

utilization:
	@mkdir -p $(CHECK_DIR)
	@test -n "$(UTIL_DB)" || { echo "utilization: give the database as UTIL_DB=..."; echo "utilization: FAIL"; exit 1; }
	@report=$(CHECK_DIR)/utilization_$(basename $(notdir $(UTIL_DB))).rpt; \
	set -o pipefail; \
	UTIL_DB=$(UTIL_DB) $(CHECK_OPENROAD) flow/scripts/utilization.tcl 2>&1 | tee $$report; \
	status=$$?; \
	echo "utilization: report in $$report"; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $$report)" = "utilization: PASS" ]

# Clock arrival and skew of one database, slow corner then fast
# CLOCK_LEVEL picks the constraints and libraries, vpe_tile or vpe_cluster. CLOCK_SPEF replaces the
# estimated wires, and CLOCK_SKEW_LIMIT is the largest skew in percent of each clock's period.
CLOCK_DB ?=
CLOCK_LEVEL ?= vpe_tile
CLOCK_SPEF ?=
CLOCK_SKEW_LIMIT ?= 5
CLOCK_TILE_VIEWS ?= build/flow/vpe_tile/abstract
CLOCK_LIB_DIR = $(CHECK_PLATFORM)/lib/NLDM

# The kit's standard cell libraries of one corner, SS or FF, as the platform lists them
clock_cell_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(CLOCK_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
CLOCK_MACRO_LIBS_slow = $(if $(filter vpe_cluster,$(CLOCK_LEVEL)),$(CLOCK_LIB_DIR)/fakeram_256x128.lib $(CLOCK_TILE_VIEWS)/vpe_tile_slow.lib)
CLOCK_MACRO_LIBS_fast = $(if $(filter vpe_cluster,$(CLOCK_LEVEL)),$(CLOCK_LIB_DIR)/fakeram_256x128.lib $(CLOCK_TILE_VIEWS)/vpe_tile_fast.lib)
CLOCK_LIBS_slow = $(call clock_cell_libs,SS) $(CLOCK_MACRO_LIBS_slow)
CLOCK_LIBS_fast = $(call clock_cell_libs,FF) $(CLOCK_MACRO_LIBS_fast)

# Wire parasitics as each level's flow sets them
CLOCK_RC = $(if $(filter vpe_tile,$(CLOCK_LEVEL)),flow/scripts/tile_wire_rc.tcl,$(CHECK_PLATFORM)/setRC.tcl)

clock-report:
	@mkdir -p $(CHECK_DIR)
	@test -n "$(CLOCK_DB)" || { echo "clock-report: give the database as CLOCK_DB=..."; echo "clock-report: FAIL"; exit 1; }
	@set -o pipefail; \
	failed=0; \
	for corner in slow fast; do \
	  report=$(CHECK_DIR)/clock_$(basename $(notdir $(CLOCK_DB)))_$$corner.rpt; \
	  libs="$(CLOCK_LIBS_slow)"; \
	  [ $$corner = fast ] && libs="$(CLOCK_LIBS_fast)"; \
	  echo "clock-report: $$corner corner"; \
	  PLATFORM_DIR=$(CHECK_PLATFORM) CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=constraints/$(CLOCK_LEVEL).sdc CLOCK_RC=$(CLOCK_RC) \
	    CLOCK_LIBS="$$libs" CLOCK_CORNER=$$corner CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	    $(CHECK_OPENROAD) flow/scripts/clock_report.tcl 2>&1 | tee $$report | grep --line-buffered '^clock_report:'; \
	  status=$$?; \
	  echo "clock-report: full log in $$report"; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $$report)" = "clock_report: PASS" ] || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "clock-report: PASS"; else echo "clock-report: FAIL"; exit 1; fi
