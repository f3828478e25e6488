# ---------------------------------------------------------------------------
# layout_settings.tcl  laypnr's own settings for the top's routing
# ---------------------------------------------------------------------------
# Sourced by the top's global routing hook when LAYOUT_TOOL_TCL names it.
# laypnr's repair buffers nets over and into the tiles against crosstalk,
# which no limit of the specification asks for. At the first global route
# of lpm_top that took 48,886 buffers (+5.1% area) and an overflow of
# 88,258 tracks, so those cures are turned off. The setting is kept in the
# database for the later steps.
set_signoff_parts -noise_cures 0
