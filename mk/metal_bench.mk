# ----------------------------------------------------------------------------
# metal_bench.mk : credit excess testbench on patched and frozen RTL
# ----------------------------------------------------------------------------

EXCESS_BUILD   = $(BUILD)/excess
EXCESS_TB      = tests/bench/sueca_tsu_excess_tb.sv
EXCESS_TOP     = sueca_tsu_excess_tb
EXCESS_CASES   = excess ignored no_excess w1c set_clear dispatch_edge core_reset apb_reset \
                 apb_reset_ctrl init_write init_zero
EXCESS_ICG     = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
EXCESS_MACROS  = $(sort $(wildcard macros/*.v))
EXCESS_PERIOD  = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# The clock gates instantiate the kit's cell, so the RTL runs with the
# cells' timing blocks off, as in the assertion runs.
EXCESS_SIM     = $(NETLIST_SIM_CMD)

# ============================================================================
# Runner
# ============================================================================

# $(1) set name, $(2) design description whose RTL is simulated, $(3) pass
# when every case must pass, fail when every case must fail. A case passes
# with exit 0, BENCH PASS as its last verdict and no BENCH FAIL. It fails
# when the bench reports BENCH FAIL. A run with neither verdict did not run,
# which fails the target either way.
define excess_runs
	@mkdir -p $(EXCESS_BUILD)/$(1)
	@{ echo $(EXCESS_TB); \
	   $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(2); \
	   printf '%s\n' $(EXCESS_MACROS) $(EXCESS_ICG); } > $(EXCESS_BUILD)/$(1)/files.f
	@start=$$(date +%s%N); wrong=0; \
	for name in $(EXCESS_CASES); do \
	  log=$(EXCESS_BUILD)/$(1)/$$name.log; \
	  began=$$(date +%s%N); \
	  $(EXCESS_SIM) -f $(EXCESS_BUILD)/$(1)/files.f --top $(EXCESS_TOP) +test=$$name \
	    +period_ns=$(EXCESS_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  took=$$(awk -v n=$$(( $$(date +%s%N) - began )) 'BEGIN { printf "%.1f", n / 1e9 }'); \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  first=$$(grep -m 1 "^BENCH FAIL test" $$log | sed 's/^BENCH FAIL test [a-z0-9_]* //'); \
	  if [ "$$status" = 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $$log; then \
	    outcome=pass; \
	  elif grep -q "^BENCH FAIL" $$log; then \
	    outcome=fail; \
	  else \
	    outcome=none; \
	  fi; \
	  if [ $$outcome = none ]; then \
	    echo "$@ $$name: did not run, exit $$status, no verdict, log $$log"; wrong=$$((wrong + 1)); \
	  elif [ $$outcome = $(3) ] && [ $$outcome = pass ]; then \
	    echo "$@ $$name: pass, $$took s"; \
	  elif [ $$outcome = $(3) ]; then \
	    echo "$@ $$name: fails as required, $$took s, '$$verdict', first: $$first"; \
	  elif [ $$outcome = fail ]; then \
	    echo "$@ $$name: FAIL, $$took s, exit $$status, '$$verdict', first: $$first, log $$log"; wrong=$$((wrong + 1)); \
	  else \
	    echo "$@ $$name: PASSES on this RTL, $$took s, so it does not test the flag, log $$log"; wrong=$$((wrong + 1)); \
	  fi; \
	done; \
	echo "$@: $$wrong of $(words $(EXCESS_CASES)) cases wrong, $$(( ($$(date +%s%N) - start) / 1000000000 )) s"; \
	[ $$wrong = 0 ]
endef

# ============================================================================
# Targets
# ============================================================================

# Every case on the RTL copy with the credit excess patch applied. The
# fragment that makes the copy is read after this one, so the copy is
# reached through its target.
excess-bench: metal-rtl
	$(call excess_runs,patched,$(METAL_BUILD)/design.json,pass)

# Every case on the frozen RTL, which has no flag, must fail.
excess-bench-unpatched:
	$(call excess_runs,frozen,design.json,fail)

.PHONY: excess-bench excess-bench-unpatched
