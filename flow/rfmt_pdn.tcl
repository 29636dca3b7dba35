# Seram-RFMT power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, with the block supply pins on the M7 straps
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.544 pitch 10.8 offset 2.7}
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 \
  -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
  -pitch [dict get $strap_m5 pitch] -offset [dict get $strap_m5 offset]
add_pdn_stripe -grid core -layer M6 \
  -width [dict get $strap_m6 width] -spacing [dict get $strap_m6 spacing] \
  -pitch [dict get $strap_m6 pitch] -offset [dict get $strap_m6 offset]
add_pdn_stripe -grid core -layer M7 \
  -width [dict get $strap_m7 width] -spacing [dict get $strap_m7 spacing] \
  -pitch [dict get $strap_m7 pitch] -offset [dict get $strap_m7 offset] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts at 0.34 by 0.08 um. The default array stands 34 nm apart and the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Memory grids, joining the M4 supply stripes of each memory to the M5 straps above
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -macro -cells [lsort -unique $memories] \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

# Print the share of the M6 and M7 tracks that the straps take
proc strap_share {layer_name strap} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set track [expr {[$layer getPitch] / double($micron)}]
  set wire [expr {[$layer getWidth] / double($micron)}]
  set width [dict get $strap width]
  set spacing [expr {[$layer getSpacing [expr {round($width * $micron)}] 0] / double($micron)}]
  set blocked [expr {floor(($width + 2 * $spacing + $wire) / $track)}]
  set share [expr {100.0 * 2 * $blocked * $track / [dict get $strap pitch]}]
  puts [format "rfmt_pdn: %s straps %.3f um at %.2f um pitch block %d of %.1f tracks a pitch, %.1f%%" \
    $layer_name $width [dict get $strap pitch] [expr {int(2 * $blocked)}] \
    [expr {[dict get $strap pitch] / $track}] $share]
  return $share
}
foreach {layer_name strap} [list M6 $strap_m6 M7 $strap_m7] {
  if {[strap_share $layer_name $strap] > 25.0} {
    utl::error FLW 921 "rfmt_pdn: $layer_name straps take more than 25% of the tracks"
  }
}
