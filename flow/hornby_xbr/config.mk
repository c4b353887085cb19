# Top flow settings

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS := $(TOP_ROOT)/flow/scripts

export PLATFORM    = asap7
export DESIGN_NAME = hornby_xbr

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(TOP_ROOT)/build/synth/hornby_xbr/synth.v
export SDC_FILE            ?= $(TOP_ROOT)/constraints/hornby_xbr_flow.sdc

# Tile views
TILE_VIEWS ?= $(TOP_ROOT)/build/flow/xbr_tile/results/asap7/xbr_tile/base
export TILE_MASTER     = xbr_tile
export ADDITIONAL_LEFS = $(TILE_VIEWS)/xbr_tile.lef

# Libraries and corners
export CORNER         = WC
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/xbr_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/xbr_tile_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/xbr_tile_typical.lib

# Floorplan
# The die is derived from the tile outline in the floorplan hook. The spine is sized from its vertical tracks
# and is the top's own region, so it is no channel between tiles. M5 and M7 give about 24.5 routable tracks
# per um after straps and the router's reduction, so 1,344 broadcast trunks need 75 um at 73% use.
export TOP_SPINE_WIDTH   = 74.898
export TOP_SOUTH_STRIP   = 48.60
export TOP_MOUTH_DEPTH   = 5.40
export TOP_SLICE_HEIGHT  = 30.00
export TOP_TILE_GAP      = 4.32
export TOP_OUTER_MARGIN  = 3.24
export TOP_NORTH_MARGIN  = 2.16
export TOP_CORE_MARGIN   = 1.08
export TOP_TILE_ROWS     = 4
export PRE_FLOORPLAN_TCL  = $(TOP_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_tiles.tcl
export IO_CONSTRAINTS     = $(TOP_SCRIPTS)/top_pins.tcl
export MACRO_PLACE_HALO   = 1.08 1.08
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08
export REMOVE_ABC_BUFFERS = 0

# Power grid
# Bumps alternate VDD and VSS on a 45 um array, each on a 16 um pad. M8 and M9 carry straps of the two
# supplies in turn, 1.6 um wide and 1.0 um apart (the rule deck's spacing for wide metal), so that every pad
# covers three or four straps of its own supply each way.
export TOP_BUMP_PITCH = 45.0
export TOP_BUMP_PAD   = 16.0
export TOP_M9_STRAP   = 1.6 1.0
export TOP_M8_STRAP   = 1.6 1.0
export TOP_M7_STRAP   = 0.544 0.48 10.8
export TOP_M6_PITCH   = 5.4
export TOP_M5_PITCH   = 5.4
export TOP_SPINE_M5_HALVED ?= 1
export PDN_TCL        = $(TOP_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL   = $(TOP_SCRIPTS)/top_bumps.tcl
export TOP_SOURCES_FILE ?= $(RESULTS_DIR)/power_sources.toml

# Placement
# Timing-driven placement buffered the spine while the cells were still spreading, which left chains of
# small buffers and several trunks for one bit. The spine is buffered once the cells stand. The ports are
# buffered in the placement hook, so that each port's buffers join its slice of the strip.
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(TOP_SCRIPTS)/top_place.tcl
export DONT_BUFFER_PORTS      = 1
export LAYER_PARASITICS_FILE  = $(TOP_SCRIPTS)/top_rc.tcl
export TOP_SPINE_LAYERS       = M2-M7

# Spine repeaters
# Each broadcast bit gets a trunk repeater in every tile row and a stub repeater level with the row's pins, and
# each grant one repeater a row on its way south. A column of 24 bits has its trunk repeaters three rows apart,
# in a band just below the lowest tile pin of its bits, which spreads their current over the spine. They are
# built before the resizer's repair.
export PRE_RESIZE_TCL         = $(TOP_SCRIPTS)/top_repeaters.tcl
export TOP_REPEATER_CELL      = BUFx12f_ASAP7_75t_L
export TOP_STUB_CELL          = BUFx8_ASAP7_75t_L
export TOP_REPEATER_BAND_ROWS = 24
export TOP_REPEATER_BAND_STEP = 3
export TOP_REPEATER_EDGE_INSET = 1.08

# Scan
# The top's flops are swapped and stitched once global placement has placed them.
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_scan.tcl
export SCAN_CHAINS           = 8
export SCAN_LOCKUP_CELL      = DLLx1_ASAP7_75t_R
export SCAN_CHAIN_FILE       = $(RESULTS_DIR)/hornby_xbr_chains.txt

# Routing layers
# Signals stay on M2 to M7, and M8 and M9 carry supply only.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Clock tree
# The multiplexers gather just above the port slices, right over the clk pin. Each tile's clock is repeated
# up the spine with an LVT BUFx12f every 60 um, which keeps the wire's share of each stage small, so that the
# far tiles' runs scale between corners nearly as cells do. The top's core and register trees start behind a
# loop of the same repeaters up the spine and back, as long as the longest tile run, so that they hold the
# same mix of wire and cells as the far tiles (TOP_CLOCK_LOOP_SHARE of that length, since the top's trees
# are deeper than the tile's). The top's own trees are built after the placement repair.
# BUFx2 pads even out the tile pins and then hold the top's registers behind the tiles' insertion delay.
# The scan enable flop is clocked 240 ps before the eight chain-end latches on scan_ph3, which puts it
# 213 ps from the mean of the nine, inside the 250 ps (5% of the phase period) allowed for port registers.
# The grant registers are clocked at least 15 ps behind the core tree for the tile-to-grant stage. Their
# leaves already sit about 35 ps behind it, and up to 50 ps on the routed wires, which sign-off lists as
# an offset from the port registers' mean. Double width and spacing for the tiles' clock runs and the far
# tile row's grant returns (TOP_CLOCK_WIDE, TOP_GRANT_WIDE_ROWS) are off: the router wrote those wires at
# the default width, and the global router's reserve for them crowded the spine's mouth. The routed-layout
# repair evens out the tile pins, the late trees and the scan enable flop's lead again on the extracted wires.
export TOP_CLOCK_FOOT_RISE    = 2.0
export TOP_CLOCK_BUFFER       = BUFx12f_ASAP7_75t_L
export TOP_CLOCK_STAGE        = 60.0
export TOP_CLOCK_LOOP_SHARE   = 0.55
export TOP_CLOCK_TRUNK_PITCH  = 3.0
export TOP_CLOCK_PAD_CELL     = BUFx2_ASAP7_75t_R
export TOP_CLOCK_STEP         = 12.0
export TOP_CLOCK_LEAD         = 20.0
export TOP_SCAN_ENABLE_LEAD   = 240.0
export TOP_GRANT_CLOCK_DELAY  = 15.0
export TOP_GRANT_WIDE_ROWS    ?= 0
export TOP_CLOCK_WIDE         ?= 0
export CTS_BUF_LIST           = BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
export CTS_CLUSTER_SIZE       = 24
export CTS_CLUSTER_DIAMETER   = 12

# Repair after the tree
# The port budgets follow the tree, so the stock repair is skipped and the constraints are read again first.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_SCRIPTS)/top_cts_repair.tcl
export TOP_FLOW_SDC          ?= $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 5
# Sites of padding on each side of a delay cell, so that those of one pin do not stand in a heap (P14)
export TOP_HOLD_CELL_PAD      = 1

# Global route
# The stock repair on the global routes resizes every cell, so the hook repairs failing paths alone.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_SCRIPTS)/top_grt_repair.tcl

# Repair on the routed layout
# A round times the layout with one constraint file (the flow's own by default, or a mode's) at the
# typical corner too, since sign-off checks hold there as well.
export TOP_ECO_MODE ?= flow
export TOP_ECO_SDC  ?= $(TOP_ROOT)/constraints/hornby_xbr_$(TOP_ECO_MODE).sdc
export TOP_ECO_SPEF ?= $(RESULTS_DIR)/5_route.spef
# More setup margin at the tiles' clock pins, for the repair alone; empty leaves it out.
export TOP_ECO_MARGIN_SDC ?= $(TOP_ROOT)/constraints/hornby_xbr_repair.sdc
export TOP_CREDIT_HOLD_MARGIN = 15
export TOP_LAST_PHASE_LOCKUP_DELAY = 30

# Final GDS
# The tile's own GDS is merged in for its eight copies. The flow's own drop analysis is left out, because
# sign-off runs it from the bumps and the platform gives M8 and M9 no resistance.
export ADDITIONAL_GDS      = $(TILE_VIEWS)/6_final.gds
export PWR_NETS_VOLTAGES   =
export GND_NETS_VOLTAGES   =
export SKIP_REPORT_METRICS = 1
