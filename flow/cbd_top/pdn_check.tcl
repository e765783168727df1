# Partition supplies, checked once the grid is built
set block [ord::get_db_block]
set failures 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set iterm [$inst findITerm $net]
    if {$iterm eq "NULL" || [$iterm getNet] ne [$block findNet $net]} {
      puts "FAIL [$inst getName]/$net is not on $net"
      incr failures
      continue
    }

    # Cuts from M7 onto its pins, and top shapes on its blocked layers
    set cuts 0
    set intruders 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax] ||
            [$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} {
          continue
        }
        if {[$shape isVia]} {
          set layer [[[$shape getBlockVia] getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {[$shape isVia] && $layer eq "M6"} {
          incr cuts
        } elseif {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= 6} {
          incr intruders
        }
      }
    }
    puts [format "%-10s %s: %d via arrays from M7 onto its M6 pins, %d grid shapes of the top inside" \
      [$inst getName] $net $cuts $intruders]
    if {$cuts == 0 || $intruders} {
      puts "FAIL [$inst getName]/$net"
      incr failures
    }
  }
}

if {$failures} {
  error "pdn_check: $failures partition supplies not joined to the grid"
}
