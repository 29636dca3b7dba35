# Seram-RFMT pins

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($micron)}]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($micron)}]

proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Fix the clock and reset at the southwest corner
place_pin -pin_name core_clk -layer M5 -location [list [expr {$core_x0 + 1.0}] 0] \
  -pin_size {0.024 0.240} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$core_x0 + 2.0}] 0] \
  -pin_size {0.024 0.240} -force_to_die_boundary

# Spread a bus in order along one edge, from the first point towards the second
proc spread_pins {names layer x0 y0 x1 y1} {
  set count [llength $names]
  if {$layer eq "M4"} {
    set size {0.240 0.024}
  } else {
    set size {0.024 0.240}
  }
  for {set i 0} {$i < $count} {incr i} {
    set fraction [expr {($i + 0.5) / $count}]
    set x [expr {$x0 + $fraction * ($x1 - $x0)}]
    set y [expr {$y0 + $fraction * ($y1 - $y0)}]
    place_pin -pin_name [lindex $names $i] -layer $layer -location [list $x $y] \
      -pin_size $size -force_to_die_boundary
  }
}
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($micron)}]
set core_y1 [expr {[$core yMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]

# Column stream on the west edge, CSV stream on the east edge, both from south to north
set column_pins [port_names col_*]
set csv_pins [port_names csv_*]
spread_pins $column_pins M4 0 $core_y0 0 $core_y1
spread_pins $csv_pins M4 $die_width $core_y0 $die_width $core_y1

# AHB-Lite, hclk and hresetn on the north edge above the register file
set fabric_pins [port_names hclk hresetn ahb_*]
spread_pins $fabric_pins M5 [expr {0.55 * $die_width}] $die_height [expr {$die_width - $core_x0}] $die_height

# Spread the chain ports evenly along the south edge, east of the clock
set scan_start [expr {$core_x0 + 6.0}]
set scan_pitch [expr {($die_width - $core_x0 - $scan_start) / 16.0}]
place_pin -pin_name scan_en -layer M5 -location [list [expr {$core_x0 + 3.0}] 0] \
  -pin_size {0.024 0.240} -force_to_die_boundary
place_pin -pin_name scan_mode -layer M5 -location [list [expr {$core_x0 + 4.0}] 0] \
  -pin_size {0.024 0.240} -force_to_die_boundary
for {set chain 0} {$chain < 16} {incr chain} {
  set x [expr {$scan_start + ($chain + 0.5) * $scan_pitch}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list $x 0] \
    -pin_size {0.024 0.240} -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 1.0}] 0] \
    -pin_size {0.024 0.240} -force_to_die_boundary
}
set scan_pins [port_names scan_*]

puts "rfmt_pins: [llength $column_pins] west, [llength $csv_pins] east,\
  [llength $fabric_pins] north, [expr {[llength $scan_pins] + 2}] south"
