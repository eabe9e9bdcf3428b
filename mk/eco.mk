# ----------------------------------------------------------------------------
# eco.mk : constrained kit and the late kit ECO
# ----------------------------------------------------------------------------

ECO_BUILD     := $(abspath $(BUILD))/eco
ECO_KIT       := $(ECO_BUILD)/kit
ECO_RESULTS   := $(ECO_BUILD)/orfs/results/asap7/sueca_tsu/eco
ECO_REPORTS   := $(ECO_BUILD)/reports
ECO_INSTALLED := $(FLOW_HOME)/platforms/asap7

# The frozen design's routed database. Another start can be given with
# ECO_START_STAGE empty, so that the flow is not run.
ECO_START       ?= $(FLOW_FINAL_ODB)
ECO_START_DEF   ?= $(FLOW_FINAL_DEF)
ECO_START_SYNTH ?= $(FLOW_NETLIST)
ECO_START_STAGE ?= final

# ============================================================================
# Views
# ============================================================================

# Liberty by corner, as the platform lists it, with the macros' own views
eco_libs = $(foreach vt,LVT RVT SLVT, \
    $(1)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
    $(1)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
    $(1)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
    $(1)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
    $(1)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib) \
    $(foreach m,$(FLOW_MACRO_MASTERS),$(1)/lib/NLDM/$(m).lib)

ECO_KIT_VIEWS   = ECO_SLOW_LIBS="$(call eco_libs,$(ECO_KIT),SS)" ECO_FAST_LIBS="$(call eco_libs,$(ECO_KIT),FF)"
ECO_STOCK_VIEWS = ECO_SLOW_LIBS="$(call eco_libs,$(ECO_INSTALLED),SS)" ECO_FAST_LIBS="$(call eco_libs,$(ECO_INSTALLED),FF)"

# Rows take fill of their own flavour
ECO_FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10, \
    $(cell)_ASAP7_75t_$(vt)))

ECO_ENV = ECO_THREADS=$(THREADS) ECO_SDC=$(abspath $(FLOW_SDC)) FLOW_ROOT_DIR=$(CURDIR) \
    FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_SHIFT_SDC=$(abspath $(FLOW_SHIFT_SDC))

# ============================================================================
# Constrained kit
# ============================================================================

eco-kit: $(ECO_KIT)/banned_cells.txt

$(ECO_KIT)/banned_cells.txt: eco/make_kit.py
	rm -rf $(ECO_KIT)
	$(PYTHON) eco/make_kit.py --platform $(ECO_INSTALLED) --out $(ECO_KIT) --scale 1.10

# ============================================================================
# ECO
# ============================================================================

ECO_START_COPY = $(ECO_BUILD)/start/6_final.odb
ECO_KIT_STAMP  = $(ECO_KIT)/banned_cells.txt

# The synthesized netlist goes with the start, as the reference for
# equivalence in sign-off
# The frozen design's variables are set by a make include read after this
# one, so the start is expanded a second time.
.SECONDEXPANSION:
$(ECO_START_COPY): $$(ECO_START)
	mkdir -p $(dir $@)
	cp $(ECO_START_SYNTH) $(dir $@)/synth.v
	cp $(ECO_START_DEF) $(dir $@)/6_final.def
	cp $(ECO_START) $@

# Equivalence reference: the frozen synthesized netlist with the same
# replacement, read with the installed LEFs since it holds banned cells
ECO_LEFS = $(ECO_INSTALLED)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(ECO_INSTALLED)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach m,$(FLOW_MACRO_MASTERS),$(ECO_INSTALLED)/lef/$(m).lef)

$(ECO_BUILD)/start/synth_eco.v: $(ECO_START_COPY) $(ECO_KIT_STAMP) eco/reference.tcl eco/replace.tcl
	mkdir -p $(ECO_REPORTS)
	ECO_LEFS="$(ECO_LEFS)" ECO_SYNTH=$(ECO_BUILD)/start/synth.v ECO_TOP=sueca_tsu ECO_KIT=$(ECO_KIT) \
	  ECO_REPORT=$(ECO_REPORTS)/reference_replaced.rpt ECO_REFERENCE=$@ FLOW_ROOT_DIR=$(CURDIR) \
	  $(PNR_CMD) eco/reference.tcl > $(ECO_REPORTS)/reference.log 2>&1 || { tail -20 $(ECO_REPORTS)/reference.log; exit 1; }
	grep "^eco:" $(ECO_REPORTS)/reference.log

# Slack of the frozen design is taken twice, on the installed kit and on the
# new capacitance. The stock views stay in that second run, because the
# constrained Liberty has no timing for the banned cells still in it.
$(ECO_REPORTS)/before.rpt: $(ECO_START_COPY) $(ECO_KIT_STAMP) eco/report.tcl
	mkdir -p $(ECO_REPORTS)
	$(ECO_ENV) $(ECO_STOCK_VIEWS) ECO_REPORT_NAME=frozen ECO_REPORT_DIR=$(ECO_REPORTS) \
	  ECO_REPORT_ODB=$(ECO_START_COPY) ECO_SET_RC=$(ECO_INSTALLED)/setRC.tcl \
	  ECO_RCX_RULES=$(ECO_INSTALLED)/rcx_patterns.rules \
	  $(PNR_CMD) eco/report.tcl > $(ECO_REPORTS)/frozen.log 2>&1 || { tail -20 $(ECO_REPORTS)/frozen.log; exit 1; }
	$(ECO_ENV) $(ECO_STOCK_VIEWS) ECO_REPORT_NAME=before ECO_REPORT_DIR=$(ECO_REPORTS) \
	  ECO_REPORT_ODB=$(ECO_START_COPY) ECO_SET_RC=$(ECO_KIT)/setRC.tcl \
	  ECO_RCX_RULES=$(ECO_KIT)/rcx_patterns.rules \
	  $(PNR_CMD) eco/report.tcl > $(ECO_REPORTS)/before.log 2>&1 || { tail -20 $(ECO_REPORTS)/before.log; exit 1; }
	cat $(ECO_REPORTS)/frozen.rpt $@

$(ECO_RESULTS)/6_final.odb: $(ECO_REPORTS)/before.rpt eco/eco.tcl eco/replace.tcl flow/hooks/repair.tcl \
    flow/hooks/sram_loops.tcl tools/hooks/estimate_rules.tcl tools/hooks/eco_repair.tcl $(FLOW_SDC) \
    $(FLOW_SHIFT_SDC)
	mkdir -p $(ECO_RESULTS)
	rm -f $@
	$(ECO_ENV) $(ECO_KIT_VIEWS) ECO_KIT=$(ECO_KIT) ECO_START_ODB=$(ECO_START_COPY) \
	  ECO_OUT=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) ECO_DONT_USE="$(SYNTH_DONT_USE) ICG*" \
	  ECO_FILL_CELLS="$(ECO_FILL_CELLS)" SETUP_SLACK_MARGIN=20 HOLD_SLACK_MARGIN=10 \
	  FLOW_RCX_RULES=$(ECO_KIT)/rcx_patterns.rules \
	  $(PNR_CMD) eco/eco.tcl > $(ECO_BUILD)/eco.log 2>&1 || { tail -30 $(ECO_BUILD)/eco.log; exit 1; }
	grep "^eco:" $(ECO_BUILD)/eco.log

# The GDS merge of the stock flow, run on the ECO's DEF against the
# constrained kit
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(subst /results/,/logs/,$(ECO_RESULTS)) $(subst /results/,/reports/,$(ECO_RESULTS))
	$(FLOW_ORFS_MAKE) WORK_HOME=$(ECO_BUILD)/orfs FLOW_VARIANT=eco PLATFORM_DIR=$(ECO_KIT) do-gds \
	  > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	ls -l $@

$(ECO_REPORTS)/after.rpt: $(ECO_RESULTS)/6_final.odb eco/report.tcl
	$(ECO_ENV) $(ECO_KIT_VIEWS) ECO_REPORT_NAME=after ECO_REPORT_DIR=$(ECO_REPORTS) \
	  ECO_REPORT_ODB=$< ECO_SET_RC=$(ECO_KIT)/setRC.tcl \
	  ECO_RCX_RULES=$(ECO_KIT)/rcx_patterns.rules \
	  $(PNR_CMD) eco/report.tcl > $(ECO_REPORTS)/after.log 2>&1 || { tail -20 $(ECO_REPORTS)/after.log; exit 1; }
	cat $(ECO_REPORTS)/frozen.rpt $(ECO_REPORTS)/before.rpt $@

eco-reference: $(ECO_BUILD)/start/synth_eco.v
eco-before: $(ECO_REPORTS)/before.rpt
eco-run:    $(ECO_RESULTS)/6_final.odb
eco-gds:    $(ECO_RESULTS)/6_final.gds
eco-after:  $(ECO_REPORTS)/after.rpt

# ============================================================================
# Checks
# ============================================================================

ECO_CHECK = $(PYTHON) eco/check_eco.py --banned $(ECO_KIT)/banned_cells.txt

eco-check: eco-kit eco-run
	$(ECO_CHECK) --netlist $(ECO_RESULTS)/6_final.v --def $(ECO_RESULTS)/6_final.def \
	  --frozen-def $(ECO_BUILD)/start/6_final.def

# The layout against the ECO's change record. No frozen cell may move, leave
# or change its master unless the record lists it, and only resized cells
# may move. The frozen placement exceptions of the ECO's sign-off are the
# record's removed cells and its resized cells that moved, written only when
# the check passes.
ECO_CHANGES_CHECK = $(PYTHON) eco/check_changes.py --fill $(ECO_FILL_CELLS)
ECO_EXCEPT        = $(ECO_BUILD)/frozen_except.toml

$(ECO_EXCEPT): $(ECO_RESULTS)/6_final.odb eco/check_changes.py
	$(ECO_CHANGES_CHECK) --frozen-def $(ECO_BUILD)/start/6_final.def --def $(ECO_RESULTS)/6_final.def \
	  --changes $(ECO_RESULTS)/eco_changes.txt --except $@

eco-changes: $(ECO_EXCEPT)

# The kept bad case moves, removes, resizes and adds cells outside its record,
# and must fail with each of them, name none of the changes that the record
# allows and write no exceptions
ECO_MOVED_CASE := tests/cases/eco_moved

eco-changes-bad:
	@mkdir -p $(ECO_BUILD)
	@rm -f $(ECO_BUILD)/changes_bad.toml
	@$(ECO_CHANGES_CHECK) --frozen-def $(ECO_MOVED_CASE)/frozen.def --def $(ECO_MOVED_CASE)/eco.def \
	    --changes $(ECO_MOVED_CASE)/changes.txt --except $(ECO_BUILD)/changes_bad.toml \
	    > $(ECO_BUILD)/changes_bad.log 2>&1; status=$$?; \
	  cat $(ECO_BUILD)/changes_bad.log; \
	  if [ $$status -ne 1 ]; then echo "eco-changes-bad: exit $$status, expected 1"; exit 1; fi; \
	  while IFS= read -r miss; do \
	    grep -qF "FAIL $$miss" $(ECO_BUILD)/changes_bad.log \
	      || { echo "eco-changes-bad: not reported: $$miss"; exit 1; }; \
	  done < $(ECO_MOVED_CASE)/expected.txt; \
	  while IFS= read -r name; do \
	    grep "^FAIL" $(ECO_BUILD)/changes_bad.log | grep -qF "$$name" \
	      && { echo "eco-changes-bad: allowed change reported: $$name"; exit 1; }; \
	  done < $(ECO_MOVED_CASE)/allowed.txt; \
	  test ! -e $(ECO_BUILD)/changes_bad.toml || { echo "eco-changes-bad: exceptions written"; exit 1; }; \
	  echo "eco-changes-bad: the bad case failed with every expected miss and wrote no exceptions"

# The specification's Vt mix, the scan chains and equivalence with the RTL,
# by the frozen design's own checks
eco-vt-check: eco-run
	$(PYTHON) scripts/check_vt.py --def $(ECO_RESULTS)/6_final.def --max-slvt-pct $(VT_MAX_SLVT_PCT) \
	  --macros $(FLOW_MACRO_MASTERS)

eco-scan-check: eco-run
	$(MAKE) --no-print-directory scan-check scan-shift SCAN_DEF=$(ECO_RESULTS)/6_final.def \
	  SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_BUILD=$(ECO_BUILD)/scan

eco-equivalence: eco-run
	$(EQ_PROVE) --netlist $(ECO_RESULTS)/6_final.v --work $(ECO_BUILD)/eq --expect equivalent

# Each replacement, on one instance of every banned cell, against the
# installed Liberty functions. A copy with one gate of the first full adder's
# sum changed must fail. The kept case of open outputs must come out with no
# cell that drives nothing, and a copy with one such cell added must fail.
ECO_TEST       = $(ECO_BUILD)/replace
ECO_TEST_LIBS  = $(foreach vt,LVT RVT SLVT SRAM, \
    $(ECO_INSTALLED)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ECO_INSTALLED)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ECO_INSTALLED)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ECO_INSTALLED)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
ECO_TEST_CHECK = $(PYTHON) eco/replace_test.py --banned $(ECO_KIT)/banned_cells.txt --libs $(ECO_TEST_LIBS)
ECO_OPEN_CASE := tests/cases/eco_open/open_outputs.v

# $(1) netlist, $(2) top module, $(3) output name in the test folder
eco_replace_run = REPLACE_LEFS="$(ECO_INSTALLED)/lef/asap7_tech_1x_201209.lef \
    $(wildcard $(ECO_INSTALLED)/lef/asap7sc7p5t_28_*_1x_220121a.lef)" \
  REPLACE_NETLIST=$(1) REPLACE_TOP=$(2) REPLACE_BANNED=$(ECO_KIT)/banned_cells.txt \
  REPLACE_REPORT=$(ECO_TEST)/$(3).rpt REPLACE_OUT=$(ECO_TEST)/$(3).v FLOW_ROOT_DIR=$(CURDIR) \
  $(PNR_CMD) eco/replace_test.tcl > $(ECO_TEST)/$(3).log 2>&1 || { tail -20 $(ECO_TEST)/$(3).log; exit 1; }

eco-replace-test: eco-kit
	mkdir -p $(ECO_TEST)
	$(ECO_TEST_CHECK) --write $(ECO_TEST)/cases.v
	$(call eco_replace_run,$(ECO_TEST)/cases.v,replace_cases,replaced)
	$(ECO_TEST_CHECK) --check $(ECO_TEST)/replaced.v
	sed '0,/XNOR2x1_ASAP7_75t_L /s//XOR2x1_ASAP7_75t_L /' $(ECO_TEST)/replaced.v > $(ECO_TEST)/replaced_bad.v
	@cmp -s $(ECO_TEST)/replaced.v $(ECO_TEST)/replaced_bad.v && { echo "eco-replace-test: bad copy not changed"; exit 1; }; \
	  $(ECO_TEST_CHECK) --check $(ECO_TEST)/replaced_bad.v > $(ECO_TEST)/bad.log 2>&1; status=$$?; \
	  cat $(ECO_TEST)/bad.log; \
	  if [ $$status -ne 1 ]; then echo "eco-replace-test: bad copy exit $$status, expected 1"; exit 1; fi; \
	  grep -q "^FAIL FAx1_ASAP7_75t_L SN" $(ECO_TEST)/bad.log || { echo "eco-replace-test: bad sum not reported"; exit 1; }; \
	  echo "eco-replace-test: the changed copy failed on the full adder's sum"
	$(call eco_replace_run,$(ECO_OPEN_CASE),replace_open,open_replaced)
	$(ECO_TEST_CHECK) --case $(ECO_OPEN_CASE) --check $(ECO_TEST)/open_replaced.v
	sed '/^endmodule/i OR2x2_ASAP7_75t_L open_bad (.A(a), .B(b), .Y(open_bad_net));' \
	  $(ECO_TEST)/open_replaced.v > $(ECO_TEST)/open_replaced_bad.v
	@$(ECO_TEST_CHECK) --case $(ECO_OPEN_CASE) --check $(ECO_TEST)/open_replaced_bad.v > $(ECO_TEST)/open_bad.log 2>&1; \
	  status=$$?; \
	  cat $(ECO_TEST)/open_bad.log; \
	  if [ $$status -ne 1 ]; then echo "eco-replace-test: open bad copy exit $$status, expected 1"; exit 1; fi; \
	  grep -q "^FAIL open_bad (OR2x2_ASAP7_75t_L) Y drives no load" $(ECO_TEST)/open_bad.log \
	    || { echo "eco-replace-test: open bad cell not reported"; exit 1; }; \
	  echo "eco-replace-test: the copy with a cell on an open net failed"

# The kept bad case must fail with every miss that it was made for
ECO_BAD_CASE := tests/cases/eco_bad

eco-check-bad: eco-kit
	@$(ECO_CHECK) --netlist $(ECO_BAD_CASE)/eco.v --def $(ECO_BAD_CASE)/eco.def \
	    --frozen-def $(ECO_BAD_CASE)/frozen.def > $(ECO_BUILD)/check_bad.log 2>&1; status=$$?; \
	  cat $(ECO_BUILD)/check_bad.log; \
	  if [ $$status -ne 1 ]; then echo "eco-check-bad: exit $$status, expected 1"; exit 1; fi; \
	  while IFS= read -r miss; do \
	    grep -qF "FAIL $$miss" $(ECO_BUILD)/check_bad.log \
	      || { echo "eco-check-bad: not reported: $$miss"; exit 1; }; \
	  done < $(ECO_BAD_CASE)/expected.txt; \
	  echo "eco-check-bad: the bad case failed with every expected miss"

# ============================================================================
# Whole ECO
# ============================================================================

# Sign-off of the ECO database, one whole run at a time on the machine
eco-signoff: eco-gds eco-reference eco-changes
	signoff run signoff/sueca_tsu_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sueca_tsu_eco

# The frozen design is brought up to date first. Every step runs, whatever
# an earlier one gave.
eco: eco-kit $(ECO_START_STAGE)
	$(MAKE) --no-print-directory --keep-going eco-reference eco-gds eco-after eco-check eco-check-bad eco-changes \
	  eco-changes-bad eco-vt-check eco-scan-check eco-equivalence eco-replace-test

.PHONY: eco-kit eco-reference eco-before eco-run eco-gds eco-after eco-check eco-check-bad \
    eco-changes eco-changes-bad eco-vt-check eco-scan-check eco-equivalence eco-replace-test eco-signoff eco
