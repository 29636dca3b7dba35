# Seram-RFMT synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Collect the Liberty and dont-use arguments
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# Elaborate and flatten. -nofsm keeps every state register in the RTL's own
# encoding and names: FSM recoding turned the writer parser's three-bit phase
# into six one-hot flops, two of them unnamed, and the rtl sign-off check then
# could not pair u_writer.col_tready's next state with the RTL (run signoff-02).
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -nofsm \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
puts "rfmt_synth: coarse synthesis, flat, args $synth_args"
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Name each flop after the register bit it holds, so that equivalence matches by name.
puts "rfmt_synth: naming flops after their registers"
splitnets
# Give a flop that drives an output port a _q name of its own. Named like the
# port, its pins read in SPEF as port nodes (csv_tkeep[9]:10).
yosys rename -wire -suffix _q o:* %ci1:+\[Q\] t:*DFF* %i
yosys rename -wire -move-to-cell t:*DFF*

# Map flops, then logic
puts "rfmt_synth: mapping flops"
dfflibmap {*}$lib_args {*}$dont_use_args
opt

setundef -zero

set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints

if { $::env(ABC_AREA) } {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
} else {
  set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
}
puts "rfmt_synth: mapping logic with [file tail $abc_script] at $::env(ABC_CLOCK_PERIOD_IN_PS) ps"
abc -script $abc_script {*}$lib_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
puts "rfmt_synth: wrote $::env(RESULTS_DIR)/1_2_yosys.v"
