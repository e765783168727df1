# Scratch copy of the cbd_top database for the IR check, with each partition replaced by current sinks

source [file join [file dirname [info script]] procs.tcl]

# Inputs
set database [need_file [setting IR_ODB]]
set sources_file [need_file [setting IR_SOURCES]]
set cell_power [setting IR_CELL_POWER]
if {$cell_power ne "none"} {
  need_file $cell_power
}
set out [setting IR_OUT]
file mkdir $out
file delete [file join $out scratch.odb] [file join $out sinks.tsv]

# Partition power
# Without a given figure, a partition draws its own run's logic power plus the
# specification's budget for each of its memories.
proc logic_mw {report} {
  set text [join [read_lines $report] "\n"]
  foreach figure {power_mw macro_power_mw} {
    set found [regexp -all -inline "\"$figure\": (\[-+0-9.eE\]+)\[,\n\]" $text]
    if {[llength $found] != 2} {
      fail_session "$report has no figure $figure"
    }
    set value($figure) [need_number [lindex $found 1] "$figure of $report"]
  }
  return [expr {$value(power_mw) - $value(macro_power_mw)}]
}

set memory_budget {cbd_counter {8 2.5} cbd_rank {4 1.5}}
set partition_mw {}
foreach {level given report} {cbd_counter IR_COUNTER_MW IR_COUNTER_REPORT cbd_rank IR_RANK_MW IR_RANK_REPORT} {
  set milliwatts [setting $given budget]
  if {$milliwatts eq "budget"} {
    lassign [dict get $memory_budget $level] count each
    set logic [logic_mw [setting $report]]
    set milliwatts [expr {$logic + $count * $each}]
    set basis [format "logic %.2f mW from its run, %d memories of %g mW" $logic $count $each]
  } else {
    need_number $milliwatts $given
    set basis "given"
  }
  dict set partition_mw $level $milliwatts
  puts [format "power %-12s %6.2f mW (%s)" $level $milliwatts $basis]
}

# Feed points
# Only the sources arrays of the [power] table are taken. Other keys of that
# table are skipped, and any line that fits neither stops the check.
proc read_sources {path} {
  set sources {}
  set table ""
  set net ""
  set number 0
  set point {^\[\s*"(\w+)"\s*,\s*([-+0-9.eE]+)\s*,\s*([-+0-9.eE]+)\s*\]\s*,?\s*}
  foreach line [read_lines $path] {
    incr number
    set text [string trim [regsub {#.*} $line ""]]
    if {$text eq ""} {
      continue
    }
    if {$net eq ""} {
      if {[regexp {^\[\[?\s*([\w.]+)\s*\]\]?$} $text -> table]} {
        continue
      }
      if {$table ne "power"} {
        continue
      }
      if {[regexp {^sources\.(\w+)\s*=\s*\[(.*)$} $text -> net text]} {
        if {[dict exists $sources $net]} {
          fail_session "$path line $number gives the sources of $net again"
        }
        dict set sources $net {}
      } elseif {![regexp {^sources\M} $text] && [regexp {^[\w.]+\s*=\s*\S} $text]} {
        continue
      } else {
        fail_session "$path line $number is not understood: $line"
      }
    }
    while {[regexp $point $text whole layer x y]} {
      need_number $x "x on $path line $number"
      need_number $y "y on $path line $number"
      dict lappend sources $net [list $layer $x $y]
      set text [string range $text [string length $whole] end]
    }
    if {$text eq "]"} {
      set net ""
    } elseif {$text ne ""} {
      fail_session "$path line $number is not understood: $line"
    }
  }
  if {$net ne ""} {
    fail_session "$path ends inside the sources of $net"
  }
  return $sources
}

set sources [read_sources $sources_file]
foreach net {VDD VSS} {
  if {![dict exists $sources $net] || [llength [dict get $sources $net]] == 0} {
    fail_session "$sources_file gives no sources for $net"
  }
}


# Database
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Supply wires and vias
foreach net {VDD VSS} {
  set supply($net) [$block findNet $net]
  if {$supply($net) eq "NULL"} {
    fail_session "$database has no net $net"
  }
  set wires($net) {}
  set vias($net) {}
  foreach wire [$supply($net) getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lappend vias($net) [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] {*}[$box getViaXY] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend wires($net) [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach port [$supply($net) getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend wires($net) [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}


set partitions {u_counter0 u_counter1 u_counter2 u_counter3 u_rank}

# Top-level cells
# A floorplan holds the top's logic unplaced, where the solver finds its pins
# on no wire. So when the top's cells are left out, every instance but the
# partitions is removed, and otherwise every one must be placed.
set others [lmap inst [$block getInsts] {
  if {[$inst getName] in $partitions} continue
  set inst
}]
if {$cell_power eq "none"} {
  foreach inst $others {
    odb::dbInst_destroy $inst
  }
  puts "cells [llength $others] instances of the top removed"
} else {
  foreach inst $others {
    if {![$inst isPlaced]} {
      fail_session "[$inst getName] is not placed"
    }
  }
}

# Current sinks
# Each sink sits under one via of the top's grid onto a partition's supply
# pin, with a pin of its own on that layer. The partition is removed first,
# so its pins carry no current sideways and each via takes an equal share.
set library [odb::dbLib_create [ord::get_db] ir_sinks $tech]

proc sink_master {layer width height} {
  set name "ir_sink_${layer}_${width}x${height}"
  set master [$::library findMaster $name]
  if {$master ne "NULL"} {
    return $master
  }
  set master [odb::dbMaster_create $::library $name]
  $master setWidth $width
  $master setHeight $height
  $master setType BLOCK
  foreach {pin use} {VDD POWER VSS GROUND} {
    set term [odb::dbMTerm_create $master $pin INOUT $use]
    odb::dbBox_create [odb::dbMPin_create $term] [$::tech findLayer $layer] 0 0 $width $height
  }
  $master setFrozen
  return $master
}

# A pin shape of a master, placed as the instance is
proc placed_shape {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set bounds [$inst getBBox]
  set left [$bounds xMin]
  set bottom [$bounds yMin]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  switch [$inst getOrient] {
    R0 {}
    MX {lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2}
    MY {lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2}
    R180 {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    default {fail_session "[$inst getName] is turned [$inst getOrient], which this check does not place"}
  }
  list [[$box getTechLayer] getName] [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}]
}

proc inside {x y x1 y1 x2 y2} {
  expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $partitions} {
    fail_session "macro [$inst getName] ([[$inst getMaster] getName]) has no power figure"
  }
}

set sink_rows {}
foreach name $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail_session "$database has no instance $name"
  }
  set level [[$inst getMaster] getName]
  if {![dict exists $partition_mw $level]} {
    fail_session "$name is $level, which has no power figure"
  }
  set bounds [$inst getBBox]
  set box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]

  set landing {}
  foreach net {VDD VSS} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $supply($net)} {
        continue
      }
      foreach pin [[$iterm getMTerm] getMPins] {
        foreach shape [$pin getGeometry] {
          lappend pins [placed_shape $inst $shape]
        }
      }
    }
    if {[llength $pins] == 0} {
      fail_session "$name has no pin on $net"
    }
    set pin_layers [lsort -unique [lmap pin $pins {lindex $pin 0}]]

    dict set landing $net {}
    foreach via $vias($net) {
      lassign $via bottom top x y
      if {$bottom ni $pin_layers || ![inside $x $y {*}$box]} {
        continue
      }
      set on_pin 0
      foreach pin $pins {
        if {[lindex $pin 0] eq $bottom && [inside $x $y {*}[lrange $pin 1 4]]} {
          set on_pin 1
        }
      }
      if {!$on_pin} {
        fail_session "$net via at ([microns $x], [microns $y]) lies in $name but on none of its $bottom pins"
      }
      dict lappend landing $net $via
    }
    if {[llength [dict get $landing $net]] == 0} {
      fail_session "$name has no via of the top's $net grid on its pins"
    }
  }
  odb::dbInst_destroy $inst

  foreach net {VDD VSS} {
    set count [llength [dict get $landing $net]]
    set watts [expr {[dict get $partition_mw $level] * 1e-3 / $count}]
    set index 0
    foreach via [dict get $landing $net] {
      lassign $via bottom top x y x1 y1 x2 y2
      set sink [odb::dbInst_create $block [sink_master $bottom [expr {$x2 - $x1}] [expr {$y2 - $y1}]] \
        ir_sink_${name}_${net}_$index]
      $sink setLocation $x1 $y1
      $sink setPlacementStatus FIRM
      [$sink findITerm $net] connect $supply($net)
      lappend sink_rows [join [list [$sink getName] $name $net $watts] "\t"]
      incr index
    }
    puts [format "sinks %-10s %s %3d vias, %.3f mW each" $name $net $count [expr {$watts * 1e3}]]
  }
}

# Feed points
# Each point becomes a square of its wire's width, kept on the wire. A square
# that covers no via is stretched along the wire to the nearest one, because
# the solver drops a source with no node under it.
proc source_box {net layer x y} {
  set x [expr {round($x * $::units)}]
  set y [expr {round($y * $::units)}]
  set under {}
  foreach wire $::wires($net) {
    if {[lindex $wire 0] eq $layer && [inside $x $y {*}[lrange $wire 1 4]]} {
      set under [lrange $wire 1 4]
      break
    }
  }
  if {$under eq ""} {
    fail_session "source ($layer [microns $x], [microns $y]) lies on no wire of $net"
  }
  lassign $under left bottom right top
  set width [expr {min($right - $left, $top - $bottom)}]
  set x1 [expr {min(max($x - $width / 2, $left), $right - $width)}]
  set y1 [expr {min(max($y - $width / 2, $bottom), $top - $width)}]
  set box [list $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $width}]]

  set nearest ""
  foreach via $::vias($net) {
    lassign $via lower upper vx vy
    if {$layer ni [list $lower $upper] || ![inside $vx $vy {*}$under]} {
      continue
    }
    if {[inside $vx $vy {*}$box]} {
      return $box
    }
    set distance [expr {max([lindex $box 0] - $vx, $vx - [lindex $box 2], [lindex $box 1] - $vy, $vy - [lindex $box 3])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $vx $vy]
    }
  }
  if {$nearest eq ""} {
    fail_session "source ($layer [microns $x], [microns $y]) of $net is on a wire with no via"
  }
  lassign $nearest distance vx vy
  lassign $box x1 y1 x2 y2
  incr ::stretched
  list [expr {max($left, min($x1, $vx - 1))}] [expr {max($bottom, min($y1, $vy - 1))}] \
    [expr {min($right, max($x2, $vx + 1))}] [expr {min($top, max($y2, $vy + 1))}]
}

# The solver feeds a net over all of its block pins, so the pins become plain
# wires and the feed points become the only pin.
foreach net {VDD VSS} {
  set stretched 0
  set wire [odb::dbSWire_create $supply($net) ROUTED]
  foreach port [$supply($net) getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$supply($net) getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $supply($net) ir_source_$net]
  }
  set pin [odb::dbBPin_create $port]
  foreach point [dict get $sources $net] {
    lassign $point layer x y
    odb::dbBox_create $pin [$tech findLayer $layer] {*}[source_box $net $layer $x $y]
  }
  $pin setPlacementStatus FIRM
  puts "sources $net [llength [dict get $sources $net]] points from $sources_file, $stretched stretched to a via"
}

# Scratch copy
# Sink power cannot be set here, since the timer knows nothing of the sink
# masters made in this session, so it goes to a table for the solver's session.
write_db [file join $out scratch.odb]
set stream [open [file join $out sinks.tsv] w]
puts $stream "instance\tpartition\tnet\twatts"
puts $stream [join $sink_rows "\n"]
close $stream
