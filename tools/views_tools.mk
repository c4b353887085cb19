# Team tools for the hand-off views

ifndef VIEWS_TOOLS_MK_INCLUDED
VIEWS_TOOLS_MK_INCLUDED := 1

include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk

# The router's own session reads its database, which OpenROAD can't, and writes the abstracts
VIEWS_THREADS ?= 2
VIEWS_ROUTER_SESSION = $(PLACE_ROUTE_EXE) -exit -no_init -threads $(VIEWS_THREADS)

# The checker's line for a proven difference, which a broken netlist must bring
VIEWS_EQUIVALENCE_DIFFERENCE = Verdict: .*exit 1

# Equivalence of the hand-off tile netlist, chains stitched
VIEWS_EQUIVALENCE_TILE_NETLIST ?= $(TOOLS_ROOT)/build/views/xbr_tile/xbr_tile.v
VIEWS_EQUIVALENCE_TILE_DIR     ?= $(TOOLS_ROOT)/build/views/checks/equivalence/xbr_tile

.PHONY: equivalence-views-tile

equivalence-views-tile:
	@echo "views: equivalence of $(VIEWS_EQUIVALENCE_TILE_NETLIST) with the RTL"
	$(MAKE) -f $(TOOLS_ROOT)/tools/tools.mk eqcheck-tile EQCHECK_TILE_NETLIST=$(VIEWS_EQUIVALENCE_TILE_NETLIST) \
	  EQCHECK_TILE_SCAN=1 EQCHECK_TILE_DIR=$(VIEWS_EQUIVALENCE_TILE_DIR) EQCHECK_THREADS=$(VIEWS_THREADS)

# Equivalence of the hand-off top netlist, the tiles as black boxes
# scan_mode and scan_en are held at 0 as in functional use. Each chain's first lockup latch takes scan_in in
# the RTL and the top chain's last flop in the netlist, so a copy of the netlist feeds it from scan_in; the
# scan shift simulation checks the real link. Three clocks make the crossing guard a best effort.
VIEWS_EQUIVALENCE_TOP_NETLIST ?= $(TOOLS_ROOT)/build/views/hornby_xbr/hornby_xbr.v
VIEWS_EQUIVALENCE_TOP_DIR     ?= $(TOOLS_ROOT)/build/views/checks/equivalence/hornby_xbr

.PHONY: equivalence-views-top

equivalence-views-top: $(VIEWS_EQUIVALENCE_TOP_NETLIST)
	@echo "views: equivalence of $(VIEWS_EQUIVALENCE_TOP_NETLIST) with the RTL, tiles boxed"
	@rm -rf $(VIEWS_EQUIVALENCE_TOP_DIR) && mkdir -p $(VIEWS_EQUIVALENCE_TOP_DIR)/in
	$(SYNTH) ref --top hornby_xbr --names slang $(addprefix --lib ,$(SLOW_LIBS)) --blackbox xbr_tile \
	  --findings $(VIEWS_EQUIVALENCE_TOP_DIR)/in/ref.found -o $(VIEWS_EQUIVALENCE_TOP_DIR)/in/ref.v $(RTL_FILES)
	$(PYTHON) $(TOOLS_ROOT)/scripts/views_equivalence_netlist.py $(VIEWS_EQUIVALENCE_TOP_NETLIST) \
	  $(VIEWS_EQUIVALENCE_TOP_DIR)/netlist.v
	$(PYTHON) $(TOOLS_ROOT)/tools/eqcheck/write_job.py --folder $(VIEWS_EQUIVALENCE_TOP_DIR) --top hornby_xbr \
	  --netlist $(VIEWS_EQUIVALENCE_TOP_DIR)/netlist.v $(addprefix --lib ,$(SLOW_LIBS)) \
	  --clock clk --clock reg_clk --clock scan_clk --constant scan_mode=0 --constant scan_en=0 \
	  --threads $(VIEWS_THREADS) --budget $(EQCHECK_BUDGET)
	printf 'control_rule: off\ncrossings: best_effort\n' >> $(VIEWS_EQUIVALENCE_TOP_DIR)/job.yaml
	cd $$(realpath $(VIEWS_EQUIVALENCE_TOP_DIR)) && $(EQCHECK) --config job.yaml

endif
