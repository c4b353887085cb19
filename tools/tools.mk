# Team tools

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

TOOLS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Commands
SYNTH           ?= gatesyn
PLACE_ROUTE_EXE ?= /usr/local/bin/laypnr
EQCHECK         ?= eqcheck
PYTHON          ?= python3
export OPENROAD_EXE = $(PLACE_ROUTE_EXE)

# Setup repair of the top changes only the cells of failing paths. By default the router's repair resizes
# every cell before detailed routing, which took 11,000 of the top's cells to another threshold voltage.
export TOP_SETUP_REPAIR_ARGS ?= -few_cells

# The repairs after the clock tree and on the global route, which mend setup and hold, pad only the ends that
# miss the hold margin. By default they keep hold slack in hand at ends that meet it, where the routed repair
# mends what routing takes: on release 1.4 this took 224 hold cells out of the top (run P18).
export TOP_TREE_REPAIR_ARGS ?= -few_cells -hold_missed_only

# The repair on the routed top pads only the ends that miss the hold margin. By default laypnr's repair
# also keeps slack in hand at ends that meet the margin: on release 1.2 its three rounds padded nearly
# every egress output again each round (1,077, 757 and 461 hold buffers on paths with 17 ps and more of
# hold in its own view), 2,142 cells that no mode or corner needs.
export TOP_ECO_REPAIR_ARGS ?= -few_cells -hold_missed_only

# The repair on the routed tile pads only the ends that miss the hold margin on its extracted wires.
export TILE_ECO_REPAIR_ARGS ?= -few_cells -hold_missed_only

# The spine's nets are held to their layers by the router's own command, which this hook runs.
export TOP_NET_LAYERS_HOOK ?= $(TOOLS_ROOT)/tools/hooks/net_layers.tcl

# Reports and hand-off views time a gate's inputs that carry one signal one by one, as sign-off does.
export TIMER_INPUTS_HOOK ?= $(TOOLS_ROOT)/tools/hooks/timer_inputs.tcl

SYNTH_THREADS   ?= 4
EQCHECK_THREADS ?= 4
EQCHECK_BUDGET  ?= 3600

# Sources, package first
RTL_PACKAGE ?= $(TOOLS_ROOT)/rtl/xbr_pkg.sv
RTL_FILES   ?= $(RTL_PACKAGE) $(sort $(filter-out $(RTL_PACKAGE),$(wildcard $(TOOLS_ROOT)/rtl/*.sv)))
RTL_OTHERS   = $(filter-out $(RTL_PACKAGE),$(RTL_FILES))

# Slow corner, RVT first
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Synthesis folders and constraints
SYNTH_BUILD := $(TOOLS_ROOT)/build/synth
SYNTH_SDC_DIR ?= /opt/signoff
SYNTH_TILE_SDC ?= $(firstword $(wildcard $(TOOLS_ROOT)/constraints/xbr_tile_flow.sdc) $(SYNTH_BUILD)/xbr_tile.sdc)
SYNTH_TOP_SDC  ?= $(firstword $(wildcard $(TOOLS_ROOT)/constraints/hornby_xbr_flow.sdc) $(SYNTH_BUILD)/hornby_xbr.sdc)

# Run synthesis: top, folder, constraints, sources, further words
define run_synth
	@echo "synth: $(1) into $(2)"
	@mkdir -p $(2) && rm -f $(2)/synth.v
	@( $(SYNTH) $(TOOLS_ROOT)/tools/synth.tcl top=$(1) out=$(2) sdc=$(3) sdc_dir=$(SYNTH_SDC_DIR) \
	  threads=$(SYNTH_THREADS) $(5) $(4); echo $$? > $(2)/synth.status ) 2>&1 | tee $(2)/synth.log
	@status=$$(cat $(2)/synth.status); \
	  if [ "$$status" != 0 ]; then echo "synth: $(1) failed with exit $$status"; exit 1; fi
endef

.PHONY: synth-tile synth-top synth-tile-depth eqcheck-tile

synth-tile: $(SYNTH_BUILD)/xbr_tile/synth.v
synth-top: $(SYNTH_BUILD)/hornby_xbr/synth.v

$(SYNTH_BUILD)/xbr_tile/synth.v: $(RTL_FILES) $(SYNTH_TILE_SDC) $(TOOLS_ROOT)/tools/synth.tcl
	$(call run_synth,xbr_tile,$(@D),$(SYNTH_TILE_SDC),$(RTL_FILES),reset=rst_n)

$(SYNTH_BUILD)/hornby_xbr/synth.v: $(RTL_FILES) $(SYNTH_TOP_SDC) $(TOOLS_ROOT)/tools/synth.tcl
	$(call run_synth,hornby_xbr,$(@D),$(SYNTH_TOP_SDC),$(RTL_FILES),blackbox=xbr_tile reset=rst_n reset=reg_rst_n async_clear=1)

# Tile at another FIFO depth, from a generated copy of the package
FIFO_DEPTH ?= 16
DEPTH_BUILD = $(SYNTH_BUILD)/depth$(FIFO_DEPTH)

synth-tile-depth: $(RTL_FILES) $(SYNTH_TILE_SDC)
	@mkdir -p $(DEPTH_BUILD)
	sed -E 's/(FIFO_DEPTH *= *)[0-9]+/\1$(FIFO_DEPTH)/' $(RTL_PACKAGE) > $(DEPTH_BUILD)/xbr_pkg.sv
	@grep -q "FIFO_DEPTH *= *$(FIFO_DEPTH);" $(DEPTH_BUILD)/xbr_pkg.sv || { echo "synth: FIFO_DEPTH not set in the copy"; exit 1; }
	$(call run_synth,xbr_tile,$(DEPTH_BUILD)/xbr_tile,$(SYNTH_TILE_SDC),$(DEPTH_BUILD)/xbr_pkg.sv $(RTL_OTHERS),reset=rst_n)

# Equivalence of a tile netlist with the RTL
# The checker refuses paths through links, so it runs in the real build folder with its inputs one level below.
EQCHECK_TILE_NETLIST ?= $(SYNTH_BUILD)/xbr_tile/synth.v
EQCHECK_TILE_STAGES  ?= $(SYNTH_BUILD)/xbr_tile/stages
EQCHECK_TILE_SCAN    ?= 0
EQCHECK_TILE_DIR     ?= $(TOOLS_ROOT)/build/eqcheck/xbr_tile
EQCHECK_SCAN_WORDS    = $(if $(filter 1,$(EQCHECK_TILE_SCAN)),--constant scan_en=0 --drop-port scan_out)

eqcheck-tile: $(EQCHECK_TILE_NETLIST)
	@echo "eqcheck: $(EQCHECK_TILE_NETLIST) against the RTL"
	@rm -rf $(EQCHECK_TILE_DIR) && mkdir -p $(EQCHECK_TILE_DIR)/in
	$(SYNTH) ref --top xbr_tile --names slang $(addprefix --lib ,$(SLOW_LIBS)) \
	  $(if $(filter 1,$(EQCHECK_TILE_SCAN)),--remove-port scan_out) \
	  --findings $(EQCHECK_TILE_DIR)/in/ref.found -o $(EQCHECK_TILE_DIR)/in/ref.v $(RTL_FILES)
	$(PYTHON) $(TOOLS_ROOT)/tools/eqcheck/write_job.py --folder $(EQCHECK_TILE_DIR) --top xbr_tile \
	  --netlist $(EQCHECK_TILE_NETLIST) $(if $(wildcard $(EQCHECK_TILE_STAGES)),--stages $(EQCHECK_TILE_STAGES)) \
	  $(addprefix --lib ,$(SLOW_LIBS)) --clock clk $(EQCHECK_SCAN_WORDS) \
	  --threads $(EQCHECK_THREADS) --budget $(EQCHECK_BUDGET)
	cd $$(realpath $(EQCHECK_TILE_DIR)) && $(EQCHECK) --config job.yaml

# Equivalence of the placed tile, chains stitched
EQCHECK_TILE_ODB ?= $(TOOLS_ROOT)/build/flow/xbr_tile/results/asap7/xbr_tile/base/3_place.odb
EQCHECK_PLACED_NETLIST = $(TOOLS_ROOT)/build/eqcheck/xbr_tile_placed.v

.PHONY: eqcheck-tile-placed

eqcheck-tile-placed:
	@echo "eqcheck: netlist of $(EQCHECK_TILE_ODB)"
	@mkdir -p $(dir $(EQCHECK_PLACED_NETLIST))
	PLACED_ODB=$(EQCHECK_TILE_ODB) PLACED_NETLIST=$(EQCHECK_PLACED_NETLIST) \
	  $(PLACE_ROUTE_EXE) -exit -no_init -threads $(EQCHECK_THREADS) $(TOOLS_ROOT)/tools/eqcheck/write_netlist.tcl
	$(MAKE) -f $(TOOLS_ROOT)/tools/tools.mk eqcheck-tile EQCHECK_TILE_NETLIST=$(EQCHECK_PLACED_NETLIST) \
	  EQCHECK_TILE_SCAN=1 EQCHECK_TILE_DIR=$(TOOLS_ROOT)/build/eqcheck/xbr_tile_placed

include $(wildcard $(TOOLS_ROOT)/tools/sim.mk)

# Tool-neutral names for the equivalence targets, which the rest of the project calls
.PHONY: equivalence-tile equivalence-tile-placed
equivalence-tile: eqcheck-tile
equivalence-tile-placed: eqcheck-tile-placed

endif
