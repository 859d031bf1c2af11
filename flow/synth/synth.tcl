# Yosys synthesis with inferred clock gates
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse synthesis
# Only the named units keep their boundaries. Smaller modules take constant ports from their
# parents (zero padding into the compressor cells, a bank's capture enable tied high), which only
# flattening removes.
synth -run :fine
foreach module $::env(SYNTH_KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 "${module}*"
}
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print
renames -wire
opt -purge

# Clock gates
# Every register group that shares an enable gets an ICG. Scan insertion later moves the SE pin
# from this tie to scan_en, so shift mode clocks every flop.
# Registers named in CLOCK_GATE_EXCLUDE (cell name patterns) keep their enable as a select in
# front of D instead, where the enable comes from a port late in the cycle: a gate is clocked
# ahead of its registers, so its enable has less time than their D inputs. clockgate acts only on
# whole modules, so the enables come off those registers first (dffunmap -ce-only).
set gate_exclude [lmap pattern [env_var_or_empty CLOCK_GATE_EXCLUDE] {
  string cat $::env(DESIGN_NAME)/ $pattern
}]
if {[llength $gate_exclude]} {
  select -assert-min 1 {*}$gate_exclude
  dffunmap -ce-only {*}$gate_exclude
}
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Flops, then logic
set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE_CELLS)] {
  lappend dont_use_args -dont_use $cell
}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $abc_script {*}$liberty_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D [exec cat $::env(SDC_FILE_CLOCK_PERIOD)]

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
