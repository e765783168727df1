# Flat timing of cbd_top with the partitions' own netlists, one corner and mode per session

source [file join [file dirname [info script]] .. session.tcl]

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set stage [setting FLAT_STAGE final]
set sdc [need_file [setting FLAT_SDC constraints/cbd_top.$mode.sdc]]
set report [setting FLAT_REPORT]
set label "flat $mode $corner"

# The placed databases have no clock tree, so their clocks stay ideal.
switch $stage {
  final {
    set ::clock_tree_built 1
    set clocks propagated
  }
  place {
    set ::clock_tree_built 0
    set clocks "ideal, placed netlists without a clock tree"
  }
  default {
    fail_session "FLAT_STAGE is $stage, not final or place"
  }
}

# Libraries
source [file join [file dirname [info script]] libraries.tcl]
set tag [dict get {slow SS fast FF} $corner]
suppress_msg 1212
foreach library [flat_libraries $corner] {
  read_liberty [need_file $library]
}

# Netlists
set netlists [setting FLAT_VERILOG]
foreach netlist $netlists {
  read_verilog [need_file $netlist]
}
if {![link_design cbd_top]} {
  fail_session "cbd_top does not link"
}

set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] in {"" NULL}} {
    lappend unlinked [get_full_name $inst]
  }
}

# Parasitics
# Each partition's SPEF is read once per placement.
set partitions {u_counter0 cbd_counter u_counter1 cbd_counter u_counter2 cbd_counter u_counter3 cbd_counter u_rank cbd_rank}
set top_spef [need_file [setting FLAT_SPEF_TOP]]
set counter_spef [need_file [setting FLAT_SPEF_COUNTER]]
set rank_spef [need_file [setting FLAT_SPEF_RANK]]
read_spef $top_spef
dict for {instance level} $partitions {
  read_spef -path $instance [expr {$level eq "cbd_counter" ? $counter_spef : $rank_spef}]
}

# Annotation
# Clock tree dummy loads drive no net, so they have nothing to annotate and
# are counted apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail_session "report_parasitic_annotation gave no count"
}
set unannotated 0
set netless 0
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin net] ne "NULL"} {
      incr unannotated
    } else {
      incr netless
    }
  }
}
set parasitics [join [list $top_spef $counter_spef $rank_spef] {, }]

# Constraints
read_sdc $sdc
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
}

# The macros have a typical view only, so they take 10% instead of the SDC's 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

# Partition boundary, all pins and by instance and direction
set boundary {}
set sides {}
dict for {instance level} $partitions {
  foreach pin [get_pins $instance/*] {
    lappend boundary $pin
    dict lappend sides "$instance [get_property $pin direction]" $pin
  }
}

proc level_of {pin} {
  if {[regexp {^(u_counter[0-3]|u_rank)/} [get_full_name $pin] -> instance]} {
    return $instance
  }
  return top
}

# Data path pins, start to end. Path pins come from the end backwards and
# may carry the launching clock's own pins ahead of the startpoint.
proc data_pins {path_end} {
  set path [$path_end path]
  set pins [lreverse [$path pins]]
  set start [lsearch -exact $pins [[$path start_path] pin]]
  return [lrange $pins [expr {max($start, 0)}] end]
}

# Levels that a path passes, in order
proc levels_of {path_end} {
  set passed {}
  foreach pin [data_pins $path_end] {
    set level [level_of $pin]
    if {[lindex $passed end] ne $level} {
      lappend passed $level
    }
  }
  return $passed
}

proc worst_paths {side count args} {
  return [lrange [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack {*}$args] 0 [expr {$count - 1}]]
}

proc slack_ps {path_end} {
  return [sta::format_time [$path_end slack] 1]
}

# Figures
set figures {}
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set crossing [worst_paths $side 1 -through $boundary]
  set crossing_worst [expr {[llength $crossing] ? [slack_ps [lindex $crossing 0]] : "none"}]
  dict set figures $check [list $worst $tns $crossing_worst]
}

# Verdict
set failures {}
dict for {check values} $figures {
  lassign $values worst tns crossing_worst
  if {$worst < 0} {
    lappend failures [format "%s slack %.1f ps" $check $worst]
  }
}
if {[llength $unlinked]} {
  lappend failures "[llength $unlinked] unlinked cells"
}
if {$unannotated > 0} {
  lappend failures "$unannotated unannotated drivers"
}

# Report
set out [open $report w]
puts $out "Flat timing of cbd_top, mode $mode, corner $corner ($tag)"
puts $out ""
puts $out "Netlists: [join $netlists {, }]"
puts $out "Parasitics: $parasitics"
puts $out "Clocks: $clocks"
puts $out "Constraints: $sdc"
puts $out "Unlinked cells: [llength $unlinked] [lrange $unlinked 0 9]"
puts $out "Unannotated drivers: $unannotated, and $netless outputs without a net"
puts $out ""
puts $out [format "%-6s %12s %14s %16s" check worst_ps tns_ps boundary_ps]
dict for {check values} $figures {
  lassign $values worst tns crossing_worst
  puts $out [format "%-6s %12.1f %14.1f %16s" $check $worst $tns $crossing_worst]
}
foreach {check side} {setup max hold min} {
  foreach {title through} [list "Ten worst $check paths" {} "Ten worst $check paths across a partition boundary" \
                             [list -through $boundary]] {
    puts $out ""
    puts $out $title
    puts $out [format "%10s  %-18s  %s" slack_ps levels "startpoint -> endpoint"]
    foreach path_end [worst_paths $side 10 {*}$through] {
      set pins [data_pins $path_end]
      puts $out [format "%10s  %-18s  %s -> %s" [slack_ps $path_end] [join [levels_of $path_end] >] \
        [get_full_name [lindex $pins 0]] [get_full_name [$path_end pin]]]
    }
  }
}

# Worst path through each partition's inputs and through its outputs
puts $out ""
puts $out "Worst paths by partition pin side"
puts $out [format "%-10s %-7s %10s %10s  %s" instance pins setup_ps hold_ps "worst setup startpoint -> endpoint"]
dict for {key pins} $sides {
  lassign $key instance direction
  set slacks {}
  foreach side {max min} {
    set path_ends [worst_paths $side 1 -through $pins]
    lappend slacks [expr {[llength $path_ends] ? [slack_ps [lindex $path_ends 0]] : "none"}]
    if {$side eq "max"} {
      set route [expr {[llength $path_ends] ? "[get_full_name [lindex [data_pins [lindex $path_ends 0]] 0]] -> [get_full_name [[lindex $path_ends 0] pin]]" : ""}]
    }
  }
  puts $out [format "%-10s %-7s %10s %10s  %s" $instance $direction {*}$slacks $route]
}
close $out

# Worst boundary paths in full
foreach side {max min} {
  report_checks -path_delay $side -through $boundary -fields {slew cap fanout} -digits 1 >> $report
}

# Summary line
lassign [dict get $figures setup] setup setup_tns setup_boundary
lassign [dict get $figures hold] hold hold_tns hold_boundary
set summary [format "%s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), boundary setup %s ps, hold %s ps, unlinked %d, unannotated %s" \
  $label $setup $setup_tns $hold $hold_tns $setup_boundary $hold_boundary [llength $unlinked] $unannotated]
if {$stage eq "place"} {
  append summary ", placed, ideal clocks"
}
if {[llength $failures]} {
  puts "FAIL $summary: [join $failures {, }]"
  exit 1
}
puts "PASS $summary"
exit 0
