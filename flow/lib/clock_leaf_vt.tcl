# Faster leaf buffers for late port registers
# The leaf buffer that clocks each register named by CBD_FAST_CLOCK_SINKS
# becomes its SLVT twin. The twin has the same footprint and pins, so no wire
# changes, and its registers are clocked about 8 ps earlier at SS.
source [file join $::env(FLOW_LIB) repair_paths.tcl]

# Patterns are split by hand, since list parsing would drop their backslashes.
set patterns [regexp -all -inline {\S+} $::env(CBD_FAST_CLOCK_SINKS)]
set block [ord::get_db_block]
set swapped {}
foreach inst [$block getInsts] {
  # The database escapes the brackets of bus bits.
  set name [string map {\\ {}} [$inst getName]]
  set named 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set named 1
    }
  }
  if {!$named || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock_leaf_vt: $name has no clock buffer"
  }
  set buffer [$driver getInst]
  set faster [cbd_faster [$buffer getMaster]]
  if {$faster eq ""} {
    if {[lsearch -exact $swapped [$buffer getName]] < 0} {
      error "clock_leaf_vt: [$buffer getName] ([[$buffer getMaster] getName]) has no SLVT twin"
    }
    continue
  }
  $buffer swapMaster $faster
  lappend swapped [$buffer getName]
  puts "clock_leaf_vt: [$buffer getName] clocks $name, now [$faster getName]"
}
if {![llength $swapped]} {
  error "clock_leaf_vt: no register matches $::env(CBD_FAST_CLOCK_SINKS)"
}
