Eighth pass: the class pins' hold, the partitions' clock trees and the hand-off views
=====================================================================================

This pass took up the ECO revision's hold miss at the class pins (run ET1),
the rank's wide hold repair, the timing ECO's one-off stop in T13, and the
hand-off views. The partitions were rebuilt from placement with a new scan
order, and the rank with balanced gated branches (counter R8 to R10, its ECO
revisions E4 and E5, rank K10). The top was not rebuilt in this pass, so T13 and ET1, on R7's and K9's
views, remain the tops of record.

Hold at the class pins
----------------------

The base counter leaves ``in_class`` unread, so its views have no check there,
and the top held those pins with ``set_min_delay 0 -ignore_clock_latency``.
In ET1 the ECO counter's view adds its own hold check on ``in_class[7]``, and
OpenSTA put the two together without either clock latency:

::

    u_counter0/in_class[7]   0.0700 data arrival   0.0894 library hold time
                            -0.0194 slack (VIOLATED)          (ET1, FF)

With both latencies, the launching register at 322.4 ps and the counter's
clock pin at 215.7 ps at FF, the same path holds by a wide margin. The top's
SDCs now give every class pin a data check of 90 ps after its counter's clock
pin, the largest ``hold_rising`` of ``in_dest``, ``in_length`` and
``in_valid`` in R7's fast view. A data check is a zero-cycle check, whose
hold compares the next launch with the reference edge, so its margin is one
period more (1,033 ps in func, 10,090 ps in shift). In ``sta`` on T13's
routed database the check reads:

::

    943.0   clock core_clk (rise edge)   launch, u_through.s2_data[87]
   1333.3   data arrival time
   1256.7   data required time          counter clock pin 215.7 + 8.0 + 1033.0
     76.6   slack (MET)

Timed again under the new constraints, without any change to its layout,
ET1 holds at every corner (run ET1b, ``signoff run --only timing``: hold
+9.4 ps at FF, +14.7 ps at TT, +17.4 ps at SS, all on paths elsewhere), and
ET1's full run had already counted 0 instances added or moved at the top. The base top T13 passes the same timing
run unchanged. Its flow SDC carries the same check, which T13 meets by
76.6 ps, so its repair would not have touched those nets.

The clock trees
---------------

``make skew-LEVEL`` (``flow/lib/clock_skew.tcl``) reads each register's clock
arrival after the tree, late at SS and early at FF with the 5% derates, and
groups the registers by the clock gate they sit behind. Read on the earlier
builds:

.. list-table::
   :header-rows: 1

   * - Level, run
     - Spread SS / FF (ps)
     - Mean SS / FF (ps)
     - Tree buffers
     - Hold buffers at the tree
     - Hold buffers routed
   * - Counter, R7
     - 32.8 / 17.5
     - 266.4 / 136.5
     - 297
     - 592
     - 625
   * - Rank, K9
     - 95.2 / 59.5
     - 333.8 / 171.8
     - 1,543
     - 6,566
     - 6,955
   * - Top, T13 (``core_clk``)
     - 134.5 / 114.5
     - 676.9 / 362.1
     - 1,411
     - 2,789
     - not read


The builder puts the clock gates on a tree of their own beside the free
registers' tree, and each gated branch below its gate. In the rank the
branches' means lay between 150 and 185 ps at FF, the free registers at
187 ps. The hold repair at the tree saw 4,608 endpoints under its 12 ps
margin, 3,419 of them scan inputs. A scan hop between two gated branches
shares almost no clock path, so it carries the full derate of about 170 ps of
insertion on top of any difference in arrival, and the chains, stitched by
location alone, crossed branches at almost every hop. A typical one:

::

    175.1  excess_threshold_q[25]/CLK    free tree, 5 delay buffers
    202.2  lane[2].u_lane.byte_count_q[9]/CLK   behind u_count_gate
    -11.7  slack (VIOLATED)  QN to SI, at FF, before repair

Two changes go into the partitions' flow, the first for both partitions and
the second for the rank (the counter's reasons follow below):

* The chains take the flops of each clock gate one after another, in the
  order of their mean position along the serpentine (``flow/lib/scan_stitch.tcl``).
* After the tree, every gated branch and every leaf of the free tree whose
  registers come more than 6 ps ahead of the free registers' mean at both FF
  and SS gets a BUFx4 ahead of its gate, one a round
  (``flow/lib/cts_post.tcl``, ``CBD_BALANCE_TOLERANCE``). A branch that is
  early at FF only is left, because moving it can make it late at SS.

Two experiments from the rank's floorplan through the tree separated the two:
the scan order alone took the hold buffers at the tree from 6,566 to 2,585,
and a first balance, judged at FF alone, took another 260.

Read the same way after the tree (4_cts) and after routing (6_final, on the
extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Level, run
     - Spread SS / FF at the tree (ps)
     - Spread SS / FF routed (ps)
     - Mean SS / FF routed (ps)
     - Tree buffers
     - Hold buffers at the tree
     - Hold buffers routed
   * - Counter, R7
     - 32.8 / 17.5
     - not read
     - not read
     - 297
     - 592
     - 625
   * - Counter, R10 (scan order, no balance)
     - 31.1 / 21.0
     - 31.7 / 20.6
     - 259.2 / 129.9
     - 299
     - 358
     - 375
   * - Rank, K9
     - 95.2 / 59.5
     - not read
     - not read
     - 1,543
     - 6,566
     - 6,955
   * - Rank, K10 (scan order and balance)
     - 69.7 / 52.4
     - 54.1 / 28.6
     - 316.6 / 156.7
     - 1,598 (61 for the balance)
     - 2,137
     - 2,208

The spread is taken over every register, late at SS and early at FF, so it
holds the derates as well as the tree's own skew. The rank's spread at the
tree stays above the 30 ps setup uncertainty, since the balance only moves
branches later and the latest ones (the command gate, which is late on
purpose, and the far free leaves) stay where they are. The hold buffers fell
to a third, which is what the repair pays for.

The sign-off figures before and after:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS / hold FF (ps)
     - Placed cells
     - Cell area (um\ :sup:`2`)
     - Power (mW)
     - Port skew (ps)
   * - Counter R7
     - +4.1 / +3.9
     - 8,548
     - 1,160.3
     - 69.56
     - 16.3
   * - Counter R10
     - +9.0 / +5.3
     - 8,312
     - 1,144.1
     - 69.57
     - 20.2
   * - Rank K9
     - +12.9 / +4.3
     - 48,690
     - 6,525.5
     - 21.59
     - 31.9
   * - Rank K10
     - +6.6 / +7.0
     - 43,991
     - 6,183.7
     - 21.71
     - 27.4


The counter
~~~~~~~~~~~

The counter took three runs. R8 had both changes with the balance judged at
FF alone, and missed setup by 2.4 ps on ``sweep_ready`` to the free register
``status_busy``. The balance had raised the registers' mean arrival, from which
the port budgets count, to 19 ps after that register at SS. R9 judged the
balance at both corners, which for the counter moved the same 16 branches,
gave ``status_busy`` a leaf buffer of its own and ran the timing ECO stage,
which the counter's build now has too. It passed (``SIGNOFF PASS cbd_counter:
28 passed``, setup +13.2 ps, hold +5.7 ps), but its ACL-drop revision E4
missed setup by 21.2 ps:

::

    fail setup/func/SS: -0.021184 ns (at least 0), c3_drop$_DFF_P_/QN to
      u_bank1.u_byte_upper.u_macro/wdata_in[15]; 47 of 3111 endpoints miss

The balance had put a buffer ahead of the c3 gate (36 ps at SS), and the
register files, each clocked from the leaf nearest it, take their write data on
the one-cycle loop ahead of the registers. The counter's branches lay within
17.5 ps at FF already, so R10 keeps the scan order and the timing ECO and
leaves the balance to the rank. It passes with setup +9.0 ps and hold +5.3 ps,
and holds 375 hold buffers after routing against R7's 625, with 8,312 placed
cells against 8,548.

The ACL-drop ECO on R10 (E5) adds 34 cells (E3: 33, one more hold buffer)
and removes the same 15 buffers, which R10's build names as R5's did, and
ends ``SIGNOFF PASS cbd_counter_eco: 29 passed`` with setup +9.7 ps and hold
+5.3 ps. Its new flops join the chains (310, 307, 306 and 304 flops), and
``make gatesim-eco`` shifts every chain and passes the reset check.

The rank
~~~~~~~~

K10 has both changes. Its balance added 61 buffers in five rounds and left the
branches' means between 160.5 and 180.6 ps at FF and 331.4 and 365.2 ps at SS.
The repair after the tree saw 1,092 hold endpoints (K9: 4,112), and global
routing ended with setup +0.4 ps and hold +7.4 ps after the hand repair.

The balance's first buffers took their names from the gates' escaped names,
and the SPEF that the timing ECO's extraction wrote had ``\_`` in 112 net
names, which the reader refused (``STA-1670 ... 5_4_eco.spef line 15550,
syntax error``). ``cts_post.tcl`` now drops the escapes. K10's routed database
had those 112 nets and cells renamed by a one-off ``openroad`` session (names
only), and its timing ECO then ran on it. A build from the committed flow
gives the clean names from the start.

K10 routed clean after its timing ECO, which added one hold buffer and routed
every wire again from the guides (``eco after: slow setup 7.4 hold 22.5 fast
setup 96.1 hold 6.6``). The reroute left six input pins over the slew limit
(``_66023_/C`` to ``_66050_/C``), which the ECO's second round could not take,
since it repairs at a driver only. The sign-off ends ``SIGNOFF FAIL cbd_rank:
27 passed; failed: electrical``:

::

    fail slew/func/SS: 6 pins over; worst _66027_/C 0.3218 ns (at most 0.32)

The six pins are loads of ``net3787``, which one BUFx6f drives to 60 pins.
Every other check passes, with setup +6.6 ps at SS, hold +7.0 ps at FF, port
skew 27.4 ps and 0.31% of IR drop. The routed wire length grew by 6%
(230,287 um against K9's 216,370 um), the cost of the scan order. The miss is
in ``signoff/pending``. The fix is in the timing ECO's slew repair, which
should take the driver of a load pin's net, and has not been run.

The rank's scan chains still hold 1,664 flops each and shift in the
gate-level run, and its reset check passes (``make scan-sim-cbd_rank
xprop-cbd_rank``). ``cbd_rank_routed.png`` is now K10.

The top
-------

The top was not rebuilt in this pass. Read the same way on T13's tree,
``core_clk`` spreads over 134.5 ps at SS and 114.5 ps at FF, and 2,789 hold
buffers were added after the tree. Much of the spread is by design: the
descriptor port registers sit behind their own late leaf buffers so that the
port-skew window holds (``CBD_LATE_REGISTERS``), and the match table's 48 gated
branches hold most of the top's registers. The top's chains already take the
registers of one gated branch together (fourth pass). Balancing the top's
gated branches, with the port registers' leaves left where they are, is the
next step, and the top must be rebuilt on R10's and K10's views in any case.


The timing ECO's stop
---------------------

T13's first timing ECO session stopped after extraction:

::

    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
    sta::dbNetwork::vertexId ... sta::ArrivalVisitor::enqueueRefPinInputDelays
    ... sta::DispatchQueue::dispatch_thread_handler

The session had read the stage's SDC, which the flow writes with every input
delay's ``-reference_pin``, and then the project's constraints, which set the
same delays again against the register then nearest the mean. The stack is in
the timer's threads seeding arrivals from reference-pin input delays, so we
take the condition to be the second set of reference-pin delays read over the
first, with stale entries left for the threads to reach. We did not reproduce
it, since the restart passed on the same database. The timing ECO sessions and
the ACL-drop ECO now read the database and the project's constraints only
(``flow/lib/load_constrained.tcl``), so the condition no longer arises. The
timing ECO target is ``repair-LEVEL`` now and runs in every level's build.

IR drop and DRC
---------------

The top was not rebuilt, so its 'tool:' rows rest on T13 as before. We tried
to repeat the reading behind the IR rows with the project's own solver session
(``tests/ir``): with the grid above M6 made ideal and each partition left in
place to draw its whole current, the solver spread that current over the
partition's pin shapes and read 0.02 to 0.15 mV at the partitions, so it does
not model the command's single node, and the reading on the final top was not
repeated. The change was not kept. The own check still reads 1.25% on VDD
and 1.64% on VSS on T13 (``make ir-top``); with the counters' own 0.73% the
VSS rail totals 2.37% against 3%. ``make nested-pins`` was not run again,
since T13 and ET1 are unchanged.

Hand-off views
--------------

``make handoff`` writes GDS, netlist, LEF abstract, Liberty at SS, TT and
FF, SPEF and the func and shift SDCs of every level and both revisions into
``build/handoff/LEVEL``. The flow extracts with the platform's one set of RC
rules, so the one SPEF is handed off under each corner's name. The top's
Liberty and LEF are written one corner per session, from an SDC read without
port drivers or loads.

``make handoff-check`` times the top's Liberty inside a shell in ``sta`` and
compares every port with the routed top at the same corner. On T13 every
input's setup and hold agrees exactly, the descriptor and command outputs
within 1.4 ps, but it fails at 8 of 559 figures at SS and 15 at FF:

::

    scan_out[0]  output  model 852.58 ps  flat 876.52 ps  difference 23.94  (SS)

Those are ``scan_out`` and ``ring_out_data[2]`` on the south edge, each with a
long wire of about 30 fF from its last buffer to the pin. The model gives the
5 fF port load only the driver's sensitivity (8.5 ps), while the flat run sees
it at the far end of the wire (32 ps). The top's views therefore understate
those outputs by up to 24 ps at SS and 26 ps at FF until the top puts a buffer
at those pins. The check stands as a listed miss. ``make handoff-check-bad``
sees a setup arc shifted by 20 ps, a missing model and a table without its
closing count each fail.

The check found a second fault, in the partitions' views: ``set_load`` in the
SDC stayed in every output arc's base delay while the table added the load
again, so the counter's ``sweep_valid`` read 408.5 ps at SS against 394.2 ps
flat. ``flow/lib/views.tcl`` now sets ``set_load`` aside as well, and R10's,
E5's and K10's views were written that way. T13 was built on R7's and K9's
views, which carried the extra delay on the partitions' outputs, which is
pessimistic.


What was not run
----------------

* The top on R10's and K10's views, and so the top's and the ECO revision's
  sign-off, flat timing, the top's scan shift and ``make ir-top`` and
  ``make nested-pins`` on them. T13 and ET1 remain the tops of record.
* ``make flat-sta`` on the new partitions, since their top does not exist yet.
* The reading behind the IR 'tool:' rows on a final top (see above).
* ``make handoff`` in full; its targets were run level by level on what was
  built.

