# Placed timing of one mode at the slow corner, clocks ideal
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_tns -digits 1
