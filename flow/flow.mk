# Place-and-route targets

FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_CORES ?= 6

include $(FLOW_ROOT)/tools/tools.mk

# Tile
TILE_CONFIG  := $(FLOW_ROOT)/flow/xbr_tile/config.mk
TILE_WORK    := $(FLOW_ROOT)/build/flow/xbr_tile
TILE_VARIANT ?= base
TILE_RESULTS := $(TILE_WORK)/results/asap7/xbr_tile/$(TILE_VARIANT)
TILE_REPORTS := $(TILE_WORK)/reports/asap7/xbr_tile/$(TILE_VARIANT)
TILE_NETLIST ?= $(FLOW_ROOT)/build/synth/xbr_tile/synth.v
TILE_SDC     ?= $(FLOW_ROOT)/constraints/xbr_tile_flow.sdc

# Keep the resizer off cells without a scan twin and off the platform's thin cells.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* SDFL*

# The netlist is copied into place, and -o keeps the stock flow from synthesizing it again.
TILE_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) FLOW_VARIANT=$(TILE_VARIANT) \
  OPENROAD_EXE=$(PLACE_ROUTE_EXE) NUM_CORES=$(FLOW_CORES) \
  SYNTH_NETLIST_FILES=$(TILE_NETLIST) SDC_FILE=$(TILE_SDC) DONT_USE_CELLS='$(TILE_DONT_USE)' \
  -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

TILE_STEPS := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place
TILE_DEFS ?= 2_1_floorplan 2_floorplan 3_3_place_gp 3_place

.PHONY: flow-tile-floorplan flow-tile-place flow-tile-restart flow-tile-defs flow-tile-report \
  flow-tile-check flow-tile-check-bad flow-tile-abstract flow-tile-clean

# Copy netlist and constraints, and drop every stage built from older ones
# The stock flow takes both files as given under -o, so it would not rebuild the stages by itself.
$(TILE_RESULTS)/1_2_yosys.v: $(TILE_NETLIST)
	@echo "flow: tile netlist $<"
	mkdir -p $(@D)
	rm -f $(@D)/*.odb
	cp $< $@

$(TILE_RESULTS)/1_2_yosys.sdc: $(TILE_SDC)
	@echo "flow: tile constraints $<"
	mkdir -p $(@D)
	rm -f $(@D)/*.odb
	cp $< $@

flow-tile-floorplan: $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_MAKE) floorplan
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk TILE_DEFS="2_1_floorplan 2_floorplan" flow-tile-defs

flow-tile-place: $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_MAKE) place
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk flow-tile-defs flow-tile-report

# Run again from one step, for example TILE_FROM=3_3_place_gp after a change to the stitching
TILE_FROM ?= 2_1_floorplan

flow-tile-restart:
	@echo "flow: tile from $(TILE_FROM)"
	@found=0; \
	  for step in $(TILE_STEPS); do \
	    if [ $$step = $(TILE_FROM) ]; then found=1; fi; \
	    if [ $$found = 1 ]; then rm -f $(TILE_RESULTS)/$$step.odb $(TILE_RESULTS)/$$step.sdc; fi; \
	  done; \
	  if [ $$found = 0 ]; then echo "flow: no step $(TILE_FROM)"; exit 1; fi
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk flow-tile-place

# Write a DEF beside each kept stage
flow-tile-defs:
	@for stage in $(TILE_DEFS); do \
	  echo "flow: DEF of $$stage"; \
	  STAGE_ODB=$(TILE_RESULTS)/$$stage.odb STAGE_DEF=$(TILE_RESULTS)/$$stage.def \
	    $(PLACE_ROUTE_EXE) -exit -no_init -threads $(FLOW_CORES) $(FLOW_ROOT)/flow/scripts/write_stage_def.tcl \
	    > $(TILE_RESULTS)/$$stage.def.log 2>&1 || { cat $(TILE_RESULTS)/$$stage.def.log; exit 1; }; \
	done

flow-tile-report:
	$(TILE_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/tile_report.tcl RUN_LOG_NAME_STEM=tile_report

# Hold the placed tile to the floorplan and scan targets
TILE_CHECKED ?= 3_place
TILE_CHECK = $(PLACE_ROUTE_EXE) -exit -no_init -threads $(FLOW_CORES) $(FLOW_ROOT)/scripts/check_floorplan.tcl

flow-tile-check:
	@echo "flow: checking $(TILE_CHECKED) of $(TILE_VARIANT)"
	CHECK_SETTINGS=$(TILE_CONFIG) CHECK_LAYOUT=$(TILE_RESULTS)/$(TILE_CHECKED).odb \
	  CHECK_CHAINS=$(TILE_RESULTS)/xbr_tile_chains.txt $(TILE_CHECK)

# The check must fail on a broken copy of the layout and on settings with a layer too many.
TILE_BAD := $(TILE_WORK)/check_bad

flow-tile-check-bad:
	@echo "flow: checking a broken copy of $(TILE_CHECKED), which must fail"
	mkdir -p $(TILE_BAD)
	GOOD_LAYOUT=$(TILE_RESULTS)/$(TILE_CHECKED).odb BAD_LAYOUT=$(TILE_BAD)/bad.odb \
	  $(PLACE_ROUTE_EXE) -exit -no_init $(FLOW_ROOT)/tests/cases/floorplan_bad.tcl
	CHECK_SETTINGS=$(FLOW_ROOT)/tests/cases/floorplan_bad.mk CHECK_LAYOUT=$(TILE_BAD)/bad.odb \
	  CHECK_CHAINS= $(TILE_CHECK) > $(TILE_BAD)/check.log 2>&1; echo $$? > $(TILE_BAD)/check.status
	@grep -E "^(PASS|FAIL|CHECK)" $(TILE_BAD)/check.log
	@test "$$(cat $(TILE_BAD)/check.status)" = 1 || { echo "flow: the check passed a broken layout"; exit 1; }
	@for item in routing_layers keepout_cells pin_sides chains_connected; do \
	  grep -q "^FAIL $$item" $(TILE_BAD)/check.log || { echo "flow: the check missed $$item"; exit 1; }; \
	done
	@echo "flow: the check failed the broken layout as it should"

# Write the abstract, one corner a session so that each view keeps its own delays
TILE_ABSTRACT_SOURCE ?= 3_place

flow-tile-abstract:
	@for corner in slow fast; do \
	  echo "flow: tile abstract at the $$corner corner"; \
	  $(TILE_MAKE) CORNERS=$$corner ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) run \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/tile_abstract.tcl RUN_LOG_NAME_STEM=tile_abstract_$$corner || exit 1; \
	done

flow-tile-clean:
	rm -rf $(TILE_WORK)/results $(TILE_WORK)/logs $(TILE_WORK)/reports $(TILE_WORK)/objects
