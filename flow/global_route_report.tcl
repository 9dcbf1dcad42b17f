# Global route: timing at both corners on the routed estimates, written beside the congestion report
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min_max -group_path_count 5 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/grt_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/grt_electrical.rpt
write_def $::env(RESULTS_DIR)/5_1_grt.def
