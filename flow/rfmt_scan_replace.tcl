# Seram-RFMT scan replacement

# Swap each flop for its scan twin by odb, because scan_replace crashes on this kit.
# The two reset synchronizer flops keep their asynchronous reset and stay off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_core_reset_sync[./]} $name]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "rfmt_scan_replace: no scan twin for $master_name ($name)"
  }

  # Record the connections, then rebuild the flop under the same name
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# Report what is left unscanned
set plain 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} {
    continue
  }
  if {[regexp {^u_core_reset_sync[./]} [$inst getName]]} {
    lappend kept [$inst getName]
  } else {
    puts "rfmt_scan_replace: not scanned: [$inst getName] ($master_name)"
    incr plain
  }
}
puts "rfmt_scan_replace: $swapped flops swapped, [llength $kept] kept for the reset synchronizer: $kept"
if {$plain > 0} {
  utl::error FLW 912 "rfmt_scan_replace: $plain flops have no scan twin"
}
