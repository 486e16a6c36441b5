# SUMMARY
# The caller names the report in TIMING_REPORT_NAME, inside REPORTS_DIR.
set report $::env(REPORTS_DIR)/$::env(TIMING_REPORT_NAME)

report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_design_area >> $report

# WORST PATHS
report_checks -corner slow -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 3 >> $report
report_checks -corner slow -path_delay max -from [all_registers] -to [all_registers] \
  -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 >> $report
report_checks -corner slow -path_delay max -from [all_inputs] -group_path_count 10 \
  -endpoint_path_count 1 -format end -digits 3 >> $report
report_checks -corner slow -path_delay max -to [all_outputs] -group_path_count 10 \
  -endpoint_path_count 1 -format end -digits 3 >> $report
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew capacitance fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "Timing report in $report"
