# ----------------------------------------------------------------------------
# spares.mk : spare cell checks of the placed, routed and ECO layouts
# ----------------------------------------------------------------------------

SPARE_TABLE := flow/spare_cells.txt
SPARE_CHECK  = $(PYTHON) scripts/check_spares.py --table $(SPARE_TABLE) \
    --lef $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)

spare-check: final
	$(SPARE_CHECK) --def $(FLOW_FINAL_DEF)

spare-check-placed: place
	$(SPARE_CHECK) --def $(FLOW_PLACED_DEF)

# The ECO must keep every spare cell as frozen, in master and place
eco-spare-check: eco-run
	$(SPARE_CHECK) --def $(ECO_RESULTS)/6_final.def --frozen-def $(ECO_BUILD)/start/6_final.def

# The metal ECO keeps every spare in master and place, and the spares that it
# did not use keep their tied inputs and open outputs
metal-spare-check: metal-run
	$(SPARE_CHECK) --def $(METAL_RESULTS)/6_final.def --frozen-def $(METAL_BUILD)/start/6_final.def \
	  --used $(METAL_RESULTS)/metal_changes.txt

# The kept bad case must fail with every miss that it was made for
SPARE_BAD_CASE := tests/cases/spares_bad

spare-check-bad:
	@mkdir -p $(FLOW_BUILD)
	@$(PYTHON) scripts/check_spares.py --table $(SPARE_BAD_CASE)/spare_cells.txt \
	    --lef $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) --def $(SPARE_BAD_CASE)/placed.def \
	    --frozen-def $(SPARE_BAD_CASE)/frozen.def > $(FLOW_BUILD)/spares_bad.log 2>&1; status=$$?; \
	  cat $(FLOW_BUILD)/spares_bad.log; \
	  if [ $$status -ne 1 ]; then echo "spare-check-bad: exit $$status, expected 1"; exit 1; fi; \
	  while IFS= read -r miss; do \
	    grep -qF "FAIL $$miss" $(FLOW_BUILD)/spares_bad.log \
	      || { echo "spare-check-bad: not reported: $$miss"; exit 1; }; \
	  done < $(SPARE_BAD_CASE)/expected.txt; \
	  echo "spare-check-bad: the bad case failed with every expected miss"
	@$(PYTHON) scripts/check_spares.py --table $(SPARE_BAD_CASE)/spare_cells.txt \
	    --lef $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) --def $(SPARE_BAD_CASE)/placed.def \
	    --used $(SPARE_BAD_CASE)/used.txt > $(FLOW_BUILD)/spares_bad_used.log 2>&1; status=$$?; \
	  cat $(FLOW_BUILD)/spares_bad_used.log; \
	  if [ $$status -ne 1 ]; then echo "spare-check-bad: used list exit $$status, expected 1"; exit 1; fi; \
	  grep -qF "FAIL used spares not in the layout: spare_7_xor_0" $(FLOW_BUILD)/spares_bad_used.log \
	    || { echo "spare-check-bad: unknown used spare not reported"; exit 1; }; \
	  echo "spare-check-bad: the used list with a spare that the layout lacks failed"

.PHONY: spare-check spare-check-placed eco-spare-check metal-spare-check spare-check-bad
