# Seram-RFMT: extract the routed base database for the engineering change order
#
# Runs in a session of its own: extraction rewrites the order of the wires in the database, after
# which the detailed router no longer finds the pins of nets that it did not touch.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RFMT_ECO_FROM)/6_1_fill.odb
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_before.spef
