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

![cbd_top routed, run T12: the four counters and the rank in blue under the M8/M9 supply mesh](runs/cbd_top_routed.png)

The design is **not signed off**. The counter partition passes
(`SIGNOFF PASS`, runs R5 and R6, and again with the new testbench cases), and
so does its ACL-drop ECO revision (runs E1 and E2), built from the routed
counter by a script. The rank partition now passes too (`SIGNOFF PASS`, run
K8e: setup +12.9 ps, hold +4.3 ps), after the top got 600 ps of its
`cmd_ready` budget, two clock edits of earlier runs were undone, and its
timing ECO routed a last repair. K8e was built by hand from run K8's routing,
and the top has not been built on its views yet. The top (run T12, on R6's
and K7's views) runs the
timing ECO after routing, which routes every wire again, and its hold and
slew misses are gone (setup +17.9 ps, hold +7.7 ps). It misses the port
registers' window by 3.2 ps at 12 output registers. The static IR drop that
the command models with each partition's current at one point, and DRC
markers on pins that the top's deck does not draw, stay open with 'tool:'
rows. The top's ECO revision is not built. Every miss is listed in
`signoff/pending` with its figure, and `runs/sixth-pass.rst` records the last
pass.

## Targets and measured results

Figures come from the run named beside them (see `runs/runs.rst`,
`runs/routing.rst` and `runs/closure.rst`). Timing is the sign-off command's, on extracted
parasitics at every corner. Every figure that rests on the macros'
typical-only views is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 943 ps, 30 ps uncertainty, 5% OCV | counter +4.1 ps (ECO revision +4.1 ps); rank +12.9 ps (K7: -4.1 ps at one endpoint); top +17.9 ps | R6, E2, K8e, T12 |
| Hold at FF (and SS, TT) | 8 ps uncertainty | counter +3.9 ps (ECO revision +4.0 ps); rank +4.3 ps (K7: +3.4 ps); top +7.7 ps | R6, E2, K8e, T12 |
| Scan shift | 100 MHz | setup above +2.2 ns at every partition and +5.4 ns at the top; every chain shifts in the gate-level run | R4, K3, T4 |
| Ring clock | 125 MHz, 3.6 ns port budgets | timed in the top's func mode; no ring path is among the misses | T12 |
| Port skew (R8) | port registers within 5% of the period (47 ps) | counter 16.3 ps; rank 31.9 ps (K7: 55.6 ps at 65 registers); top 50.4 ps at 12 registers (pending; within the window in T9) | R5, K8e, T12 |
| Slew | 320 ps data, 60 ps clock | within the limits at every level (T9's three scan-in port buffers at 383.8 ps are BUFx6f after the top's ECO) | R6, K7, T12 |
| Throughput | one descriptor per cycle | 1.000 | bench workload, R4, K3, T4 |
| Descriptor latency | at most 5 cycles, fixed | 5 for every descriptor | bench, R4, K3, T4 |
| Window close | 1,100 + LIST_DEPTH cycles | 1,092 against 1,148 at LIST_DEPTH 48 (worst case) | bench worst_case, targets |
| Placed instances | about 110,000 | 101,227 standard cells, taps and fill apart (the top has 18,242, the rank 48,793, each counter 8,548) | targets on R6, K7, T12 |
| Starting utilization | 52% counter, 54% rank | 52.2%, 53.6%; routed, 80.8% and 65.2% with the macros | targets |
| Top outline | about 2:1, long in x | 355.05 x 177.93 um | T12 |
| Channels between partitions | plain, at most 12 um | 12 um within each row; north counters on the die edge | targets |
| Layers | partitions M1 to M6, top M7, M8/M9 power | as routed; the sign-off routing check holds the top's signals to M7 | R4, K3, T4 |
| SLVT share | at most 25% per level | 1.2% counter, 0.8% rank, 1.1% top, of cells | targets on R6, K7, T12 |
| Static IR drop | 3% in all (1% per partition, 2% top), at 2.5 mW a register file and 1.5 mW an SRAM | counter 0.73%, rank 0.38%; top 3.50% VDD and 3.26% VSS in the command's model (pending, 'tool:'), 1.25% on VDD and 1.64% on VSS with each partition's current on its vias (`make ir-top`, T12) | R6, K7, T12 |
| DRC, routing, LVS | no violation beyond a stock block's | 0 router violations at every level; DRC and LVS pass in the partitions; LVS passes at the top; DRC at the top keeps 353 markers of M4.W.3 on the supply bars of register files inside the counters (pending, 'tool:'; `make nested-pins`) | R6, K7, T12 |
| Coverage | 90% of lines and branches | 100% and 100% in the counter and the rank; the top's coverage check passes | R4, K3, T4 |
| Mutants | 26 of 30 and 14 of 20 | counter 29/30 and 19/20, rank 30/30 and 20/20, top 29/30 and 18/20 | `signoff run --only lock,design,bench,coverage,mutants` with the testbench of bef0513 |
| Own checks | scan shift, four-state reset, flat timing, targets, top IR, nested pins | scan shift and reset pass at every level, targets pass, and flat timing passes (func setup +10.7 ps at SS, hold +3.9 ps at FF, across the boundaries +115.6 ps and +13.7 ps); `ir-top` and `nested-pins` as below | `make gatesim flat-sta targets ir-top nested-pins` on R6, K7 and T12; the bad inputs with `make signoff` at 964bf8f |
| Functional ECO | ACL drop in the counter, at most 150 instances added or moved, frozen macros, grid, tree and pins | 33 added, 15 removed, 0 moved; `frozen` and `equiv` pass; counter revision signed off; top revision not built | E1, E2 |
| Sign-off | SIGNOFF PASS at every level | counter PASS, counter ECO revision PASS; rank PASS; top not signed off (port skew, IR and DRC with 'tool:' rows, levels, which reads the rank of T12, K7) | R6, E2, K8e, T12 |

## What is closed and what is open

Closed: the specification, interface and review documents; the RTL of all
three levels at full size; the reference model and the testbench (twelve sign-off runs and two more cases);
constraints for the func and shift modes; the flow from RTL to GDS for every
level with scan, clock trees, routing, fill and hand-off views, driven by
make, and rebuilt from an empty `build/` by one `make signoff`; the full
sign-off run of every level; the top's M8/M9 supply mesh with bump feed points
generated from the grid; the project's own gate-level, flat timing, target,
top IR and nested-pin checks, each seen to fail on a bad input.

Open, each with its figure in `signoff/pending` or in the run records:

- The rank's run K8e, which signs off, was built by hand from K8's routing
  through the fixed ECO stage, not by one `make` from a clean checkout; the
  committed flow gives that sequence. K7, on which T12 stands, misses setup
  by 4.1 ps and the port registers' window by 8.4 ps (`runs/sixth-pass.rst`).
- The top's port registers miss their window by 3.2 ps at 12 output registers
  of `u_through.desc_out_data` (run T12), which T9's tree met. T12 was built
  on K7's views and signed off on them; a clean build builds the top on the
  rank of the committed flow. The top's ECO revision (the ECO counter in all
  four placements) is not built.
- The top's static IR drop, which the sign-off command (version 1.6d, runs T6,
  T9 and T12, and again on T9 at the start of the last pass) still reads at
  3.5% with each partition's current at one node; the project's own check
  reads 1.25% on VDD and 1.64% on VSS with the current on the partitions'
  feed vias. DRC's 353 M4.W.3 markers lie on pins of the register files
  nested in the counters, which the top's deck does not draw. Both items have
  'tool:' rows and an own check.
- The partitions' wide hold repair (some 7,000 hold buffers in the rank) comes
  from gated clock branches of different depth.
- Five mutant survivors have no test, although every level clears the mutant
  bars. The macro hold-off under test_mode (counter 25, top 18) changes no
  memory read in function, and the counter's first-window settings delay
  (counter 104) and its sweep's skid valid (top 107) need a bench that drives
  a counter alone; the ring configuration's re-arm (top 92) is equivalent.
  The new `backlog` and `late_reset` cases caught the rank's lane count and
  the top's clear flag and entry-gate reset; `late_reset` catches its mutant
  at one reset offset only, which depends on the rank's pipeline timing.
- The ECO's `[frozen]` table names the fifteen removed buffers by the names
  that R5's build gives them (R6's build gave the same), and its script
  repeats a few lines of the flow's own ECO scripts.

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

The test command is `make ci`, which `.ci/run` calls. It runs the lock, design, bench, coverage and mutant checks of every level, the counter partition through global placement with its placement gate, the synthesis of the rank and of the top on the placed partitions' abstracts, the early sign-off run of every level, the patch of the ACL-drop revision and its function run, and the floorplan and scan check, which must also fail on the bad input in `tests/cases/`. On a clean checkout with an empty home it took about 30 minutes beside a layout run and ended `14 passed, 0 failed` at commit 5384de0. The layout and the full sign-off are not in CI; they take about three and a half hours.

Each level is built stage by stage under `build/<level>/`. `make signoff`
chains every stage from a clean checkout to GDS, then the project's own checks
and the full sign-off of each level, the top's last. From a clean checkout
with an empty `build/` it rebuilt every level for runs R4, K3 and T4: the
partitions through routing at commit 13a3d5e, then, in the same build folder,
their finish and views and everything after them at 964bf8f (the commits in
between changed no input of the partitions' earlier stages but for a block of
`flow/lib/cts_post.tcl` that only the top uses). The top and the checks took
109 minutes under `make -j3 signoff`; it ended with an error, as it must
while the design has misses. The latest runs were built on a new machine
from an empty `build/`, in one folder: the partitions (R6, E2 and K6) at
commit 695cede, and the top (T9) from RTL to GDS with the flow of commit
a553858. Each partition gave the figures of the run that it repeats exactly.
In the last pass the rank was built from synthesis (K7) and again from its
clock tree (K8, K8e), and the top from synthesis on K7's views (T12). A
change of a partition's views makes the flow rebuild the top from synthesis,
so the top was merged with another rank's layout by the flow's
`do-gds-merged` step run by hand (`runs/sixth-pass.rst`). The steps:

    make views-cbd_counter views-cbd_rank     # partitions to GDS and hand-off views
    make signoff-cbd_counter signoff-cbd_rank signoff-cbd_counter_eco
    make handoff-cbd_top picture-cbd_top      # top on the routed partitions' views
    make gatesim flat-sta targets             # scan shift, four-state reset, flat timing, targets
    make signoff-cbd_top                      # full sign-off of one level (SIGNOFF_ARGS=--record)
    make ir-top nested-pins                   # own checks on the top's sign-off results

The threads of each level are fixed in the Makefile (6 for a partition, 12
for the top), since a run repeats only at the same count: K3 gave K2's
timing and cell figures exactly.

`make views-<level>` writes the hand-off views of a partition into
`build/<level>/`: `final.gds`, `final.odb`, `final.v`, `final.spef`,
`final.sdc`, `final.lef` and one Liberty model per corner
(`final_SS.lib`, `final_TT.lib`, `final_FF.lib`), each written in a session
of its own from an SDC without port drivers.

The project's own checks, each of which has a rule that runs it on a broken
input and passes only when it fails (`make gatesim-bad`, `make flat-bad`,
`make ir-bad`, `make nested-pins-bad`):

| Rule | What it checks |
|---|---|
| `scan-sim-<level>` | shifts a pattern through every scan chain of the level's final netlist, partitions included at the top |
| `xprop-<level>` | four-state Icarus run of the final netlist from power-up: no control output unknown after reset |
| `flat-sta` | flat timing of the whole hierarchy in `sta` from each level's netlist and SPEF, func and shift at SS and FF |
| `targets` | the targets that the sign-off command does not measure: placed instances, utilization, channels, SLVT share, latency and throughput |
| `ir-top` | static IR drop of the top with each partition's current shared among the vias that feed it, where the sign-off command puts it at one node (a 'tool:' item) |
| `nested-pins` | that every M4.W.3 marker of the top's DRC lies on a supply bar of a register file nested in a counter, whose pins the top's deck does not draw (a 'tool:' item) |
