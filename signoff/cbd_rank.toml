# Rank partition
include = "signoff/cbd_rank.limits.toml"
design = "designs/cbd_rank.json"

[files]
synth = "build/cbd_rank/synth.v"
odb = "build/cbd_rank/final.odb"
gds = "build/cbd_rank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cbd_rank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbd_rank.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Port budgets
# Every port but cmd_ready is registered at the pin on both sides of the boundary, and the sweep links run straight from the counter
# partitions. Each partition keeps a quarter of the period and the top's wiring the middle half, so three quarters
# of the period lie outside every port: 0.707 ns in functional mode, 7.5 ns in shift.
# cmd_ready alone is not registered at the pin, since it selects the command register's hold. The top drives it from
# registers through one AND gate and reaches the pin 0.306 ns after the mean clock arrival at SS (flat timing of runs
# T9 and K6), so the top's side gets 0.600 ns and the select the rest.
[[timing.port]]
name = ["cmd_ready"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.707]
output_ns = [0.0, 0.707]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"
