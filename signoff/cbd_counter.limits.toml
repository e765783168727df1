# Counter partition, placed four times in cbd_top
kind = "block"
kit = "asap7"
cells = 40000

# Static IR drop and power at the slow corner (0.63 V, 100 C), where the
# requirements set every target
[power]
corner = "SS"

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 2.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 108.00 x 42.39 um, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 4579
