# Synthesis with clock gates inferred ahead of flop mapping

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

# Flop arrays
# Unpacked arrays are mapped to one flop word per entry before coarse
# synthesis. The memory passes in synth would merge the per-entry ports of an
# array into wide ports and refold it, so that the tracker's 64 x 6 prev
# became two 192-bit words and a flop named prev[1][0] held entry 32.
# Registers at a read port stay out of the array (-nordff), because
# mapping rebuilds them as unnamed copies beside the RTL's own.
yosys proc
memory -nordff -nowiden

# Coarse synthesis, units kept
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)

chformal -remove
delete t:\$print
renames -wire
opt -purge

# Clock gates
# A gate is inferred only for a group of at least MECC_CLOCK_GATE_MIN_FLOPS
# flops, because a smaller group saves less clock power than the ICG costs
# in area. SE is tied low here and joined to scan_en after the floorplan.
# Registers named in MECC_UNGATED_REGISTERS (module:wire pattern) keep a mux
# enable instead, because their enables arrive too late in the cycle for a
# gate that is clocked ahead of its flops.
foreach entry $::env(MECC_UNGATED_REGISTERS) {
  lassign [split $entry :] module wires
  dffunmap -ce-only {*}[list $module/w:$wires %ci1 $module/t:\$_*DFFE* %i]
}
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(MECC_CLOCK_GATE_MIN_FLOPS)

# Flops and logic
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set abc_constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $abc_constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $abc_constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $abc_constraints

set clock_period [string trim [exec cat $::env(SDC_FILE_CLOCK_PERIOD)]]
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $clock_period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
