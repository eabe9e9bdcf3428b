# ----------------------------------------------------------------------------
# metal_rtl.mk : patched RTL copy of the metal-only ECO
# ----------------------------------------------------------------------------

METAL_BUILD   := $(abspath $(BUILD))/metal
METAL_PATCH   ?= eco/credit_excess.patch
METAL_INPUTS   = $(METAL_PATCH) $(sort $(wildcard rtl/*)) design.json
METAL_HASH     = $(METAL_BUILD)/inputs.sha256
METAL_BAD      = tests/cases/metal_rtl_bad/credit_excess_moved.patch

# ============================================================================
# Input hash
# ============================================================================

# Rewritten only when an input's content changes, so that a fresh checkout
# or a touched file does not redo the copy.
$(METAL_HASH): FORCE
	@mkdir -p $(@D)
	@sha256sum $(METAL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ============================================================================
# Patched copy
# ============================================================================

# A hunk that needs an offset or fuzz fails as well as a rejected one,
# because the patch must match the frozen RTL line for line.
$(METAL_BUILD)/design.json: $(METAL_HASH)
	rm -rf $(METAL_BUILD)/rtl $@ $(METAL_BUILD)/patch.log
	cp -r rtl $(METAL_BUILD)/rtl
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -d $(METAL_BUILD) < $(METAL_PATCH) > $(METAL_BUILD)/patch.log 2>&1 || \
	  { cat $(METAL_BUILD)/patch.log; echo "metal-rtl: $(METAL_PATCH) does not apply"; exit 1; }
	@if grep -E "offset|fuzz" $(METAL_BUILD)/patch.log; then \
	  echo "metal-rtl: $(METAL_PATCH) does not apply cleanly"; exit 1; \
	fi
	$(PYTHON) -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + name if name.startswith("rtl/") else name for name in design["files"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2); \
	  open(sys.argv[2], "a").write("\n")' $(patsubst $(CURDIR)/%,%,$(METAL_BUILD)) $@

metal-rtl: $(METAL_BUILD)/design.json
	@echo "metal-rtl: $(METAL_BUILD)/design.json"

# A copy of the patch with its first hunk one line off must be refused.
metal-rtl-bad:
	@mkdir -p $(BUILD)/metal_bad
	@if $(MAKE) --no-print-directory metal-rtl METAL_PATCH=$(METAL_BAD) BUILD=$(BUILD)/metal_bad \
	  > $(BUILD)/metal_bad/make.log 2>&1; then \
	  echo "metal-rtl-bad: the moved patch was applied"; exit 1; \
	fi
	@grep -E "^metal-rtl: .* does not apply" $(BUILD)/metal_bad/make.log || \
	  { echo "metal-rtl-bad: failed for another reason, see $(BUILD)/metal_bad/make.log"; exit 1; }
	@echo "metal-rtl-bad: the moved patch was refused"

FORCE:

.PHONY: metal-rtl metal-rtl-bad FORCE
