# Project checks beyond sign-off

CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK    ?= $(CHECKS_ROOT)/build/checks
CHECKS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
CHECKS_OPENROAD ?= openroad
CHECKS_STA     ?= sta
CHECKS_THREADS ?= 2
FLOW_HOME      ?= /opt/orfs/flow

ASAP7_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Routed layouts of both levels
TILE_RESULTS ?= $(CHECKS_ROOT)/build/flow/xbr_tile/results/asap7/xbr_tile/base
TOP_RESULTS  ?= $(CHECKS_ROOT)/build/flow/hornby_xbr/results/asap7/hornby_xbr/base
TILE_LAYOUT  ?= $(TILE_RESULTS)/6_final.def
TOP_LAYOUT   ?= $(TOP_RESULTS)/6_final.def

# Final netlists and parasitics of both levels
# ASAP7 has one set of extraction rules, so one SPEF a level serves every corner.
TILE_NETLIST_FINAL ?= $(TILE_RESULTS)/6_final.v
TOP_NETLIST_FINAL  ?= $(TOP_RESULTS)/6_final.v
TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef
TOP_SPEF  ?= $(TOP_RESULTS)/6_final.spef

HIERARCHY = TOP=hornby_xbr TILE_MODULE=xbr_tile LIBERTY_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: checks checks-bad check-slvt check-slvt-bad check-utilization check-utilization-bad \
  check-skew check-skew-bad check-flat-timing check-flat-timing-bad ir-maps ir-maps-bad

checks: check-slvt check-utilization check-skew check-flat-timing ir-maps

checks-bad: check-slvt-bad check-utilization-bad check-skew-bad check-flat-timing-bad ir-maps-bad

# Run a check on a bad input and insist that it fails on the named item: log, item, command
define expect_failure
	@mkdir -p $(CHECKS_WORK)/cases
	@echo "checks: $(1) on a bad input, which must fail"
	@$(3) > $(CHECKS_WORK)/cases/$(1).log 2>&1; echo $$? > $(CHECKS_WORK)/cases/$(1).status
	@grep -E "^(PASS|FAIL)" $(CHECKS_WORK)/cases/$(1).log || true
	@test "$$(cat $(CHECKS_WORK)/cases/$(1).status)" != 0 || { echo "checks: $(1) passed a bad input"; exit 1; }
	@grep -q "^FAIL $(2)" $(CHECKS_WORK)/cases/$(1).log || { echo "checks: $(1) failed, but not on $(2)"; exit 1; }
	@echo "checks: $(1) failed the bad input as it should"
endef

# SLVT share over the whole hierarchy
SLVT_INPUTS ?= $(TOP_LAYOUT) $(TILE_LAYOUT)

check-slvt:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_slvt.py $(SLVT_INPUTS)

check-slvt-bad:
	$(call expect_failure,slvt_bad,slvt_share,$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_slvt.py $(CHECKS_ROOT)/tests/cases/slvt_bad.v)

# Utilization of the routed tile outside the keep-out
UTILIZATION_LAYOUT ?= $(TILE_LAYOUT)
UTILIZATION = UTILIZATION_LEFS="$(ASAP7_LEFS)" KEEPOUT_SIZE=12.0 UTILIZATION_TARGET=0.50 UTILIZATION_TOLERANCE=0.02 \
  $(CHECKS_OPENROAD) -exit -no_init -threads $(CHECKS_THREADS) $(CHECKS_ROOT)/scripts/check_utilization.tcl

check-utilization:
	UTILIZATION_LAYOUT=$(UTILIZATION_LAYOUT) $(UTILIZATION)

check-utilization-bad:
	@mkdir -p $(CHECKS_WORK)/cases
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/tests/cases/utilization_bad.py $(CHECKS_WORK)/cases/utilization_bad.def
	$(call expect_failure,utilization_bad,utilization,UTILIZATION_LAYOUT=$(CHECKS_WORK)/cases/utilization_bad.def $(UTILIZATION))

# Clock skew over the hierarchy, one mode and corner a session
SKEW_CORNERS ?= SS FF
SKEW = $(CHECKS_STA) -exit -threads $(CHECKS_THREADS) $(CHECKS_ROOT)/scripts/check_skew.tcl

check-skew:
	@mkdir -p $(CHECKS_WORK)
	@failed=0; \
	for corner in $(SKEW_CORNERS); do \
	  for mode in func shift; do \
	    run=$(CHECKS_WORK)/skew_$${mode}_$$corner; \
	    echo "checks: skew in $$mode at $$corner, log $$run.log"; \
	    ( CORNER=$$corner MODE=$$mode SDC=$(CHECKS_ROOT)/constraints/hornby_xbr_$$mode.sdc \
	        TOP_NETLIST=$(TOP_NETLIST_FINAL) TILE_NETLIST=$(TILE_NETLIST_FINAL) TOP_SPEF=$(TOP_SPEF) TILE_SPEF=$(TILE_SPEF) \
	        $(HIERARCHY) SKEW_LIMIT=100 CORE_CLOCK=clk PHASE_CLOCKS='scan_ph*' $(SKEW); echo $$? > $$run.status ) 2>&1 \
	      | tee $$run.log | grep -E --line-buffered "^(PASS|FAIL|skew:|Error)"; \
	    test "$$(cat $$run.status)" = 0 || failed=1; \
	  done; \
	done; \
	exit $$failed

HIERARCHY_CASE = $(CHECKS_ROOT)/tests/cases/hierarchy_bad
CASE = TOP=hier_top TILE_MODULE=hier_tile LIBERTY_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM MODE=func CORNER=SS \
  TOP_NETLIST=$(HIERARCHY_CASE)/top.v TILE_NETLIST=$(HIERARCHY_CASE)/tile.v SDC=$(HIERARCHY_CASE)/func.sdc \
  TOP_SPEF=$(HIERARCHY_CASE)/top.spef TILE_SPEF=$(HIERARCHY_CASE)/tile.spef

check-skew-bad:
	$(call expect_failure,skew_bad,skew_clk,$(CASE) SKEW_LIMIT=100 CORE_CLOCK=clk PHASE_CLOCKS= $(SKEW))

# Flat setup and hold over the hierarchy, one mode and corner a session
FLAT_CORNERS ?= SS FF
FLAT = $(CHECKS_STA) -exit -threads $(CHECKS_THREADS) $(CHECKS_ROOT)/scripts/flat_timing.tcl

check-flat-timing:
	@mkdir -p $(CHECKS_WORK)
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in func shift; do \
	    run=$(CHECKS_WORK)/flat_$${mode}_$$corner; \
	    echo "checks: flat timing in $$mode at $$corner, log $$run.log"; \
	    ( CORNER=$$corner MODE=$$mode SDC=$(CHECKS_ROOT)/constraints/hornby_xbr_$$mode.sdc \
	        TOP_NETLIST=$(TOP_NETLIST_FINAL) TILE_NETLIST=$(TILE_NETLIST_FINAL) TOP_SPEF=$(TOP_SPEF) TILE_SPEF=$(TILE_SPEF) \
	        FLAT_REPORT=$$run.rpt $(HIERARCHY) $(FLAT); echo $$? > $$run.status ) 2>&1 \
	      | tee $$run.log | grep -E --line-buffered "^(PASS|FAIL|flat:|Error)"; \
	    test "$$(cat $$run.status)" = 0 || failed=1; \
	  done; \
	done; \
	exit $$failed

check-flat-timing-bad:
	$(call expect_failure,flat_timing_bad,flat_hold,$(CASE) FLAT_REPORT=$(CHECKS_WORK)/cases/flat_timing_bad.rpt $(FLAT))

# Static drop maps of both levels in both power cases
# The top's shift map is the sign-off shift run's own, with each tile at its window power bound.
IR_RUNS ?= $(foreach case,func shift,$(CHECKS_ROOT)/build/signoff/hornby_xbr-$(case)) \
  $(foreach case,func shiftcycle,$(CHECKS_ROOT)/build/signoff/xbr_tile-$(case))

IR_MAP = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/ir_map.py

ir-maps:
	$(IR_MAP) --out $(CHECKS_WORK)/ir $(IR_RUNS)

ir-maps-bad:
	$(call expect_failure,ir_map_bad,ir_map,$(IR_MAP) --out $(CHECKS_WORK)/cases/ir $(CHECKS_ROOT)/tests/cases/ir_bad)

# Busiest stagger window of shift, bounded from the whole shift cycle's run
# The sign-off command takes power over whole cycles of the busiest clock only, and the tile's busiest clock
# in shift is its 5 ns shift cycle, so the tile's 1.25 ns window is bounded here from the cycle's run. The
# same bound is written as the tile's power for the top's sign-off shift run, whose own window holds whole
# scan_clk cycles.
.PHONY: check-shift-ir check-shift-ir-bad

TILE_WINDOW_POWER ?= $(CHECKS_WORK)/xbr_tile_window_power.toml

check-shift-ir:
	@mkdir -p $(CHECKS_WORK)
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_shift_window_ir.py $(CHECKS_ROOT)/build/signoff/xbr_tile-shiftcycle/report.json \
	  --limit-pct 0.6 --bound-toml $(TILE_WINDOW_POWER) --macro xbr_tile

check-shift-ir-bad:
	@if $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_shift_window_ir.py $(CHECKS_ROOT)/tests/cases/shift_ir_bad/report.json --limit-pct 0.6; then \
	  echo "check-shift-ir-bad: the check passed a window over its limit"; exit 1; fi
	@if $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_shift_window_ir.py $(CHECKS_ROOT)/tests/cases/shift_ir_bad/no_drop.json --limit-pct 0.6; then \
	  echo "check-shift-ir-bad: the check passed a report without a drop figure"; exit 1; fi
	@echo "check-shift-ir-bad: failed as it should"
