# Hand-off timing model of the routed top at one corner, and its LEF abstract
# Each corner has its own session, since with several loaded the fast model
# gets the slow delays.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(VIEW_CORNER)
set out $::env(HANDOFF_OUT)
set tag [dict get {slow SS typical TT fast FF} $corner]

# Libraries of the corner, the partitions' own views among them
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

source [file join $::env(FLOW_LIB) view_constraints.tcl]
cbd_read_view_constraints $::env(MODE_SDC)

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$tag.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
