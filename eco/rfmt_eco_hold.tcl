# Seram-RFMT: slew and hold repair on the routed database (engineering change order)
#
# Reads the routed and filled database of the base flow and its parasitics (extracted by
# eco/rfmt_eco_extract.tcl in a session of its own), repairs slew and capacitance, then hold, and
# routes the change incrementally. Cells that were there before stay where they are; only new and
# resized cells are legalised, and only nets on them are routed again.
#
# Environment (set by mk/eco.mk):
#   RFMT_ECO_FROM          results folder of the routed base flow (6_1_fill.odb)
#   RFMT_SDC               the flow constraints
#   RFMT_ECO_HOLD_MARGIN   hold margin in ps
#   RFMT_ECO_MAX_ITERATIONS bound on repair_timing's hold iterations, which can stall
#   RFMT_ECO_FALLBACK_MAX  at most this many endpoints get a delay cell by hand after the repair
#   RFMT_ECO_FALLBACK_SETUP only endpoints with at least this setup slack in ps get one

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RFMT_ECO_FROM)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(RFMT_SDC)
set_propagated_clock [all_clocks]
# The parasitics extracted from the base by eco/rfmt_eco_extract.tcl go to each corner: read once
# without a corner, they time the fast corner a few picoseconds off.
set spef $::env(RESULTS_DIR)/6_0_eco_before.spef
if {![file exists $spef]} {
  utl::error FLW 941 "rfmt_eco: no extracted parasitics $spef"
}
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $spef
}

proc rfmt_eco_report {stage} {
  puts "rfmt_eco: $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
}
rfmt_eco_report "before the change"

# Record each instance's master, place and orientation, and each net's pins, before the change
proc rfmt_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set net_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [rfmt_net_pins $net]
  }
}

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)

global_route -start_incremental

# Slew and capacitance first: global routing's repair was skipped (see flow/config.mk)
repair_design_helper

# Setup on the routed parasitics, by sizing only. On a small test design, buffering moves stopped
# with RSZ-0074 (no tree from the global routes) and any repair_timing -setup outside the incremental
# global route crashed (Signal 11 in GlobalRouter::addDirtyNet); sizing inside it, after the slew
# repair, ran clean.
log_cmd repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence "sizeup,vt_swap" \
  -skip_pin_swap -skip_buffer_removal -skip_gate_cloning \
  -max_iterations $::env(RFMT_ECO_MAX_ITERATIONS) -verbose
rfmt_eco_report "after the setup sizing"

# Hold, keeping setup. The HB delay cells, which the platform bars with the weak *xp* cells, are
# freed here: one delay cell holds as much as two or three buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set margin $::env(RFMT_ECO_HOLD_MARGIN)
log_cmd repair_timing -hold -hold_margin $margin -setup_margin 0 -max_buffer_percent 30 \
  -max_iterations $::env(RFMT_ECO_MAX_ITERATIONS) -verbose

# Endpoints that the repair left (RSZ-0064) get a delay cell in front of the pin, by hand, in up to
# three rounds. A pin whose setup slack would not survive the delay is left and reported. After
# the tree, repair_timing left scan inputs whose flop-to-flop hold it could not mend, repeating
# rst_root_q/SI at -54.9 ps for thousands of iterations (flow-06).
proc rfmt_hold_ends {margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$path_end pin]
    dict set ends [get_full_name $pin] [sta::time_sta_ui [$path_end slack]]
  }
  return $ends
}
set delay_cell ""
foreach name {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_SL} {
  set cells [get_lib_cells -quiet $name]
  if {[llength $cells] > 0} {
    set delay_cell [lindex $cells 0]
    break
  }
}
if {$delay_cell eq ""} {
  utl::error FLW 942 "rfmt_eco: no HB4xp67 delay cell in the libraries"
}
set fallback_max $::env(RFMT_ECO_FALLBACK_MAX)
set added 0
for {set round 1} {$round <= 3} {incr round} {
  set ends [rfmt_hold_ends $margin]
  puts "rfmt_eco: round $round, [dict size $ends] hold endpoints within the margin"
  set skipped 0
  dict for {name slack} $ends {
    if {$added >= $fallback_max} {
      incr skipped
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      if {$round == 1} {
        puts [format "rfmt_eco: left port %s (hold %.1f ps)" $name $slack]
      }
      incr skipped
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $::env(RFMT_ECO_FALLBACK_SETUP)} {
      if {$round == 1} {
        puts [format "rfmt_eco: left %s (hold %.1f ps, setup %.1f ps)" $name $slack $setup]
      }
      incr skipped
      continue
    }
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pin \
      -buffer_name rfmt_eco_hold_$added -net_name rfmt_eco_hold_net_$added
    incr added
  }
  puts "rfmt_eco: round $round, $added delay cells placed by hand so far, $skipped endpoints left"
}
rfmt_eco_report "after the repair, before routing (new nets estimated)"

# Legalise, moving only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set legal [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {!$legal} {
  # Some new cells found no free site near them: legalise again with every cell free to move.
  # Moved cells count as changed below, so their nets are routed again too.
  puts "rfmt_eco: legalising with the old cells fixed failed ($message); legalising with all cells free"
  detailed_placement
}
check_placement

# Clear the wires of every net that is new, whose pins changed, or that reaches a new, resized,
# moved or flipped cell, so that they are routed again
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [rfmt_net_pins $net]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "rfmt_eco: $changed new, resized, moved or flipped cells; [dict size $touched] nets to route again"
set listing [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] "\n"]
close $listing

global_route -end_incremental
global_connect
# The router can stop on a pin that it finds no access point for (DRT-1231), also on nets that were
# not touched. Such a net loses its wire too, and the route runs again, at most eight times.
for {set attempt 1} {$attempt <= 8} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt -verbose 1} message]} {
    break
  }
  if {$attempt == 8 || ![regexp {DRT-1231} $message]} {
    utl::error FLW 943 "rfmt_eco: detailed route failed: $message"
  }
  set log [open $::env(LOG_DIR)/6_0_eco.log]
  set text [read $log]
  close $log
  set names {}
  foreach {whole name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 944 "rfmt_eco: no instance for the pin $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "rfmt_eco: attempt $attempt stopped at $name; wire of [$net getName] removed"
      }
    }
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set drc [open $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt]
set markers [regexp -all {violation type} [read $drc]]
close $drc
puts "rfmt_eco: $markers routing violations left"
# Yosys names each output register after its port bit (csv_tkeep[9] and so on), and a SPEF node of
# the port net, csv_tkeep[9]:12, then reads as a pin of that register. Such registers get a suffix.
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst ne "NULL"} {
    $inst rename "[$bterm getName]_reg"
    incr renamed
  }
}
puts "rfmt_eco: $renamed registers named like their ports renamed"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
