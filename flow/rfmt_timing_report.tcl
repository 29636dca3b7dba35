# Seram-RFMT placed timing, functional mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(RFMT_TIMING_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc constraints/rfmt_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "rfmt_timing_report: $stage in func mode, slow corner for setup, fast corner for hold"

# Summaries
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Paths and endpoints
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -scenes slow -group_path_count 30 -format full_clock_expanded \
  -fields {fanout capacitance slew input_pin} -digits 1 > $reports/${stage}_func_setup_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
  -format end > $reports/${stage}_func_endpoints_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 30 -digits 1 > $reports/${stage}_func_hold_fast.rpt
puts "rfmt_timing_report: wrote $reports/${stage}_func_*.rpt"
