# ---------------------------------------------------------------------------
# pre_cts.tcl  Clock wire estimate on M5
# ---------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, more than any layer but
# M1 has. The tree is routed on M4 and above, so its estimate takes M5's.
set_wire_rc -clock -layer M5
