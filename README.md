# Poitiers-CBD

Poitiers-CBD is the carpet-bombing subnet detector of one 400GbE port of a
6.4 Tb/s scrubbing ASIC, built in ASAP7 for 1.06 GHz. It takes one 128-bit
packet descriptor per cycle, counts bytes and distinct destination hosts per
destination prefix at four prefix lengths, ranks the prefixes that look
attacked at the end of every window, installs them in a policer, and tags
every descriptor with its policer slot five cycles after it entered. The top
level `cbd_top` holds four placements of the counter partition `cbd_counter`
(eight 128x64 two-port register files each) and one rank partition
`cbd_rank` (four 256x32 SRAMs).

![cbd_top placed, run P48s](runs/cbd_top_placed.png)

The design is **not signed off**. Every level is synthesized and placed at
943 ps with scan flops, clock gates and its power grid; clock trees, routing,
GDS and the full sign-off runs have not been done yet.

## Targets and measured results

Figures come from the run named beside them (see `runs/runs.rst`). Slack is
at SS with ideal clocks and placement parasitics, so it is an estimate, as is
every figure that rests on the macros' typical-only views.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 943 ps, 30 ps uncertainty, 5% OCV | WNS +4.0 ps counter, +14.4 ps rank (P48, 3eed1f4), +83.6 ps top (P48s, b34fd25), TNS 0 | P48, P48s |
| Scan shift | 100 MHz | WNS over +2 ns at every level | P48, 3eed1f4 |
| Ring clock | 125 MHz, 3.6 ns port budgets | worst ring path +3,846 ps at the top | P48, 3eed1f4 |
| Hold at SS and FF | 8 ps uncertainty | not measured (no clock tree) | |
| Throughput | one descriptor per cycle | 1.000 | bench workload, b06cbdc |
| Descriptor latency | at most 5 cycles, fixed | 5 for every descriptor | bench, b06cbdc |
| Window close | 1,100 + LIST_DEPTH cycles | 1,092 against 1,148 at LIST_DEPTH 48 | bench worst_case, b06cbdc |
| Placed instances | about 110,000 | 85,038 standard cells at LIST_DEPTH 48 (10,689 taps apart); planned size corrected | P48, 3eed1f4 |
| Starting utilization | 52% counter, 54% rank | 52.3%, 53.9% | P48, 3eed1f4 |
| Top outline | about 2:1, long in x | 355.05 x 177.93 um | P48, 3eed1f4 |
| Channels between partitions | plain, at most 12 um | 12 um within each row, 20 um spine between the rows | P48s, b34fd25 |
| Layers | partitions M1 to M6, top M7, M8/M9 power | as set in the flow; the partitions checked by the floorplan check | P48, 3eed1f4 |
| SLVT share | at most 25% per level | 0.0% at every level | P48, 3eed1f4 |
| Static IR drop | 3% (1% per partition, 2% top) | not measured | |
| Sign-off | SIGNOFF PASS at every level | early runs PARTIAL with 5 checks passed per level; no full run yet | P48, 3eed1f4 |

## What is closed and what is open

Closed: the specification, interface and review documents; the RTL of all
three levels at full size; the reference model and the twelve-run testbench,
which passes on the RTL; constraints for the func and shift modes; the flow
through placement for every level, with the floorplan, pin placement, power
grid and scan chains written as scripts.

Open: clock tree synthesis, routing, GDS and hand-off views; hold; IR drop;
DRC and LVS; the full sign-off runs; coverage and gate-level runs in CI; the
top floorplan, whose counter rows stand about 95 um apart because the
partitions came out smaller than planned; mutant survivors that still need
better tests (counter: the macro hold-off in scan shift and the first-window
settings delay; top: two in the ring configuration pull, the first-window
clear flag, a rank lane's buffer reset and the counter sweep's skid valid),
although every level clears the mutant bars.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | Verilog of the three levels and the wrappers for memories, clock gates and synchronizers |
| `tb/` | Top-level testbench and the behavioural models of the two macros |
| `model/` | Reference model that the testbench checks against |
| `constraints/` | SDC per level and mode (`func`, `shift`) and a flow variant |
| `flow/` | Tcl flow library and the per-level setup, floorplan and hook scripts |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `designs/` | Design descriptions read by the sign-off tool |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Runs table, run records and layout pictures |
| `tests/` | The CI script and the inputs that the project writes (`tests/cases/`) |

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout and the `signoff`
command, which is the project's sign-off: only its `SIGNOFF PASS` counts as
signed off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the lock,
design, bench and mutant checks of every level, the counter partition through
global placement with its placement gate, the synthesis of the rank and the
top, the early sign-off run of every level, and the floorplan and scan check,
which must also fail on the bad input in `tests/cases/`. On a clean checkout
it took 15 minutes and ended `12 passed, 0 failed` at commit 35958fa.

Each level is built stage by stage under `build/<level>/`:

    make place-cbd_counter timing-cbd_counter image-cbd_counter check-cbd_counter
    make abstract-cbd_counter abstract-cbd_rank
    make cbd_top

`make signoff` and the route, GDS and hand-off targets do not exist yet.
