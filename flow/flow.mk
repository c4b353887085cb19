# Place-and-route targets

FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_CORES ?= 8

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
  SYNTH_NETLIST_FILES=$(TILE_NETLIST) SDC_FILE=$(TILE_SDC) TILE_FLOW_SDC=$(TILE_SDC) DONT_USE_CELLS='$(TILE_DONT_USE)' \
  -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

TILE_STEPS := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place \
  4_1_cts 4_cts 5_1_grt 5_2_route 5_3_fillcell 5_route 5_4_eco 6_1_fill 6_final
TILE_DEFS ?= 2_1_floorplan 2_floorplan 3_3_place_gp 3_place

.PHONY: flow-tile-floorplan flow-tile-place flow-tile-cts flow-tile-grt flow-tile-route flow-tile-final \
  flow-tile-restart flow-tile-defs flow-tile-report flow-tile-check flow-tile-check-bad flow-tile-abstract \
  flow-tile-image flow-tile-clean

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
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk flow-tile-defs $(TILE_REPORTS)/tile_place.rpt

flow-tile-cts: flow-tile-place
	$(TILE_MAKE) cts
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk TILE_DEFS=4_cts flow-tile-defs

flow-tile-grt: flow-tile-cts
	$(TILE_MAKE) grt
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk TILE_DEFS=5_1_grt flow-tile-defs

flow-tile-route: flow-tile-grt
	$(TILE_MAKE) route
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk TILE_DEFS="5_2_route 5_route" flow-tile-defs
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk $(TILE_RESULTS)/5_4_eco.done

# Repair hold on the routed tile, once after each detailed route
# Each round extracts the wires of the stage before it as sign-off extracts them, with OpenROAD (see the
# top's extraction in flow/top.mk), chooses the budgets' reference register again on them and repairs
# hold. One round is run: a second one, on the wires that the first one's cells got, padded a credit
# input 11 ps past its margin, which the top's credit setup pays (run T14).
TILE_EXTRACTOR   ?= openroad
TILE_ECO_ROUNDS  ?= 1
TILE_EXTRACT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(TILE_RESULTS)/5_4_eco.done: $(TILE_RESULTS)/5_3_fillcell.odb
	@for round in $(TILE_ECO_ROUNDS); do \
	  stage=$$([ $$round = 1 ] && echo 5_3_fillcell || echo 5_route); \
	  echo "flow: routed repair of the tile, round $$round on $$stage"; \
	  rm -f $(TILE_RESULTS)/$$stage.def; \
	  $(MAKE) -f $(FLOW_ROOT)/flow/flow.mk TILE_DEFS=$$stage flow-tile-defs || exit 1; \
	  TOP_EXTRACT_LEFS="$(TILE_EXTRACT_LEFS)" STAGE_DEF=$(TILE_RESULTS)/$$stage.def \
	    STAGE_SPEF=$(TILE_RESULTS)/5_4_eco_$$round.spef RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    $(TILE_EXTRACTOR) -exit -no_init -threads $(FLOW_CORES) $(FLOW_ROOT)/flow/scripts/top_extract.tcl \
	    > $(TILE_RESULTS)/5_4_eco_$$round.spef.log 2>&1 || { tail -20 $(TILE_RESULTS)/5_4_eco_$$round.spef.log; exit 1; }; \
	  $(TILE_MAKE) TILE_ECO_STAGE=$$stage TILE_ECO_SPEF=$(TILE_RESULTS)/5_4_eco_$$round.spef run \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/tile_eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round || exit 1; \
	done
	rm -f $(TILE_RESULTS)/6_1_fill.odb $(TILE_RESULTS)/6_1_fill.sdc $(TILE_RESULTS)/6_final.* $(TILE_RESULTS)/5_route.def
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk TILE_DEFS=5_route flow-tile-defs
	touch $@

# Write 6_final.odb, .def, .v, .spef and .gds
flow-tile-final: flow-tile-route
	$(TILE_MAKE) -o $(TILE_RESULTS)/5_route.odb -o $(TILE_RESULTS)/5_route.sdc finish
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk TILE_CHECKED=6_final flow-tile-check

# Run again from one step up to a goal, for example TILE_FROM=4_1_cts TILE_GOAL=grt after a change to the tree
TILE_FROM ?= 2_1_floorplan
TILE_GOAL ?= place

flow-tile-restart:
	@echo "flow: tile from $(TILE_FROM) to $(TILE_GOAL)"
	@found=0; \
	  for step in $(TILE_STEPS); do \
	    if [ $$step = $(TILE_FROM) ]; then found=1; fi; \
	    if [ $$found = 1 ]; then rm -f $(TILE_RESULTS)/$$step.odb $(TILE_RESULTS)/$$step.sdc $(TILE_RESULTS)/$$step.done; fi; \
	  done; \
	  if [ $$found = 0 ]; then echo "flow: no step $(TILE_FROM)"; exit 1; fi
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk flow-tile-$(TILE_GOAL)

# Write a DEF beside each kept stage that is newer than its DEF
flow-tile-defs:
	@for stage in $(TILE_DEFS); do \
	  if [ $(TILE_RESULTS)/$$stage.def -nt $(TILE_RESULTS)/$$stage.odb ]; then continue; fi; \
	  echo "flow: DEF of $$stage"; \
	  STAGE_ODB=$(TILE_RESULTS)/$$stage.odb STAGE_DEF=$(TILE_RESULTS)/$$stage.def \
	    $(PLACE_ROUTE_EXE) -exit -no_init -threads $(FLOW_CORES) $(FLOW_ROOT)/flow/scripts/write_stage_def.tcl \
	    > $(TILE_RESULTS)/$$stage.def.log 2>&1 || { cat $(TILE_RESULTS)/$$stage.def.log; exit 1; }; \
	done

flow-tile-report $(TILE_REPORTS)/tile_place.rpt: $(TILE_RESULTS)/3_place.odb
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
	@for item in routing_layers keepout_cells keepout_metal pin_sides chains_connected; do \
	  grep -q "^FAIL $$item" $(TILE_BAD)/check.log || { echo "flow: the check missed $$item"; exit 1; }; \
	done
	@echo "flow: the check failed the broken layout as it should"

# Write the abstract, one corner a session so that each view keeps its own delays
TILE_ABSTRACT_SOURCE ?= 6_final

flow-tile-abstract:
	@for corner in slow typical fast; do \
	  echo "flow: tile abstract at the $$corner corner"; \
	  $(TILE_MAKE) CORNERS=$$corner ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) run \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/tile_abstract.tcl RUN_LOG_NAME_STEM=tile_abstract_$$corner || exit 1; \
	done

# Draw the routed tile, small enough to keep beside the top's picture
TILE_VIEWER ?= openroad
TILE_IMAGE_WIDTH ?= 240
TILE_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
TILE_IMAGE_LEFS = $(TILE_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(TILE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

flow-tile-image: $(TILE_RESULTS)/6_final.def
	@echo "flow: picture of the routed tile"
	IMAGE_DEF=$< IMAGE_FILE=$(TILE_WORK)/xbr_tile_routed.png IMAGE_WIDTH=$(TILE_IMAGE_WIDTH) IMAGE_LEFS="$(TILE_IMAGE_LEFS)" QT_QPA_PLATFORM=offscreen \
	  $(TILE_VIEWER) -exit -no_splash -gui $(FLOW_ROOT)/flow/scripts/tile_image.tcl

flow-tile-clean:
	rm -rf $(TILE_WORK)/results $(TILE_WORK)/logs $(TILE_WORK)/reports $(TILE_WORK)/objects
