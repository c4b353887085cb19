# Scan shift simulation

SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

SCAN_PYTHON    ?= python3
SCAN_SIMULATOR ?= verilator
SCAN_THREADS   ?= 2
SCAN_SEED      ?= 1
SCAN_MARGIN    ?= 16
SCAN_WORK      ?= $(SCAN_ROOT)/build/scan

# Netlists, the routed one where it exists and the placed one before
SCAN_TILE_RESULTS ?= $(SCAN_ROOT)/build/flow/xbr_tile/results/asap7/xbr_tile/base
SCAN_TILE_NETLIST ?= $(firstword $(wildcard $(SCAN_TILE_RESULTS)/6_final.v) $(SCAN_TILE_RESULTS)/3_place.v)
SCAN_TILE_CHAINS  ?= $(SCAN_TILE_RESULTS)/xbr_tile_chains.txt
SCAN_TOP_RESULTS  ?= $(SCAN_ROOT)/build/flow/hornby_xbr/results/asap7/hornby_xbr/base
SCAN_TOP_NETLIST  ?= $(firstword $(wildcard $(SCAN_TOP_RESULTS)/6_final.v) $(SCAN_TOP_RESULTS)/3_place.v)
SCAN_TOP_CHAINS   ?= $(SCAN_TOP_RESULTS)/hornby_xbr_chains.txt

SCAN_RUN = $(SCAN_PYTHON) $(SCAN_ROOT)/scripts/scan_sim.py --verilator $(SCAN_SIMULATOR) --threads $(SCAN_THREADS) \
  --seed $(SCAN_SEED) --margin $(SCAN_MARGIN)

SCAN_BAD = $(SCAN_PYTHON) $(SCAN_ROOT)/tests/cases/scan_bad.py

.PHONY: scan-sim scan-sim-tile scan-sim-top scan-sim-bad

scan-sim: scan-sim-tile scan-sim-top

scan-sim-tile:
	$(SCAN_RUN) --level tile --netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_TILE_CHAINS) \
	  --work $(SCAN_WORK)/tile --obj $(SCAN_WORK)/tile_obj

scan-sim-top:
	$(SCAN_RUN) --level top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	  --tile-netlist $(SCAN_TILE_NETLIST) --tile-chains $(SCAN_TILE_CHAINS) \
	  --work $(SCAN_WORK)/top --obj $(SCAN_WORK)/top_obj

# Each broken input must fail on the chain it breaks, and on nothing else
scan-sim-bad:
	@mkdir -p $(SCAN_WORK)/bad
	$(SCAN_BAD) swap $(SCAN_TILE_CHAINS) $(SCAN_WORK)/bad/swapped_chains.txt --chain 3
	$(SCAN_PYTHON) $(SCAN_ROOT)/scripts/scan_sim.py --verilator $(SCAN_SIMULATOR) --threads $(SCAN_THREADS) \
	  --seed $(SCAN_SEED) --margin $(SCAN_MARGIN) --level tile --netlist $(SCAN_TILE_NETLIST) \
	  --chains $(SCAN_WORK)/bad/swapped_chains.txt --work $(SCAN_WORK)/bad/swapped --obj $(SCAN_WORK)/tile_obj \
	  > $(SCAN_WORK)/bad/swapped.log 2>&1; \
	  status=$$?; tail -12 $(SCAN_WORK)/bad/swapped.log; \
	  $(SCAN_BAD) expect $(SCAN_WORK)/bad/swapped.log $$status 3
	$(SCAN_BAD) cut $(SCAN_TILE_NETLIST) $(SCAN_WORK)/bad/cut_netlist.v --chains $(SCAN_TILE_CHAINS) --chain 5
	$(SCAN_PYTHON) $(SCAN_ROOT)/scripts/scan_sim.py --verilator $(SCAN_SIMULATOR) --threads $(SCAN_THREADS) \
	  --seed $(SCAN_SEED) --margin $(SCAN_MARGIN) --level tile --netlist $(SCAN_WORK)/bad/cut_netlist.v \
	  --chains $(SCAN_TILE_CHAINS) --work $(SCAN_WORK)/bad/cut --obj $(SCAN_WORK)/bad/cut_obj \
	  > $(SCAN_WORK)/bad/cut.log 2>&1; \
	  status=$$?; tail -12 $(SCAN_WORK)/bad/cut.log; \
	  $(SCAN_BAD) expect $(SCAN_WORK)/bad/cut.log $$status 5
	@echo "scan: both broken inputs failed as they should"
