# cbd_rank, functional mode for the flow (ps, fF)

# Core clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
# Every port but cmd_ready (below) has a register at the pin here and one at the far end, a counter partition's on the sweep links and a top
# register for the rest. Each partition keeps a quarter of the period (236 ps) and the top's wiring the middle half,
# so 707 ps lie outside every port.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Sweep links, from the four counter placements
set sweep_in [get_ports {sweep?_valid sweep?_data[*] sweep?_last}]
set_input_delay {*}$core -max 707 $sweep_in
set_input_delay {*}$core -min 0 $sweep_in
set_output_delay {*}$core -max 707 [get_ports {sweep?_ready}]
set_output_delay {*}$core -min 0 [get_ports {sweep?_ready}]

# Ranking configuration, from the spine
set control [get_ports {rst cfg_excess_threshold[*] cfg_host_threshold[*] cfg_shift[*]}]
set_input_delay {*}$core -max 707 $control
set_input_delay {*}$core -min 0 $control

# Policer commands, to the top's skid buffer
set_output_delay {*}$core -max 707 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {cmd_valid cmd_data[*]}]
# cmd_ready is the one input that is not registered at the pin: it selects the
# command register's hold for all 65 bits. The top drives it from its skid
# register through one gate, which reaches this pin 306 ps after the mean clock
# arrival at the slow corner (flat timing of runs T9 and K6), so the top gets
# 600 ps and the select the rest.
set_input_delay {*}$core -max 600 [get_ports cmd_ready]
set_input_delay {*}$core -min 0 [get_ports cmd_ready]

# Status, to the window timer
set_output_delay {*}$core -max 707 [get_ports status_busy]
set_output_delay {*}$core -min 0 [get_ports status_busy]

# Scan, straight from and to the top's pins
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 707 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 707 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Test straps
# scan_en and test_mode are left free so that the flow repairs hold along the chains. They change only while the
# tester runs the clocks at 10 ns, so their paths get ten core cycles here. Sign-off holds them by case analysis.
set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}]
set_multicycle_path 9 -hold -from [get_ports {scan_en test_mode}]
