# ----------------------------------------------------------------------------
# bounds_bench.mk : completion rate and intake latency testbench
# ----------------------------------------------------------------------------

BOUNDS_BUILD   = $(BUILD)/bounds
BOUNDS_TB      = tests/bench/sueca_tsu_bounds_tb.sv
BOUNDS_TOP     = sueca_tsu_bounds_tb
BOUNDS_CASES   = cmpl_rate_0 cmpl_rate_1 cmpl_rate_2 cmpl_rate_3 cmpl_rate_none \
    writer_dead_readers reader_dead_readers writer_running_1 writer_running_2 \
    writer_running_among

# Listed misses: the design does not meet these cases (README, open items).
# They run every time and must fail; one that passes fails the target, so
# that the list is brought up to date.
BOUNDS_MISSES  = writer_reading_2 writer_reading_among
BOUNDS_ICG     = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BOUNDS_MACROS  = $(sort $(wildcard macros/*.v))
BOUNDS_PERIOD  = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# The clock gates instantiate the kit's cell, so the RTL runs with the
# cells' timing blocks off, as in the assertion runs.
BOUNDS_SIM     = $(NETLIST_SIM_CMD)

# ============================================================================
# Targets
# ============================================================================

# Every case on the RTL of design.json. A case passes with exit 0, BENCH
# PASS as its last verdict and no BENCH FAIL, and fails with BENCH FAIL. A
# run with neither verdict did not run, which fails the target.
bounds-bench:
	@mkdir -p $(BOUNDS_BUILD)
	@{ echo $(BOUNDS_TB); \
	   $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'; \
	   printf '%s\n' $(BOUNDS_MACROS) $(BOUNDS_ICG); } > $(BOUNDS_BUILD)/files.f
	@start=$$(date +%s%N); wrong=0; \
	for name in $(BOUNDS_CASES) $(BOUNDS_MISSES); do \
	  case " $(BOUNDS_MISSES) " in *" $$name "*) want=fail ;; *) want=pass ;; esac; \
	  log=$(BOUNDS_BUILD)/$$name.log; \
	  began=$$(date +%s%N); \
	  $(BOUNDS_SIM) -f $(BOUNDS_BUILD)/files.f --top $(BOUNDS_TOP) +test=$$name \
	    +period_ns=$(BOUNDS_PERIOD) > $$log 2>&1; \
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
	  elif [ $$outcome = pass ] && [ $$want = pass ]; then \
	    echo "$@ $$name: pass, $$took s"; \
	  elif [ $$outcome = fail ] && [ $$want = fail ]; then \
	    echo "$@ $$name: listed miss, fails, $$took s, first: $$first"; \
	  elif [ $$outcome = pass ]; then \
	    echo "$@ $$name: listed miss PASSES now, $$took s, take it off the list"; wrong=$$((wrong + 1)); \
	  else \
	    echo "$@ $$name: FAIL, $$took s, exit $$status, first: $$first, log $$log"; wrong=$$((wrong + 1)); \
	  fi; \
	done; \
	echo "$@: $$wrong of $(words $(BOUNDS_CASES) $(BOUNDS_MISSES)) cases wrong, $(words $(BOUNDS_MISSES)) listed misses, $$(( ($$(date +%s%N) - start) / 1000000000 )) s"; \
	[ $$wrong = 0 ]

.PHONY: bounds-bench
