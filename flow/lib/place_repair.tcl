# Output ports driven from afar
# Run T13 drove eight south-edge outputs (scan_out, ring_out_data[2]) from
# buffers 80 to 270 um away, and the top's timing model, which gives a port's
# load only the driver's own delay, read those outputs up to 24 ps early at SS
# against the routed top. With CBD_PORT_BUFFER set, each output port whose
# driving cell lies more than CBD_PORT_BUFFER_DISTANCE um from its pin gets a
# buffer beside the pin, so that the long wire is inside the block's timing.
if {[info exists ::env(CBD_PORT_BUFFER)]} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set limit [expr {$::env(CBD_PORT_BUFFER_DISTANCE) * $micron}]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $::env(CBD_PORT_BUFFER)]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$driver getAvgXY] found driver_x driver_y
    if {!$found || abs($driver_x - $pin_x) + abs($driver_y - $pin_y) <= $limit} {
      continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    $buffer setLocation \
      [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}] \
      [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setPlacementStatus PLACED
    # The port keeps its net, whose name the netlist gives the port, and the
    # cells move to a new one. Run T14 moved the port instead: the netlist
    # writer then named the old net after the port as well, and wrote the
    # buffer as a loop from the port to itself.
    set inner [odb::dbNet_create $block port_net_$name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    puts [format "place_repair: %s driven from %.1f um away, buffer %s at its pin" [$bterm getName] \
      [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($micron)}] [$buffer getName]]
    incr added
  }
  puts "place_repair: $added output ports buffered at their pins"
}

# Setup repair on the legal placement, then legalize again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement

# Supply pins of the cells added since the grid was built
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
