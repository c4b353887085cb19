# Tile flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export PLATFORM    = asap7
export DESIGN_NAME = xbr_tile

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/xbr_tile/synth.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/xbr_tile_flow.sdc

# Libraries and corners
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
# Scan adds a tenth to the synthesized area. The first routed run grew the scan netlist by 29% more
# (clock tree, hold buffers and repair), so the core is sized for that.
export TILE_CELL_GROWTH  = 1.1 1.17
export TILE_UTILIZATION  = 0.50
export TILE_ASPECT       = 2.5
export TILE_KEEPOUT      = 12.0
export TILE_CORE_MARGIN  = 1.08
export TILE_SPINE_CLEARANCE = 10.0
export PRE_FLOORPLAN_TCL = $(TILE_SCRIPTS)/tile_size.tcl
export FOOTPRINT_TCL     = $(TILE_SCRIPTS)/tile_floorplan.tcl

# Scan insertion
export SCAN_CHAINS       = 8
export SCAN_ENABLE       = scan_en
export SCAN_CHAIN_FROM   = scan_in[%d]
export SCAN_CHAIN_TO     = scan_out[%d]
export SCAN_EXCLUDE      =
export SCAN_SEGMENTS     =
export SCAN_LOCKUP_CELL  = DLLx1_ASAP7_75t_R
export SCAN_PORT_BUFFER  = BUFx2_ASAP7_75t_R A Y
export SCAN_CHAIN_FILE   = $(RESULTS_DIR)/xbr_tile_chains.txt
export POST_FLOORPLAN_TCL = $(TILE_SCRIPTS)/scan_swap.tcl

# Power grid
export TILE_M6_STRAP    = 0.288 0.096 5.4 0.513
export PDN_TCL          = $(TILE_SCRIPTS)/tile_pdn.tcl

# Placement
export PLACE_DENSITY         = 0.55
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TILE_BAND_OUTER       = 0.00 0.40 *u_fifo* *u_egress*
export TILE_BAND_COLUMN      = 0.25 0.75 *u_column*
export TILE_BAND_SPINE       = 0.55 1.00 *_q* *u_filter* *u_ranker* *u_slot* gnt_valid* tile_rst_n* enable*
export POST_GLOBAL_PLACE_TCL = $(TILE_SCRIPTS)/tile_place.tcl
# The placer swells cells until routing demand meets the router's capacity, and left the top 1% of the
# tile at 107% of it; the clock tree and the repair that come after then overflowed 11 edges of the global
# route in the spine band (T11). Aiming at 90% leaves them room (T12).
export GLOBAL_PLACEMENT_ARGS  = -routability_target_rc_metric 0.9

# Clock tree
# Port budgets count from the mean clock arrival, so the stock repair after the tree is skipped and the
# repair hook reads the constraints again once the tree exists.
export CTS_CLUSTER_SIZE       = 24
export CTS_CLUSTER_DIAMETER   = 12
export PRE_CTS_TCL            = $(TILE_SCRIPTS)/tile_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_SCRIPTS)/tile_cts_repair.tcl
export TILE_FLOW_SDC         ?= $(SDC_FILE)

# Timing repair
# The hold margin covers the few ps by which hold inside a tile reads worse in the top's flat timing.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN  = 5

# Routed repair
# Each round of the repair on the routed tile reads a stage and that stage's extracted wires.
export TILE_ECO_STAGE ?= 5_3_fillcell
export TILE_ECO_SPEF  ?= $(RESULTS_DIR)/5_4_eco_1.spef

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# Abstract
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
