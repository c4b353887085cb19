# Hand-off views

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(VIEWS_ROOT)/tools/views_tools.mk
ifeq ($(origin SCAN_SIM),undefined)
include $(VIEWS_ROOT)/scripts/scan.mk
endif

VIEWS_PYTHON ?= python3
VIEWS_LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_STA ?= sta
FLOW_HOME ?= /opt/orfs/flow

# Final databases, by default those of the live flow
TILE_BASE ?= $(VIEWS_ROOT)/build/flow/xbr_tile/results/asap7/xbr_tile/base
TOP_BASE  ?= $(VIEWS_ROOT)/build/flow/hornby_xbr/results/asap7/hornby_xbr/base

VIEWS        ?= $(VIEWS_ROOT)/build/views
VIEWS_TILE    = $(VIEWS)/xbr_tile
VIEWS_TOP     = $(VIEWS)/hornby_xbr
VIEWS_CHECKS ?= $(VIEWS)/checks
VIEWS_IR     ?= $(VIEWS_ROOT)/build/checks/ir

VIEWS_CORNERS = slow typical fast
VIEWS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_LAYER_MAP = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# Cell libraries of one corner in every threshold voltage: SS, TT or FF
views_corner_libs = $(foreach vt,RVT LVT SLVT, \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
VIEWS_LIBS_slow    = $(call views_corner_libs,SS)
VIEWS_LIBS_typical = $(call views_corner_libs,TT)
VIEWS_LIBS_fast    = $(call views_corner_libs,FF)

# Timing views are written and checked against these constraints: the tile's as the top was built
# on them, the top's in functional mode
VIEWS_TILE_SDC = $(VIEWS_ROOT)/constraints/xbr_tile_flow.sdc
VIEWS_TOP_SDC  = $(VIEWS_ROOT)/constraints/hornby_xbr_func.sdc
# and, at both levels, with the paths that carry only scan data left out
export VIEWS_FUNCTIONAL_SDC = $(VIEWS_ROOT)/constraints/views_functional.sdc

VIEWS_TILE_INPUTS = $(addprefix $(TILE_BASE)/6_final.,odb gds v spef)
VIEWS_TOP_INPUTS  = $(addprefix $(TOP_BASE)/6_final.,odb v spef) $(TOP_BASE)/6_1_merged.gds

.PHONY: views views-tile views-top views-chains views-manifest views-check views-check-bad \
  views-check-lef views-check-lib views-check-sdc views-check-netlist views-check-chains \
  views-check-lef-bad views-check-lib-bad views-check-sdc-bad views-check-netlist-bad views-check-chains-bad \
  views-check-scan-data views-check-scan-data-bad

views: views-tile views-top views-chains views-manifest
	@echo "views: every view of both levels in $(VIEWS)"

# Tile: layout, netlist, parasitics and constraints, then its abstract and a timing view at each corner
views-tile:
	@for file in $(VIEWS_TILE_INPUTS); do test -f $$file || { echo "views: no $$file"; exit 1; }; done
	@echo "views: tile from $(TILE_BASE)"
	mkdir -p $(VIEWS_TILE)/ir
	cp $(TILE_BASE)/6_final.gds $(VIEWS_TILE)/xbr_tile.gds
	cp $(TILE_BASE)/6_final.v $(VIEWS_TILE)/xbr_tile.v
	cp $(TILE_BASE)/6_final.spef $(VIEWS_TILE)/xbr_tile.spef
	$(MAKE) -f $(VIEWS_ROOT)/scripts/views.mk VIEWS_LEVEL=xbr_tile views-sdc
	@for corner in $(VIEWS_CORNERS); do \
	  echo "views: tile timing view at the $$corner corner"; \
	  case $$corner in slow) libs="$(VIEWS_LIBS_slow)";; typical) libs="$(VIEWS_LIBS_typical)";; *) libs="$(VIEWS_LIBS_fast)";; esac; \
	  VIEWS_CORNER=$$corner VIEWS_DESIGN=xbr_tile VIEWS_ODB=$(TILE_BASE)/6_final.odb VIEWS_SDC=$(VIEWS_TILE_SDC) \
	    VIEWS_LIBS="$$libs" VIEWS_SPEF=$(TILE_BASE)/6_final.spef \
	    VIEWS_LIB_OUT=$(VIEWS_TILE)/xbr_tile_$$corner.lib \
	    VIEWS_LEF_OUT=$$(test $$corner = $(firstword $(VIEWS_CORNERS)) && echo $(VIEWS_TILE)/xbr_tile.lef) \
	    $(VIEWS_ROUTER_SESSION) $(VIEWS_ROOT)/flow/scripts/views_abstract.tcl > $(VIEWS_TILE)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_TILE)/abstract_$$corner.log; exit 1; }; \
	  grep "^views:" $(VIEWS_TILE)/abstract_$$corner.log; \
	done
	$(MAKE) -f $(VIEWS_ROOT)/scripts/views.mk VIEWS_LEVEL=xbr_tile views-ir

# Top: the layout with the tiles merged, and its own abstract and timing views on the tile's of each corner
views-top: views-tile
	@for file in $(VIEWS_TOP_INPUTS); do test -f $$file || { echo "views: no $$file"; exit 1; }; done
	@echo "views: top from $(TOP_BASE)"
	mkdir -p $(VIEWS_TOP)/ir
	cp $(TOP_BASE)/6_1_merged.gds $(VIEWS_TOP)/hornby_xbr.gds
	cp $(TOP_BASE)/6_final.v $(VIEWS_TOP)/hornby_xbr.v
	cp $(TOP_BASE)/6_final.spef $(VIEWS_TOP)/hornby_xbr.spef
	$(MAKE) -f $(VIEWS_ROOT)/scripts/views.mk VIEWS_LEVEL=hornby_xbr views-sdc
	@for corner in $(VIEWS_CORNERS); do \
	  echo "views: top timing view at the $$corner corner"; \
	  case $$corner in slow) libs="$(VIEWS_LIBS_slow)";; typical) libs="$(VIEWS_LIBS_typical)";; *) libs="$(VIEWS_LIBS_fast)";; esac; \
	  VIEWS_CORNER=$$corner VIEWS_DESIGN=hornby_xbr VIEWS_ODB=$(TOP_BASE)/6_final.odb VIEWS_SDC=$(VIEWS_TOP_SDC) \
	    VIEWS_LIBS="$$libs $(VIEWS_TILE)/xbr_tile_$$corner.lib" VIEWS_SPEF=$(TOP_BASE)/6_final.spef \
	    VIEWS_LIB_OUT=$(VIEWS_TOP)/hornby_xbr_$$corner.lib VIEWS_SUPPLY_LAYERS="M8 M9" \
	    VIEWS_LEF_OUT=$$(test $$corner = $(firstword $(VIEWS_CORNERS)) && echo $(VIEWS_TOP)/hornby_xbr.lef) \
	    $(VIEWS_ROUTER_SESSION) $(VIEWS_ROOT)/flow/scripts/views_abstract.tcl > $(VIEWS_TOP)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_TOP)/abstract_$$corner.log; exit 1; }; \
	  grep "^views:" $(VIEWS_TOP)/abstract_$$corner.log; \
	done
	@echo "views: parasitics of the top and its tiles in $(VIEWS_TOP)/hornby_xbr_parasitics.tcl"
	@{ echo "# Parasitics of the top and of each tile by its instance path"; \
	  echo "read_spef hornby_xbr.spef"; \
	  for tile in $$(grep -oE "^ xbr_tile [A-Za-z_0-9]+" $(VIEWS_TOP)/hornby_xbr.v | cut -d" " -f3); do \
	    echo "read_spef -path $$tile ../xbr_tile/xbr_tile.spef"; \
	  done; } > $(VIEWS_TOP)/hornby_xbr_parasitics.tcl
	@test $$(grep -c "^read_spef -path" $(VIEWS_TOP)/hornby_xbr_parasitics.tcl) = 8 \
	  || { echo "views: the top netlist does not place eight tiles"; exit 1; }
	$(MAKE) -f $(VIEWS_ROOT)/scripts/views.mk VIEWS_LEVEL=hornby_xbr views-ir

# Hand-off constraints of one level: the project's of each mode, with the source line of the sign-off
# procedures and their picks replaced by the register nearest the mean clock arrival, picked on the routed
# layout in a session that holds one corner alone. OpenROAD reads the router's DEF, since it can't read the
# router's database.
VIEWS_LEVEL ?= xbr_tile
VIEWS_SIGNOFF_PROCS ?= /opt/signoff/sdc.tcl
VIEWS_OPENROAD ?= openroad -no_splash -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
VIEWS_CELL_LEFS = $(VIEWS_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(VIEWS_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Sign-off's names of the corners
views_corner_code = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))

# The commit that the project's constraints come from, marked where they differ from it
views_commit = $(shell git -C $(VIEWS_ROOT) rev-parse --short=12 HEAD)$(if \
  $(shell git -C $(VIEWS_ROOT) status --porcelain -- constraints), with changed constraints)

# The level's layout, and at the top the tile's abstract and timing view in place of each tile
views_sdc_base = $(if $(filter xbr_tile,$(VIEWS_LEVEL)),$(TILE_BASE),$(TOP_BASE))
views_sdc_lefs = $(VIEWS_CELL_LEFS) $(if $(filter hornby_xbr,$(VIEWS_LEVEL)),$(VIEWS_TILE)/xbr_tile.lef)
views_sdc_libs = $(VIEWS_LIBS_$(1)) $(if $(filter hornby_xbr,$(VIEWS_LEVEL)),$(VIEWS_TILE)/xbr_tile_$(1).lib)

# The first line of each file: mode, corner
views_sdc_title = \# Generated by make views from $(VIEWS_LEVEL)_$(1).sdc: budgets count from the register nearest the \
  mean clock arrival at the $(2) corner ($(call views_corner_code,$(2))) of $(views_sdc_base)/6_final.def, \
  commit $(views_commit)

# One mode at one corner: mode, corner
define views_sdc_run
	@echo "views: $(VIEWS_LEVEL) $(1) constraints at the $(2) corner"
	@VIEWS_DESIGN=$(VIEWS_LEVEL) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(call views_sdc_libs,$(2))" \
	  VIEWS_LEFS="$(views_sdc_lefs)" VIEWS_DEF=$(views_sdc_base)/6_final.def VIEWS_SPEF=$(views_sdc_base)/6_final.spef \
	  VIEWS_SDC=$(VIEWS_ROOT)/constraints/$(VIEWS_LEVEL)_$(1).sdc VIEWS_SIGNOFF_PROCS=$(VIEWS_SIGNOFF_PROCS) \
	  VIEWS_SDC_TITLE="$(call views_sdc_title,$(1),$(2))" \
	  VIEWS_SDC_OUT=$(VIEWS)/$(VIEWS_LEVEL)/$(VIEWS_LEVEL)_$(1)_$(2).sdc \
	  $(VIEWS_OPENROAD) $(VIEWS_ROOT)/flow/scripts/views_sdc.tcl > $(VIEWS)/$(VIEWS_LEVEL)/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEWS)/$(VIEWS_LEVEL)/sdc_$(1)_$(2).log; exit 1; }
	@grep "^views:" $(VIEWS)/$(VIEWS_LEVEL)/sdc_$(1)_$(2).log
endef

.PHONY: views-sdc
views-sdc:
	@test -f $(views_sdc_base)/6_final.def || { echo "views: no $(views_sdc_base)/6_final.def"; exit 1; }
	@mkdir -p $(VIEWS)/$(VIEWS_LEVEL)
	$(call views_sdc_run,func,slow)
	$(call views_sdc_run,func,typical)
	$(call views_sdc_run,func,fast)
	$(call views_sdc_run,shift,slow)
	$(call views_sdc_run,shift,typical)
	$(call views_sdc_run,shift,fast)

# Static drop maps of one level, drawn from sign-off's runs where they are not drawn yet
.PHONY: views-ir
views-ir:
	@ls $(VIEWS_IR)/$(VIEWS_LEVEL)-*_VDD.png > /dev/null 2>&1 || $(MAKE) -C $(VIEWS_ROOT) ir-maps
	@for map in $(VIEWS_IR)/$(VIEWS_LEVEL)-*.png; do \
	  test -f $$map || { echo "views: no drop map of $(VIEWS_LEVEL) in $(VIEWS_IR)"; exit 1; }; \
	  cp $$map $(VIEWS)/$(VIEWS_LEVEL)/ir/; \
	done
	@test $$(ls $(VIEWS)/$(VIEWS_LEVEL)/ir/*.png | wc -l) = 4 \
	  || { echo "views: $(VIEWS_LEVEL) needs four drop maps, functional and shift on both rails"; exit 1; }
	@echo "views: drop maps of $(VIEWS_LEVEL): $$(cd $(VIEWS)/$(VIEWS_LEVEL)/ir && echo *.png)"

# Chain definitions traced through the final netlists
views-chains: views-tile views-top
	$(VIEWS_PYTHON) $(VIEWS_ROOT)/scripts/chains_write.py --design xbr_tile --netlist $(VIEWS_TILE)/xbr_tile.v \
	  --sdc $(VIEWS_TILE)/xbr_tile_func_slow.sdc $(VIEWS_TILE)/xbr_tile_shift_slow.sdc \
	  $(if $(wildcard $(TILE_BASE)/xbr_tile_chains.txt),--flow-chains $(TILE_BASE)/xbr_tile_chains.txt) \
	  --out $(VIEWS_TILE)/xbr_tile_chains.txt
	$(VIEWS_PYTHON) $(VIEWS_ROOT)/scripts/chains_write.py --design hornby_xbr --netlist $(VIEWS_TOP)/hornby_xbr.v \
	  --tile-netlist $(VIEWS_TILE)/xbr_tile.v --sdc $(VIEWS_TOP)/hornby_xbr_func_slow.sdc $(VIEWS_TOP)/hornby_xbr_shift_slow.sdc \
	  $(if $(wildcard $(TOP_BASE)/hornby_xbr_chains.txt),--flow-chains $(TOP_BASE)/hornby_xbr_chains.txt) \
	  --out $(VIEWS_TOP)/hornby_xbr_chains.txt

# Name the commit and the sources, then every view with its checksum
views-manifest:
	@{ echo "Hornby-XBR hand-off views"; \
	  echo "commit $$(git -C $(VIEWS_ROOT) rev-parse HEAD)"; \
	  changed=$$(git -C $(VIEWS_ROOT) status --porcelain --untracked-files=no | wc -l); \
	  added=$$(git -C $(VIEWS_ROOT) status --porcelain | grep -c "^??"); \
	  if [ $$changed = 0 ] && [ $$added = 0 ]; then echo "tree clean"; \
	  else echo "tree not clean: $$changed files changed and $$added not in the commit"; fi; \
	  echo "tile layout $(TILE_BASE)"; \
	  echo "top layout $(TOP_BASE)"; \
	  echo "written $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	  echo; \
	  cd $(VIEWS) && find xbr_tile hornby_xbr -type f ! -name "*.log" | sort | xargs sha256sum; } > $(VIEWS)/MANIFEST.txt
	@head -3 $(VIEWS)/MANIFEST.txt
	@echo "views: $$(($$(wc -l < $(VIEWS)/MANIFEST.txt) - 6)) files listed in $(VIEWS)/MANIFEST.txt"

# Read-back checks
views-check: views-check-lef views-check-lib views-check-scan-data views-check-sdc views-check-netlist \
  views-check-chains
	@echo "views: every read-back check passed"

views-check-bad: views-check-lef-bad views-check-lib-bad views-check-scan-data-bad views-check-sdc-bad \
  views-check-netlist-bad views-check-chains-bad
	@echo "views: every read-back check failed its broken input"

# Run a check on a broken input and insist that it fails with the named lines: name, patterns, command
define views_expect_failure
	@mkdir -p $(VIEWS_CHECKS)/cases
	@echo "views: $(1) on a broken input, which must fail"
	@$(3) > $(VIEWS_CHECKS)/cases/$(1).log 2>&1; echo $$? > $(VIEWS_CHECKS)/cases/$(1).status
	@grep -E "^(PASS|FAIL|bad case)" $(VIEWS_CHECKS)/cases/$(1).log || true
	@test "$$(cat $(VIEWS_CHECKS)/cases/$(1).status)" != 0 || { echo "views: $(1) passed a broken input"; exit 1; }
	@for pattern in $(2); do \
	  grep -qE "$$pattern" $(VIEWS_CHECKS)/cases/$(1).log || { echo "views: $(1) failed, but not with $$pattern"; exit 1; }; \
	done
	@echo "views: $(1) failed its broken input as it should"
endef

# Abstract against layout: pins by name and layer, outline, layers, keep-out
VIEWS_TILE_KEEPOUT ?= 12.0
VIEWS_CHECK_LEF = $(VIEWS_LAYOUT_PYTHON) $(VIEWS_ROOT)/scripts/views_check_lef.py --layer-map $(VIEWS_LAYER_MAP)
VIEWS_CHECK_LEF_TILE = $(VIEWS_CHECK_LEF) --design xbr_tile --top-layer M6 --keepout $(VIEWS_TILE_KEEPOUT) \
  --gds $(VIEWS_TILE)/xbr_tile.gds

views-check-lef:
	$(VIEWS_CHECK_LEF_TILE) --lef $(VIEWS_TILE)/xbr_tile.lef
	$(VIEWS_CHECK_LEF) --design hornby_xbr --top-layer M9 --supply-layers M8 M9 \
	  --lef $(VIEWS_TOP)/hornby_xbr.lef --gds $(VIEWS_TOP)/hornby_xbr.gds

views-check-lef-bad:
	@mkdir -p $(VIEWS_CHECKS)/cases
	$(VIEWS_PYTHON) $(VIEWS_ROOT)/tests/cases/views_bad.py lef $(VIEWS_TILE)/xbr_tile.lef $(VIEWS_CHECKS)/cases/xbr_tile_bad.lef
	$(call views_expect_failure,lef_bad,"^FAIL outline" "^FAIL pins" "^FAIL keepout" "^LEF FAIL",\
	  $(VIEWS_CHECK_LEF_TILE) --lef $(VIEWS_CHECKS)/cases/xbr_tile_bad.lef)

# Timing view against the layout's own timing at its corner, port by port, and the minimum period that it
# states at each clock port against that clock's period
# rst_n and reg_rst_n are timed by set_max_delay -ignore_clock_latency, which a view can't carry.
# 5 ps on either side bounds the interpolation of the view's tables. Views timed with a gate's tied inputs
# switching together read up to 19 ps less hold slack than the layout at the slow corner.
VIEWS_OPTIMISM_PS  ?= 5
VIEWS_PESSIMISM_PS ?= 5
VIEWS_CHECK_LIB = VIEWS_OPTIMISM_PS=$(VIEWS_OPTIMISM_PS) VIEWS_PESSIMISM_PS=$(VIEWS_PESSIMISM_PS) \
  $(VIEWS_STA) -no_splash -exit $(VIEWS_ROOT)/scripts/views_check_lib.tcl

# One level at one corner, layout side then view side: level, corner, libraries, view
define views_check_lib_run
	@mkdir -p $(VIEWS_CHECKS)/lib
	@echo "views: $(1) timing view at the $(2) corner against its layout"
	@export VIEWS_CORNER=$(2) VIEWS_DESIGN=$(1) VIEWS_LIBS="$(3)" VIEWS_NETLIST=$(VIEWS)/$(1)/$(1).v \
	  VIEWS_SPEF=$(VIEWS)/$(1)/$(1).spef VIEWS_SDC=$(if $(filter xbr_tile,$(1)),$(VIEWS_TILE_SDC),$(VIEWS_TOP_SDC)) \
	  VIEWS_MODEL=$(4) VIEWS_TABLE=$(VIEWS_CHECKS)/lib/$(1)_$(2)_layout.txt \
	  VIEWS_SKIP_PORTS="$(if $(filter hornby_xbr,$(1)),rst_n reg_rst_n)"; \
	  VIEWS_SIDE=layout $(VIEWS_CHECK_LIB) > $(VIEWS_CHECKS)/lib/$(1)_$(2)_layout.log 2>&1 \
	    || { tail -5 $(VIEWS_CHECKS)/lib/$(1)_$(2)_layout.log; exit 1; }; \
	  VIEWS_SIDE=model $(VIEWS_CHECK_LIB) > $(VIEWS_CHECKS)/lib/$(1)_$(2)_view.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|  |LIB)" $(VIEWS_CHECKS)/lib/$(1)_$(2)_view.log; exit $$status
endef

views-check-lib:
	$(call views_check_lib_run,xbr_tile,slow,$(VIEWS_LIBS_slow),$(VIEWS_TILE)/xbr_tile_slow.lib)
	$(call views_check_lib_run,xbr_tile,typical,$(VIEWS_LIBS_typical),$(VIEWS_TILE)/xbr_tile_typical.lib)
	$(call views_check_lib_run,xbr_tile,fast,$(VIEWS_LIBS_fast),$(VIEWS_TILE)/xbr_tile_fast.lib)
	$(call views_check_lib_run,hornby_xbr,slow,$(VIEWS_LIBS_slow) $(VIEWS_TILE)/xbr_tile_slow.lib,$(VIEWS_TOP)/hornby_xbr_slow.lib)
	$(call views_check_lib_run,hornby_xbr,typical,$(VIEWS_LIBS_typical) $(VIEWS_TILE)/xbr_tile_typical.lib,$(VIEWS_TOP)/hornby_xbr_typical.lib)
	$(call views_check_lib_run,hornby_xbr,fast,$(VIEWS_LIBS_fast) $(VIEWS_TILE)/xbr_tile_fast.lib,$(VIEWS_TOP)/hornby_xbr_fast.lib)

views-check-lib-bad:
	@mkdir -p $(VIEWS_CHECKS)/cases
	$(VIEWS_PYTHON) $(VIEWS_ROOT)/tests/cases/views_bad.py lib $(VIEWS_TILE)/xbr_tile_slow.lib \
	  $(VIEWS_CHECKS)/cases/xbr_tile_slow_bad.lib
	$(call views_expect_failure,lib_bad,"^FAIL arcs" "rst_n setup" "^FAIL period" "^LIB FAIL",\
	  $(MAKE) -s -f $(VIEWS_ROOT)/scripts/views.mk VIEWS_CHECKS=$(VIEWS_CHECKS)/cases/lib_run \
	  VIEWS_BAD_LIB=$(VIEWS_CHECKS)/cases/xbr_tile_slow_bad.lib views-check-lib-tile-bad-run)

.PHONY: views-check-lib-tile-bad-run
views-check-lib-tile-bad-run:
	$(call views_check_lib_run,xbr_tile,slow,$(VIEWS_LIBS_slow),$(VIEWS_BAD_LIB))

# The functional views' exception on two small blocks: a lockup latch that drives only a scan input and
# scan_out, after which no timed path may end at a scan input or at the latch, and one that also drives a
# flop's functional input, which the exception must refuse
VIEWS_CHECK_SCAN_DATA = VIEWS_LIBS="$(VIEWS_LIBS_slow)" $(VIEWS_STA) -no_splash -exit \
  $(VIEWS_ROOT)/tests/cases/views_scan_data.tcl

views-check-scan-data:
	@echo "views: the functional views' exception on a block whose lockup latch carries only scan data"
	@mkdir -p $(VIEWS_CHECKS)
	@VIEWS_SCAN_TOP=views_scan_good $(VIEWS_CHECK_SCAN_DATA) > $(VIEWS_CHECKS)/scan_data.log 2>&1; status=$$?; \
	  grep -E "^(views|PASS|FAIL)" $(VIEWS_CHECKS)/scan_data.log; \
	  test $$status = 0 && grep -q "^PASS scan data" $(VIEWS_CHECKS)/scan_data.log

views-check-scan-data-bad:
	$(call views_expect_failure,scan_data_bad,"^FAIL scan data" "takes more than scan data",\
	  VIEWS_SCAN_TOP=views_scan_bad $(VIEWS_CHECK_SCAN_DATA))

# Constraints against sign-off's at each corner, read with the hand-off netlist and SPEF in a session that
# never sources the sign-off procedures: every port budgeted, every port delay as sign-off's, and each
# reference register within VIEWS_REFERENCE_PS of sign-off's in clock arrival. Sign-off extracts its own
# parasitics and the views carry the router's, so the register nearest the mean can differ by a fraction
# of a picosecond (up to 0.47 ps on the tile).
VIEWS_SIGNOFF ?= $(VIEWS_ROOT)/build/signoff
VIEWS_REFERENCE_PS ?= 1
VIEWS_CHECK_SDC = $(VIEWS_STA) -no_splash -exit $(VIEWS_ROOT)/scripts/views_check_sdc.tcl

# One level, mode and corner: level, mode, corner, libraries, constraints
define views_check_sdc_run
	@mkdir -p $(VIEWS_CHECKS)/sdc
	@echo "views: $(1) $(2) constraints at the $(3) corner against sign-off's"
	@VIEWS_DESIGN=$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_LIBS="$(4)" VIEWS_SDC=$(5) \
	  VIEWS_NETLIST=$(VIEWS)/$(1)/$(1).v VIEWS_SPEF=$(VIEWS)/$(1)/$(1).spef \
	  VIEWS_LAYOUT=$(if $(filter xbr_tile,$(1)),$(TILE_BASE),$(TOP_BASE))/6_final.def \
	  VIEWS_SIGNOFF_SDC=$(VIEWS_SIGNOFF)/$(1)-func/timing/$(2)/$(call views_corner_code,$(3))/effective.sdc \
	  VIEWS_REFERENCE_PS=$(VIEWS_REFERENCE_PS) VIEWS_WORK=$(VIEWS_CHECKS)/sdc \
	  $(VIEWS_CHECK_SDC) > $(VIEWS_CHECKS)/sdc/$(1)_$(2)_$(3).log 2>&1; status=$$?; \
	  grep -E "^(sdc|reference|FAIL|SDC)" $(VIEWS_CHECKS)/sdc/$(1)_$(2)_$(3).log; exit $$status
endef

views_tile_sdc_check = $(call views_check_sdc_run,xbr_tile,$(1),$(2), \
  $(VIEWS_LIBS_$(2)),$(VIEWS_TILE)/xbr_tile_$(1)_$(2).sdc)
views_top_sdc_check = $(call views_check_sdc_run,hornby_xbr,$(1),$(2),$(VIEWS_LIBS_$(2)) \
  $(VIEWS_TILE)/xbr_tile_$(2).lib,$(VIEWS_TOP)/hornby_xbr_$(1)_$(2).sdc)

views-check-sdc:
	$(call views_tile_sdc_check,func,slow)
	$(call views_tile_sdc_check,func,typical)
	$(call views_tile_sdc_check,func,fast)
	$(call views_tile_sdc_check,shift,slow)
	$(call views_tile_sdc_check,shift,typical)
	$(call views_tile_sdc_check,shift,fast)
	$(call views_top_sdc_check,func,slow)
	$(call views_top_sdc_check,func,typical)
	$(call views_top_sdc_check,func,fast)
	$(call views_top_sdc_check,shift,slow)
	$(call views_top_sdc_check,shift,typical)
	$(call views_top_sdc_check,shift,fast)

# The project's own file, which still picks its references when read, and a resolved file with its
# reference moved to the root of the clock tree and the credit inputs left unbudgeted
views-check-sdc-bad:
	@mkdir -p $(VIEWS_CHECKS)/cases
	$(call views_expect_failure,sdc_unresolved,"^FAIL source" "^FAIL procedures" "^SDC FAIL",\
	  $(MAKE) -s -f $(VIEWS_ROOT)/scripts/views.mk VIEWS_CHECKS=$(VIEWS_CHECKS)/cases/sdc_run \
	  VIEWS_BAD_SDC=$(VIEWS_ROOT)/constraints/xbr_tile_func.sdc views-check-sdc-tile-bad-run)
	$(VIEWS_PYTHON) $(VIEWS_ROOT)/tests/cases/views_bad.py sdc $(VIEWS_TILE)/xbr_tile_func_slow.sdc \
	  $(VIEWS_CHECKS)/cases/xbr_tile_func_slow_bad.sdc --netlist $(VIEWS_TILE)/xbr_tile.v
	$(call views_expect_failure,sdc_bad,"^FAIL reference" "^FAIL unconstrained" "^FAIL budget" "^SDC FAIL",\
	  $(MAKE) -s -f $(VIEWS_ROOT)/scripts/views.mk VIEWS_CHECKS=$(VIEWS_CHECKS)/cases/sdc_run \
	  VIEWS_BAD_SDC=$(VIEWS_CHECKS)/cases/xbr_tile_func_slow_bad.sdc views-check-sdc-tile-bad-run)

.PHONY: views-check-sdc-tile-bad-run
views-check-sdc-tile-bad-run:
	$(call views_check_sdc_run,xbr_tile,func,slow,$(VIEWS_LIBS_slow),$(VIEWS_BAD_SDC))

# Netlists against the RTL
views-check-netlist: equivalence-views-tile equivalence-views-top

views-check-netlist-bad:
	@mkdir -p $(VIEWS_CHECKS)/cases
	$(VIEWS_PYTHON) $(VIEWS_ROOT)/tests/cases/views_bad.py netlist $(VIEWS_TILE)/xbr_tile.v \
	  $(VIEWS_CHECKS)/cases/xbr_tile_bad.v
	$(call views_expect_failure,netlist_tile_bad,"$(VIEWS_EQUIVALENCE_DIFFERENCE)",\
	  $(MAKE) -f $(VIEWS_ROOT)/scripts/views.mk equivalence-views-tile \
	  VIEWS_EQUIVALENCE_TILE_NETLIST=$(VIEWS_CHECKS)/cases/xbr_tile_bad.v \
	  VIEWS_EQUIVALENCE_TILE_DIR=$(VIEWS_CHECKS)/cases/equivalence_tile)
	$(VIEWS_PYTHON) $(VIEWS_ROOT)/tests/cases/views_bad.py netlist $(VIEWS_TOP)/hornby_xbr.v \
	  $(VIEWS_CHECKS)/cases/hornby_xbr_bad.v
	$(call views_expect_failure,netlist_top_bad,"$(VIEWS_EQUIVALENCE_DIFFERENCE)",\
	  $(MAKE) -f $(VIEWS_ROOT)/scripts/views.mk equivalence-views-top \
	  VIEWS_EQUIVALENCE_TOP_NETLIST=$(VIEWS_CHECKS)/cases/hornby_xbr_bad.v \
	  VIEWS_EQUIVALENCE_TOP_DIR=$(VIEWS_CHECKS)/cases/equivalence_top)

# Chain definitions by shifting every chain of the final netlists from the definitions alone
VIEWS_SCAN_WORK = $(VIEWS_CHECKS)/scan
VIEWS_SCAN = $(SCAN_SIM) --work $(VIEWS_SCAN_WORK)

views-check-chains:
	$(VIEWS_SCAN)/tile --obj $(VIEWS_SCAN_WORK)/tile_obj --level tile --netlist $(VIEWS_TILE)/xbr_tile.v \
	  --chains $(VIEWS_TILE)/xbr_tile_chains.txt
	$(VIEWS_SCAN)/top --obj $(VIEWS_SCAN_WORK)/top_obj --level top --netlist $(VIEWS_TOP)/hornby_xbr.v \
	  --tile-netlist $(VIEWS_TILE)/xbr_tile.v --chains $(VIEWS_TOP)/hornby_xbr_chains.txt

# Run the shift simulation on a broken definition and insist that it fails on that chain alone:
# name, chain, simulation arguments
define views_chains_bad_run
	@echo "views: chain definition $(1), whose chain $(2) must fail"
	@$(VIEWS_SCAN)/$(1) $(3) > $(VIEWS_CHECKS)/cases/$(1).log 2>&1; status=$$?; \
	  grep -E "^ +[0-9]+ +[0-9]+ |^SCAN" $(VIEWS_CHECKS)/cases/$(1).log; \
	  $(SCAN_BAD) expect $(VIEWS_CHECKS)/cases/$(1).log $$status $(2)
endef

# Exchange two flops of tile chain 2, and invert the polarity of top chain 5 from its 3000th flop
views-check-chains-bad:
	@mkdir -p $(VIEWS_CHECKS)/cases
	$(VIEWS_PYTHON) $(VIEWS_ROOT)/tests/cases/chains_bad.py swap $(VIEWS_TILE)/xbr_tile_chains.txt \
	  $(VIEWS_CHECKS)/cases/xbr_tile_chains_bad.txt --chain 2 --first 40 --second 41
	$(call views_chains_bad_run,chains_tile_bad,2,--obj $(VIEWS_SCAN_WORK)/tile_obj --level tile \
	  --netlist $(VIEWS_TILE)/xbr_tile.v --chains $(VIEWS_CHECKS)/cases/xbr_tile_chains_bad.txt)
	$(VIEWS_PYTHON) $(VIEWS_ROOT)/tests/cases/chains_bad.py flip $(VIEWS_TOP)/hornby_xbr_chains.txt \
	  $(VIEWS_CHECKS)/cases/hornby_xbr_chains_bad.txt --chain 5 --first 3000
	$(call views_chains_bad_run,chains_top_bad,5,--obj $(VIEWS_SCAN_WORK)/top_obj --level top \
	  --netlist $(VIEWS_TOP)/hornby_xbr.v --tile-netlist $(VIEWS_TILE)/xbr_tile.v \
	  --chains $(VIEWS_CHECKS)/cases/hornby_xbr_chains_bad.txt)
	@echo "views: every broken chain definition failed on its own chain"

# Minimum period and insertion delay that each timing view states, beside the least period of the layout's
# functional register paths, read as the view was written
VIEWS_MIN_PERIOD = $(VIEWS_CHECKS)/min_period

# One level at one corner: level, corner, libraries, database folder, constraints
define views_min_period_run
	@test -f $(VIEWS)/$(1)/$(1)_$(2).lib || { echo "views: no $(VIEWS)/$(1)/$(1)_$(2).lib"; exit 1; }
	@VIEWS_CORNER=$(2) VIEWS_DESIGN=$(1) VIEWS_LIBS="$(3)" VIEWS_ODB=$(4)/6_final.odb VIEWS_SPEF=$(4)/6_final.spef \
	  VIEWS_SDC=$(5) VIEWS_LIB_OUT=$(VIEWS)/$(1)/$(1)_$(2).lib \
	  $(VIEWS_ROUTER_SESSION) $(VIEWS_ROOT)/flow/scripts/views_min_period.tcl > $(VIEWS_MIN_PERIOD)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_MIN_PERIOD)/$(1)_$(2).log; exit 1; }
	@grep "^min_period: $(1) " $(VIEWS_MIN_PERIOD)/$(1)_$(2).log
endef

.PHONY: views-min-period
views-min-period:
	@mkdir -p $(VIEWS_MIN_PERIOD)
	$(call views_min_period_run,xbr_tile,slow,$(VIEWS_LIBS_slow),$(TILE_BASE),$(VIEWS_TILE_SDC))
	$(call views_min_period_run,xbr_tile,typical,$(VIEWS_LIBS_typical),$(TILE_BASE),$(VIEWS_TILE_SDC))
	$(call views_min_period_run,xbr_tile,fast,$(VIEWS_LIBS_fast),$(TILE_BASE),$(VIEWS_TILE_SDC))
	$(call views_min_period_run,hornby_xbr,slow,$(VIEWS_LIBS_slow) $(VIEWS_TILE)/xbr_tile_slow.lib,$(TOP_BASE),$(VIEWS_TOP_SDC))
	$(call views_min_period_run,hornby_xbr,typical,$(VIEWS_LIBS_typical) $(VIEWS_TILE)/xbr_tile_typical.lib,$(TOP_BASE),$(VIEWS_TOP_SDC))
	$(call views_min_period_run,hornby_xbr,fast,$(VIEWS_LIBS_fast) $(VIEWS_TILE)/xbr_tile_fast.lib,$(TOP_BASE),$(VIEWS_TOP_SDC))

# The tile's input hold at FF against the pin that its budgets count from (run T13)
# Three sessions on the routed tile, each timing the end HOLD_END: the flow's final constraints and parasitics
# with the flow's corners; sign-off's constraints and parasitics of its fast session; and the same with the
# flow's reference pin put in place of sign-off's. Needs the tile's sign-off run under build/signoff.
HOLD_REFERENCE_WORK = $(VIEWS_CHECKS)/hold_reference
HOLD_SIGNOFF_FAST  ?= $(VIEWS_ROOT)/build/signoff/xbr_tile-func
HOLD_END           ?= g_output[2].u_output.u_egress.crd_return_q$$_SDFF_PP0_/D
HOLD_PORT          ?= crd_return[2]

# The reference pin of a port's minimum input delay in a constraints file
hold_reference_pin = $$(grep -F -- '-min' $(1) | grep -F '{$(HOLD_PORT)}' | sed -n 's/.*-reference_pin \[get_pins {\([^}]*\)}\].*/\1/p' | head -1)

# One session: case, corners, constraints, their time unit, parasitics, reference pin
define hold_reference_run
	@HOLD_CASE=$(1) HOLD_CORNERS="$(2)" HOLD_SDC=$(3) HOLD_SDC_UNITS=$(4) HOLD_SPEF=$(5) HOLD_REFERENCE="$(6)" \
	  HOLD_ODB=$(TILE_BASE)/6_final.odb HOLD_END='$(HOLD_END)' HOLD_LIBS_slow="$(VIEWS_LIBS_slow)" \
	  HOLD_LIBS_typical="$(VIEWS_LIBS_typical)" HOLD_LIBS_fast="$(VIEWS_LIBS_fast)" \
	  $(VIEWS_ROUTER_SESSION) $(VIEWS_ROOT)/flow/scripts/tile_hold_reference.tcl > $(HOLD_REFERENCE_WORK)/$(1).log 2>&1 \
	  || { tail -20 $(HOLD_REFERENCE_WORK)/$(1).log; exit 1; }
	@grep "^hold_reference: $(1)," $(HOLD_REFERENCE_WORK)/$(1).log || { echo "hold_reference: $(1) gave no figure"; exit 1; }
endef

.PHONY: tile-hold-reference
tile-hold-reference:
	@mkdir -p $(HOLD_REFERENCE_WORK)
	@test -f $(HOLD_SIGNOFF_FAST)/timing/func/FF/effective.sdc || { echo "hold_reference: no sign-off run of the tile"; exit 1; }
	@flow_pin=$(call hold_reference_pin,$(TILE_BASE)/6_final.sdc); \
	  signoff_pin=$(call hold_reference_pin,$(HOLD_SIGNOFF_FAST)/timing/func/FF/effective.sdc); \
	  test -n "$$flow_pin" -a -n "$$signoff_pin" || { echo "hold_reference: no reference pin found"; exit 1; }; \
	  $(VIEWS_PYTHON) -c 'import sys; s = open(sys.argv[1]).read(); n = s.count(sys.argv[2]); \
	    open(sys.argv[4], "w").write(s.replace(sys.argv[2], sys.argv[3])); sys.exit(n == 0)' \
	    $(HOLD_SIGNOFF_FAST)/timing/func/FF/effective.sdc "$$signoff_pin" "$$flow_pin" \
	    $(HOLD_REFERENCE_WORK)/signoff_flow_reference.sdc || { echo "hold_reference: pin not replaced"; exit 1; }; \
	  echo "$$flow_pin" > $(HOLD_REFERENCE_WORK)/flow_pin.txt; echo "$$signoff_pin" > $(HOLD_REFERENCE_WORK)/signoff_pin.txt
	$(call hold_reference_run,flow,slow typical fast,$(TILE_BASE)/6_final.sdc,ps,$(TILE_BASE)/6_final.spef,$$(cat $(HOLD_REFERENCE_WORK)/flow_pin.txt))
	$(call hold_reference_run,signoff,fast,$(HOLD_SIGNOFF_FAST)/timing/func/FF/effective.sdc,ns,$(HOLD_SIGNOFF_FAST)/parasitics/FF.spef,$$(cat $(HOLD_REFERENCE_WORK)/signoff_pin.txt))
	$(call hold_reference_run,signoff_flow_reference,fast,$(HOLD_REFERENCE_WORK)/signoff_flow_reference.sdc,ns,$(HOLD_SIGNOFF_FAST)/parasitics/FF.spef,$$(cat $(HOLD_REFERENCE_WORK)/flow_pin.txt))
