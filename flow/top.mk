# Top place-and-route targets

TOP_FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

-include $(TOP_FLOW_ROOT)/tools/tools.mk

TOP_CORES    ?= 4
TOP_CONFIG   := $(TOP_FLOW_ROOT)/flow/hornby_xbr/config.mk
TOP_WORK     := $(TOP_FLOW_ROOT)/build/flow/hornby_xbr
TOP_VARIANT  ?= base
TOP_RESULTS  := $(TOP_WORK)/results/asap7/hornby_xbr/$(TOP_VARIANT)
TOP_REPORTS  := $(TOP_WORK)/reports/asap7/hornby_xbr/$(TOP_VARIANT)
TOP_NETLIST  ?= $(TOP_FLOW_ROOT)/build/synth/hornby_xbr/synth.v
TOP_SDC      ?= $(firstword $(wildcard $(TOP_FLOW_ROOT)/constraints/hornby_xbr_flow.sdc) $(TOP_WORK)/interim.sdc)
TOP_TILE_VIEWS ?= $(TOP_FLOW_ROOT)/build/flow/xbr_tile/results/asap7/xbr_tile/base
TOP_VIEWS    := $(TOP_WORK)/tile_views
TOP_PYTHON   ?= python3
TOP_VIEWER   ?= openroad

# Keep the resizer off cells without a scan twin, off the platform's thin cells and off the buffers below
# BUFx6f. With the small buffers allowed it strung about 28 BUFx2 along each spine bit, and BUFx4 repeaters
# took 80 to 100 ps for every 100 um.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* SDFL* BUFx2_* BUFx3_* BUFx4* BUFx5_*

# The synthesized netlist is copied into place, and -o keeps the stock flow from synthesizing again.
TOP_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) \
  OPENROAD_EXE=$(PLACE_ROUTE_EXE) NUM_CORES=$(TOP_CORES) \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) TILE_VIEWS=$(TOP_VIEWS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

TOP_STAGES := 2_floorplan 3_place

.PHONY: flow-top-netlist flow-top-views flow-top-floorplan flow-top-place flow-top-repair flow-top-defs \
  flow-top-spine flow-top-timing flow-top-image flow-top-check flow-top-clean

# Copy netlist and constraints
flow-top-netlist:
	@echo "flow-top: netlist $(TOP_NETLIST)"
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

# Take one copy of the tile views, so that a tile run going on beside this one changes nothing under it
flow-top-views:
	@echo "flow-top: tile views from $(TOP_TILE_VIEWS)"
	mkdir -p $(TOP_VIEWS)
	cp $(TOP_TILE_VIEWS)/xbr_tile.lef $(TOP_TILE_VIEWS)/xbr_tile_slow.lib $(TOP_TILE_VIEWS)/xbr_tile_fast.lib \
	  $(TOP_TILE_VIEWS)/xbr_tile_chains.txt $(TOP_VIEWS)/

flow-top-floorplan: flow-top-netlist flow-top-views
	$(TOP_MAKE) floorplan
	$(MAKE) -f $(TOP_FLOW_ROOT)/flow/top.mk TOP_STAGES=2_floorplan flow-top-defs

flow-top-place: flow-top-netlist flow-top-views
	$(TOP_MAKE) place
	$(MAKE) -f $(TOP_FLOW_ROOT)/flow/top.mk flow-top-defs flow-top-repair flow-top-spine flow-top-timing flow-top-image

# Repair setup on the placed top
flow-top-repair:
	@echo "flow-top: setup repair of the placed top"
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_FLOW_ROOT)/flow/scripts/top_repair.tcl RUN_LOG_NAME_STEM=3_6_top_repair

# Write a DEF beside each saved stage
flow-top-defs:
	for stage in $(TOP_STAGES); do \
	  echo "flow-top: DEF of $$stage"; \
	  STAGE_ODB=$(TOP_RESULTS)/$$stage.odb STAGE_DEF=$(TOP_RESULTS)/$$stage.def \
	    $(PLACE_ROUTE_EXE) -exit -threads $(TOP_CORES) $(TOP_FLOW_ROOT)/flow/scripts/write_stage_def.tcl || exit 1; \
	done

# Route the placed top globally and report the spine's layers
flow-top-spine:
	@echo "flow-top: global route of the placed top"
	mkdir -p $(TOP_REPORTS)
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_FLOW_ROOT)/flow/scripts/top_spine.tcl RUN_LOG_NAME_STEM=3_7_top_spine

# Time the top's own stages at the slow corner
flow-top-timing:
	@echo "flow-top: placed timing"
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_FLOW_ROOT)/flow/scripts/top_timing.tcl RUN_LOG_NAME_STEM=3_8_top_timing

flow-top-image: $(TOP_RESULTS)/3_6_top_repair.def
	@echo "flow-top: picture of the placed top"
	TOP_DEF=$< TOP_IMAGE=$(TOP_WORK)/hornby_xbr_placed.png TOP_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(TOP_VIEWS)/xbr_tile.lef" QT_QPA_PLATFORM=offscreen \
	  $(TOP_VIEWER) -exit -no_splash -gui $(TOP_FLOW_ROOT)/flow/scripts/top_image.tcl

# Hold the placed top to the floorplan targets
flow-top-check: $(TOP_RESULTS)/3_6_top_repair.def
	$(TOP_PYTHON) $(TOP_FLOW_ROOT)/scripts/check_top_floorplan.py --def $< \
	  --lef $(TOP_VIEWS)/xbr_tile.lef --config $(TOP_CONFIG) --chains $(TOP_RESULTS)/hornby_xbr_chains.txt

flow-top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
