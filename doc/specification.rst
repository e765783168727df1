Poitiers-CBD specification
==========================

Poitiers-CBD finds carpet-bombing attacks on one 400GbE port of the scrubbing
ASIC. It takes one 128-bit packet descriptor per ``core_clk`` cycle from the
parser, valid only and never stalled, and passes it out five cycles later,
tagged with the policer slot of the longest installed prefix that covers its
IPv4 destination. While the descriptor passes, four counter placements mask
its destination to four prefix lengths (/24, /22, /20 and /16 by default) and
count, per prefix bucket, the bytes and the distinct destination hosts of the
current window. At each window end the counters sweep their closed bank into
the rank partition. The rank partition compares each bucket with its EWMA byte
baseline, ranks the prefixes that look attacked and sends them to the policer
as install and clear commands. The top mirrors the policer's slots in its
match table, which does the tagging.

The ports, fields, registers and ordering rules of the three levels are given
in the Poitiers-CBD interface document, which this specification does not
repeat. A cycle is a ``core_clk`` cycle unless the ring is named.

Levels
------

The block is built in ASAP7 as a top level with two hardened partitions.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros per instance
     - Routed cells
     - Planned size for sign-off (cells)
   * - Top
     - ``cbd_top``
     - 1
     - none of its own
     - 18,757 (run T13)
     - 20,000
   * - Counter partition
     - ``cbd_counter``
     - ``u_counter0`` to ``u_counter3``
     - 8 x ``fakeregfile_128x64``
     - 8,548 (run R7)
     - 40,000
   * - Rank partition
     - ``cbd_rank``
     - ``u_rank``
     - 4 x ``fakeram7_256x32``
     - 48,690 (run K9)
     - 40,000

We count the standard cells of the routed levels (logic, buffers, clock cells
and hold buffers), summed over the top, the four counter placements and the
rank partition. Tap, endcap, filler and decap cells are reported apart. The
sign-off size check holds each level's synthesized netlist to at most 1.5
times its planned size in the table. The size of the whole block and its
derivation are given under "Sizes and margins".

The one sizing parameter is ``LIST_DEPTH`` (the define ``CBD_LIST_DEPTH``, 16
to 48), which is set to 48. It sets both the length of the rank partition's
sorted list and the number of entries in the top's match table, and a policer
slot is simply a list position.

Floorplan
---------

The top is a rectangle of 355.05 by 177.93 um, long in x, which is the
direction of data flow. Descriptors enter at the west edge and leave at the
east edge. The partitions stand in two rows with a spine between them, and
12 um channels separate the partitions of a row. The floorplan script computes
every position from the partitions' abstracts, and the table gives the
positions of run T13. Because the rank partition (113.13 um) is much taller
than the counters (42.39 um), the north counters stand with their macros on
the north die edge, and the band between the spine and them holds top-level
cells like the spine.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 10 40

   * - Region
     - x (um)
     - y (um)
     - Orientation
     - Content
   * - ``u_counter0``
     - 1.10 to 109.10
     - 134.46 to 176.85
     - MX
     - Counter placement 0
   * - ``u_counter1``
     - 121.10 to 229.10
     - 134.46 to 176.85
     - MX
     - Counter placement 1
   * - ``u_rank``
     - 241.10 to 353.96
     - 63.72 to 176.85
     - R0
     - Rank partition
   * - Band above the spine
     - 1.08 to 241.10
     - 63.72 to 134.46
     -
     - S1 and S2 of the through path beside the descriptor pins, top-level
       wiring
   * - Spine
     - 1.08 to 241.10
     - 43.47 to 63.72
     -
     - S2 and S3 of the through path, the descriptor fanout, the four sweep
       links, the configuration and scan wiring of the counters, and at its
       east end the window timer, configuration copies and ring node
   * - ``u_counter2``
     - 1.10 to 109.10
     - 1.08 to 43.47
     - R0
     - Counter placement 2
   * - ``u_counter3``
     - 121.10 to 229.10
     - 1.08 to 43.47
     - R0
     - Counter placement 3
   * - East region
     - 241.10 to 353.97
     - 1.08 to 63.72
     -
     - Match table, S4 and S5, command register and skid buffer

The channels between the partitions of a row (x 109.10 to 121.10 and 229.10
to 241.10) are 12 um wide and plain, holding only top-level wiring and
repeaters. No channel between partitions may be wider than 12 um. Between the
rows the floorplan misses this limit: the south and north counters stand
90.99 um apart (y 43.47 to 134.46 um), in a band that holds the spine and the
first through-path stages and is mostly filler. The cause is given under
"Top outline". The content column gives where the top's registers lie in
T13.

Partition abstracts
~~~~~~~~~~~~~~~~~~~

The counter partition is hardened once. Its abstract has the eight macros
along its south edge in four facing pairs and all its pins on its north edge.
The macros stand upright (33.6 um in y). In a pair the west macro is placed MY
and the east macro R0, which turns both pin edges toward the channel between
them. The bank's loop sits in that channel. Placed R0 in the
south row, a counter has its macros on the die edge and its pins facing the
spine. Placed MX in the north row, it is flipped in y and again has its macros
on the die edge and its pins toward the spine.

The rank partition has its four macros along its north edge, one at the
east end of each lane's quarter of the width with its pins facing west into
that lane's logic, and all its pins on its south edge. Placed R0 at the east end of the north
row, it receives all four sweep links from the spine.

Macro halos are set by the floorplan script, because the kit's default of
10 um does not fit the loop channels. Abutting macro backs have no halo, and
standard-cell rows stop 1 um short of the other macro edges.

Top-level pins
~~~~~~~~~~~~~~

Because the partitions block M1 to M6 over their whole area, the top can reach
a die edge only where no partition lies on it. The descriptor inputs therefore
lie on the west edge between the south and north counters, the descriptor
outputs and policer command ports on the east edge below the rank partition,
and the ring, clock, reset and test ports on the south edge below the rank
partition. The floorplan script spreads each group evenly along its stretch of
edge, 2 um clear of the partitions' corners. The pin ranges of run T13 are
given in the Poitiers-CBD integration notes under "Outline and pins".

Layers and power
~~~~~~~~~~~~~~~~

The partitions route M1 to M6 and have their power pins on M6. The top routes
signals up to M7 and builds its power mesh on M8 and M9, which is fed at the
bump sites given in the Poitiers-CBD integration notes. Because M6 and M8
both run horizontally, VDD and VSS straps on M7 cross each partition and
join its M6 pins to M8. The top's M7 signals use the spine, the channels and
the tracks between these straps.

The static IR-drop limit of 3% per rail is shared out between the levels,
since a cell in a partition sees the top's drop at the partition pins plus
the partition's own. The drop is judged at the slow corner's supply of
0.63 V, where the requirements set every target, with the cells' power at
that corner. The via stacks from M8 through M7 to a partition's M6 pins count
in the top's share.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop at 0.63 V
     - Macro power
     - Macro current
   * - Each counter placement
     - 1%
     - 6.3 mV
     - 8 x 2.5 mW = 20 mW
     - 31.7 mA
   * - Rank partition
     - 1%
     - 6.3 mV
     - 4 x 1.5 mW = 6 mW
     - 9.5 mA
   * - Top, from the bumps to the partition pins
     - 2%
     - 12.6 mV
     - 86 mW for all 36 macros
     - 136.5 mA

For the macros alone this means that a counter's own grid must stay under
6.3 mV / 31.7 mA = 0.20 ohm, the rank's under 6.3 mV / 9.5 mA = 0.66 ohm,
and the top's path from the bumps to the partition pins under
12.6 mV / 136.5 mA = 0.092 ohm, all before the logic's current is added.

Sizes and margins
~~~~~~~~~~~~~~~~~

The outlines were set from the first synthesis and placement. Starting
utilization is standard-cell area over core area less macro area, measured at
the floorplan with the scan flops swapped in and tie cells included. It is
52% in the counter partition and 54% in the rank partition. The requirements
set no utilization for the top, and its outline follows from the partitions
and the 2:1 shape.

Cell counts
^^^^^^^^^^^

The requirements estimate about 110,000 placed instances, from 20,000 cells
for each partition, with the counter counted four times, and 10,000 for the
top's own logic. The first synthesis, at a ``LIST_DEPTH`` of 32, and its
placement (run P32) gave 73,118 placed cells. The counter came out at about a
third of its estimate, because its macros hold all of its state and its logic
is a few pipeline registers, two hashes, two loops and the sweep. The rank
partition and the top grow with ``LIST_DEPTH``, by about 560 and 190 placed
cells per entry, so no depth in the range of 16 to 48 reaches 110,000. We
therefore set ``LIST_DEPTH`` to 48, the top of its range and the setting
nearest the estimate (run P48). Clock trees, hold repair and routing then
added about a fifth.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis, depth 32
     - Placed, P32
     - Synthesis, depth 48
     - Placed, P48
     - Routed
   * - ``cbd_counter``
     - 7,023
     - 7,642
     - 6,978 (R7)
     - 7,642
     - 8,548 (R7)
   * - ``cbd_rank``
     - 32,672
     - 31,337
     - 41,970 (K9)
     - 40,235
     - 48,690 (K9)
   * - ``cbd_top``
     - 10,609
     - 11,213
     - 13,432 (T13)
     - 14,235
     - 18,757 (T13)
   * - Block, counter four times
     - 71,373
     - 73,118
     - 83,314
     - 85,038
     - 101,639

The corrected planned size of the block is therefore about 102,000 placed
instances, against the requirements' estimate of about 110,000. The
difference lies in the counter partition, whose four placements hold about
34,000 cells instead of 80,000. A longer list in the rank partition and the
top makes up only part of it, and nothing is padded or cut to reach a size.

Partition outlines
^^^^^^^^^^^^^^^^^^

The macros take 8 x 8.36 x 33.6 = 2,247 um\ :sup:`2` in a counter and
4 x 8.36 x 42.0 = 1,404 um\ :sup:`2` in the rank partition.

The counter's width is set by its macro row. Its core is inset 1.08 um from
each edge, which leaves 108 - 2.16 = 105.84 um. The eight macros take 8 x 8.36
= 66.88 um of it, which leaves (105.84 - 66.88) / 4 = 9.74 um for each of the
four loop channels. The height sets 52% at the floorplan, with 1,046.0
um\ :sup:`2` of cells in 105.84 x 40.23 um of core less the macros. The
counter is therefore 108.00 x 42.39 um (4,578 um\ :sup:`2`), and run P48 read
52.3% at its start. The macros stand 33.6 um tall in that core, so the loop
channels and the 6.6 um of core above the macros hold all of the logic.

The rank partition's cells take 5,870 um\ :sup:`2` at the floorplan at a
``LIST_DEPTH`` of 48. At 54%, and with the macros, its core needs about
12,275 um\ :sup:`2`. We made it square, 110.7 x 110.97 um, which gives a die
of 112.86 x 113.13 um (12,768 um\ :sup:`2`) and 53.9% at the start of run
P48. A rank partition 74 um tall, as first planned, would be about 171 um
long and would make the top close to 3:1.

Top outline
^^^^^^^^^^^

The floorplan script computes the top's outline from the partitions'
abstracts. The width holds two counters, the rank partition and two 12 um
channels, with the 1.08 um margins and each partition on an M5 track, which
gives 355.05 um. The height is the largest of three figures:

* the south counter, a 20 um spine and the rank partition stacked, with the
  margins (42.39 + 20 + 113.13 + 2.16 = 177.68 um)
* half the width, for the 2:1 shape (177.53 um)
* the height at which the top's cells fill 40% of the area beside the
  partitions (107.6 um in run T13)

The stack sets it, rounded up to whole rows of 0.27 um. The top is therefore
355.05 x 177.93 um (63,174 um\ :sup:`2`). The stack and the 2:1 shape give
nearly the same height, so neither could be lowered alone.

The partitions take 31,080 um\ :sup:`2`, about half of the top, and the top's
logic needs little of the rest. The descriptor crosses the block from west to
east, so both rows run the full width, and the short counters leave a wide
area west of the rank partition between the south and north counters (y 43.47
to 134.46 um). The spine proper is the 20.25 um below the rank partition's
south edge, and the band above it carries little but the through path's first
stages and wiring. Most of this area is filler.

With these outlines the 2:1 shape and the 12 um channels exclude each other
in every arrangement that we weighed. The rank partition alone sets a height
of at least 115.29 um with the margins, so a 2:1 outline is at least
230.6 um wide and 115.3 um tall. The counters in two rows of two beside the rank partition fill
that height and take 355.05 um in x, about 3:1; brought to 2:1 (177.5 um),
this leaves a band of 62 um above or below them. Four counters stacked in one
column (205.6 um) leave 92 um above or below the rank partition, and the
outline is then 1.1:1. The plan had counters 74 um tall and a rank partition
of 86 by 74 um, so that two rows and a 20 um spine made 326 by 168 um; the
counters came out at 42.39 um and the rank partition, square around its four
macros, at 113.13 um. Partitions cannot be turned by 90 degrees, since their
pins and straps follow the layers' directions.

In run T13 the top's 18,757 standard cells take 3,384 um\ :sup:`2`. The core
is 352.89 x 175.77 um (62,027 um\ :sup:`2`), and the partition outlines
cover 31,080 um\ :sup:`2` of it, which leaves 30,947 um\ :sup:`2`. The
utilization of the top level alone is therefore 10.9%, or 11.3% with its
3,905 tap cells. Decap
and filler cells take 25,430 um\ :sup:`2`, 82% of that area. We measured
these figures in an OpenROAD session on T13's routed database, summing the
master width times height of every instance that is not a partition, with
tap, decap and filler cells apart, and taking the core and the partitions'
outlines from the database.

Loop channels
^^^^^^^^^^^^^

All wires of a counter bank leave its channel through the 9.74
um opening at the channel's north end, on the vertical layers M3 (pitch 0.036
um, 270 tracks) and M5 (pitch 0.048 um, 202 tracks). We count half of these
472 tracks as usable, after the via access to the macros' M4 pins, the loop
cells' own wiring and the M5 straps. The byte channel carries about 60 wires
in (bucket, prefix key, length, valid and selects), the 64-bit sweep word out,
and clock, reset and scan, about 130 in all. The host channel carries about
90. Both fit the 236 usable tracks. Because the sweep takes its word from the
output of the bank's 3:1 mux, 64 wires leave the channel rather than 128.

Spine
^^^^^

East-west wires in the spine use the horizontal layers M2 (pitch 0.036
um), M4 (0.048 um) and M6 (0.064 um), which give 555, 416 and 312 tracks in
its 20 um. We count 40% of M2 as usable, because the spine's own cells take
most of it for pin access and rails, and 60% of M4 and M6 after straps and
vias. That gives about 660 tracks. The busiest cut is just west of ``u_rank``.

.. list-table::
   :header-rows: 1

   * - Wires crossing x = 234 um
     - Count
   * - Through path (valid and 128 data bits)
     - 129
   * - Four sweep links (48 data bits, valid, last, ready)
     - 204
   * - Counter configuration (prefix length and seed per placement, shared
       ``cfg_valid`` and ``win_end``), four ``status_busy``
     - 62
   * - Counter scan chains, ``scan_en`` and ``test_mode``
     - 34
   * - Total
     - 429

This is 65% of the usable tracks. West of the counter column at x 120 the
count drops to about 340.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional (``func``)
     - Scan shift (``shift``)
     - Domain
   * - ``core_clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - Everything but the ring node and the configuration registers
   * - ``ring_clk``
     - 8 ns (125 MHz)
     - 10 ns
     - Ring node and configuration registers

The two clocks are asynchronous. Setup uncertainty is 30 ps and hold
uncertainty 8 ps on both clocks in both modes. Setup is signed off at SS (0.63
V, 100 C) and hold at SS and FF, with 5% on-chip variation on cells and nets
and 10% on the macros, which have a typical view only. All SDCs, limits and
runs use the mode names ``func`` and ``shift``. SLVT cells may make up at most
25% of the cells of each level, and LVT is unrestricted.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - Descriptor in
     - West
     - ``core_clk``
     - 380 ps
     -
   * - Descriptor out
     - East
     - ``core_clk``
     -
     - 380 ps
   * - Policer commands
     - East
     - ``core_clk``
     - 470 ps
     - 470 ps
   * - Register ring
     - South
     - ``ring_clk``
     - 3.6 ns
     - 3.6 ns
   * - Other ports in ``func``
     - South
     - own domain
     - 380 ps
     - 380 ps
   * - All ports in ``shift``
     -
     - both
     - 4 ns
     - 4 ns

Minimum input and output delays are 0. Each input is driven by a
``BUFx4_ASAP7_75t_R`` and each output is loaded with 5 fF. The budgets count
from the mean clock arrival at the port registers, which keeps the clock
tree's insertion delay out of them. In return, each register on a port path
must be clocked within 5% of the period (47 ps) of that mean. The top's tree
is balanced to the partitions' insertion delay as their timing views give it,
and the port registers sit on balanced leaves.

Inside the block, each partition port is registered beside its pin, and paths
between partitions run register to register through the top. Each partition
keeps a quarter of the period (236 ps) at its ports. Its SDC therefore sets
707 ps of input and output delay, and the top's wiring gets the middle half.

One port differs. The rank partition's ``cmd_ready`` is not registered at its
pin, since it selects the hold of the 65-bit command register, and the select
missed the partition's quarter of the period by about 4 ps in every routed
rank run up to K6. The top drives the pin from its skid and reset registers
through one AND gate, which reaches it 306 ps after the rank registers' mean
clock arrival at the slow corner (flat timing of runs T9 and K6). The
rank's SDC and sign-off configuration therefore give the top 600 ps for
``cmd_ready`` and the select the remaining 343 ps. The minimum stays at 0.

Note that the descriptor fanout from S1 to the four counters is a heavily
loaded broadcast. Buffering it for the far column also speeds up the near
branches, and hold at FF on the near counters must be checked again after each
repair.

The clock domains meet only in the configuration transfer, the status read,
the core-in-reset flag and the reset synchronizers, all through
``cbd_sync``. Each crossing is bounded by one period of the receiving clock,
and its data is held stable until the acknowledge returns.

Resets
------

Each domain has its own active-low reset input, ``rst_n`` for the core and
``ring_rst_n`` for the ring, and either can be asserted alone. Because ASAP7
scan flops have no asynchronous reset, all registers are reset synchronously.
Each reset input passes through a two-flop synchronizer in its own domain and
is then distributed through registered stages. The partitions receive the core
reset as the synchronous input ``rst``. Clocks run while a reset is asserted.
Clock gates are enabled while their domain's reset is asserted, since the
registers behind them would otherwise miss the reset. No port accepts a
transfer while the logic behind it is in reset.

A core reset alone does the following:

* The reset takes effect at edge 3, where edge 1 is the first rising edge of
  ``core_clk`` at which ``rst_n`` is sampled low: the descriptors then in S1
  to S4 and those sampled until the release are dropped, and
  ``desc_out_valid`` is low from edge 4.
* A command pending at ``cmd_valid`` is withdrawn, and the match table, the
  sorted list and all core-domain registers are cleared.
* When the reset ends, the counters write zero to all words of their eight
  macros (128 cycles) and the rank partition clears its baselines (256
  cycles). Descriptors sampled from edge 2 of the release on (edge 0 being
  the first at which ``rst_n`` is sampled high again) pass through with the
  fixed latency, but they are neither counted nor tagged until the clear has
  finished.
* After the clear the rank partition sends ``LIST_DEPTH`` clear commands,
  slots 0 upwards. The policer then drops what the table no longer holds.
* The core starts a configuration transfer, and the first window starts only
  when the clear has finished and the transfer has completed.

Because the configuration registers live in the ring domain and survive a core
reset, a core reset alone restores the programmed configuration.

A ring reset alone returns the configuration registers and ``RING_STATUS`` to
their reset values and drops a ring frame in flight without a response. It
also sets the change flag, and a transfer follows as soon as the ring leaves
reset. The core keeps counting with its working copy and takes the defaults at
the first window end after that transfer.

The first window is deterministic. With edge 0 the first rising edge of
``core_clk`` at which ``rst_n`` is sampled high, the first window starts with
the descriptor sampled at edge 400, as the interface document states under
"Window timing at the pins". The synchronizer and distribution take about 4
cycles and the baseline clear 256, which ends the clear near edge 260. A
transfer takes at most 12 ``ring_clk`` cycles, which is 102 core cycles, and
runs in parallel with the clear. This leaves about 140 cycles in hand. If the
ring is in reset, the start waits until it has left reset and a transfer has
completed, at most 12 ``ring_clk`` cycles later.

Top level
---------

Through path and match table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Place
     - Work
   * - S1
     - West edge
     - Input register, source of the descriptor fanout to the counters
   * - S2
     - Spine
     - Carries the descriptor east
   * - S3
     - East end of the spine
     - Destination compared with each match-table entry
   * - S4
     - East region
     - Hit bit of each entry, registered with that entry's length and valid
       bit
   * - S5
     - East edge
     - Output register with ``desc_out_hit`` and ``desc_out_policer``

The match table holds ``LIST_DEPTH`` entries of prefix, length, valid bit and
placement. An entry is written when a command is accepted at the east edge. A
descriptor that is compared in the same cycle sees the old entry. The longest
matching prefix wins, and of two equal lengths the lower slot. Because S4
registers each entry's length and valid bit beside its hit bit, the select in
S4 works on the same table state as the compare and never reads the live
table.

The select is the deepest logic of the top. At 48 entries it is about six
levels of 6-bit compare and select, which does not fit one cycle at SS with
margin. Part of it may therefore move into the compare cycle, resolving small
groups of entries there and registering each group's winner in S4, as long as
both parts work on the table state of the compare cycle.

Window timer
~~~~~~~~~~~~

The timer counts core cycles up to the window length of the working copy
(default 1,048,576 cycles, minimum 4,096). It then sends one ``win_end``
pulse to all four counters in the same cycle. It does not end a window while
any counter reports a sweep in progress (``status_busy``). A deferred window
end sets the sticky overrun bit ``STATUS[0]``.

Configuration
~~~~~~~~~~~~~

The configuration registers are written over the ring. The core holds three
copies of them: pending, working and ranking. A transfer loads the pending
copy. At ``win_end`` the ranking copy is taken from the working copy first,
and the working copy is then loaded from the pending copy. A window is
therefore counted, swept and ranked with one configuration, the working copy
loaded at its start. Each counter keeps its prefix length and seed per bank,
and the rank partition receives the ranking copy.

A transfer is a four-phase handshake started by the core:

#. The core raises its request when it has left reset, or when it sees the
   ring domain's change flag set.
#. The ring domain sees the request through ``cbd_sync``, copies the
   configuration into a holding register, clears the change flag and raises
   its acknowledge.
#. The core sees the acknowledge, loads the pending copy from the holding
   register, which is stable while the acknowledge is high, and drops its
   request.
#. The ring domain drops its acknowledge, and the core sees it low. The
   transfer is complete.

Each register write and each ring reset sets the change flag. A write during a
transfer sets it again, and a second transfer follows. After a core reset the
core waits for the acknowledge to be low before it raises its request. A ring
reset during a transfer clears the acknowledge. The core then either completes
with the defaults or finds the acknowledge already low. In all cases the
transfer completes, and no reset leaves the two sides waiting on each other.
Status registers of the core domain are read the same way, with the request
raised by the ring node and the value held by the core.

Ring node
~~~~~~~~~

The ring is byte-wide and daisy-chains the sixteen detectors of the chip. A
frame is seven bytes on consecutive ``ring_clk`` cycles. The node takes a
request whose hop count is 0 and forwards all other requests one cycle later
with the hop count decreased by one. Responses pass unchanged one cycle
later. The node answers within 40 ``ring_clk`` cycles of the last request
byte. Only one frame may be outstanding on the whole ring, and a byte that
arrives while the node is busy with its own request is dropped and sets the
sticky bit ``RING_STATUS[0]``. A read of a core status register while the
core is in reset returns 0 with status bit 0 set in the response.

Policer commands
~~~~~~~~~~~~~~~~

The top registers ``cmd_valid`` and ``cmd_data`` at the east edge and takes
``cmd_ready`` into a two-entry skid buffer. No path then runs combinationally
from a pin into a partition. The match-table entry of a slot is written in the
edge at which its command is accepted.

Counter partition
-----------------

Each placement masks the destination to its prefix length, hashes the prefix
to one of 256 buckets with a seeded CRC-8, and hashes the full destination
with a CRC-32 for the HyperLogLog update (4-bit register index and a rank
from 1 to 15). The hash definitions are in the interface document under
"Counting".

.. list-table::
   :header-rows: 1

   * - Array
     - Word
     - Macros
   * - Byte array
     - 32-bit saturating byte count and 32-bit last prefix key
     - 4 (bank 0 and bank 1, buckets 0 to 127 and 128 to 255)
   * - Host array
     - Sixteen 4-bit HyperLogLog registers
     - 4 (the same split)

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - C0
     - Input register at the pins. The descriptor takes the bank bit of the
       current window and keeps it to C4.
   * - C1
     - Mask with the prefix length of the descriptor's bank
   * - C2
     - Bucket and host hashes with the seed of the descriptor's bank
   * - C3
     - Read address to both halves of the active bank in both arrays. The
       forward select is computed here and registered.
   * - C4
     - The one-cycle loop. Read data, 3:1 mux, update, and write at the next
       edge.

In C4 the read data of the two halves and the forward register meet in one 3:1
mux ahead of the 32-bit adder (byte array) or the 4-bit maximum (host array),
and the result goes to both write ports and to the forward register. The
forward select is valid AND same bucket AND same bank as the descriptor one
cycle ahead, and the forward register loads only for a valid descriptor. Idle
cycles carry undefined data on a valid-only bus, and a select without the
valid bit would add stale bytes. Because a read of the word written at the
same edge returns the old data, only a distance of one cycle needs the forward
path. At a distance of two the read already sees the write.

For example, take descriptors A and B to bucket 9 in consecutive cycles. A is
in C4 in cycle n and writes at edge n+1, the edge that takes B's read address.
B therefore reads A's old word and takes A's result from the forward register
instead. A third descriptor to bucket 9 one cycle later reads the macro and
sees A's and B's bytes.

Loop timing
~~~~~~~~~~~

The byte loop runs from the macro's read data to its write data in one cycle.
The budget below is an estimate, because the macro has a typical view only.
Cell delays come from the kit's SS Liberty for the cells that a 32-bit
parallel-prefix adder maps to, with placement-estimated wires and the 5% late
derate.

.. list-table::
   :header-rows: 1

   * - Step
     - RVT (ps)
     - LVT (ps)
   * - Read data after the clock, 218 ps + 10%
     - 240
     - 240
   * - 3:1 AND-OR select
     - 67
     - 62
   * - 32-bit add of the 16-bit length, to the carry out
     - 408
     - 314
   * - Saturation and fan-out to both write ports and the forward register
     - 185
     - 194
   * - Write setup, 50 ps + 10%
     - 55
     - 55
   * - Clock variation on the unshared leaf
     - 5
     - 5
   * - Total
     - 960
     - 870
   * - Available, 943 - 30
     - 913
     - 913
   * - Margin
     - -47
     - +43

The loop must therefore be built in LVT, which leaves about 43 ps. SLVT on the
loop's few hundred cells gains about 90 ps and stays far inside the 25% limit.
It is the reserve if the placed loop falls short. The host loop's 4-bit
maximum is shallower and does not set the limit. The selects come from C3
registers, and only the read data arrives late.

Sweep
~~~~~

At ``win_end`` the active bank flips. The sweep of the old bank starts only
after the last descriptor counted into it has written, which is at most five
cycles. The sweep reads each bucket of the idle bank from both arrays, writes
zero back to it and sends the prefix key, byte total, harmonic sum of the
sixteen registers and zero-register count to the rank partition. It also sends
the prefix length that the bank was counted at. Buckets go in order 0 to 255
and the bucket number is not sent. Buckets with no bytes are sent too, and the
rank partition sees all 256.

The sweep link is valid/ready with two beats per bucket. A bucket needs 32
(count) + 32 (key) + 21 (harmonic sum, up to 2\ :sup:`20`) + 5 (zero count,
up to 16) + 6 (prefix length, up to 32) = 96 bits, which is exactly two beats
of 48 bits. With valid, ready and last the link has 51 wires. At one beat per
cycle a sweep takes 512 cycles.

Rank partition
--------------

Lanes
~~~~~

The rank partition has four lanes, one per counter placement, each with its
own ``fakeram7_256x32`` holding the EWMA byte baselines of its 256 buckets. A
lane takes one bucket every two cycles and alternates read and write cycles on
its macro. The baseline of bucket b is read in its read cycle and written in
the write cycle of bucket b+1. Because each bucket is read once per sweep,
nothing needs forwarding.

For each bucket the lane computes the byte excess over the baseline and the
new baseline, and turns the harmonic sum and zero count into the host test
with the small-range correction. A bucket whose excess and host estimate both
reach their thresholds is a candidate. A candidate keeps its old baseline, to
avoid learning a lasting attack into it. In the first sweep after a core reset
the baselines are loaded with the buckets' byte counts and nothing is a
candidate. The formulas are in the interface document under "Ranking".
Thresholds and shift come from the ranking copy, and the prefix length of a
candidate from its sweep link.

The host test does not depend on the baseline. It compares 11,291,066 with
the threshold times the harmonic sum, a 16 by 21-bit product, and is
pipelined while the baseline is read.

Baseline update timing
~~~~~~~~~~~~~~~~~~~~~~

The update needs a subtract, an arithmetic shift by up to 15 and an add. With
the figures of the counter loop (LVT, estimates resting on the macro's typical
view), a read in one cycle and a write in the next would leave
943 - 30 - 240 - 55 - 5 = 613 ps, against about 314 + 160 + 314 = 788 ps of
logic. That loop was replaced, because it missed by about 175 ps.

In the two-cycle update the read data is registered at the edge after the
read cycle, and the update then has the two cycles up to the write cycle of
bucket b+1.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Path
     - Delay (ps)
     - Margin (ps)
   * - Read
     - Read data (240) and wire into a register (about 50)
     - 290
     - 620
   * - Update 1
     - Register (50), subtract (314), shift (160), setup (30)
     - 554
     - 360
   * - Update 2
     - Register (50), add (314), keep-baseline select (40), macro setup (55)
     - 459
     - 450

Arbiter, list and commands
~~~~~~~~~~~~~~~~~~~~~~~~~~

A round-robin arbiter takes candidates from the four lanes into a sorted list
of ``LIST_DEPTH`` entries ordered by byte excess, one insertion per cycle.
When the list is full, a candidate whose excess is not above the last entry's
is dropped. The insertion compares the candidate with all entries in parallel
and takes one cycle at any depth. Because four lanes can offer two candidates
per cycle, a lane whose candidate waits holds its sweep link, and the
counter's sweep slows down. Each lane holds at least two candidates, and the
arbiter never waits on a lane that still has buckets to send.

Once all four sweeps have ended and all candidates are placed, the list is
sent as ``LIST_DEPTH`` commands, slot 0 first, each installing an entry or
clearing an empty slot. The list is then cleared. From the first command
until the list is cleared the rank partition holds all four ``sweep_ready``
low. A policer that stalls the command link therefore stalls the next sweeps,
the counters stay busy, and the window timer defers the next window end and
sets the overrun bit. No list is lost or mixed with the next.

Window close budget
~~~~~~~~~~~~~~~~~~~

With the command link ready, the last command of a window must be accepted
within 1,100 + ``LIST_DEPTH`` cycles of ``win_end``. The worst case is 1,024
candidates, all buckets of the four placements, which the arbiter takes at
one per cycle.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Last descriptors of the closing window written (C0 to C4)
     - 5
   * - Sweep read, harmonic sum and first beat
     - 4
   * - Second beat of bucket 0
     - 1
   * - Lane beat register, baseline read, excess and candidate
     - 6
   * - Arbiter grant
     - 1
   * - 1,024 insertions
     - 1,024
   * - List settled and first command registered in the rank partition
     - 2
   * - Top command register
     - 1
   * - Commands, one per slot
     - ``LIST_DEPTH``
   * - Total
     - 1,044 + ``LIST_DEPTH``

The list depth adds the same number of cycles to the command output and to
the limit, and the margin is the same at all three depths.

.. list-table::
   :header-rows: 1

   * - ``LIST_DEPTH``
     - Estimate
     - Limit
     - Margin
   * - 16
     - 1,060
     - 1,116
     - 56
   * - 32
     - 1,076
     - 1,132
     - 56
   * - 48
     - 1,092
     - 1,148
     - 56

The rule for verification is that everything outside the insertions and the
commands must take at most 1,100 - 1,024 = 76 cycles. Because the margin is
small, the worst case is a testbench run.

Commands are 64 bits (operation, slot, prefix length, prefix, placement and
the upper bits of the excess), in the format of the interface document.

Memories and wrappers
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 48

   * - Wrapper
     - Macro
     - Count
     - Notes
   * - ``cbd_regfile_128x64``
     - ``fakeregfile_128x64``
     - 32
     - Two-port, 8.36 x 33.6 um, 210 signal pins on one long edge on M4 at
       0.144 um pitch, clock to read data 218 ps, typical view only
   * - ``cbd_sram_256x32``
     - ``fakeram7_256x32``
     - 4
     - Single port, 8.36 x 42.0 um, 75 signal pins on one long edge on M4,
       typical view only
   * - ``cbd_clock_gate``
     - ``ICGx1_ASAP7_75t_*``
     - as inferred
     - Enable from the pipeline valid, opened by the domain's reset and by
       ``scan_en``
   * - ``cbd_sync``
     - two flops
     - per crossing
     - Also used for the reset synchronizers

Because the kit's model of ``fakeregfile_128x64`` has the wrong ports, the
project keeps its own behavioural model with the LEF's pins. Both macros have
typical Liberty only, which takes a 10% derate at the slow and fast corners,
and figures that rest on them are estimates.

Scan and test
-------------

Every register is on a scan chain, and no chain mixes clock domains. Each
partition has four chains and the top three (two core, one ring), which gives
23 chains at the top-level pins. The assignment of the chains to the
``scan_in`` and ``scan_out`` bits is in the interface document. Shift runs at
10 ns on both clocks.

The flow swaps all flops for ``SDFH`` scan flops with its own script, because
the stock ``scan_replace`` does not work with the ASAP7 library, and stitches
the chains by location after global placement. Clock gates take ``scan_en`` on
their test enable. ``test_mode`` is 1 throughout test, and together with
``scan_en`` it holds the macro enables low through the wrappers, to avoid
writing memories while shifting. The macros are not covered by scan.

ACL-drop ECO
------------

The late change makes descriptors with the upstream ACL drop bit set (bit 7
of the class byte, descriptor bit 87) add no bytes. They still update the
host registers of their bucket, and the prefix key is written as usual. The
bit's definition awaits the parser owner's approval for the next stepping, so
both revisions ship.

The class byte already reaches the counter pins in the base revision, where it
is an unread input. The ECO carries bit 7 to C4 through five new flops, one in
each register stage from the pins onwards (run E3 has them on scan chains 0
and 1), and gates the 16-bit length operand of both byte-array loops with it,
about 50 gates in the counter partition only. All four placements take it,
because they are one hardened block. The gate sits on the length operand,
which comes from a register, and leaves the loop's critical path from the read
data unchanged.

Macros, power grid, clock tree and pins stay frozen, and at most 150 instances
may be added or moved. The new flops join existing clock leaves and scan
chains. The loop channels are placed at a lower density to leave room for
about 150 new or moved cells beside the macros. The ECO is proven equivalent
to the changed RTL.

In the base revision the counter's SDC already gives ``in_class`` the same
input delay (707 ps) as the other descriptor inputs. Because the counter's
base timing view has no check on those pins, the top bounds its paths to them
with the same 707 ps. The path to the new flop is thus timed from the base
sign-off on, and the ECO needs no change at the top.
