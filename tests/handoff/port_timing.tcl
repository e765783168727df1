# Port timing of the top's Liberty model against the routed top, one corner

source [file join [file dirname [info script]] .. session.tcl]

set side [setting HANDOFF_SIDE]
set corner [setting HANDOFF_CORNER]
set table [setting HANDOFF_TABLE]
set netlist [need_file [setting HANDOFF_NETLIST]]

# Design
# The routed top on its partitions' views and its own SPEF, or the model alone
# inside a shell with the top's ports
switch $side {
  flat {
    source [file join [file dirname [info script]] .. flat libraries.tcl]
    suppress_msg 1212
    foreach library [concat [flat_libraries $corner] [setting HANDOFF_PARTITION_LIBS]] {
      read_liberty [need_file $library]
    }
    read_verilog $netlist
    set design cbd_top
  }
  model {
    read_liberty [need_file [setting HANDOFF_LIB]]
    set in [open $netlist]
    set names {}
    set declarations {}
    set connections {}
    while {[gets $in line] >= 0 && ![regexp {^\s*wire\s} $line]} {
      if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);$} $line -> direction range name]} {
        lappend names $name
        lappend declarations " $direction $range$name;"
        lappend connections ".$name\($name\)"
      }
    }
    close $in
    set shell [setting HANDOFF_SHELL]
    set out [open $shell w]
    puts $out "module cbd_top_shell ([join $names {, }]);"
    puts $out [join $declarations "\n"]
    puts $out " cbd_top u_top ([join $connections {, }]);\nendmodule"
    close $out
    read_verilog $shell
    set design cbd_top_shell
  }
  default {
    fail_session "HANDOFF_SIDE is $side, not flat or model"
  }
}
if {![link_design $design]} {
  fail_session "$design does not link"
}
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] in {"" NULL}} {
    fail_session "[get_full_name $inst] has no Liberty cell"
  }
}

# Port constraints
# The model is written without port delays and derates, so both sides take
# the same plain constraints: no port delay on either clock, no derate, and
# the specified 5 fF on every output.
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_groups -asynchronous -group core_clk -group ring_clk
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach clock {core_clk ring_clk} {
  set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
set_load 5 [all_outputs]
# The SDC takes away the resets' hold checks, so the model has none.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# A load set after the SPEF is read is timed wrongly, so the SPEF comes last.
if {$side eq "flat"} {
  read_spef [need_file [setting HANDOFF_SPEF]]
}

# Figures in ps
# Setup and hold are the model's requirements at an input against the clock
# port, and an output's figure is its latest clock to output.
proc worst_end {kind args} {
  set path_end [lindex [find_timing_paths {*}$args -sort_by_slack] 0]
  if {$path_end ne "" && ![$path_end $kind]} {
    fail_session "the worst path $args ends at [get_full_name [$path_end pin]], not $kind"
  }
  return $path_end
}

set figures {}
foreach port [all_inputs -no_clocks] {
  foreach {check delay} {setup max hold min} {
    set path_end [worst_end is_check -from $port -path_delay $delay]
    if {$path_end eq ""} continue
    set arrival [$path_end data_arrival_time]
    set clock [$path_end target_clk_delay]
    set margin [$path_end margin]
    set value [expr {$check eq "setup" ? $arrival - $clock + $margin : $clock - $arrival + $margin}]
    dict set figures "[get_full_name $port] $check" [format %.2f [expr {$value * 1e12}]]
  }
}
foreach port [all_outputs] {
  set path_end [worst_end is_output_delay -to $port -path_delay max]
  if {$path_end ne ""} {
    dict set figures "[get_full_name $port] output" [format %.2f [expr {[$path_end data_arrival_time] * 1e12}]]
  }
}
if {![dict size $figures]} {
  fail_session "no port of $design is timed"
}

# Flat table
if {$side eq "flat"} {
  set out [open $table w]
  puts $out "port timing $corner"
  dict for {key value} $figures {
    puts $out "$key $value"
  }
  puts $out "end [dict size $figures]"
  close $out
  puts "flat $corner: [dict size $figures] port figures in $table"
  exit 0
}

# Comparison with the flat table
set in [open [need_file $table]]
set lines [split [string trimright [read $in] "\n"] "\n"]
close $in
if {[lindex $lines 0] ne "port timing $corner"} {
  fail_session "$table does not begin with the $corner heading"
}
if {![regexp {^end (\d+)$} [lindex $lines end] -> count] || $count != [llength $lines] - 2} {
  fail_session "$table does not end with the count of its figures"
}
set flat {}
foreach line [lrange $lines 1 end-1] {
  if {![regexp {^(\S+ (?:setup|hold|output)) (-?\d+\.\d+)$} $line -> key value]} {
    fail_session "$table line '$line' is not understood"
  }
  dict set flat $key $value
}

# Inputs keep their worst checks exactly. An output's table takes a load on
# the pin as a load on its driver alone, without the wire between them, which
# costs about 1.5 ps where the driver sits at the pin. The tolerance allows
# for that and flags a long wire to a pin.
set tolerance 5.0
set failures {}
set worst {}
set worst_difference -1
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $figures]]] {
  if {![dict exists $figures $key] || ![dict exists $flat $key]} {
    lappend failures "$key only in the [expr {[dict exists $flat $key] ? {flat run} : {model}}]"
    continue
  }
  set model_value [dict get $figures $key]
  set flat_value [dict get $flat $key]
  set difference [expr {abs($model_value - $flat_value)}]
  puts [format "%-24s %-6s model %9.2f flat %9.2f difference %6.2f" {*}$key $model_value $flat_value $difference]
  if {$difference > $tolerance} {
    lappend failures $key
  }
  if {$difference > $worst_difference} {
    set worst_difference $difference
    set worst [format "%s %s, model %.2f ps against flat %.2f ps" {*}$key $model_value $flat_value]
  }
}

set summary [format "port timing %s: %d figures, %d off by more than %.1f ps, worst %.2f ps at %s" \
  $corner [dict size $flat] [llength $failures] $tolerance $worst_difference $worst]
if {[llength $failures]} {
  puts "FAIL $summary: [join [lrange $failures 0 4] {, }]"
  exit 1
}
puts "PASS $summary"
exit 0
