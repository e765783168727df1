# Cell counts, areas and instance boxes of one database, one figure a line
read_db $::env(FLAT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_area {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

foreach key {cells taps physical macros slvt} {
  set count($key) 0
  set area($key) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set key macros
    set box [$inst getBBox]
    puts [format "instance %s %s %.3f %.3f %.3f %.3f" [$inst getName] $name \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  } elseif {[string match TAPCELL* $name]} {
    set key taps
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    set key physical
  } else {
    set key cells
    if {[string match *_SL $name]} {
      incr count(slvt)
      set area(slvt) [expr {$area(slvt) + $size}]
    }
  }
  incr count($key)
  set area($key) [expr {$area($key) + $size}]
}

foreach key {cells taps physical macros slvt} {
  puts "count $key $count($key)"
  puts [format "area %s %.3f" $key $area($key)]
}
puts [format "area core %.3f" [box_area [$block getCoreArea]]]
set die [$block getDieArea]
puts [format "die %.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
