Power and static IR drop at SS, and the channels between the rows
=================================================================

Runs R13, E8, K14, T17 and ET5. The specification's locked limits now set
the power corner to SS (``[power]`` with ``corner = "SS"``), so the sign-off
command judges power and static IR drop of every level at 0.63 V and 100 C,
where the requirements set every target. The same commits made two checks
of the project stricter:

* ``make ir-top`` (and the new ``make ir-top-eco`` for the ACL-drop top)
  takes the SS supply of 0.63 V and the cells' power at SS from the top's
  sign-off run, in place of 0.70 V and typical power;
* ``targets`` holds every gap between two partitions to the 12 um channel
  limit, the gap between the south and north counters included, where it
  had printed that gap for information only.

The run
-------

The build folder of the machine was empty, so every level was built again
from a clean checkout at commit 76015d6, at the threads fixed in the
Makefile, in the phases of ``make signoff``, with one change of order: the
top started as soon as both partitions' views were written, while the
partitions' sign-offs were still running. Commit 76015d6 sets the
partitions' logic power at SS in the top's sign-off configurations (counter
2.41 mW, rank 3.71 mW, from the first attempt below), beside the memory
budget.

Phase 1 started at 12:20 UTC. Both partitions' views were written by
14:58, when the top's build (phase 2) started; it ended at 16:33 with the
partitions' sign-offs. Phase 3 ran from 16:33 to 17:04 and phase 4 from
17:04 to 17:13. Phase 3 ends with an error because ``targets`` and
``targets-eco`` fail (below); both tops end SIGNOFF OPEN on their 'tool:'
rows, and every other check of phases 3 and 4 passes.

An earlier attempt of the same rebuild, on commits 4c4f31e to 76015d6,
built and signed off the partitions with the same figures, which gave the
logic power that 76015d6 takes, and built the top. The machine was
restarted during the tops' sign-offs, before their results were read, and
its build folder was lost; none of its top figures is used here.

Every partition figure in ``runs/signoff.csv`` but power repeats release
1.0 (R12, E7, K13): setup, hold, cells, wire length and the rest are the
same, so the layouts are the same. The tops repeat T16 and ET4 in the same way: setup +9.6 ps
(shift +5,398 ps), hold +9.3 ps, port skew 42.3 ps against 47.15 ps, 19,045
placed cells, 0 router violations and 353 M4.W.3 markers, and the routed
picture is byte for byte that of T16.

Power and IR drop at SS
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Power at SS (at TT in release 1.0)
     - Static IR drop at SS, the command's (share)
   * - R13
     - ``cbd_counter``
     - PASS, 28 passed
     - 69.15 mW (69.57 mW)
     - 0.73% VDD (4.60 mV), 0.72% VSS (1%)
   * - E8
     - ``cbd_counter_eco``
     - PASS, 29 passed
     - 69.16 mW (69.58 mW)
     - 0.73% VDD (4.60 mV), 0.72% VSS (1%)
   * - K14
     - ``cbd_rank``
     - PASS, 28 passed
     - 21.64 mW (21.71 mW)
     - 0.36% VDD (2.28 mV), 0.36% VSS (1%)
   * - T17
     - ``cbd_top``
     - OPEN, 27 passed; ir and drc on 'tool:' rows
     - 105.97 mW (108.65 mW)
     - 4.25% VDD (26.8 mV at ``u_counter3``), 3.95% VSS (24.9 mV at
       ``u_counter0``) (2%)
   * - ET5
     - ``cbd_top_eco``
     - OPEN, 28 passed; ir and drc on 'tool:' rows
     - 105.97 mW (108.65 mW)
     - 4.25% VDD, 3.95% VSS, as T17 (2%)

The partitions' power counts each register file and SRAM at its fake
Liberty power (66.74 mW of the counter's 69.15 mW at SS). Their own logic
draws 2.41 mW (counter) and 3.71 mW (rank) at SS.

The sign-off command puts each partition's whole current at one node in
its centre, so its top figures stay open on their 'tool:' rows. The
project's own check spreads each partition's current over the vias where
the top feeds it, at 0.63 V, with the top's cells at their SS power from
the sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Power taken
     - VDD
     - VSS
   * - ``make ir-top`` on T17
     - 22.41 mW a counter (2.41 mW of logic from R13 and eight register
       files of 2.5 mW), 9.71 mW for the rank (3.71 mW from K14 and four
       SRAMs of 1.5 mW), 6.62 mW for the top's 120,777 cells
     - 9.49 mV, 1.507%, at a via of ``u_counter0``
     - 12.53 mV, 1.988%, at a via in ``u_counter2``'s south-west corner
   * - ``make ir-top-eco`` on ET5
     - as T17, with E8's logic (2.41 mW) and ET5's cells
     - 9.50 mV, 1.507%
     - 12.53 mV, 1.989%

Both pass against the top's 2% (12.6 mV). VSS keeps 0.07 mV, about 0.01
points, near the 1.970% of the trial grid below. At the
typical corner's 0.70 V, T16 read 1.25% and 1.64%. Added to a counter's own
0.73%, a cell in ``u_counter2`` sees at most 2.72% of drop from the sites,
against 3%. ``make ir-bad`` failed on each of its three bad inputs.

Trial grids for the top's VSS drop
----------------------------------

Before the top was built, its floorplan was built in a scratch checkout on
the placed partitions' abstracts (``TOP_VIEWS=abstract``, 3 threads), and
``make ir-top`` read it with the top's cells left out (``IR_CELL_POWER=none``)
and given partition power. On that floorplan, at 0.70 V and 23.0 mW a
counter and 9.7 mW for the rank, it read 1.638% on VSS, against 1.644% for
T16's routed top with its cells, so the floorplan stands for the routed grid.
At 0.63 V:

.. list-table::
   :header-rows: 1

   * - Grid
     - Partition power
     - VDD
     - VSS
   * - As built (M7 straps at a 10.8 um pitch)
     - 23.0 and 9.7 mW
     - 1.528%
     - 2.022% at ``u_counter2``'s south-west corner
   * - As built
     - 22.41 and 9.2 mW
     - 1.489%
     - 1.970%
   * - M7 straps at a 5.4 um pitch
     - 23.0 and 9.7 mW
     - 1.454%
     - 1.674%
   * - Bump nets swapped (VSS in the south-west corner)
     - 23.0 and 9.7 mW
     - 1.616%
     - 2.294% at ``u_counter0``'s north-west corner

The denser M7 straps took the VSS drop down by 2.2 mV. The same trial top,
placed and routed globally at 3 threads, ended global routing with no
overflow and used 0.03% of M7 for signals. It was not built: the grid as
built meets the top's 2% share at SS (above), and it keeps the top's layout
that release 1.0 signed off. The VSS margin is small and is listed as a
weakness in the README.

Channels between the rows
-------------------------

``targets`` on T17 (phase 3) fails on three figures: the placed count,
96,284 standard cells against 99,000 to 121,000, as in release 1.0, and the
two gaps between the rows, each 90.99 um against 12 um:

.. code-block:: text

   channel u_counter0-u_counter1        12 um    -   12  PASS
   channel u_counter1-u_rank            12 um    -   12  PASS
   channel u_counter2-u_counter3        12 um    -   12  PASS
   spine u_counter2-u_counter0       90.99 um    -   12  FAIL
   spine u_counter3-u_counter1       90.99 um    -   12  FAIL
   targets: FAIL, 3 missed, 0 not measured

The band runs from y 43.47 to 134.46 um, between the south counters' top
edge and the north counters' bottom edge. The counters came out 42.39 um
tall, against the 74 um planned, and the rank partition 113.13 um square, so
a 2:1 outline around them leaves this band between the rows; it holds the
spine and the through path's first stages and is mostly filler. The
specification ("Top outline") weighs the other arrangements, and none meets
both the 2:1 shape and the 12 um channels. The floorplan is unchanged, and
the miss is listed in ``signoff/pending``. ``targets-eco`` gives the same
gaps on ET5, and 96,360 placed cells.
