# Before the clock tree
# Clock wires are estimated on M5, where the tree's trunks run, in place of the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# The memories' clock pins leave the net while the tree is built, so that the
# builder gives them no tree of their own ahead of the registers. cts_post.tcl
# hangs each on the nearest leaf buffer of the register tree. With
# CBD_MACRO_TAP = tree they stay on the builder's macro tree, a gated branch
# ahead of the registers, which suits memories short of hold at their inputs.
set ::cbd_macro_clock_pins {}
set ::cbd_partition_clock_pins {}
set block [ord::get_db_block]
set tap [expr {[info exists ::env(CBD_MACRO_TAP)] ? $::env(CBD_MACRO_TAP) : "output"}]
set partitions [expr {[info exists ::env(CBD_PARTITION_MASTERS)] ? $::env(CBD_PARTITION_MASTERS) : {}}]
foreach inst [expr {$tap eq "tree" ? {} : [$block getInsts]}] {
  set master [$inst getMaster]
  set partition [expr {[lsearch -exact $partitions [$master getName]] >= 0}]
  if {![$master isBlock] || !($partition || [string match fake* [$master getName]])} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[lsearch -exact {clk rclk wclk core_clk} $name] < 0} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts_pre: [$inst getName]/$name is not connected"
    }
    if {$partition} {
      lappend ::cbd_partition_clock_pins [list [$inst getName] $name [$net getName]]
    } else {
      lappend ::cbd_macro_clock_pins [list [$inst getName] $name [$net getName]]
    }
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::cbd_macro_clock_pins] macro and [llength $::cbd_partition_clock_pins] partition clock pins held off the tree"
