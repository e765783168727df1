# Top floorplan: partitions in two rows around the spine, and the ports
source [file join [file dirname [info script]] .. lib floorplan.tcl]

set block [ord::get_db_block]
set die_right [microns [[$block getDieArea] xMax]]

# Places a row of partitions from the west end of the core, each after a
# channel and on an M5 track multiple, with their lower edges at y
proc place_row {names orientation y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [microns [[[ord::get_db_tech] findLayer M5] getPitch]]
  set x [microns [$core xMin]]
  foreach name $names {
    set x [expr {ceil($x / $pitch - 1e-6) * $pitch}]
    set master [[$block findInst $name] getMaster]
    place_macro -macro_name $name -location [list $x $y] -orientation [dict get $orientation $name]
    set x [expr {$x + [microns [$master getWidth]] + $::env(TOP_CHANNEL)}]
  }
}

# South row
set core [$block getCoreArea]
place_row {u_counter2 u_counter3} {u_counter2 R0 u_counter3 R0} [microns [$core yMin]]

# North row
# The counters have their macros on their south edge and their pins on the
# north edge, so they are mirrored here to put the macros on the die edge and
# the pins toward the spine. The rank partition has its pins on its south edge
# and stands on the spine. It is taller than the counters, so the band between
# the spine and the north counters takes the top's own cells.
set counter_top [microns [[[$block findInst u_counter2] getBBox] yMax]]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set row_height [microns [$site getHeight]]
  }
}
set north_y [expr {ceil(($counter_top + $::env(TOP_SPINE)) / $row_height - 1e-6) * $row_height}]
place_row {u_counter0 u_counter1 u_rank} {u_counter0 MX u_counter1 MX u_rank R0} $north_y

set counter_height [microns [[[$block findInst u_counter0] getMaster] getHeight]]
set edge_y [expr {floor(([microns [$core yMax]] - $counter_height) / $row_height + 1e-6) * $row_height}]
foreach name {u_counter0 u_counter1} {
  set inst [$block findInst $name]
  set x [microns [[$inst getBBox] xMin]]
  set dbu [$block getDbUnitsPerMicron]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x * $dbu)}] [expr {round(max($north_y, $edge_y) * $dbu)}]
  $inst setPlacementStatus LOCKED
}

# Positions
foreach name {u_counter0 u_counter1 u_rank u_counter2 u_counter3} {
  set box [[$block findInst $name] getBBox]
  puts [format "%-10s %-2s x %7.3f to %7.3f  y %7.3f to %7.3f" $name [[$block findInst $name] getOrient] \
    [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
}

# Edges left free by the partitions
# The partitions block M1 to M6, so ports go only where no partition touches
# the die edge: the spine on the west edge, and the east region below the rank
# partition on the east and south edges.
set spine_bottom [microns [[[$block findInst u_counter2] getBBox] yMax]]
set spine_top [microns [[[$block findInst u_counter0] getBBox] yMin]]
set east_left [microns [[[$block findInst u_rank] getBBox] xMin]]
set east_top [microns [[[$block findInst u_rank] getBBox] yMin]]

# Places groups of ports in order along the west or east edge between two y
# offsets, spread evenly on tracks of a horizontal layer, with a free slot
# between groups
proc place_side_pin_groups {edge layer from to groups} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternY 0] origin lines step
  set origin [microns $origin]
  set step [microns $step]
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]

  set slots [expr {[llength [concat {*}$groups]] + [llength $groups] - 1}]
  set spacing [expr {($to - $from) / $slots}]
  if {$spacing < 2 * $step} {
    error "place_side_pin_groups: $slots slots do not fit between $from and $to on $layer"
  }
  set x [expr {$edge eq "east" ? [microns [[$block getDieArea] xMax]] : 0.0}]

  set slot 0
  foreach group $groups {
    foreach port $group {
      set y [expr {$to - ($slot + 0.5) * $spacing}]
      set y [expr {$origin + round(($y - $origin) / $step) * $step}]
      place_pin -pin_name $port -layer $layer -location [list $x $y] \
        -pin_size [list 0.4 $width] -force_to_die_boundary
      incr slot
    }
    incr slot
  }
}

# Descriptor in, west edge of the spine
# Ports keep 2 um from the partitions' corners.
set margin 2.0
place_side_pin_groups west M4 [expr {$spine_bottom + $margin}] [expr {$spine_top - $margin}] \
  [list [ports_matching desc_in_valid desc_in_data*]]

# Policer commands and descriptor out, east edge of the east region
# The commands come down from the rank partition's south edge, so they take
# the upper part of the edge.
set commands [ports_matching cmd_valid cmd_ready cmd_data*]
set descriptor_out [ports_matching desc_out_valid desc_out_hit desc_out_policer* desc_out_data*]
place_side_pin_groups east M4 $margin [expr {$east_top - $margin}] [list $commands $descriptor_out]

# Test, clocks, resets and ring, south edge of the east region
set test [ports_matching scan_en test_mode scan_in* scan_out*]
set clocks [ports_matching core_clk rst_n ring_clk ring_rst_n]
set ring [ports_matching ring_in* ring_out*]
place_pin_groups south M5 [expr {$east_left + $margin}] [expr {$die_right - $margin}] \
  [list $test $clocks $ring]
