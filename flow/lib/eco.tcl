# Timing ECO on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Constraints with the tree built, as after the clock tree
set ::clock_tree_built 1
read_sdc $::env(CBD_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics, read once for each corner so that the fast corner
# does not get the slow corner's wire delays. The placement estimate under
# them serves the nets that the repair adds.
proc cbd_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc cbd_report {stage} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "eco %s: worst setup %.1f ps, worst hold %.1f ps" $stage $setup $hold]
  report_tns
  return [list $setup $hold]
}

cbd_extract 5_4_eco_before
lassign [cbd_report before] setup hold

set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
if {$setup >= $setup_margin && $hold >= $hold_margin} {
  puts "eco: nothing to repair"
  orfs_write_db $results/5_route.odb
  exit
}

# Placement before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

# Repair on the extracted parasitics
# repair_timing crashes on a routed database read into a new session (its
# buffering asks for global routes that the session never built), so the
# repair is done by hand (repair_paths.tcl). Fillers come out first so that
# new cells find room; they go back after routing.
source [file join $::env(FLOW_LIB) repair_paths.tcl]
remove_fillers
global_route -start_incremental

set swapped [cbd_repair_setup $setup_margin]
puts "eco: $swapped cells made faster"

# A BUFx2 with its wire adds about 45 ps at the slow corner.
set inserted 0
for {set round 0} {$round < 6} {incr round} {
  set added [cbd_repair_hold $hold_margin $setup_margin 45 $::env(ECO_HOLD_BUFFER) eco_hold]
  if {![llength $added]} {
    break
  }
  incr inserted [llength $added]
}
puts "eco: $inserted hold buffers"
report_worst_slack -max
report_worst_slack -min

# Only new and resized cells may move while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of every net whose cells or pins changed are routed again, and so
# are the nets of the cells beside a new or moved cell, whose pin access
# the new neighbour can block (DRT-1231 otherwise).
set micron [$block getDbUnitsPerMicron]
set reach [expr {round(1.0 * $micron)}]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && \
      [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  lappend changed $inst
}
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins [expr {[$box xMin] / (10 * $micron)}],[$box yMin] $inst
}
set touched {}
foreach inst $changed {
  set box [$inst getBBox]
  set column [expr {[$box xMin] / (10 * $micron)}]
  set neighbours [list $inst]
  foreach bin [list [expr {$column - 1}] $column [expr {$column + 1}]] {
    if {[dict exists $bins $bin,[$box yMin]]} {
      foreach other [dict get $bins $bin,[$box yMin]] {
        set near [$other getBBox]
        if {[$near xMax] >= [$box xMin] - $reach && [$near xMin] <= [$box xMax] + $reach} {
          lappend neighbours $other
        }
      }
    }
  }
  foreach cell $neighbours {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $nets_before $name] || \
      [dict get $nets_before $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells new, moved or resized, [dict size $touched] nets to route again"

# Guides of the changed nets; detailed routing follows in a session of its
# own (eco_route.tcl).
global_route -end_incremental
orfs_write_db $results/5_4_eco_placed.odb
