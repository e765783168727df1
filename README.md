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

![cbd_top routed, run T3](runs/cbd_top_routed.png)

The design is **not signed off**. Every level has been taken through clock
tree synthesis and routing to GDS with its hand-off views, and through the
full sign-off run (run R3, K2 and T3). The counter partition passes
(`SIGNOFF PASS`); the rank partition and the top are not, and every miss is
listed in `signoff/pending` with its figure. This is the first full pass, and
its misses are the work of the next.

## Targets and measured results

Figures come from the run named beside them (see `runs/runs.rst` and
`runs/routing.rst`). Timing is the sign-off command's, on extracted
parasitics at every corner. Every figure that rests on the macros'
typical-only views is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 943 ps, 30 ps uncertainty, 5% OCV | counter +5.1 ps; rank -4.5 ps at 37 endpoints (pending); top +20.8 ps | R3 a9e3edd, K2 c47f545, T3 1602d1b |
| Hold at FF (and SS, TT) | 8 ps uncertainty | counter +3.3 ps; rank -5.5 ps at 5 endpoints (pending); top -20.0 ps at SS and -9.4 ps at FF on scan-in pins (pending) | R3, K2, T3 |
| Scan shift | 100 MHz | setup above +2.2 ns at every partition; top +5,429 ps; every chain shifts in the gate-level run | R3, K2, T3 |
| Ring clock | 125 MHz, 3.6 ns port budgets | timed in the top's func mode; no ring path is among the misses | T3 |
| Port skew (R8) | port registers within 5% of the period (47 ps) | counter 16.5 ps; rank 47.6 ps (pending, one register); top 51.3 ps, 75 of 333 registers over (pending) | R3, K2, T3 |
| Throughput | one descriptor per cycle | 1.000 | bench workload, sign-off runs R3, K2 |
| Descriptor latency | at most 5 cycles, fixed | 5 for every descriptor | bench, R3, K2 |
| Window close | 1,100 + LIST_DEPTH cycles | 1,091 against 1,148 at LIST_DEPTH 48 (worst case) | bench worst_case, R3 |
| Placed instances | about 110,000 (plan); about 85,000 (specification, corrected at LIST_DEPTH 48) | 105,777 standard cells, taps and fill apart (4 x 8,546 + 48,868 + 22,725); the own targets check fails it against the specification's 85,000 within 10% | R3, K2, T3 |
| Starting utilization | 52% counter, 54% rank | 52.3%, 53.9%; routed, 80.8% and 65.2% with the macros | P48, R3, K2 |
| Top outline | about 2:1, long in x | 355.05 x 177.93 um | T3 |
| Channels between partitions | plain, at most 12 um | 12 um within each row; north counters on the die edge | T3 |
| Layers | partitions M1 to M6, top M7, M8/M9 power | as routed; the sign-off routing check holds the top's signals to M7 | R3, K2, T3 |
| SLVT share | at most 25% per level | 1.3% counter, 1.1% rank, 1.0% top, of cells | targets, T3 |
| Static IR drop | 3% in all (1% per partition, 2% top) | counter 0.73%, rank 0.31%, top 29.1% VDD and 17.3% VSS (pending) | R3, K2, T3 |
| DRC, routing, LVS | no violation beyond a stock block's | 0 router violations at every level; DRC and LVS pass in the counter and the rank; at the top, 28,162 markers of M5.AUX.3 and 353 of M4.W.3 in the top's own wiring, and DRC and LVS both find the rank's cell not drawn as in its library (pending) | R3, K2, T3 |
| Coverage | 90% of lines and branches | 100% and 100% in the counter and the rank; the top's coverage check passes | R3, K2, T3 |
| Mutants | 26 of 30 and 14 of 20 | counter 29/30 and 19/20, rank 30/30 and 20/20, top 29/30 and 16/20 | R3, K2, and a mutants-only run at c81e559 |
| Own checks | scan shift, four-state reset, flat timing, targets | scan shift and reset pass at every level; flat timing fails on hold (-20.3 ps at SS, -14.2 ps at FF, boundary paths -12.6 ps and -14.2 ps); targets fail on the cell count only; every bad-input rule fails as it must | R3, K2, T3 |
| Sign-off | SIGNOFF PASS at every level | counter PASS; rank FAIL on the four items now pending (run ahead of the list); top FAIL on slack, clocks, IR, DRC, LVS and levels, all pending | R3, K2, T3 |

## What is closed and what is open

Closed: the specification, interface and review documents; the RTL of all
three levels at full size; the reference model and the twelve-run testbench;
constraints for the func and shift modes; the flow from RTL to GDS for every
level with scan, clock trees, routing, fill and hand-off views, driven by
make; the full sign-off run of every level; the project's own gate-level,
flat timing and target checks, each seen to fail on a bad input.

Open, each with its figure in `signoff/pending` or in `runs/routing.rst`:
the rank's setup and hold misses on `cmd_ready` paths (4.5 ps and 5.5 ps) and
one link register 0.45 ps outside the port skew window, which need a
post-route ECO stage that this pass does not have yet; at the top, hold on scan-in pins (-20.0 ps at SS), the port skew (51.3 ps), the static IR drop (29.1% on VDD against 2%), DRC (M5.AUX.3 and M4.W.3 markers in the top's wiring), LVS and DRC stopping on the rank's cell, and the placed cell count against the specification's corrected 85,000, all from the spread of the top's clock tree, its grid and the register files' power; the
partitions' wide hold repair (7,127 hold buffers in the rank), which comes
from gated clock branches of different depth; mutant survivors that still
need better tests (counter: the macro hold-off in scan shift and the
first-window settings delay; top: the first-window clear flag, a ring
configuration pull, a rank lane's buffer reset and the counter sweep's skid
valid), although every level clears the mutant bars; and the ACL-drop ECO,
which has not been started.

## RTL freeze

The RTL is frozen at commit c81e559, the last change that the layout runs
asked for (the ready pins taken off the output registers' clock gates, after
the gating checks read -43.9 ps and -46.8 ps). From here on an RTL change
needs a reason from a report, a review or a failing test, and CI keeps
running the coverage and mutant checks on every landing.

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
| `runs/` | Runs table, run records, the sign-off record and layout pictures |
| `tests/` | The CI script, the gate-level and flat-timing checks, and the inputs that the project writes (`tests/cases/`) |

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD and OpenSTA (`sta`), Yosys, Verilator, Icarus
Verilog, KLayout and the `signoff` command, which is the project's sign-off:
only its `SIGNOFF PASS` counts as signed off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the lock, design, bench, coverage and mutant checks of every level, the counter partition through global placement with its placement gate, the synthesis of the rank and of the top on the placed partitions' abstracts, the early sign-off run of every level, and the floorplan and scan check, which must also fail on the bad input in `tests/cases/`. On a clean checkout with an empty home it took 17 minutes and ended `12 passed, 0 failed` at commit 1602d1b. The layout and the full sign-off are not in CI; they take about three hours on 12 threads.

Each level is built stage by stage under `build/<level>/`. `make signoff`
chains every stage from a clean checkout to GDS, then the project's own checks
and the full sign-off of each level. Each of its stages ran for runs R3, K2
and T3, but it has not yet been run end to end from an empty `build/`:

    make views-cbd_counter views-cbd_rank     # partitions to GDS and hand-off views
    make handoff-cbd_top picture-cbd_top      # top on the routed partitions' views
    make gatesim flat-sta targets             # scan shift, four-state reset, flat timing, targets
    make signoff-cbd_top                      # full sign-off of one level

`make views-<level>` writes the hand-off views of a partition into
`build/<level>/`: `final.gds`, `final.odb`, `final.v`, `final.spef`,
`final.sdc`, `final.lef` and one Liberty model per corner
(`final_SS.lib`, `final_TT.lib`, `final_FF.lib`), each written in a session
of its own from an SDC without port drivers.

The project's own checks, each of which has a rule that runs it on a broken
input and passes only when it fails (`make gatesim-bad`, `make flat-bad`):

| Rule | What it checks |
|---|---|
| `scan-sim-<level>` | shifts a pattern through every scan chain of the level's final netlist, partitions included at the top |
| `xprop-<level>` | four-state Icarus run of the final netlist from power-up: no control output unknown after reset |
| `flat-sta` | flat timing of the whole hierarchy in `sta` from each level's netlist and SPEF, func and shift at SS and FF |
| `targets` | the targets that the sign-off command does not measure: placed instances, utilization, channels, SLVT share, latency and throughput |
