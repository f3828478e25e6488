# ---------------------------------------------------------------------------
# config.mk  Layout settings of the lpm_tile partition
# ---------------------------------------------------------------------------

TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR   := $(abspath $(TILE_FLOW_DIR)/../..)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export PLATFORM       = asap7
export DESIGN_NAME    = lpm_tile
export VERILOG_FILES  = $(addprefix $(PROJECT_DIR)/,$(TILE_RTL))
export SDC_FILE       = $(PROJECT_DIR)/constraints/lpm_tile_layout.sdc
export TILE_SDC       = $(SDC_FILE)

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# Setup at SS and hold at FF, both in every step. ASAP7_USE_VT and
# TILE_RTL come from flow/tile.mk, which gives synthesis the same.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Typical libraries for the tile's typical timing view alone
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The core was sized at RTL freeze to hold the final cells at 68%, 1.2:1
# with its long side along the spine: the synthesized area with scan flops,
# plus the 9% that layout adds (buffer trees that synthesis leaves to
# layout, port buffers, taps, the clock tree and hold buffers). With 5% the
# routed tile came to 70.3%. The outline of that sizing, 258 rows of 1,551
# sites, is kept for later RTL, and the floorplan step reports the
# utilization that the cells now give. Ports on M5 at the south edge, clear
# of the corners by 2 um, in groups from west to east with clk at the middle.
export TILE_UTILIZATION   = 68
export TILE_LAYOUT_GROWTH = 9
export TILE_ASPECT        = 1.2
export TILE_ROWS          = 258
export TILE_SITES         = 1551
export TILE_MARGIN        = 1.08
export TILE_PIN_LAYER     = M5
export TILE_PIN_CORNER    = 2.0
export TILE_PIN_GROUPS    = scan_in* test_mode scan_en cfg_* disp_* load_* rst clk \
                            rdreq_* rddata_* res_* status_* scan_out*
export FLOORPLAN_DEF      = $(RESULTS_DIR)/2_0_outline.def
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_swap.tcl
export PDN_TCL            = $(TILE_FLOW_DIR)/pdn.tcl

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_RESIZE_TCL        = $(PROJECT_DIR)/flow/place_repair.tcl

# Scan chains, one for each scan_in port, stitched once the flops are
# placed. The stock placement ahead of port placement is skipped, because
# FLOORPLAN_DEF places the ports, so the chains follow the main placement.
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_REPORT            = $(WORK_HOME)/lpm_tile_scan_chains.txt

# ---------------------------------------------------------------------------
# Clock tree, routing and finishing
# ---------------------------------------------------------------------------
# Kept apart, so that a change there leaves the floorplan and placement
include $(TILE_FLOW_DIR)/route.mk
