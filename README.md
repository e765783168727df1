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

![cbd_top routed, run T13: the four counters and the rank in blue under the M8/M9 supply mesh](runs/cbd_top_routed.png)

The design is **not signed off**. Every level was rebuilt in the last pass
from an empty `build/` on a new machine. The counter partition passes
(`SIGNOFF PASS`, run R7, which repeats R5 and R6 exactly), and so does its
ACL-drop ECO revision (run E3), built from the routed counter by a script.
The rank partition passes (`SIGNOFF PASS`, run K9: setup +12.9 ps, hold
+4.3 ps), and K9, built by one `make` from synthesis through its timing ECO,
repeats the hand-built K8e exactly. The top (run T13, on R7's and K9's
views) now passes the port registers' window, setup (+25.7 ps) and hold (+9.4 ps), and the only
items that keep it from passing are the static IR drop, which the command
models with each partition's current at one point, and DRC markers on pins
that the top's deck does not draw, both with 'tool:' rows. The top of the
ECO revision (the ECO counter in all four placements, run ET1) is built and
misses hold by 21.8 ps at two counter pins that only the ECO counter times.
Every miss is listed in `signoff/pending` with its figure, and `runs/seventh-pass.rst` records the
last pass.

## Targets and measured results

Figures come from the run named beside them (see `runs/runs.rst`,
`runs/routing.rst` and `runs/closure.rst`). Timing is the sign-off command's, on extracted
parasitics at every corner. Every figure that rests on the macros'
typical-only views is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 943 ps, 30 ps uncertainty, 5% OCV | counter +4.1 ps (ECO revision +4.1 ps); rank +12.9 ps; top +25.7 ps (ECO revision +25.7 ps) | R7, E3, K9, T13, ET1 |
| Hold at FF (and SS, TT) | 8 ps uncertainty | counter +3.9 ps (ECO revision +4.0 ps); rank +4.3 ps; top +9.4 ps; the top's ECO revision -21.8 ps at two endpoints (pending) | R7, E3, K9, T13, ET1 |
| Scan shift | 100 MHz | setup above +2.1 ns at every partition and +5.4 ns at the top; every chain shifts in the gate-level run | R7, K9, T13 |
| Ring clock | 125 MHz, 3.6 ns port budgets | timed in the top's func mode; its port registers within 17.6 ps of their mean | T13 |
| Port skew (R8) | port registers within 5% of the period (47 ps) | counter 16.3 ps; rank 31.9 ps; top 43.9 ps (T12: 50.4 ps at 12 registers) | R7, K9, T13 |
| Slew | 320 ps data, 60 ps clock | within the limits at every level (top: 315.8 ps data, 43.2 ps clock) | R7, K9, T13 |
| Throughput | one descriptor per cycle | 1.000 | bench workload, R4, K3, T4 |
| Descriptor latency | at most 5 cycles, fixed | 5 for every descriptor | bench, R4, K3, T4 |
| Window close | 1,100 + LIST_DEPTH cycles | 1,092 against 1,148 at LIST_DEPTH 48 (worst case) | bench worst_case, targets |
| Placed instances | about 110,000 | 101,639 standard cells, taps and fill apart (the top has 18,757, the rank 48,690, each counter 8,548) | targets on R7, K9, T13 |
| Starting utilization | 52% counter, 54% rank | 52.2%, 53.6%; routed, 80.8% and 65.1% with the macros | targets on R7, K9 |
| Top outline | about 2:1, long in x | 355.05 x 177.93 um (counter 108.00 x 42.39 um, rank 112.86 x 113.13 um) | T13 |
| Channels between partitions | plain, at most 12 um | 12 um within each row; north counters on the die edge | targets |
| Layers | partitions M1 to M6, top M7, M8/M9 power | as routed; the sign-off routing check holds the top's signals to M7 | R4, K3, T4 |
| SLVT share | at most 25% per level | 1.2% counter, 1.0% rank, 1.2% top, of cells | targets on R7, K9, T13 |
| Static IR drop | 3% in all (1% per partition, 2% top), at 2.5 mW a register file and 1.5 mW an SRAM | counter 0.73%, rank 0.38%; top 3.50% VDD and 3.26% VSS in the command's model (pending, 'tool:'), 1.25% on VDD and 1.64% on VSS with each partition's current on its vias (`make ir-top`, T13) | R7, K9, T13 |
| DRC, routing, LVS | no violation beyond a stock block's | 0 router violations at every level; DRC and LVS pass in the partitions; LVS passes at the top; DRC at the top keeps 385 markers of M4.W.3 on the supply bars of register files inside the counters (pending, 'tool:'; `make nested-pins`: 385 of 385) | R7, K9, T13 |
| Coverage | 90% of lines and branches | 100% and 100% in the counter and the rank; top 99.6% and 99.4% | R7, K9, T13 |
| Mutants | 26 of 30 and 14 of 20 | counter 30/30 and 20/20 with the counter's own bench (29/30 and 19/20 by the design's own bench alone, which a release counts), rank 30/30 and 20/20, top 29/30 and 18/20 | R7, K9, T13 |
| Own checks | scan shift, four-state reset, flat timing, targets, top IR, nested pins | scan shift and reset pass at every level, targets pass, and flat timing passes (func setup +14.4 ps at SS, hold +3.9 ps at FF, across the boundaries +115.0 ps and +12.0 ps); `ir-top` and `nested-pins` as below; each fails on its bad inputs | `make gatesim flat-sta targets ir-top nested-pins gatesim-bad flat-bad ir-bad nested-pins-bad` on R7, K9 and T13 |
| Functional ECO | ACL drop in the counter, at most 150 instances added or moved, frozen macros, grid, tree and pins | counter: 33 added, 15 removed, 0 moved, `frozen` and `equiv` pass, signed off; top: 0 added or moved, `frozen` passes, hold misses by 21.8 ps at two pins (pending) | E3, ET1 |
| Sign-off | SIGNOFF PASS at every level | counter PASS, counter ECO revision PASS; rank PASS; top OPEN (IR and DRC with 'tool:' rows); the top's ECO revision OPEN (the same rows, and hold at two pins) | R7, E3, K9, T13, ET1 |

## What is closed and what is open

Closed: the specification, interface and review documents; the RTL of all
three levels at full size; the reference model, the top's testbench (twelve sign-off runs and two more cases) and a counter's own testbench;
constraints for the func and shift modes; the flow from RTL to GDS for every
level with scan, clock trees, routing, fill and hand-off views, driven by
make, and rebuilt from an empty `build/` by one `make signoff`; the full
sign-off run of every level; the top's M8/M9 supply mesh with bump feed points
generated from the grid; the project's own gate-level, flat timing, target,
top IR and nested-pin checks, each seen to fail on a bad input.

Open, each with its figure in `signoff/pending` or in the run records:

- The top of the ECO revision (run ET1) misses hold at FF by 21.8 ps at
  `u_counter0/in_class[7]` and `u_counter2/in_class[7]`. The base counter
  leaves that bit unused, so its view has no check there and the top's repair
  never saw one; the ECO counter reads it for the ACL drop and asks 89.4 ps.
  A hold buffer on that net at the top, or delay ahead of the bit's register
  inside the ECO counter, is the fix, and has not been run.
  The revision's top is otherwise OPEN on the same 'tool:' rows as the
  top, and adds or moves no instance at the top.
- The top's static IR drop, which the sign-off command (version 1.6d, runs
  T6, T9, T12 and T13) still reads at 3.5% with each partition's current at
  one node; the project's own check reads 1.25% on VDD and 1.64% on VSS with
  the current on the partitions' feed vias. DRC's 385 M4.W.3 markers lie on
  pins of the register files nested in the counters, which the top's deck
  does not draw. Both items have 'tool:' rows and an own check, at the top
  and at its ECO revision.
- The timing ECO session of T13 stopped once after extraction with
  `ORD-2018` inside the timer, and read the same database without error
  when the build was started again. The cause is not known, and the build
  stops when it happens.
- The partitions' wide hold repair (some 7,000 hold buffers in the rank) comes
  from gated clock branches of different depth.
- Three mutant survivors of the top's bench stand: the macro hold-off under
  test_mode (top 18), which needs `scan_en` at the top and would stop the
  gate-level run, the sweep's skid valid (top 107), which the top's ports
  cannot reach and the counter's own bench catches, and the ring
  configuration's re-arm (top 92), which is equivalent. The counter's own
  bench counts only while working, so a release reads the counter at 29/30
  and 19/20. `late_reset` catches its mutant at one reset offset only, which
  depends on the rank's pipeline timing. The counter's bench repeats the
  clock and error-report blocks of the top's bench.
- The ECO's `[frozen]` table names the fifteen removed buffers by the names
  that R5's build gives them (R6's and R7's builds gave the same), and its
  script repeats a few lines of the flow's own ECO scripts.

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
| `tb/` | Testbenches of the top and of one counter partition, and the behavioural models of the two macros |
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

The test command is `make ci`, which `.ci/run` calls. It runs the lock, design, bench, coverage and mutant checks of every level, the counter partition through global placement with its placement gate, the synthesis of the rank and of the top on the placed partitions' abstracts, the early sign-off run of every level, the patch of the ACL-drop revision and the function runs of its counter and top, and the floorplan and scan check, which must also fail on the bad input in `tests/cases/`. On a clean checkout with an empty home it took about 20 minutes beside a layout run and ended `15 passed, 0 failed` at commits fe2856c and e0e885e. The layout and the full sign-off are not in CI; they took about four and a half hours in the last pass.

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
from an empty `build/`, in one folder, with the make targets that `make
signoff` chains, run side by side: the partitions (R7, E3 and K9) at commit
fe2856c, and the top (T13) from synthesis on their views, then the top of
the ECO revision (ET1). R7 and E3 gave the figures of R6 and E2 exactly, and
K9, the rank's first build by one `make` through its timing ECO, gave those
of the hand-built K8e (`runs/seventh-pass.rst`). The steps:

    make views-cbd_counter views-cbd_rank     # partitions to GDS and hand-off views
    make signoff-cbd_counter signoff-cbd_rank signoff-cbd_counter_eco
    make handoff-cbd_top picture-cbd_top      # top on the routed partitions' views
    make gatesim flat-sta targets             # scan shift, four-state reset, flat timing, targets
    make signoff-cbd_top                      # full sign-off of one level (SIGNOFF_ARGS=--record)
    make signoff-cbd_top_eco                  # top of the ECO revision, merged and signed off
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
