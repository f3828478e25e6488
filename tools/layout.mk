# ---------------------------------------------------------------------------
# layout.mk  Layout tool options outside OpenROAD's own
# ---------------------------------------------------------------------------
# Included by the levels' layout settings. laypnr's tree builder spends
# skew on timing unless -max_skew bounds it.
export LAYOUT_CTS_ARGS = -max_skew 30

# laypnr's own settings for global routing and the steps after it
export LAYOUT_TOOL_TCL = $(PROJECT_DIR)/tools/layout_settings.tcl
