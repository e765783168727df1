# Scan stitch by location after global placement
# The flops are cut by x into one vertical strip per chain. Each chain runs
# away from the pin edge through the west half of its strip and back through
# the east half, in bands of eight rows taken alternately west and east, so
# that both of its ends lie near its scan pins. The flops of each clock gate
# then follow each other in that order, since a shift hop between two gated
# branches shares little of the clock tree and needed a hold buffer at FF.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set buffer $::env(SCAN_BUFFER)

source [file join [file dirname [info script]] scan_chain.tcl]

# Flops of one half strip, band by band, away from the pin edge or back to it
proc serpentine {flops band away} {
  set rows {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend rows [expr {$y / $band}] [list $inst $x]
  }
  set order [lsort -integer [dict keys $rows]]
  if {$away} {
    set order [lreverse $order]
  }
  set result {}
  set west_first 1
  foreach row $order {
    set line [lsort -integer -index 1 [dict get $rows $row]]
    if {!$west_first} {
      set line [lreverse $line]
    }
    foreach entry $line {
      lappend result [lindex $entry 0]
    }
    set west_first [expr {!$west_first}]
  }
  return $result
}

# Clock gate or port that clocks a flop
proc clock_source {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [[$driver getInst] getName]
}

# A chain's flops grouped by clock source, each group at the mean position of
# its flops in the chain and in chain order inside
proc clock_gate_order {chain} {
  set positions {}
  set index 0
  foreach inst $chain {
    dict lappend positions [clock_source $inst] $index
    incr index
  }
  set keys {}
  foreach inst $chain {
    set indexes [dict get $positions [clock_source $inst]]
    lappend keys [list $inst [expr {[tcl::mathop::+ {*}$indexes] / double([llength $indexes])}]]
  }
  return [lmap entry [lsort -real -index 1 $keys] {lindex $entry 0}]
}

# Scan flops by position
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set die [$block getDieArea]
set pins_north [expr {[[[$block findBTerm scan_in\[0\]] getBBox] yMin] > ([$die yMin] + [$die yMax]) / 2}]
set per_chain [expr {([llength $flops] + $chains - 1) / $chains}]

for {set i 0} {$i < $chains} {incr i} {
  set strip [lrange $flops [expr {$i * $per_chain}] [expr {($i + 1) * $per_chain - 1}]]
  set half [expr {[llength $strip] / 2}]
  set chain [concat \
    [serpentine [lrange $strip 0 [expr {$half - 1}]] $band $pins_north] \
    [serpentine [lrange $strip $half end] $band [expr {!$pins_north}]]]
  set chain [clock_gate_order $chain]

  stitch_chain $i $chain $buffer
}

remove_idle_ties
