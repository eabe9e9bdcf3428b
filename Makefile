# ----------------------------------------------------------------------------
# Makefile : Sueca-TSU build, checks and hand-off views
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.DEFAULT_GOAL := help

BUILD       ?= build
THREADS     ?= 4

export BUILD THREADS

# ----------------------------------------------------------------------------
# Stage fragments
# ----------------------------------------------------------------------------

-include tools/tools.mk
-include tools/equivalence.mk
-include $(sort $(wildcard mk/*.mk))

help:
	@echo "targets: ci model synth floorplan place route gds views signoff picture"
	@echo "checks:  equivalence floorplan-check scan-check scan-shift reset-sim reset-sim-bad mutant-proof"

.PHONY: help
