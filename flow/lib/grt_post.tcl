# After global routing and its repair
# Run K2 left setup and hold misses of a few ps on port paths that repair_timing
# gave up on, with room left for smaller fixes. Those get the repair by hand
# here, on global-route parasitics and with margins for the routed wires, so
# that detailed routing takes the changes with everything else.
source [file join $::env(FLOW_LIB) repair_paths.tcl]

set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(CBD_GRT_HOLD_MARGIN)
set buffer $::env(ECO_HOLD_BUFFER)

estimate_parasitics -global_routing
puts [format "grt_post before: worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Faster cells need no new placement or routes
global_route -start_incremental
set swapped [cbd_repair_setup $setup_margin]

# A BUFx2 with its wire adds about 45 ps at the slow corner.
# Only the new buffers move while they are legalized.
set inserted 0
for {set round 0} {$round < 6} {incr round} {
  set added [cbd_repair_hold $hold_margin $setup_margin 45 $buffer grt_hold]
  if {![llength $added]} {
    break
  }
  incr inserted [llength $added]
  cbd_place_new $added
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
check_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing

puts "grt_post: $swapped cells made faster, $inserted hold buffers"
puts [format "grt_post after: worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_tns
