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

# Partitions
# The builder put the partitions on one macro tree with the clock gates and
# delayed every branch to their insertion delay (run T5: top registers at
# 700 ps at SS, gated branches spread over 100 ps). Their clock pins are
# therefore held off the tree (cts_pre.tcl) and hung here on lines of buffers
# of their own from a root buffer at the clock port. Delay then goes ahead of
# the top's tree or of a partition's pin until each partition's registers, at
# the middle of its slow view's insertion delay, meet the mean arrival of the
# top's registers at the slow corner.
proc cbd_view_insertion {master} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[file tail $lib] ne "${master}_slow.lib"} {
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
  error "cts_post: no slow view of $master"
}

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

proc cbd_arrival {pins corner} {
  set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

if {[llength $::cbd_partition_clock_pins]} {
  set_propagated_clock [all_clocks]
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

    # A line of buffers from the root to each partition's pin, first along x
    # through the spine and then along y, one about every 60 um, since an
    # unbuffered clock wire of 180 um took 180 ps at SS
    set targets {}
    foreach entry $pins {
      lassign $entry inst_name pin_name
      set inst [$block findInst $inst_name]
      lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
      set name [string map {. _ / _} $inst_name]
      set length [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]
      set stages [expr {max(1, int(ceil($length / (60.0 * $micron))))}]
      set net $root_net
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / $stages}]
        set run_x [expr {abs($pin_x - $root_x)}]
        if {$along <= $run_x} {
          set x [expr {$root_x + ($pin_x > $root_x ? 1 : -1) * $along}]
          set y $root_y
        } else {
          set x $pin_x
          set y [expr {$root_y + ($pin_y > $root_y ? 1 : -1) * ($along - $run_x)}]
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_part_${stage}_$name]
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block clknet_part_${stage}_$name]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
      }
      [$inst findITerm $pin_name] connect $net
      puts [format "cts_post: %s behind %d buffers over %.1f um" $inst_name $stages [expr {$length / $micron}]]
      dict set targets $inst_name [list $inst_name/$pin_name [cbd_view_insertion [[$inst getMaster] getName]]]
    }

    # Delay ahead of the top's tree until the latest partition meets the
    # registers' mean
    estimate_parasitics -placement
    for {set step 0} {1} {incr step} {
      set mean [cbd_arrival $registers slow]
      set latest 0
      dict for {inst_name target} $targets {
        lassign $target pin insertion
        set latest [expr {max($latest, [cbd_arrival [get_pins $pin] slow] + $insertion)}]
      }
      if {$latest - $mean < 10} {
        break
      }
      if {$step == 20} {
        error "cts_post: the top's tree is still [expr {$latest - $mean}] ps early"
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

    # Delay between each earlier partition and its buffer
    dict for {inst_name target} $targets {
      lassign $target pin insertion
      for {set step 0} {1} {incr step} {
        set early [expr {$mean - [cbd_arrival [get_pins $pin] slow] - $insertion}]
        if {$early < 10} {
          break
        }
        if {$step == 20} {
          error "cts_post: $pin is still $early ps early"
        }
        set name [string map {. _ / _} $inst_name]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin] \
          -buffer_name clkbuf_part_delay_${step}_$name -net_name clknet_part_delay_${step}_$name
        estimate_parasitics -placement
        set mean [cbd_arrival $registers slow]
      }
    }

    set mean_fast [cbd_arrival $registers fast]
    puts [format "cts_post: top registers of %s at %.1f ps (SS), %.1f ps (FF)" $net_name $mean $mean_fast]
    dict for {inst_name target} $targets {
      lassign $target pin insertion
      puts [format "cts_post: %s at %.1f ps (SS), %.1f ps (FF), registers at %.1f ps (SS)" $pin \
        [cbd_arrival [get_pins $pin] slow] [cbd_arrival [get_pins $pin] fast] \
        [expr {[cbd_arrival [get_pins $pin] slow] + $insertion}]]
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
