# Repair at global route with the same buffer limit as after the tree
if {[info exists ::env(CBD_MAX_BUFFER_PERCENT)] && [info commands repair_timing_stock_helper] eq ""} {
  rename repair_timing_helper repair_timing_stock_helper
  proc repair_timing_helper {args} {
    repair_timing_stock_helper -max_buffer_percent $::env(CBD_MAX_BUFFER_PERCENT) {*}$args
  }
}
