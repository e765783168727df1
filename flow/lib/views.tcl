# Hand-off views of a routed partition: the LEF, and a timing model of one
# corner from the extracted parasitics
# Each corner has its own session, since with several loaded the fast model
# gets the slow clock to output.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(VIEW_CORNER)
set out $::env(WORK_HOME)/views
file mkdir $out

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

source [file join $::env(FLOW_LIB) view_constraints.tcl]
cbd_read_view_constraints $::env(MODE_SDC)
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
