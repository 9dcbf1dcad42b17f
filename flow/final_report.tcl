# Final database: parasitics for each corner and timing at both corners

# The kit has one set of extraction rules, so the maximum and minimum RC views are the same extraction,
# made by the open extractor as in the ECO
source $::env(FLOW_DIR)/open_extraction.tcl
open_extraction $::env(RESULTS_DIR)/6_final.def $::env(RESULTS_DIR)/6_final_max.spef $::env(LOG_DIR)/6_extract.log
file copy -force $::env(RESULTS_DIR)/6_final_max.spef $::env(RESULTS_DIR)/6_final_min.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_final_max.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final_min.spef

foreach corner {slow fast} {
  foreach {side check} {max setup min hold} {
    report_checks -corner $corner -path_delay $side -group_path_count 10 -fields {slew cap fanout} \
      > $::env(REPORTS_DIR)/final_${check}_$corner.rpt
  }
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/final_electrical.rpt
