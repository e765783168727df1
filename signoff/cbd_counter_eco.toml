# Counter partition, ACL-drop revision
include = "signoff/cbd_counter.limits.toml"
design = "designs/cbd_counter_eco.json"

[files]
synth = "build/cbd_counter_eco/synth.v"
odb = "build/cbd_counter_eco/final.odb"
gds = "build/cbd_counter_eco/final.gds"

# The ECO edits the routed base revision. Macros, pins and the clock tree stay as they are, and no cell of the base
# moves. The new flops are sinks of existing clock leaves, and the buffers that became operand gates are gone.
[frozen]
start = "build/cbd_counter/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "pin_drop$_DFF_P_", "u_front.c0_drop$_DFF_P_", "u_front.c1_drop$_DFF_P_", "u_front.c2_drop$_DFF_P_", "c3_drop$_DFF_P_",
  "place1500", "place1501", "place1502", "place1504", "place1506", "place1507", "place1508", "place1509",
  "place1510", "place1511", "place1512", "place1513", "place1514", "place1515", "place1516",
]
reason = "the five drop flops are new sinks of existing clock leaves, and the fifteen c3_length buffers (named as the base build names them) become the far bank's operand gates"

# The ECO may add or move at most 150 instances
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 150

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
plusargs = ["+test=counter +seed=1 +acl_drop", "+test=counter +seed=2 +acl_drop", "+test=counter +seed=3 +acl_drop"]

# Port budgets
# Every port is registered at the pin on both sides of the boundary, and the sweep link runs straight to the rank
# partition. Each partition keeps a quarter of the period and the top's wiring the middle half, so three quarters
# of the period lie outside every port: 0.707 ns in functional mode, 7.5 ns in shift.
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
names = ["in_class[0]", "in_class[1]", "in_class[2]", "in_class[3]", "in_class[4]", "in_class[5]", "in_class[6]"]
reason = "the ACL-drop revision reads only bit 7 of the class byte"
