# ----------------------------------------------------------------------------
# flow.mk : synthesis, floorplan and placement of sueca_tsu
# ----------------------------------------------------------------------------

FLOW_BUILD     := $(abspath $(BUILD))/sueca_tsu
FLOW_STAMPS    := $(FLOW_BUILD)/stamps
FLOW_ORFS      := $(FLOW_BUILD)/orfs
FLOW_RESULTS   := $(FLOW_ORFS)/results/asap7/sueca_tsu/base
FLOW_PLATFORM  := $(FLOW_HOME)/platforms/asap7
PYTHON         ?= python3
VIEW_EXE       ?= openroad

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# RTL files in design.json's order, else the package first and every unit
FLOW_RTL ?= $(shell if [ -f design.json ]; then \
    $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
    else ls rtl/sueca_pkg.sv; ls rtl/*.sv | grep -v sueca_pkg.sv; fi)
FLOW_SDC ?= constraints/func.sdc
FLOW_SHIFT_SDC ?= constraints/shift.sdc

# Slow-corner cell libraries for synthesis and checks, all three Vt flavours
FLOW_SS_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
    $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
# The kit holds two issues of the fast RVT SIMPLE library. The later one,
# which the platform does not use, is left out, since a second library of
# the same cells would replace the first one's delays.
FLOW_FF_LIBS := $(filter-out %_SIMPLE_RVT_FF_nldm_250407.lib.gz, \
    $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
    $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*))))
FLOW_MACRO_MASTERS := fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
FLOW_MACRO_LIBS := $(foreach m,$(FLOW_MACRO_MASTERS),$(FLOW_PLATFORM)/lib/NLDM/$(m).lib)
FLOW_MACRO_LEFS := $(foreach m,$(FLOW_MACRO_MASTERS),$(FLOW_PLATFORM)/lef/$(m).lef)
FLOW_CELL_LEFS  := $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOW_TECH_LEF   := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

FLOW_NETLIST      := $(FLOW_BUILD)/synth/synth.v
FLOW_FLOORPLAN_MK := $(FLOW_BUILD)/floorplan/floorplan.mk
FLOW_FLOORPLAN_TCL:= $(FLOW_BUILD)/floorplan/floorplan.tcl
FLOW_FLOORPLAN_JS := $(FLOW_BUILD)/floorplan/floorplan.json
FLOW_PLACED_DEF   := $(FLOW_BUILD)/placed.def
FLOW_PLACED_NETLIST := $(FLOW_BUILD)/placed.v
FLOW_FINAL_ODB    := $(FLOW_RESULTS)/6_final.odb
FLOW_FINAL_DEF    := $(FLOW_RESULTS)/6_final.def
FLOW_FINAL_NETLIST:= $(FLOW_RESULTS)/6_final.v
FLOW_GDS          := $(FLOW_RESULTS)/6_final.gds
FLOW_PICTURE      := $(FLOW_BUILD)/routed.png

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# A stage runs again when the hash of its inputs' content differs from the
# one stored by its last good run, or its output is gone. File dates play no
# part.
# $(1) stage name, $(2) input files, $(3) settings text, $(4) commands,
# $(5) output file
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { cat $(2); echo '$(3)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(5) ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  ( $(4) ) || exit 1; \
	  echo "$$hash" > $(FLOW_STAMPS)/$(1); \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# The platform sets the dont-use list after the design's settings, so it goes
# on the command line.
FLOW_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) \
    WORK_HOME=$(FLOW_ORFS) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
    $(PNR_FLOW_ARGS) \
    DONT_USE_CELLS="$(SYNTH_DONT_USE) ICG*" \
    FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(abspath $(FLOW_SDC)) \
    FLOW_SHIFT_SDC=$(abspath $(FLOW_SHIFT_SDC)) \
    FLOW_FLOORPLAN_MK=$(FLOW_FLOORPLAN_MK) FLOW_FLOORPLAN_TCL=$(FLOW_FLOORPLAN_TCL) \
    FLOW_ROOT_DIR=$(CURDIR)

FLOW_SETTINGS = $(SYNTH_DONT_USE) $(FLOW_RTL) $(FLOW_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth:
	$(call flow_stage,synth,$(FLOW_RTL) $(FLOW_SDC) $(SYNTH_SCRIPT_FILE) tools/tools.mk,$(FLOW_SETTINGS), \
	  mkdir -p $(FLOW_BUILD)/synth && \
	  SYNTH_THREADS=$(THREADS) SYNTH_OUT_DIR=$(FLOW_BUILD)/synth DESIGN_NAME=sueca_tsu \
	  SYNTH_EFFORT=medium SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=/opt/signoff \
	  SYNTH_RTL_FILES="$(FLOW_RTL)" SYNTH_CELL_LIBS="$(FLOW_SS_LIBS)" \
	  SYNTH_MACRO_LIBS="$(FLOW_MACRO_LIBS)" SYNTH_TECH_LEF=$(FLOW_TECH_LEF) \
	  SYNTH_LEFS="$(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(SYNTH_CMD) > $(FLOW_BUILD)/synth/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/synth/synth.log; exit 1; } ; \
	  $(SYNTH_SUMMARY) $(FLOW_BUILD)/synth/synth.log,$(FLOW_NETLIST))

# ----------------------------------------------------------------------------
# Floorplan: outline, macros, taps and power grid
# ----------------------------------------------------------------------------

FLOW_FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth mk/flow.mk flow/config.mk flow/set_rc.tcl flow/pdn.tcl \
    flow/floorplan/floorplan.py flow/floorplan/outline.tcl flow/floorplan/macros.tcl \
    flow/hooks/floorplan.tcl $(wildcard flow/scan/scan_swap.tcl)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_SETTINGS), \
	  mkdir -p $(FLOW_BUILD)/floorplan && \
	  $(PYTHON) flow/floorplan/floorplan.py --lef-dir $(FLOW_PLATFORM)/lef \
	    --make $(FLOW_FLOORPLAN_MK) --tcl $(FLOW_FLOORPLAN_TCL) --json $(FLOW_FLOORPLAN_JS) && \
	  $(FLOW_ORFS_MAKE) do-yosys do-1_synth && \
	  $(FLOW_ORFS_MAKE) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	    do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc,$(FLOW_RESULTS)/2_floorplan.odb)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Global placement is where CI stops timing. Repair and detailed placement
# follow, so that the DEF for the early sign-off run and the floorplan check
# hold legal cell positions.
FLOW_PLACE_INPUTS = $(FLOW_STAMPS)/floorplan flow/hooks/global_place_skip_io.tcl \
    flow/hooks/global_place.tcl flow/hooks/spares.tcl flow/spare_cells.txt flow/checks/place_checks.tcl \
    $(wildcard flow/scan/scan_stitch.tcl)

place: floorplan
	$(call flow_stage,place,$(FLOW_PLACE_INPUTS),$(FLOW_SETTINGS), \
	  $(FLOW_ORFS_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  $(FLOW_ORFS_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_DEF=$(FLOW_PLACED_DEF) FLOW_VERILOG=$(FLOW_PLACED_NETLIST) \
	  FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_LIBS="$(FLOW_SS_LIBS) $(FLOW_MACRO_LIBS)" \
	  FLOW_REPORT=$(FLOW_BUILD)/place_checks.rpt FLOW_FLOORPLAN_TCL=$(FLOW_FLOORPLAN_TCL) \
	    $(PNR_CMD) flow/checks/place_checks.tcl,$(FLOW_PLACED_DEF))

# The placement checks must fail on constraints with known faults
FLOW_PLACE_BAD := tests/cases/place_bad

place-checks-bad: place
	@FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_DEF= FLOW_VERILOG= \
	  FLOW_SDC=$(abspath $(FLOW_PLACE_BAD)/func_bad.sdc) FLOW_LIBS="$(FLOW_SS_LIBS) $(FLOW_MACRO_LIBS)" \
	  FLOW_REPORT=$(FLOW_BUILD)/place_checks_bad.rpt FLOW_FLOORPLAN_TCL=$(FLOW_FLOORPLAN_TCL) \
	    $(PNR_CMD) flow/checks/place_checks.tcl > $(FLOW_BUILD)/place_checks_bad.log 2>&1; status=$$?; \
	  cat $(FLOW_BUILD)/place_checks_bad.rpt; \
	  if [ $$status -ne 1 ]; then echo "place-checks-bad: exit $$status, expected 1"; exit 1; fi; \
	  while IFS= read -r miss; do \
	    grep -qF "FAIL $$miss" $(FLOW_BUILD)/place_checks_bad.rpt \
	      || { echo "place-checks-bad: not reported: $$miss"; exit 1; }; \
	  done < $(FLOW_PLACE_BAD)/expected.txt; \
	  echo "place-checks-bad: the bad constraints failed with every expected miss"

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

FLOW_CHECK = $(PYTHON) scripts/check_floorplan.py --config flow/config.mk \
    --lef $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)

floorplan-check: place
	$(FLOW_CHECK) --floorplan $(FLOW_FLOORPLAN_JS) --def $(FLOW_PLACED_DEF)

# The kept bad case must fail, with every miss that it was made for
FLOW_BAD_CASE := tests/cases/floorplan_bad

floorplan-check-bad:
	@mkdir -p $(FLOW_BUILD)
	@$(FLOW_CHECK) --floorplan $(FLOW_BAD_CASE)/floorplan.json --def $(FLOW_BAD_CASE)/placed.def \
	    > $(FLOW_BUILD)/floorplan_bad.log 2>&1; status=$$?; \
	  cat $(FLOW_BUILD)/floorplan_bad.log; \
	  if [ $$status -ne 1 ]; then echo "floorplan-check-bad: exit $$status, expected 1"; exit 1; fi; \
	  while IFS= read -r miss; do \
	    grep -qF "FAIL $$miss" $(FLOW_BUILD)/floorplan_bad.log \
	      || { echo "floorplan-check-bad: not reported: $$miss"; exit 1; }; \
	  done < $(FLOW_BAD_CASE)/expected.txt; \
	  echo "floorplan-check-bad: the bad case failed with every expected miss"

.PHONY: synth floorplan place place-checks-bad floorplan-check floorplan-check-bad
