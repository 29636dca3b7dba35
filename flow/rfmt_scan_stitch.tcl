# Seram-RFMT scan stitching

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 15
set fabric_chain 15
set ::port_buffer_master BUFx2_ASAP7_75t_L

# Follow a clock pin back through clock gates and buffers to its port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan flops by clock and edge
set domains {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^SDF(H|L)x} $master_name -> edge]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  dict lappend domains "$source $edge" $inst
}
dict for {domain flops} $domains {
  puts "rfmt_scan_stitch: domain $domain, [llength $flops] flops"
}
if {[lsort [dict keys $domains]] ne [list "core_clk H" "hclk H"]} {
  utl::error FLW 931 "rfmt_scan_stitch: expected rising-edge flops on core_clk and hclk only, found [dict keys $domains]"
}

# Find the flop that a synchronizer first stage feeds, through the reset gating in front of it
proc second_stage {flop} {
  set frontier [list [[$flop findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          }
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    utl::error FLW 932 "rfmt_scan_stitch: [$flop getName] feeds [llength $found] flops, not one second stage"
  }
  return [lindex $found 0]
}

# Pair each synchronizer first stage with its second stage, so that no chain ends on a first stage
proc chain_units {flops} {
  set seconds {}
  foreach inst $flops {
    if {[string match *stage1_q* [$inst getName]]} {
      dict set seconds $inst [second_stage $inst]
    }
  }
  set paired [dict values $seconds]
  set units {}
  foreach inst $flops {
    if {[dict exists $seconds $inst]} {
      lappend units [list $inst [dict get $seconds $inst]]
    } elseif {[lsearch -exact $paired $inst] < 0} {
      lappend units [list $inst]
    }
  }
  return $units
}

# Order units up the west half of a strip and down the east half, so that both ends are at the south edge
proc snake {units} {
  set sorted [lsort -integer -index 0 [lmap unit $units {list [lindex [location [lindex $unit 0]] 0] $unit}]]
  set half [expr {[llength $sorted] / 2}]
  set rising [lsort -integer -index 0 [lmap item [lrange $sorted 0 [expr {$half - 1}]] {
    list [lindex [location [lindex [lindex $item 1] 0]] 1] [lindex $item 1]}]]
  set falling [lsort -integer -decreasing -index 0 [lmap item [lrange $sorted $half end] {
    list [lindex [location [lindex [lindex $item 1] 0]] 1] [lindex $item 1]}]]
  set order {}
  foreach item [concat $rising $falling] {
    lappend order {*}[lindex $item 1]
  }
  return $order
}

# Split the core flops into vertical strips of equal count
set core_units [chain_units [dict get $domains "core_clk H"]]
set core_units [lmap item [lsort -integer -index 0 [lmap unit $core_units {
  list [lindex [location [lindex $unit 0]] 0] $unit}]] {lindex $item 1}]
set chains {}
set total [llength $core_units]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  dict set chains $chain [snake [lrange $core_units $first $last]]
}
dict set chains $fabric_chain [snake [chain_units [dict get $domains "hclk H"]]]

# Give a port its own buffer, placed at the pin
proc port_buffer {bterm inside_net outside_net name} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::port_buffer_master] $name]
  [$buffer findITerm A] connect $inside_net
  [$buffer findITerm Y] connect $outside_net
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Remove what drives a port net back to its tie cell
proc clear_tie {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input [$inst findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    if {![string match TIE* [[$inst getMaster] getName]] && $upstream eq "NULL"} {
      utl::error FLW 933 "rfmt_scan_stitch: [$net getName] is driven by [$inst getName], not by a tie"
    }
    odb::dbInst_destroy $inst
    if {$upstream ne "NULL" && [llength [$upstream getITerms]] == 1 && [llength [$upstream getBTerms]] == 0} {
      clear_tie $upstream
      odb::dbNet_destroy $upstream
    }
  }
}

# Stitch each chain from scan_in to scan_out
dict for {chain flops} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Buffer scan_in and feed the first flop
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  port_buffer $scan_in $port_net $previous "scan_in_${chain}_buffer"

  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }

  # Replace the tie on scan_out with a buffer from the last flop
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    clear_tie $tied
    odb::dbNet_destroy $tied
  }
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $scan_out connect $port_net
  port_buffer $scan_out $previous $port_net "scan_out_${chain}_buffer"

  set head [lindex $flops 0]
  set tail [lindex $flops end]
  puts "rfmt_scan_stitch: chain $chain, [llength $flops] flops, [$head getName] to [$tail getName]"
}

# Check that every scan input is stitched
set open 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    puts "rfmt_scan_stitch: unstitched [$inst getName]"
    incr open
  }
}
if {$open > 0} {
  utl::error FLW 934 "rfmt_scan_stitch: $open scan flops left unstitched"
}
global_connect
