# ----------------------------------------------------------------------------
# equivalence.mk : eqcheck proof of the placed netlist
# ----------------------------------------------------------------------------

EQ_EXE        ?= eqcheck
EQ_BUDGET_S   ?= 300
EQ_BUILD       = $(BUILD)/eq
EQ_BAD_CASE   := tests/cases/eq_bad
EQ_BAD_PORT   := apb_pslverr
PYTHON        ?= python3

# Synthesis writes the stages beside its netlist. Scan outputs are taken off
# both sides, because the RTL ties them low and the chains drive them. A
# patched copy of the RTL is proved with its own design file and stages.
EQ_DESIGN     ?= design.json
EQ_STAGES     ?= $(FLOW_BUILD)/synth/stages

EQ_PROVE = $(PYTHON) tools/eq/prove.py --design $(EQ_DESIGN) \
    --libs $(FLOW_SS_LIBS) $(FLOW_MACRO_LIBS) --stages $(EQ_STAGES) \
    --hold scan_en=0 --drop-port scan_out \
    --budget $(EQ_BUDGET_S) --threads $(THREADS) --synth-exe $(SYNTH_EXE) --eq-exe $(EQ_EXE)

# ----------------------------------------------------------------------------
# Placed netlist against the RTL
# ----------------------------------------------------------------------------

equivalence:
	@test -f $(FLOW_PLACED_NETLIST) || { echo "equivalence: no placed netlist $(FLOW_PLACED_NETLIST)"; exit 1; }
	$(EQ_PROVE) --netlist $(FLOW_PLACED_NETLIST) --work $(EQ_BUILD)/placed --expect equivalent

# ----------------------------------------------------------------------------
# Changed netlist, which must be found different
# ----------------------------------------------------------------------------

equivalence-bad:
	@test -f $(FLOW_PLACED_NETLIST) || { echo "equivalence-bad: no placed netlist $(FLOW_PLACED_NETLIST)"; exit 1; }
	@mkdir -p $(EQ_BUILD)/bad_case
	$(PYTHON) $(EQ_BAD_CASE)/make_bad_netlist.py --netlist $(FLOW_PLACED_NETLIST) \
	  --port $(EQ_BAD_PORT) --out $(EQ_BUILD)/bad_case/placed_bad.v
	$(EQ_PROVE) --netlist $(EQ_BUILD)/bad_case/placed_bad.v --work $(EQ_BUILD)/bad \
	  --expect different --expect-at $(EQ_BAD_PORT)

.PHONY: equivalence equivalence-bad
