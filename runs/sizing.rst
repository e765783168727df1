Sizing and LIST_DEPTH
=====================

The plan estimated 20,000 cells for each partition and 10,000 for the top,
about 110,000 placed instances in all with the counter counted four times.
The first synthesis (``make synth-<level>``, ``LIST_DEPTH`` 32) and the first
placement (run P32 of the runs table) gave far less:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis (cells)
     - Placed (cells)
     - Taps and endcaps
     - Registers
   * - ``cbd_counter``
     - 7,023
     - 7,642
     - 1,116
     - 1,222
   * - ``cbd_rank``
     - 32,672
     - 31,337
     - 2,086
     - 5,488
   * - ``cbd_top``
     - 10,609
     - 11,213
     - 5,063
     - 4,223

The placed total was 4 x 7,642 + 31,337 + 11,213 = 73,118. The counter is a
third of its estimate: its function is a few pipeline registers, two CRCs,
two 64-bit loops and the sweep, and the macros hold all of its state. The
rank and the top grow with ``LIST_DEPTH``, by about 560 and 190 placed cells
per list entry, so even 48 entries cannot reach 110,000.

We therefore set ``LIST_DEPTH`` to 48, its upper bound and the setting
nearest the plan, and corrected the planned size in the specification. Run
P48 placed 4 x 7,642 + 40,235 + 14,235 = 85,038 standard cells, with
4 x 1,116 + 2,288 + 3,937 = 10,689 taps and endcaps apart. Nothing was
padded or cut.

The rank's placed count of 40,235 lies just above the 40,000 cells that the
specification plans for it. The sign-off size check holds the synthesized
netlist to 1.5 times that figure, buffers and ties aside, and the rank's
synthesized logic and registers come to about 33,000.

Outlines
--------

The outlines follow from the synthesized area at the starting utilizations,
measured at the floorplan with scan flops swapped in. The counter keeps its
108 um width, set by its row of eight macros and four 9.74 um loop channels,
and came out 42.39 um tall at 52.3%. The rank at ``LIST_DEPTH`` 48 has
5,870 um\ :sup:`2` of cells, so at 54% its core is 110.7 x 110.97 um and its
die 112.86 x 113.13 um. We made it square rather than 74 um tall, because a
74 um rank would be 171 um long and the top would then be close to 3:1.

Not checked
-----------

These counts come before clock tree synthesis, hold repair and routing,
which will add buffers. The figures for ``LIST_DEPTH`` 32 were taken while
the port change recorded in ``port-timing.rst`` was being made, so the rank
and counter RTL of P32 is not exactly that of any commit.
