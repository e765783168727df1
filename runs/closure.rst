Second pass: grid, merge, port skew and the rebuild from an empty build
======================================================================

This pass took the misses of the first full pass (runs R3, K2 and T3 in
``routing.rst``) one by one, and then rebuilt every level with ``make``
from a clean checkout with an empty ``build/`` (runs R4, K3 and T4, below).
The figures of the diagnoses come from T3's databases and from the solver
files of its sign-off run, read again with the scripts named.

Static IR drop at the top
-------------------------

Run T3 read 29.1% of drop on VDD and 17.3% on VSS against the top's 2%. The
solver's own results (``ir/VDD.voltage.csv`` of that run) showed two faults
and one property of the check.

The grid fed each net through one 1.6 um M9 strap every 100 um, and the M8
straps (1.6 um every 10.8 um a net) carried the current sideways. M7 to M9
have 0.4 ohm a square in sign-off, so the west counters, 50 to 100 um from
the nearest VDD strap, sat at 0.496 V. The new grid has alternating VDD and
VSS straps on both layers, 1.7 um at a 5.4 um pitch on M8 and 2 um on M9 with
eight pairs a bump pitch, as dense as the deck's width and spacing rules let
it be. The bump sites form a checkerboard of 28 pads (14 a net) at 50 um, and
the grid build writes the feed points under each pad from the straps it made
(``signoff/cbd_top.bumps.toml``) and stops when the committed list differs.
The old build printed sites that the straps did not follow (VDD at x 52.53
where pdngen had put VSS at 52.8), which the new list cannot do.

Rows ran to 1 um from the partitions, inside the 2 um halo of the
partitions' grid where the core grid has no M5 strap. Their rails were fed
only from the channels, and those cells dropped 42 to 52 mV with almost no
load. Rows now stop 2.16 um from a partition.

The check itself puts a hardened partition's whole current into one node at
its centre (one ``u_counter0`` node at 55.104, 155.973 um in the solver's
output). With every layer above M6 made ideal, that alone left 33 to 41 mV at
a counter drawing 69.6 mW. A counter's current really enters its own grid at
each of the 80 vias where the top's M7 straps cross its M6 pins, so the
command cannot judge the top's grid, and the item is listed with a 'tool:'
reason. ``make ir-top`` stands in for it: the same solver and resistances,
with each partition replaced by sinks under its vias.

The requirements set the drop at 2.5 mW a register file and 1.5 mW an SRAM,
while the fake macros' Liberty gives 8.3 mW a register file. The top's
sign-off configuration now sets each partition's power to its own logic from
its run plus those figures (22.8 mW a counter, 9.7 mW the rank).

.. list-table::
   :header-rows: 1

   * - Grid, partition power
     - VDD
     - VSS
     - Check
   * - T3 grid, Liberty power
     - 29.1%
     - 17.3%
     - sign-off, run T3
   * - T3 grid, Liberty power, sinks under the vias
     - 29.4%
     - 18.7%
     - ``ir-top``
   * - T3 grid, specification's power, sinks
     - 15.3%
     - 16.1%
     - ``ir-top``
   * - new grid, specification's power, sinks, no top cells (floorplan)
     - 1.23%
     - 1.62%
     - ``ir-top``
   * - new grid, Liberty power, sinks, no top cells (floorplan)
     - 3.74%
     - 4.95%
     - ``ir-top``

The ``ir-top`` rows on the T3 grid ran on T3's routed database, and the
floorplan rows on a floorplan of the new grid built from the working tree
ahead of commit 57dc1eb, with the top's own cells left out. Run T4 below gives
the figures of the routed top.

Merge of the partitions' layouts
--------------------------------

Sign-off's DRC and LVS both found the rank's cell "not drawn as in its
library" in T3, and DRC found 28,162 markers of M5.AUX.3. Both came from the
GDS merge. pdngen names a via after its cuts only, so ``VIA_VIA45_1_2_58_58``
existed three times: in the counter (an M5 pad 0.132 um wide on its 0.216 um
straps), in the rank and in the top's own grid (0.12 um). The merge adds the
shapes of same-named cells together, so every pad became 0.132 um wide on a
0.12 um strap, with four bends each (20,205 pads in the top's grid and 8,252
in the rank). The top now merges copies of the partitions' layouts whose via
cells carry the partition's name (``flow/lib/gds_prefix.py``). On T3's
database the re-merged GDS had no M5.AUX.3 in a sample window of the deck
(148 before), and sign-off's LVS passed all seven items.

The 353 markers of M4.W.3 lie on the M4 supply bars of the register files
inside the counters, where the counter's via pads (0.216 x 0.096 um, flush
with the bar) stand alone. Sign-off's deck at the top draws pins only for
black boxes placed in the top itself, while the counter's own run draws them
and passes. ``make nested-pins`` checks that every such marker touches a
nested register file's bar (353 of 353 in T3), and the item is listed with a
'tool:' reason.

Port skew and hold at the top
-----------------------------

T3 clocked the descriptor output registers up to 51 ps ahead of the mean
arrival of all registers (``u_through.desc_out_data[113]`` at 549.7 ps
against 601.0 ps). Each of their leaf nets now gets one buffer of its own
ahead of their clock pins (``CBD_LATE_REGISTERS``). The scan-in hold misses
(-20.0 ps at SS) came after a flow margin of 12 ps, since the top's long tree
moves 20 to 30 ps between the estimate and the routed wires, so the top now
repairs hold to 30 ps.

Timing ECO after routing
------------------------

``make eco-<level>`` repairs on extracted parasitics and routes the changed
nets. ``repair_timing`` crashed on a routed database read into a new session
(its buffering asks for global routes that the session never built), so the
repair is done by hand: SLVT along each failing setup path and a buffer ahead
of each failing hold endpoint. On K2's rank it took the flow's view from
-3.3 ps of setup and -7.8 ps of hold to +5.1 and -1.4 ps with 38 swaps and
35 buffers. The routing did not converge. The rank's first attempt stopped on
a pin of an untouched net (DRT-1231), and with that net routed again about
2,000 markers were left after the first iteration. The counter's attempt
(19 cells) reported 237,953 markers in its first iteration, and clearing the
guides of the nets that kept their wires made the rank's 505,688. The stage is
kept as a stage run by hand and is not part of the build.

The rebuild
-----------

Every level was then built with ``make signoff`` in a fresh clone with an
empty ``build/``. The partitions ran to routing at commit 13a3d5e with the
thread counts that the Makefile now fixes (6 each), and their finish, views
and everything after them ran at 964bf8f in the same folder. The commits in
between touched no input of the partitions' earlier stages but for a block of
``flow/lib/cts_post.tcl`` that only the top sets off. Two faults of the
Makefile showed on the way. Under ``make -j3`` the flow's own makefile got job
slots and missed ``2_1_floorplan.sdc``, a side effect of the floorplan step,
so its stages now run one at a time. The three sign-off runs then ran
together, and the top's levels check found no partition report of this GDS,
so the top's run now follows the partitions'. The top's run of T4 was
repeated on its own after that change, with ``--record`` (its earlier figures
were T3's).

.. list-table::
   :header-rows: 1

   * - Item
     - T3
     - T4
   * - setup at SS, func
     - +20.8 ps
     - +7.0 ps
   * - hold, worst corner
     - -20.0 ps at SS
     - +7.7 ps
   * - port skew at SS
     - 51.3 ps, 75 of 333 over
     - 52.8 ps, 1 of 333 over
   * - static IR drop (command)
     - 29.1% VDD, 17.3% VSS
     - 3.51% VDD, 3.26% VSS
   * - static IR drop (``ir-top``)
     - 29.4% VDD, 18.7% VSS
     - 1.25% VDD, 1.64% VSS
   * - DRC markers judged
     - 28,162 M5.AUX.3, 353 M4.W.3, gds/cells
     - 353 M4.W.3
   * - LVS
     - not traced (gds/cells)
     - passes
   * - top cells
     - 22,725
     - 32,881
   * - power at the top
     - 307 mW (Liberty macro power)
     - 109.1 mW (specification's macro power)

The counter (R4) passed again, and the rank (K3) gave K2's figures exactly.
Flat timing of the hierarchy now passes at SS (hold +7.7 ps, across the
boundaries +41.5 ps) and misses hold by 1.5 ps at FF inside a partition; it
missed by 20.3 ps and 14.2 ps before. The targets check passes, with 115,941
cells in the block.

The top's run of T4 with the final pending list ended ``SIGNOFF OPEN cbd_top
(not signed off): 23 passed; open: ir, drc, clocks, electrical, levels``.
Shift setup is +5,432 ps at SS. T4 leaves these items, each in
``signoff/pending``:

::

    fail slew/func/SS: 23 pins over; worst u_match.entry_gen[19].u_gate.u_icg/SE 0.325 ns (at most 0.32)
    fail slew/func/TT: 79.78 ps (at most 60), u_reset.u_sync.stage1$_DFF_P_/CLK; 1 of 5512 pins over
    fail port_skew/func/SS/core_clk: 0.052815 ns (at most 0.04715),
      u_match.entry_gen[33].prefix[24]$_DFF_P_/CLK at 0.6557, mean 0.6029; 1 of 333 port registers over

The port register is the head of the scan chain from ``scan_in[20]``. It
became one when the rows moved back from the partitions and the chains were
stitched anew, and it sits in a gated branch of the match table 53 ps after
the mean. The slew misses are on nets that the 30 ps hold repair loaded. None
of the three was diagnosed further in this pass.
