Runs
====

Every level is taken through synthesis, floorplan, scan flop swap, power
grid, global placement, chain stitching and repair, at 943 ps with ideal
clocks. Slack is read at SS with the func and shift SDCs (5% OCV, 30 ps setup
uncertainty, 10% on the typical-only macros) by ``make timing-<level>``.
Placed cells are standard cells after repair, with taps and endcaps apart, as
``flow/lib/count_cells.tcl`` counts them. Nothing has been through clock tree
synthesis or routing yet, so hold, overflow and DRC have not been measured.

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

Records
-------

* ``sizing.rst``: the first synthesis and placement, and the choice of
  ``LIST_DEPTH``.
* ``port-timing.rst``: the rank's and the counter's unregistered ports, and
  the RTL change that followed.
* ``placement-48.rst``: all three levels placed at ``LIST_DEPTH`` 48, with the
  layout pictures ``cbd_counter_placed.png``, ``cbd_rank_placed.png`` and
  ``cbd_top_placed.png`` (from run P48s).
