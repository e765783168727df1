# Netlist and placement-estimated SPEF of one placed level, for flat timing before routing
source [file join [file dirname [info script]] libraries.tcl]
suppress_msg 1212
foreach library [flat_libraries slow] {
  read_liberty $library
}
read_db $::env(FLAT_DB)
write_verilog -remove_cells {TAPCELL*} $::env(FLAT_NETLIST)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
