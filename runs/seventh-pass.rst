Seventh pass: a clean rebuild, the top's port registers and the ECO revision's top
===================================================================================

This pass rebuilt every level on a new machine from an empty ``build/``,
with the make targets that ``make signoff`` chains, run side by side: the
counter (R7) and its ECO revision (E3), the rank from synthesis through its
timing ECO (K9), and the top on R7's and K9's views (T13). The top gives the
descriptor port registers a leaf buffer of their own, and its ECO revision,
the ECO counter in all four placements, is built and signed off for the
first time (ET1). A second testbench drives a counter partition alone.

The partitions
--------------

R7 repeats R6 exactly (``make views-cbd_counter`` in 15 minutes at 6
threads, ``SIGNOFF PASS cbd_counter: 28 passed``, setup +4.1 ps at SS, hold
+3.9 ps at FF), and E3 repeats E2 (33 cells added, 15 removed,
``SIGNOFF PASS cbd_counter_eco: 30 passed``).

K9 ran ``make views-cbd_rank`` from synthesis. Its ECO stage read and
repaired exactly what K8e's had, on the same routing:

::

    eco before: slow setup -2.1 hold 23.4 fast setup 94.7 hold 1.0
    eco: 57 cells made faster
    eco: 1 hold buffers
    eco: 109 nets to route again
    eco: every wire destroyed (48371 nets), routed again from the guides
    eco: 0 router violations
    eco after: slow setup 2.8 hold 21.2 fast setup 95.4 hold 3.6

K9 reached its views in 139 minutes at 6 threads, beside the counter's build
and a CI run. Its sign-off (``make signoff-cbd_rank SIGNOFF_ARGS=--record``)
ended ``SIGNOFF PASS cbd_rank: 27 passed``, and wrote into
``runs/signoff.csv`` exactly the figures of K8e (setup +12.9 ps at SS, hold
+4.3 ps at FF, port skew 31.9 ps, IR drop 0.38%). The hand-built K8e and the
committed flow therefore give the same rank.

The port registers at the top
-----------------------------

The port-skew window of a level counts from the mean clock arrival of all
its registers. At the top, 3,864 of those sit behind the match table's clock
gates, at 603.0 ps on average at SS in T12, against 573.5 ps for
``u_through``, so the mean (596.9 ps over 5,103 sinks) is pulled late. T12's
tree clocked the descriptor output registers up to 50.4 ps, and the
descriptor input registers (``u_through.s1_data``) up to 45.8 ps, ahead of
that mean, against a window of 47.15 ps. The top's flow now puts one buffer
on each leaf net of both groups (``CBD_LATE_REGISTERS``), as T4's tree had
for the outputs.

Run T13
~~~~~~~

T13 built the top from synthesis on R7's and K9's views at the Makefile's 12
threads. The tree step read:

::

    cts_post: 15 leaf nets of u_through.desc_out_data* made later by 1 buffers
    cts_post: 15 leaf nets of u_through.s1_data* made later by 1 buffers
    cts_post: top registers of core_clk at 657.7 ps (SS), 337.0 ps (FF)

Global routing added 272 hold buffers without overflow, and detailed routing
fell from 7,248 markers to 0 in 42 minutes (24 GB). The first ECO session
stopped after extraction with ``ORD-2018`` (``Pin is not ITerm or BTerm or
modITerm``) inside the timer's arrival threads. ``make handoff-cbd_top`` was
started again at once, and its ECO session read the same database without
error:

::

    eco before: slow setup 11.2 hold -8.9 fast setup 190.4 hold -11.8
    eco before: 0 setup and 15 hold endpoints below zero, 2 pins over the slew limit
    eco: 48 hold buffers
    eco: input176 from BUFx2_ASAP7_75t_L to BUFx6f_ASAP7_75t_L for its slew
    eco: input158 from BUFx2_ASAP7_75t_L to BUFx6f_ASAP7_75t_L for its slew
    eco: every wire destroyed (18607 nets), routed again from the guides
    eco: 0 router violations
    eco after: slow setup 8.1 hold 17.4 fast setup 190.9 hold 9.4
    eco after: 0 setup and 0 hold endpoints below zero, 0 pins over the slew limit

The cause of the crash was not found. A session that ended the same way
would stop the build, not pass it.

``make signoff-cbd_top SIGNOFF_ARGS=--record`` passed the port registers'
window at every corner:

::

    pass port_skew/func/SS/core_clk: 0.043919 ns (at most 0.04715), u_through.s3_valid$_SDFF_PN0_/CLK
      at 0.547, mean 0.591; 0 of 333 port registers over

That run failed only on two rows of ``signoff/pending`` with nothing left
under them (the window, and the levels item, which now reads R7's and K9's
passing reports), and kept the IR and DRC items open on their 'tool:' rows.
With both rows removed, a second run of the command on the same layout
(``signoff run signoff/cbd_top.toml --record``) ended:

::

    SIGNOFF OPEN cbd_top (not signed off): 27 passed; open: ir, drc; not applicable: frozen,
      antenna, rebuilt, faults, record

The 'tool:' rows were tried again with this run. The command, still version
1.6d, read 3.50% on VDD and 3.26% on VSS, and 385 M4.W.3 markers, as on T9.

.. list-table::
   :header-rows: 1

   * - Item
     - T12
     - T13
   * - setup at SS, func
     - +17.9 ps
     - +25.7 ps
   * - hold, worst corner
     - +7.7 ps at FF
     - +9.4 ps at FF
   * - port skew at SS
     - 50.4 ps at 12 of 333 port registers
     - 43.9 ps
   * - slew at SS
     - pass
     - pass (worst data pin 315.8 ps)
   * - static IR drop (command)
     - 3.50% VDD, 3.26% VSS
     - 3.50% VDD, 3.26% VSS
   * - DRC markers judged
     - 353 M4.W.3
     - 385 M4.W.3
   * - levels
     - the rank's own run (K7) fails
     - pass (R7, K9)
   * - top cells
     - 18,242
     - 18,757 (block 101,639)
   * - wire length
     - 213,323 um
     - 213,861 um

The project's own checks on R7, K9 and T13 pass (``make gatesim flat-sta
targets ir-top nested-pins``): every chain of every level shifts, no control
output is unknown after reset, and the targets pass (101,639 placed cells in
the block, utilization at the start 52.2% and 53.6%, channels of 12 um, SLVT
at most 1.2% of cells). Flat timing:

::

    PASS flat func slow: setup 14.4 ps (TNS 0.0), hold 17.4 ps (TNS 0.0), boundary setup 115.0 ps, hold 35.2 ps
    PASS flat func fast: setup 203.1 ps (TNS 0.0), hold 3.9 ps (TNS 0.0), boundary setup 264.6 ps, hold 12.0 ps
    PASS flat shift slow: setup 5436.4 ps (TNS 0.0), hold 22.5 ps (TNS 0.0), boundary setup 5564.4 ps, hold 57.5 ps
    PASS flat shift fast: setup 5656.9 ps (TNS 0.0), hold 6.3 ps (TNS 0.0), boundary setup 5702.8 ps, hold 26.2 ps

``make ir-top`` reads 1.246% on VDD and 1.643% on VSS, and ``make
nested-pins`` finds all 385 M4.W.3 markers on the M4 supply bars of the 32
nested register files. ``make gatesim-bad flat-bad`` saw every check fail on
its broken inputs. ``ir-bad`` and ``nested-pins-bad`` were not run in this
pass.

The counter alone
-----------------

The top cannot raise ``cfg_valid`` in the cycle that the working copy
changes, nor hold a sweep beat back at will, so three mutants had survived
the top's testbench: the counter's 25 (macro hold-off under scan shift) and
104 (first window's settings), and the top's 107 (the sweep's skid valid).
``tb/cbd_counter_tb.sv`` drives one counter partition at its own ports, with
random back-pressure on the sweep link, ``cfg_valid`` raised at the edge
that loads the working copy, and scan shifts in the middle of traffic. It
runs as an extra bench of the counter and of its ECO revision (three seeds,
``+acl_drop`` in the revision), and catches all three. Mutants now read
30 of 30 and 20 of 20 in the counter and in its ECO revision. The command
counts an extra bench only while working, so at a release the counter's
figures fall back to 96.7% and 95.0%, still above the bars. The top keeps
its survivors 18 (the macro hold-off again, which needs ``scan_en`` at the
top and would stop the gate-level run), 92 (equivalent) and 107 (not
reachable from the top's ports). The interface now says that a descriptor
in C3 or C4 while ``test_mode`` and ``scan_en`` are high is not counted.

The ECO revision's top
----------------------

The ECO counter keeps its pins, outline and grid, and its LEF differs from
R7's only in implant obstructions, so the top's routed database, netlist and
parasitics serve both revisions. ``make eco-top`` copies the top's final
database and merges the ECO counter's layout into all four placements with
the flow's own ``do-gds`` step. ``signoff/cbd_top_eco.toml`` holds the
revision to the top's ports, pins, outline, tree and placement, reads the ECO
counter's views and report, and counts the revision's added and moved
instances against 150.

The first sign-off of the revision read T13's own database, and failed
three items of its configuration: ``frozen`` (its start was the layout
itself), the ``eco_instances`` goal (no figure without ``frozen``), and the
counters' LEF, which differs from R7's abstract held in T13's database in ten
obstruction layers. It also had no row in ``runs/signoff.csv`` yet. ``make eco-top`` now also reads T13's DEF on the ECO
counter's abstract into the revision's own database (``eco/top_relink.tcl``:
120,314 instances, 18,687 nets, as in T13), which the configuration reads.
On it, ``frozen`` and the LEF comparison pass.

Both runs found a hold miss that T13 does not have:

::

    fail hold/func/FF: -0.021778 ns (at least 0), u_through.s2_data[87]$_DFF_P_/QN to u_counter2/in_class[7];
      2 of 11520 endpoints miss, by 0.04121 ns in all

The base counter leaves ``in_class[7]`` unused, so R7's views have no check
at that pin and T13's repair never saw one. The ECO counter reads the bit for
the ACL drop, and its fast view asks 89.4 ps of hold there (falling). The
top's net from ``u_through.s2_data[87]`` through one inverter arrives at
70 ps at FF, at ``u_counter0`` and ``u_counter2``. A hold buffer on that net
at the top, within the revision's 150 instances, or delay ahead of the bit's
register inside the ECO counter, would mend it. Neither has been run, and the
miss stands in ``signoff/pending``.

The last sign-off of the revision, with the stale rows removed
(``make signoff-cbd_top_eco SIGNOFF_ARGS=--record``), ended:

::

    SIGNOFF OPEN cbd_top_eco (not signed off): 27 passed; open: ir, drc, slack; not applicable:
      antenna, rebuilt, faults, record

``frozen``, ``macros``, ``levels`` (the ECO counter's E3 and the rank's K9)
and the goals pass. The revision adds and moves no instance at the top
(``eco_instances`` 0), and keeps T13's setup (+25.7 ps), IR figures and 385
DRC markers, all 385 on the nested register files' supply bars (``make
nested-pins`` with ``NESTED_GDS`` and ``NESTED_MARKERS`` set to the
revision's GDS and markers).

Open
----

* The top of the ECO revision misses hold by 21.8 ps at the two
  ``in_class[7]`` pins above.
* The 'tool:' rows of IR and DRC, at the top and at its ECO revision.
* T13's ECO session stopped once with ``ORD-2018``. The cause is not known.
* Where the incremental route's 520 markers of T10 came from.
* The counter's testbench repeats the clock and error-report blocks of the
  top's testbench.
