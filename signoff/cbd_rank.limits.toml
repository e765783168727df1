# Sweep-and-rank partition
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
fakeram7_256x32 = 1.5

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

# Outline at RTL freeze: 112.86 x 113.13 um, 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 12768
