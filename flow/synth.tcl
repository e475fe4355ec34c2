# Synthesis of fulmar_dae under ORFS (SYNTH_SCRIPT), with register-level clock gates

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# Unit reset registers
# The ten unit reset registers load the same value, and opt_merge would make
# one of them, whose tree then spans the die and reaches every unit gate's
# enable. They keep one register each, beside their unit.
yosys proc
setattr -set keep 1 $::env(DESIGN_NAME)/w:rst_* %ci1 $::env(DESIGN_NAME)/w:rst_* %d $::env(DESIGN_NAME)/t:\$*dff* %i

# Coarse synthesis, keeping every module
# No FSM extraction: recoded state registers would have no partner in the RTL
# when the final netlist is compared with it register by register.
set synth_args [concat $::env(SYNTH_ARGS) -nofsm -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -nofsm -run :fine
keep_hierarchy
# The path estimator's constant table is flattened into its user, so that the
# two instances with a constant index fold to tie cells. Kept as a module,
# each became a decoder fed by ties whose 50 outputs fanned out unrepaired
# (464 ps slew at the slow corner after global-route repair in run flow_13).
setattr -mod -unset keep_hierarchy path_constants
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete {t:$print}
opt -purge

# Register-level clock gates
# Flops with a synchronous reset are first rewritten as enabled flops, and the
# opt passes below must not fold the reset back in.
techmap -map $::env(SYNTH_ENABLE_MAP)
techmap
opt -fast -nosdff -nodffe
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
opt -nosdff -nodffe

# Flop and gate mapping
if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}
# Flops keep their register's name (its output wire's), so that the final
# netlist can be compared with the RTL register by register.
splitnets
yosys rename -wire t:*DFF*
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -q -o $::env(REPORTS_DIR)/synth_stat.json stat -json {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
