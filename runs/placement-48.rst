Placement at LIST_DEPTH 48
==========================

Run P48 of the runs table, at commit 3eed1f4: ``make place-<level>
timing-<level> image-<level>`` and the placement gate for each level, with the
partitions first and the top placed against their abstracts (LEF, and a
Liberty model written at SS and at FF, one corner per session).

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Starting utilization
     - Placed cells
     - WNS func (ps)
     - Worst path
   * - ``cbd_counter``
     - 108 x 42.39
     - 52.3%
     - 7,642
     - +4.0
     - ``sweep_ready`` pin to the ``status_busy`` register
   * - ``cbd_rank``
     - 112.86 x 113.13
     - 53.9%
     - 40,235
     - +14.4
     - arbiter candidate register to a list slot
   * - ``cbd_top``
     - 355.05 x 177.93
     - not targeted
     - 14,235
     - +71.9
     - S4 select to ``desc_out_policer``

TNS is 0 at every level in both modes, and the shift mode has more than 2 ns
of slack everywhere. The counter's C4 loop (read data of a register file to
its write data) has +33.7 ps. SLVT cells are 0.0% of each level,
since repair did not need them. The placement gate (``make check-<level>``,
``make check-place-cbd_top``) passes on all three, as do the floorplan and
scan checks of the partitions: four chains each on ``core_clk``, SE of every
scan flop and clock gate on ``scan_en``, pins on the planned edges, macro
orientations and keep-outs, and routing layers M2 to M6.

The early sign-off run (``signoff run signoff/<level>.toml --early
build/<level>/results/3_place.odb``) gave on each level::

    SIGNOFF PARTIAL cbd_counter (not signed off): 5 passed
    SIGNOFF PARTIAL cbd_rank (not signed off): 5 passed
    SIGNOFF PARTIAL cbd_top (not signed off): 5 passed

with lock, placement (taps), sdc, constrained and exceptions passing. Before
3eed1f4 the top's placement gate listed the two reset synchronizers' first
stages as unconstrained endpoints::

    Warning: There are 2 unconstrained endpoints.
      u_reset.u_sync.stage1$_DFF_P_/D
      u_ring_reset.u_sync.stage1$_DFF_P_/D

because ``rst_n`` and ``ring_rst_n`` had a max delay but no input delay. They
now take a zero input delay on their own clock.

Top floorplan
-------------

The partitions' pins face the spine: ``u_counter0`` and ``u_counter1`` are
placed MX and ``u_rank`` R0 in the north row, and ``u_counter2`` and
``u_counter3`` R0 at the south edge, with 12 um channels between them. The
die keeps the 2:1 shape. In P48 the north row stood at the die's north edge,
and since the counters are only 42 um tall beside a 113 um rank, the space
between the counter rows was about 95 um instead of the planned 20 um spine.

Run P48s (commit b34fd25, the top alone against the same partition views)
stands the whole north row on the spine instead. The spine is now 20 um, as
planned, top WNS went from +71.9 to +83.6 ps, and the placed count from
14,235 to 14,135. The band of about 228 x 70 um above the north counters is
empty, and so is most of the top's area outside the partitions, because the
partitions came out smaller than planned while the outline keeps its 2:1
shape. That band is open: a later floorplan may reshape the rows.

Not run
-------

Clock tree synthesis, hold repair, global and detailed routing, IR drop, DRC
and LVS. All slack here is with ideal clocks and placement parasitics, and
the macro timing rests on typical-only views, so the figures are estimates.
