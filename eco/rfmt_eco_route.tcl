# Seram-RFMT ECO detailed route and fill

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(RESULTS_DIR)/6_0_eco_prepared.odb
set block [ord::get_db_block]

# Route the cleared nets; the rest keep their wires
set start [clock seconds]
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/6_0_eco_maze.log -verbose 1
puts "rfmt_eco_route: detailed route took [expr {[clock seconds] - $start}] s"

# Fill the rows again and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Count what the router left
set markers 0
if {[file exists $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt]
  set markers [regexp -all {violation type} [read $report]]
  close $report
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    puts "rfmt_eco_route: unrouted net [$net getName]"
  }
}
puts "rfmt_eco_route: $markers routing violations, $unrouted unrouted nets"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(RFMT_ECO_BASE)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
if {$markers > 0 || $unrouted > 0} {
  utl::error FLW 960 "rfmt_eco_route: the ECO route is not clean"
}
