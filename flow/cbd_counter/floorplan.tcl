# Counter floorplan: macro pairs on the south edge, every pin on the north edge
source [file join [file dirname [info script]] .. lib floorplan.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]

# Macro pairs
# Each pair holds one bank of one array, buckets 0 to 127 west of its loop
# channel (mirrored, pins east) and 128 to 255 east of it (pins west).
# Neighbouring pairs stand back to back. The macros sit on an M4 track
# multiple so that every macro pin lies on a track.
set pairs {
  {u_bank0.u_byte_lower u_bank0.u_byte_upper}
  {u_bank0.u_host_lower u_bank0.u_host_upper}
  {u_bank1.u_host_lower u_bank1.u_host_upper}
  {u_bank1.u_byte_lower u_bank1.u_byte_upper}
}
set macro_width [microns [[[find_macro u_bank0.u_byte_lower] getMaster] getWidth]]
set channel [expr {($core_right - $core_left - 8 * $macro_width) / 4}]
set y [expr {ceil([microns [$core yMin]] / 0.048) * 0.048}]

set x $core_left
foreach pair $pairs {
  lassign $pair lower upper
  place_macro -macro_name [[find_macro $lower] getName] -location [list $x $y] -orientation MY
  set x [expr {$x + $macro_width + $channel}]
  place_macro -macro_name [[find_macro $upper] getName] -location [list $x $y] -orientation R0
  set x [expr {$x + $macro_width}]
}
puts [format "Loop channels %.2f um wide" $channel]

# Pins
# Descriptor inputs come from the west end of the spine and the sweep link
# leaves towards the rank partition in the east, with clock, reset,
# configuration and test in between.
set descriptor [ports_matching in_valid in_dest* in_length* in_class*]
set control [ports_matching cfg_* win_end rst core_clk scan_en test_mode scan_in* scan_out*]
set sweep [ports_matching sweep_* status_busy]
place_pin_groups north M5 [expr {$core_left + 1.0}] [expr {$core_right - 1.0}] \
  [list $descriptor $control $sweep]
