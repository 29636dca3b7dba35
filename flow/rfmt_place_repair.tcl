# Seram-RFMT placement repair

# Repair setup on the global placement, before legalization
estimate_parasitics -placement
report_worst_slack -max
puts "rfmt_place_repair: repairing setup"
repair_timing_helper -setup -skip_last_gasp
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Connect the supplies of the buffers that repair added
global_connect
