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
  flow-top-spine flow-top-timing flow-top-image flow-top-check flow-top-check-bad flow-top-clean flow-top-cts flow-top-grt \
  flow-top-route flow-top-eco flow-top-final flow-top-mode-timing flow-top-routed-image flow-top-extract \
  flow-top-ir flow-top-compare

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
	  $(TOP_TILE_VIEWS)/xbr_tile_typical.lib $(TOP_TILE_VIEWS)/xbr_tile_chains.txt $(TOP_TILE_VIEWS)/6_final.gds $(TOP_VIEWS)/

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

# Build the clock structure and trees on the repaired placement, and repair after the tree
# The later stages are dropped first, since the stock flow is told that the tree stage is old and would
# keep them.
TOP_LATER_STAGES = 4_cts 5_1_grt 5_2_route 5_3_fillcell 5_route 6_1_fill 6_final

flow-top-cts:
	@echo "flow-top: clock tree of the placed top"
	for stage in $(TOP_LATER_STAGES); do rm -f $(TOP_RESULTS)/$$stage.odb $(TOP_RESULTS)/$$stage.sdc; done
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_FLOW_ROOT)/flow/scripts/top_cts.tcl RUN_LOG_NAME_STEM=4_1_cts

# Route globally, route in detail and finish with the stock steps from the tree stage on
TOP_ROUTE_MAKE = $(TOP_MAKE) -o $(TOP_RESULTS)/4_1_cts.odb

flow-top-grt:
	@echo "flow-top: global route"
	$(TOP_ROUTE_MAKE) grt
	$(MAKE) -f $(TOP_FLOW_ROOT)/flow/top.mk TOP_STAGES=5_1_grt flow-top-defs

flow-top-route:
	@echo "flow-top: detailed route"
	$(TOP_ROUTE_MAKE) route
	$(MAKE) -f $(TOP_FLOW_ROOT)/flow/top.mk TOP_STAGES=5_route flow-top-defs

# Repair the last misses on the routed layout, and finish again
# The repair times both modes at once with the flow's constraints. Rounds on the sign-off files of one
# mode each undid the other mode: a shift round padded the credit inputs of the tiles on scan_ph1 to
# scan_ph3 for hold against an ideal phase edge and broke their functional setup by 1 ns, and a functional
# round took out 4,100 hold cells while it chased scan_in paths that its bound on crossings cannot meet.
# Each round times the wires of the round before, extracted again, so a later round mends what the
# new wires of the round before missed by a few ps. With hold cells only where an end misses, the third
# round left one credit input 1.5 ps short of setup at SS, which a fourth mends (P15).
TOP_ECO_MODES ?= flow flow flow flow

flow-top-eco:
	@echo "flow-top: repair on the routed layout"
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_3_route_before_eco.odb
	round=0; \
	for mode in $(TOP_ECO_MODES); do \
	  round=$$((round + 1)); \
	  $(MAKE) -f $(TOP_FLOW_ROOT)/flow/top.mk TOP_STAGES=5_route flow-top-defs || exit 1; \
	  $(MAKE) -f $(TOP_FLOW_ROOT)/flow/top.mk TOP_EXTRACT_STAGE=5_route flow-top-extract || exit 1; \
	  $(TOP_ROUTE_MAKE) TOP_ECO_MODE=$$mode CORNERS='slow typical fast' run RUN_SCRIPT=$(TOP_FLOW_ROOT)/flow/scripts/top_eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_$${round}_$$mode || exit 1; \
	done
	rm -f $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.*
	$(MAKE) -f $(TOP_FLOW_ROOT)/flow/top.mk TOP_STAGES=5_route flow-top-defs
	$(MAKE) -f $(TOP_FLOW_ROOT)/flow/top.mk flow-top-final

flow-top-final:
	@echo "flow-top: fill, final views and GDS"
	$(TOP_ROUTE_MAKE) -o $(TOP_RESULTS)/5_route.odb -o $(TOP_RESULTS)/5_route.sdc finish
	$(MAKE) -f $(TOP_FLOW_ROOT)/flow/top.mk TOP_EXTRACT_STAGE=6_final flow-top-extract
	$(MAKE) -f $(TOP_FLOW_ROOT)/flow/top.mk flow-top-routed-image

# Extract a routed stage's DEF as sign-off does, into the stage's SPEF
# The router's own extraction spreads each wire's coupling along it and read the spine's grant stage
# about 90 ps faster than sign-off. The final SPEF is replaced, so the checks and the hand-off read the
# same wires as sign-off.
# OpenROAD extracts here, because the place-and-route tool's extraction read 10% more capacitance on the median net.
TOP_EXTRACTOR     ?= openroad
TOP_EXTRACT_STAGE ?= 6_final

flow-top-extract:
	@echo "flow-top: extraction of $(TOP_EXTRACT_STAGE)"
	TOP_EXTRACT_LEFS="$(TOP_IMAGE_LEFS)" STAGE_DEF=$(TOP_RESULTS)/$(TOP_EXTRACT_STAGE).def \
	  STAGE_SPEF=$(TOP_RESULTS)/$(TOP_EXTRACT_STAGE).spef RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(TOP_EXTRACTOR) -exit -no_init -threads $(TOP_CORES) $(TOP_FLOW_ROOT)/flow/scripts/top_extract.tcl

# Time the routed top in each mode at every corner, on its extracted wires
flow-top-mode-timing:
	for mode in func shift; do \
	  echo "flow-top: routed timing in $$mode"; \
	  $(TOP_ROUTE_MAKE) TOP_ECO_MODE=$$mode CORNERS='slow typical fast' run \
	    RUN_SCRIPT=$(TOP_FLOW_ROOT)/flow/scripts/top_mode_timing.tcl RUN_LOG_NAME_STEM=6_timing_$$mode || exit 1; \
	done

# Set the flow's routed timing beside a whole sign-off run's of the same layout, end by end, and count the
# hold cells that both modes at every corner could do without, at margins of 5 and 10 ps
TOP_SIGNOFF_RUN ?= $(TOP_FLOW_ROOT)/build/signoff/hornby_xbr-func

flow-top-compare:
	$(TOP_PYTHON) $(TOP_FLOW_ROOT)/flow/scripts/top_timing_compare.py $(TOP_RESULTS) $(TOP_SIGNOFF_RUN)
	$(TOP_PYTHON) $(TOP_FLOW_ROOT)/flow/scripts/top_hold_cells.py $(TOP_RESULTS) 5 10

# Draw the routed top, and a small copy for the README
TOP_IMAGE_WIDTH       ?= 600
TOP_IMAGE_SMALL_WIDTH ?= 240
TOP_IMAGE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_VIEWS)/xbr_tile.lef

flow-top-routed-image: $(TOP_RESULTS)/6_final.def
	@echo "flow-top: pictures of the routed top"
	for width in $(TOP_IMAGE_WIDTH) $(TOP_IMAGE_SMALL_WIDTH); do \
	  name=$$([ $$width = $(TOP_IMAGE_WIDTH) ] && echo routed || echo small); \
	  TOP_DEF=$< TOP_IMAGE=$(TOP_WORK)/hornby_xbr_$$name.png TOP_IMAGE_WIDTH=$$width TOP_IMAGE_ROUTES=1 \
	    TOP_LEFS="$(TOP_IMAGE_LEFS)" QT_QPA_PLATFORM=offscreen \
	    $(TOP_VIEWER) -exit -no_splash -gui $(TOP_FLOW_ROOT)/flow/scripts/top_image.tcl || exit 1; \
	done

flow-top-image: $(TOP_RESULTS)/3_6_top_repair.def
	@echo "flow-top: picture of the placed top"
	TOP_DEF=$< TOP_IMAGE=$(TOP_WORK)/hornby_xbr_placed.png TOP_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(TOP_VIEWS)/xbr_tile.lef" QT_QPA_PLATFORM=offscreen \
	  $(TOP_VIEWER) -exit -no_splash -gui $(TOP_FLOW_ROOT)/flow/scripts/top_image.tcl

# Estimate the static drop of a stage, fed at the bumps with the instance power of a sign-off run
# Cells that the run did not see take their master's mean power, and each tile its own run's.
# It runs in OpenROAD, because the place-and-route tool's Tcl has no json package to read the tile's report.
TOP_IR_STAGE       ?= 3_6_top_repair
TOP_IR_POWER       ?= $(TOP_FLOW_ROOT)/build/signoff/hornby_xbr-func/power/instances.tsv
TOP_IR_TILE_REPORT ?= $(TOP_FLOW_ROOT)/build/signoff/xbr_tile-func/report.json
TOP_IR_OUT          = $(TOP_REPORTS)/ir_$(TOP_IR_STAGE)

flow-top-ir: $(TOP_RESULTS)/$(TOP_IR_STAGE).def
	@echo "flow-top: static drop of $(TOP_IR_STAGE)"
	mkdir -p $(TOP_IR_OUT)
	jobs=""; for net in VDD VSS; do \
	  TOP_IR_LEFS="$(TOP_IMAGE_LEFS)" TOP_IR_DEF=$< TOP_IR_OUT=$(TOP_IR_OUT) TOP_IR_NETS=$$net \
	    TOP_IR_POWER=$(TOP_IR_POWER) TOP_IR_TILE_REPORT=$(TOP_IR_TILE_REPORT) TILE_MASTER=xbr_tile \
	    TOP_SOURCES_FILE=$(TOP_RESULTS)/power_sources.toml \
	    $(TOP_VIEWER) -exit -no_splash -threads 2 $(TOP_FLOW_ROOT)/flow/scripts/top_ir.tcl \
	    > $(TOP_IR_OUT)/$$net.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; \
	grep -h "Top IR" $(TOP_IR_OUT)/VDD.log $(TOP_IR_OUT)/VSS.log; exit $$status

# Hold the placed top to the floorplan targets
flow-top-check: $(TOP_RESULTS)/6_final.def
	$(TOP_PYTHON) $(TOP_FLOW_ROOT)/scripts/check_top_floorplan.py --def $< \
	  --lef $(TOP_VIEWS)/xbr_tile.lef --config $(TOP_CONFIG) --chains $(TOP_RESULTS)/hornby_xbr_chains.txt

# The check must fail on a floorplan with every fault it looks for
TOP_BAD_CASE := $(TOP_FLOW_ROOT)/tests/cases/top_floorplan_bad
TOP_BAD      := $(TOP_WORK)/check_bad

flow-top-check-bad:
	@echo "flow-top: checking a broken floorplan, which must fail"
	mkdir -p $(TOP_BAD)
	$(TOP_PYTHON) $(TOP_FLOW_ROOT)/scripts/check_top_floorplan.py --def $(TOP_BAD_CASE)/hornby_xbr.def \
	  --lef $(TOP_BAD_CASE)/xbr_tile.lef --config $(TOP_BAD_CASE)/config.mk \
	  --chains $(TOP_BAD_CASE)/hornby_xbr_chains.txt > $(TOP_BAD)/check.log 2>&1; echo $$? > $(TOP_BAD)/check.status
	@grep "FAIL" $(TOP_BAD)/check.log
	@test "$$(cat $(TOP_BAD)/check.status)" = 1 || { echo "flow-top: the check passed a broken floorplan"; exit 1; }
	@for fault in "channel between tiles 1 and 2" "the spine is" "tile 5 is N" "clk is on the west edge" \
	  "egr_valid\[20\] is on the south edge" "egr_valid\[20\] at y" "is on M8, above M7" "MAX_ROUTING_LAYER M8" \
	  "routed on \[.M9.\]" "supply grid" "visits tiles" "runs tile 1 on scan_ph2" "lockups between levels" \
	  "non-scan flop" "chains differ"; do \
	  grep -q "FAIL.*$$fault" $(TOP_BAD)/check.log || { echo "flow-top: the check missed '$$fault'"; exit 1; }; \
	done
	@echo "flow-top: the check failed the broken floorplan as it should"

flow-top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
