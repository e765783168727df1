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

# Clock port at the root of a clock net, up through buffers and gates
proc cbd_clock_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Balance of gated branches
# The builder puts the clock gates on a tree of their own beside the free
# registers' tree and balances the two only roughly: rank run K9 had its gated
# branches between 150 and 185 ps at FF and its free registers at 187 ps on
# average, which took about 7,000 hold buffers. With CBD_BALANCE_TOLERANCE set,
# each clock gate and each leaf buffer of the free tree whose registers come
# earlier than the free registers' mean by more than the tolerance (ps) at both
# FF and SS gets a BUFx4 ahead of its clock pin, one a round. A branch early
# at FF only keeps its place, because the gates' branches and the free tree
# scale differently between the corners, and a branch moved for FF alone can
# come out late at SS, where setup binds.
proc cbd_clock_driver {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

proc cbd_mean_arrival {pins property} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Whether a tree buffer drives registers only
proc cbd_leaf_only {buffer} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Registers by clock gate, and the free ones by leaf buffer
proc cbd_branch_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set leaf [cbd_clock_driver [$inst findITerm CLK]]
    set driver $leaf
    set gate ""
    while {$driver ne ""} {
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gate $driver
        break
      }
      set driver [cbd_clock_driver [$driver findITerm A]]
    }
    set pin [get_pins [$inst getName]/CLK]
    set port [cbd_clock_port [[$inst findITerm CLK] getNet]]
    if {$gate ne ""} {
      dict lappend groups [list gate [$gate getName] $port] $pin
    } elseif {$leaf ne "" && [cbd_leaf_only $leaf]} {
      dict lappend groups [list leaf [$leaf getName] $port] $pin
    }
  }
  return $groups
}

if {[info exists ::env(CBD_BALANCE_TOLERANCE)]} {
  set tolerance $::env(CBD_BALANCE_TOLERANCE)
  set_propagated_clock [all_clocks]
  set inserted 0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set groups [cbd_branch_groups]
    # Targets by clock port: the top's ring_clk registers come some 350 ps
    # ahead of its core_clk registers.
    set free {}
    dict for {key pins} $groups {
      if {[lindex $key 0] eq "leaf"} {
        dict lappend free [lindex $key 2] {*}$pins
      }
    }
    set target_fast {}
    set target_slow {}
    dict for {port pins} $free {
      dict set target_fast $port [cbd_mean_arrival $pins arrival_min_rise]
      dict set target_slow $port [cbd_mean_arrival $pins arrival_max_rise]
    }
    set early {}
    dict for {key pins} $groups {
      set port [lindex $key 2]
      if {![dict exists $target_fast $port]} {
        continue
      }
      if {[dict get $target_fast $port] - [cbd_mean_arrival $pins arrival_min_rise] > $tolerance &&
          [dict get $target_slow $port] - [cbd_mean_arrival $pins arrival_max_rise] > $tolerance} {
        lappend early $key
      }
    }
    if {![llength $early]} {
      break
    }
    foreach key $early {
      lassign $key kind name port
      set pin [expr {$kind eq "gate" ? "$name/CLK" : "$name/A"}]
      set label [string map {\\ {} . _ / _ [ _ ] _ $ _} $name]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin] \
        -buffer_name clkbuf_balance_${round}_$label -net_name clknet_balance_${round}_$label
      incr inserted
    }
  }
  estimate_parasitics -placement
  set means_fast {}
  set means_slow {}
  dict for {key pins} [cbd_branch_groups] {
    dict lappend means_fast [lindex $key 2] [cbd_mean_arrival $pins arrival_min_rise]
    dict lappend means_slow [lindex $key 2] [cbd_mean_arrival $pins arrival_max_rise]
  }
  puts [format "cts_post: %d balance buffers in %d rounds" $inserted $round]
  dict for {port target} $target_fast {
    set fast [dict get $means_fast $port]
    set slow [dict get $means_slow $port]
    puts [format "cts_post: %s toward %.1f ps (FF) and %.1f ps (SS), branch means now %.1f to %.1f ps (FF), %.1f to %.1f ps (SS)" \
      $port $target [dict get $target_slow $port] \
      [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] \
      [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow]]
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

# Partitions
# The builder put the partitions on one macro tree with the clock gates and
# delayed every branch to their insertion delay (run T5: top registers at
# 700 ps at SS, gated branches spread over 100 ps). Their clock pins are
# therefore held off the tree (cts_pre.tcl) and hung here on lines of buffers
# of their own from a root buffer at the clock port. Delay then goes ahead of
# the top's tree or of a partition's pin until each partition's registers, at
# the middle of its view's insertion delay, come up to 15 ps ahead of the
# mean arrival of the top's registers at the fast corner, where hold binds.
#
# The counters' insertion delay scales from SS to FF by 0.59 and the top's
# tree by 0.51, so lines balanced at SS (run T6) left the counters 27 ps late
# at FF. Each line has a buffer every CBD_LINE_STEP um and twice the spacing
# to other wires. The short nets at the partitions' pins keep the default
# rule, since global routing overflowed in the pin rows with it.
proc cbd_view_insertion {master corner} {
  set files [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  foreach lib $files {
    if {[file tail $lib] ne "${master}_${corner}.lib"} {
      continue
    }
    set stream [open $lib]
    set text [read $stream]
    close $stream
    foreach type {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
      if {![regexp $pattern $text -> value($type)]} {
        error "cts_post: no ${type}_clock_tree_path in $lib"
      }
    }
    return [expr {($value(min) + $value(max)) / 2.0}]
  }
  error "cts_post: no $corner view of $master"
}

# Whether an upright or level segment enters one of the boxes
proc cbd_crosses {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {max($x1, $x2) > $left && min($x1, $x2) < $right && max($y1, $y2) > $bottom && min($y1, $y2) < $top} {
      return 1
    }
  }
  return 0
}

# Height of the line's run along x: the middle of the widest band of heights
# at which none of its three legs crosses a partition or the halo around it.
# Run T6 ran its lines along the die's south edge, at the clock port's height,
# under the south counters, where the legalizer pushed the buffers up to
# 44 um off the line and left unbuffered wires of about 100 um.
proc cbd_line_corridor {root_x root_y pin_x pin_y own} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set halo [expr {round(2.16 * $micron)}]
  set others {}
  set partitions {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fake* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set grown [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lappend partitions $grown
    if {$inst ne $own} {
      lappend others $grown
    } else {
      set inside [list [expr {[$box xMin] + $micron}] [expr {[$box yMin] + $micron}] \
        [expr {[$box xMax] - $micron}] [expr {[$box yMax] - $micron}]]
    }
  }
  set die [$block getDieArea]
  set best_from 0
  set best_to -1
  set from ""
  set step [expr {$micron / 2}]
  for {set y [expr {[$die yMin] + $halo}]} {$y <= [$die yMax] - $halo + $step} {incr y $step} {
    set free [expr {$y <= [$die yMax] - $halo && \
      ![cbd_crosses $root_x $root_y $root_x $y $partitions] && \
      ![cbd_crosses $root_x $y $pin_x $y $partitions] && \
      ![cbd_crosses $pin_x $y $pin_x $pin_y $others] && \
      ![cbd_crosses $pin_x $y $pin_x $pin_y [list $inside]]}]
    if {$free && $from eq ""} {
      set from $y
    } elseif {!$free && $from ne ""} {
      if {$y - $step - $from > $best_to - $best_from} {
        set best_from $from
        set best_to [expr {$y - $step}]
      }
      set from ""
    }
  }
  if {$best_to < $best_from} {
    error "cts_post: no corridor from the clock root to $pin_x $pin_y"
  }
  return [expr {($best_from + $best_to) / 2}]
}

proc cbd_arrival {pins corner} {
  set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Lateness of a partition's registers against the top's at the fast corner
proc cbd_lateness {target registers} {
  lassign $target pin slow fast
  return [expr {[cbd_arrival [get_pins $pin] fast] + $fast - [cbd_arrival $registers fast]}]
}

if {[llength $::cbd_partition_clock_pins]} {
  set_propagated_clock [all_clocks]
  set step_length [expr {[info exists ::env(CBD_LINE_STEP)] ? $::env(CBD_LINE_STEP) : 60.0}]
  create_ndr -name CBD_PARTITION_LINE -spacing {M4:M7 *2}
  set partitions {}
  foreach entry $::cbd_partition_clock_pins {
    lassign $entry inst_name pin_name net_name
    dict lappend partitions $net_name [list $inst_name $pin_name]
  }

  dict for {net_name pins} $partitions {
    set port_net [$block findNet $net_name]
    set port [cbd_clock_port $port_net]
    set registers {}
    foreach inst [$block getInsts] {
      if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] && [cbd_clock_port [[$inst findITerm CLK] getNet]] eq $port} {
        lappend registers [get_pins [$inst getName]/CLK]
      }
    }

    # Root buffer beside the net's driver, which is the clock port or the
    # buffer that placement put behind it
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] root_x root_y
    } else {
      set box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
      set root_x [$box xMin]
      set root_y [$box yMin]
    }
    set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_part_root_$net_name]
    $root setLocation $root_x $root_y
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $port_net
    set root_net [odb::dbNet_create $block clknet_part_root_$net_name]
    $root_net setSigType CLOCK
    [$root findITerm Y] connect $root_net
    assign_ndr -ndr CBD_PARTITION_LINE -net [$root_net getName]

    # A line of buffers from the root to each partition's pin: along y to a
    # corridor that no partition crosses, along x in it, and along y again
    set targets {}
    foreach entry $pins {
      lassign $entry inst_name pin_name
      set inst [$block findInst $inst_name]
      lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
      set name [string map {. _ / _} $inst_name]
      set run_y [cbd_line_corridor $root_x $root_y $pin_x $pin_y $inst]
      set legs [list [list $root_x $root_y $root_x $run_y] [list $root_x $run_y $pin_x $run_y] \
        [list $pin_x $run_y $pin_x $pin_y]]
      set length [expr {abs($run_y - $root_y) + abs($pin_x - $root_x) + abs($pin_y - $run_y)}]
      set stages [expr {max(1, int(ceil($length / ($step_length * $micron))))}]
      set net $root_net
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / $stages}]
        foreach leg $legs {
          lassign $leg x1 y1 x2 y2
          set leg_length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
          if {$along <= $leg_length || $leg eq [lindex $legs end]} {
            set fraction [expr {$leg_length > 0 ? min(1.0, $along / double($leg_length)) : 1.0}]
            set x [expr {$x1 + ($x2 - $x1) * $fraction}]
            set y [expr {$y1 + ($y2 - $y1) * $fraction}]
            break
          }
          set along [expr {$along - $leg_length}]
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_part_${stage}_$name]
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block clknet_part_${stage}_$name]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        if {$stage < $stages} {
          assign_ndr -ndr CBD_PARTITION_LINE -net [$net getName]
        }
      }
      [$inst findITerm $pin_name] connect $net
      puts [format "cts_post: %s behind %d buffers over %.1f um, along x at y = %.2f um" $inst_name $stages \
        [expr {$length / $micron}] [expr {$run_y / double($micron)}]]
      set master [[$inst getMaster] getName]
      dict set targets $inst_name [list $inst_name/$pin_name \
        [cbd_view_insertion $master slow] [cbd_view_insertion $master fast]]
    }

    # Delay ahead of the top's tree until no partition is late at FF
    estimate_parasitics -placement
    for {set step 0} {1} {incr step} {
      set latest -1e9
      dict for {inst_name target} $targets {
        set latest [expr {max($latest, [cbd_lateness $target $registers])}]
      }
      if {$latest < 0} {
        break
      }
      if {$step == 20} {
        error "cts_post: the top's tree is still $latest ps early"
      }
      set loads {}
      foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getInst] ne $root} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
        -buffer_name clkbuf_top_delay_$step -net_name clknet_top_delay_$step
      estimate_parasitics -placement
    }

    # Delay between each earlier partition and its last line buffer, while
    # it is more than 15 ps early at FF
    dict for {inst_name target} $targets {
      set pin [lindex $target 0]
      for {set step 0} {1} {incr step} {
        set early [expr {-[cbd_lateness $target $registers]}]
        if {$early < 15} {
          break
        }
        if {$step == 20} {
          error "cts_post: $pin is still $early ps early"
        }
        set name [string map {. _ / _} $inst_name]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin] \
          -buffer_name clkbuf_part_delay_${step}_$name -net_name clknet_part_delay_${step}_$name
        estimate_parasitics -placement
      }
    }

    set mean_slow [cbd_arrival $registers slow]
    set mean_fast [cbd_arrival $registers fast]
    puts [format "cts_post: top registers of %s at %.1f ps (SS), %.1f ps (FF)" $net_name $mean_slow $mean_fast]
    dict for {inst_name target} $targets {
      lassign $target pin slow fast
      set arrival_slow [cbd_arrival [get_pins $pin] slow]
      set arrival_fast [cbd_arrival [get_pins $pin] fast]
      puts [format "cts_post: %s at %.1f ps (SS), %.1f ps (FF), registers %+.1f ps (SS), %+.1f ps (FF) from the top's" \
        $pin $arrival_slow $arrival_fast [expr {$arrival_slow + $slow - $mean_slow}] \
        [expr {$arrival_fast + $fast - $mean_fast}]]
    }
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
