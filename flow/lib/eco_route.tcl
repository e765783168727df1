# Detailed routing of the timing ECO
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_route.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Nets of pins that an earlier attempt found without access point
# (DRT-1231) are routed again as well.
set unroute $results/5_5_eco_unroute.txt
if {[file exists $unroute]} {
  set stream [open $unroute]
  foreach line [split [read $stream] \n] {
    if {$line eq ""} {
      continue
    }
    set slash [string last / $line]
    set name [string range $line 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco_route: no instance $name"
    }
    set net [[$inst findITerm [string range $line [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco_route: [$net getName] routed again for $line"
  }
  close $stream
}

# Detailed routing with the stock stage's settings
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend route_args -db_process_node $::env(dbProcessNode)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco_route: the design has unrouted nets"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Timing on extracted parasitics, with the tree built
set ::clock_tree_built 1
read_sdc $::env(CBD_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_5_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_5_eco_after.spef
}
puts [format "eco after: worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_tns
orfs_write_db $results/5_route.odb
