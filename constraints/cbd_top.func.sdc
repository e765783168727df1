# cbd_top, functional mode (ps, fF)

# Core clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test straps
# Functional operation keeps scan shift and the macro hold-off switched off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Descriptor in, west edge
set descriptor_in [get_ports {desc_in_valid desc_in_data[*]}]
set_input_delay {*}$core -max 380 $descriptor_in
set_input_delay {*}$core -min 0 $descriptor_in

# Descriptor out, east edge
set descriptor_out [get_ports {desc_out_valid desc_out_data[*] desc_out_hit desc_out_policer[*]}]
set_output_delay {*}$core -max 380 $descriptor_out
set_output_delay {*}$core -min 0 $descriptor_out

# Policer commands, east edge
set_output_delay {*}$core -max 470 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core -max 470 [get_ports cmd_ready]
set_input_delay {*}$core -min 0 [get_ports cmd_ready]

# Class byte to the counters
# The counters read in_class only in the ACL-drop revision, so their base views have no check on it. Setup is held
# to the counters' own budget for it (707 ps).
set_max_delay 707 -ignore_clock_latency -to [get_pins {u_counter*/in_class[*]}]

# Hold at the class pins is the counter views' requirement at their registered descriptor inputs: 90 ps after the
# partition's clock pin, the largest hold_rising of in_dest, in_length and in_valid in the fast view (run R7). A
# minimum delay with -ignore_clock_latency drops the partition's clock latency, and once the ECO counter's view added
# its own check there it asked 89.4 ps from the launching register's clock pin (run ET1). A data check is a
# zero-cycle check, whose hold compares the next launch with the reference edge, so its margin is one period more.
set class_hold [expr {943 + 90}]
foreach counter [get_cells u_counter*] {
  set counter_name [get_full_name $counter]
  foreach class_pin [get_pins "$counter_name/in_class\[*\]"] {
    set_data_check -hold $class_hold -clock core_clk -from [get_pins $counter_name/core_clk] -to $class_pin
  }
}

# Core scan chains 0 to 21, south edge
set core_scan_in [get_ports {scan_in[21:0]}]
set core_scan_out [get_ports {scan_out[21:0]}]
set_input_delay {*}$core -max 380 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 380 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Register ring, south edge
set_input_delay {*}$ring -max 3600 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 3600 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Ring scan chain 22, south edge
set_input_delay {*}$ring -max 380 [get_ports {scan_in[22]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$ring -max 380 [get_ports {scan_out[22]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[22]}]

# Test straps, both domains
set_input_delay {*}$core -max 380 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$ring -max 380 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$ring -min 0 -add_delay [get_ports {scan_en test_mode}]

# Resets
# rst_n and ring_rst_n are asynchronous and feed only the two-flop synchronizers of their own domain. Each is
# bounded by one period of that domain and has no hold check.
# The reset inputs also take a zero input delay on their own clock, so that the
# synchronizers' first stages count as constrained endpoints. The bounds
# below replace the clock relation.
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 8000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring to core crossings
# The ring holds its configuration snapshot while its acknowledge is high, and the core loads it only after that
# acknowledge has passed two core flops. Status requests and the ring's reset flag cross through synchronizers as
# well. One core period bounds every ring-to-core path, and hold is not checked between the clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring crossings
# The core holds the status value while its acknowledge is high, and the ring loads it only after that acknowledge
# has passed two ring flops. The transfer request and the core's reset flag cross through synchronizers as well.
# One ring period bounds every core-to-ring path, and hold is not checked between the clocks.
set_max_delay 8000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
