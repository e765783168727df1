# Static IR drop of cbd_top on the scratch copy, with each partition drawing its current through the top's vias

source [file join [file dirname [info script]] procs.tcl]

# Inputs
set out [setting IR_OUT]
set database [need_file [file join $out scratch.odb]]
set sink_table [need_file [file join $out sinks.tsv]]
set resistance_file [need_file [setting IR_RESISTANCE]]
set cell_power [setting IR_CELL_POWER]
if {$cell_power ne "none"} {
  need_file $cell_power
}
set supply_volts [need_number [setting IR_SUPPLY_V] IR_SUPPLY_V]
set limit_pct [need_number [setting IR_LIMIT_PCT] IR_LIMIT_PCT]

# Layer resistances
set resistance {}
foreach line [read_lines $resistance_file] {
  set text [string trim [regsub {#.*} $line ""]]
  if {$text eq "" || $text eq "layer\tohms"} {
    continue
  }
  if {![regexp {^(\w+)\s+(\S+)$} $text -> layer ohms]} {
    fail_session "$resistance_file line is not understood: $line"
  }
  dict set resistance $layer [need_number $ohms "resistance of $layer"]
}

# Database
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && ![dict exists $resistance [$layer getName]]} {
    fail_session "$resistance_file has no resistance for [$layer getName]"
  }
}
dict for {layer ohms} $resistance {
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} {
    fail_session "$resistance_file names $layer, which the technology lacks"
  }
  $found setResistance $ohms
}

# Partition sinks
set sink_count {}
set partitions {}
set number 0
foreach line [read_lines $sink_table] {
  incr number
  if {$number == 1 || $line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    fail_session "$sink_table line $number is not understood: $line"
  }
  lassign $fields name partition net watts
  set sink [$block findInst $name]
  if {$sink eq "NULL"} {
    fail_session "$database has no sink $name"
  }
  psm::set_inst_power $sink [sta::cmd_scene] [need_number $watts "power of $name"]
  dict incr sink_count "$partition $net"
  if {$partition ni $partitions} {
    lappend partitions $partition
  }
}
if {[llength $partitions] == 0} {
  fail_session "$sink_table lists no sink"
}

# Top-level cells
# Names are compared without the database's escapes, as the power table has
# them. Its rows of the partitions themselves are left out.
set levels {cbd_counter cbd_rank}
if {$cell_power eq "none"} {
  puts "cells left out, so only the partitions draw current"
} else {
  set lines [read_lines $cell_power]
  set header [split [lindex $lines 0] "\t"]
  foreach column {instance cell total_w} {
    set position($column) [lsearch -exact $header $column]
    if {$position($column) < 0} {
      fail_session "$cell_power has no column $column"
    }
  }
  set cell_watts {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {$line eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $header]} {
      fail_session "$cell_power line $number is not understood: $line"
    }
    set watts [need_number [lindex $fields $position(total_w)] "total_w on $cell_power line $number"]
    dict set cell_watts [lindex $fields $position(instance)] [list [lindex $fields $position(cell)] $watts]
  }

  set given 0
  set total 0.0
  set unpowered 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match ir_sink_* $name]} {
      continue
    }
    if {![dict exists $cell_watts $name]} {
      incr unpowered
      continue
    }
    lassign [dict get $cell_watts $name] cell watts
    set master [[$inst getMaster] getName]
    if {$cell ne $master} {
      fail_session "$name is $master in the database but $cell in $cell_power"
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    dict unset cell_watts $name
    incr given
    set total [expr {$total + $watts}]
  }
  set missing [dict keys [dict filter $cell_watts script {name row} {expr {[lindex $row 0] ni $levels}}]]
  if {[llength $missing] > 0} {
    fail_session "[llength $missing] instances of $cell_power are not in the database, first [lindex $missing 0]"
  }
  puts [format "cells %d of the top draw %.2f mW, %d have no figure" \
    $given [expr {$total * 1e3}] $unpowered]
}

# Solution
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER {set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts}
    GROUND {set_pdnsim_net_voltage -net [$net getName] -voltage 0}
  }
}

set verdict PASS
set summary {}
set partition_worst {}
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set voltage_file [file join $out $net.voltage.csv]
  file delete $voltage_file
  if {[catch {tee -variable log [list analyze_power_grid -net $net -voltage_file $voltage_file]} message]} {
    fail_session "analyze_power_grid on $net: $message"
  }
  if {[regexp {PSM-007[123]} $log]} {
    fail_session "the solver found no node under the sources of $net and made up its own"
  }

  set lines [read_lines $voltage_file]
  if {[lindex $lines 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail_session "$voltage_file has an unknown header: [lindex $lines 0]"
  }
  set worst {-1}
  set seen {}
  foreach line [lrange $lines 1 end] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line ","] name terminal layer x y voltage
    set drop [expr {abs([need_number $voltage "voltage in $voltage_file"] - $volts)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $name $x $y]
    }
    if {[regexp {^ir_sink_(.*)_(VDD|VSS)_\d+$} $name -> partition]} {
      dict incr seen $partition
      if {![dict exists $partition_worst $net $partition] || $drop > [dict get $partition_worst $net $partition]} {
        dict set partition_worst $net $partition $drop
      }
    }
  }
  if {[lindex $worst 0] < 0} {
    fail_session "$voltage_file holds no voltage"
  }
  foreach name $partitions {
    set count [dict get $sink_count "$name $net"]
    if {![dict exists $seen $name] || [dict get $seen $name] != $count} {
      fail_session "the solver gave voltages for fewer than the $count $net sinks of $name"
    }
    puts [format "drop %s %-10s worst sink %6.2f mV" $net $name [expr {[dict get $partition_worst $net $name] * 1e3}]]
  }

  lassign $worst drop name x y
  set pct [expr {100 * $drop / $supply_volts}]
  puts [format "drop %s worst %.2f mV, %.3f %% of %g V, at %s (%s, %s)" $net [expr {$drop * 1e3}] $pct $supply_volts $name $x $y]
  if {$pct > $limit_pct} {
    set verdict FAIL
  }
  lappend summary [format "%s %.2f mV %.3f %%" $net [expr {$drop * 1e3}] $pct]
}

puts "$verdict ir_top [join $summary {, }] (limit $limit_pct %)"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
