# Abstract of the placed partition for the top: LEF, and a timing model of one corner
# Each corner has its own session, since with several loaded the fast model
# gets the slow clock to output.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(ABSTRACT_CORNER)
set out $::env(WORK_HOME)/abstract
file mkdir $out

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# Constraints without port drivers
# write_timing_model counts a driving cell into every arc, so the command is
# set aside while the SDC is read.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc $::env(MODE_SDC)
rename set_driving_cell ""
rename set_driving_cell_unused set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
