# ---------------------------------------------------------------------------
# clock_route.mk  Clock tree, routing and final settings of lpm_top
# ---------------------------------------------------------------------------
# Included by config.mk.

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# An own trunk runs from the clk pin to the middle of the spine and splits
# into a tree along each tile row and a tap for the register tree, which
# the tree builder makes alone. Port budgets count from the mean arrival at
# the registers, so timing is repaired only after the constraints have
# been read again with the tree built.
include $(PROJECT_DIR)/tools/layout.mk

export TOP_SDC                = $(SDC_FILE)
export TOP_TRUNK_CELL         = BUFx12f_ASAP7_75t_R
export TOP_TRUNK_REPEAT       = 120
export TOP_TRUNK_BAND         = 4.0
export TOP_TRUNK_DELAYS       = 10
export TOP_CTS_ARGS           = $(LAYOUT_CTS_ARGS)
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl

# Hold is repaired at the fast corner, and slew by the design repair, with
# margins for what detailed routing adds: at 5 ps and no slew margin the
# routed top missed hold by 5.3 ps at FF and slew by 38 ps at SS.
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN       = 20

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl

# The crossing of the spine's middle needs more rounds than the stock 30.
# Where some overflow stays, the route is kept and left to the detailed
# router, whose violations then show what the floorplan lacks.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -allow_congestion -verbose

# The detailed router stops after 20 rounds, so that a run whose crossing
# cannot close still ends with its violations reported and its GDS written
export DETAILED_ROUTE_END_ITERATION = 20

# ---------------------------------------------------------------------------
# Final report
# ---------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW_DIR)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_timing.tcl
