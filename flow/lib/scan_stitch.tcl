# Scan stitch by location after global placement
# The flops are cut by x into one vertical strip per chain. Each chain runs
# away from the pin edge through the west half of its strip and back through
# the east half, in bands of eight rows taken alternately west and east, so
# that both of its ends lie near its scan pins.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set buffer $::env(SCAN_BUFFER)

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

# The net on an output pin, made if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName].$pin]
    $iterm connect $net
  }
  return $net
}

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

  # Scan input
  # A port buffer, if the flow put one there, stays at the head of the chain.
  set head [port_net scan_in\[$i\]]
  foreach iterm [$head getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set head [output_net [$iterm getInst] Y]
    }
  }
  [[lindex $chain 0] findITerm SI] connect $head

  # Flop to flop
  for {set k 1} {$k < [llength $chain]} {incr k} {
    set previous [lindex $chain [expr {$k - 1}]]
    [[lindex $chain $k] findITerm SI] connect [output_net $previous QN]
  }

  # Scan output
  # The RTL ties scan_out low. The port buffer that the flow put there takes
  # the last flop instead, or a buffer is made if the port hangs on a tie cell.
  set tail [lindex $chain end]
  set port [port_net scan_out\[$i\]]
  set driver [driver_of $port]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    [$driver findITerm A] disconnect
  } else {
    [output_iterm $driver] disconnect
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] scan_out_buffer$i]
    [$driver findITerm Y] connect $port
    lassign [$tail getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
  }
  [$driver findITerm A] connect [output_net $tail QN]

  puts "Scan chain $i: [llength $chain] flops"
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[output_iterm $inst] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
