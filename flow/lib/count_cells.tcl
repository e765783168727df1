# Cell count of one database, physical-only cells apart
read_db $::env(ODB)
set block [ord::get_db_block]
set out [expr {[info exists ::env(COUNT_REPORT)] ? [open $::env(COUNT_REPORT) w] : "stdout"}]

proc category {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  switch -glob -- $name {
    TAPCELL* { return tap }
    DECAP* { return decap }
    FILLER* { return filler }
    SDF* - DFF* { return register }
    ICG* { return clock_gate }
    BUF* - INV* - HB* { return buffer }
    TIE* { return tie }
  }
  return logic
}

# Tally
foreach key {macro tap decap filler register clock_gate buffer tie logic} {
  set count($key) 0
  set area($key) 0.0
}
foreach key {L SL R} {
  set flavor($key) 0
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set key [category $master]
  incr count($key)
  set area($key) [expr {$area($key) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$key ni {macro tap decap filler} && [regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
    incr flavor($vt)
  }
}

# Report
set standard 0
set standard_area 0.0
foreach key {register clock_gate buffer tie logic} {
  incr standard $count($key)
  set standard_area [expr {$standard_area + $area($key)}]
}
puts $out [format "%-22s %8s %12s" category cells area_um2]
foreach key {logic buffer register clock_gate tie} {
  puts $out [format "%-22s %8d %12.1f" $key $count($key) $area($key)]
}
puts $out [format "%-22s %8d %12.1f" standard_cells $standard $standard_area]
foreach key {tap filler decap macro} {
  puts $out [format "%-22s %8d %12.1f" $key $count($key) $area($key)]
}
puts $out [format "%-22s %7.1f%%" slvt_share [expr {100.0 * $flavor(SL) / max($standard, 1)}]]
puts $out [format "%-22s %7.1f%%" rvt_share [expr {100.0 * $flavor(R) / max($standard, 1)}]]

# Core size for a target utilization, with either side kept
# Utilization is standard cell area over the core less its macros.
if {[info exists ::env(TARGET_UTILIZATION)]} {
  set core [$block getCoreArea]
  set width [expr {double([$core dx]) / $dbu}]
  set height [expr {double([$core dy]) / $dbu}]
  set needed [expr {$standard_area * 100.0 / $::env(TARGET_UTILIZATION) + $area(macro)}]
  puts $out [format "%-22s %7.1f%%" utilization [expr {100.0 * $standard_area / ($width * $height - $area(macro))}]]
  puts $out [format "%-22s %7.2f um at %.2f um wide" core_height [expr {$needed / $width}] $width]
  puts $out [format "%-22s %7.2f um at %.2f um high" core_width [expr {$needed / $height}] $height]
}
if {$out ne "stdout"} {
  close $out
}
