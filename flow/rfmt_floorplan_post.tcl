# Seram-RFMT floorplan hook

# Place the pins
source $::env(RFMT_FLOW)/rfmt_pins.tcl

# Swap in scan flops
source $::env(RFMT_FLOW)/rfmt_scan_replace.tcl
