# cbd_rank, scan shift mode (ps, fF)

# Core clock, from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test straps
# Shift holds scan_en high, and test_mode high keeps the SRAMs disabled so that shifting writes no word.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The baseline SRAMs come with a typical view only, so their delays take 10% each way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# As in functional mode, the partition keeps a quarter of the period (2.5 ns) and 7.5 ns lie outside every port.
# That covers the scan ports too, which reach the top's pins with 4 ns outside the top.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Sweep links, from the four counter placements
set sweep_in [get_ports {sweep?_valid sweep?_data[*] sweep?_last}]
set_input_delay {*}$core -max 7500 $sweep_in
set_input_delay {*}$core -min 0 $sweep_in
set_output_delay {*}$core -max 7500 [get_ports {sweep?_ready}]
set_output_delay {*}$core -min 0 [get_ports {sweep?_ready}]

# Ranking configuration, from the spine
set control [get_ports {rst cfg_excess_threshold[*] cfg_host_threshold[*] cfg_shift[*]}]
set_input_delay {*}$core -max 7500 $control
set_input_delay {*}$core -min 0 $control

# Policer commands, to the top's skid buffer
set_output_delay {*}$core -max 7500 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core -max 7500 [get_ports cmd_ready]
set_input_delay {*}$core -min 0 [get_ports cmd_ready]

# Status, to the window timer
set_output_delay {*}$core -max 7500 [get_ports status_busy]
set_output_delay {*}$core -min 0 [get_ports status_busy]

# Scan, straight from and to the top's pins
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 7500 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 7500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
