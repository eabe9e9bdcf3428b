# ----------------------------------------------------------------------------
# signoff.mk : full build, sign-off run and the project's own checks
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/sueca_tsu.toml
SIGNOFF_OUT    := $(BUILD)/signoff/sueca_tsu
SIGNOFF_CHECKS := $(FLOW_BUILD)/checks

# --record renews runs/signoff.csv from a release run. The sign-off command's
# jobs are set apart from the layout's threads, so that a release run keeps
# the layout of the thread count it was closed at.
SIGNOFF_FLAGS  ?=
SIGNOFF_JOBS   ?= $(THREADS)

# ============================================================================
# Limits of the project's own checks
# ============================================================================

# The specification's Vt mix
VT_MAX_SLVT_PCT = 25

# Skew of the core clock across every register and macro clock pin, held to
# 5% of the period as sign-off holds the port registers, and insertion delay
# to a quarter of the period, which the timing model passes to the top. The
# APB clock is reported only.
ECO_CLOCK_LIMITS = core_clk:59:294

# The ECO keeps the frozen tree on wires of 10% more capacitance, which
# makes it later. The frozen tree is held to a lower insertion target that
# leaves room for that rise, derived in the specification's clock tree
# section.
CLOCK_LIMITS = core_clk:59:284

# ============================================================================
# Checks of the routed block
# ============================================================================

vt-check: final
	$(PYTHON) scripts/check_vt.py --def $(FLOW_FINAL_DEF) --max-slvt-pct $(VT_MAX_SLVT_PCT) \
	  --macros $(FLOW_MACRO_MASTERS)

clock-check: views
	$(PYTHON) scripts/check_clock.py --clock $(CLOCK_LIMITS) \
	  slow=$(VIEW_DIR)/clock_arrivals_slow.tsv fast=$(VIEW_DIR)/clock_arrivals_fast.tsv

# The ECO's tree is the one handed off, held to the limits themselves
eco-clock-check: eco-views
	$(PYTHON) scripts/check_clock.py --clock $(ECO_CLOCK_LIMITS) \
	  slow=$(ECO_VIEW_DIR)/clock_arrivals_slow.tsv fast=$(ECO_VIEW_DIR)/clock_arrivals_fast.tsv

# Cells by kind, the source of the specification's size table. It is a
# report and holds no limit, but fails on a file that it cannot read.
size-report: final
	@mkdir -p $(SIGNOFF_CHECKS)
	@set -o pipefail; $(PYTHON) scripts/count_cells.py --netlist $(FLOW_NETLIST) --def $(FLOW_FINAL_DEF) \
	  --lef $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS) | tee $(SIGNOFF_CHECKS)/size_report.rst

# Strings of hold cells traced to the pins they pad, and put in classes by
# their worst early path in each mode at FF on the final extraction
FLOW_HOLD_PATTERN := ^(hold|clkdly_crossing)

hold-report: final
	@for mode in func shift; do \
	  FLOW_ODB=$(FLOW_FINAL_ODB) FLOW_LIBS="$(FLOW_FF_LIBS) $(FLOW_MACRO_LIBS)" \
	  FLOW_SDC=$(abspath constraints/$$mode.sdc) FLOW_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  FLOW_TSV=$(FLOW_BUILD)/hold_$$mode.tsv FLOW_HOLD_PATTERN='$(FLOW_HOLD_PATTERN)' \
	    $(PNR_CMD) flow/checks/hold_classes.tcl > $(FLOW_BUILD)/hold_$$mode.log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/hold_$$mode.log; exit 1; }; \
	  grep "^hold classes" $(FLOW_BUILD)/hold_$$mode.log; \
	done
	$(PYTHON) scripts/hold_classes.py $(FLOW_BUILD)/hold_func.tsv $(FLOW_BUILD)/hold_shift.tsv

final-scan-check: final
	$(MAKE) --no-print-directory scan-check scan-shift SCAN_DEF=$(FLOW_FINAL_DEF) \
	  SCAN_NETLIST=$(FLOW_FINAL_NETLIST) SCAN_BUILD=$(SIGNOFF_CHECKS)/scan

# The kept bad cases must fail
vt-check-bad:
	@$(PYTHON) scripts/check_vt.py --def tests/cases/vt_bad/placed.def --max-slvt-pct $(VT_MAX_SLVT_PCT); \
	  status=$$?; if [ $$status -ne 1 ]; then echo "vt-check-bad: exit $$status, expected 1"; exit 1; fi; \
	  echo "vt-check-bad: the bad case failed"

clock-check-bad:
	@$(PYTHON) scripts/check_clock.py --clock $(CLOCK_LIMITS) slow=tests/cases/clock_bad/clock_arrivals.tsv; \
	  status=$$?; if [ $$status -ne 1 ]; then echo "clock-check-bad: exit $$status, expected 1"; exit 1; fi; \
	  echo "clock-check-bad: the bad case failed"

# The bad case places a cell of a library that the flow does not read. The
# message is checked as well, since a crash also exits with 1.
size-report-bad:
	@output=$$($(PYTHON) scripts/count_cells.py --netlist tests/cases/size_bad/synth.v \
	  --def tests/cases/size_bad/final.def --lef $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS) 2>&1); \
	  status=$$?; echo "$$output"; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL masters missing from the LEF files: HB1xp67_ASAP7_75t_SRAM" <<< "$$output"; then \
	    echo "size-report-bad: exit $$status without the expected failure"; exit 1; fi; \
	  echo "size-report-bad: the bad case failed"

# ============================================================================
# Sign-off
# ============================================================================

# Every step runs, whatever an earlier one gave, and each failure is counted.
# Only one whole sign-off run may go at a time on the machine.
# The floorplan check reads the placed DEF, since the final DEF carries no
# routing blockages in the notch.
SIGNOFF_STEPS = gds views views-read signoff-run final-scan-check floorplan-check spare-check vt-check clock-check \
    size-report hold-report spare-check-bad vt-check-bad clock-check-bad size-report-bad views-read-bad reset-sim reset-sim-bad \
    reset-sim-netlist sim-assert sim-assert-bad bounds-bench perf perf-bad perf-cores-bad sim-wrap sim-wrap-bad mutant-proof eco eco-views \
    eco-views-read eco-clock-check eco-spare-check eco-signoff metal-rtl-bad excess-bench excess-bench-unpatched \
    metal metal-compare-bad metal-checks metal-spare-check metal-views metal-views-read metal-clock-check metal-signoff

signoff:
	@mkdir -p $(SIGNOFF_CHECKS)
	@passed=0; failed=0; missed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "---- $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); missed="$$missed $$step"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "failed steps:$$missed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# A whole run at 90,000 cells takes over 30 GB with every core, so its
# threads are pinned.
signoff-run: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

.PHONY: vt-check clock-check eco-clock-check size-report hold-report final-scan-check vt-check-bad clock-check-bad size-report-bad \
    size-report-bad signoff signoff-run
