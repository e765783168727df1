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

![cbd_top routed, run T17 at 76015d6 (the same picture as T16, release 1.0): the four counters and the rank in blue under the M8/M9 supply mesh](runs/cbd_top_routed.png)

**Release 1.0 is commit cd33911**: one `make signoff` from a clean checkout
with an empty `build/` (5 h 34 min, `runs/release.rst`) built every level
and both revisions and ran every sign-off and own check. The design is
**signed off at the partitions and not at the top**:

- the counter (R12), its ACL-drop revision (E7) and the rank (K13):
  SIGNOFF PASS, figure for figure as R10/R11, E5/E6 and K11/K12;
- the top (T16) and its ACL-drop revision (ET4): SIGNOFF OPEN, with only
  their two 'tool:' rows open, the static IR drop, which the command models
  with each partition's current at one node, and DRC markers on pins that
  the top's deck does not draw; ET4 adds and moves nothing at the top;
- of the project's own checks, `targets` fails on the placed count (96,284
  standard cells against 99,000 to 121,000; nothing is padded), so
  `make signoff` ends with exit status 2; every other own check passes.

Since the release, power and static IR drop are judged at SS (0.63 V),
where the requirements set every target, and `targets` holds every gap
between partitions to the 12 um channel limit. Every level was built again
from an empty `build/` (runs R13, E8, K14, T17 and ET5 at 76015d6,
`runs/power-at-ss.rst`): the layouts and every figure but power repeat
release 1.0, the verdicts are the same, the top's own IR check reads
1.507% on VDD and 1.988% on VSS at 0.63 V against 2%, and `targets`
now also fails on the 90.99 um band between the counter rows, a listed
miss.

The top passes setup (+9.6 ps) and hold (+9.3 ps), the port-skew window
(42.3 ps against 47.15 ps, with late leaves for the `busy_seen`, `s1_valid`,
`s1_data` and `desc_out_data` registers), flat timing, scan shift, the
four-state reset check and the check of its hand-off Liberty (every port
within 1.5 ps). Every miss is listed in `signoff/pending` with its figure.

## Targets and measured results

Figures come from the run named beside them (see `runs/runs.rst`,
`runs/routing.rst` and `runs/closure.rst`). Timing is the sign-off command's, on extracted
parasitics at every corner. Every figure that rests on the macros'
typical-only views is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 943 ps, 30 ps uncertainty, 5% OCV | counter +9.0 ps (ECO revision +9.7 ps); rank +6.1 ps; top +9.6 ps (ECO revision +9.6 ps) | R13, E8, K14, T17, ET5 (as R12, E7, K13, T16, ET4 of release 1.0) |
| Hold at FF (and SS, TT) | 8 ps uncertainty | counter +5.3 ps (ECO revision +5.3 ps); rank +7.4 ps; top +9.3 ps (ECO revision +9.3 ps); flat timing of the whole hierarchy +5.3 ps at FF, both revisions | R13, E8, K14, T17, ET5 |
| Scan shift | 100 MHz | setup above +2.1 ns at every partition and +5.3 ns at the top (T16: +5.40 ns); every chain shifts in the gate-level run, both revisions | R12, E7, K13, T16 |
| Ring clock | 125 MHz, 3.6 ns port budgets | timed in the top's func mode; its port registers within 17.6 ps of their mean | T13 |
| Port skew (R8) | port registers within 5% of the period (47 ps) | counter 20.2 ps; rank 27.4 ps; top 42.3 ps at SS at `u_command.cmd_data[8]`, 0 of 332 registers outside (25.6 ps at TT, 20.5 ps at FF); T15's 48.8 ps at `u_timer.busy_seen[4]` closed by its late leaf | R12, K13, T16 |
| Slew | 320 ps data, 60 ps clock | within the limits at every level (rank 311.8 ps at FF after its ECO; top data 288.3 ps at SS, clock 44.0 ps at TT) | R12, K13, T16 |
| Throughput | one descriptor per cycle | 1.000 | bench workload, R4, K3, T4 |
| Descriptor latency | at most 5 cycles, fixed | 5 for every descriptor | bench, R4, K3, T4 |
| Window close | 1,100 + LIST_DEPTH cycles | 1,092 against 1,148 at LIST_DEPTH 48 (worst case) | bench worst_case, targets |
| Placed instances | about 110,000 | 96,284 standard cells, taps and fill apart: the top 19,045, each counter 8,312, the rank 43,991 (ECO revision 96,360); the eighth pass's clock-tree work removed about 5,000 hold buffers, and nothing is padded (`targets` fails against 99,000 to 121,000, pending) | targets on R13, K14, T17 |
| Starting utilization | 52% counter, 54% rank | 52.2%, 53.6%; routed, 80.8% and 65.1% with the macros | targets on R7, K9 |
| Top outline | about 2:1, long in x | 355.05 x 177.93 um (counter 108.00 x 42.39 um, rank 112.86 x 113.13 um) | T16 |
| Channels between partitions | plain, at most 12 um | 12 um within each row; **90.99 um between the rows** (south to north counters, y 43.47 to 134.46 um), a miss: `targets` fails (pending), since a 2:1 outline around partitions this short leaves a band between the rows | targets on T17 |
| Layers | partitions M1 to M6, top M7, M8/M9 power | as routed; the sign-off routing check holds the top's signals to M7 | R4, K3, T4 |
| SLVT share | at most 25% per level | 0.8% counter, 1.1% rank, 1.1% top, of cells | targets on R13, K14, T17 |
| Static IR drop at SS (0.63 V) | 3% in all (1% per partition, 2% top), at 2.5 mW a register file and 1.5 mW an SRAM | counter 0.73% (4.60 mV), rank 0.36% (2.28 mV); top 1.507% on VDD and 1.988% on VSS with each partition's current on its vias (`make ir-top`; ECO revision 1.507% and 1.989%), 4.25% on VDD and 3.95% on VSS in the command's model (pending, 'tool:'); each rail in all, partition plus top: 0.73% + 1.988% = 2.72% at most, against 3% | R13, K14, T17, ET5 |
| DRC, routing, LVS | no violation beyond a stock block's | 0 router violations at every level; DRC and LVS pass in the partitions; LVS passes at the top; DRC at the top keeps 353 markers of M4.W.3 on the supply bars of register files inside the counters (pending, 'tool:'; `make nested-pins`: 353 of 353, T17 and ET5) | R13, K14, T17, ET5 |
| Coverage | 90% of lines and branches | 100% and 100% in the counter and the rank; top 99.6% and 99.4% | R7, K9, T13 |
| Mutants | 26 of 30 and 14 of 20 | counter 30/30 and 20/20 with the counter's own bench (29/30 and 19/20 by the design's own bench alone, which a release counts), rank 30/30 and 20/20, top 29/30 and 18/20 (the same with the small-range testbench, which kills none of this draw's survivors) | R7, K9, T13; the top's function run in `runs/small-range-bench.rst` |
| Own checks | scan shift, four-state reset, flat timing, targets, top IR, nested pins, the top's Liberty | in the rebuild at 76015d6 (R13, E8, K14, T17, ET5), as in release 1.0: scan shift and reset pass at every level and for the ACL-drop counter, alone and in the top; flat timing passes in func (setup +6.7 ps at SS, hold +5.3 ps at FF, across the boundaries +115.0 ps and +23.9 ps) and in shift (setup +5,411.1 ps at SS, hold +5.9 ps at FF), and for the ECO revision (+6.7, +5.3, +5,411.1 and +5.9 ps); `targets` misses the placed count and the 90.99 um channel between the rows; `ir-top` passes at 0.63 V (1.507% VDD, 1.988% VSS; `ir-top-eco` 1.507% and 1.989%); `nested-pins` passes (353 of 353, both revisions); the top's Liberty agrees with the routed top at all 559 port figures within 1.50 ps at SS and 1.44 ps at FF in both revisions; each check fails on its bad inputs | the phases of `make signoff` at 76015d6 (`runs/power-at-ss.rst`) |
| Functional ECO | ACL drop in the counter, at most 150 instances added or moved, frozen macros, grid, tree and pins | counter: 34 added, 15 removed, 0 moved, `frozen` and `equiv` pass, signed off; every chain shifts with the new flops (`make gatesim-eco`); top: 0 added or moved, `frozen` passes | E7, ET4 |
| Sign-off | SIGNOFF PASS at every level | counter PASS; counter ECO revision PASS; rank PASS; top OPEN (IR and DRC, 'tool:' rows only); the top's ECO revision OPEN (the same) | R13, E8, K14, T17, ET5 at 76015d6, as release 1.0 at cd33911; again figure for figure in R14, E9, K15, T18, ET6 at cc17d99; the tops judged again in T19 and ET7 at ac460ff, which also catch both planted small-range faults |

## What is closed and what is open

Closed: the specification, interface and review documents; the RTL of all
three levels at full size; the reference model, the top's testbench (twelve sign-off runs and two more cases), a second testbench of the top that walks the small-range table of the host test, and a counter's own testbench;
constraints for the func and shift modes; the flow from RTL to GDS for every
level with scan, clock trees, routing, fill and hand-off views, driven by
make, and rebuilt from an empty `build/` by one `make signoff` (release
1.0, 5 h 34 min at cd33911); the full sign-off run of every level; the top's M8/M9 supply mesh with bump feed points
generated from the grid; the project's own gate-level, flat timing, target,
top IR and nested-pin checks, each seen to fail on a bad input.

Open, each with its figure in `signoff/pending` or in the run records:

- The top and its ECO revision are not signed off: SIGNOFF OPEN on the two
  'tool:' rows below. Release 1.0 (`runs/release.rst`) is the second
  release run; the first, at 169ed09, failed the top's port-skew window by
  1.6 ps at `u_timer.busy_seen[4]`, which the late leaf closed.
- The channel between the counter rows is 90.99 um wide against the 12 um
  limit (`targets` fails, pending): the partitions came out far shorter than
  planned (counters 42.39 um, the rank 113.13 um square), and a 2:1 outline
  around them leaves a band between the rows, which holds the spine and the
  through path's first stages and is mostly filler. The specification
  ("Top outline") weighs the other arrangements; none meets both the 2:1
  shape and the 12 um channels.
- The placed count is 96,284 standard cells against the requirements' about
  110,000 (`targets` fails against 99,000 to 121,000): the clock-tree work
  removed about 5,000 hold buffers from the partitions, and nothing is
  padded.
- The top's static IR drop, which the sign-off command (version 1.6d) reads
  at 4.25% on VDD and 3.95% on VSS at SS (T17) with each partition's
  current at one node; the project's own check reads 1.507% on VDD and
  1.988% on VSS at 0.63 V with the current on the partitions' feed vias.
  The VSS figure passes the top's 2% share by 0.07 mV (0.01 points), a
  thin margin: a trial floorplan with M7 straps at half the pitch read 1.67%
  there, but no layout was built with it (`runs/power-at-ss.rst`). DRC's 353 M4.W.3 markers lie
  on pins of the register files nested in the counters, which the top's deck
  does not draw. Both items have 'tool:' rows and an own check, at the top
  and at its ECO revision, and were read again in release 1.0 with the
  same result.
- The top's hold buffers (about 3,200 in T14 and T15) are mostly the input
  hold that the port-skew window puts on the descriptor inputs (128
  endpoints needing 70 to 90 ps at the tree) and the 12 ps level margin on
  scan hops inside one gated branch; balancing the branches cut the
  register-to-register misses by a fifth (`runs/ninth-pass.rst`). The rank
  keeps 2,208 hold buffers and the counter 375, above the hundreds that the
  clock-tree work aimed at.
- The port-skew window is kept by naming the registers that come out early
  (`CBD_LATE_REGISTERS`), one release run at a time; the flow has no step
  that finds them by itself.
- The timing ECO's slew repair swaps buffers only: a register that drives a
  net near the slew limit (in K11 `harmonic_low_q[13]`, below it after
  routing) is left to the router.
- Three mutant survivors of the top's bench stand: the macro hold-off under
  test_mode (top 18), which needs `scan_en` at the top and would stop the
  gate-level run, the sweep's skid valid (top 107), which the top's ports
  cannot reach and the counter's own bench catches, and the ring
  configuration's re-arm (top 92), which is equivalent (the last two checked
  by probe and by reading the RTL in `runs/small-range-bench.rst`). The counter's own
  bench counts only while working, so a release reads the counter at 29/30
  and 19/20. `late_reset` catches its mutant at one reset offset only, which
  depends on the rank's pipeline timing. The counter's bench repeats the
  clock and error-report blocks of the top's bench.
- The small-range testbench (`tb/cbd_small_range_tb.sv`, `runs/small-range-bench.rst`)
  stands beside the main testbench, which is held as released and could not
  take a new run. The sign-off command counts it in coverage and mutants but
  not at a release, and its gate-level check runs the main testbench only,
  so the new testbench has run on RTL alone. The two faults that it was
  written for, a small-range entry under the next zero count's label and an
  estimate of 1 for zero count 16 (a bucket without traffic), pass the main
  testbench; `[[fault]]` entries of both tops keep them caught, at a release
  too, through `make small-range-bench`. The testbench drives the small
  range only, with hosts of rank 1, and zero count 16 only at host
  thresholds 0 and 1, so the large-range product and the boundary at an
  estimate of 40 rest on the main testbench.
- The ECO's `[frozen]` table names the fifteen removed buffers by the names
  that R5's build gives them (R6's, R7's and R10's builds gave the same), and
  its script repeats a few lines of the flow's own ECO scripts.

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
| `tb/` | Testbenches of the top (the main one and the small-range one) and of one counter partition, and the behavioural models of the two macros |
| `model/` | Reference model that the testbench checks against |
| `constraints/` | SDC per level and mode (`func`, `shift`) and a flow variant |
| `flow/` | Tcl flow library and the per-level setup, floorplan and hook scripts |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `designs/` | Design descriptions read by the sign-off tool |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Runs table, run records, the sign-off record, layout pictures, and the script that mended run T14's port net names (`runs/tools/`) |
| `tests/` | The CI script, the gate-level and flat-timing checks, the small-range testbench's rule, the inputs that the project writes (`tests/cases/`) and its planted faults (`tests/faults/`) |

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD and OpenSTA (`sta`), Yosys, Verilator, Icarus
Verilog, KLayout and the `signoff` command, which is the project's sign-off:
only its `SIGNOFF PASS` counts as signed off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the lock, design, bench, coverage, mutant and fault checks of every level, the counter partition through global placement with its placement gate, the synthesis of the rank and of the top on the placed partitions' abstracts, the early sign-off run of every level, the patch of the ACL-drop revision and the function runs of its counter and top, and the floorplan and scan check, which must also fail on the bad input in `tests/cases/`. On a clean checkout with an empty home it took about 20 minutes beside a layout run and ended `15 passed, 0 failed` at commits d962b10, fd65869, b5f8915 and cc17d99 (23 minutes, with the fault checks). The layout and the full sign-off are not in CI; they took about four and a half hours in the last pass.

Each level is built stage by stage under `build/<level>/`. `make signoff`
chains everything from a clean checkout: every level and revision to GDS,
the full sign-off of each, the project's own checks of both revisions and
the hand-off views. It runs in four phases, each of which prints its start
time: (1) the counter, its sign-off, the ACL-drop counter and its sign-off,
beside the rank and its sign-off; (2) the top on the routed partitions'
views; (3) the sign-off of both tops beside the netlist checks (`gatesim`,
`gatesim-eco`, `flat-sta`, `targets`, `flat-sta-eco`, `targets-eco`,
`gatesim-bad`, `flat-bad`); (4) the checks that read the tops' sign-off
results (`ir-top`, `ir-top-eco`, `ir-bad`, `nested-pins`, `nested-pins-eco`,
`nested-pins-bad`), `make handoff`, `handoff-check-all` and
`handoff-check-bad`. A failing check does not stop the others, and the run
ends with an error while anything fails. Sign-off runs record their figures
in `runs/signoff.csv`. Nothing after a partition's sign-off gives its layout
or views a new date, since the top would otherwise merge or build again. The
release run is recorded in `runs/release.rst`. The steps, one by one:

    make views-cbd_counter views-cbd_rank     # partitions to GDS and hand-off views
    make signoff-cbd_counter signoff-cbd_rank # full sign-off of a level (SIGNOFF_ARGS="--record -j N")
    make eco-cbd_counter signoff-cbd_counter_eco
    make handoff-cbd_top picture-cbd_top      # top on the routed partitions' views
    make signoff-cbd_top                      # full sign-off of the top
    make eco-top signoff-cbd_top_eco          # top of the ECO revision, merged and signed off
    make gatesim gatesim-eco                  # scan shift and four-state reset, both revisions
    make small-range-bench                    # the top's small-range testbench on its RTL
    make flat-sta targets flat-sta-eco targets-eco
    make ir-top ir-top-eco nested-pins nested-pins-eco   # own checks on the tops' sign-off results
    make handoff handoff-check-all            # hand-off views of every level and revision, the top's Liberty against the routed top
    make skew-cbd_rank                        # clock arrival by gated branch after the tree (SKEW_STAGE=6_final: routed)

The threads of each level are fixed in the Makefile (6 for a partition, 12
for the top), since a run repeats only at the same count: K3 gave K2's
timing and cell figures exactly.

Every level's build runs the timing ECO on its routed database
(`make repair-<level>`) ahead of the finish stage. `make views-<level>`
writes the views of a partition into `build/<level>/`: `final.gds`, `final.odb`, `final.v`, `final.spef`,
`final.sdc`, `final.lef` and one Liberty model per corner
(`final_SS.lib`, `final_TT.lib`, `final_FF.lib`), each written in a session
of its own from an SDC without port drivers or loads. `make handoff` gathers
the hand-off set of every level and revision in `build/handoff/<level>/`
from what the build left (it builds nothing):
GDS, netlist, LEF abstract, Liberty at SS, TT and FF, SPEF under each corner's
name (the platform's extraction has one set of RC rules for every corner) and
the func and shift SDCs. The top's own LEF and Liberty are written there, one
corner per session. An abstract has pins and obstructions only, with no
antenna data, and a timing model keeps port arcs with the clock insertion
folded in, one late clock-to-output an output, and neither derates, budgets,
scan mode nor power. Every timing view rests on the memories' typical-only
models, so its figures are estimates.

The project's own checks, each of which has a rule that runs it on a broken
input and passes only when it fails (`make gatesim-bad`, `make flat-bad`,
`make ir-bad`, `make nested-pins-bad`, `make handoff-check-bad`):

| Rule | What it checks |
|---|---|
| `scan-sim-<level>` | shifts a pattern through every scan chain of the level's final netlist, partitions included at the top |
| `xprop-<level>` | four-state Icarus run of the final netlist from power-up: no control output unknown after reset |
| `flat-sta` | flat timing of the whole hierarchy in `sta` from each level's netlist and SPEF, func and shift at SS and FF |
| `gatesim-eco` | scan shift and four-state reset of the ACL-drop counter's final netlist, alone and in the top with the base rank |
| `flat-sta-eco`, `targets-eco` | `flat-sta` and `targets` with the ACL-drop counter's netlist, parasitics and database in the four placements |
| `handoff-check` | the top's Liberty inside a shell in `sta` against the routed top, port by port within 5 ps (`handoff-check-all`: SS and FF, both revisions) |
| `targets` | the targets that the sign-off command does not measure: placed instances, utilization, channels, SLVT share, latency and throughput |
| `ir-top` | static IR drop of the top at 0.63 V, with its cells' SS power and each partition's current shared among the vias that feed it, where the sign-off command puts it at one node (a 'tool:' item); `ir-top-eco`: the same for the ACL-drop top |
| `nested-pins` | that every M4.W.3 marker of the top's DRC lies on a supply bar of a register file nested in a counter, whose pins the top's deck does not draw (a 'tool:' item) |
