# ----------------------------------------------------------------------------
# metal_checks.mk : checks, views and sign-off of the metal ECO
# ----------------------------------------------------------------------------

# The metal ECO's stage and the patched RTL set these first. Each target
# here brings them up to date through that stage's own targets: metal-run
# for the routed database, metal-gds, metal-synth and metal-rtl.
METAL_BUILD          ?= $(abspath $(BUILD))/metal
METAL_RESULTS        ?= $(METAL_BUILD)/orfs/results/asap7/sueca_tsu/metal
METAL_SYNTH          ?= $(METAL_BUILD)/synth/sueca_tsu.v
METAL_DESIGN         ?= $(METAL_BUILD)/design.json
METAL_SPARE_PATTERN  ?= spare_*

METAL_FROZEN_DEF     := $(METAL_BUILD)/start/6_final.def
METAL_STAGES         := $(dir $(METAL_SYNTH))stages
METAL_CHECKS_DIR     := $(METAL_BUILD)/checks
METAL_VIEW_DIR       := $(METAL_BUILD)/views

# ============================================================================
# Change record
# ============================================================================

# Every cell of the start keeps its master and place, fill and taps
# included, and only spares of the start may be wired in
METAL_CHANGES_CHECK = $(PYTHON) eco/check_metal.py --spares '$(METAL_SPARE_PATTERN)'

metal-changes: metal-run
	$(METAL_CHANGES_CHECK) --start-def $(METAL_FROZEN_DEF) --def $(METAL_RESULTS)/6_final.def \
	  --changes $(METAL_RESULTS)/metal_changes.txt

# The kept bad case must fail with exactly the misses that it was made for,
# and name none of the changes that its record allows
METAL_BAD_CASE := tests/cases/metal_bad

metal-changes-bad:
	@mkdir -p $(METAL_CHECKS_DIR)
	@$(METAL_CHANGES_CHECK) --start-def $(METAL_BAD_CASE)/start.def --def $(METAL_BAD_CASE)/metal.def \
	    --changes $(METAL_BAD_CASE)/changes.txt > $(METAL_CHECKS_DIR)/changes_bad.log 2>&1; status=$$?; \
	  cat $(METAL_CHECKS_DIR)/changes_bad.log; \
	  if [ $$status -ne 1 ]; then echo "metal-changes-bad: exit $$status, expected 1"; exit 1; fi; \
	  while IFS= read -r miss; do \
	    grep -qF "FAIL $$miss" $(METAL_CHECKS_DIR)/changes_bad.log \
	      || { echo "metal-changes-bad: not reported: $$miss"; exit 1; }; \
	  done < $(METAL_BAD_CASE)/expected.txt; \
	  grep '^FAIL ' $(METAL_CHECKS_DIR)/changes_bad.log | while IFS= read -r line; do \
	    found=0; \
	    while IFS= read -r miss; do case "$$line" in "FAIL $$miss"*) found=1 ;; esac; done < $(METAL_BAD_CASE)/expected.txt; \
	    [ $$found -eq 1 ] || { echo "metal-changes-bad: not expected: $$line"; exit 1; }; \
	  done || exit 1; \
	  while IFS= read -r name; do \
	    grep "^FAIL" $(METAL_CHECKS_DIR)/changes_bad.log | grep -qF "$$name" \
	      && { echo "metal-changes-bad: allowed change reported: $$name"; exit 1; }; \
	  done < $(METAL_BAD_CASE)/allowed.txt; \
	  echo "metal-changes-bad: the bad case failed with every expected miss and no other"

# ============================================================================
# Checks of the routed database
# ============================================================================

# The specification's Vt mix, the scan chains and the four-state reset, by
# the frozen design's own checks
metal-vt-check: metal-run
	$(PYTHON) scripts/check_vt.py --def $(METAL_RESULTS)/6_final.def --max-slvt-pct $(VT_MAX_SLVT_PCT) \
	  --macros $(FLOW_MACRO_MASTERS)

metal-scan-check: metal-run
	$(MAKE) --no-print-directory scan-check scan-shift SCAN_DEF=$(METAL_RESULTS)/6_final.def \
	  SCAN_NETLIST=$(METAL_RESULTS)/6_final.v SCAN_BUILD=$(METAL_CHECKS_DIR)/scan

metal-reset-sim: metal-run
	$(MAKE) --no-print-directory reset-sim-netlist FLOW_NETLIST=$(METAL_RESULTS)/6_final.v \
	  RESET_BUILD=$(METAL_CHECKS_DIR)/reset

# The routed netlist against the patched RTL, with the stages of the patched
# RTL's synthesis as hints
# The change's new registers sit on spare flops, which keep their spare names
# in the layout. The proof reads a copy of the netlist in which those flops
# carry their RTL names, and the sign-off configuration reads their crossing
# entries under the spare names, both written from the change's spare table.
METAL_NAMED      := $(METAL_CHECKS_DIR)/6_final_named.v
METAL_NAMES_TOML := $(METAL_BUILD)/registers.toml
METAL_CROSSINGS  := "u_config.reg_hold_excess_clear:qualified:clear bit of a STATUS write, held in the APB domain while the request is pending, taken by the core on the synchronized request"

metal-names: metal-run metal-synth
	@mkdir -p $(METAL_CHECKS_DIR)
	$(PYTHON) eco/metal/name_registers.py --spares $(METAL_RESULTS)/metal_spares.txt --synth $(METAL_SYNTH) \
	  --netlist $(METAL_RESULTS)/6_final.v --out $(METAL_NAMED) \
	  --crossing $(METAL_CROSSINGS) --toml $(METAL_NAMES_TOML)

metal-equivalence: private EQ_DESIGN = $(METAL_DESIGN)
metal-equivalence: private EQ_STAGES = $(METAL_STAGES)
metal-equivalence: metal-names metal-rtl
	$(EQ_PROVE) --netlist $(METAL_NAMED) --work $(METAL_CHECKS_DIR)/eq --expect equivalent

# Every check runs, whatever an earlier one gave
metal-checks:
	$(MAKE) --no-print-directory --keep-going metal-changes metal-changes-bad metal-vt-check \
	  metal-scan-check metal-reset-sim metal-equivalence

# ============================================================================
# Views
# ============================================================================

# LEFs, Liberty, layer values and extraction rules of the constrained kit, as
# for the kit ECO's set. The view scripts are named in a make include read
# after this one, so the prerequisites are expanded a second time.
.SECONDEXPANSION:
$(METAL_VIEW_DIR)/sueca_tsu.v: $(METAL_RESULTS)/6_final.gds $$(ECO_KIT_STAMP) mk/metal_checks.mk $$(FLOW_SDC) \
    $$(VIEW_SCRIPTS)
	@rm -f $@
	@start=$$(date +%s); \
	$(call view_write,$(METAL_VIEW_DIR),$(METAL_RESULTS)/6_final.odb,$(METAL_RESULTS)/6_final.gds, \
	  $(METAL_RESULTS)/6_final.v,$(ECO_VIEW_LIBS_slow),$(ECO_VIEW_LIBS_fast),$(ECO_KIT),sueca_tsu_metal, \
	  $(METAL_RESULTS)/6_final.def,$(ECO_VIEW_TECH_LEF),$(ECO_VIEW_LEFS)) && \
	echo "metal-views: done in $$(( $$(date +%s) - start )) s"

metal-views: eco-kit metal-gds
	@$(MAKE) --no-print-directory $(METAL_VIEW_DIR)/sueca_tsu.v

metal-views-read: metal-views
	@$(call view_read,metal-views-read,$(METAL_VIEW_DIR),$(ECO_VIEW_TECH_LEF),$(ECO_VIEW_LEFS), \
	  $(ECO_VIEW_LIBS_slow),$(ECO_VIEW_LIBS_fast),$(METAL_VIEW_DIR)/read/read.rpt)

# The metal ECO's tree is the one handed off, held to the limits themselves
metal-clock-check: metal-views
	$(PYTHON) scripts/check_clock.py --clock $(ECO_CLOCK_LIMITS) \
	  slow=$(METAL_VIEW_DIR)/clock_arrivals_slow.tsv fast=$(METAL_VIEW_DIR)/clock_arrivals_fast.tsv

# ============================================================================
# Sign-off
# ============================================================================

# One whole sign-off run at a time on the machine
metal-signoff: metal-gds metal-synth metal-rtl metal-names
	signoff run signoff/sueca_tsu_metal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sueca_tsu_metal

.PHONY: metal-changes metal-changes-bad metal-vt-check metal-scan-check metal-reset-sim metal-names metal-equivalence \
    metal-checks metal-views metal-views-read metal-clock-check metal-signoff
