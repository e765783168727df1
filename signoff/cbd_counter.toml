# Counter partition
include = "signoff/cbd_counter.limits.toml"
design = "designs/cbd_counter.json"

[files]
synth = "build/cbd_counter/synth.v"
odb = "build/cbd_counter/final.odb"
gds = "build/cbd_counter/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cbd_counter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbd_counter.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Counter alone at its own ports
# The top cannot raise cfg_valid in the cycle that the working copy changes, nor hold
# back a sweep beat at will, so this bench drives both, with random back-pressure on
# the sweep link and scan shifts in mid-traffic.
[[extra_bench]]
top = "cbd_counter_tb"
files = ["tb/models/fakeregfile_128x64.v", "model/cbd_model_pkg.sv", "tb/cbd_counter_tb.sv"]
plusargs = ["+test=counter +seed=1", "+test=counter +seed=2", "+test=counter +seed=3"]

# Port budgets
# Every port is registered at the pin on both sides of the boundary, and the sweep link runs straight to the rank
# partition. Each partition keeps a quarter of the period and the top's wiring the middle half, so three quarters
# of the period lie outside every port: 0.707 ns in functional mode, 7.5 ns in shift.

# The class byte keeps the descriptor's budget although only the ACL-drop revision reads it
[[timing.port]]
name = ["in_class*"]
modes = ["func"]
input_ns = [0.0, 0.707]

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

[[allow]]
what = "unread_input"
names = ["in_class"]
reason = "only the ACL-drop revision reads the class byte, which already reaches the pins in the base revision"
