# ---------------------------------------------------------------------------
# final_timing.tcl  Parasitics and timing of each corner
# ---------------------------------------------------------------------------
# The stock report reads one SPEF for all corners, which leaves hold at the
# fast corner a few ps off. Each corner reads its own file here. The kit has
# one extraction model, so the files of the two corners hold the same values.

foreach corner $::env(CORNERS) {
    set spef $::env(RESULTS_DIR)/6_final_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_checks -path_delay max -corner slow -format end -group_path_count 5 >  $report
report_checks -path_delay min -corner fast -format end -group_path_count 5 >> $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $report
report_checks -path_delay min -corner fast >> $report
report_clock_latency -corner slow >> $report
report_clock_latency -corner fast >> $report
report_clock_skew -setup -corner slow >> $report
report_clock_skew -hold -corner fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
