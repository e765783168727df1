# Rank floorplan: one macro per lane on the north edge, every pin on the south edge
source [file join [file dirname [info script]] .. lib floorplan.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]

# Lane macros
# Each lane owns a quarter of the width, with its macro at the east end and
# the pins facing west into the lane's logic. The macros sit on an M4 track
# multiple so that every macro pin lies on a track.
set lanes [find_macros u_lane.u_baseline]
if {[llength $lanes] != 4} {
  error "Expected four lane macros, found [llength $lanes]"
}
set quarter [expr {($core_right - $core_left) / 4}]
for {set k 0} {$k < 4} {incr k} {
  set macro [lindex $lanes $k]
  set master [$macro getMaster]
  set x [expr {$core_left + ($k + 1) * $quarter - [microns [$master getWidth]]}]
  set y [expr {floor(([microns [$core yMax]] - [microns [$master getHeight]]) / 0.048) * 0.048}]
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation R0
}

# Pins
# The four sweep links arrive along the spine below their lanes, and the
# commands leave towards the east end of the top.
set groups {}
lappend groups [ports_matching sweep0_*] [ports_matching sweep1_*]
lappend groups [ports_matching cfg_* core_clk rst status_busy scan_en test_mode scan_in* scan_out*]
lappend groups [ports_matching sweep2_*] [ports_matching sweep3_*] [ports_matching cmd_*]
place_pin_groups south M5 [expr {$core_left + 1.0}] [expr {$core_right - 1.0}] $groups
