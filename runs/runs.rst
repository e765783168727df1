Runs
====

Every level is taken through synthesis, floorplan, scan flop swap, power
grid, global placement, chain stitching and repair, at 943 ps with ideal
clocks. Slack is read at SS with the func and shift SDCs (5% OCV, 30 ps setup
uncertainty, 10% on the typical-only macros) by ``make timing-<level>``.
Placed cells are standard cells after repair, with taps and endcaps apart, as
``flow/lib/count_cells.tcl`` counts them. The placement runs below had no
clock tree, so hold, overflow and DRC were not measured in them. The routed
runs follow in a table of their own.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS func / shift (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Die (um)
     - Placed cells
   * - P32
     - working tree, port change of 537957d in progress
     - ``cbd_counter``
     - placement
     - +4.0 / +2268
     - 0
     - not run
     - not run
     - not run
     - 108 x 42.39
     - 7,642
   * - P32
     - working tree, port change of 537957d in progress
     - ``cbd_rank``
     - placement
     - +19.7 / +2284
     - 0
     - not run
     - not run
     - not run
     - 145.75 x 74
     - 31,337
   * - P32
     - working tree, port change of 537957d in progress
     - ``cbd_top``
     - placement
     - +94.0 / +5405
     - 0
     - not run
     - not run
     - not run
     - 382.86 x 191.43
     - 11,213
   * - P48
     - 3eed1f4
     - ``cbd_counter``
     - placement
     - +4.0 / +2268
     - 0
     - not run
     - not run
     - not run
     - 108 x 42.39
     - 7,642
   * - P48
     - 3eed1f4
     - ``cbd_rank``
     - placement
     - +14.4 / +2286
     - 0
     - not run
     - not run
     - not run
     - 112.86 x 113.13
     - 40,235
   * - P48
     - 3eed1f4
     - ``cbd_top``
     - placement
     - +71.9 / +5446
     - 0
     - not run
     - not run
     - not run
     - 355.05 x 177.93
     - 14,235
   * - P48s
     - b34fd25
     - ``cbd_top``
     - placement
     - +83.6 / +5430
     - 0
     - not run
     - not run
     - not run
     - 355.05 x 177.93
     - 14,135

Routed runs
-----------

Each routed run is judged by ``signoff run signoff/<level>.toml``, every
group, on extracted parasitics. Slack is the command's, at SS for setup and
FF for hold; the shift mode's setup is at SS. Placed cells are the command's
count of standard cells, taps and fill apart. R1, R2 and K1 were built from
the working tree ahead of the commit named, with the settings that
``runs/routing.rst`` gives.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Verdict
     - Setup func / shift (ps)
     - Hold (ps)
     - Router violations, DRC
     - IR drop
     - Placed cells
   * - R1
     - ahead of c81e559
     - ``cbd_counter``
     - FAIL (port skew, IR, record)
     - +13.8 / not read
     - +9.6
     - 0, 0
     - 1.031%
     - not read
   * - R2
     - ahead of a9e3edd
     - ``cbd_counter``
     - FAIL (setup, record)
     - -8.6 / not read
     - +9.8
     - 0, 0
     - passed
     - not read
   * - R3
     - a9e3edd
     - ``cbd_counter``
     - PASS
     - +5.1 / +2,269
     - +3.3
     - 0, 0
     - 0.73%
     - 8,546
   * - K1
     - ahead of c47f545
     - ``cbd_rank``
     - FAIL (setup, hold, port skew, record)
     - -41.2 / not read
     - -7.1
     - 0, 0
     - passed
     - not read
   * - K2
     - c47f545
     - ``cbd_rank``
     - OPEN (setup, hold, port skew pending)
     - -4.5 / +2,260
     - -5.5
     - 0, 0
     - 0.31%
     - 48,868
   * - T3
     - 1602d1b
     - ``cbd_top``
     - FAIL (slack, clocks, IR, DRC, LVS, levels; pending)
     - +20.8 / +5,429
     - -20.0 at SS, -9.4 at FF
     - 0, 28,515 markers
     - 29.1% VDD
     - 22,725
   * - R4
     - 13a3d5e to 964bf8f
     - ``cbd_counter``
     - PASS
     - +4.1 / +2,268
     - +3.9
     - 0, 0
     - 0.73%
     - 8,548
   * - K3
     - 13a3d5e to 964bf8f
     - ``cbd_rank``
     - OPEN (setup, hold, port skew pending)
     - -4.5 / +2,260
     - -5.5
     - 0, 0
     - 0.31%
     - 48,868
   * - T4
     - 964bf8f, dd1168a
     - ``cbd_top``
     - OPEN (IR and DRC 'tool:', clocks, slew, levels; pending)
     - +7.0 / +5,432
     - +7.7
     - 0, 353 M4.W.3 markers
     - 3.51% VDD
     - 32,881
   * - R5
     - 52ad5a6 (layout), b0e6aa1 (sign-off)
     - ``cbd_counter``
     - PASS
     - +4.1 / +2,268
     - +3.9
     - 0, 0
     - 0.73%
     - 8,548
   * - K4
     - fbc1c50
     - ``cbd_rank``
     - stopped in detailed routing (global route: setup -14.6, hold -10.4)
     - not read
     - not read
     - not read
     - not read
     - not read
   * - K5
     - b88c866 to fe8b867 (layout), 96619b0 (sign-off)
     - ``cbd_rank``
     - OPEN (setup, hold pending)
     - -4.2 / +2,260
     - -5.3
     - 0, 0
     - passed
     - not read
   * - E1
     - 96619b0
     - ``cbd_counter_eco``
     - PASS
     - +4.1 / +2,268
     - +4.0
     - 0, 0
     - passed
     - 33 added, 15 removed
   * - T5
     - fe8b867
     - ``cbd_top``
     - stopped in the clock tree step (RSZ-0060)
     - -43.4 after the tree, before repair
     - -113.3 after the tree, before repair
     - not reached
     - not reached
     - not reached
   * - T6
     - 3bccc7a (from T5's floorplan)
     - ``cbd_top``
     - FAIL (hold, three stale clock rows; IR and DRC 'tool:', slew, levels open)
     - +12.3 / not read
     - -42.0
     - 0, 385 M4.W.3 markers
     - 3.50% VDD
     - 18,095
   * - R6
     - 695cede
     - ``cbd_counter``
     - PASS (repeats R5 on a new machine)
     - +4.1 / +2,268
     - +3.9
     - 0, 0
     - 0.73%
     - not read
   * - E2
     - 695cede
     - ``cbd_counter_eco``
     - PASS (repeats E1)
     - +4.1 / +2,268
     - +4.0
     - 0, 0
     - passed
     - 33 added, 15 removed
   * - K6
     - 695cede
     - ``cbd_rank``
     - OPEN (setup, hold pending; repeats K5)
     - -4.2 / +2,260
     - -5.3
     - 0, 0
     - 0.31%
     - not read
   * - T7
     - working tree ahead of a553858
     - ``cbd_top``
     - stopped in global routing (overflow at the partitions' pins, GRT-0273)
     - +11.8 after the tree's repair
     - +10.2 after the tree's repair
     - not reached
     - not reached
     - not reached
   * - T8
     - working tree ahead of a553858
     - ``cbd_top``
     - stopped before detailed routing (line buffers off their lines)
     - not read
     - not read
     - no overflow
     - not reached
     - not reached
   * - T9
     - a553858 (from T6's floorplan and placement, rebuilt)
     - ``cbd_top``
     - FAIL (record); open: hold, slew, IR and DRC 'tool:', levels
     - +11.2 / +5,442
     - -7.0
     - 0, 385 M4.W.3 markers
     - 3.50% VDD
     - 18,361
   * - T10
     - a328ccc (ECO on T9)
     - ``cbd_top``
     - stopped in the ECO's routing (DRT-1231, twice)
     - +11.2 in the ECO's estimate
     - +6.5 in the ECO's estimate
     - 520 markers after two iterations
     - not reached
     - 28 hold buffers, 3 buffers resized
   * - K7
     - working tree ahead of 95366aa (``cmd_ready`` budget 600 ps)
     - ``cbd_rank``
     - FAIL (setup, port skew)
     - -4.1 / not read
     - +3.4
     - 0, 0
     - 0.39%
     - 48,793
   * - K8
     - working tree ahead of 95366aa (from K7's placement)
     - ``cbd_rank``
     - FAIL (routing, LVS, parasitics: 107 nets open after the ECO's swaps; hold)
     - +9.7 on open nets
     - -1.9
     - 0, 107 opens
     - not read
     - 57 cells swapped
   * - K8e
     - 6f96508 (ECO on K8's routing, by hand)
     - ``cbd_rank``
     - PASS
     - +12.9 / +2,179
     - +4.3
     - 0, 0
     - 0.38%
     - 48,690
   * - T11
     - 95366aa (ECO on a copy of T9)
     - ``cbd_top``
     - ECO routed clean; not signed off
     - +15.6 in the ECO's extraction
     - +9.9 in the ECO's extraction
     - 0, not read
     - not read
     - 35 hold buffers, 3 buffers resized
   * - T12
     - 95366aa with the rank's working tree (on R6's and K7's views)
     - ``cbd_top``
     - FAIL (pending rows of T9's fixed misses; port skew); open: IR and DRC 'tool:', levels
     - +17.9 / not read
     - +7.7
     - 0, 353 M4.W.3 markers
     - 3.50% VDD
     - 18,242 (160 hold buffers, 2 buffers resized in the ECO)
   * - R7
     - fe2856c (new machine, empty build)
     - ``cbd_counter``
     - PASS (repeats R6)
     - +4.1 / +2,268
     - +3.9
     - 0, 0
     - 0.73%
     - not read
   * - E3
     - fe2856c (ECO on R7)
     - ``cbd_counter_eco``
     - PASS (repeats E2)
     - +4.1 / +2,268
     - +4.0
     - 0, 0
     - 0.73%
     - 33 added, 15 removed
   * - K9
     - fe2856c (new machine, empty build, ECO in the flow)
     - ``cbd_rank``
     - PASS (repeats K8e)
     - +12.9 / +2,179
     - +4.3
     - 0, 0
     - 0.38%
     - 48,690
   * - T13
     - fe2856c (on R7's and K9's views)
     - ``cbd_top``
     - OPEN (IR and DRC 'tool:')
     - +25.7 / +5,426
     - +9.4
     - 0, 385 M4.W.3 markers
     - 3.50% VDD
     - 18,757 (272 hold buffers at global route, 48 in the ECO)
   * - ET1
     - e0e885e (T13 with the ECO counters)
     - ``cbd_top_eco``
     - OPEN (IR and DRC 'tool:'; hold at 2 endpoints, pending)
     - +25.7 / +5,426
     - -21.8 at 2 endpoints
     - 0, 385 M4.W.3 markers
     - 3.50% VDD
     - 18,757 (0 added or moved)
   * - ET1b
     - 0416a86 (ET1's database, timed again under the class pins' data check)
     - ``cbd_top_eco``
     - timing only (``--only timing,goals``): slack passes, hold pending row removed
     - +25.7 / +5,426
     - +9.4
     - not run
     - not run
     - 18,757 (0 added or moved)
   * - R8
     - f500eeb working tree (scan order by clock gate, branch balance at FF)
     - ``cbd_counter``
     - FAIL (setup -2.4 ps, ``sweep_ready`` to ``status_busy``)
     - -2.4 / not read
     - +4.5
     - 0, 0
     - not read
     - not read
   * - R9
     - f500eeb (balance at both corners, late leaf for ``status_busy``, timing ECO)
     - ``cbd_counter``
     - PASS
     - +13.2 / +2,277
     - +5.7
     - 0, 0
     - 0.73%
     - 8,281
   * - E4
     - f500eeb (ECO on R9)
     - ``cbd_counter_eco``
     - FAIL (setup -21.2 ps at 47 endpoints, ``c3_drop`` to the far bank's write data)
     - -21.2 / not read
     - not read
     - 0, not read
     - not read
     - 33 added, 15 removed
   * - R10
     - fd65869 (scan order by clock gate, no balance, timing ECO)
     - ``cbd_counter``
     - PASS
     - +9.0 / +2,273
     - +5.3
     - 0, 0
     - 0.73%
     - 8,312
   * - E5
     - fd65869 (ECO on R10)
     - ``cbd_counter_eco``
     - PASS
     - +9.7 / +2,274
     - +5.3
     - 0, 0
     - 0.73%
     - 34 added, 15 removed
   * - K10
     - fd65869 (scan order by clock gate, branch balance; 112 balance names fixed by hand after routing)
     - ``cbd_rank``
     - FAIL (slew: 6 pins at most 1.8 ps over 320 ps, pending)
     - +6.6 / +2,182
     - +7.0
     - 0, 0
     - 0.31%
     - 43,991 (2,208 hold buffers)
   * - K11
     - f49819f (K10's database before its ECO, repair stage again: slew margin, driver of a load pin)
     - ``cbd_rank``
     - PASS
     - +6.1 / +2,182
     - +7.4
     - 0, 0
     - 0.31%
     - 43,991 (2,208 hold buffers)
   * - T14
     - f49819f (on R10's and K10's views, signed off on K11's; port nets renamed on the routed database by ``runs/tools/port_net_names.tcl``)
     - ``cbd_top``
     - OPEN (port skew pending; IR and DRC 'tool:')
     - +11.0 / +5,425
     - +8.2
     - 0, 385 M4.W.3 markers
     - 3.50% VDD
     - 18,972 (3,221 hold buffers)
   * - ET2
     - f49819f (T14 with the ECO counters)
     - ``cbd_top_eco``
     - OPEN (port skew pending; IR and DRC 'tool:')
     - +11.0 / +5,425
     - +8.2
     - 0, 385 M4.W.3 markers
     - 3.50% VDD
     - 18,972 (0 added or moved)
   * - R11
     - 169ed09 (release run, clean checkout, ``make signoff``)
     - ``cbd_counter``
     - PASS
     - +9.0 / +2,273
     - +5.3
     - 0, 0
     - 0.73%
     - 8,312
   * - E6
     - 169ed09 (release run, ECO on R11)
     - ``cbd_counter_eco``
     - PASS
     - +9.7 / +2,274
     - +5.3
     - 0, 0
     - 0.73%
     - 34 added, 15 removed
   * - K12
     - 169ed09 (release run)
     - ``cbd_rank``
     - PASS
     - +6.1 / +2,182
     - +7.4
     - 0, 0
     - 0.31%
     - 43,991
   * - T15
     - 169ed09 (release run, on R11's and K12's views)
     - ``cbd_top``
     - FAIL (port skew at ``u_timer.busy_seen[4]``, 48.8 ps against 47.15; IR and DRC 'tool:')
     - +10.3 / +5,419
     - +8.8
     - 0, 353 M4.W.3 markers
     - 3.50% VDD
     - 19,010
   * - ET3
     - 169ed09 (release run, T15 with the ECO counters)
     - ``cbd_top_eco``
     - FAIL (port skew as T15; IR and DRC 'tool:')
     - +10.3 / +5,419
     - +8.8
     - 0, 353 M4.W.3 markers
     - 3.50% VDD
     - 19,010 (0 added or moved)

   * - R12
     - cd33911 (release 1.0, clean checkout, ``make signoff``)
     - ``cbd_counter``
     - PASS
     - +9.0 / +2,273
     - +5.3
     - 0, 0
     - 0.73%
     - 8,312
   * - E7
     - cd33911 (release 1.0, ECO on R12)
     - ``cbd_counter_eco``
     - PASS
     - +9.7 / +2,274
     - +5.3
     - 0, 0
     - 0.73%
     - 34 added, 15 removed
   * - K13
     - cd33911 (release 1.0)
     - ``cbd_rank``
     - PASS
     - +6.1 / +2,182
     - +7.4
     - 0, 0
     - 0.31%
     - 43,991
   * - T16
     - cd33911 (release 1.0, on R12's and K13's views)
     - ``cbd_top``
     - OPEN (IR and DRC 'tool:' only; port skew 42.3 ps against 47.15)
     - +9.6 / +5,398
     - +9.3
     - 0, 353 M4.W.3 markers
     - 3.50% VDD
     - 19,045
   * - ET4
     - cd33911 (release 1.0, T16 with the ECO counters)
     - ``cbd_top_eco``
     - OPEN (IR and DRC 'tool:' only)
     - +9.6 / +5,398
     - +9.3
     - 0, 353 M4.W.3 markers
     - 3.50% VDD
     - 19,045 (0 added or moved)
   * - R13
     - 76015d6 (every level built again; power and IR at SS, 0.63 V)
     - ``cbd_counter``
     - PASS (repeats R12; power 69.15 mW at SS)
     - +9.0 / +2,273
     - +5.3
     - 0, 0
     - 0.73% at SS
     - 8,312
   * - E8
     - 76015d6 (ECO on R13)
     - ``cbd_counter_eco``
     - PASS (repeats E7)
     - +9.7 / +2,274
     - +5.3
     - 0, 0
     - 0.73% at SS
     - 34 added, 15 removed
   * - K14
     - 76015d6
     - ``cbd_rank``
     - PASS (repeats K13; power 21.64 mW at SS)
     - +6.1 / +2,182
     - +7.4
     - 0, 0
     - 0.36% at SS
     - 43,991
   * - T17
     - 76015d6 (on R13's and K14's views)
     - ``cbd_top``
     - OPEN, 27 passed (IR and DRC 'tool:' only; port skew 42.3 ps against 47.15)
     - +9.6 / +5,398
     - +9.3
     - 0, 353 M4.W.3 markers
     - 4.25% VDD at SS
     - 19,045
   * - ET5
     - 76015d6 (T17 with the ECO counters)
     - ``cbd_top_eco``
     - OPEN, 28 passed (IR and DRC 'tool:' only)
     - +9.6 / +5,398
     - +9.3
     - 0, 353 M4.W.3 markers
     - 4.25% VDD at SS
     - 19,045 (0 added or moved)
   * - R14
     - cc17d99 (every level built again, with the small-range testbench)
     - ``cbd_counter``
     - PASS (repeats R13)
     - +9.0 / +2,273
     - +5.3
     - 0, 0
     - 0.73% at SS
     - 8,312
   * - E9
     - cc17d99 (ECO on R14)
     - ``cbd_counter_eco``
     - PASS (repeats E8)
     - +9.7 / +2,274
     - +5.3
     - 0, 0
     - 0.73% at SS
     - 34 added, 15 removed
   * - K15
     - cc17d99
     - ``cbd_rank``
     - PASS (repeats K14)
     - +6.1 / +2,182
     - +7.4
     - 0, 0
     - 0.36% at SS
     - 43,991
   * - T18
     - cc17d99 (on R14's and K15's views)
     - ``cbd_top``
     - OPEN, 27 passed (IR and DRC 'tool:' only; the planted fault caught)
     - +9.6 / +5,398
     - +9.3
     - 0, 353 M4.W.3 markers
     - 4.25% VDD at SS
     - 19,045
   * - ET6
     - cc17d99 (T18 with the ECO counters)
     - ``cbd_top_eco``
     - OPEN, 28 passed (IR and DRC 'tool:' only; the planted fault caught)
     - +9.6 / +5,398
     - +9.3
     - 0, 353 M4.W.3 markers
     - 4.25% VDD at SS
     - 19,045 (0 added or moved)
   * - T19
     - ac460ff (sign-off only, on T18's layout)
     - ``cbd_top``
     - OPEN, 27 passed (IR and DRC 'tool:' only; both planted faults caught)
     - +9.6 / +5,398
     - +9.3
     - 0, 353 M4.W.3 markers
     - 4.25% VDD at SS
     - 19,045
   * - ET7
     - ac460ff (sign-off only, on ET6's layout)
     - ``cbd_top_eco``
     - OPEN, 28 passed (IR and DRC 'tool:' only; both planted faults caught)
     - +9.6 / +5,398
     - +9.3
     - 0, 353 M4.W.3 markers
     - 4.25% VDD at SS
     - 19,045 (0 added or moved)

Records
-------

* ``sizing.rst``: the first synthesis and placement, and the choice of
  ``LIST_DEPTH``.
* ``port-timing.rst``: the rank's and the counter's unregistered ports, and
  the RTL change that followed.
* ``placement-48.rst``: all three levels placed at ``LIST_DEPTH`` 48, with the
  layout pictures ``cbd_counter_placed.png``, ``cbd_rank_placed.png`` and
  ``cbd_top_placed.png`` (from run P48s).
* ``routing.rst``: the clock trees, routing and full sign-off of every level
  in the first pass.
* ``closure.rst``: the top's grid, the merge of the partitions' layouts, the
  port skew and hold at the top, the ECO stage, and the rebuild of every
  level from an empty build (runs R4, K3 and T4), with the pictures
  ``cbd_counter_routed.png``, ``cbd_rank_routed.png`` and
  ``cbd_top_routed.png`` of those runs.
* ``third-pass.rst``: the rank's repair after global routing (runs K4 and
  K5), the ACL-drop ECO of the counter (E1), and the top's stopped run T5;
  ``cbd_rank_routed.png`` is now run K5.
* ``fourth-pass.rst``: why T5 stopped (the partitions on the tree builder's
  macro tree, and scan hops between gated branches), the top's new clock lines
  and scan order, and run T6; ``cbd_top_routed.png`` is now run T6.
* ``fifth-pass.rst``: the rebuild of every level on a new machine (R6, E2,
  K6), why the top's clock lines came out slower after routing than in the
  tree step, the lines' new corridor, the top's runs T7 to T10 and the timing
  ECO stage; ``cbd_top_routed.png`` is now run T9.
* ``sixth-pass.rst``: the rank's ``cmd_ready`` budget, runs K7, K8 and K8e, the
  timing ECO that routes every wire again (T11), and the top's run T12;
  ``cbd_top_routed.png`` is now run T12 and ``cbd_rank_routed.png`` run K8e.
* ``seventh-pass.rst``: the rebuild of every level from an empty build
  (R7, E3, K9), the top's port registers and run T13, the counter's own
  testbench, and the top of the ECO revision (ET1); ``cbd_top_routed.png`` is
  now run T13.
* ``eighth-pass.rst``: the class pins' hold (ET1b), the partitions' clock
  trees and scan order (R8 to R10, E4, E5, K10), the timing ECO's ORD-2018
  stop, and the hand-off views with the top's port-timing check;
  ``cbd_rank_routed.png`` is now run K10.
* ``ninth-pass.rst``: the rank's slew repair (K11), the top's balanced gated
  branches and output buffers, the top on the new partitions (T14) and its ECO
  revision (ET2); ``cbd_rank_routed.png`` is now run K11 and
  ``cbd_top_routed.png`` run T14.
* ``release.rst``: release 1.0, the run of ``make signoff`` at cd33911 from a
  clean checkout (R12, E7, K13, T16, ET4): the partitions pass, both tops are
  open on their 'tool:' rows only, and ``targets`` misses the placed count;
  and the first run at 169ed09 (R11, E6, K12, T15, ET3), which failed the
  top's port-skew window by 1.6 ps; ``cbd_top_routed.png`` is now run T16.
* ``power-at-ss.rst``: every level built again (R13, E8, K14, T17, ET5) and
  judged at the slow corner's 0.63 V for power and static IR drop, trial
  grids for the top's VSS drop on a floorplan, and the channel between the
  counter rows that ``targets`` now holds to 12 um; ``cbd_top_routed.png``
  is now run T17.
* ``small-range-bench.rst``: the top's small-range testbench, the two
  planted faults that the main testbench misses (the label fault and the
  empty-bucket fault), the check of the records' claims that the ports
  cannot show a case, every level built again (R14, E9, K15, T18, ET6),
  figure for figure as R13 to ET5, and both tops judged again (T19, ET7).
