# Partition synthesis, run by the flow in place of its stock script
yosys -import

set top $::env(DESIGN_NAME)
set icg ICGx1_ASAP7_75t_L

# Libraries
set liberty {}
foreach lib $::env(LIB_FILES) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend liberty -liberty $lib
}
set dont_use {}
foreach pattern [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE)] {
  lappend dont_use -dont_use $pattern
}

# Design, as read by the flow's front end
read_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# Generic synthesis
synth -top $top -flatten -run :fine
synth -top $top -run fine: -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Clock gates on enable registers
# A register whose synchronous reset overrides its enable is left alone by
# clockgate and keeps its enable mux, so it still sees the reset. clockgate
# gates nothing when given a selection, so it sees every register. The
# assertion stops synthesis unless every gate takes its clock straight from a
# clock port, so that no gate is stacked behind a gate of the RTL.
set rtl_gates [lindex [tee -q -s result.string select -count t:$icg] 0]
clockgate -pos $icg ENA:CLK:GCLK -tie_lo SE -min_net_size 4
select -assert-none t:$icg %x:+\[CLK\] t:$icg %d i:* %d
set inferred_gates [expr {[lindex [tee -q -s result.string select -count t:$icg] 0] - $rtl_gates}]
set file [open $::env(REPORTS_DIR)/synth_clock_gates.txt w]
puts $file "rtl_gates $rtl_gates"
puts $file "inferred_gates $inferred_gates"
close $file

# Registers
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use
opt

# Logic
set constraints $::env(OBJECTS_DIR)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_IN_FF)"
close $file
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty {*}$dont_use \
  -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)
setundef -zero
splitnets
opt_clean -purge

# Ties and pass-through buffers
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
