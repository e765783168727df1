# Timing of the routed database on extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FLOW_LIB) load_constrained.tcl]
cbd_load_constrained 5_route.odb
set results $::env(RESULTS_DIR)
source [file join $::env(FLOW_LIB) repair_paths.tcl]

# Extraction rewrites every wire of the block in the order of its connections
# and drops the router's patches (13,542 of them on the counter). A database
# written after it makes the router start from thousands of markers, so this
# session writes only the SPEF, and the repair reads it in a fresh session
# (eco_route.tcl).
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_4_eco.spef
}
cbd_report before

# Endpoints below the margins and pins over the slew limit, for the repair
# and the run record
set misses {}
foreach {delay margin} [list max $::env(SETUP_SLACK_MARGIN) min $::env(ECO_HOLD_MARGIN)] {
  foreach path [find_timing_paths -path_delay $delay -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1] {
    lappend misses [format "%s %s %.1f" $delay [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
}
# Pins within ECO_SLEW_MARGIN of the limit count, since the routing of the
# repair can move a net's slew by a few ps. The tightened limit stays in this
# session only.
foreach pin [cbd_slew_violators $::env(ECO_SLEW_MARGIN)] {
  lappend misses "slew $pin"
}
set stream [open $results/5_4_eco_misses.txt w]
foreach line $misses {
  puts $stream $line
}
close $stream
puts "eco: [llength $misses] endpoints below the margins or over the slew limit"
