# Floorplan and scan targets, held against the placed design and the flow's settings
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Targets of the specification and the floorplan plan
set targets {
  cbd_counter {
    utilization 52 pin_edge north macro_edge south macros 8 facing_pairs 1
    channel {9.0 11.0} keepout 1.0 chains 4 top_layer M6 supply_layer M6
  }
  cbd_rank {
    utilization 54 pin_edge south macro_edge north macros 4 facing_pairs 0
    channel {9.0 1000.0} keepout 1.0 chains 4 top_layer M6 supply_layer M6
  }
}
set target [dict get $targets $::env(DESIGN_NAME)]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

proc level {layer} {
  return [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
}

# Standard cell area of a block, tap, filler and decap cells apart
proc cell_area {block} {
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set total [expr {$total + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $total
}

# What drives a net through buffers, inverters and clock gates: {port NAME},
# {inst INST} or {open}
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] {
        return [list port [$port getName]]
      }
      return open
    }
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [list inst $driver]
    }
  }
  return open
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
  }
}
set free [expr {[area $core] - $macro_area}]

# Utilization
# The starting figure is the floorplan's scanned netlist before placement.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(RESULTS_DIR)/2_floorplan.odb
set start [expr {100.0 * [cell_area [[$floorplan getChip] getBlock]] / $free}]
set placed [expr {100.0 * [cell_area $block] / $free}]
set goal [dict get $target utilization]
puts [format "utilization: %.1f%% at the floorplan, %.1f%% placed, target %d%%" $start $placed $goal]
if {abs($start - $goal) > 2.0} {
  fail [format "starting utilization %.1f%% is more than 2 points from %d%%" $start $goal]
}

# Macros: count, edge, pin side and channel
if {[llength $macros] != [dict get $target macros]} {
  fail "[llength $macros] macros, target [dict get $target macros]"
}
lassign [dict get $target channel] channel_min channel_max
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[dict get $target macro_edge] eq "south"} {
    set gap [um [expr {[$box yMin] - [$core yMin]}]]
  } else {
    set gap [um [expr {[$core yMax] - [$box yMax]}]]
  }
  if {$gap > 1.0} {
    fail [format "macro %s stands %.2f um off the %s core edge" $name $gap [dict get $target macro_edge]]
  }

  # The pin edge is the side that holds the signal pins.
  set sum 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr count
    }
  }
  set side [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
  dict set pin_side $macro $side

  # Free width in front of the pin edge
  set front [expr {$side eq "west" ? [$core xMin] : [$core xMax]}]
  set facing NULL
  foreach other $macros {
    set near [$other getBBox]
    if {$other eq $macro || [$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} {
      continue
    }
    if {$side eq "west" && [$near xMax] <= [$box xMin] && [$near xMax] > $front} {
      set front [$near xMax]
      set facing $other
    }
    if {$side eq "east" && [$near xMin] >= [$box xMax] && [$near xMin] < $front} {
      set front [$near xMin]
      set facing $other
    }
  }
  set width [um [expr {abs($front - ($side eq "west" ? [$box xMin] : [$box xMax]))}]]
  dict set channel_of $macro [list $width $facing]
  if {$width < $channel_min || $width > $channel_max} {
    fail [format "macro %s has %.2f um in front of its %s pin edge, target %.1f to %.1f" \
      $name $width $side $channel_min $channel_max]
  }
}

# Facing pairs: each pin edge looks at another across its channel, and each
# back edge abuts a neighbour or the core edge.
if {[dict get $target facing_pairs]} {
  foreach macro $macros {
    lassign [dict get $channel_of $macro] width facing
    if {$facing eq "NULL" || [dict get $channel_of $facing] ne [list $width $macro]} {
      fail "macro [$macro getName] does not face another macro across its channel"
    }
    set box [$macro getBBox]
    set back [expr {[dict get $pin_side $macro] eq "west" ? [$box xMax] : [$box xMin]}]
    set abutted [expr {$back == [$core xMin] || $back == [$core xMax]}]
    foreach other $macros {
      if {[[$other getBBox] xMin] == $back || [[$other getBBox] xMax] == $back} {
        if {$other ne $macro} {
          set abutted 1
        }
      }
    }
    if {!$abutted} {
      fail "macro [$macro getName] does not stand back to back with a neighbour"
    }
  }
}

# Keep-outs: no row and no standard cell within the keep-out of a macro
set keepout [dict get $target keepout]
foreach setting {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {$::env($setting) < $keepout} {
    fail "$setting is $::env($setting) um, below the $keepout um keep-out"
  }
}
set margin [expr {round(($keepout - 0.01) * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set xl [expr {[$box xMin] - $margin}]
  set yl [expr {[$box yMin] - $margin}]
  set xh [expr {[$box xMax] + $margin}]
  set yh [expr {[$box yMax] + $margin}]
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [$cell xMin] < $xh && [$cell xMax] > $xl &&
        [$cell yMin] < $yh && [$cell yMax] > $yl} {
      incr intruders
    }
  }
  foreach row [$block getRows] {
    set cell [$row getBBox]
    if {[$cell xMin] < $xh && [$cell xMax] > $xl && [$cell yMin] < $yh && [$cell yMax] > $yl} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells or rows inside the $keepout um macro keep-out"
}

# Pin sides and layers
set edge [dict get $target pin_edge]
set top [level [dict get $target top_layer]]
set misplaced 0
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$port getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne [dict get $target supply_layer]} {
          fail "supply pin [$port getName] on [$layer getName]"
        }
      } else {
        if {$edge eq "north" ? [$shape yMax] != [$die yMax] : [$shape yMin] != [$die yMin]} {
          incr misplaced
        }
        if {[$layer getRoutingLevel] > $top} {
          fail "pin [$port getName] on [$layer getName], above [dict get $target top_layer]"
        }
      }
    }
  }
}
if {$misplaced} {
  fail "$misplaced signal pins off the $edge edge"
}

# Routing layers of the flow and the supply grid
if {[level $::env(MAX_ROUTING_LAYER)] > $top} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), above [dict get $target top_layer]"
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top} {
        fail "supply wire of [$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

# Scan chains: traced from each scan output back to its scan input
if {$::env(SCAN_CHAINS) != [dict get $target chains]} {
  fail "SCAN_CHAINS is $::env(SCAN_CHAINS), target [dict get $target chains]"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[source_of [[$inst findITerm SE] getNet]] ne {port scan_en}} {
      fail "scan flop [$inst getName] has SE off scan_en"
    }
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[source_of [[$inst findITerm SE] getNet]] ne {port scan_en}} {
      fail "clock gate [$inst getName] has SE off scan_en"
    }
  }
  if {[string match DFF* [[$inst getMaster] getName]]} {
    fail "flop [$inst getName] is not a scan flop"
  }
}
set stitched 0
set chains 0
for {set i 0} {[$block findBTerm scan_out\[$i\]] ne "NULL"} {incr i} {
  set length 0
  set clocks {}
  set source [source_of [[$block findBTerm scan_out\[$i\]] getNet]]
  while {[lindex $source 0] eq "inst" && [string match SDFH* [[[lindex $source 1] getMaster] getName]]} {
    set flop [lindex $source 1]
    incr length
    dict set clocks [source_of [[$flop findITerm CLK] getNet]] 1
    set source [source_of [[$flop findITerm SI] getNet]]
  }
  if {$source ne [list port scan_in\[$i\]]} {
    fail "chain $i ends on $source after $length flops, not on scan_in\[$i\]"
    continue
  }
  if {[dict size $clocks] != 1} {
    fail "chain $i mixes clocks: [dict keys $clocks]"
  }
  puts "chain $i: $length flops on [lindex [dict keys $clocks] 0 1]"
  incr stitched $length
  incr chains
}
if {$chains != [dict get $target chains]} {
  fail "$chains scan chains traced, target [dict get $target chains]"
}
if {$stitched != $scan_flops} {
  fail "$stitched of $scan_flops scan flops are on a chain"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
