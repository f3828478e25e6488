# ---------------------------------------------------------------------------
# global_route.tcl  Routing capacity of the top layers
# ---------------------------------------------------------------------------
# About 6,600 nets cross the middle of the die from west to east, through
# the spine alone, since the tiles leave only M7 free and the SRAMs keep
# M1 to M4. The platform's 25% reserve on every layer leaves 5,700 tracks
# across that cut, so the reserve is lowered on each horizontal layer and
# kept on M2, where cell pins need room.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.10

# Settings of the layout tool's own, where the tool has any
if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}
