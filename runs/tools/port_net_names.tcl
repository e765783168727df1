# Net names of run T14's port buffers, set right on its routed database
# Run T14's placement hook (place_repair.tcl, since corrected) moved each
# buffered output port to the buffer's new net, so the cells' old net kept the
# port's name. The database is connected right, but the netlist writer named
# both nets after the port and wrote each buffer as a loop from the port to
# itself. This swaps the two names on every such port; wires and cells stay
# as they are. Usage: PORT_NAMES_ODB=6_1_fill.odb openroad -exit port_net_names.tcl
read_db $::env(PORT_NAMES_ODB)
set block [ord::get_db_block]
set swapped 0
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net getName] eq [$bterm getName]} {
    continue
  }
  set old [$block findNet [$bterm getName]]
  if {$old eq "NULL"} {
    continue
  }
  set inner [$port_net getName]
  $old rename ${inner}_swap
  $port_net rename [$bterm getName]
  $old rename $inner
  incr swapped
}
puts "port_net_names: $swapped port nets renamed"
if {!$swapped} {
  error "port_net_names: no port net to rename"
}
write_db $::env(PORT_NAMES_ODB)
