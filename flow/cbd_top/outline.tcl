# Top outline from the partitions' abstracts and the top's own cells
source [file join [file dirname [info script]] .. lib floorplan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# Rounded up to a grid, with a margin for the floating point error
proc round_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc master_size {inst_name} {
  set master [[[ord::get_db_block] findInst $inst_name] getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Partitions
lassign [master_size u_counter0] counter_width counter_height
lassign [master_size u_rank] rank_width rank_height
set partition_area [expr {4 * $counter_width * $counter_height + $rank_width * $rank_height}]

# Own cells
# Flops are counted at the size of their scan twin, which replaces them after
# the floorplan.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regsub {^DFFHQN(x\d_ASAP7_75t_\w+)$} [$master getName] {SDFH\1} scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Grids
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set site_width [microns [$site getWidth]]
    set row_height [microns [$site getHeight]]
  }
}
set pitch [microns [[[ord::get_db_tech] findLayer M5] getPitch]]

# Rows stop four rows short of the die edge, since the vias of a rail on the
# edge would stand outside the die.
set margin [expr {4 * $row_height}]

# Width
# Both rows hold two counters and one more block (the rank partition in the
# north, the east region in the south), with a channel after each counter.
# Each step is rounded to the M5 pitch so that partition pins stay on tracks.
set x [round_up $margin $pitch]
set x [round_up [expr {$x + $counter_width + $::env(TOP_CHANNEL)}] $pitch]
set x [round_up [expr {$x + $counter_width + $::env(TOP_CHANNEL)}] $pitch]
set width [expr {$margin + [round_up [expr {$x + $rank_width}] $site_width]}]

# Height
# The spine must leave TOP_SPINE between the south counters and the rank
# partition, and the area outside the partitions must hold the own cells at
# TOP_UTILIZATION. The outline must also keep its aspect ratio of TOP_ASPECT.
set by_spine [expr {$counter_height + $rank_height + $::env(TOP_SPINE) + 2 * $margin}]
set by_cells [expr {($partition_area + 100.0 * $cell_area / $::env(TOP_UTILIZATION)) / $width}]
set by_aspect [expr {$width / $::env(TOP_ASPECT)}]
set height [round_up [expr {max($by_spine, $by_cells, $by_aspect)}] $row_height]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "Outline %.3f x %.3f um: spine %.1f, cells %.1f, aspect %.1f um high; own cells %.1f um2 in %.1f um2 outside the partitions" \
  $width $height $by_spine $by_cells $by_aspect $cell_area [expr {$width * $height - $partition_area}]]
