# Top level
include = "signoff/cbd_top.limits.toml"
design = "designs/cbd_top.json"

[files]
synth = "build/cbd_top/synth.v"
odb = "build/cbd_top/final.odb"
gds = "build/cbd_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cbd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbd_top.shift.sdc"]

# Supply bumps
# The bump sites are those that flow/cbd_top/pdn.tcl prints for the 355.05 x 177.93 um outline, 16 um pads on a
# 50 um grid with VDD and VSS columns alternating. Each pad lands on the M9 strap of its column, fed at three
# points along the strap under the pad.
[power]
sources.VDD = [
    ["M9", 52.53, 7.97], ["M9", 52.53, 13.97], ["M9", 52.53, 19.97], ["M9", 52.53, 57.97],
    ["M9", 52.53, 63.97], ["M9", 52.53, 69.97], ["M9", 52.53, 107.97], ["M9", 52.53, 113.97],
    ["M9", 52.53, 119.97], ["M9", 52.53, 157.97], ["M9", 52.53, 163.97], ["M9", 52.53, 169.97],
    ["M9", 152.53, 7.97], ["M9", 152.53, 13.97], ["M9", 152.53, 19.97], ["M9", 152.53, 57.97],
    ["M9", 152.53, 63.97], ["M9", 152.53, 69.97], ["M9", 152.53, 107.97], ["M9", 152.53, 113.97],
    ["M9", 152.53, 119.97], ["M9", 152.53, 157.97], ["M9", 152.53, 163.97], ["M9", 152.53, 169.97],
    ["M9", 252.53, 7.97], ["M9", 252.53, 13.97], ["M9", 252.53, 19.97], ["M9", 252.53, 57.97],
    ["M9", 252.53, 63.97], ["M9", 252.53, 69.97], ["M9", 252.53, 107.97], ["M9", 252.53, 113.97],
    ["M9", 252.53, 119.97], ["M9", 252.53, 157.97], ["M9", 252.53, 163.97], ["M9", 252.53, 169.97],
]
sources.VSS = [
    ["M9", 102.53, 7.97], ["M9", 102.53, 13.97], ["M9", 102.53, 19.97], ["M9", 102.53, 57.97],
    ["M9", 102.53, 63.97], ["M9", 102.53, 69.97], ["M9", 102.53, 107.97], ["M9", 102.53, 113.97],
    ["M9", 102.53, 119.97], ["M9", 102.53, 157.97], ["M9", 102.53, 163.97], ["M9", 102.53, 169.97],
    ["M9", 202.53, 7.97], ["M9", 202.53, 13.97], ["M9", 202.53, 19.97], ["M9", 202.53, 57.97],
    ["M9", 202.53, 63.97], ["M9", 202.53, 69.97], ["M9", 202.53, 107.97], ["M9", 202.53, 113.97],
    ["M9", 202.53, 119.97], ["M9", 202.53, 157.97], ["M9", 202.53, 163.97], ["M9", 202.53, 169.97],
    ["M9", 302.52, 7.97], ["M9", 302.52, 13.97], ["M9", 302.52, 19.97], ["M9", 302.52, 57.97],
    ["M9", 302.52, 63.97], ["M9", 302.52, 69.97], ["M9", 302.52, 107.97], ["M9", 302.52, 113.97],
    ["M9", 302.52, 119.97], ["M9", 302.52, 157.97], ["M9", 302.52, 163.97], ["M9", 302.52, 169.97],
]

# Hardened partitions
[[macro]]
name = "cbd_counter"
lef = "build/cbd_counter/final.lef"
gds = "build/cbd_counter/final.gds"
lib = { slow = "build/cbd_counter/final_SS.lib", typical = "build/cbd_counter/final_TT.lib", fast = "build/cbd_counter/final_FF.lib" }

[[macro]]
name = "cbd_rank"
lef = "build/cbd_rank/final.lef"
gds = "build/cbd_rank/final.gds"
lib = { slow = "build/cbd_rank/final_SS.lib", typical = "build/cbd_rank/final_TT.lib", fast = "build/cbd_rank/final_FF.lib" }

# Memories inside the partitions
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, taken by the two-flop synchronizer in u_reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset pin, taken by the two-flop synchronizer in u_ring_reset"

# Ring to core
[[crossing]]
scheme = "synchroniser"
from = ["*transfer_acknowledge", "*config*changed", "*ring_down", "*status_request"]
to = ["u_config.u_sync_*", "u_timer.u_sync_*"]
reason = "handshake and state bits of the ring domain, each through its own cbd_sync"

[[crossing]]
scheme = "qualified"
from = ["*snapshot_*"]
to = ["u_config.pending_*"]
reason = "the ring holds its snapshot while its acknowledge is high, and the core loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["*status_select", "*status_clear"]
to = ["u_timer.select_held", "u_timer.clear_held"]
reason = "the register choice is held beside the status request, and the core loads it on the synchronized request"

# Core to ring
[[crossing]]
scheme = "synchroniser"
from = ["*transfer_request", "*core_down", "*status_acknowledge"]
to = ["u_ring_config.u_sync_*", "u_ring_status.u_sync_*"]
reason = "handshake and state bits of the core domain, each through its own cbd_sync"

[[crossing]]
scheme = "qualified"
from = ["*status_value"]
to = ["u_ring_status.result"]
reason = "the core holds the status value while its acknowledge is high, and the ring loads it on the synchronized acknowledge"
