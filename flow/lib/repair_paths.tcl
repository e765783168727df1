# Repair by hand on the parasitics loaded, for the paths that repair_timing leaves
# repair_timing gives up on an endpoint whose whole margin it can't reach
# (RSZ-0062, RSZ-0064), even where a smaller fix would fit. These procs take
# each remaining setup path to SLVT cell by cell, and give each remaining hold
# endpoint a delay buffer where its setup slack can pay for one.

proc cbd_faster {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return ""
  }
  return [[ord::get_db] findMaster $faster]
}

# Faster cells along the worst setup path while that gains slack. With
# hold_guard set, a swap must also leave the worst hold slack and the count of
# hold misses as they were, since a faster cell shortens the hold paths that run
# through it.
proc cbd_repair_setup {margin {hold_guard 0}} {
  set swapped 0
  for {set round 0} {$round < 200} {incr round} {
    set worst [worst_slack -max]
    if {$worst >= $margin} {
      break
    }
    set hold [worst_slack -min]
    set hold_misses [sta::endpoint_violation_count min]
    # Pins first, since a swap invalidates the path.
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    set changed 0
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      set faster [cbd_faster [$inst getMaster]]
      if {$faster eq "" || [$inst isFixed]} {
        continue
      }
      set master [$inst getMaster]
      replace_cell [$pin instance] [lindex [get_lib_cells [$faster getName]] 0]
      if {[worst_slack -max] > $worst && (!$hold_guard || \
          ([worst_slack -min] >= $hold && [sta::endpoint_violation_count min] <= $hold_misses))} {
        incr swapped
        set changed 1
        break
      }
      replace_cell [$pin instance] [lindex [get_lib_cells [$master getName]] 0]
    }
    if {!$changed} {
      break
    }
  }
  return $swapped
}

# One delay buffer ahead of each hold endpoint below the margin whose setup
# slack stays above setup_margin with the buffer's slow-corner delay taken
# off (buffer_cost). Returns the buffers added; the caller legalizes and
# routes them before the next round.
proc cbd_repair_hold {margin setup_margin buffer_cost buffer_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  # Endpoints first, since the next search frees the paths found.
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  set iterms {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set setup_path [lindex [find_timing_paths -path_delay max -to $pin] 0]
    if {$setup_path ne "" && [get_property $setup_path slack] < $setup_margin + $buffer_cost} {
      continue
    }
    lappend iterms [sta::sta_to_db_pin $pin]
  }

  set added {}
  foreach iterm $iterms {
    set count [llength [$block getInsts]]
    set name ${prefix}_[$iterm getId]_$count
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $iterm connect $buffered
    lappend added $buffer
  }
  return $added
}

# Legal places for new cells, with every other cell held where it is
proc cbd_place_new {cells} {
  set new {}
  foreach cell $cells {
    dict set new [$cell getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Hold buffers that cost an endpoint its setup margin come out again, the
# buffer's net with them. Slack is read at every corner loaded.
proc cbd_keep_setup {buffers setup_margin} {
  set kept {}
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    set input [[$buffer findITerm A] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        lappend loads $iterm
      }
    }
    set worst ""
    set path [lindex [find_timing_paths -path_delay max -through [get_pins [$buffer getName]/Y]] 0]
    if {$path ne ""} {
      set worst [get_property $path slack]
    }
    if {$worst eq "" || $worst >= $setup_margin} {
      lappend kept $buffer
      continue
    }
    puts [format "eco: %s taken out, setup %.1f ps" [$buffer getName] $worst]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  return $kept
}

# Worst slack at each corner loaded, in ps, and the endpoints below zero
proc cbd_report {stage} {
  set line "eco $stage:"
  foreach corner $::env(CORNERS) {
    append line [format " %s setup %.1f hold %.1f" $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  puts $line
  puts [format "eco %s: %d setup and %d hold endpoints below zero, %d pins over the slew limit" $stage \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] [llength [cbd_slew_violators]]]
}

# Pins over their slew limit, from the checker's own report. With a margin
# (percent of ECO_SLEW_LIMIT), the limit is tightened for the rest of the
# session, so only a session that ends after the list (eco.tcl) takes one.
# Run K10 passed its ECO's first round with no pin over 320 ps, and six loads
# of one net came out at up to 321.8 ps after every wire was routed again.
proc cbd_slew_violators {{margin 0}} {
  if {$margin > 0} {
    set_max_transition [expr {$::env(ECO_SLEW_LIMIT) * (100.0 - $margin) / 100.0}] [current_design]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The buffer of ECO_SLEW_BUFFERS (weakest first) that comes next above a
# buffer master, or "" where none is stronger
proc cbd_stronger_buffer {master} {
  if {![regexp {^BUFx(\d+)} $master -> strength]} {
    return ""
  }
  foreach buffer $::env(ECO_SLEW_BUFFERS) {
    regexp {^BUFx(\d+)} $buffer -> next
    if {$next > $strength} {
      return $buffer
    }
  }
  return ""
}

# Buffers that drive a pin over its slew limit, or a net with a load over it,
# are swapped for the next stronger buffer. The pins are those that eco.tcl
# listed with ECO_SLEW_MARGIN in the misses file. Routed runs left port
# buffers (BUFx2) on 200 um nets at 380 ps, which the estimates before routing
# had kept below the limit, and K10 left the loads of a BUFx6f with 60 of them.
proc cbd_repair_slew {misses} {
  set drivers {}
  set stream [open $misses]
  foreach line [split [read $stream] \n] {
    if {![regexp {^slew (\S+)$} $line -> pin]} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      puts "eco: $pin over its slew limit is a port, left as it is"
      continue
    }
    if {![$iterm isOutputSignal]} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        puts "eco: $pin over its slew limit has no driving cell, left as it is"
        continue
      }
      set iterm $driver
    }
    dict set drivers [[$iterm getInst] getName] $pin
  }
  close $stream
  set resized {}
  dict for {name pin} $drivers {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    set buffer [cbd_stronger_buffer $master]
    if {$buffer eq ""} {
      puts "eco: $pin over its slew limit is driven by $master, left as it is"
      continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells $buffer] 0]
    puts "eco: $name from $master to $buffer for the slew at $pin"
    lappend resized $inst
  }
  return $resized
}

# Arguments of detailed_route as the stock stage gives them
proc cbd_route_args {drc_report} {
  set route_args [list -output_drc $drc_report -verbose 1]
  foreach {variable option} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                             VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if {[env_var_exists_and_non_empty $variable]} {
      lappend route_args $option $::env($variable)
    }
  }
  return $route_args
}
