Poitiers-CBD integration notes
==============================

``cbd_top`` is one hard block per 400GbE port, sixteen on the chip. It takes
one descriptor per ``core_clk`` cycle from the parser on its west edge, with no
backpressure, and returns every descriptor on its east edge five cycles later
with its policer tag. Policer commands leave on the east edge, and the
register ring, clocks, resets and test ports are on the south edge. The ports,
fields and registers are given in the Poitiers-CBD interface document, and the
design in the Poitiers-CBD specification.

The figures in these notes come from the routed top of run T13, which was
built on the counter partition of run R7 and the rank partition of run K9,
unless another run is named. T13 passes every sign-off check but two, static
IR drop and DRC. A chip-level run will meet both again, and they are described
under "Items open at the top" below. Timing figures of T13 rest on the
partitions' timing views and thus on the memories' typical-only models, so
they are estimates.

The top of run T14, built on the counter of run R10 and signed off on the
rank of run K11, keeps T13's outline, pins, grid and chains, and differs in
three ways that an integrator sees. Its gated clock branches are balanced,
which left its ``core_clk`` registers at 575.1 to 662.1 ps at SS after
routing. Each output whose driver lies more than 20 um from its pin (31 of
them, among them every ``scan_out``) now has a buffer at the pin, and the
top's Liberty agrees with the routed T14 within 1.56 ps at every port
(``make handoff-check``). Its port skew misses the window at SS by 1.7 ps at
``u_through.s1_valid``. The figures below are T13's where T14's are not
named.

The first release run, at commit 169ed09 (T15 and its ECO revision ET3),
missed the port-skew window at SS by 1.6 ps at ``u_timer.busy_seen[4]``,
which samples the rank's busy pin. Release 1.0, at commit cd33911 (T16 and
its ECO revision ET4, every level rebuilt from a clean checkout), keeps
T14's outline, pins, grid, chains and output buffers and gives the
``busy_seen`` registers a late leaf as well. Its port skew is 42.3 ps at SS
against the 47.15 ps window, its Liberty agrees with the routed top within
1.50 ps at SS and 1.44 ps at FF, and both tops are SIGNOFF OPEN on the two
'tool:' items below only. The hand-off views are those of release 1.0.
The power and static IR figures are those of T17, the same layout built
again at commit 76015d6 and judged at the slow corner (0.63 V).

Outline and pins
----------------

The block is 355.05 by 177.93 um (63,174 um\ :sup:`2`), long in x. Its rows
stop 1.08 um inside each edge. Signals are routed up to M7, and the supply
mesh on M8 and M9 covers the whole area, so no layer above the block is free
for chip wiring.

Signal pins sit on the die edge and are 0.4 um deep, on M4 on the west and east
edges and on M5 on the south edge. The north edge has no pins. Because the
partitions block M1 to M6 over their whole area, pins lie only where no
partition touches the edge, and they keep at least 2 um from the partitions'
and the die's corners. The table gives the pins' centres as read from the
routed database of T13. Buses run from bit 0 at the north end of the west and
east edges and at the west end of the south edge.

.. list-table::
   :header-rows: 1
   :widths: 16 40 12 16 16

   * - Interface
     - Ports, in order along the edge
     - Edge, layer
     - Range (um)
     - Count
   * - Descriptor in
     - ``desc_in_valid``, ``desc_in_data[0:127]``
     - West, M4
     - y 132.11 to 45.80
     - 129
   * - Policer commands
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data[0:63]``
     - East, M4
     - y 61.60 to 42.44
     - 66
   * - Descriptor out
     - ``desc_out_valid``, ``desc_out_hit``, ``desc_out_policer[0:5]``,
       ``desc_out_data[0:127]``
     - East, M4
     - y 41.87 to 2.12
     - 136
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[0:22]``, ``scan_out[0:22]``
     - South, M5
     - x 243.85 to 315.66
     - 48
   * - Clocks and resets
     - ``core_clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - South, M5
     - x 318.68 to 323.29
     - 4
   * - Register ring
     - ``ring_in_data[0:7]``, ``ring_in_valid``, ``ring_out_data[0:7]``,
       ``ring_out_valid``
     - South, M5
     - x 326.32 to 352.28
     - 18
   * - Supply
     - ``VDD`` and ``VSS`` straps, alternating
     - Top face, M9
     - y 1.07 to 176.86
     - 56 of each net

The descriptor inputs lie between the south and north counter rows, the
descriptor outputs and commands below the rank partition, and the south-edge
ports below the rank partition as well. The supply pins are the 2 um M9 straps
of the mesh, which run over the whole height of the core.

Clocks and resets
-----------------

``core_clk`` runs at 1.06 GHz (943 ps) and ``ring_clk`` at 125 MHz, and the
two are asynchronous. Both run at 10 ns in scan shift. Both clocks must run
while either reset is asserted, because every register is reset
synchronously.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each is
synchronized inside its own domain. Either may be asserted alone, and each
must be held low for at least four cycles of its own clock. At power-up both
are asserted with both clocks running. After a core reset, descriptors
sampled from edge 2 of the release (edge 0 being the first rising edge at
which ``rst_n`` is sampled high again) pass through with the usual latency,
but are not tagged until the macro clear has finished. The first window
starts with the descriptor sampled at edge 400. If the ring is in reset, the
start waits until it has left reset and a transfer has completed, at most 12
``ring_clk`` cycles later, so ``ring_rst_n`` should be released no later than
``rst_n`` to get the first window at edge 400. The configuration survives a
core reset. A ring reset alone returns the configuration to its defaults,
which the core takes at the next window end.

The block balances its clock trees, partitions included, so the chip
delivers each clock at its pin only. The port budgets below count from the
mean clock arrival at the top's registers. In T13 that arrival was:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 591.0 ps
     - 434.9 ps
     - 345.3 ps
   * - ``ring_clk``
     - 205.7 ps
     - 151.9 ps
     - 122.7 ps

The registers on port paths are clocked within 5% of the period of that mean
(47.15 ps for ``core_clk``). In T13 the worst of them was 43.9 ps ahead of it
at SS.

Port budgets
------------

The block's constraints give the part of the cycle that is left to the chip
on each port, counted from the mean clock arrival above. An input may reach
its pin that long after the clock edge, and an output reaches its pin that
long before the next edge. Minimum input and output delays are 0. Inputs are
driven by a ``BUFx4_ASAP7_75t_R`` and outputs are loaded with 5 fF. These are
the figures of the func and shift constraints that are handed off with the
block.

.. list-table::
   :header-rows: 1
   :widths: 40 14 26 20

   * - Ports
     - Clock
     - Functional
     - Scan shift
   * - ``desc_in_valid``, ``desc_in_data``
     - ``core_clk``
     - input 380 ps
     - input 4 ns
   * - ``desc_out_valid``, ``desc_out_data``, ``desc_out_hit``,
       ``desc_out_policer``
     - ``core_clk``
     - output 380 ps
     - output 4 ns
   * - ``cmd_valid``, ``cmd_data``
     - ``core_clk``
     - output 470 ps
     - output 4 ns
   * - ``cmd_ready``
     - ``core_clk``
     - input 470 ps
     - input 4 ns
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - input 3.6 ns
     - input 4 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - output 3.6 ns
     - output 4 ns
   * - ``scan_in[21:0]``, ``scan_out[21:0]``
     - ``core_clk``
     - 380 ps
     - 4 ns
   * - ``scan_in[22]``, ``scan_out[22]``
     - ``ring_clk``
     - 380 ps
     - 4 ns
   * - ``scan_en``, ``test_mode``
     - both
     - input 380 ps, held at 0
     - input 4 ns, held at 1
   * - ``rst_n``, ``ring_rst_n``
     - none
     - asynchronous
     - asynchronous

Inside the block, the path from each reset pin to the first stage of its
synchronizer is bounded by one period of its clock (943 ps and 8 ns, 10 ns in
shift) and has no hold check. ``cmd_ready`` goes into a two-entry skid buffer,
which lets the policer drive it from logic within its 470 ps.

Register ring
-------------

The ring is byte-wide and runs from the host through the sixteen detectors in
a chain (``ring_out`` of one to ``ring_in`` of the next) and back to the host,
all on the chip's ``ring_clk``. The ring pins are registered inside the block.
A block accepts ``ring_in`` up to 3.6 ns after the clock edge. The wire from
the previous detector therefore has 3.6 ns less that detector's clock to
``ring_out`` as its timing view gives it.

The host addresses the detector k places downstream of it with hop count k.
The first detector has hop count 0. A detector forwards every frame that is
not its own one ``ring_clk`` cycle later, and answers its own within 40 cycles
of the request's last byte with a seven-byte response. The hops to the
answering detector and from it onwards add up to 15 whichever detector
answers, and the last byte of the response is back at the host within 15 + 40
+ 6 = 61 ``ring_clk`` cycles of the request's last byte, or about 62 with the
host's own register.

Only one frame may be outstanding on the whole ring. The host must send the
next request only after the previous response has returned. A request to a
detector in ring reset is dropped without a response. For that case the host
needs a time-out, and 64 ``ring_clk`` cycles covers the worst case above. A
byte that reaches a detector while it is busy with its own request is dropped
and sets the sticky bit ``RING_STATUS[0]``, which the host can read to find a
broken rule.

A configuration write takes effect at the first window end after its
transfer to the core, which takes at most 12 ``ring_clk`` cycles.

Policer command link
--------------------

Commands are 64-bit valid/ready transfers on the east edge. ``cmd_valid`` and
``cmd_data`` come from registers. After every window the block sends
``LIST_DEPTH`` commands, slot 0 first, and the block's match table follows
each command in the edge at which it is accepted. The policer must therefore
apply the commands in the order of acceptance.

A policer that holds ``cmd_ready`` low loses no command. The block stalls its
next sweeps, defers the following window ends and sets ``STATUS[0]``, and
sends the waiting list when ``cmd_ready`` returns. A stall that holds a list
for more than about two windows defers the end of a later window, which is
then counted for its whole, longer length, so steady prefixes can be
installed for it (Poitiers-CBD interface, "Ranking").

A core reset withdraws a command pending at the pin. ``cmd_valid`` is low
from edge 4, where edge 1 is the first rising edge of ``core_clk`` at which
``rst_n`` is sampled low. A command accepted at edges 1 to 3 is overwritten,
because after the macro clear the block sends ``LIST_DEPTH`` clear commands,
slots 0 upwards, before any other command.

Power
-----

VDD and VSS are fed from a regular grid of bump sites over the block, with a
16 um pad on each site and a pitch of 50 um in x and y. The power grid build
centres the grid on the die with every pad inside it. The nets alternate
along both axes in a checkerboard, with VDD in the south-west corner, so each
net has 14 of the 28 sites. The sites are:

.. list-table::
   :header-rows: 1

   * - y (um)
     - x = 27.525
     - 77.525
     - 127.525
     - 177.525
     - 227.525
     - 277.525
     - 327.525
   * - 163.965
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 113.965
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 63.965
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 13.965
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

M8 and M9 carry only the supply mesh, in 1.7 um (M8) and 2 um (M9) straps of
both nets side by side, so that every pad has two whole M9 straps of its own
net under it. A site feeds the mesh where those straps meet the M8 straps of
the same net. This gives four or six feed points a pad, 78 for VDD and 76 for
VSS. The grid build reads these points from the straps it made, prints each
site with its count, and writes them as the IR sources of sign-off
(``signoff/cbd_top.bumps.toml``). The build stops when that file differs from
what it wrote, so the sign-off list always matches the grid. To check a grid
against another list, the grid is built with ``BUMP_LIST`` pointing at it.
``tests/cases/cbd_top_bad.bumps.toml`` has one point moved, and a floorplan
built with it stops in the grid step.

Below M8, straps on M7 cross each partition and join its M6 supply pins to
the mesh, with 80 via arrays a net on each counter and 210 on the rank
partition. The partitions' grids take the supply on from their pins.

The block's 3% IR-drop limit runs from the sites down to the cells, and the
chip's grid must deliver the full supply at the sites. The specification
shares the limit between the levels under "Layers and power", at the slow
corner's 0.63 V. With the specification's macro power (2.5 mW a register
file, 1.5 mW an SRAM) the static IR check of the top (``make ir-top`` on T17)
takes 22.41 mW for each counter (2.41 mW of logic at SS from R13), 9.71 mW for
the rank partition (3.71 mW of logic at SS from K14) and 6.62 mW for the top's
own cells at SS. That is 105.97 mW in all, about 168 mA a net at 0.63 V, or
12 mA a site. These currents are estimates, because the macro figures are
budgets. The fake macros' Liberty power is higher (8.3 mW a register file),
and at that figure the partitions draw about 300 mW at SS, 470 mA a net.

.. list-table::
   :header-rows: 1

   * - Part of the path, at 0.63 V
     - Static IR drop
     - Run
   * - Sites to the partition pins, VDD and VSS
     - 1.507% and 1.988% (worst on VSS at ``u_counter2``), against 2%
     - T17, ``make ir-top``
   * - Inside a counter partition
     - 0.73%, against 1%
     - R13
   * - Inside the rank partition
     - 0.36%, against 1%
     - K14

Added up, a cell in a counter sees at most about 2.72% of drop from the sites.
The top's figures place the partitions' current at the vias where the top
feeds them and take the partitions as abstracts, so they are estimates.

Scan
----

The block has 23 scan chains at its pins: four in each of the five partition
instances and three in the top. Chains 0 to 21 are clocked by ``core_clk`` and
chain 22 by ``ring_clk``, and no chain mixes the two. The tester must
therefore pulse both clocks in shift. ``test_mode`` is 1 throughout test and
0 in functional mode, and ``scan_en`` selects shift. Shift runs at 100 MHz.
During shift the macro enables are held low to avoid writing memories, and
the macros are not covered by scan.

.. list-table::
   :header-rows: 1
   :widths: 18 36 14 16 16

   * - ``scan_in``, ``scan_out`` bit
     - Chain
     - Clock
     - Flops, base
     - Flops, ACL-drop
   * - 4k (k = 0 to 3)
     - Chain 0 of ``u_counter<k>``
     - ``core_clk``
     - 306
     - 310
   * - 4k + 1
     - Chain 1 of ``u_counter<k>``
     - ``core_clk``
     - 306
     - 307
   * - 4k + 2
     - Chain 2 of ``u_counter<k>``
     - ``core_clk``
     - 306
     - 306
   * - 4k + 3
     - Chain 3 of ``u_counter<k>``
     - ``core_clk``
     - 304
     - 304
   * - 16 to 19
     - Chains 0 to 3 of ``u_rank``
     - ``core_clk``
     - 1,664 each
     - 1,664 each
   * - 20
     - Top, core registers of the west half
     - ``core_clk``
     - 2,551
     - 2,551
   * - 21
     - Top, core registers of the east half
     - ``core_clk``
     - 2,552
     - 2,552
   * - 22
     - Top, ring registers
     - ``ring_clk``
     - 409
     - 409

The block holds 17,056 scan flops in the base revision and 17,076 in the
ACL-drop revision. The longest chain sets a load of 2,552 shift cycles, or
25.5 us at 100 MHz. We counted the flops by following each ``scan_in`` through
the SI and QN pins of its flops to its ``scan_out`` in the routed databases of
T13 (top), K9 (rank) and E3 (counter, ACL-drop revision). Each chain reached
the ``scan_out`` of its number, and together the chains of a level held all of
its scan flops, each once. R7's database was not read. Its chains are E3's
less the five flops that the ACL-drop change adds, four on chain 0 and one on
chain 1, which gives the 1,222 flops of the base counter.

Revisions
---------

The design has two revisions, the base revision and the ACL-drop revision.
In the ACL-drop revision, descriptors with bit 7 of the class byte set
(``desc_in_data[87]``) still update the host registers of their bucket but add
no bytes. The counters then read their ``in_class[7]`` pin, which the top
drives from its S2 register of the descriptor. The base counter leaves that
pin unread.

The top's ports are unchanged. Both revisions have the same outline, pins,
macros, power grid, clock tree, port budgets and top netlist, and they differ
only inside ``cbd_counter``, in all four placements. The ACL-drop revision's
top (run ET1) adds or moves no instance at the top. Its scan chains differ as
the table above gives. Because the top is frozen in the ACL-drop revision, the
``ID`` register reads 0x43424401 in both revisions. Software cannot tell the
two apart through the ring and must learn the revision from the stepping.

The read pin brings a hold check that the base counter's views do not have.
The top's constraints therefore hold every ``in_class`` pin with a data check
90 ps after the counter's clock pin, the base views' largest hold at a
registered descriptor input, so both revisions see the same requirement. ET1,
timed under that check, holds at every corner (+9.4 ps at FF, on a path
elsewhere).

Items open at the top
---------------------

The top's sign-off stays open on two items. We trace both to the way the
sign-off command treats the partitions rather than to the layout, and a
chip-level run that treats the partitions the same way will report them
again.

The sign-off command reads the top's static IR drop with the whole current of
each partition at one node in its centre. On T17, at 0.63 V, it reads
4.25% on VDD and 3.95% on VSS, against the top's 2%. The top only
feeds a partition at its M6 pins, so we check the same grid and power with
the current of each partition on those vias (``make ir-top``), which gives
1.507% on VDD and 1.988% on VSS, as in the table under "Power".

The top's DRC reports 385 M4.W.3 markers on T13. All of them lie on the M4
supply bars of the 32 ``fakeregfile_128x64`` copies inside the four counters
(``make nested-pins`` finds 385 of 385). The counter's via pads on those bars
(0.216 by 0.096 um, flush with the bar) stand alone in the top's deck, because
the deck draws no pins for a black box inside a partition. The counter's own
DRC run draws them and passes.

Hand-off
--------

Both revisions are handed off at every level with GDS, netlists, LEF
abstracts, Liberty timing models, SPEF and SDC by mode, together with the
runs table.
