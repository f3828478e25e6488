# ---------------------------------------------------------------------------
# route.mk  Tile clock tree, routing and finishing settings
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival, so timing is repaired
# only after the SDC has been read again with the tree built. The tree is
# built from large LVT buffers with its wires estimated on M5. With RVT
# buffers its insertion was 257 ps, too much beside the top's trunk.
include $(PROJECT_DIR)/tools/layout.mk

export PRE_CTS_TCL            = $(TILE_FLOW_DIR)/pre_cts.tcl
export CTS_ARGS               = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L \
                                -repair_clock_nets -sink_clustering_enable $(LAYOUT_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW_DIR)/post_cts.tcl

# Hold is repaired at the fast corner with room for flat timing at the top,
# which reads hold inside the tile 4 to 6 ps worse than the tile alone.
export HOLD_SLACK_MARGIN      = 10

# ---------------------------------------------------------------------------
# Final timing
# ---------------------------------------------------------------------------
export POST_FINAL_REPORT_TCL  = $(TILE_FLOW_DIR)/final_timing.tcl
