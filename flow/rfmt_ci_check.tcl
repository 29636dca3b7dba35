# Seram-RFMT CI check

source $::env(SCRIPTS_DIR)/load.tcl
set misses 0

proc report_item {ok item {detail ""}} {
  upvar #0 misses misses
  if {!$ok} {
    incr misses
  }
  puts [format "%s %s%s" [expr {$ok ? "ok  " : "MISS"}] $item [expr {$detail eq "" ? "" : ": $detail"}]]
}

# Read every timer warning that the flow logged. STA-1140 is left out, because each corner reads
# the same typical memory views.
set sdc_warnings {}
foreach log [glob -nocomplain $::env(LOG_DIR)/1_*.log $::env(LOG_DIR)/2_*.log $::env(LOG_DIR)/3_*.log] {
  set handle [open $log]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {WARNING STA-} $line] && ![regexp {STA-1140} $line]} {
      lappend sdc_warnings "[file tail $log]: $line"
    }
  }
  close $handle
}
report_item [expr {[llength $sdc_warnings] == 0}] "no timer warnings in the flow logs" \
  "[llength $sdc_warnings] warnings"
foreach line [lrange $sdc_warnings 0 9] {
  puts "     $line"
}

# Load the design with the implementation constraints
set odb_file [file tail $::env(RFMT_CHECK_ODB)]
load_design $odb_file 2_floorplan.sdc
puts "rfmt_ci_check: $odb_file"

# Check the constraints
sta::with_output_to_variable report {check_setup -verbose}
set problems [lsearch -all -inline -not -exact [split [string trim $report] "\n"] ""]
report_item [expr {[llength $problems] == 0}] "check_setup clean" "[llength $problems] lines"
foreach line [lrange $problems 0 19] {
  puts "     $line"
}

# Check every memory
set block [ord::get_db_block]
set core [$block getCoreArea]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
foreach inst $memories {
  set box [$inst getBBox]
  set fixed [expr {[$inst getPlacementStatus] in {FIXED FIRM LOCKED}}]
  set upright [expr {[$inst getOrient] in {R0 MY}}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set clear 1
  foreach other $memories {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set clear 0
    }
  }
  report_item [expr {$fixed && $upright && $inside && $clear}] "memory [$inst getName] legal" \
    "[$inst getPlacementStatus] [$inst getOrient] inside $inside clear $clear"
}

# Legalize a global placement in this session only, so that the grid and placement checks see cells on their rows
if {![regexp {^(2_|3_5|3_place|[456]_)} $odb_file]} {
  puts "rfmt_ci_check: legalizing $odb_file in memory"
  detailed_placement
}

# Check supply connections and the grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
report_item [expr {$unconnected == 0}] "every supply pin connected" "$unconnected open"
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  report_item [expr {!$failed}] "grid $net connected" [expr {$failed ? [lindex [split $message "\n"] 0] : ""}]
}

# Check legality
set failed [catch {check_placement -verbose} message]
report_item [expr {!$failed}] "placement legal" [expr {$failed ? [lindex [split $message "\n"] 0] : ""}]

puts "rfmt_ci_check: [expr {$misses ? "FAIL" : "PASS"}] ($misses misses)"
if {$misses} {
  exit 1
}
