# After the clock tree
# Each memory gets a buffer of its own, driven by the nearest leaf net of its
# clock's register tree, so that it is clocked with the registers behind the
# deeper gated branches around it. Then the flow constraints are read again with the
# tree built, so that the port budgets count from the registers' mean arrival,
# and setup and hold are repaired on propagated clocks.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Root net of a tree buffer, up through the buffers that the builder added
proc cbd_root_net {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set up [$driver getInst]
    if {![string match clkbuf_* [$up getName]] && ![string match delaybuf_* [$up getName]]} {
      return $net
    }
    set net [[$up findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves [list $inst [[cbd_root_net $inst] getName]]
  }
}

# Clock pins of each memory, by clock
set memories {}
foreach pin $::cbd_macro_clock_pins {
  lassign $pin inst_name pin_name net_name
  dict lappend memories [list $inst_name $net_name] $pin_name
}

dict for {key pins} $memories {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y
  if {!$found} {
    error "cts_post: $inst_name has no clock pin shape"
  }

  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf buffer root
    if {$root ne $net_name} {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }

  if {$best eq ""} {
    # A clock with no leaf buffer: the pins go back on their own net
    set net [$block findNet $net_name]
  } else {
    set name [string map {. _ / _} $inst_name]_clk
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$name]
    $buffer setLocation [expr {$x - 2 * $micron}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$best findITerm Y] getNet]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  foreach pin_name $pins {
    [$inst findITerm $pin_name] connect $net
  }
  puts "cts_post: $inst_name on [$net getName], beside [$best getName] [expr {$best_distance / $micron}] um away"
}

# Registers on branch nets
# The builder can hang a far register straight on a branch net among the leaf
# buffers. Run T4 clocked u_reset.u_sync.stage1 so, 25 um from the branch's
# other loads, at 79.8 ps of slew at TT. With CBD_BRANCH_SINK_BUFFER each such
# register gets a buffer of its own.
if {[info exists ::env(CBD_BRANCH_SINK_BUFFER)]} {
  set branch_sinks {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(clkbuf|delaybuf)_} [[$driver getInst] getName]]} {
      continue
    }
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match clkbuf_* [$inst getName]]} {
        incr buffers
      } elseif {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        lappend sinks [$inst getName]
      }
    }
    if {$buffers > 0} {
      lappend branch_sinks {*}$sinks
    }
  }
  set index 0
  foreach name $branch_sinks {
    insert_buffer -buffer_cell $::env(CBD_BRANCH_SINK_BUFFER) -load_pins [get_pins $name/CLK] \
      -buffer_name clkbuf_branch_$index -net_name clknet_branch_$index
    puts "cts_post: $name on a buffer of its own"
    incr index
  }
}

# Late clock gates
# A gated branch whose registers come out well ahead of the mean arrival
# (CBD_LATE_GATES, gate instance and buffer count) gets buffers ahead of its
# gate's clock pin, which moves the whole branch later.
estimate_parasitics -placement
if {[info exists ::env(CBD_LATE_GATES)]} {
  foreach entry $::env(CBD_LATE_GATES) {
    lassign [split $entry :] gate count
    set name [string map {. _ / _} $gate]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $gate/CLK] \
        -buffer_name clkbuf_late_${i}_$name -net_name clknet_late_${i}_$name
    }
  }
}

# Late port registers
# Port registers that come out well ahead of the mean arrival
# (CBD_LATE_REGISTERS, instance pattern and buffer count) get buffers of their
# own ahead of their clock pins, one for each leaf net that they share.
if {[info exists ::env(CBD_LATE_REGISTERS)]} {
  foreach entry $::env(CBD_LATE_REGISTERS) {
    lassign [split $entry :] pattern count
    set leaves {}
    foreach pin [get_pins -of_objects [get_cells $pattern] -filter "name == CLK"] {
      dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {leaf pins} $leaves {
      set name [string map {. _ / _ [ _ ] _ $ _} $leaf]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
          -buffer_name clkbuf_late_${i}_$name -net_name clknet_late_${i}_$name
      }
    }
    puts "cts_post: [dict size $leaves] leaf nets of $pattern made later by $count buffers"
  }
}

# Constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(CBD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Hold repair at the top needs more buffers than the stock 20% of the
# instances (RSZ-0060 stopped run T2 at 3,912).
set buffer_limit [expr {[info exists ::env(CBD_MAX_BUFFER_PERCENT)] ? $::env(CBD_MAX_BUFFER_PERCENT) : 20}]
repair_timing_helper -max_buffer_percent $buffer_limit
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
