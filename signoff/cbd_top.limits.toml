# Top level: through path, match table, window timer and register ring
kind = "block"
kit = "asap7"
cells = 20000

# Static IR drop and power at the slow corner (0.63 V, 100 C), where the
# requirements set every target
[power]
corner = "SS"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Descriptor in, west edge
[[timing.port]]
name = ["desc_in_*"]
modes = ["func"]
input_ns = [0.0, 0.380]

# Descriptor out, east edge
[[timing.port]]
name = ["desc_out_*"]
modes = ["func"]
output_ns = [0.0, 0.380]

# Policer commands, east edge
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Register ring, south edge
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# Other core ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# One descriptor every cycle in the sustained workload
[[goal]]
figure = "bench_desc_per_cycle"
min = 1.0

# Descriptor latency, west pin to east pin, at most five cycles and fixed
[[goal]]
figure = "bench_max_desc_latency_cycles"
max = 5

[[goal]]
figure = "desc_latency_spread_cycles"
value = "bench_max_desc_latency_cycles - bench_min_desc_latency_cycles"
max = 0

# Sweep, ranking and command output within 1,100 cycles of window end plus one per list entry
[[goal]]
figure = "window_close_less_list_cycles"
value = "bench_max_window_close_cycles - bench_list_depth"
max = 1100

# Outline at RTL freeze: 355.05 x 177.93 um, about 2:1, the partitions' outlines with 12 um channels
[[goal]]
figure = "die_area_um2"
max = 63175
