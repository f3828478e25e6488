# ---------------------------------------------------------------------------
# final_timing.tcl  Parasitics and timing of each corner
# ---------------------------------------------------------------------------
# The kit has one set of extraction rules, so every corner reads the same
# extraction, each in its own file and under its own corner.
# Without extraction rules the report keeps the global-route estimates.
if {[info exists ::env(RCX_RULES)] && $::env(RCX_RULES) ne ""} {
  foreach corner $::env(CORNERS) {
    write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
  }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1
