# ----------------------------------------------------------------------------
# views.mk : hand-off views of the frozen and ECO databases
# ----------------------------------------------------------------------------

VIEW_DIR      := $(FLOW_BUILD)/views
ECO_VIEW_DIR  := $(abspath $(BUILD))/eco/views
VIEW_MODES    := func shift
VIEW_SCRIPTS  := flow/views/extract.tcl flow/views/write_views.tcl flow/views/write_mode.tcl \
    flow/views/write_abstract.tcl tools/hooks/views_timing.tcl $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc)

# Layout sessions run at the pinned thread count. The parasitics are
# extracted in OpenROAD, the extractor that sign-off uses, because the
# router's own extraction gives more net capacitance than sign-off sees.
VIEW_PNR      = $(PNR_CMD) -threads $(THREADS)
VIEW_EXTRACT  = $(VIEW_EXE) -no_splash -exit -threads $(THREADS)

# Cell libraries by corner, one file a group and flavour as the platform
# lists them. A wildcard also takes a second SIMPLE_RVT_FF file, whose delays
# then replace those of the first.
VIEW_LIBS_slow = $(call eco_libs,$(FLOW_PLATFORM),SS)
VIEW_LIBS_fast = $(call eco_libs,$(FLOW_PLATFORM),FF)
VIEW_LEFS      = $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)

ECO_VIEW_LIBS_slow = $(call eco_libs,$(ECO_KIT),SS)
ECO_VIEW_LIBS_fast = $(call eco_libs,$(ECO_KIT),FF)
ECO_VIEW_TECH_LEF  = $(ECO_KIT)/lef/asap7_tech_1x_201209.lef
ECO_VIEW_LEFS      = $(foreach vt,L R SL,$(ECO_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach m,$(FLOW_MACRO_MASTERS),$(ECO_KIT)/lef/$(m).lef)

# ============================================================================
# Writing a set
# ============================================================================

# The kit's rules have one model, so both corners get the same parasitics,
# extracted from the routed DEF with the kit's layer values.
#
# Each corner's timing model and clock arrivals come from a session of their
# own, since with both corners loaded the fast model takes the slow
# clock-to-output. The models are written from constraints without driving
# cells, which would otherwise add the port driver into every arc. The
# constraints of each mode keep them, as sign-off reads them.
# $(1) folder, $(2) database, $(3) GDS, $(4) netlist, $(5) slow libraries,
# $(6) fast libraries, $(7) kit folder, $(8) library name, $(9) DEF,
# $(10) technology LEF, $(11) cell and macro LEFs
define view_write
  mkdir -p $(1) && \
  VIEW_LIBS="$(5)" VIEW_TECH_LEF="$(strip $(10))" VIEW_CELL_LEFS="$(11)" VIEW_DEF="$(strip $(9))" \
  VIEW_LAYER_RC=$(strip $(7))/setRC.tcl VIEW_RCX_RULES=$(strip $(7))/rcx_patterns.rules \
  VIEW_SPEF=$(1)/sueca_tsu_slow.spef \
    $(VIEW_EXTRACT) flow/views/extract.tcl > $(1)/extract.log 2>&1 \
  || { tail -20 $(1)/extract.log; exit 1; }; \
  cp $(1)/sueca_tsu_slow.spef $(1)/sueca_tsu_fast.spef && \
  sed '/^ *set_driving_cell/d' $(FLOW_SDC) > $(1)/constraints.sdc && \
  for corner in slow fast; do \
    libs="$(5)"; [ $$corner = fast ] && libs="$(6)"; \
    VIEW_CORNER=$$corner VIEW_DIR=$(1) VIEW_LIBS="$$libs" VIEW_ODB=$(2) VIEW_LIBRARY=$(8) \
    VIEW_SDC=$(1)/constraints.sdc FLOW_ROOT_DIR=$(CURDIR) \
      $(VIEW_PNR) flow/views/write_views.tcl > $(1)/views_$$corner.log 2>&1 \
    || { tail -20 $(1)/views_$$corner.log; exit 1; }; \
  done && \
  for mode in $(VIEW_MODES); do \
    VIEW_MODE=$$mode VIEW_MODE_SDC=$(CURDIR)/constraints/$$mode.sdc VIEW_DIR=$(1) VIEW_ODB=$(2) \
    VIEW_SLOW_LIBS="$(5)" VIEW_FAST_LIBS="$(6)" FLOW_ROOT_DIR=$(CURDIR) \
      $(VIEW_PNR) flow/views/write_mode.tcl > $(1)/mode_$$mode.log 2>&1 \
    || { tail -20 $(1)/mode_$$mode.log; exit 1; }; \
  done && \
  VIEW_DIR=$(1) VIEW_ODB=$(2) FLOW_FLOORPLAN_TCL=$(FLOW_FLOORPLAN_TCL) \
    $(VIEW_PNR) flow/views/write_abstract.tcl > $(1)/abstract.log 2>&1 \
  || { tail -20 $(1)/abstract.log; exit 1; }; \
  cp $(3) $(1)/sueca_tsu.gds && \
  cp $(4) $(1)/sueca_tsu.v && \
  ls -l $(1)
endef

# ============================================================================
# Frozen set
# ============================================================================

views: gds
	$(call flow_stage,views,$(FLOW_STAMPS)/gds mk/views.mk $(FLOW_SDC) $(VIEW_SCRIPTS),$(FLOW_SETTINGS), \
	  $(call view_write,$(VIEW_DIR),$(FLOW_FINAL_ODB),$(FLOW_GDS),$(FLOW_FINAL_NETLIST), \
	    $(VIEW_LIBS_slow),$(VIEW_LIBS_fast),$(FLOW_PLATFORM),sueca_tsu,$(FLOW_FINAL_DEF), \
	    $(FLOW_TECH_LEF),$(VIEW_LEFS)),$(VIEW_DIR)/sueca_tsu.v)

# ============================================================================
# ECO set
# ============================================================================

# LEFs, Liberty, layer values and extraction rules of the constrained kit
$(ECO_VIEW_DIR)/sueca_tsu.v: $(ECO_RESULTS)/6_final.gds $(ECO_KIT_STAMP) mk/views.mk $(FLOW_SDC) $(VIEW_SCRIPTS)
	@rm -f $@
	@start=$$(date +%s); \
	$(call view_write,$(ECO_VIEW_DIR),$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.gds,$(ECO_RESULTS)/6_final.v, \
	  $(ECO_VIEW_LIBS_slow),$(ECO_VIEW_LIBS_fast),$(ECO_KIT),sueca_tsu_eco,$(ECO_RESULTS)/6_final.def, \
	  $(ECO_VIEW_TECH_LEF),$(ECO_VIEW_LEFS)) && \
	echo "eco-views: done in $$(( $$(date +%s) - start )) s"

# The frozen design and the kit are brought up to date first, as for the ECO
eco-views: eco-kit $(ECO_START_STAGE)
	@$(MAKE) --no-print-directory $(ECO_VIEW_DIR)/sueca_tsu.v

# ============================================================================
# Reading a set back
# ============================================================================

# Every set is read in fresh sessions of the layout tool, one a part, corner
# and mode. Any miss that the script reports, any error message in a log and
# any failed session fails the set.
# $(1) name, $(2) folder, $(3) technology LEF, $(4) cell and macro LEFs,
# $(5) slow libraries, $(6) fast libraries, $(7) report
define view_read
  ( mkdir -p $(dir $(7)); \
  start=$$(date +%s); failed=0; : > $(7); \
  for corner in slow fast; do \
    libs="$(5)"; [ $$corner = fast ] && libs="$(6)"; \
    for mode in $(VIEW_MODES); do \
      for part in abstract netlist; do \
        log=$(dir $(7))$${part}_$${corner}_$${mode}.log; \
        VIEW_SET_DIR=$(2) VIEW_PART=$$part VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_WORK=$(dir $(7)) \
        VIEW_TECH_LEF=$(3) VIEW_CELL_LEFS="$(4)" VIEW_LIBS="$$libs" VIEW_WARNING_PATTERN='$(PNR_WARNING_PATTERN)' \
        FLOW_ROOT_DIR=$(CURDIR) \
          $(VIEW_PNR) $(CURDIR)/flow/views/read_views.tcl > $$log 2>&1; status=$$?; \
        grep -E '^(result|FAIL) ' $$log >> $(7); \
        if grep -qE '$(PNR_ERROR_PATTERN)' $$log; then \
          grep -E '$(PNR_ERROR_PATTERN)' $$log | sed "s|^|FAIL $$part $$corner $$mode: error message: |" >> $(7); failed=1; \
        fi; \
        if [ $$status -ne 0 ]; then \
          grep -q "^FAIL $$part $$corner $$mode" $(7) \
          || echo "FAIL $$part $$corner $$mode: session exit $$status" >> $(7); \
          failed=1; \
        fi; \
      done; \
    done; \
  done; \
  echo "$(1): read in $$(( $$(date +%s) - start )) s" >> $(7); \
  cat $(7); \
  [ $$failed -eq 0 ] )
endef

VIEW_READ_REPORT     = $(VIEW_DIR)/read/read.rpt
ECO_VIEW_READ_REPORT = $(ECO_VIEW_DIR)/read/read.rpt

views-read: views
	@$(call view_read,views-read,$(VIEW_DIR),$(FLOW_TECH_LEF),$(VIEW_LEFS), \
	  $(VIEW_LIBS_slow),$(VIEW_LIBS_fast),$(VIEW_READ_REPORT))

eco-views-read: eco-views
	@$(call view_read,eco-views-read,$(ECO_VIEW_DIR),$(ECO_VIEW_TECH_LEF),$(ECO_VIEW_LEFS), \
	  $(ECO_VIEW_LIBS_slow),$(ECO_VIEW_LIBS_fast),$(ECO_VIEW_READ_REPORT))

# Each kept bad set must fail with exactly the misses that it was made for:
# every line of its list starts a reported miss, and every reported miss
# starts with a line of the list. The sets are read from copies, and the one
# whose GDS must pass gets a bare GDSII header record, since the repository
# keeps no GDS.
VIEW_BAD_CASES := views_bad views_bad_slack
VIEW_BAD_GDS   := views_bad_slack

# $(1) case
define view_read_bad
  rm -rf $(FLOW_BUILD)/$(1) && mkdir -p $(FLOW_BUILD)/$(1) && cp -r tests/cases/$(1) $(FLOW_BUILD)/$(1)/set && \
  $(if $(filter $(1),$(VIEW_BAD_GDS)),printf '\000\006\000\002\002\130' > $(FLOW_BUILD)/$(1)/set/sueca_tsu.gds &&) \
  { $(call view_read,views-read-bad $(1),$(FLOW_BUILD)/$(1)/set,$(FLOW_TECH_LEF),$(VIEW_LEFS), \
      $(VIEW_LIBS_slow),$(VIEW_LIBS_fast),$(FLOW_BUILD)/$(1)/read/read.rpt) > $(FLOW_BUILD)/$(1).log 2>&1; } ; \
  status=$$?; cat $(FLOW_BUILD)/$(1).log; \
  if [ $$status -ne 1 ]; then echo "views-read-bad: $(1): exit $$status, expected 1"; exit 1; fi; \
  while IFS= read -r miss; do \
    grep -qF "FAIL $$miss" $(FLOW_BUILD)/$(1)/read/read.rpt \
      || { echo "views-read-bad: $(1): not reported: $$miss"; exit 1; }; \
  done < tests/cases/$(1)/expected.txt; \
  grep '^FAIL ' $(FLOW_BUILD)/$(1)/read/read.rpt | while IFS= read -r line; do \
    found=0; \
    while IFS= read -r miss; do case "$$line" in "FAIL $$miss"*) found=1 ;; esac; done < tests/cases/$(1)/expected.txt; \
    [ $$found -eq 1 ] || { echo "views-read-bad: $(1): not expected: $$line"; exit 1; }; \
  done || exit 1; \
  echo "views-read-bad: $(1) failed with every expected miss and no other"
endef

views-read-bad:
	@mkdir -p $(FLOW_BUILD)
	@$(foreach case,$(VIEW_BAD_CASES),$(call view_read_bad,$(case)) && ) true

.PHONY: views eco-views views-read eco-views-read views-read-bad
