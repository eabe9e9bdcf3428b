# ----------------------------------------------------------------------------
# proof.mk : sequential equivalence of an address bank with a mutant
# ----------------------------------------------------------------------------

# Clock gate of the address bank whose clock is inverted in the copy
PROOF_GATE   ?= u_spot_gate
PROOF_BUILD   = $(BUILD)/proof/$(PROOF_GATE)
PROOF_YOSYS  ?= yosys
PROOF_ABC    ?= yosys-abc
PROOF_LIMIT  ?= 1200

# The miter is unfolded over the two clock phases, reduced by signal
# correspondence and proved by induction. Only the line that reports the
# two networks equivalent passes. A counterexample, an undecided result,
# a crash or the time limit fails.
PROOF_ABC_CMD = read_aiger $(PROOF_BUILD)/miter.aig; strash; scleanup; print_stats; \
    phase -F 2; scleanup; print_stats; &get; &scorr; &put; print_stats; dprove -r -V 0 -v

mutant-proof:
	@mkdir -p $(PROOF_BUILD)
	@$(PYTHON) tests/proof/make_mutant.py rtl/tsu_addr_bank.sv $(PROOF_BUILD)/tsu_addr_bank_mut.sv \
	  --module tsu_addr_bank --rename tsu_addr_bank_mut --invert-clock $(PROOF_GATE)
	@echo "mutant-proof $(PROOF_GATE): miter, log $(PROOF_BUILD)/miter.log"
	@PROOF_MUTANT=$(PROOF_BUILD)/tsu_addr_bank_mut.sv PROOF_AIG=$(PROOF_BUILD)/miter.aig \
	  $(PROOF_YOSYS) -q -l $(PROOF_BUILD)/miter.log -c tests/proof/bank_miter.tcl > /dev/null 2>&1 || \
	  { echo "mutant-proof $(PROOF_GATE): FAIL, miter not built"; exit 1; }
	@echo "mutant-proof $(PROOF_GATE): proof, log $(PROOF_BUILD)/proof.log"
	@start=$$(date +%s); \
	timeout $(PROOF_LIMIT) $(PROOF_ABC) -c "$(PROOF_ABC_CMD)" > $(PROOF_BUILD)/proof.log 2>&1; \
	status=$$?; \
	verdict=$$(grep -E "^Networks are|^Output .* was asserted" $(PROOF_BUILD)/proof.log | tr '\n' ' '); \
	echo "mutant-proof $(PROOF_GATE): exit $$status after $$(( $$(date +%s) - start )) s: $$verdict"; \
	if [ "$$status" = 0 ] && grep -q "^Networks are equivalent" $(PROOF_BUILD)/proof.log; then \
	  echo "mutant-proof $(PROOF_GATE): PASS, equivalent at every port and macro pin"; \
	else \
	  echo "mutant-proof $(PROOF_GATE): FAIL, not proved equivalent"; exit 1; \
	fi

.PHONY: mutant-proof
