# Seram-RFMT placement reports

# Report placed timing at the slow corner
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/3_rfmt_setup_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 500 -format end > $reports/3_rfmt_endpoints_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/3_rfmt_hold_fast.rpt
puts "rfmt_place_report: worst setup slack, all corners"
report_worst_slack -max
report_tns -max
puts "rfmt_place_report: worst hold slack, all corners"
report_worst_slack -min
report_design_area

# Write the DEF for the layout picture
write_def $::env(RESULTS_DIR)/3_place.def
