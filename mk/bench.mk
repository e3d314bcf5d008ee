# Testbench build and runs

BENCH_DIR := build/bench
BENCH_RTL := $(sort $(wildcard rtl/*.v))
BENCH_CELLS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v
BENCH_SOURCES := model/vpe_model.sv tb/vpe_tb.sv
BENCH_PERIOD_NS := 1.176
BENCH_RUNS := test=ops test=sat32 test=workload test=forward test=stalls test=fill \
              test=reconfig test=errors test=drain_all test=core_reset test=apb_reset test=stalls,seed=2,clk_scale=1.7

# Four build threads, no tracing, and large functions split to shorten the build
# VPE_RTL_PROBES compiles the testbench's probes of RTL signals, which gate netlists do not keep.
BENCH_FLAGS := --binary --timing -O3 --x-assign fast --x-initial fast -j 4 --output-split 10000 --output-split-cfuncs 1000 \
               -Wno-fatal -Wno-lint -Wno-style --top-module vpe_tb +define+VPE_RTL_PROBES

RUN ?=

.PHONY: bench bench-build bench-model

bench-build: $(BENCH_DIR)/vpe_tb

$(BENCH_DIR)/vpe_tb: $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj -o vpe_tb $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SOURCES)
	cp $(BENCH_DIR)/obj/vpe_tb $@

# Run each entry, with commas between plusargs as in RUN=test=stalls,seed=2,clk_scale=1.7
bench: $(BENCH_DIR)/vpe_tb
	@status=0; \
	for run in $(if $(RUN),$(RUN),$(BENCH_RUNS)); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/vpe_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf 'bench %-22s %6.2f s  %s\n' "$$run" "$$(echo "$$end - $$start" | bc)" "$$last"; \
	  grep '^FIGURE' $$log | sed 's/^/      /'; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

bench-model:
	mkdir -p $(BENCH_DIR)/model
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module vpe_model_tb \
	  -Mdir $(BENCH_DIR)/model -o vpe_model_tb model/vpe_model.sv tb/vpe_model_tb.sv
	$(BENCH_DIR)/model/vpe_model_tb | tee $(BENCH_DIR)/model.log
	test "$$(grep -v "^- " $(BENCH_DIR)/model.log | tail -n 1)" = "BENCH PASS"
