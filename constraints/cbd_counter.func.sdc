# cbd_counter, functional mode (ps, fF)

# Core clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test straps
# Functional operation keeps scan shift and the macro hold-off switched off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Every port has a register at the pin here and one at the far end, a top register on the spine or, on the sweep link,
# the rank partition's. Each partition keeps a quarter of the period (236 ps) and the top's wiring the middle half,
# so 707 ps lie outside every port.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Descriptor in, from the spine
set descriptor [get_ports {in_valid in_dest[*] in_length[*]}]
set_input_delay {*}$core -max 707 $descriptor
set_input_delay {*}$core -min 0 $descriptor

# The class byte is read only by the ACL-drop revision. It keeps the descriptor's budget so that the flop added there
# is timed from the base sign-off on.
set_input_delay {*}$core -max 707 [get_ports {in_class[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_class[*]}]

# Working configuration and window end, from the spine
set control [get_ports {rst cfg_prefix_len[*] cfg_seed[*] cfg_valid win_end}]
set_input_delay {*}$core -max 707 $control
set_input_delay {*}$core -min 0 $control

# Sweep link, toward the rank partition
set sweep_out [get_ports {sweep_valid sweep_data[*] sweep_last}]
set_output_delay {*}$core -max 707 $sweep_out
set_output_delay {*}$core -min 0 $sweep_out
set_input_delay {*}$core -max 707 [get_ports sweep_ready]
set_input_delay {*}$core -min 0 [get_ports sweep_ready]

# Status, to the window timer
set_output_delay {*}$core -max 707 [get_ports status_busy]
set_output_delay {*}$core -min 0 [get_ports status_busy]

# Scan, straight from and to the top's pins
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 707 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 707 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
