# Seram-RFMT memory placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($micron)}]
set core_y0 [expr {[$core yMin] / double($micron)}]
set core_x1 [expr {[$core xMax] / double($micron)}]
set core_y1 [expr {[$core yMax] / double($micron)}]

proc find_memory {master_name wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name
        && [regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "rfmt_macros: expected one $master_name in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
}

# Snap a coordinate down onto the placement site grid of the core
proc snap {value origin} {
  return [expr {$origin + floor(($value - $origin) / 0.054 + 1e-6) * 0.054}]
}

# Place one memory upright on its pin tracks, then step it inward by whole M4 pitches until it lies inside the core
proc put_memory {inst x y orient} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  set shift 0
  if {[$box yMax] > [$core yMax]} {
    set shift [expr {-$pitch * int(ceil(double([$box yMax] - [$core yMax]) / $pitch))}]
  } elseif {[$box yMin] < [$core yMin]} {
    set shift [expr {$pitch * int(ceil(double([$core yMin] - [$box yMin]) / $pitch))}]
  }
  if {$shift != 0} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation $origin_x [expr {$origin_y + $shift}]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "rfmt_macros: %-22s %-20s %s at %.3f %.3f" [$inst getName] \
    [[$inst getMaster] getName] $orient [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
}

# Find the memories
set bank_a0 [find_memory fakeram_256x64 u_bank_a0]
set bank_a1 [find_memory fakeram_256x64 u_bank_a1]
set bank_a2 [find_memory fakeram_256x64 u_bank_a2]
set bank_b0 [find_memory fakeram_256x64 u_bank_b0]
set bank_b1 [find_memory fakeram_256x64 u_bank_b1]
set bank_b2 [find_memory fakeram_256x64 u_bank_b2]
set heap0 [find_memory fakeregfile_128x64 u_heap0]
set heap1 [find_memory fakeregfile_128x64 u_heap1]
set null_store [find_memory fakeregfile_64x64 u_null_ram]

# Lay out one band from the west strip eastward.
# The pins of every memory are on its west edge at R0, so MY turns them east.
# A0 (MY) faces A1 (R0) and A2 (MY) faces the heap (R0) across a channel, and A1 and A2 stand back to back.
set west_strip 10.0
set channel 8.1
set back_gap 2.16
lassign [macro_size $bank_a0] bank_width bank_height
lassign [macro_size $heap0] heap_width heap_height
set x_bank0 [snap [expr {$core_x0 + $west_strip}] $core_x0]
set x_bank1 [snap [expr {$x_bank0 + $bank_width + $channel}] $core_x0]
set x_bank2 [snap [expr {$x_bank1 + $bank_width + $back_gap}] $core_x0]
set x_heap [snap [expr {$x_bank2 + $bank_width + $channel}] $core_x0]

# North band, flush with the top of the core
set y_bank_north [expr {$core_y1 - $bank_height}]
set y_heap_north [expr {$core_y1 - $heap_height}]
put_memory $bank_a0 $x_bank0 $y_bank_north MY
put_memory $bank_a1 $x_bank1 $y_bank_north R0
put_memory $bank_a2 $x_bank2 $y_bank_north MY
put_memory $heap0 $x_heap $y_heap_north R0

# South band, flush with the bottom of the core
put_memory $bank_b0 $x_bank0 $core_y0 MY
put_memory $bank_b1 $x_bank1 $core_y0 R0
put_memory $bank_b2 $x_bank2 $core_y0 MY
put_memory $heap1 $x_heap $core_y0 R0

# Null store in the staging band, centred on the back-to-back seam, pins east
lassign [macro_size $null_store] null_width null_height
set x_null [snap [expr {$x_bank2 - $back_gap / 2.0 - $null_width / 2.0}] $core_x0]
set y_null [expr {$core_y0 + floor(($core_y1 - $core_y0 - $null_height) / 2.0 / 0.27) * 0.27}]
put_memory $null_store $x_null $y_null MY

# Keep cells out of the channels, so that they stay open for the memory pins and the hold buffers.
# Soft blockages stop global placement only; the legalizer may still put repair buffers there.
proc channel_blockage {left right} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set y0 [expr {max([$left_box yMin], [$right_box yMin])}]
  set y1 [expr {min([$left_box yMax], [$right_box yMax])}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [$left_box xMax] $y0 [$right_box xMin] $y1]
  $blockage setSoft
  puts [format "rfmt_macros: soft blockage %.3f %.3f %.3f %.3f between %s and %s" \
    [expr {[$left_box xMax] / double($micron)}] [expr {$y0 / double($micron)}] \
    [expr {[$right_box xMin] / double($micron)}] [expr {$y1 / double($micron)}] \
    [$left getName] [$right getName]]
}
channel_blockage $bank_a0 $bank_a1
channel_blockage $bank_a2 $heap0
channel_blockage $bank_b0 $bank_b1
channel_blockage $bank_b2 $heap1
