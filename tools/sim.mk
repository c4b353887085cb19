# Simulators

ifndef SIM_MK_INCLUDED
SIM_MK_INCLUDED := 1

VERILATOR   ?= verilator
XSIM        ?= poppy
SIM_THREADS ?= 4
SIM_SEED    ?= 1

# Kit cells instantiated in the RTL, from the platform
SIM_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS    = $(addprefix $(SIM_CELL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v)

# Build a bench once: folder, top, sources
define sim_build
	@echo "sim: building $(2) in $(1)"
	@mkdir -p $(1)
	@$(VERILATOR) --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --Mdir $(1)/obj --top-module $(2) -o ../bench \
	  $(SIM_CELLS) $(3) > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; echo "sim: build of $(2) failed"; exit 1; }
endef

# Command line of one run from a random start state: binary, plusargs
sim_command = $(1) +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED) $(2)

# Four-state run: folder, top, sources
define xsim_run
	@echo "sim: four-state run of $(2) in $(1)"
	@mkdir -p $(1)
	@$(XSIM) sim --timescale 1ns/1ps --threads $(SIM_THREADS) --seed $(SIM_SEED) --top $(2) \
	  $(SIM_CELLS) $(3) > $(1)/run.log 2>&1; status=$$?; tail -5 $(1)/run.log; \
	  if [ $$status != 0 ]; then echo "sim: four-state run failed with exit $$status"; exit 1; fi
endef

# Netlist run, compiled and started in one step, with a file list and plusargs to follow: top, threads
sim_netlist_run = $(XSIM) sim --timescale 1ns/1ps -nospecify --threads $(2) --build-threads $(2) --top $(1)

endif
