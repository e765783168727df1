# Floorplan helpers: macro lookup and pin placement by edge

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Macro instances whose names contain the pattern, in name order
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string first $pattern [$inst getName]] >= 0} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# The one macro instance whose name contains the pattern
proc find_macro {pattern} {
  set found [find_macros $pattern]
  if {[llength $found] != 1} {
    error "find_macro: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

# Port names that match the patterns, one pattern after the other, buses in bit order
proc ports_matching {args} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $args {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    if {![llength $group]} {
      error "ports_matching: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Places groups of ports in order along the north or south edge between two x
# offsets, at one pitch on tracks of a vertical layer, with a free slot
# between groups
proc place_pin_groups {edge layer from to groups} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin lines step
  set origin [microns $origin]
  set step [microns $step]
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]

  set slots [expr {[llength [concat {*}$groups]] + [llength $groups] - 1}]
  set pitch [expr {($to - $from) / $slots}]
  if {$pitch < 2 * $step} {
    error "place_pin_groups: $slots slots do not fit between $from and $to on $layer"
  }
  set y [expr {$edge eq "north" ? [microns [[$block getDieArea] yMax]] : 0.0}]

  set slot 0
  foreach group $groups {
    foreach port $group {
      set x [expr {$from + ($slot + 0.5) * $pitch}]
      set x [expr {$origin + round(($x - $origin) / $step) * $step}]
      place_pin -pin_name $port -layer $layer -location [list $x $y] \
        -pin_size [list $width 0.4] -force_to_die_boundary
      incr slot
    }
    incr slot
  }
}
