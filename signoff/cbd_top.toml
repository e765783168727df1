# Top level
include = ["signoff/cbd_top.limits.toml", "signoff/cbd_top.bumps.toml"]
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

# Partition power at the top
# The static drop is judged at the specification's macro power, 2.5 mW for each
# register file and 1.5 mW for each SRAM, in place of the fake macros' Liberty
# power (8.3 mW a register file). Each partition adds its own logic as its run
# gives it at SS, the corner of the power check: counter run R13 2.41 mW beside
# its register files, rank run K14 3.71 mW beside its SRAMs.
[power]
macro_mw.cbd_counter = 22.41
macro_mw.cbd_rank = 9.71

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

# Small-range table at the command port
[[extra_bench]]
top = "cbd_small_range_tb"
files = ["tb/models/fakeregfile_128x64.v", "tb/models/fakeram7_256x32.v", "model/cbd_model_pkg.sv", "tb/cbd_small_range_tb.sv"]
inc = ["rtl"]
plusargs = ["+test=small_range"]

# A small-range entry under the next zero count's label passes the main bench.
# An extra bench does not count at a release, so its make rule runs it here.
[[fault]]
patch = "tests/faults/small_range_label.patch"
command = "make small-range-bench"
says = "BENCH FAIL"

# A bucket that saw no descriptor passes a host threshold of 1 when the entry of
# zero count 16 estimates 1 host; the main bench never ranks that case.
[[fault]]
patch = "tests/faults/small_range_empty.patch"
command = "make small-range-bench"
says = "BENCH FAIL"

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
