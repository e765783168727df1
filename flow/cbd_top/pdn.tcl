# Top power grid, from the bump sites down to the partitions and the rails

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump sites
# The sites form a grid of BUMP_PITCH centred on the die, with every 16 um pad
# inside it and an even number of columns, VDD and VSS alternating from the
# west. Each column gets an M9 strap of its net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set bump_pitch $::env(BUMP_PITCH)
set pad 16.0
set columns [expr {int(($width - $pad) / $bump_pitch) + 1}]
set columns [expr {$columns - $columns % 2}]
set rows [expr {int(($height - $pad) / $bump_pitch) + 1}]
set first_column [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set first_row [expr {($height - ($rows - 1) * $bump_pitch) / 2}]
for {set i 0} {$i < $columns} {incr i} {
  set net [expr {$i % 2 ? "VSS" : "VDD"}]
  for {set j 0} {$j < $rows} {incr j} {
    puts [format "Bump site %s x %.2f y %.2f" $net \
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
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
set strap 1.6
add_pdn_stripe -grid core -layer M9 -width $strap -spacing [expr {$bump_pitch - $strap}] \
  -pitch [expr {2 * $bump_pitch}] -offset [expr {$first_column - $strap / 2}]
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
