Poitiers-CBD integration notes
==============================

``cbd_top`` is one hard block of about 326 by 168 um per 400GbE port, sixteen
on the chip. It takes one descriptor per ``core_clk`` cycle from the parser on
its west edge, with no backpressure, and returns every descriptor on its east
edge exactly five cycles later with its policer tag. Policer commands leave on
the east edge, and the register ring, clocks, resets and test ports are on the
south edge between x 240 and 326 um. The block routes signals up to M7 and
carries its own power mesh on M8 and M9. The ports, fields and registers are
given in the Poitiers-CBD interface document, and the port budgets in the
Poitiers-CBD specification under "Clocks and modes".

Clocks and resets
-----------------

``core_clk`` runs at 1.06 GHz (943 ps) and ``ring_clk`` at 125 MHz, and the
two are asynchronous. Both run at 10 ns in scan shift. Both clocks must run
while either reset is asserted, because every register is reset
synchronously.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each is
synchronized inside its own domain. Either may be asserted alone, and each
must be held low for at least four cycles of its own clock. After a core
reset, descriptors pass through from the first cycle with the usual latency
but are not tagged until the macro clear has finished. The first window
starts 400 ``core_clk`` cycles after the reset ends, or later if the ring is
busy or in reset. The configuration survives a core reset. A ring reset alone
returns the configuration to its defaults, which the core takes at the next
window end.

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

Commands are 64-bit valid/ready transfers on the east edge, with 470 ps of
each cycle outside the block on ``cmd_valid``, ``cmd_data`` and ``cmd_ready``.
``cmd_valid`` and ``cmd_data`` come from registers, and ``cmd_ready`` goes
into a two-entry skid buffer, which lets the policer drive it from logic
within its budget. After every window the block sends exactly ``LIST_DEPTH``
commands, slot 0 first, and the block's own match table follows each command
in the edge at which it is accepted. The policer must therefore apply the
commands in the order of acceptance.

A policer that holds ``cmd_ready`` low loses nothing. The block stalls its
next sweeps, defers the following window ends and sets ``STATUS[0]``, and
sends the waiting list when ``cmd_ready`` returns.

A core reset withdraws a command pending at the pin. ``cmd_valid`` falls as
soon as the synchronized reset arrives, a few cycles after ``rst_n`` falls. A
command accepted in those cycles is overwritten, because after the macro
clear the block sends ``LIST_DEPTH`` clear commands, slots 0 upwards, before
any other command.

Power
-----

VDD and VSS are fed from a regular grid of bump sites over the block, with a
16 um pad on each site and a pitch of 50 um in x and y. The power grid build
centres the grid on the die with every pad inside it. The nets alternate
along both axes in a checkerboard, with VDD in the south-west corner, so each
net has 14 of the 28 sites. For the outline of 355.05 x 177.93 um the sites
are:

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
the same net, which gives four to six feed points a pad. The grid build
reads these points from the straps it made, prints each site with its count,
and writes them as the IR sources of sign-off (``signoff/cbd_top.bumps.toml``).
The build stops when that file differs from what it wrote, so the sign-off
list always matches the grid.

The block's 3% IR-drop limit runs from these sites down to the cells. The
chip's grid must deliver the full supply at the sites. At the specification's
macro power (2.5 mW a register file, 1.5 mW an SRAM) the partitions draw about
101 mW and each net carries about 150 mA, or 11 mA a site. The fake macros'
Liberty power is higher (8.3 mW a register file), and at that figure the
partitions draw about 300 mW, 440 mA a net.

A grid that is to be checked against the list must be built with
``BUMP_LIST`` pointing at it; ``tests/cases/cbd_top_bad.bumps.toml`` has one
point moved, and a floorplan built with it stops in the grid step.

Scan
----

The block has 23 scan chains at its pins: four in each of the five partition
instances and three in the top. Chains 0 to 21 are clocked by ``core_clk`` and
chain 22 by ``ring_clk``, and no chain mixes the two. The tester must
therefore pulse both clocks in shift. The assignment of the bits is in the
interface document. ``test_mode`` is 1 throughout test and 0 in functional
mode, and ``scan_en`` selects shift. Shift runs at 100 MHz with 4 ns of budget
on every test port. During shift the macro enables are held low to avoid
writing memories, and the macros are not covered by scan.

Revisions
---------

The design has two revisions, the base revision and the ACL-drop ECO. In the
ECO, descriptors with bit 7 of the class byte set still update the host
registers of their bucket but add no bytes. Both have the same outline, pins,
macros, power grid, clock tree and port timing, and they differ only inside
``cbd_counter``, in all four placements. Because the top is frozen in the ECO,
the ``ID`` register reads 0x43424401 in both revisions. Software cannot tell
the two apart through the ring and must learn the revision from the stepping.

Both revisions are handed off at every level with GDS, netlists, LEF
abstracts, Liberty timing models, SPEF and SDC by mode, together with the
runs table.
