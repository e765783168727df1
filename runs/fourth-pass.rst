Fourth pass: the top's clock tree
=================================

This pass found why run T5 stopped in the clock tree step, changed the top's
tree and scan order, and built the top again (T6) on the same partition
views as T5: the counter's R5 and the rank's K5.

Why T5 stopped
--------------

The tree step of T5 was run again on T5's placement, stopped ahead of the
repair, and the clock arrival of every top register read at SS and FF in the
same session, on the placement estimate with the tree step's M5 clock wires.
The figures below are from a rerun at 4 threads (1,465 hold endpoints below
zero, against 1,627 in a rerun at T5's 12). Three things showed.

* The tree builder put the five partitions and the 56 clock gates on one
  macro tree (``Clock net "core_clk" for macros has 61 sinks``), clustered in
  fours over up to 226 um, and delayed everything to the partitions'
  insertion delay of 200 to 340 ps at SS. The top's registers came at up to
  747 ps at SS, with the partitions' clock pins at 329 to 434 ps.
* On that tree the match table's gated branches spread over 82 ps at SS
  (665 to 747 ps) and 52 ps at FF, and the S4 registers sat at 642 to
  647 ps, ahead of all of them.
* The top's chains were ordered by location alone, and the match table's
  48 entries lie interleaved, so the chains hopped between gated branches
  thousands of times. Every such hop carries the skew between its branches
  into a hold check that has no logic in it. The worst, from
  ``u_match.s4_length[76]`` to ``u_match.entry_gen[15].length[2]/SI``, read
  -91.7 ps at FF in the 12-thread rerun, with the capture clock behind 12
  delay buffers that the launch does not share.

Of the 6,446 hold endpoints below the 30 ps margin after the tree, 1,465 were
below zero and nearly all of the rest were scan hops inside one branch, whose
hold is 12 to 20 ps at FF with a clock-to-output of 30 ps. So the 30 ps
margin, set after T3, gave almost every one of the 5,500 scan flops a hold
buffer, and the cross-branch hops took several each. T4 had needed about
10,000 new cells for the same reason and stayed just under the buffer limit;
T5 did not.

Changes
-------

* ``flow/lib/cts_pre.tcl`` holds the partitions' clock pins off the tree
  builder (``CBD_PARTITION_MASTERS``). ``flow/lib/cts_post.tcl`` then hangs
  each on a line of BUFx12 from a root buffer beside the clock port, one
  about every 60 um (an unbuffered clock wire of 180 um took 180 ps at SS on
  the placement estimate). It adds delay ahead of the top's tree, or between
  a partition's last buffer and its pin, until each partition's registers,
  taken at the middle of the slow view's insertion delay (cbd_counter
  203 ps, cbd_rank 259 ps), meet the mean arrival of the top's registers at
  SS within 10 ps.
* ``flow/cbd_top/scan_stitch.tcl`` keeps each clock branch's flops together:
  the branches follow the chain's loop order of their centres, and each
  branch's flops the same order among themselves. The placed wirelength grew
  from 169,547 to 178,226 um (5%).
* The top repairs hold to the levels' 12 ps, and T3's extra buffer ahead of
  the descriptor output registers is dropped, since those registers now come
  late in the new tree.

Probes of the tree step, each stopped before repair:

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold below 0
     - Hold below 12 ps
     - Hold below 30 ps
     - Top registers at SS
   * - T5's (placement and flow of T5)
     - 1,465
     - not read
     - 6,446
     - 158 to 747 ps
   * - partitions on lines, T5's placement
     - 1,217
     - 2,429
     - 6,511
     - 158 to 691 ps
   * - partitions on lines, chains by branch (T6)
     - 336
     - 1,102
     - 6,235
     - 156 to 591 ps

Two other settings were tried in the same probes. ``-balance_levels`` changed
nothing, and ``-macro_clustering_size 1`` crashed the tree builder in
``writeClockNetsToDb``.

Run T6
------

T6 ran from the new placement at the Makefile's 12 threads, with the flow of
commit 3bccc7a. The tree step put the partitions' clock pins on lines of two
to seven buffers (``u_rank`` 89 um from the root buffer, ``u_counter0``
393 um), delayed the top's tree by five buffers, and added two to six
more ahead of every partition but ``u_counter0``, the farthest. It read:

::

    cts_post: top registers of core_clk at 555.9 ps (SS), 284.1 ps (FF)
    cts_post: u_rank/core_clk at 308.3 ps (SS), 155.6 ps (FF), registers at 567.4 ps (SS)
    worst slack max -32.29
    worst slack min -85.49
    [INFO RSZ-0032] Inserted 2241 hold buffers.
    worst slack max -2.61
    worst slack min 1.44

Global routing had no overflow and ended at -11.0 ps of setup on one port
path (``scan_out[0]``) and +12.0 ps of hold, after 237 more hold buffers.
Detailed routing ended with 0 violations after five iterations, in about
75 minutes, and the flow's final report read +12.3 ps of setup.

Sign-off of T6
--------------

The top's full sign-off of T6 (``make signoff-cbd_top SIGNOFF_ARGS=--record``)
ended:

::

    SIGNOFF FAIL cbd_top (not signed off): 23 passed; failed: slack, clocks;
      open: ir, drc, electrical, levels

The clocks group failed only on T4's three pending rows, under which nothing
fails any more: the synchronizer's clock slew at TT and the port skew of
``core_clk`` now pass, and the rows are removed. The other figures:

.. list-table::
   :header-rows: 1

   * - Item
     - T4
     - T6
   * - setup at SS, func
     - +7.0 ps
     - +12.3 ps
   * - hold, worst corner
     - +7.7 ps
     - -42.0 ps at FF, 82 of 11,520 endpoints
   * - slew at SS
     - 23 pins over (325.0 ps)
     - 1 pin over (``input175/Y``, 343.5 ps)
   * - clock slew at TT, port skew
     - 79.8 ps; 52.8 ps
     - both within their limits
   * - static IR drop (command, version 1.6d for T6)
     - 3.51% VDD, 3.26% VSS
     - 3.50% VDD, 3.26% VSS
   * - DRC markers judged
     - 353 M4.W.3
     - 385 M4.W.3, all on nested supply bars (``make nested-pins``)
   * - LVS
     - passes
     - passes
   * - top cells (``make targets``)
     - 32,881
     - 18,095 (block 101,155)
   * - wire length
     - 228,930 um
     - 212,469 um

The project's own checks on T6: the gate-level scan shift passes through all
23 of the top's chains and the four-state reset run passes, the targets pass,
and flat timing of the hierarchy reads hold at -49.6 ps at FF across the
counters' boundaries and setup at -17.1 ps at SS on ``u_counter2``'s scan
output to ``scan_out[11]``. ``make ir-top`` reads 1.24% on VDD and 1.64% on VSS,
and ``make nested-pins`` finds all 385 DRC markers on nested supply bars.

Hold at the counters' inputs
----------------------------

Every hold miss of T6 over 10 ps is a top register into a counter partition,
mostly ``u_counter2``'s ``rst``, ``in_dest`` and ``in_length``:

::

    u_through.s2_data[24] CLK at 261.7 ps (FF)
    u_counter2/core_clk   at 258.2 ps (FF), library hold time 96.3 ps
    hold -43.9 ps (the flow's final report), -42.0 ps at sign-off

Two things add up here. The lines were balanced at SS only, and the counter's
insertion delay scales from SS to FF by 0.59 against the top tree's 0.51, so
in the tree step the counters' registers already stood about 27 ps after the
top's at FF. Then the lines routed slower than the placement estimate: the
tree step put ``u_counter2/core_clk`` at 192.5 ps at FF, and the routed
database at 258.2 ps, while the mean of the top's registers at FF stayed near
285 ps. The next
step is to balance the lines at both corners against a routed estimate, or
to take the last misses with hold buffers by ECO on the routed top.

Open
----

* The hold misses above, and the slew of the port buffer of ``scan_in[8]``.
* The 'tool:' rows of IR and DRC, tried again with version 1.6d of the
  command on T6, with the same outcome as T4.
* The levels check of T6 found no rank run for the rank's GDS, which the
  build wrote again after K5's sign-off. The rank's own misses leave the item
  open in any case.
* The top's ECO revision is not built.
