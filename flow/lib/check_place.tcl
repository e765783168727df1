# Placement gate: constraints, macros and supplies of the placed design
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Constraints that match nothing
# OpenSTA only warns when a name in the SDC matches nothing, so its warnings
# are recorded while the constraints are read.
set sdc_warnings {}
rename sta::sta_warn sta::sta_warn_unrecorded
proc sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  sta::sta_warn_unrecorded $id $message
}
read_sdc $::env(SDC_FILE)
rename sta::sta_warn ""
rename sta::sta_warn_unrecorded sta::sta_warn
foreach warning $sdc_warnings {
  if {[regexp {not found|no valid objects|matches no} $warning]} {
    fail "constraint matches nothing: $warning"
  }
}

# Unconstrained endpoints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
  fail "timing setup: unconstrained endpoints or unclocked registers, listed above"
}

# Macros
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply net $net: $message"
  }
}

if {$failures} {
  puts "check_place: $failures failures"
  exit 1
}
puts "check_place: PASS"
