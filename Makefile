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

# Hand-off views of both levels
VIEWS := $(BUILD)/views
TILE_BASE := $(BUILD)/flow/xbr_tile/results/asap7/xbr_tile/base
TOP_BASE := $(BUILD)/flow/hornby_xbr/results/asap7/hornby_xbr/base

views:
	mkdir -p $(VIEWS)/xbr_tile $(VIEWS)/hornby_xbr
	cp $(TILE_BASE)/6_final.gds $(VIEWS)/xbr_tile/xbr_tile.gds
	cp $(TILE_BASE)/6_final.v $(VIEWS)/xbr_tile/xbr_tile.v
	cp $(TILE_BASE)/6_final.spef $(VIEWS)/xbr_tile/xbr_tile.spef
	cp $(TILE_BASE)/xbr_tile.lef $(TILE_BASE)/xbr_tile_slow.lib $(TILE_BASE)/xbr_tile_typical.lib \
	  $(TILE_BASE)/xbr_tile_fast.lib $(TILE_BASE)/xbr_tile_chains.txt $(VIEWS)/xbr_tile/
	cp constraints/xbr_tile_func.sdc constraints/xbr_tile_shift.sdc $(VIEWS)/xbr_tile/
	cp $(TOP_BASE)/6_final.gds $(VIEWS)/hornby_xbr/hornby_xbr.gds
	cp $(TOP_BASE)/6_final.v $(VIEWS)/hornby_xbr/hornby_xbr.v
	cp $(TOP_BASE)/6_final.spef $(VIEWS)/hornby_xbr/hornby_xbr.spef
	cp $(TOP_BASE)/hornby_xbr_chains.txt $(VIEWS)/hornby_xbr/
	cp constraints/hornby_xbr_func.sdc constraints/hornby_xbr_shift.sdc $(VIEWS)/hornby_xbr/
	@echo "views: $(VIEWS)/xbr_tile and $(VIEWS)/hornby_xbr"

help:
	@echo "make sim          bench runs on the RTL"
	@echo "make synth-tile   synthesis of the tile (synth-top for the top)"
	@echo "make ci           the checks that CI runs"
	@echo "make signoff      every level from a clean checkout to GDS, then sign-off"
	@echo "make views        hand-off views of both levels under build/views"
