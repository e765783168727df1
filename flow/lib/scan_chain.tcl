# Scan chain helpers shared by the stitch scripts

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

# Connects a chain of scan flops from scan_in[index] to scan_out[index] and
# returns the buffer that drives scan_out. A port buffer on scan_in, if the
# flow put one there, stays at the head of the chain. The RTL ties scan_out
# low, so the port buffer there takes the last flop instead, or a buffer is
# made beside the last flop if the port hangs on a tie cell.
proc stitch_chain {index chain buffer} {
  set block [ord::get_db_block]

  # Scan input
  set head [[$block findBTerm scan_in\[$index\]] getNet]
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
  set tail [lindex $chain end]
  set port [[$block findBTerm scan_out\[$index\]] getNet]
  set driver [driver_of $port]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    [$driver findITerm A] disconnect
  } else {
    [output_iterm $driver] disconnect
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] scan_out_buffer$index]
    [$driver findITerm Y] connect $port
    lassign [$tail getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
  }
  [$driver findITerm A] connect [output_net $tail QN]

  puts "Scan chain $index: [llength $chain] flops"
  return $driver
}

# Tie cells left without a load
proc remove_idle_ties {} {
  set block [ord::get_db_block]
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
}
