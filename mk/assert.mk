# ----------------------------------------------------------------------------
# assert.mk : testbench runs with the RTL's assertions
# ----------------------------------------------------------------------------

ASSERT_BUILD   = $(BUILD)/assert

# The clock gates instantiate the kit's cell, so the RTL runs with the cells'
# timing blocks off, as in the reset simulation.
ASSERT_SIM     = $(NETLIST_SIM_CMD)
ASSERT_ICG     = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ASSERT_MACROS  = $(sort $(wildcard macros/*.v))
ASSERT_TOP     = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
ASSERT_BENCH   = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ASSERT_PERIOD  = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
ASSERT_RUNS    = $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
ASSERT_BAD_RTL = $(ASSERT_BUILD)/bad/tsu_link_engine.sv

# The bench file goes first, so its time unit covers the files after it.
ASSERT_FILES     = $(ASSERT_BENCH) $(FLOW_RTL) $(ASSERT_MACROS) $(ASSERT_ICG)
ASSERT_BAD_FILES = $(ASSERT_BENCH) $(subst rtl/tsu_link_engine.sv,$(ASSERT_BAD_RTL),$(FLOW_RTL)) \
    $(ASSERT_MACROS) $(ASSERT_ICG)

# ============================================================================
# Runner
# ============================================================================

# $(1) set name, $(2) files, $(3) command that lists the runs' plusargs. Each
# run passes with exit 0, BENCH PASS as the bench's last verdict and no
# BENCH FAIL. The simulator exits 1 on a failed assertion or an $error.
define assert_runs
	@mkdir -p $(ASSERT_BUILD)/$(1)
	@printf '%s\n' $(2) > $(ASSERT_BUILD)/$(1)/files.f
	@start=$$(date +%s); failed=0; count=0; \
	while IFS= read -r run; do \
	  count=$$((count + 1)); \
	  name=$$(echo "$$run" | tr -d '+' | tr ' =' ',-'); \
	  log=$(ASSERT_BUILD)/$(1)/$$name.log; \
	  $(ASSERT_SIM) -f $(ASSERT_BUILD)/$(1)/files.f --top $(ASSERT_TOP) $$run +period_ns=$(ASSERT_PERIOD) \
	    > $$log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  if [ "$$status" != 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q "^BENCH FAIL" $$log; then \
	    echo "sim-assert $(1) $$run: FAIL, exit $$status, verdict '$$verdict', log $$log"; \
	    failed=$$((failed + 1)); \
	  else \
	    echo "sim-assert $(1) $$run: pass"; \
	  fi; \
	done < <($(3)); \
	echo "sim-assert $(1): $$failed of $$count runs failed, $$(( $$(date +%s) - start )) s"; \
	echo $$failed > $(ASSERT_BUILD)/$(1)/failed; \
	[ "$$count" != 0 ]
endef

# ============================================================================
# Targets
# ============================================================================

# Every run of the bench list in design.json.
sim-assert:
	$(call assert_runs,rtl,$(ASSERT_FILES),$(ASSERT_RUNS))
	@if [ "$$(cat $(ASSERT_BUILD)/rtl/failed)" != 0 ]; then echo "sim-assert: FAIL"; exit 1; fi
	@echo "sim-assert: pass"

# A link engine that lets a walk start while an append to the same task is
# in its result stage must fail the races run on the walker's early read.
sim-assert-bad:
	@$(PYTHON) tests/link/make_broken_copy.py --case result-stage --out $(ASSERT_BAD_RTL)
	$(call assert_runs,bad,$(ASSERT_BAD_FILES),echo +test=races)
	@log=$(ASSERT_BUILD)/bad/test-races.log; \
	if [ "$$(cat $(ASSERT_BUILD)/bad/failed)" = 0 ] || ! grep -q "u_link\.gen_lane\[[01]\]\.read_after_write" $$log; then \
	  echo "sim-assert-bad: the broken copy was not caught by its assertion"; exit 1; \
	fi; \
	grep -m 2 -B 1 "read_after_write" $$log; \
	echo "sim-assert-bad: the broken copy failed on its assertion"

.PHONY: sim-assert sim-assert-bad
