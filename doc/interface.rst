Poitiers-CBD interface
======================

This document gives everything that is seen at the ports of the three levels
(``cbd_top``, ``cbd_counter`` and ``cbd_rank``) and through the register ring.
It is written so that a testbench and a reference model can be built from it
alone. The clocks are ``core_clk`` (943 ps) and ``ring_clk`` (8 ns), which are
asynchronous to each other. Every register samples on the rising edge.

In the tables, a cycle is a ``core_clk`` cycle unless the ring is named.
The edges of a core reset are rising edges of ``core_clk``: edge 1 is the
first at which ``rst_n`` is sampled low, and edge 0 of the release is the
first at which it is sampled high again.
``LIST_DEPTH`` is 48 (the define ``CBD_LIST_DEPTH`` in ``rtl/cbd_defines.vh``).

Top level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.06 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, synchronized inside
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 125 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low, synchronized inside
   * - ``desc_in_valid``
     - in
     - 1
     - core
     - Descriptor valid. There is no backpressure.
   * - ``desc_in_data``
     - in
     - 128
     - core
     - Descriptor, fields below. Undefined when ``desc_in_valid`` is low.
   * - ``desc_out_valid``
     - out
     - 1
     - core
     - ``desc_in_valid`` five cycles later
   * - ``desc_out_data``
     - out
     - 128
     - core
     - ``desc_in_data`` five cycles later, unchanged
   * - ``desc_out_hit``
     - out
     - 1
     - core
     - The destination is covered by an installed prefix
   * - ``desc_out_policer``
     - out
     - 6
     - core
     - Slot of the longest covering prefix, 0 when ``desc_out_hit`` is low
   * - ``cmd_valid``
     - out
     - 1
     - core
     - Policer command valid
   * - ``cmd_data``
     - out
     - 64
     - core
     - Policer command, format below
   * - ``cmd_ready``
     - in
     - 1
     - core
     - The policer accepts the command when ``cmd_valid`` and ``cmd_ready``
       are both high at a rising edge
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - Ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ring
     - Ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - Ring byte valid, toward the next detector
   * - ``ring_out_data``
     - out
     - 8
     - ring
     - Ring byte
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - both
     - 1 throughout test, 0 in functional mode
   * - ``scan_in``
     - in
     - 23
     - both
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 23
     - both
     - Scan chain outputs

The scan chains are assigned as follows: bits 4k to 4k+3 belong to
``u_counter<k>`` (k = 0 to 3), bits 16 to 19 to ``u_rank``, bits 20 and 21 to
the top's core-domain registers and bit 22 to its ring-domain registers.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - [31:0]
     - IPv4 destination
     - Counters and match table
   * - [63:32]
     - IPv4 source
     - Passed through
   * - [79:64]
     - Byte length
     - Byte counters
   * - [87:80]
     - Class byte
     - Reaches the counter pins; not read in the base revision
   * - [127:88]
     - Ports, protocol, flow identifier
     - Passed through

Through path
------------

A descriptor driven on ``desc_in_*`` before rising edge *t* appears on
``desc_out_*`` after rising edge *t+4*, so a receiver samples it at edge *t+5*.
The latency is five cycles for every descriptor, in every state of the block.
``desc_out_valid`` is low in the cycles that follow an idle input cycle; the
data of such a cycle is undefined.

The tag is computed on the match table as it stands in the cycle in which the
descriptor is compared (stage S3, the cycle ending with edge *t+3*). A
command accepted at the east edge in that cycle or later does not change the
descriptor's tag, and one accepted in an earlier cycle does. The longest
matching prefix wins, and of two equal lengths the lower slot wins.

The reset takes effect at edge 3: the descriptors then in S1 to S4 and those
sampled until the release are dropped, and ``desc_out_valid`` is low from
edge 4. Descriptors sampled from edge 2 after the release flow with the same
latency. They are neither counted nor tagged until the macro clear has
finished.

Policer commands
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63]
     - Operation: 1 install, 0 clear
   * - [62:57]
     - Slot, 0 to ``LIST_DEPTH`` - 1
   * - [56:51]
     - Prefix length, 0 to 32 (0 for a clear)
   * - [50:19]
     - Prefix, the destination masked to its length (0 for a clear)
   * - [18:17]
     - Placement, the counter partition that counted it (0 for a clear)
   * - [16:0]
     - Byte excess bits [31:15] (0 for a clear)

A command is held on ``cmd_valid`` and ``cmd_data`` until it is accepted.
When a command is accepted, the match table entry of its slot is written in
the same edge: an install makes the entry valid with the command's prefix and
length, a clear makes it invalid.

After every window the block sends exactly ``LIST_DEPTH`` commands, slot 0
first and slot ``LIST_DEPTH`` - 1 last. Slot *i* carries the candidate of rank
*i* in descending byte excess, or a clear when fewer than *i* + 1 candidates
were kept. After the macro clear that follows a core reset, the block sends
``LIST_DEPTH`` clear commands, slots 0 to ``LIST_DEPTH`` - 1, before any other
command. A core reset withdraws a command that is pending at the pin: ``cmd_valid``
is low from edge 4 and stays low until the clear commands start. A command
accepted at edges 1 to 3 is taken and written to the table, which the reset
then clears.

Register ring
-------------

The ring is byte-wide and daisy-chains the sixteen detectors of the chip. A
frame is seven bytes on seven consecutive ``ring_clk`` cycles with
``ring_in_valid`` high. A cycle with ``ring_in_valid`` low ends a frame, and
a frame shorter than seven bytes is discarded by the node that would take it.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - [7] = 0, [6:0] hop count
     - 8'h80
   * - 1
     - [7] write, [6:0] register address
     - Byte 1 of the request
   * - 2 to 5
     - Write data, least significant byte first (ignored for a read)
     - For a read, the register value before any clear that the read
       causes; for a write, the value stored. A write to a read-only
       register stores nothing and returns the register's value. An unknown
       address returns 0. Least significant byte first.
   * - 6
     - 0
     - Status: [0] a core status register (0x10 or 0x11) was accessed while
       the core was in reset, [1] unknown address or read-only register
       written, [7:2] 0

A node takes a request whose hop count is 0. Every other request leaves the
node one ``ring_clk`` cycle after it arrived, with the hop count decreased by
one, and every response leaves unchanged one cycle after it arrived. A node
sends its response within 40 ``ring_clk`` cycles of the last byte of the
request, as seven consecutive bytes. Only one frame may be outstanding on the
whole ring: the host sends the next request only after the response of the
previous one has returned to it. If a byte arrives while the node is between
the first byte of a taken request and the last byte of its response, the byte
is dropped and the sticky bit ``RING_STATUS[0]`` is set.

A ring reset alone drops a frame in flight and returns the ring-domain
registers to their reset values. A core status register is sampled, and
``STATUS[0]`` cleared, once between the last byte of the request and the
first byte of the response. A core status register that is read while the
core is in reset returns 0 with status bit 0 set.

``RING_STATUS[1]`` and status bit 0 follow the core reset through a
``ring_clk`` synchronizer. They are set within 3 ``core_clk`` and 3
``ring_clk`` cycles after ``rst_n`` is sampled low (the core raises its flag
at edge 4), and clear within 19 ``core_clk`` and 3 ``ring_clk`` cycles after
it is sampled high (the core lowers its flag at edge 19 of the release).

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 14 48

   * - Addr
     - Name
     - Access
     - Reset value
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 0x43424401
     - Block identifier and revision
   * - 0x01
     - ``WINDOW_LENGTH``
     - RW
     - 0x00100000
     - [23:0] window length in core cycles. A [23:0] value below 4,096
       stores 4,096.
       Bits [31:24] read 0.
   * - 0x02
     - ``PREFIX_LENGTH``
     - RW
     - 0x10141618
     - Byte *k* [5:0] is the prefix length of placement *k* (defaults /24,
       /22, /20, /16). A [5:0] value above 32 stores 32. Bits [7:6] of
       each byte read 0.
   * - 0x03
     - ``HASH_SEED``
     - RW
     - 0xC33CA55A
     - Byte *k* is the bucket hash seed of placement *k*
   * - 0x04
     - ``EXCESS_THRESHOLD``
     - RW
     - 0x000186A0
     - Byte excess threshold (100,000 bytes)
   * - 0x05
     - ``HOST_THRESHOLD``
     - RW
     - 0x00000040
     - [15:0] distinct-host estimate threshold (64). Bits [31:16] read 0.
   * - 0x06
     - ``EWMA_SHIFT``
     - RW
     - 0x00000004
     - [3:0] baseline shift. Bits [31:4] read 0.
   * - 0x10
     - ``STATUS``
     - RO, core
     - 0x00000000
     - [0] a window end is or was deferred since the last read (sticky,
       cleared by this read, set again while a deferral lasts), [1] macro
       clear in progress
   * - 0x11
     - ``WINDOW_COUNT``
     - RO, core
     - 0x00000000
     - Windows ended since the core reset, wrapping at 2^32
   * - 0x12
     - ``RING_STATUS``
     - RO, ring
     - 0x00000000
     - [0] ring byte dropped while busy (sticky, cleared by this read),
       [1] core in reset

Registers 0x01 to 0x06 form the configuration. They live in the ring domain
and survive a core reset. The core holds three copies of them:

.. list-table::
   :header-rows: 1

   * - Copy
     - Loaded
     - Used by
   * - Pending
     - By a configuration transfer from the ring domain
     - The next load of the working copy
   * - Working
     - From the pending copy at ``win_end``, and once after a core reset,
       in the cycle before the first window starts
     - Window timer, prefix lengths and hash seeds of the counters
   * - Ranking
     - From the working copy at ``win_end``, before the working copy is loaded
     - Thresholds and shift of the rank partition

A window is therefore counted, swept and ranked with the configuration that
was in the working copy while it was counted. A ring write takes effect at the
first window end that follows the end of its configuration transfer. A
transfer that ends before the first window after a core reset starts sets
that window. A transfer starts when the ring domain holds a change that the
core has not taken (after every register write and after a ring reset) and
after every core reset. It takes at most 12 ``ring_clk`` cycles. The first
window after a core reset starts only when the macro clear has finished and a
transfer has completed, so a core reset alone restores the programmed
configuration and a ring reset alone brings the defaults in at the next
window end.

Window timer
------------

The timer counts core cycles from the start of a window. When it has counted
``WINDOW_LENGTH`` cycles and no counter partition is busy with a sweep, it
raises ``win_end`` for one cycle toward all four counters and starts the next
window. If a counter is still busy, the window end is deferred until all four
are idle, and ``STATUS[0]`` is set. ``WINDOW_COUNT`` counts every ``win_end``.

Descriptors at the counter pins in the cycle in which ``win_end`` is high are
the first of the new window.

Window timing at the pins
-------------------------

The block is deterministic in core cycles, so a testbench can place every
descriptor in its window. With edge 0 that of the release of a core reset,
the first window starts with the descriptor sampled at ``desc_in_*`` at edge
400. That margin covers the 256-cycle baseline clear and one configuration
transfer. If the ring is in reset, the start waits until it has left reset
and a transfer has completed, at most 12 ``ring_clk`` cycles later. Window
*k* (*k* = 1, 2, ...) then holds the descriptors sampled at edges 400 + (*k* - 1) *L* to 400 + *k* *L* - 1, where *L* is the
window length of the working copy, and descriptors sampled before edge 400 are
not counted. The window end of window *k* is edge 400 + *k* *L*: the
figure ``window_close_cycles`` counts from that edge to the edge at which the
last command of the window is accepted at the pins. A deferred window end
moves every later boundary by the number of cycles it was deferred.

A deferred window end comes when the held sweeps have ended. They resume once
the held list has moved into the top's command registers, that is, when its
command for slot ``LIST_DEPTH`` - 3 is accepted at the pins (the last two then
wait in the output and skid registers). Counted from the edge of that
acceptance, the deferred window end is edge 516 when no candidate waits at
the arbiter, since each sweep then sends its 512 beats one a cycle, and at
most edge 1,020, when all 1,024 buckets are candidates and enter the list one
a cycle.

Counter partition ports
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``rst``
     - in
     - 1
     - Synchronous reset, active high
   * - ``in_valid``
     - in
     - 1
     - Descriptor valid
   * - ``in_dest``
     - in
     - 32
     - IPv4 destination
   * - ``in_length``
     - in
     - 16
     - Byte length
   * - ``in_class``
     - in
     - 8
     - Class byte, not read in the base revision
   * - ``cfg_prefix_len``
     - in
     - 6
     - Prefix length of the working copy (0 to 32)
   * - ``cfg_seed``
     - in
     - 8
     - Bucket hash seed of the working copy
   * - ``cfg_valid``
     - in
     - 1
     - The working copy is loaded. Low from a core reset until the first
       window starts.
   * - ``win_end``
     - in
     - 1
     - One-cycle pulse: flip the active bank, sweep the old one
   * - ``sweep_valid``
     - out
     - 1
     - Sweep beat valid
   * - ``sweep_ready``
     - in
     - 1
     - Sweep beat accepted when valid and ready are high at an edge
   * - ``sweep_data``
     - out
     - 48
     - Sweep beat, format below
   * - ``sweep_last``
     - out
     - 1
     - High with the second beat of bucket 255
   * - ``status_busy``
     - out
     - 1
     - High from reset until the macro clear has finished, and from the
       cycle after ``win_end`` until the last beat of that sweep is accepted
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - Test mode; with ``scan_en`` it holds the macro enables low
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs

While ``cfg_valid`` is low the partition counts nothing, and the settings of
its active bank follow ``cfg_prefix_len`` and ``cfg_seed``. They follow them in
the first cycle that ``cfg_valid`` is high as well, so that a working copy
loaded at the same edge still sets the first window. After that the partition
samples them only in the ``win_end`` cycle, for the bank that becomes active. The top raises ``cfg_valid`` when all five partitions have
finished their clear and the working copy has been loaded, and the first
window starts in that cycle. Each descriptor is masked and hashed with the settings of the bank
that it is counted in, so a change of the working copy never touches a
descriptor of the previous window that is still in the pipeline.

While ``test_mode`` and ``scan_en`` are both high no macro is read or written,
so a descriptor that reaches C3 or C4 in that time is not counted.
The outcome for a descriptor whose read and write fall on either side of a
``scan_en`` edge is not defined.

Counting
--------

For placement *p* with prefix length *L* and seed *S*:

* prefix = destination AND mask, where the mask has the upper *L* bits set;
* bucket = CRC-8 of the prefix, polynomial 0x07, initial value *S*, the
  32 prefix bits fed most significant first, no reflection and no final XOR;
* host hash *h* = CRC-32 of the destination, polynomial 0x04C11DB7, initial
  value 0xFFFFFFFF, bits fed most significant first, no reflection and no
  final XOR;
* register index = *h*[3:0];
* rank = 1 + the number of leading zeros of *h*[31:4], capped at 15.

Each valid descriptor adds its byte length to the byte count of its bucket in
the active bank, saturating at 2^32 - 1, and stores its prefix as the bucket's
key. It sets host register *index* of its bucket to the larger of its value and
*rank*. All registers and counts start at 0 after the macro clear and after
each sweep.

Sweep link
----------

After ``win_end`` the partition sends every bucket of the bank that has just
closed, buckets 0 to 255 in order, two beats each, then clears them. Buckets
with no bytes are sent too.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - [31:0]
     - Byte count
   * - 0
     - [47:32]
     - Harmonic sum bits [15:0]
   * - 1
     - [31:0]
     - Prefix key
   * - 1
     - [36:32]
     - Harmonic sum bits [20:16]
   * - 1
     - [41:37]
     - Zero count, the number of host registers equal to 0
   * - 1
     - [47:42]
     - Prefix length that the bank was counted at

The harmonic sum is the sum over the sixteen host registers *M* of
2^(16 - *M*), a value from 32 to 1,048,576.

Rank partition ports
--------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``rst``
     - in
     - 1
     - Synchronous reset, active high
   * - ``sweep0_valid`` to ``sweep3_valid``
     - in
     - 1 each
     - Sweep link of placement 0 to 3
   * - ``sweep0_ready`` to ``sweep3_ready``
     - out
     - 1 each
     -
   * - ``sweep0_data`` to ``sweep3_data``
     - in
     - 48 each
     -
   * - ``sweep0_last`` to ``sweep3_last``
     - in
     - 1 each
     -
   * - ``cfg_excess_threshold``
     - in
     - 32
     - Byte excess threshold of the ranking copy
   * - ``cfg_host_threshold``
     - in
     - 16
     - Distinct-host threshold of the ranking copy
   * - ``cfg_shift``
     - in
     - 4
     - Baseline shift of the ranking copy
   * - ``cmd_valid``
     - out
     - 1
     - Command valid
   * - ``cmd_ready``
     - in
     - 1
     - Command accepted when valid and ready are high at an edge
   * - ``cmd_data``
     - out
     - 64
     - Command, format as at the top
   * - ``status_busy``
     - out
     - 1
     - High from reset until the baseline clear has finished
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     -
     -
     - As on the counter partition

Ranking
-------

For each bucket of placement *p*, with byte count *B*, baseline *A* (read from
the lane's memory), harmonic sum *Z* and zero count *V*:

* excess *X* = *B* - *A* when *B* > *A*, else 0;
* raw estimate *E* = 11,291,066 / *Z* (that is 0.673 x 16^2 x 2^16 / *Z*);
* the host test passes when ``cfg_host_threshold`` is 0, or, if *E* <= 40
  (11,291,066 <= 40 *Z*) and *V* > 0, when SMALL[*V*] >= threshold, and
  otherwise when 11,291,066 >= threshold x *Z*;
* SMALL[*V*] = floor(16 ln(16 / *V*)): 44, 33, 26, 22, 18, 15, 13, 11, 9, 7,
  5, 4, 3, 2, 1, 0 for *V* = 1 to 16;
* the bucket is a candidate when *X* >= ``cfg_excess_threshold`` and the host
  test passes;
* a candidate keeps its baseline; any other bucket takes
  *A* + ((*B* - *A*) >>> shift), with signed arithmetic and the shift rounding
  toward minus infinity.

In the first sweep of each placement after a core reset the baseline is set to
*B* and no bucket is a candidate, because the baselines are empty.

Candidates enter a list of ``LIST_DEPTH`` entries sorted by descending excess.
A candidate enters behind every entry of equal excess. When the list is full,
a candidate whose excess is not above the last entry's is dropped, and one that
enters pushes the last entry out. The order in which the four placements'
candidates reach the list is free, so among candidates of equal excess the
order of slots, and which of them are kept at the end of a full list, is free.

When all four sweeps have ended and every candidate has been placed, the list
is sent as ``LIST_DEPTH`` commands and then cleared. From the first command
until the list is cleared, all four ``sweep*_ready`` are low. The next sweeps
wait, so their counters stay busy and the window timer defers the window end.
A list held for more than about two windows therefore defers the end of a
later window, which is counted for its whole, longer length and ranked
against the same baselines. A deferral of *D* cycles adds each bucket's bytes
of those *D* cycles to its excess, so steady prefixes can be installed for
the deferred window.
With ``cmd_ready`` high, the last command of a window is accepted within
1,100 + ``LIST_DEPTH`` cycles of ``win_end``, even when all 1,024 buckets are
candidates.

ACL-drop revision
-----------------

The block ships in two revisions, which differ only in how a counter placement
counts a descriptor. The base revision never reads the class byte. In the
ACL-drop revision, bit 7 of the class byte (descriptor bit 87) is the upstream
ACL drop bit, and it gates the byte length that the descriptor adds to its
bucket.

.. list-table::
   :header-rows: 1

   * - Class byte bit 7
     - Byte count
     - Prefix key
     - Host register *index*
   * - 0
     - Adds the byte length, saturating
     - Set to the prefix
     - Set to the larger of its value and *rank*
   * - 1
     - Unchanged
     - Set to the prefix
     - Set to the larger of its value and *rank*

In the base revision every descriptor is counted as in the first row. Bits
[6:0] of the class byte are not read in either revision, and everything else
at the ports is the same in both.

A bucket whose descriptors all have the bit set is swept with a byte count of
0, while its harmonic sum and zero count follow its hosts as usual. Its excess
is therefore 0, so it becomes a candidate only when ``EXCESS_THRESHOLD`` is 0
and its host test passes, and it is then sent after every candidate with a
larger excess.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two descriptors to one bucket in consecutive cycles
     - Both are counted; the second reads the first's result through the
       forward path.
   * - Two descriptors to one bucket two cycles apart
     - Both are counted; the second reads the first's result from the macro.
   * - Two descriptors to one bucket in consecutive cycles, one with the
       drop bit set (ACL-drop revision)
     - Both write the key and host registers, and the count gains only the
       bytes of the one whose bit is clear, whichever of the two comes first.
   * - An idle cycle between two descriptors, whatever its data
     - Nothing is counted for the idle cycle.
   * - ``win_end`` while descriptors of the closing window are in the
       counter pipeline
     - They are counted in the closing bank with its settings; the sweep
       starts after the last of them has been written.
   * - A command accepted in the cycle of a descriptor's compare
     - The descriptor sees the table before the command.
   * - A configuration write while a window is counted, swept or ranked
     - It takes effect at the next window end; the current window keeps its
       settings.
   * - A candidate when the list is full, with excess equal to the last
       entry
     - Dropped.
   * - Byte count overflow
     - The count saturates at 2^32 - 1.
   * - A ring access during a core reset
     - Configuration registers answer normally; core status registers answer
       0 with status bit 0.
   * - A ring access during a ring reset
     - The frame is dropped with no response.
   * - A core reset during command output
     - The pending command is withdrawn, the table is cleared, and after the
       macro clear ``LIST_DEPTH`` clear commands are sent.
