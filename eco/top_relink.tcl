# Top's routed database on the ECO counter's abstract

foreach lef $::env(RELINK_LEFS) {
  read_lef $lef
}
read_def $::env(RELINK_DEF)

set block [ord::get_db_block]
puts "relink: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cbd_counter"} {
    puts "relink: [$inst getName] on [[$inst getMaster] getName]"
  }
}
write_db $::env(RELINK_ODB)
