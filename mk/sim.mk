# ----------------------------------------------------------------------------
# sim.mk : four-state reset simulation of the RTL and the netlist
# ----------------------------------------------------------------------------

RESET_BUILD   = $(BUILD)/reset
RESET_TB      = tests/reset/reset_tb.sv
RESET_SEED   ?= 1
RESET_KIT     = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_ICG     = $(RESET_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_MACROS  = $(sort $(wildcard macros/*.v))
RESET_BAD_RTL = $(RESET_BUILD)/bad/tsu_walker.sv

# The clock gates instantiate the kit's cell, so the RTL also runs with the
# cells' timing blocks off.
RESET_SIM     = $(NETLIST_SIM_CMD)

# The bench file goes first, so its time unit covers the files after it.
RESET_RTL_FILES = $(RESET_TB) $(FLOW_RTL) $(RESET_MACROS) $(RESET_ICG)
RESET_BAD_FILES = $(RESET_TB) $(subst rtl/tsu_walker.sv,$(RESET_BAD_RTL),$(FLOW_RTL)) \
    $(RESET_MACROS) $(RESET_ICG)

# ============================================================================
# Runner
# ============================================================================

# $(1) run name, $(2) files, $(3) plusargs. The exit status is kept beside
# the log, and the bench's own summary lines are shown.
define reset_run
	@mkdir -p $(RESET_BUILD)
	@printf '%s\n' $(2) > $(RESET_BUILD)/$(1).f
	@echo "reset sim $(1): $(RESET_BUILD)/$(1).log"
	@$(RESET_SIM) -f $(RESET_BUILD)/$(1).f --top reset_tb +seed=$(RESET_SEED) $(3) \
	  > $(RESET_BUILD)/$(1).log 2>&1; echo $$? > $(RESET_BUILD)/$(1).status
	@grep -E "^(core reset|desc_ready first|phase |checked |RESET PASS|RESET FAIL [0-9])|unknown at [0-9]+ edges" \
	  $(RESET_BUILD)/$(1).log || true
endef

# A run passes only with exit 0 and the bench's pass line.
define reset_pass
	@status=$$(cat $(RESET_BUILD)/$(1).status); \
	if ! grep -q "^RESET PASS" $(RESET_BUILD)/$(1).log; then \
	  echo "reset sim $(1): FAIL, exit $$status"; exit 1; \
	fi; \
	if [ "$$status" != 0 ]; then \
	  echo "reset sim $(1): FAIL, exit $$status: the bench passed, but the design's own assertions or the simulator reported errors"; \
	  exit 1; \
	fi; \
	echo "reset sim $(1): pass"
endef

# ============================================================================
# Targets
# ============================================================================

reset-sim:
	$(call reset_run,rtl,$(RESET_RTL_FILES),)
	$(call reset_pass,rtl)

# The same bench with known idle data, which separates a missing reset from
# an unknown that the RTL passes on from an idle input.
reset-sim-known:
	$(call reset_run,rtl_known,$(RESET_RTL_FILES),+idle_known)
	$(call reset_pass,rtl_known)

# The walker with its completion count out of reset must fail, on cmpl_ready.
reset-sim-bad:
	@$(PYTHON) tests/reset/make_bad_case.py --out $(RESET_BAD_RTL)
	$(call reset_run,bad,$(RESET_BAD_FILES),+idle_known)
	@status=$$(cat $(RESET_BUILD)/bad.status); \
	if [ "$$status" = 0 ] || ! grep -q "RESET FAIL .*cmpl_ready unknown" $(RESET_BUILD)/bad.log; then \
	  echo "reset-sim-bad: the bad case was not caught (exit $$status)"; exit 1; \
	fi; \
	echo "reset-sim-bad: the bad case failed on cmpl_ready, exit $$status"

# The synthesized netlist with the kit's cell models. The kit models only the
# RVT cells, so a copy is made for each threshold flavour.
RESET_CELLS      = $(RESET_BUILD)/cells
RESET_CELL_FILES = $(foreach vt,R L SL,$(foreach file,$(notdir $(wildcard \
    $(RESET_KIT)/asap7sc7p5t_*_RVT_TT_*.v)),$(RESET_CELLS)/$(vt)_$(file)))

reset-sim-netlist:
	@test -f $(FLOW_NETLIST) || { echo "reset-sim-netlist: no netlist $(FLOW_NETLIST)"; exit 1; }
	@mkdir -p $(RESET_CELLS)
	@for file in $(RESET_KIT)/asap7sc7p5t_*_RVT_TT_*.v; do \
	  for vt in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(RESET_CELLS)/$${vt}_$$(basename $$file); \
	  done; \
	done
	$(call reset_run,netlist,$(RESET_TB) $(RESET_CELL_FILES) $(RESET_MACROS) $(FLOW_NETLIST),)
	$(call reset_pass,netlist)

.PHONY: reset-sim reset-sim-known reset-sim-bad reset-sim-netlist
