# Flow constraints of the counter with one port name that matches nothing
source constraints/cbd_counter.flow.sdc
set_false_path -from [get_ports sweep_rdy]
