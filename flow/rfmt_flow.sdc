# Seram-RFMT implementation constraints

source constraints/rfmt_func.sdc

# Free the scan controls, so that repair sees the shift paths and buffer_ports takes both ports.
# Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
