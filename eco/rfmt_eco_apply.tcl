# Seram-RFMT functional ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RFMT_ECO_BASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(RFMT_SDC)
set_propagated_clock [all_clocks]

# Record every cell's master and place, and every net's pins
proc net_pins {net} {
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
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
puts "rfmt_eco: base has [dict size $before] cells and [dict size $pins_before] signal nets"

remove_fillers
global_route -start_incremental

# Find a cell or net by its netlist name; the database escapes brackets that are not bus bits
proc find_object {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# Find the base net that a patch line names, trying each choice in turn
proc patch_source {text} {
  global block
  foreach choice [split $text |] {
    set words [string trim $choice]
    switch [lindex $words 0] {
      new {
        set net [$block findNet [lindex $words 1]]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block [lindex $words 1]]
        }
        return $net
      }
      pin {
        lassign [lrange $words 1 3] inst_name pin_name net_name
        set inst [find_object Inst $inst_name]
        if {$inst ne "NULL"} {
          set net [[$inst findITerm $pin_name] getNet]
          if {$net ne "NULL"} {
            return $net
          }
        }
        set net [find_object Net $net_name]
        if {$net ne "NULL"} {
          return $net
        }
      }
      port {
        set bterm [$block findBTerm [lindex $words 1]]
        if {$bterm ne "NULL"} {
          return [$bterm getNet]
        }
      }
      default {
        utl::error FLW 950 "rfmt_eco: cannot take source '$choice'"
      }
    }
  }
  utl::error FLW 951 "rfmt_eco: no net in the database for '$text'"
}

# Create the copied cells and connect them
set patch [open $::env(RFMT_ECO_PATCH)]
set lines [split [string trim [read $patch]] "\n"]
close $patch
set added {}
set rewired {}
foreach line $lines {
  set kind [lindex $line 0]
  switch $kind {
    cell {
      lassign [lrange $line 1 3] name master_name origin
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 952 "rfmt_eco: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend added $inst
      puts "rfmt_eco: add $name ($master_name, $origin in the patched netlist)"
    }
    drive {
      lassign [lrange $line 1 3] name pin net_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
      [[$block findInst $name] findITerm $pin] connect $net
    }
    load {
      lassign [lrange $line 1 2] name pin
      set net [patch_source [join [lrange $line 3 end]]]
      [[$block findInst $name] findITerm $pin] connect $net
      puts "rfmt_eco: $name/$pin reads [$net getName]"
    }
    endpoint {
      lassign [lrange $line 1 2] name pin
      set net [patch_source [join [lrange $line 3 end]]]
      set inst [find_object Inst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 955 "rfmt_eco: no register $name in the database"
      }
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      lappend rewired $old
      puts "rfmt_eco: $name/$pin moves from [$old getName] to [$net getName]"
    }
    default {
      utl::error FLW 953 "rfmt_eco: unknown patch line '$line'"
    }
  }
}

# Sweep the gates that no longer drive anything
proc dead {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|ICG|TAP|DLL|DHL)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
        return 0
      }
    }
  }
  return 1
}
set candidates {}
foreach net $rewired {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend candidates [$iterm getInst]
    }
  }
}
set removed {}
while {[llength $candidates] > 0} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[lsearch -exact $removed [$inst getName]] >= 0 || ![dead $inst]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    $iterm disconnect
    if {[$iterm isOutputSignal]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      odb::dbNet_destroy $net
    } else {
      lappend inputs $net
    }
  }
  lappend removed [$inst getName]
  puts "rfmt_eco: remove [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend candidates [$iterm getInst]
      }
    }
  }
}
puts "rfmt_eco: [llength $added] cells added, [llength $removed] cells removed"

# Start each new cell at the centre of the cells it connects to
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {[$peer getPlacementStatus] ne "NONE" && [lsearch -exact $added $peer] < 0} {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    utl::error FLW 954 "rfmt_eco: [$inst getName] connects to no placed cell"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalize with every old cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $added {
  puts "rfmt_eco: [$inst getName] placed at [$inst getLocation]"
}

# Clear the wires of every net whose pins changed
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "rfmt_eco: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
set listing [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] "\n"]
close $listing

global_route -end_incremental
global_connect
estimate_parasitics -global_routing

# Report the timing of the changed endpoints on estimated parasitics
foreach line $lines {
  if {[lindex $line 0] eq "endpoint"} {
    set pin [get_pins "[lindex $line 1]/[lindex $line 2]"]
    report_checks -path_delay min -to $pin -format full_clock_expanded -digits 1
    report_checks -path_delay max -to $pin -format full_clock_expanded -digits 1
  }
}
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
