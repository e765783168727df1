Clock trees, routing and sign-off, first pass
=============================================

Each partition was taken from placement to GDS with ``make views-<level>``
and judged by ``signoff run signoff/<level>.toml``, every group, the func and
shift modes at SS, TT and FF. The top followed on the routed partitions'
views. The runs are named R (counter), K (rank) and T (top), and the runs
table lists them with their commits.

Clock trees
-----------

The first trees were built on the counter's placed database with the stock
settings, timing read after the SDC was sourced again with the tree built
and before any repair (``build/exp``, not committed):

.. list-table::
   :header-rows: 1

   * - Register file clock pins
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst endpoint
   * - all sixteen on the nearest leaf buffer
     - -110.1
     - -184.8
     - ``u_sweep.slot0[84]``, through a leaf of 140.7 ps
   * - one buffer per register file, driven from the leaf's input net
     - -43.9
     - -48.2
     - ``u_sweep.u_data_gate.u_icg/ENA`` from ``sweep_ready``
   * - one buffer per register file, driven from the leaf net
     - -14.0
     - -44.3
     - register file ``wdata_in``, two buffers ahead of the data gate

Hanging sixteen register file clock pins on one leaf buffer loaded it to
140 ps, so each register file now gets a buffer of its own on the nearest
leaf net (``flow/lib/cts_post.tcl``). The remaining setup miss was a clock
gate whose enable came straight from a pin. The tree builder hangs every
clock gate at the level of the free registers and builds its gated branch
below it, so a gate's check falls 80 to 170 ps ahead of the registers that
the port budget counts from, and a 236 ps pin budget cannot cover that. The
same held in the rank, where ``u_list.u_command_gate.u_icg/ENA`` still
missed by 46.8 ps after repair (``cmd_ready``).

Two buffers ahead of the counter's data gate closed its check but moved its
49 output registers 57 ps past the mean arrival, and run R1 failed the port
skew check on them:

::

    fail port_skew/func/SS/core_clk: 0.056934 ns (at most 0.04715),
      u_sweep.sweep_data[2]$_DFF_P_/CLK at 0.2931, mean 0.2361; 49 of 122 port registers over

So the RTL was changed instead (commit "Keep sweep_ready and cmd_ready off
the output registers' clock gates"). Each gate now opens on pending data and
the ready pin selects the hold in the data path.

The rank's SRAM inputs need 50 ps of hold. With their own buffers on leaf
nets the SRAMs were clocked up to 110 ps after the registers that write them,
and hold repair took 6,701 buffers. They now stay on the builder's macro tree,
a gated branch ahead of the registers.

Counter
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup / hold (ps)
     - Verdict
     - Failed items
   * - R1
     - first route; data gate two buffers late; M5 straps 0.12 um
     - +13.8 / +9.6
     - FAIL
     - port skew 56.9 ps (47.2), VSS drop 1.031% (1%), record
   * - R2
     - ready pins off the clock gates; M5 straps 0.216 um
     - -8.6 / +9.8
     - FAIL
     - setup ``in_dest[10]`` to ``pin_dest[10]`` behind four hold buffers, record
   * - R3
     - hold margin 12 to 6 ps
     - +5.1 / +3.3
     - PASS
     -

R1's drop sat at a register file (7.22 mV at ``u_bank1.u_byte_upper``), and
most of the current ran up the 0.12 um M5 straps, so they were widened to
0.216 um, the next width that the kit allows. R2's only miss was an input
pin register whose path got four hold buffers at FF, which cost it 8.6 ps
at SS. Halving the flow's hold margin gave 588 hold buffers in place of 979,
and run R3 passed every check. Its record was then written to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (R3)
     - Value
   * - Placed cells, area
     - 8,546, 1,160.2 um2 (80.8% of the core with the macros)
   * - Setup, hold at func SS / FF
     - +5.1 ps / +3.3 ps
   * - Clock latency, skew, port skew, slew
     - 239 ps, 32.5 ps, 16.5 ps, 34.6 ps
   * - Wire length, router violations, DRC
     - 59,286 um, 0, 0
   * - Power, of which macros
     - 69.6 mW, 66.7 mW
   * - Static IR drop
     - 0.73% (5.1 mV)
   * - Coverage, mutants
     - 100% lines and branches, 29/30 and 19/20

The picture ``cbd_counter_routed.png`` is the routed counter, now from run R4.

Rank
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup / hold (ps)
     - Verdict
     - Failed items
   * - K1
     - ready pins off the clock gates; SRAMs on the builder's macro tree
     - -41.2 / -7.1
     - FAIL
     - setup at 65 endpoints (``cmd_ready`` to ``u_list.cmd_data_q``), hold at 4 (``rst`` to ``u_list.skid_valid_q``), port skew 49.1 ps (47.2), record
   * - K2
     - command gate two buffers late
     - -4.5 / -5.5
     - OPEN
     - setup at 37 endpoints and hold at 5, both from ``cmd_ready``; port skew 47.6 ps (47.2)

In K1 the command register was clocked at 228 ps against a reference of
305 ps at SS, so the select that ``cmd_ready`` drives into it had 76 ps less
than its pin budget:

::

    fail setup/func/SS: -0.041154 ns (at least 0), cmd_ready to u_list.cmd_data_q[11]$_SDFFE_PP0P_/D;
      65 of 13575 endpoints miss, by 2.389 ns in all

Two buffers ahead of the command gate's clock pin moved the whole register
later. The gate's own check is no longer on a pin path since the RTL change,
so it had room for them. K2 cut the miss to 4.5 ps at 37 endpoints, and the
same pin now misses hold by 5.5 ps at five others. One link register of lane 2
stands 0.45 ps outside the port skew window. These four items are in
``signoff/pending`` with their figures. They need a post-route ECO that this
pass did not include, since a rerouted rank would have meant a second top
run.

.. list-table::
   :header-rows: 1

   * - Figure (K2)
     - Value
   * - Placed cells, area
     - 48,868, 6,542.6 um2 (65.2% of the core with the macros)
   * - Setup, hold
     - -4.5 ps at func SS, -5.5 ps at func FF
   * - Clock latency, skew, port skew, slew
     - 282 ps, 99.2 ps, 47.6 ps, 51.7 ps
   * - Wire length, router violations, DRC
     - 218,218 um, 0, 0
   * - Power, of which macros
     - 21.6 mW, 17.9 mW
   * - Static IR drop
     - 0.31%
   * - Coverage, mutants
     - 100% lines and branches, 30/30 and 20/20

The routed rank holds 7,127 hold buffers (``hold*`` in ``final.v``),
because gated branches of different depth leave its registers up to 100 ps
apart. They are most of the 6,900 cells that it gained from synthesis to
routing. The picture ``cbd_rank_routed.png`` is the routed rank, now from run K3.

Top
---

The top was built on the routed partitions' views of runs R3 and K2. Its
first tree (T1, on K1's views) read -242.8 ps before repair, and 4,001 of the
4,019 endpoints still missing after repair were scan enables. Their input
delay against ``ring_clk`` had taken the flow SDC's one-period bound on
ring-to-core paths, so the flow SDC now gives scan enables ten core cycles of
their own, and repair on the same tree then reached +11.3 ps. Run T2 stopped
in hold repair after the tree:

::

    [INFO RSZ-0032] Inserted 3912 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The stock limit is 20% of the instances. With 50% at the top, T3 ended the
tree stage at +5.7 ps setup and +11.9 ps hold with 6,655 hold buffers, routed
with no overflow and no router violation, and the flow's final report read
+20.8 ps. The tree balances the partitions' clock pins by the insertion delay
in their views (152 to 280 ps in the counter's), so the top's registers sit
at about 600 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure (T3)
     - Value
   * - Placed cells, area
     - 22,725, 3,677.5 um2 (56.2% of the core with the partitions)
   * - Setup func / shift at SS
     - +20.8 ps / +5,429 ps
   * - Hold
     - -20.0 ps at SS (9 endpoints), -11.8 ps at TT (20), -9.4 ps at FF (62)
   * - Clock latency, skew, port skew, slew
     - 601 ps, 132.9 ps, 51.3 ps, 39.7 ps
   * - Wire length, router violations
     - 206,481 um, 0
   * - Power, of which partitions
     - 307.4 mW, 299.8 mW

The hold misses are scan-in pins whose chain neighbour lies in a branch about
130 ps earlier (``u_through.s2_data[104]`` to ``u_reset.counter0_reset``),
and 75 of the 333 port registers stand more than 47.15 ps from the mean
(``u_through.desc_out_data[113]`` at 549.7 ps against 601.0 ps). Both come
from the same spread of the top's tree, and both are in ``signoff/pending``.

The first IR check of the top could not run:

::

    error drop/VSS: power.sources: ['M9', 102.53, 7.97] lies on no wire of VSS

The grid build prints the bump sites with VDD in the first column, but
pdngen put the VSS strap there and every strap about 0.27 um east of the
printed site. The sign-off configuration now feeds each net at its straps'
real centres in the printed rows. ``pdn.tcl`` still has to be made to print,
and the integration notes to give, the sites that the grid is built to.

The full run of T3 ended ``SIGNOFF FAIL`` with 23 checks passed; slack,
clocks, IR, DRC, LVS and levels failed. Its IR check ran with the printed
bump sites, and the figures above are from a second run of the power and IR
checks alone with the bumps on the straps. DRC found two rules that stock
blocks do not break, both in the top's own wiring:

::

    fail rule/M4.W.3: 353 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    fail rule/M5.AUX.3: 28162 of 'M5 may not bend' at (233.71, 54.29) in cbd_top ...
    fail gds/cells: 1 cells differ between the GDS and the database: cbd_rank is not drawn as in its library

They have not been diagnosed. The levels check failed because the rank's own
run K2 came before its pending list and so reads FAIL. The run wrote the
top's 19 figures to ``runs/signoff.csv``.

Own checks
----------

All run with ``make`` on the final netlists, SPEF and databases of R3, K2 and
T3.

.. list-table::
   :header-rows: 1

   * - Rule
     - Result
   * - ``scan-sim-<level>``
     - pass at every level: counter chains of 306, 306, 306 and 304 flops,
       rank chains of 1,664, and the top's own chains of 2,551, 2,552 and 409
       with every partition chain shifted through the top's pins
   * - ``xprop-<level>``
     - pass at every level: no control output unknown in the 400 to 500
       cycles after reset
   * - ``flat-sta``
     - fail: func setup +10.1 ps at SS and +223.5 ps at FF, hold -20.3 ps at
       SS and -14.2 ps at FF, paths across a partition boundary -12.6 ps (SS)
       and -14.2 ps (FF) of hold; shift hold -1.5 ps and -1.1 ps
   * - ``targets``
     - fail on the block's 105,777 standard cells against the specification's
       85,000 within 10%; utilization, channels (12 um), die edges (about
       1.1 um) and SLVT (at most 1.3% of a level's cells) pass, as do one
       descriptor per cycle, a latency of 5 and a window close of 1,092 cycles
   * - ``gatesim-bad``, ``flat-bad``
     - every bad input made its check fail

The flat run shows hold misses across the partition boundaries that neither
the partitions alone nor the top on its views show, from the partitions'
clock latency against the top's tree. The cell count failed because the block
gained about 20,800 cells after placement (84,938 in runs P48 and P48s), most
of them hold buffers. It now stands within 4% of
the first plan's 110,000, and which of the two figures binds is still to be
settled in the specification.
