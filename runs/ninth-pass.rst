Ninth pass: the rank's slew, the top's tree and outputs, and the top on the new partitions
==========================================================================================

This pass took up the rank's slew miss of run K10, balanced the top's gated
clock branches, put buffers at the top's far-driven outputs, and built the top
on the partitions of the eighth pass (run T14) and its ACL-drop revision
(ET2). The counter and its ECO revision keep runs R10 and E5, which this
pass's flow reproduces (see below).

The rank's slew (run K11)
-------------------------

K10 missed the 320 ps slew limit by up to 1.8 ps at six loads of one net
(``net3787``, 60 loads, driven by the BUFx6f ``place3788``). The timing ECO
had seen no pin over the limit before its first round, which added one hold
buffer and then routed every wire again from the guides; that route
lengthened the net. The second round found the six pins, but repaired only at
drivers.

The ECO now lists every pin within ``ECO_SLEW_MARGIN`` (5%) of
``ECO_SLEW_LIMIT`` (320 ps) in its misses (``flow/lib/eco.tcl``, which
tightens the limit in its own session only), and ``cbd_repair_slew``
(``flow/lib/repair_paths.tcl``) takes, for a load pin, the driver of its net
and swaps a buffer for the next stronger of ``ECO_SLEW_BUFFERS`` (BUFx6f,
BUFx8, BUFx12f, BUFx16f). A driver that is not a buffer is left and logged.

K11 is K10's database restored to its state before the ECO
(``5_3_fillcell.odb``) and taken through the repair stage, finish and views
again with ``make views-cbd_rank`` at 6 threads. Its misses listed one hold
endpoint and 21 pins within 5% of the limit, among them K10's six. The one
round read:

::

    eco before: slow setup 5.9 hold 20.3 fast setup 97.3 hold 3.9
    eco: 1 hold buffers
    eco: lane[3].u_lane.harmonic_low_q[13]$_DFF_P_/QN over its slew limit is driven by SDFHx1_ASAP7_75t_L, left as it is
    eco: place3788 from BUFx6f_ASAP7_75t_L to BUFx8_ASAP7_75t_L for the slew at _66033_/C
    eco: every wire destroyed (43780 nets), routed again from the guides
    eco: 0 router violations
    eco after: slow setup 6.7 hold 22.5 fast setup 96.1 hold 6.5
    eco after: 0 setup and 0 hold endpoints below zero, 0 pins over the slew limit

The flop ``harmonic_low_q[13]`` drives the remaining near-limit loads; it is
below the limit after the reroute, and the ECO cannot repair it, since it is
not a buffer. That is a weakness of the stage: a register with a large
fan-out close to the limit is left to the router.

K11's sign-off (``make signoff-cbd_rank SIGNOFF_ARGS="--record -j 4"``):
``SIGNOFF PASS``, 28 passed; setup +6.1 ps, hold +7.4 ps, cell area
6,183.7 um\ :sup:`2`, 43,991 standard cells, wire length 230,286 um, power
21.71 mW. Its first run failed only on the pending row of K10's slew, which
had nothing left under it; the row was removed and the run repeated. Routed,
``make skew-cbd_rank SKEW_STAGE=6_final`` reads ``core_clk`` at 290.3 to
344.3 ps at SS (spread 54.0) and 145.7 to 174.4 ps at FF (spread 28.7), with
1,598 tree buffers and 2,208 hold buffers, as K10. Scan shift and reset pass
(``make scan-sim-cbd_rank xprop-cbd_rank``).

The counter under the new stage: in R10's database before its ECO, with
R10's own extracted parasitics, no pin lies within 5% of the limit
(``cbd_slew_violators 5`` returned nothing), so the stage lists the same four
hold endpoints and makes the same repair; R10 and E5 stand for this flow.
The ECO revision's database edit was run again in this pass by the make
chain of ET2 and logged the same 34 cells added and 15 removed. R10 and E5
were signed off again on their current GDS (``SIGNOFF PASS``, 28 and 29
passed), since the merge had rewritten the counter's GDS after R10's first
sign-off and the top's ``levels`` check asks for a run on the same GDS.

The top's clock tree
--------------------

The reading of T13 (eighth pass) showed ``core_clk`` at 642.0 to 776.5 ps at
SS after the tree, the match table's 48 gated branches alone spread over about
50 ps, and 2,789 hold buffers. ``cts_post.tcl`` now takes the balance target
per clock port, since the top's ``ring_clk`` registers come some 350 ps ahead
of its ``core_clk`` registers; a one-clock partition gets the same target as
before. Two trials built the top from synthesis to the tree on R10's and
K10's views at 4 threads, in a scratch folder with the flow's own stage targets, one
without balance (A) and one with ``CBD_BALANCE_TOLERANCE = 6`` (B):

.. list-table::
   :header-rows: 1

   * - Trial
     - Balance buffers
     - ``core_clk`` spread SS / FF (ps)
     - Endpoints below 12 ps at FF before repair
     - Hold buffers
     - Setup after repair (ps)
   * - A, no balance
     - 0
     - 157.5 / 124.7
     - 1,377
     - 3,118
     - +7.6
   * - B, balance at 6 ps
     - 22 (4 rounds)
     - 128.0 / 110.0
     - 1,266
     - 2,887
     - +12.6

The endpoints below the margin before repair, by kind, in trial B: 604 scan
hops (``SI``), almost all with under 10 ps of skew between launch and
capture and 0 to 12 ps of slack, so that the 12 ps margin alone gives them a
buffer; 143 descriptor inputs, 128 of which (``desc_in_data`` to
``u_through.s1_data``) need 70 to 90 ps, since their registers sit behind
their own late leaves for the port-skew window (``CBD_LATE_REGISTERS``); 445
paths between the top's registers (567 in A); and 72 from the partitions.
The balance took the register-to-register misses down by a fifth; the
remaining hold buffers pay for the input hold that the port window imposes
and for the level margin on scan hops, not for skew between branches.

T14 used trial B's settings. Its balance step logged the same 22 buffers and
targets as trial B. Routed (``make skew-cbd_top SKEW_STAGE=6_final``),
``core_clk`` runs from 575.1 to 662.1 ps at SS (spread 87.0) and 297.1 to
347.3 ps at FF (spread 50.2); ``ring_clk`` spreads 41.4 ps and 23.2 ps. The
top has 1,435 tree buffers and 3,221 hold buffers after routing and its ECO.

Outputs driven from afar
------------------------

``make handoff-check`` on T13 had found eight south-edge outputs up to 24 ps
early in the top's Liberty view, each driven over 80 to 270 um of wire.
``place_repair.tcl`` now puts a BUFx4 at each output pin whose driving cell
lies more than ``CBD_PORT_BUFFER_DISTANCE`` (20 um) away: 31 outputs at the
top, among them every ``scan_out``, ``ring_out_data[2:7]``,
``ring_out_valid`` and nine ``desc_out_data`` bits.

T14 ran with a first version that moved the port to the buffer's new net.
The database was connected right, but the netlist writer then gave the cells'
old net the port's name too, and wrote each of 30 buffers as a loop from the
port to itself. T14's first sign-off failed on it (structure: 30 loops and 30
fighting drivers; equiv and rtl: 16 outputs; gatesim and power: the workload
failed on the written netlist), and so did the project's scan-shift run
(``net port_net_scan_out_0_ is reached twice``) and flat timing (60
unannotated drivers). ``place_repair.tcl`` now leaves the port on its net and
moves the cells to the new one, which a placement trial at 4 threads (C)
wrote as ``port_buffer_scan_out_0_ (.A(port_net_scan_out_0_),
.Y(scan_out[0]))``. T14's routed database was mended by
``runs/tools/port_net_names.tcl``, which swaps the two nets' names on each
such port (30 renamed; wires and cells untouched), followed by the flow's
``do-6_report do-gds`` for a new netlist, SPEF and GDS. Every figure of T14
below is from that mended database.

The top, T14
------------

T14 was built at commit f49819f from synthesis with ``make handoff-cbd_top
picture-cbd_top`` at 12 threads on R10's and K10's views (``COUNTER_VIEWS``
and ``RANK_VIEWS`` pointed at copies, so that K11, running beside it, could
not change them mid-run). Its GDS was merged again with K11's layout once K11
had finished, and it was signed off against K11's views. K11 differs from
K10 by one buffer swapped inside the rank and by its reroute, so T14's own
repair saw K10's port timing; a clean build would place the top on K11's
views. A make of the top after K11 rebuilt the top from synthesis on K11's
views (the views are prerequisites of the top's synthesis); that run was
stopped after global routing. Its synthesis-to-global-routing results
replaced T14's in the build folder (the synthesized netlist is the same
byte for byte), and T14's routed and final databases were kept; T14's tree
is therefore read here from trial B.

Routing and ECO: before the ECO, setup +6.6 ps and hold +0.2 ps in the
flow's extraction; the ECO added 37 hold buffers and swapped 19 buffers that
drive input ports' nets or partition pins within 5% of the slew limit for
BUFx6f (four such pins, driven by the partitions themselves, were left),
routed every wire again from the guides with 0 violations, and ended at setup +11.0 ps and hold
+8.2 ps.

Sign-off (``make signoff-cbd_top SIGNOFF_ARGS="--record -j 8"``, the third
run on T14):

::

    OPEN  clocks       15 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.048806 ns (at most 0.04715), u_through.s1_valid$_SDFF_PN0_/CLK at 0.5468, mean 0.5956; 2 of 332 port registers over
    OPEN  ir           0 of 2 items passed      (drop/VDD 3.5033 %, drop/VSS 3.2589 %, 'tool:')
    OPEN  drc          3 of 4 items passed      (385 of M4.W.3, 'tool:')
    PASS  levels       2 of 2 items passed
    SIGNOFF OPEN cbd_top (not signed off): 26 passed; open: ir, drc, clocks

Setup +11.0 ps at SS (``u_match.s4_match[47]`` to
``u_through.desc_out_policer[3]``), hold +8.2 ps at FF, shift setup
+5,424.8 ps, data slew at most 280.3 ps and clock slew 48.0 ps, 23,788 timed
endpoints, cell area 3,403.9 um\ :sup:`2`, wire length 213,880 um. The port
skew passes at TT (32.4 ps) and FF (23.6 ps). The first run, on the
database before its names were mended, failed as described above and on
``levels``: the counter's GDS had been merged again after R10's sign-off.
The second, on the mended database, failed only on ``clocks`` and on
``levels``, because R10's, E5's and K11's sign-offs were being repeated
beside it, and because the pending row for the port skew was added after it
had started. The third ran after them.

Sign-off of the ECO revision, ET2
---------------------------------

ET2 is T14's routed database with the ECO counters merged and relinked
(``make eco-top``), signed off with ``make signoff-cbd_top_eco``.

``SIGNOFF OPEN cbd_top_eco (not signed off): 27 passed; open: ir, drc,
clocks``. ``frozen`` passes with 0 instances added or moved at the top
(``eco_instances=0``), ``equiv`` and ``levels`` pass (E5 and K11 on their
current GDS), setup +11.0 ps and hold +8.2 ps as T14, power 108.62 mW. The
three open checks are T14's: the port skew at ``u_through.s1_valid`` (48.8
ps, pending), and the IR and DRC 'tool:' rows (3.50% VDD, 3.26% VSS; 385
M4.W.3 markers, all on the nested register files' supply bars by ``make
nested-pins NESTED_GDS=build/cbd_top_eco/final.gds
NESTED_MARKERS=build/signoff/cbd_top_eco/drc/violations.txt``: 385 of 385).
``make handoff-check HANDOFF_CHECK_LEVEL=cbd_top_eco`` passes as above.

The project's own checks on T14, R10, E5 and K11
------------------------------------------------

Run on T14's mended database, with R10, E5 and K11:

* ``make scan-sim-cbd_top xprop-cbd_top gatesim-eco``: every chain of the top
  shifts (23 chains, 5,168 shift cycles; sixteen counter chains of 304 to 306
  flops and four rank chains of 1,664), no control output is unknown after
  reset, and the ACL-drop counter's chains shift with its new flops. On the
  netlist before the names were mended, the scan run stopped with ``net
  port_net_scan_out_0_ is reached twice``.
* ``make flat-sta`` (the whole hierarchy in ``sta`` from each level's netlist
  and SPEF):

  ::

      PASS flat func slow: setup 6.7 ps (TNS 0.0), hold 20.4 ps (TNS 0.0), boundary setup 105.8 ps, hold 61.8 ps, unlinked 0, unannotated 0
      PASS flat func fast: setup 212.2 ps (TNS 0.0), hold 5.3 ps (TNS 0.0), boundary setup 251.5 ps, hold 22.2 ps, unlinked 0, unannotated 0
      PASS flat shift slow: setup 5436.6 ps (TNS 0.0), hold 16.4 ps (TNS 0.0), boundary setup 5788.9 ps, hold 86.4 ps, unlinked 0, unannotated 0
      PASS flat shift fast: setup 5669.0 ps (TNS 0.0), hold 4.6 ps (TNS 0.0), boundary setup 5882.1 ps, hold 35.5 ps, unlinked 0, unannotated 0

  Before the names were mended, every session failed on 60 unannotated
  drivers, and the shift session at SS read a setup of -4.4e38 ps through the
  loops.
* ``make targets``: ``targets: FAIL, 1 missed``. The miss is the placed
  count, ``block_cells`` 96,211 (top 18,972, four counters of 8,312, rank
  43,991) against 99,000 to 121,000; it is in ``signoff/pending``. Every other
  target passes: 36 macros, starting utilization 52.16% and 53.61%, every
  channel and edge within 12 um, SLVT at most 1.11% of cells, one descriptor a
  cycle, a latency of 5 cycles, and window close 1,044 cycles over the list
  against 1,100.
* ``make ir-top``: ``PASS ir_top VDD 8.72 mV 1.246 %, VSS 11.51 mV 1.644 %``
  (limit 2.0%), with the counters at 22.83 mW and the rank at 9.78 mW, as on
  T13. The sign-off command's own reading on T14 is again 3.50% on VDD
  (24.5 mV at ``u_counter3``) and 3.26% on VSS (22.8 mV at ``u_counter0``).
* ``make handoff`` and ``make handoff-check``: the top's Liberty, written one
  corner per session from T14, agrees with the routed top at all 559 port
  figures, the worst at ``scan_out[8]``:

  ::

      PASS port timing slow: 559 figures, 0 off by more than 5.0 ps, worst 1.56 ps at scan_out[8] output, model 866.77 ps against flat 868.33 ps
      PASS port timing fast: 559 figures, 0 off by more than 5.0 ps, worst 1.45 ps at scan_out[8] output, model 536.45 ps against flat 537.90 ps
      PASS port timing slow: 559 figures, 0 off by more than 5.0 ps, worst 1.56 ps at scan_out[8] output, model 866.54 ps against flat 868.10 ps   (ET2, HANDOFF_CHECK_LEVEL=cbd_top_eco)

  On T13 eight south-edge outputs were off by up to 23.94 ps at SS; the
  buffers at the pins removed that, and the pending row is gone.
  ``make handoff-check-bad`` fails each bad input.
* ``make nested-pins``: 385 of 385 M4.W.3 markers of T14's DRC (and of
  ET2's) lie on the supply bars of the register files nested in the
  counters.
* Bad inputs: ``make gatesim-bad flat-bad ir-bad nested-pins-bad
  handoff-check-bad``: every bad input failed its check, in each of the five rules.

What is left
------------

* T14's port skew at SS (1.7 ps over at ``u_through.s1_valid``, two
  registers outside), pending for both tops. The late leaf for ``s1_valid``
  is in the top's flow (``CBD_LATE_REGISTERS``) and needs a top build.
* The corrected output-buffer hook has been run through placement only
  (trial C); T14's names were mended on its routed database by script.
* T14 was placed and repaired on K10's views. A clean build of every level at
  one commit, the release run, is still to be made; at the pinned threads
  the rank takes about three and a half hours and the top about two.
* The placed count (``targets``), the IR and DRC 'tool:' rows, and the
  mutant survivors listed in the README.
* A make of the top or of a partition's picture rewrites a partition's
  merged GDS when any input of the merge is newer, which changes its bytes:
  the partitions' sign-off must follow the last such make, or the top's
  ``levels`` check finds no run that judged the GDS (seen on T14's second
  sign-off, and repaired by signing R10, E5 and K11 off again).
