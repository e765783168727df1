# A stage's database under the project's constraints with the tree built
# The SDC that the flow wrote for the stage is not read. Its input delays name
# a reference pin, and reading the constraints over them left stale entries
# that the timer's arrival threads reached after extraction (ORD-2018 in run
# T13's timing ECO).
proc cbd_load_constrained {odb} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$odb
  set ::clock_tree_built 1
  read_sdc $::env(CBD_SDC)
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
}
