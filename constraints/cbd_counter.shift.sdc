# cbd_counter, scan shift mode (ps, fF)

# Core clock, from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test straps
# Shift holds scan_en high, and test_mode high keeps the register files disabled so that shifting writes no word.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files come with a typical view only, so their delays take 10% each way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# As in functional mode, the partition keeps a quarter of the period (2.5 ns) and 7.5 ns lie outside every port.
# That covers the scan ports too, which reach the top's pins with 4 ns outside the top.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Descriptor in, from the spine
set descriptor [get_ports {in_valid in_dest[*] in_length[*]}]
set_input_delay {*}$core -max 7500 $descriptor
set_input_delay {*}$core -min 0 $descriptor

# The class byte is read only by the ACL-drop revision. It keeps the descriptor's budget so that the flop added there
# is timed from the base sign-off on.
set_input_delay {*}$core -max 7500 [get_ports {in_class[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_class[*]}]

# Working configuration and window end, from the spine
set control [get_ports {rst cfg_prefix_len[*] cfg_seed[*] cfg_valid win_end}]
set_input_delay {*}$core -max 7500 $control
set_input_delay {*}$core -min 0 $control

# Sweep link, toward the rank partition
set sweep_out [get_ports {sweep_valid sweep_data[*] sweep_last}]
set_output_delay {*}$core -max 7500 $sweep_out
set_output_delay {*}$core -min 0 $sweep_out
set_input_delay {*}$core -max 7500 [get_ports sweep_ready]
set_input_delay {*}$core -min 0 [get_ports sweep_ready]

# Status, to the window timer
set_output_delay {*}$core -max 7500 [get_ports status_busy]
set_output_delay {*}$core -min 0 [get_ports status_busy]

# Scan, straight from and to the top's pins
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 7500 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 7500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
