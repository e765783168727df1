# ACL-drop ECO on the routed counter partition
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FLOW_LIB) load_constrained.tcl]
cbd_load_constrained 6_base.odb
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set micron [$block getDbUnitsPerMicron]

# Parasitics of the base, extracted
# The placement estimate under them serves the nets that the ECO adds.
proc read_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_base.spef
  }
}

read_parasitics
puts [format "eco base: worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Incremental global routing on the base's guides
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Flop of a register of the RTL, as the flow names it
proc register {name} {
  set inst [[ord::get_db_block] findInst "[string map {[ \\[ ] \\]} $name]\$_DFF_P_"]
  if {$inst eq "NULL"} {
    error "eco: no flop for register $name"
  }
  return $inst
}

# Free sites for the new cells
# The pipeline and the loops sit in dense rows, where the detailed placer
# alone moved new flops up to 30 um. Each new cell therefore takes the run of
# fill nearest to its target that is wide enough, and that fill is removed.
# The fill is placed again after routing.
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  set site [[$row getSite] getWidth]
}
set free_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    set box [$inst getBBox]
    dict lappend free_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set fill_removed 0
set farthest 0

proc place_near {inst x y} {
  global free_rows row_orient site micron fill_removed farthest
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {row_y spans} $free_rows {
    if {abs($row_y - $y) > 20 * $micron} {
      continue
    }
    set start ""
    set members {}
    foreach span [concat [lsort -integer -index 0 $spans] {{-1 -1 {}}}] {
      lassign $span low high
      if {$start ne "" && $low == $end} {
        set end $high
        lappend members $span
        continue
      }
      if {$start ne "" && $end - $start >= $width} {
        set left [expr {min(max($x - $width / 2, $start), $end - $width)}]
        set left [expr {$start + ($left - $start) / $site * $site}]
        set distance [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row_y $left $members]
        }
      }
      set start $low
      set end $high
      set members [list $span]
    }
  }
  if {$best eq ""} {
    error "eco: no free sites for [$inst getName]"
  }
  lassign $best distance row_y left members
  set farthest [expr {max($farthest, $distance)}]
  $inst setOrient [dict get $row_orient $row_y]
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  set spans {}
  foreach span [dict get $free_rows $row_y] {
    lassign $span low high fill
    if {$span in $members && $high > $left && $low < $left + $width} {
      if {$fill ne ""} {
        odb::dbInst_destroy $fill
        incr fill_removed
      }
      if {$low < $left} {
        lappend spans [list $low $left {}]
      }
      if {$high > $left + $width} {
        lappend spans [list [expr {$left + $width}] $high {}]
      }
    } else {
      lappend spans $span
    }
  }
  dict set free_rows $row_y $spans
}

# The sites of a removed cell are free for the new ones
proc free_sites {inst} {
  global free_rows
  set box [$inst getBBox]
  dict lappend free_rows [$box yMin] [list [$box xMin] [$box xMax] {}]
}

set added {}
proc add_cell {master name x y} {
  global added
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  place_near $inst $x $y
  lappend added $inst
  return $inst
}

# Stage of the drop pipeline in the names of its new cells and nets
proc label {stage} {
  return [string map {u_front. {} _drop {}} $stage]
}

proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Nets whose pins change are routed again
set touched {}
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# Registers of the patched netlist
# Every flop of the base keeps its name there, and the new ones are exactly the
# five of the drop pipeline, so that the equivalence check pairs them all.
set stream [open $::env(ECO_NETLIST)]
set netlist_flops {}
foreach {line name} [regexp -all -inline -line {^\s*DFFHQN\w+\s+\\?(\S+)\s+\(} [read $stream]] {
  lappend netlist_flops [string map {[ \\[ ] \\]} $name]
}
close $stream
set base_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend base_flops [$inst getName]
  }
}
set stages {pin_drop u_front.c0_drop u_front.c1_drop u_front.c2_drop c3_drop}
set expected [lsort [lmap stage $stages {string cat $stage {$_DFF_P_}}]]
set new_flops [lsort [lmap name $netlist_flops {expr {$name in $base_flops ? [continue] : $name}}]]
set lost_flops [lmap name $base_flops {expr {$name in $netlist_flops ? [continue] : $name}}]
if {$new_flops ne $expected || [llength $lost_flops]} {
  error "eco: the patched netlist adds {$new_flops} and drops {$lost_flops}"
}

# Drop bit pipeline
# Each new flop is placed near the flop of its stage's length register that
# lies nearest to the previous stage. It then takes the clock leaf and scan
# enable of the nearest flop on the same clock gate, and goes ahead of that
# flop in its scan chain.
set pin [$block findBTerm in_class\[7\]]
set pin_box [$pin getBBox]
set from_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set from_y [$pin_box yMin]
set lengths {pin_length u_front.c0_length u_front.c1_length u_front.c2_length c3_length}

# Clock gate or port at the root of a clock leaf
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set clock_sinks {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend clock_sinks [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}

# The last stage drives the byte operand gates, whose paths to the far bank
# have the least slack of the pipeline. Its flop goes to the middle of the
# c3_length flops and is stronger, and so is its inverter.
set sum_x 0
set sum_y 0
for {set bit 0} {$bit < 16} {incr bit} {
  lassign [[register c3_length\[$bit\]] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set middle_x [expr {$sum_x / 16}]
set middle_y [expr {$sum_y / 16}]

proc nearest {insts x y} {
  set found ""
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$found eq "" || $distance < $best} {
      set found $inst
      set best $distance
    }
  }
  return $found
}

set flops {}
set successors {}
foreach stage $stages length $lengths {
  if {$stage eq "c3_drop"} {
    set from_x $middle_x
    set from_y $middle_y
  }
  set bits {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend bits [register $length\[$bit\]]
  }
  set sibling [nearest $bits $from_x $from_y]
  lassign [$sibling getLocation] x y
  set master [expr {$stage eq "c3_drop" ? "SDFHx4_ASAP7_75t_L" : [[$sibling getMaster] getName]}]
  set flop [add_cell $master "$stage\$_DFF_P_" $x $y]
  lassign [$flop getLocation] from_x from_y

  set root [clock_root [[$sibling findITerm CLK] getNet]]
  set successor [nearest [dict get $clock_sinks $root] $from_x $from_y]
  foreach pin_name {CLK SE} {
    set net [[$successor findITerm $pin_name] getNet]
    [$flop findITerm $pin_name] connect $net
    touch $net
  }
  [$flop findITerm QN] connect [add_net eco_acl_drop_[label $stage]_n]

  set scan_in [$successor findITerm SI]
  set net [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SI] connect $net
  $scan_in connect [[$flop findITerm QN] getNet]
  touch $net

  puts "eco: $stage near [$sibling getName], ahead of [$successor getName] on [[[$flop findITerm CLK] getNet] getName]"
  lappend flops $flop
  lappend successors $successor
}

# Data of the pipeline
# The pin goes through an input buffer at the edge, as every other input does.
# Each stage passes QN through an inverter beside the next flop, as synthesis
# does for every register of the length pipeline.
set pin_box [$pin getBBox]
set input [add_cell BUFx2_ASAP7_75t_L eco_acl_drop_input [$pin_box xMin] [expr {[$pin_box yMin] - $micron}]]
[$input findITerm A] connect [$pin getNet]
touch [$pin getNet]
set data [add_net eco_acl_drop_class7]
[$input findITerm Y] connect $data
[[lindex $flops 0] findITerm D] connect $data

for {set k 1} {$k < [llength $flops]} {incr k} {
  set flop [lindex $flops $k]
  set stage [lindex $stages [expr {$k - 1}]]
  lassign [$flop getLocation] x y
  set inverter [add_cell INVx1_ASAP7_75t_L eco_acl_drop_[label $stage]_inv $x $y]
  [$inverter findITerm A] connect [[[lindex $flops [expr {$k - 1}]] findITerm QN] getNet]
  set data [add_net eco_acl_drop_[label $stage]]
  [$inverter findITerm Y] connect $data
  [$flop findITerm D] connect $data
}

# Byte operand gate
# c3_length feeds only the two byte-loop adders, so gating each of its bits
# gates the addend of both banks. The fan-in cones of the changed count
# registers in the patched netlist hold both adders, about 700 cells, so they
# are not copied. QN carries the inverted length, so an OR with the drop bit
# clears it, and the scan chain keeps the ungated QN. The far bank's branch
# already starts with a buffer beside the flop, and that buffer is replaced by
# an OR of like drive, so the gate costs that path no stage.
set gate_master {
  BUFx2_ASAP7_75t_L OR2x2_ASAP7_75t_L
  BUFx3_ASAP7_75t_L OR2x4_ASAP7_75t_L
  BUFx4_ASAP7_75t_L OR2x4_ASAP7_75t_L
  BUFx5_ASAP7_75t_L OR2x4_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L OR2x6_ASAP7_75t_L
}

# A load that only leads to scan inputs, through buffers
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

set drop_inverter [add_cell INVx6_ASAP7_75t_SL eco_acl_drop_c3_inv $middle_x $middle_y]
[$drop_inverter findITerm A] connect [[[lindex $flops end] findITerm QN] getNet]
set drop [add_net eco_acl_drop_c3]
[$drop_inverter findITerm Y] connect $drop

set removed {}
set moved_loads 0
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [register c3_length\[$bit\]]
  set length_n [[$flop findITerm QN] getNet]
  touch $length_n
  set direct {}
  foreach iterm [$length_n getITerms] {
    if {![$iterm isInputSignal] || [scan_only $iterm]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {![dict exists $gate_master $master]} {
      lappend direct $iterm
      continue
    }
    set out [[$load findITerm Y] getNet]
    lassign [$load getLocation] x y
    lappend removed [$load getName]
    free_sites $load
    odb::dbInst_destroy $load
    set gate [add_cell [dict get $gate_master $master] eco_acl_drop_gate${bit}_[llength $removed] $x $y]
    [$gate findITerm A] connect $length_n
    [$gate findITerm B] connect $drop
    [$gate findITerm Y] connect $out
    touch $out
  }
  if {[llength $direct]} {
    lassign [$flop getLocation] x y
    set gate [add_cell OR2x2_ASAP7_75t_L eco_acl_drop_gate$bit $x $y]
    set gated [add_net eco_acl_drop_length_n$bit]
    [$gate findITerm A] connect $length_n
    [$gate findITerm B] connect $drop
    [$gate findITerm Y] connect $gated
    foreach iterm $direct {
      $iterm disconnect
      $iterm connect $gated
      incr moved_loads
    }
  }
}
puts "eco: [llength $removed] buffers replaced by gates, $moved_loads loads moved behind new gates"

# Hold on the new paths
# The input has no minimum delay, so like the length bits it needs delay
# ahead of the pin register at the fast corner. The other new flops and the
# spliced scan paths take buffers too where their hold is short of the margin.
read_parasitics
set hold_margin $::env(ECO_HOLD_MARGIN)
proc hold_slack {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
}

set hold_buffers 0
set endpoints {}
foreach flop $flops {
  lappend endpoints [$flop findITerm D] [$flop findITerm SI]
}
foreach successor $successors {
  lappend endpoints [$successor findITerm SI]
}
foreach iterm $endpoints {
  for {set k 0} {$k < 8 && [hold_slack $iterm] < $hold_margin} {incr k} {
    lassign [[$iterm getInst] getLocation] x y
    set buffer [add_cell BUFx2_ASAP7_75t_L eco_acl_drop_hold$hold_buffers $x $y]
    set delayed [add_net eco_acl_drop_delayed$hold_buffers]
    set net [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $iterm connect $delayed
    touch $net
    incr hold_buffers
    read_parasitics
  }
}
set worst_hold [tcl::mathfunc::min {*}[lmap iterm $endpoints {hold_slack $iterm}]]
puts [format "eco: %d hold buffers, worst hold of the new paths %.1f ps" $hold_buffers $worst_hold]

# Legal places for the new cells
# Every other cell is locked while they are legalized, so only they move.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
puts [format "eco: %d cells added, %d removed, %d fill cells removed, placed at most %.2f um from their targets" \
  [llength $added] [llength $removed] $fill_removed [expr {double($farthest) / $micron}]]
puts "eco removed: $removed"
read_parasitics
puts [format "eco placed: worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Routing of the changed nets
# Every net of a new cell is new and has no wires. The nets that lost or
# gained a pin lose their wires, and so do the nets named in eco_unroute.txt,
# whose pins an earlier attempt found without access point (DRT-1231).
set unroute $results/eco_unroute.txt
if {[file exists $unroute]} {
  set stream [open $unroute]
  foreach line [split [read $stream] \n] {
    if {$line eq ""} {
      continue
    }
    set slash [string last / $line]
    set inst [$block findInst [string range $line 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance in $line"
    }
    touch [[$inst findITerm [string range $line [expr {$slash + 1}] end]] getNet]
  }
  close $stream
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend route_args -db_process_node $::env(dbProcessNode)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written ahead of extraction, which drops the router's
# patch wires.
orfs_write_db $results/6_1_fill.odb

# Timing on extracted parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/eco_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/eco_routed.spef
}
puts [format "eco routed: worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_tns
