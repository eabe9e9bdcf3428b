# ----------------------------------------------------------------------------
# ci.mk : continuous integration steps and scan checks
# ----------------------------------------------------------------------------

CI_BUILD      = $(BUILD)/ci
SIGNOFF_TOML  = signoff/sueca_tsu.toml
PYTHON       ?= python3

# Placed layout of the flow, read by the early sign-off run and the scan checks
SCAN_DEF      = $(FLOW_PLACED_DEF)
SCAN_NETLIST  = $(FLOW_PLACED_NETLIST)
SCAN_BUILD    = $(CI_BUILD)/scan

# ============================================================================
# Steps
# ============================================================================

# Every step runs, whatever an earlier one gave, and each failure is counted.
# The bench sign-off, with its mutants and coverage, runs beside the layout
# steps so that the whole run stays within the CI budget.
CI_STEPS = place ci-early equivalence floorplan-check floorplan-check-bad spare-check-placed spare-check-bad \
    scan-check scan-shift scan-cases reset-sim reset-sim-bad sim-assert sim-assert-bad views-read-bad bounds-bench

ci:
	@mkdir -p $(CI_BUILD)
	@rm -f $(CI_BUILD)/ci-bench.rc
	@( $(MAKE) --no-print-directory ci-bench > $(CI_BUILD)/ci-bench.log 2>&1; \
	   echo $$? > $(CI_BUILD)/ci-bench.rc ) & \
	passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "---- $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; missed="$$missed $$step"; \
	  fi; \
	  echo "---- $$step: $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	wait; \
	echo "---- ci-bench"; \
	cat $(CI_BUILD)/ci-bench.log; \
	if [ "$$(cat $(CI_BUILD)/ci-bench.rc 2>/dev/null)" = "0" ]; then \
	  passed=$$((passed + 1)); echo "---- ci-bench: pass"; \
	else \
	  failed=$$((failed + 1)); missed="$$missed ci-bench"; echo "---- ci-bench: FAIL"; \
	fi; \
	if [ -n "$$missed" ]; then echo "failed steps:$$missed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-bench:
	signoff run $(SIGNOFF_TOML) --only lock,design,bench,mutants,coverage --out $(CI_BUILD)/so_bench

ci-early:
	@test -f $(SCAN_DEF) || { echo "ci-early: no placed layout $(SCAN_DEF)"; exit 1; }
	signoff run $(SIGNOFF_TOML) --early $(SCAN_DEF) --out $(CI_BUILD)/so_early

# ============================================================================
# Scan
# ============================================================================

scan-check:
	@mkdir -p $(SCAN_BUILD)
	@test -f $(SCAN_DEF) || { echo "scan-check: no placed layout $(SCAN_DEF)"; exit 1; }
	$(PYTHON) scripts/check_scan.py --def $(SCAN_DEF) --json $(SCAN_BUILD)/chains.json

scan-shift: scan-check
	@test -f $(SCAN_NETLIST) || { echo "scan-shift: no placed netlist $(SCAN_NETLIST)"; exit 1; }
	SCAN_SIM="$(NETLIST_SIM_CMD)" $(PYTHON) tests/scan/scan_shift.py --netlist $(SCAN_NETLIST) \
	  --chains $(SCAN_BUILD)/chains.json --models $(wildcard macros/*.v) --out $(SCAN_BUILD)/shift

# The kept cases: the good ones must pass, and each bad one must fail with
# the miss that it was made for.
scan-cases:
	SCAN_SIM="$(NETLIST_SIM_CMD)" $(PYTHON) tests/scan/check_cases.py $(SCAN_BUILD)/cases

.PHONY: ci ci-bench ci-early scan-check scan-shift scan-cases
