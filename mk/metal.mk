# ----------------------------------------------------------------------------
# metal.mk : functional change in metal on the kit ECO database
# ----------------------------------------------------------------------------

METAL_BUILD   := $(abspath $(BUILD))/metal
METAL_RESULTS := $(METAL_BUILD)/orfs/results/asap7/sueca_tsu/metal
METAL_REPORTS := $(METAL_BUILD)/reports
METAL_SYNTH   := $(METAL_BUILD)/synth/sueca_tsu.v
METAL_DESIGN  := $(METAL_BUILD)/design.json
METAL_START   := $(METAL_BUILD)/start

# The kit ECO's routed database and its constrained kit. Another start can
# be given with all three files.
METAL_KIT           ?= $(ECO_KIT)
METAL_START_ODB     ?= $(ECO_RESULTS)/6_final.odb
METAL_START_DEF     ?= $(ECO_RESULTS)/6_final.def
METAL_START_NETLIST ?= $(ECO_RESULTS)/6_final.v

# Registers that the change may touch at most. An empty list or a longer one
# means that the wrong netlists were compared.
METAL_MAX_REGISTERS ?= 8

METAL_SPARE_PATTERN ?= spare_*
METAL_SCAN_PORTS    := scan_out*

METAL_SLOW_LIBS = $(call eco_libs,$(METAL_KIT),SS)
METAL_FAST_LIBS = $(call eco_libs,$(METAL_KIT),FF)
METAL_SCRIPTS   = eco/metal/netlist.py
METAL_PYTHON    = $(PYTHON) -u

# ============================================================================
# Synthesis of the changed RTL
# ============================================================================

# The frozen synthesis with the banned cells of the constrained kit also
# barred, so that the constrained Liberty reads the netlist
METAL_DONT_USE = $(SYNTH_DONT_USE) $$(cat $(METAL_KIT)/banned_cells.txt)
METAL_RTL_FILES = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))')

$(METAL_SYNTH): $(METAL_DESIGN) $(METAL_KIT)/banned_cells.txt $(FLOW_SDC) $(SYNTH_SCRIPT_FILE) tools/tools.mk
	mkdir -p $(dir $@)
	rm -f $@
	SYNTH_THREADS=$(THREADS) SYNTH_OUT_DIR=$(dir $@) DESIGN_NAME=sueca_tsu \
	  SYNTH_EFFORT=medium SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=/opt/signoff \
	  SYNTH_RTL_FILES="$(METAL_RTL_FILES)" SYNTH_CELL_LIBS="$(FLOW_SS_LIBS)" \
	  SYNTH_MACRO_LIBS="$(FLOW_MACRO_LIBS)" SYNTH_TECH_LEF=$(FLOW_TECH_LEF) \
	  SYNTH_LEFS="$(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)" SYNTH_DONT_USE="$(METAL_DONT_USE)" \
	  $(SYNTH_CMD) > $(dir $@)/synth.log 2>&1 || { tail -20 $(dir $@)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(dir $@)/synth.log
	mv $(dir $@)/synth.v $@

# ============================================================================
# Start
# ============================================================================

$(METAL_START)/6_final.odb: $(METAL_START_ODB)
	mkdir -p $(dir $@)
	cp $(METAL_START_DEF) $(dir $@)/6_final.def
	cp $(METAL_START_NETLIST) $(dir $@)/6_final.v
	cp $(METAL_START_ODB) $@

# ============================================================================
# Change: registers, cones and spares
# ============================================================================

# Registers whose next state differs between the database and the changed
# netlist, and the new ones, by name
$(METAL_BUILD)/change/registers.txt: $(METAL_START)/6_final.odb $(METAL_SYNTH) eco/metal/find_change.py \
    $(METAL_SCRIPTS)
	mkdir -p $(dir $@)
	$(METAL_PYTHON) eco/metal/find_change.py --libs $(METAL_SLOW_LIBS) --database $(METAL_START)/6_final.v \
	  --changed $(METAL_SYNTH) --ignore-ports '$(METAL_SCAN_PORTS)' --spares '$(METAL_SPARE_PATTERN)' \
	  --max-registers $(METAL_MAX_REGISTERS) --work $(dir $@) --out $@.new
	mv $@.new $@

# Their cones mapped onto the spare kinds of the database
$(METAL_BUILD)/map/plan.txt: $(METAL_BUILD)/change/registers.txt eco/metal/map_cones.py $(METAL_SCRIPTS)
	mkdir -p $(dir $@)
	$(METAL_PYTHON) eco/metal/map_cones.py --libs $(METAL_SLOW_LIBS) --database $(METAL_START)/6_final.v \
	  --changed $(METAL_SYNTH) --changes $< --spares '$(METAL_SPARE_PATTERN)' --work $(dir $@) --plan $@.new
	mv $@.new $@

# Spares wired and the changed nets routed again
$(METAL_RESULTS)/6_final.odb: $(METAL_BUILD)/map/plan.txt eco/metal/metal.tcl $(FLOW_SDC)
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS)
	rm -f $@
	METAL_THREADS=$(THREADS) METAL_SLOW_LIBS="$(METAL_SLOW_LIBS)" METAL_FAST_LIBS="$(METAL_FAST_LIBS)" \
	  METAL_START_ODB=$(METAL_START)/6_final.odb METAL_SDC=$(abspath $(FLOW_SDC)) \
	  METAL_SPARE_PATTERN='$(METAL_SPARE_PATTERN)' METAL_PLAN=$< METAL_OUT=$(METAL_RESULTS) \
	  METAL_REPORTS=$(METAL_REPORTS) \
	  $(PNR_CMD) eco/metal/metal.tcl > $(METAL_BUILD)/metal.log 2>&1 || { tail -30 $(METAL_BUILD)/metal.log; exit 1; }
	grep "^metal:" $(METAL_BUILD)/metal.log

# The finished database against the changed netlist: every register, the
# spare flops under their new names, must be proven equal
$(METAL_BUILD)/compare/registers.txt: $(METAL_RESULTS)/6_final.odb eco/metal/find_change.py $(METAL_SCRIPTS)
	mkdir -p $(dir $@)
	$(METAL_PYTHON) eco/metal/find_change.py --libs $(METAL_SLOW_LIBS) --database $(METAL_RESULTS)/6_final.v \
	  --changed $(METAL_SYNTH) --ignore-ports '$(METAL_SCAN_PORTS)' --spares '$(METAL_SPARE_PATTERN)' \
	  --max-registers $(METAL_MAX_REGISTERS) --record $(METAL_RESULTS)/metal_spares.txt --expect-same \
	  --work $(dir $@) --out $@.new
	mv $@.new $@

# The GDS merge of the stock flow, run on the DEF against the constrained kit
$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.odb
	mkdir -p $(subst /results/,/logs/,$(METAL_RESULTS)) $(subst /results/,/reports/,$(METAL_RESULTS))
	$(FLOW_ORFS_MAKE) WORK_HOME=$(METAL_BUILD)/orfs FLOW_VARIANT=metal PLATFORM_DIR=$(METAL_KIT) do-gds \
	  > $(METAL_BUILD)/gds.log 2>&1 || { tail -20 $(METAL_BUILD)/gds.log; exit 1; }
	ls -l $@

# ============================================================================
# Timing
# ============================================================================

# Extracted slack of a database on the constrained kit in both modes.
# $(1) database, $(2) report name
metal_report = for mode in func shift; do \
	  ECO_THREADS=$(THREADS) FLOW_ROOT_DIR=$(CURDIR) ECO_SDC=$(abspath constraints)/$$mode.sdc \
	  ECO_SLOW_LIBS="$(METAL_SLOW_LIBS)" ECO_FAST_LIBS="$(METAL_FAST_LIBS)" \
	  ECO_REPORT_NAME=$(2)_$$mode ECO_REPORT_DIR=$(METAL_REPORTS) ECO_REPORT_ODB=$(1) \
	  ECO_SET_RC=$(METAL_KIT)/setRC.tcl ECO_RCX_RULES=$(METAL_KIT)/rcx_patterns.rules \
	  $(PNR_CMD) eco/report.tcl > $(METAL_REPORTS)/$(2)_$$mode.log 2>&1 \
	    || { tail -20 $(METAL_REPORTS)/$(2)_$$mode.log; exit 1; }; \
	done

$(METAL_REPORTS)/before_func.rpt: $(METAL_START)/6_final.odb eco/report.tcl
	mkdir -p $(METAL_REPORTS)
	$(call metal_report,$(METAL_START)/6_final.odb,before)
	cat $(METAL_REPORTS)/before_func.rpt $(METAL_REPORTS)/before_shift.rpt

# The change's own paths: every path into a changed or new register, on the
# extraction of the after report
$(METAL_REPORTS)/after_func.rpt: $(METAL_RESULTS)/6_final.odb eco/report.tcl eco/metal/paths.tcl
	mkdir -p $(METAL_REPORTS)
	$(call metal_report,$(METAL_RESULTS)/6_final.odb,after)
	for mode in func shift; do \
	  METAL_THREADS=$(THREADS) METAL_SLOW_LIBS="$(METAL_SLOW_LIBS)" METAL_FAST_LIBS="$(METAL_FAST_LIBS)" \
	  METAL_ODB=$(METAL_RESULTS)/6_final.odb METAL_SDC=$(abspath constraints)/$$mode.sdc \
	  METAL_SPEF=$(METAL_REPORTS)/after_$$mode.spef METAL_RECORD=$(METAL_RESULTS)/metal_spares.txt \
	  METAL_PATHS=$(METAL_REPORTS)/change_$$mode METAL_MODE=$$mode \
	  $(PNR_CMD) eco/metal/paths.tcl > $(METAL_REPORTS)/change_$$mode.log 2>&1 \
	    || { tail -20 $(METAL_REPORTS)/change_$$mode.log; exit 1; }; \
	done
	cat $(METAL_REPORTS)/before_func.rpt $(METAL_REPORTS)/before_shift.rpt \
	  $(METAL_REPORTS)/after_func.rpt $(METAL_REPORTS)/after_shift.rpt \
	  $(METAL_REPORTS)/change_func.rpt $(METAL_REPORTS)/change_shift.rpt

# ============================================================================
# Bad case
# ============================================================================

# The kept bad case changes one register's logic and adds one. The proof of
# a finished change must fail on both, and the search for a change must fail
# on two equal netlists.
METAL_CHANGE_BAD := tests/cases/metal_change_bad

metal-compare-bad:
	@mkdir -p $(METAL_BUILD)/compare_bad
	@$(METAL_PYTHON) eco/metal/find_change.py --libs $(FLOW_SS_LIBS) --database $(METAL_CHANGE_BAD)/database.v \
	    --changed $(METAL_CHANGE_BAD)/changed.v --max-registers $(METAL_MAX_REGISTERS) --expect-same \
	    --work $(METAL_BUILD)/compare_bad/changed --out $(METAL_BUILD)/compare_bad/changed.txt \
	    > $(METAL_BUILD)/compare_bad/changed.log 2>&1; echo $$? > $(METAL_BUILD)/compare_bad/changed.status
	@$(METAL_PYTHON) eco/metal/find_change.py --libs $(FLOW_SS_LIBS) --database $(METAL_CHANGE_BAD)/database.v \
	    --changed $(METAL_CHANGE_BAD)/database.v --max-registers $(METAL_MAX_REGISTERS) \
	    --work $(METAL_BUILD)/compare_bad/same --out $(METAL_BUILD)/compare_bad/same.txt \
	    > $(METAL_BUILD)/compare_bad/same.log 2>&1; echo $$? > $(METAL_BUILD)/compare_bad/same.status
	@for run in changed same; do \
	  log=$(METAL_BUILD)/compare_bad/$$run.log; cat $$log; \
	  status=$$(cat $(METAL_BUILD)/compare_bad/$$run.status); \
	  if [ $$status -ne 1 ]; then echo "metal-compare-bad: $$run exit $$status, expected 1"; exit 1; fi; \
	  expected=$(METAL_CHANGE_BAD)/expected.txt; [ $$run = same ] && expected=$(METAL_CHANGE_BAD)/expected_same.txt; \
	  while IFS= read -r miss; do \
	    grep -qF "FAIL $$miss" $$log || { echo "metal-compare-bad: not reported: $$miss"; exit 1; }; \
	  done < $$expected; \
	  [ $$(grep -c "^FAIL" $$log) -eq $$(wc -l < $$expected) ] || { echo "metal-compare-bad: other failures in $$run"; exit 1; }; \
	done; \
	echo "metal-compare-bad: the changed copy and the equal netlists failed with every expected miss"

# ============================================================================
# Targets
# ============================================================================

metal-synth:   $(METAL_SYNTH)
metal-change:  $(METAL_BUILD)/change/registers.txt
metal-map:     $(METAL_BUILD)/map/plan.txt
metal-run:     $(METAL_RESULTS)/6_final.odb
metal-compare: $(METAL_BUILD)/compare/registers.txt
metal-gds:     $(METAL_RESULTS)/6_final.gds
metal-before:  $(METAL_REPORTS)/before_func.rpt
metal-after:   $(METAL_REPORTS)/after_func.rpt

# Every step runs, whatever an earlier one gave
metal:
	$(MAKE) --no-print-directory --keep-going metal-compare metal-compare-bad metal-gds metal-before metal-after

.PHONY: metal-synth metal-change metal-map metal-run metal-compare metal-compare-bad metal-gds metal-before \
    metal-after metal
