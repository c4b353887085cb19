# Hornby-XBR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8

# Tool commands and the simulation, synthesis and flow targets
include tools/tools.mk
-include tb/sim.mk
-include flow/flow.mk
-include flow/top.mk
-include scripts/checks.mk
-include scripts/scan.mk
-include scripts/views.mk

.PHONY: help ci signoff views flow-top

# The top from its netlist to GDS, one stage after another on the tile's current views
flow-top:
	$(MAKE) flow-top-place
	$(MAKE) flow-top-cts
	$(MAKE) flow-top-grt
	$(MAKE) flow-top-route
	$(MAKE) flow-top-eco
	$(MAKE) flow-top-final

# The checks that CI runs, with their closing count
ci:
	bash scripts/ci.sh

# Every level from a clean checkout to GDS, the sign-off command and the project's own checks
signoff:
	bash scripts/signoff.sh

help:
	@echo "make sim          bench runs on the RTL"
	@echo "make synth-tile   synthesis of the tile (synth-top for the top)"
	@echo "make ci           the checks that CI runs"
	@echo "make signoff      every level from a clean checkout to GDS, then sign-off"
	@echo "make views        hand-off views of both levels under build/views"
