# Scan shift simulation

SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(SCAN_ROOT)/tools/sim.mk

SCAN_PYTHON  ?= python3
SCAN_THREADS ?= 3
SCAN_SEED    ?= 1
SCAN_MARGIN  ?= 16
SCAN_WORK    ?= $(SCAN_ROOT)/build/scan

# Netlists, the routed one where it exists and the placed one before
SCAN_TILE_RESULTS ?= $(SCAN_ROOT)/build/flow/xbr_tile/results/asap7/xbr_tile/base
SCAN_TILE_NETLIST ?= $(firstword $(wildcard $(SCAN_TILE_RESULTS)/6_final.v) $(SCAN_TILE_RESULTS)/3_place.v)
SCAN_TILE_CHAINS  ?= $(SCAN_TILE_RESULTS)/xbr_tile_chains.txt
SCAN_TOP_RESULTS  ?= $(SCAN_ROOT)/build/flow/hornby_xbr/results/asap7/hornby_xbr/base
SCAN_TOP_NETLIST  ?= $(firstword $(wildcard $(SCAN_TOP_RESULTS)/6_final.v) $(SCAN_TOP_RESULTS)/3_place.v)
SCAN_TOP_CHAINS   ?= $(SCAN_TOP_RESULTS)/hornby_xbr_chains.txt

# Run in the simulator that tools/ names for netlists, or in Verilator where it names none.
# Verilator took over half an hour to build the full-size top, which the other compiles and runs in seconds.
SCAN_RUN_COMMAND ?= $(call sim_netlist_run,scan_shift_tb,$(SCAN_THREADS))
SCAN_SIMULATOR = $(if $(strip $(SCAN_RUN_COMMAND)),--run-command "$(SCAN_RUN_COMMAND)",--verilator $(VERILATOR))

SCAN_SIM = $(SCAN_PYTHON) $(SCAN_ROOT)/scripts/scan_sim.py $(SCAN_SIMULATOR) --threads $(SCAN_THREADS) \
  --seed $(SCAN_SEED) --margin $(SCAN_MARGIN)
SCAN_TILE_SIM = $(SCAN_SIM) --level tile --netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_TILE_CHAINS)
SCAN_TOP_SIM = $(SCAN_SIM) --level top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
  --tile-netlist $(SCAN_TILE_NETLIST) --tile-chains $(SCAN_TILE_CHAINS)

SCAN_BAD = $(SCAN_PYTHON) $(SCAN_ROOT)/tests/cases/scan_bad.py
SCAN_BAD_WORK = $(SCAN_WORK)/bad

# Run a broken case and require it to fail on its own chain alone: name, chain, simulation arguments
define scan_bad_run
	@echo "scan: bad case $(1), chain $(2) must fail"
	@$(3) --work $(SCAN_BAD_WORK)/$(1) --obj $(SCAN_BAD_WORK)/$(1)_obj > $(SCAN_BAD_WORK)/$(1).log 2>&1; \
	  status=$$?; tail -n 14 $(SCAN_BAD_WORK)/$(1).log; \
	  $(SCAN_BAD) expect $(SCAN_BAD_WORK)/$(1).log $$status $(2)
endef

.PHONY: scan-sim scan-sim-tile scan-sim-top scan-sim-bad

scan-sim: scan-sim-tile scan-sim-top

scan-sim-tile:
	$(SCAN_TILE_SIM) --work $(SCAN_WORK)/tile --obj $(SCAN_WORK)/tile_obj

scan-sim-top:
	$(SCAN_TOP_SIM) --work $(SCAN_WORK)/top --obj $(SCAN_WORK)/top_obj

# Break one chain of each level in its definition and one in its netlist, and shorten one in the tile under the top
scan-sim-bad:
	@mkdir -p $(SCAN_BAD_WORK)
	$(SCAN_BAD) swap $(SCAN_TILE_CHAINS) $(SCAN_BAD_WORK)/tile_swapped_chains.txt --chain 3
	$(call scan_bad_run,tile_swapped,3,$(SCAN_SIM) --level tile --netlist $(SCAN_TILE_NETLIST) \
	  --chains $(SCAN_BAD_WORK)/tile_swapped_chains.txt)
	$(SCAN_BAD) cut $(SCAN_TILE_NETLIST) $(SCAN_BAD_WORK)/tile_cut_netlist.v --chains $(SCAN_TILE_CHAINS) --chain 5
	$(call scan_bad_run,tile_cut,5,$(SCAN_SIM) --level tile --netlist $(SCAN_BAD_WORK)/tile_cut_netlist.v \
	  --chains $(SCAN_TILE_CHAINS))
	$(SCAN_BAD) swap $(SCAN_TOP_CHAINS) $(SCAN_BAD_WORK)/top_swapped_chains.txt --chain 2 --first 20 --second 120 --size 32
	$(call scan_bad_run,top_swapped,2,$(SCAN_SIM) --level top --netlist $(SCAN_TOP_NETLIST) \
	  --chains $(SCAN_BAD_WORK)/top_swapped_chains.txt --tile-netlist $(SCAN_TILE_NETLIST) --tile-chains $(SCAN_TILE_CHAINS))
	$(SCAN_BAD) cut $(SCAN_TOP_NETLIST) $(SCAN_BAD_WORK)/top_cut_netlist.v --chain 6 \
	  --instance 'g_chain[6].g_tile[3].u_lockup.u_latch' --pin D
	$(call scan_bad_run,top_cut,6,$(SCAN_SIM) --level top --netlist $(SCAN_BAD_WORK)/top_cut_netlist.v \
	  --chains $(SCAN_TOP_CHAINS) --tile-netlist $(SCAN_TILE_NETLIST) --tile-chains $(SCAN_TILE_CHAINS))
	$(SCAN_BAD) skip $(SCAN_TILE_NETLIST) $(SCAN_BAD_WORK)/tile_short_netlist.v --chains $(SCAN_TILE_CHAINS) --chain 1
	$(call scan_bad_run,top_short,1,$(SCAN_SIM) --level top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	  --tile-netlist $(SCAN_BAD_WORK)/tile_short_netlist.v --tile-chains $(SCAN_TILE_CHAINS))
	@echo "scan: every broken input failed on its own chain"
