# Seram-RFMT clock tree preparation

# Estimate clock wires on M5, whose resistance is a third of the platform default
set_wire_rc -clock -layer M5

# Take the memory clock pins off the tree. The tree builder would put them on a macro tree of
# their own, clocked well ahead of the flops, so they are hung on the register tree afterwards.
set block [ord::get_db_block]
set parked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    odb::dbStringProperty_create $inst rfmt_clock_$pin [[$iterm getNet] getName]
    $iterm disconnect
    incr parked
  }
}
puts "rfmt_cts_pre: parked $parked memory clock pins"
