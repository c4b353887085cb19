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

.PHONY: help ci signoff early check-floorplan

# The checks that CI runs, with their closing count
ci:
	bash scripts/ci.sh

help:
	@echo "make sim          bench runs on the RTL"
	@echo "make synth-tile   synthesis of the tile (synth-top for the top)"
	@echo "make ci           the checks that CI runs"
	@echo "make signoff      every level from a clean checkout to GDS, then sign-off"
