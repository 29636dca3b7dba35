# Seram-RFMT implementation constraints

source constraints/rfmt_func.sdc

# Free the scan controls, so that repair sees the shift paths and buffer_ports takes both ports.
# Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Time scan_en at the 10 ns shift period. Both sign-off modes hold it constant (0 in func, 1 in shift),
# so a 1 GHz budget on it would only spend buffers on a static net. Hold on its paths is still repaired.
set_max_delay 10000 -from [get_ports scan_en]

# Drop scan_mode to the two stream handshakes. The reset bypass joins them there, and both sign-off
# modes hold scan_mode constant, so the path exists only while the flow leaves it free.
set_false_path -from [get_ports scan_mode] -to [get_ports {csv_tvalid col_tready}]

# The reset bypass (scan_mode ? core_rst_n : synchronizer) joins core_rst_n to the same two outputs
# while the flow leaves scan_mode free. Neither sign-off mode has the path: func holds scan_mode at 0,
# so the outputs see only the synchronizer's flop, and shift holds core_rst_n high. The flow timed it
# at -0.5 ns (run flow-16) and spent repair on it.
set_false_path -from [get_ports core_rst_n] -to [get_ports {csv_tvalid col_tready}]

# Bound fan-out, so that repair splits wide nets before routing. One buffer left to 125 dispatcher
# inputs met its slew limit on estimated parasitics and missed it at sign-off (0.332 ns at FF, runs
# flow-16 and signoff-03): at that length the wire's resistance sets the slew, which a larger driver
# cannot mend. Implementation only: sign-off reads the mode SDCs, which carry no fan-out limit.
set_max_fanout 32 [current_design]
