# Timing ECO on the routed database: repair, placement and routing in one session
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FLOW_LIB) load_constrained.tcl]
cbd_load_constrained 5_route.odb
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
source [file join $::env(FLOW_LIB) repair_paths.tcl]

# Parasitics from eco.tcl, read once for each corner so that the fast corner
# does not get the slow corner's wire delays. The placement estimate under
# them serves the nets that the repair adds or changes.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_4_eco.spef
}
cbd_report before

# Placement and pins before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getWidth] {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# Repair on the extracted parasitics
# Fillers come out first so that new cells find room; they go back after
# routing.
remove_fillers
global_route -start_incremental

set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set swapped [cbd_repair_setup $setup_margin 1]
puts "eco: $swapped cells made faster"

# The hold misses left after routing sit on input paths with 40 to 55 ps of
# setup slack, where the 45 ps that a BUFx2 costs with a placement wire would
# rule out most of them. A buffer at the pin costs less, so the first guess is
# 20 ps and cbd_keep_setup takes out any buffer that leaves its endpoint below
# the setup margin.
set inserted 0
for {set round 0} {$round < 6} {incr round} {
  set added [cbd_repair_hold $hold_margin $setup_margin 20 $::env(ECO_HOLD_BUFFER) eco_hold]
  set kept [cbd_keep_setup $added $setup_margin]
  if {![llength $kept]} {
    break
  }
  incr inserted [llength $kept]
}
puts "eco: $inserted hold buffers"

set resized [llength [cbd_repair_slew $results/5_4_eco_misses.txt]]
if {!$swapped && !$inserted && !$resized} {
  puts "eco: nothing repaired"
  exit
}
cbd_report repaired

# Only the new and the wider cells move while they are legalized. A faster
# cell keeps its footprint and stays where it is.
set new {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || \
      [lindex [dict get $before $name] 0] != [[$inst getMaster] getWidth]} {
    lappend new $inst
  }
}
cbd_place_new $new
check_placement

# Nets that gained or lost a pin, or whose pins moved or changed master, are
# routed again. The other nets keep their wires and guides. Run K8's
# swap-only repair, which routed nothing, left 107 nets at the swapped cells'
# pins open.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && \
      [dict get $before $name] eq [list [[$inst getMaster] getWidth] {*}[$inst getLocation] \
        [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || \
      [dict get $pins_before $name] != [llength [$net getITerms]])} {
    dict set touched $name $net
  }
}

# Nets of pins that an earlier attempt found without access point
# (DRT-1231), although neither the net nor its cells changed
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
    dict set touched [$net getName] $net
    puts "eco: [$net getName] routed again for $line"
  }
  close $stream
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# With ECO_REROUTE_ALL = 1 every wire goes and the router starts again from the
# guides, which global routing kept for the nets it did not touch. On the top
# (run T10) the incremental route stopped at 520 spacing markers on M1 and M2
# that its passes never cleared, and then on pins of untouched nets without an
# access point (DRT-1231).
if {[dict size $touched] && [info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) == 1} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: every wire destroyed ($destroyed nets), routed again from the guides"
}

if {[dict size $touched]} {
  set drc_report $::env(REPORTS_DIR)/5_5_eco_drc.rpt
  detailed_route {*}[cbd_route_args $drc_report]
  if {![design_is_routed]} {
    error "eco_route: the design has unrouted nets"
  }
  set stream [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  puts "eco: $violations router violations"
  if {$violations} {
    error "eco_route: $violations router violations left ($drc_report)"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log
} else {
  puts "eco: no net to route again"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written ahead of the extraction below, which would drop the
# router's patches.
orfs_write_db $results/5_route.odb

# Timing on the routed changes
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_5_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_5_eco_after.spef
}
cbd_report after
report_tns
