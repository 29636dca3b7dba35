# Seram-RFMT clock tree completion

set block [ord::get_db_block]

# Find the leaf nets that buffers alone drive from a root net
proc leaf_nets {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set children {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match *BUF* [[$inst getMaster] getName]]} {
        lappend children [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $children]} {
      lappend frontier {*}$children
    } else {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

# Hang each memory clock pin on the nearest leaf of its register tree
set hung 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach pin {clk rclk wclk} {
    set property [odb::dbStringProperty_find $inst rfmt_clock_$pin]
    if {$property eq "NULL"} {
      continue
    }
    set root [$block findNet [$property getValue]]
    set best ""
    set best_distance ""
    foreach leaf [leaf_nets $root] {
      set location [driver_location $leaf]
      if {$location eq ""} {
        continue
      }
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    # Fall back to the root when no buffer drives the tree, as before a tree is built
    if {$best eq ""} {
      set best $root
    }
    [$inst findITerm $pin] connect $best
    odb::dbProperty_destroy $property
    incr hung
    puts "rfmt_cts_post: [$inst getName]/$pin on [$best getName]"
  }
}
puts "rfmt_cts_post: hung $hung memory clock pins"

# Take the port budgets from the built tree, then repair
set ::clock_tree_built 1
source $::env(RFMT_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
