# Top power grid, from the bump sites down to the partitions and the rails

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump sites
# A checkerboard of BUMP_PITCH centred on the die, with every 16 um pad inside
# it and VDD in the south-west corner. pdn_check.tcl prints the sites once the
# grid is built, with the M9 wires under each pad.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set bump_pitch $::env(BUMP_PITCH)
set ::bump_pad 16.0
set columns [expr {int(($width - $::bump_pad) / $bump_pitch) + 1}]
set rows [expr {int(($height - $::bump_pad) / $bump_pitch) + 1}]
set first_column [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set first_row [expr {($height - ($rows - 1) * $bump_pitch) / 2}]
set ::bump_sites {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    lappend ::bump_sites [list [expr {($i + $j) % 2 ? "VSS" : "VDD"}] \
      [expr {$first_column + $i * $bump_pitch}] [expr {$first_row + $j * $bump_pitch}]]
  }
}

# Standard cell grid
# The M9 straps are the block's supply pins. M7 straps cross the partitions,
# whose supply pins are M6 straps running parallel to M8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# M8 and M9 mesh
# Both layers carry only supply, VDD and VSS straps alternating. The deck wants
# 1 um between long edges and allows at most 2 um of width, so the mesh is as
# dense as that lets it be. M8 repeats with the M6 rails, and its VDD straps
# (centred 2.0 um above a multiple of 5.4 um) lie over the partitions' VDD pins,
# so that the M7 run between the via stacks is short. M9 has eight pairs of
# straps a bump pitch, so that every pad has two whole straps of each net under
# it. pdngen centres the first strap at the offset.
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set m8_pitch 5.4
set m8_width 1.7
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [expr {fmod(2.0 - $core_y + $m8_pitch, $m8_pitch)}] -starts_with POWER
set m9_pitch [expr {$bump_pitch / 8}]
set m9_width 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset [expr {fmod($first_column + $m9_pitch / 4 - $core_x, $m9_pitch)}] -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default V6 and V8 arrays break the deck's cut spacing, so both
# connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions
# Their M6 supply pins reach the M7 straps of the core grid that pass over them.
# With a 1 um halo, pdngen ran some M6 straps of the channels a few nm into a
# partition to meet an M7 strap on its edge, so the halo is 2 um.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {cbd_counter cbd_rank} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
