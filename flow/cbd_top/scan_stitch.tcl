# Top scan chains by location after global placement
set block [ord::get_db_block]
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set buffer $::env(SCAN_BUFFER)

source [file join [file dirname [info script]] .. lib scan_chain.tcl]

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    set name [[$driver getMaster] getName]
    set net [[$driver findITerm [expr {[string match ICG* $name] ? "CLK" : "A"}]] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Clock gate behind a clock pin, or an empty name for the ungated tree
proc clock_gate {iterm} {
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc behind_gate {iterm} {
  expr {[clock_gate $iterm] ne ""}
}

# Flops in columns from east to west (or back), alternately up and down
proc serpentine {flops band westward} {
  set columns {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend columns [expr {$x / $band}] [list $inst $y]
  }
  set order [lsort -integer [dict keys $columns]]
  if {$westward} {
    set order [lreverse $order]
  }
  set result {}
  set upward 1
  foreach column $order {
    set line [lsort -integer -index 1 [dict get $columns $column]]
    if {!$upward} {
      set line [lreverse $line]
    }
    foreach entry $line {
      lappend result [lindex $entry 0]
    }
    set upward [expr {!$upward}]
  }
  return $result
}

# The scan pins sit on the south edge of the east region, so a chain runs west
# through the north half of its flops and back east through the south half.
proc loop_order {flops band} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat \
    [serpentine [lrange $flops $half end] $band 1] \
    [serpentine [lrange $flops 0 [expr {$half - 1}]] $band 0]]
}

# Chain order by clock branch
# A hop between two gated branches carries their skew into its hold check, and
# the match table's entries lie interleaved, so an order by location alone made
# thousands of such hops (run T5). The flops of each branch therefore stay
# together: the branches follow the loop order of their centres, and each
# branch's flops the loop order among themselves.
proc branch_order {flops band} {
  set branches {}
  foreach flop $flops {
    dict lappend branches [clock_gate [[lindex $flop 0] findITerm CLK]] $flop
  }
  set centres {}
  dict for {gate members} $branches {
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    set count [llength $members]
    lappend centres [list $gate [expr {$x / $count}] [expr {$y / $count}]]
  }
  set result {}
  foreach gate [loop_order $centres $band] {
    lappend result {*}[loop_order [dict get $branches $gate] $band]
  }
  return $result
}

# Scan flops by clock and position
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    if {[clock_port [$inst findITerm CLK]] eq "ring_clk"} {
      lappend ring_flops [list $inst $x $y]
    } else {
      lappend core_flops [list $inst $x $y]
    }
  }
}

# Chains
# The core flops are cut by x into chains 20 (west) and 21 (east), and the
# ring flops form chain 22, so that no chain mixes the clocks.
set core_flops [lsort -integer -index 1 $core_flops]
set half [expr {[llength $core_flops] / 2}]
set chains [dict create \
  20 [branch_order [lrange $core_flops 0 [expr {$half - 1}]] $band] \
  21 [branch_order [lrange $core_flops $half end] $band] \
  22 [branch_order $ring_flops $band]]

dict for {index chain} $chains {
  # A chain's ends are port registers. Run T4 took the head of chain 20 from a
  # gated branch 53 ps after the mean clock arrival, so both ends come from
  # the flops nearest them that the tree clocks without a gate.
  set first 0
  while {$first < [llength $chain] - 1 && [behind_gate [[lindex $chain $first] findITerm CLK]]} {
    incr first
  }
  if {$first == [llength $chain] - 1} {
    set first 0
  }
  set chain [concat [list [lindex $chain $first]] [lreplace $chain $first $first]]

  # A synchronizer's first stage may go metastable in functional mode, so it
  # never drives the scan output directly.
  set last [llength $chain]
  while {[incr last -1] > 0} {
    set flop [lindex $chain $last]
    if {![regexp {\.stage1\y} [$flop getName]] && ![behind_gate [$flop findITerm CLK]]} {
      break
    }
  }
  if {$last == 0} {
    set last [llength $chain]
    while {[regexp {\.stage1\y} [[lindex $chain [incr last -1]] getName]]} {}
  }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

  # The port buffer sits beside the last flop, because the scan pins are far
  # from most chains.
  set driver [stitch_chain $index $chain $buffer]
  lassign [[lindex $chain end] getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}

remove_idle_ties
