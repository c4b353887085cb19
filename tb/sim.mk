# Bench runs on the RTL

SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(SIM_ROOT)/tools/sim.mk

SIM_BUILD   := $(SIM_ROOT)/build/sim
SIM_PACKAGE := $(SIM_ROOT)/rtl/xbr_pkg.sv
SIM_RTL     := $(SIM_PACKAGE) $(sort $(filter-out $(SIM_PACKAGE),$(wildcard $(SIM_ROOT)/rtl/*.sv)))
SIM_BENCH   := $(SIM_ROOT)/model/xbr_model.sv $(SIM_ROOT)/tb/xbr_tb.sv
SIM_XCHECK  := $(SIM_ROOT)/tb/xbr_xcheck_tb.sv
SIM_PERIOD  := 0.853333
SIM_DEPTHS  := 4 16
SIM_DEPTH_ARGS := +test=workload +credit_latency=17

# Run each plusargs entry and require BENCH PASS as the last line before the simulator's own notes
# Arguments: folder, entries separated by |
define sim_runs
	@cd $(SIM_ROOT) && failed=0; total=0; \
	while IFS= read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9=,_.-]/_/g'); \
	  start=$$(date +%s.%N); \
	  $(call sim_command,$(1)/bench,$$args +period_ns=$(SIM_PERIOD)) > $(1)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  grep '^FIGURE' $(1)/$$name.log | sed 's/^/  /'; \
	  if [ "$$(grep -v '^- ' $(1)/$$name.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/$$name.log; then \
	    printf 'sim: %-40s pass  %6.1f s\n' "$$name" "$$seconds"; \
	  else \
	    printf 'sim: %-40s FAIL  %6.1f s  (%s)\n' "$$name" "$$seconds" "$(1)/$$name.log"; \
	    grep -m 5 -E '^ERROR|^MODEL|BENCH FAIL|%Error' $(1)/$$name.log | sed 's/^/  /'; failed=1; \
	  fi; \
	done < <(echo "$(2)" | tr "|" "\n"); \
	printf 'sim: runs took %.1f s together\n' "$$total"; \
	exit $$failed
endef

SIM_PLUSARGS = $(shell cd $(SIM_ROOT) && python3 -c 'import json; print("|".join(json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_ONLY ?=

.PHONY: sim sim-build sim-depth sim-xcheck $(addprefix sim-depth-,$(SIM_DEPTHS))

sim-build:
	$(call sim_build,$(SIM_BUILD)/rtl,xbr_tb,$(SIM_RTL) $(SIM_BENCH))

# Every bench run on the RTL, or one with SIM_ONLY='+test=NAME ...'
sim: sim-build
	$(call sim_runs,$(SIM_BUILD)/rtl,$(if $(SIM_ONLY),$(SIM_ONLY),$(SIM_PLUSARGS)))

# The sustained run at the depth limits with the longest credit latency, from a copy of the package
sim-depth: $(addprefix sim-depth-,$(SIM_DEPTHS))

$(addprefix sim-depth-,$(SIM_DEPTHS)): sim-depth-%:
	@mkdir -p $(SIM_BUILD)/depth$*
	@sed -E "s/(FIFO_DEPTH *= *)[0-9]+/\1$*/" $(SIM_PACKAGE) > $(SIM_BUILD)/depth$*/xbr_pkg.sv
	@grep -q "FIFO_DEPTH *= *$*;" $(SIM_BUILD)/depth$*/xbr_pkg.sv || { echo "sim: FIFO_DEPTH not set in the copy"; exit 1; }
	$(call sim_build,$(SIM_BUILD)/depth$*,xbr_tb,$(SIM_BUILD)/depth$*/xbr_pkg.sv $(filter-out $(SIM_PACKAGE),$(SIM_RTL)) $(SIM_BENCH))
	$(call sim_runs,$(SIM_BUILD)/depth$*,$(SIM_DEPTH_ARGS))

# Short four-state run in which no control output may be unknown after reset
sim-xcheck:
	$(call xsim_run,$(SIM_BUILD)/xcheck,xbr_xcheck_tb,$(SIM_RTL) $(SIM_XCHECK))
	@grep -q '^XCHECK PASS' $(SIM_BUILD)/xcheck/run.log || { echo "sim: unknown control outputs"; exit 1; }
