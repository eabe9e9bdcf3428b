# ----------------------------------------------------------------------------
# wrap.mk : testbench run through a full generation wrap
# ----------------------------------------------------------------------------

WRAP_BUILD     = $(abspath $(BUILD))/wrap
WRAP_VERILATOR ?= verilator
WRAP_ICG       = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
WRAP_BENCH     = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
WRAP_FILES     = $(FLOW_RTL) $(sort $(wildcard macros/*.v)) $(WRAP_ICG) $(WRAP_BENCH)
WRAP_ARGS      = +test=wrap +period_ns=1.176

# More than 524,288 allocations take over a million cycles, far beyond the
# bench budget of sign-off, so this run is not listed in design.json.
sim-wrap:
	@mkdir -p $(WRAP_BUILD)
	@echo "sim-wrap: building in $(WRAP_BUILD)/obj"
	@$(WRAP_VERILATOR) --binary --timing -j $(THREADS) --top-module sueca_tsu_tb --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --output-groups 4 --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(WRAP_BUILD)/obj -o wrap_bench $(WRAP_FILES) \
	  > $(WRAP_BUILD)/build.log 2>&1 || { grep -E "%Error" $(WRAP_BUILD)/build.log | head -20; exit 1; }
	@echo "sim-wrap: running, log in $(WRAP_BUILD)/wrap.log"
	@start=$$(date +%s); \
	$(WRAP_BUILD)/obj/wrap_bench $(WRAP_ARGS) +verilator+quiet > $(WRAP_BUILD)/wrap.log 2>&1; \
	status=$$?; \
	echo "sim-wrap: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E "^(NOTE|BENCH)" $(WRAP_BUILD)/wrap.log | tail -6; \
	last=$$(grep -v -E "^- " $(WRAP_BUILD)/wrap.log | tail -1); \
	if [ "$$status" != 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	  echo "sim-wrap: FAIL"; exit 1; \
	fi; \
	echo "sim-wrap: pass"

.PHONY: sim-wrap
