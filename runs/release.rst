Release runs of ``make signoff``
================================

Release 1.0 is the run of ``make signoff`` at commit cd33911 (runs R12, E7,
K13, T16 and ET4). The first run, at 169ed09, is recorded after it.

Release 1.0: commit cd33911 (runs R12, E7, K13, T16 and ET4)
------------------------------------------------------------

Every level and both revisions from a clean checkout with an empty
``build/``, at the threads fixed in the Makefile (6 for a partition, 12 for
the top, 4 for the ACL-drop counter), followed by the full sign-off of each
level, the project's own checks of both revisions and the hand-off views.
The run went through every phase. Its verdicts: the counter, the ACL-drop
counter and the rank **SIGNOFF PASS**; the top and the ACL-drop top
**SIGNOFF OPEN** on their two 'tool:' rows only (``ir`` and ``drc``). The
design is therefore **not signed off at the top**. Of the project's own
checks one fails, as a listed miss: ``targets`` reads 96,284 placed standard
cells against 99,000 to 121,000. That miss is why ``make signoff`` ends with
exit status 2. Nothing was changed or rerun by hand during the run.

The run
~~~~~~~

* Commit cd33911, cloned into an empty folder with the specification's
  locked files beside it, so that all five sign-offs compared them (``lock``
  passed in each). ``build/`` was created by the run.
* Command: ``make signoff``, with its start and end times written around it:

  ::

      release: start 2026-12-25T12:57:20Z at cd3391135cb3b3ff4647ba259411a175f9b523eb
      signoff: phase 1 partitions at 2026-12-25 12:57:20 UTC
      signoff: phase 2 top at 2026-12-25 16:18:32 UTC
      signoff: phase 3 top sign-off at 2026-12-25 17:59:28 UTC
      signoff: phase 4 result checks and hand-off at 2026-12-25 18:25:49 UTC
      signoff: phase end at 2026-12-25 18:31:13 UTC
      release: end 2026-12-25T18:31:13Z exit 2

* Wall time: 5 h 34 min. Phase 1 took 28 minutes longer than at 169ed09:
  the rank's timing ECO with its reroute of every wire ran 87 minutes (63 at
  169ed09) on the same database and logged the same repairs; nothing else
  ran beside it then. The top took 101 minutes from synthesis to its merged
  GDS and picture (83 at 169ed09); the two top sign-offs took 26 minutes
  side by side.
* For about three minutes at the start of phase 1, two single-threaded
  readings of global-route databases from an earlier top build ran beside
  it in other folders; nothing else ran on the machine during the run.
* The sign-off command is version 1.6d.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells placed
     - Power (mW)
   * - R12
     - ``cbd_counter``
     - ``SIGNOFF PASS``, 28 passed
     - +9.0
     - +5.3
     - 8,312
     - 69.57
   * - E7
     - ``cbd_counter_eco``
     - ``SIGNOFF PASS``, 29 passed (34 added, 15 removed, 0 moved)
     - +9.7
     - +5.3
     - 8,331
     - 69.58
   * - K13
     - ``cbd_rank``
     - ``SIGNOFF PASS``, 28 passed
     - +6.1
     - +7.4
     - 43,991
     - 21.71
   * - T16
     - ``cbd_top``
     - ``SIGNOFF OPEN``, 27 passed; open: ir, drc ('tool:')
     - +9.6
     - +9.3
     - 19,045
     - 108.65
   * - ET4
     - ``cbd_top_eco``
     - ``SIGNOFF OPEN``, 28 passed; open: ir, drc ('tool:') (0 added or moved at the top)
     - +9.6
     - +9.3
     - 19,045
     - 108.65

The partitions repeat R11, E6 and K12 (and R10, E5, K11): every figure that
the sign-off records in ``runs/signoff.csv`` is unchanged, the ECO stages
logged the same repairs, and the netlists and layout pictures are byte for
byte the same. Each partition passes one item more than at 169ed09, the
``lock`` comparison.

The top
~~~~~~~

* ``clocks`` passes in both tops: port skew at SS is 42.3 ps against the
  47.15 ps window, at ``u_command.cmd_data[8]`` (553.0 ps against the mean
  of 595.3 ps), 0 of 332 port registers outside; 25.6 ps at TT and 20.5 ps
  at FF. The ``busy_seen`` registers' late leaf (CTS logged "4 leaf nets of
  u_timer.busy_seen* made later by 1 buffers") took T15's 48.8 ps register
  inside. Clock skew 76.6 ps, clock slew 44.0 ps.
* Setup +9.6 ps at SS, hold +9.3 ps at FF, shift setup +5,397.7 ps;
  23,788 timed endpoints; cell area 3,409.4 um\ :sup:`2`; wire length
  214,063 um; 0 router violations.
* The timing ECO before routing again read setup +8.0 ps and hold +0.2 ps at
  SS and -4.9 ps at FF in the flow's extraction (23 hold endpoints below
  zero, 1 pin over the slew limit); it added 126 hold buffers and swapped 18
  buffers for stronger ones for the slew at input and partition pins (3 pins
  driven by the partitions left as they are); after the reroute of every
  wire: setup +9.6 ps, hold +9.3 ps, 0 violations.
* ``ir``: 3.50% on VDD and 3.26% on VSS at one node in a partition's centre
  (open, 'tool:', as in every top run since T4).
* ``drc``: 353 M4.W.3 markers, all on the supply bars of the register files
  nested in the counters (``make nested-pins``: 353 of 353, both revisions)
  (open, 'tool:').
* Coverage at the top 99.6% of lines and 99.4% of branches; mutants 29 of 30
  and 18 of 20 (control), as in T13 to T15.

Own checks
~~~~~~~~~~

Every check ran on this run's layouts; each line is the check's own summary.

* Scan shift and four-state reset (``make gatesim``, ``make gatesim-eco``):
  every chain shifts at every level (counter 4 chains, rank 4, top 23 with
  5,168 shift cycles; the ACL-drop counter 4 chains with 684 shift cycles,
  alone and inside the top), and reset leaves no control output unknown.
* Flat timing (``make flat-sta``): func setup +6.7 ps at SS, hold +5.3 ps at
  FF, across the boundaries +115.0 ps and +23.9 ps; shift setup +5,411.1 ps
  and hold +5.9 ps. ECO revision (``make flat-sta-eco``): func +6.7 ps and
  +5.3 ps, shift +5,411.1 ps and +5.9 ps.
* ``make targets``: misses only the placed count, 96,284 standard cells
  (top 19,045, four counters of 8,312, rank 43,991) against 99,000 to
  121,000; the ECO revision's count is 96,360 (``make targets-eco``). Every
  other target passes: channels 12 um, SLVT 0.8%, 1.1% and 1.1% of cells,
  one descriptor a cycle, latency 5 cycles, window close 1,044 cycles over
  the list.
* ``make ir-top``: VDD 8.73 mV (1.247%), VSS 11.51 mV (1.644%), limit 2%.
* ``make handoff-check-all``: the top's Liberty against the routed top, 559
  port figures, worst 1.50 ps at SS and 1.44 ps at FF, in both revisions.
* Bad inputs: ``gatesim-bad``, ``flat-bad``, ``ir-bad``,
  ``nested-pins-bad`` and ``handoff-check-bad`` each failed every bad input.

Hand-off files of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` wrote, under ``build/handoff/<level>/`` for
``cbd_counter``, ``cbd_rank``, ``cbd_top``, ``cbd_counter_eco`` and
``cbd_top_eco``: ``<design>.gds``, ``<design>.v``, ``<design>.lef``,
``<design>_SS.lib``, ``<design>_TT.lib``, ``<design>_FF.lib``,
``<design>_SS.spef``, ``<design>_TT.spef``, ``<design>_FF.spef``,
``<design>.func.sdc`` and ``<design>.shift.sdc`` (the ECO folders name the
designs ``cbd_counter`` and ``cbd_top``, as their layouts do). They are
build products and are not committed; the same command rebuilds them from
this commit. The tops' views carry the two open 'tool:' items above.

Picture
~~~~~~~

``cbd_top_routed.png`` is now run T16's. The counter's and the rank's
pictures of this run are byte for byte those in ``cbd_counter_routed.png``
and ``cbd_rank_routed.png``.

The first run: commit 169ed09 (runs R11, E6, K12, T15 and ET3)
--------------------------------------------------------------

This is the first run of ``make signoff`` meant as release 1.0: every level
and both revisions from a clean checkout with an empty ``build/``, at the
threads fixed in the Makefile (6 for a partition, 12 for the top, 4 for the
ACL-drop counter), followed by the full sign-off of each level, the project's
own checks of both revisions and the hand-off views. It did not go through:
the top and its ECO revision fail the sign-off's port-skew window at SS by
1.6 ps at one register. **Release 1.0 has not been made**, and nothing is
signed off at the top. What failed, why, and the change that follows are
given below; the release is the next run of the same command that goes
through.

The run
~~~~~~~

* Commit 169ed09, cloned into an empty folder; ``build/`` created by the run.
* Command: ``make signoff``, with its start and end times written around it.
  It printed each phase's start:

  ::

      release: start 2026-12-25 07:16:23 UTC at 169ed0905bdf3d27ed40e537136771c18063eab2
      signoff: phase 1 partitions at 2026-12-25 07:16:23 UTC
      signoff: phase 2 top at 2026-12-25 10:09:10 UTC
      signoff: phase 3 top sign-off at 2026-12-25 11:31:57 UTC
      signoff: phase 4 result checks and hand-off at 2026-12-25 12:03:22 UTC
      signoff: phase end at 2026-12-25 12:10:24 UTC
      release: end 2026-12-25 12:10:24 UTC exit 2

* Wall time: 4 h 54 min. Phase 1 is the rank's path: synthesis to the end of
  global routing in 17 minutes, detailed routing 70 minutes, the timing ECO
  with its reroute of every wire 63 minutes, then finish, views and its
  sign-off. The
  counter, its ECO revision and their sign-offs ran beside it and ended
  earlier. The top took 83 minutes from synthesis to its merged GDS and
  picture; the two top sign-offs took 31 minutes side by side. For about ten
  minutes of phase 3 a top build of the next change ran beside them in
  another build folder at 12 threads, until it was paused.
* The sign-off command is version 1.6d. The partitions' three sign-off runs
  found no ``../shared/lock`` beside the clean checkout and marked ``lock``
  not applicable ("there is no ../shared/lock, so nothing was compared").
  The locked files were then put beside the checkout, ``signoff lock`` passed
  on it (``LOCK PASS``, 0 of 3 locked files missing or changed), and the two
  tops' runs compared them (``lock`` passed in both).

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells placed
     - Power (mW)
   * - R11
     - ``cbd_counter``
     - ``SIGNOFF PASS``, 27 passed
     - +9.0
     - +5.3
     - 8,312
     - 69.57
   * - E6
     - ``cbd_counter_eco``
     - ``SIGNOFF PASS``, 28 passed (34 added, 15 removed, 0 moved)
     - +9.7
     - +5.3
     - 8,331
     - 69.58
   * - K12
     - ``cbd_rank``
     - ``SIGNOFF PASS``, 27 passed
     - +6.1
     - +7.4
     - 43,991
     - 21.71
   * - T15
     - ``cbd_top``
     - ``SIGNOFF FAIL``, 26 passed; failed: clocks; open: ir, drc
     - +10.3
     - +8.8
     - 19,010
     - 108.63
   * - ET3
     - ``cbd_top_eco``
     - ``SIGNOFF FAIL``, 27 passed; failed: clocks; open: ir, drc (0 added or moved at the top)
     - +10.3
     - +8.8
     - 19,010
     - 108.63

The partitions repeat runs R10, E5 and K11 exactly: every figure that the
sign-off records (``runs/signoff.csv``) is unchanged, the ECO stages logged
the same repairs (the counter: 4 hold buffers, three attempts through
DRT-1231; the rank: 1 hold buffer and ``place3788`` from BUFx6f to BUFx8,
every wire routed again with 0 violations), and the netlists and SPEF differ
from theirs only in net names that carry the checkout's path.

The top's failure
~~~~~~~~~~~~~~~~~

Both tops fail one item of ``clocks``:

::

    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.048783 ns (at most 0.04715), u_timer.busy_seen[4]$_DFF_P_/CLK at 0.5465, mean 0.5953; 1 of 332 port registers over

T14 had two port registers outside, ``u_through.s1_valid`` (48.8 ps) and a
second one. The flow's late leaf for ``s1_valid`` (commit b5f8915) took it
inside; the register left outside is ``u_timer.busy_seen[4]``, which samples
the rank's busy pin, at 48.8 ps ahead of the mean against 47.15 ps. The
port-skew rows had been taken off the pending list for this run, since the
late leaf was expected to close the item, so the check fails instead of
standing open. The rows are back on the list with this run's figure.

The change that follows (commit after 169ed09): ``CBD_LATE_REGISTERS`` in
``flow/cbd_top/config.mk`` also gives the ``u_timer.busy_seen`` registers one
buffer ahead of their clock pins (four leaf nets). Release 1.0 above is the
whole ``make signoff`` again with it (T16).

The rest of the top's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Setup +10.3 ps at SS, hold +8.8 ps at FF, shift setup +5,419.3 ps;
  clock slew 48.3 ps; 23,788 timed endpoints; cell area 3,407.0
  um\ :sup:`2`; wire length 214,135 um; 0 router violations.
* The timing ECO before routing again: setup +4.8 ps and hold -1.6 ps at SS
  and -4.1 ps at FF in the flow's extraction, 10 hold endpoints below zero;
  69 hold buffers and 23 buffers swapped for stronger ones for the slew at
  input and partition pins (3 pins, driven by the partitions, left); after the
  reroute of every wire: setup +10.3 ps, hold +8.8 ps, 0 violations.
* ``ir``: 3.50% on VDD and 3.26% on VSS at one node in a partition's centre
  (open, 'tool:', the same figures as T14).
* ``drc``: 353 M4.W.3 markers (T14: 385), all on the supply bars of the
  register files nested in the counters by ``make nested-pins`` (353 of 353,
  both revisions) (open, 'tool:').
* ``levels`` passes on both tops: the partitions' sign-offs of this run are
  on the GDS that the tops merged.
* Coverage at the top 99.6% of lines and 99.4% of branches; mutants 29 of 30
  and 18 of 20 (control), as in T13 and T14.

Own checks
~~~~~~~~~~

Every check ran on this run's layouts; each line is the check's own summary.

* Scan shift and four-state reset (``make gatesim``): every chain of the
  counter (4 chains, 676 shift cycles), the rank (4, 3,392) and the top
  (23, 5,168) shifts, and reset leaves no control output unknown.
  ``make gatesim-eco``: the ACL-drop counter alone (4 chains, 684 shift
  cycles) and inside the top with the base rank (23 chains) pass both.
* Flat timing (``make flat-sta``): func setup +6.7 ps at SS, hold +5.3 ps at
  FF, across the boundaries +82.2 ps and +21.2 ps; shift setup +5,431.0 ps
  and hold +6.4 ps. ECO revision (``make flat-sta-eco``): func +6.7 ps and
  +5.3 ps, shift +5,431.0 ps and +6.5 ps.
* ``make targets``: misses only the placed count, 96,249 standard cells
  (top 19,010, four counters of 8,312, rank 43,991) against 99,000 to
  121,000; the ECO revision's count is 96,325 (``make targets-eco``). Every
  other target passes: channels 12 um, SLVT 0.8%, 1.1% and 1.1% of cells,
  one descriptor a cycle, latency 5 cycles, window close 1,044 cycles over
  the list.
* ``make ir-top``: VDD 8.72 mV (1.246%), VSS 11.51 mV (1.644%), limit 2%.
* ``make handoff-check-all``: the top's Liberty against the routed top, 559
  port figures, worst 1.49 ps at SS and 1.44 ps at FF (ECO revision 1.50
  and 1.43 ps).
* Bad inputs: ``gatesim-bad``, ``flat-bad``, ``ir-bad``,
  ``nested-pins-bad`` and ``handoff-check-bad`` each failed every bad input
  for its own reason.

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` wrote, under ``build/handoff/<level>/`` for
``cbd_counter``, ``cbd_rank``, ``cbd_top``, ``cbd_counter_eco`` and
``cbd_top_eco``: ``<design>.gds``, ``<design>.v``, ``<design>.lef``,
``<design>_SS.lib``, ``<design>_TT.lib``, ``<design>_FF.lib``,
``<design>_SS.spef``, ``<design>_TT.spef``, ``<design>_FF.spef``,
``<design>.func.sdc`` and ``<design>.shift.sdc`` (the ECO folders name the
designs ``cbd_counter`` and ``cbd_top``, as their layouts do). These are the
views of a run that failed its sign-off at the top, so they are not a
release.

Pictures
~~~~~~~~

``cbd_top_routed.png`` was run T15's until release 1.0. The pictures that this run drew of
the counter and the rank are byte for byte those of R10 and K11 in
``cbd_counter_routed.png`` and ``cbd_rank_routed.png``.
