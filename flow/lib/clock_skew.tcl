# Clock arrival at the registers and memories of a stage, by gated branch
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SKEW_STAGE)
source [file join $::env(FLOW_LIB) load_constrained.tcl]
cbd_load_constrained $stage.odb
if {[info exists ::env(SKEW_SPEF)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SKEW_SPEF)
  }
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Gate and depth of a clock pin, up through buffers and inverters
proc cbd_branch {iterm} {
  set gate free
  set depth 0
  set root ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports]} {
        set root [[lindex $ports 0] getName]
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    incr depth
    if {[string match ICG* $master]} {
      if {$gate eq "free"} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return [list $gate $depth $root]
}

# Sinks by branch
set branches {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(SDFH|DFF)} $name]} {
    set pin CLK
  } elseif {[$master isBlock]} {
    set pin ""
    foreach candidate {clk rclk wclk core_clk} {
      if {[$inst findITerm $candidate] ne "NULL" && [[$inst findITerm $candidate] getNet] ne "NULL"} {
        set pin $candidate
        break
      }
    }
    if {$pin eq ""} {
      continue
    }
  } else {
    continue
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    continue
  }
  lassign [cbd_branch $iterm] gate depth root
  if {[$master isBlock]} {
    set gate "macro:$gate"
  }
  dict lappend branches $gate [list [$inst getName]/$pin $depth $root]
}

# Arrival of each sink, rising edge, late at SS and early at FF
proc cbd_stats {values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

set all_slow {}
set all_fast {}
set rows {}
set by_clock {}
dict for {gate sinks} $branches {
  set slow {}
  set fast {}
  set depths {}
  foreach sink $sinks {
    lassign $sink pin depth root
    set object [get_pins $pin]
    lappend slow [get_property $object arrival_max_rise]
    lappend fast [get_property $object arrival_min_rise]
    lappend depths $depth
  }
  if {![string match macro:* $gate]} {
    foreach sink $sinks value_slow $slow value_fast $fast {
      dict lappend by_clock [lindex $sink 2] [list $value_slow $value_fast]
    }
  }
  lappend rows [list $gate [llength $sinks] [lindex [lsort -integer $depths] 0] [lindex [lsort -integer $depths] end] \
    {*}[cbd_stats $slow] {*}[cbd_stats $fast]]
}

puts [format "%-48s %5s %5s %7s %7s %7s %7s %7s %7s" branch sinks depth "SS min" "SS mean" "SS max" \
  "FF min" "FF mean" "FF max"]
foreach row [lsort -real -index 5 $rows] {
  lassign $row gate count depth_min depth_max smin smean smax fmin fmean fmax
  puts [format "%-48s %5d %2d-%-2d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $gate $count $depth_min $depth_max \
    $smin $smean $smax $fmin $fmean $fmax]
}
dict for {root values} $by_clock {
  lassign [cbd_stats [lmap value $values {lindex $value 0}]] smin smean smax
  lassign [cbd_stats [lmap value $values {lindex $value 1}]] fmin fmean fmax
  puts [format "skew: %s registers %d, SS %.1f to %.1f ps (mean %.1f, spread %.1f), FF %.1f to %.1f ps (mean %.1f, spread %.1f)" \
    $root [llength $values] $smin $smax $smean [expr {$smax - $smin}] $fmin $fmax $fmean [expr {$fmax - $fmin}]]
}

# Cells of the tree
set buffers 0
set gates 0
set holds 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(clkbuf|delaybuf|clkload)} $name]} {
    incr buffers
  }
  if {[string match hold* $name]} {
    incr holds
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
puts "skew: $buffers tree buffers, $gates clock gates, $holds hold buffers, [llength [$block getInsts]] instances"
report_clock_skew
