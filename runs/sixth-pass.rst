Sixth pass: the rank's command port and a clean ECO route
=========================================================

This pass moved the budget of the rank's ``cmd_ready`` to the top's side of
the boundary, rebuilt the rank (K7, then K8 from its tree and K8e from K8's
routing), which now signs off, made the timing ECO route every wire again,
and built the top again with that ECO in its flow (T12).

The 'tool:' rows tried again
----------------------------

The IR item of T9 was run again with the command's version 1.6d at the start
of the pass (``--only power,ir``). It read the same figures as before, 3.50%
on VDD at ``u_counter3`` and 3.26% on VSS at ``u_counter0``, with each
partition's whole current at one node. The DRC item was run again with the
top's full sign-off of T12 (below).

The rank's ``cmd_ready``
------------------------

Every routed rank run up to K6 missed setup by about 4 ps on ``cmd_ready``
into the hold select of the 65-bit command register, and hold by about 5 ps
from the same pin into ``u_list.send_done_q``. ``cmd_ready`` is the one rank
input that is not registered at its pin, and the 236 ps that the partition
keeps of each budget leave its select no room once the command register is
clocked a little ahead of the port registers' mean. Flat timing of T9 on
K6's netlists showed how little of the top's 707 ps the top uses. The latest
arrival at the rank's pin comes from ``u_reset.unit_reset`` through one AND
gate, 305.5 ps after the rank registers' mean clock arrival at SS (928.9 ps
against 623.4 ps). The earliest, from ``u_command.skid_valid``, comes 82.4 ps
after it at FF. Across the pin, setup had 371.0 ps and hold 64.2 ps of slack.

The rank's SDCs and its sign-off configuration now give the top 600 ps for
``cmd_ready`` (``[[timing.port]]`` entry ahead of ``"*"``), which leaves the
select 343 ps, and the minimum stays at 0. The specification's paragraph on
partition budgets says so. K6's database signed with the new budget
(``--only timing``) passed setup at ``cmd_ready`` and showed the miss that the
cmd_ready paths had hidden in K6's own run:

::

    fail setup/func/SS: -0.000777 ns (at least 0), u_arbiter.candidate_q[41]$_SDFF_PP0_/QN to
      u_list.slot[1].record_q[17]$_DFF_P_/D; 1 of 13575 endpoints miss
    fail hold/func/FF: -0.005314 ns (at least 0), cmd_ready to u_list.send_done_q$_SDFF_PP0_/D

The fifth pass's record says that the rank's own run passes that setup path.
It did not: the path was one of K6's 38 setup endpoints.

Run K7
~~~~~~

K7 ran from synthesis with the new budget, and with the hand repair after
global routing keeping 12 ps of hold (K6: 8 ps, which routing had taken
8 ps below zero at ``send_done_q``). It reached its views in 95 minutes at 6
threads. Hold passed, but two new items failed:

::

    fail setup/func/SS: -0.004065 ns (at least 0), sweep2_data[39] to lane[2].u_lane.link_data_q[39]$_DFF_P_/D;
      1 of 13575 endpoints miss
    fail port_skew/func/SS/core_clk: 0.055589 ns (at most 0.04715), u_list.cmd_data_q[25]$_SDFFE_PP0P_/CLK
      at 0.3396, mean 0.284; 65 of 330 port registers over

Both come from clock edits that earlier runs had needed. The command
register's gate had two buffers ahead of it (``CBD_LATE_GATES``) since K1,
which clocked the register 76 ps ahead of the mean. On K6's tree they left
it 28 ps early, and on K7's 55.6 ps late. The link register of lane 2 had got
an SLVT leaf buffer after routing since K4, for K3's port skew miss of
0.45 ps, which left it 12 ps after the mean in K7 and took about 8 ps from
the setup of its five-buffer input path. A probe of K7's extracted SS and FF
netlists read every port register's clock against the mean; the earliest
were the host threshold registers at -27 ps (SS).

Run K8
~~~~~~

K8 ran from K7's placement, which the clean rebuild repeats, with one buffer
ahead of the command gate, no SLVT leaf, and the timing ECO stage ahead of the
finish for endpoints below zero only. The port registers' window then held
(``PASS clocks 10 of 10 items``). Routed, the ECO's extraction read setup
-2.1 ps at SS on six endpoints and hold +1.0 ps at FF, and the stage made 57
cells faster and routed nothing, since a swap was taken to keep the pins. The
sign-off command found 107 nets open at those cells:

::

    fail opens: 107 of 48479 signal nets open: cfg_host_threshold[4] (hold9665/A on M1 at 45.937 4.122 um
      does not reach port cfg_host_threshold[4]), sweep3_data[44] (hold10349/A on M1 ...) and 102 more
    fail hold/func/FF: -0.001906 ns (at least 0), rst to u_list.skid_valid_q$_SDFF_PP0_/D; 1 of 13575 endpoints miss

``hold9665`` and its neighbours are hold buffers at the ports, swapped from
``BUFx2_ASAP7_75t_L`` to ``BUFx2_ASAP7_75t_SL``, whose wires no longer reach
the new pins. A swapped cell's nets are now routed again like those of a
moved one. The sign-off command also read K8's worst hold 2.9 ps below the
flow's extraction (-1.9 against +1.0 ps), so the rank's ECO keeps 4 ps of
hold.

Run K8e
~~~~~~~

K8e is K8's routed database before its ECO, taken through the fixed stage
with 4 ps of hold kept, by the stage's two scripts run by hand on a copy of
the build folder at the Makefile's 6 threads, then the finish stage:

::

    eco before: slow setup -2.1 hold 23.4 fast setup 94.7 hold 1.0
    eco: 57 cells made faster
    eco: 1 hold buffers
    eco: 109 nets to route again
    eco: every wire destroyed (48371 nets), routed again from the guides
    eco: 0 router violations
    eco after: slow setup 2.8 hold 21.2 fast setup 95.4 hold 3.6

The route took 63 minutes (16 GB). The rank's sign-off
(``make signoff-cbd_rank SIGNOFF_ARGS=--record``, with K8e in
``build/cbd_rank``) passes every item:

.. list-table::
   :header-rows: 1

   * - Item
     - K6
     - K7
     - K8e
   * - setup at SS
     - -4.2 ps, 38 endpoints
     - -4.1 ps, 1 endpoint
     - +12.9 ps
   * - hold at FF
     - -5.3 ps, 4 endpoints
     - +3.4 ps
     - +4.3 ps
   * - port skew at SS
     - 45.3 ps
     - 55.6 ps, 65 registers
     - 31.9 ps
   * - static IR drop
     - 0.31%
     - 0.39%
     - 0.38%
   * - cells
     - 48,868
     - 48,793
     - 48,690

The sign-off ended ``SIGNOFF PASS cbd_rank: 27 passed``, and its figures are
in ``runs/signoff.csv``. The top was not built on K8e's views in this pass, so the top's levels item
still reads K7's run.

The timing ECO's route
----------------------

Run T10 of the last pass had stopped in the ECO's incremental route: about
520 spacing markers on M1 and M2 stayed through two passes, and the third
stopped on a pin of an untouched net without an access point (DRT-1231). A
pass of the router over T9's unchanged database, with its fillers removed,
showed no marker at 20% and was stopped there to free its memory for the run
below, so where the markers came from is still not known.

``flow/lib/eco_route.tcl`` now destroys every wire after the incremental
global route when ``ECO_REROUTE_ALL`` is 1, and the router starts again from
the guides. A repair that only swaps cells routes nothing. The Makefile runs
a second round only while the first one leaves endpoints below zero or pins
over the slew limit.

Run T11 tried it on a copy of T9's routed database, with 10 ps of hold kept:

::

    eco before: slow setup 11.2 hold -1.2 fast setup 205.6 hold -7.0
    eco: 35 hold buffers
    eco: input159 from BUFx2_ASAP7_75t_L to BUFx6f_ASAP7_75t_L for its slew
    eco repaired: slow setup 11.2 hold 20.2 fast setup 205.6 hold 10.1
    eco: every wire destroyed (18243 nets), routed again from the guides
    [INFO DRT-0199]   Number of violations = 0.
    eco after: slow setup 15.6 hold 22.8 fast setup 203.6 hold 9.9

The route took 50 minutes at 8 threads and 23 GB, and fell from 7,096
markers to 0 in four passes, as the top's own route does. A later session on
the result found no pin over its slew limit. The session itself ended with
an error after its last report (``invalid command name "db"``), which a
session reading the same database and SPEF did not repeat. The script had
been edited while that session started, which is the likely cause. The same
stage on a copy of the counter's R6, with 8 ps of hold kept to force a
repair, added 100 hold buffers, routed clean and ended without error (hold
+7.2 ps at FF, setup +6.9 ps at SS after extraction).

The top's flow now runs the stage ahead of its finish, with 10 ps of hold.

Run T12
-------

T12 built the top from synthesis on R6's and K7's views at the Makefile's 12
threads, with the ECO stage in its flow. The tree step put the top's
registers at 666.8 ps (SS) and 343.1 ps (FF), and the partitions' registers
7 to 14 ps ahead of them at FF. Detailed routing fell from 7,208 markers to 0
in five passes in 40 minutes. On the routed database the ECO read, repaired
and routed:

::

    eco before: slow setup 27.1 hold -3.2 fast setup 200.6 hold -10.3
    eco before: 0 setup and 12 hold endpoints below zero, 2 pins over the slew limit
    eco: 160 hold buffers
    eco repaired: slow setup 27.1 hold 13.1 fast setup 200.6 hold 10.0
    eco: every wire destroyed (17876 nets), routed again from the guides
    [INFO DRT-0199]   Number of violations = 0.
    eco after: slow setup 17.9 hold 8.3 fast setup 200.5 hold 7.7
    eco after: 0 setup and 0 hold endpoints below zero, 0 pins over the slew limit

The route after the ECO took 45 minutes. A second round was not needed.

Once K8's views were written, ``make handoff-cbd_top`` started the top again
from synthesis, since the flow's stages depend on the partitions' views. It
was stopped after synthesis and the first floorplan step, which rewrote
``synth.v`` and ``1_*``/``2_1_*`` of T12, and left every later result as it
was. The layout of T12 was then merged again with the flow's own
``do-gds-merged`` step, run by hand, first with K8's rank and then, after
K8's opens came to light, with K7's, on whose views T12 had been built. The
sign-off's ``equiv`` item, which compares ``synth.v`` with the layout's
netlist, passed. ``flow/cbd_top/rules.mk`` now removes the top's merged GDS
whenever a partition's layout changes, since the flow's merge does not
depend on them.

Sign-off of T12
~~~~~~~~~~~~~~~

``make signoff-cbd_top SIGNOFF_ARGS=--record`` on T12 with K7's rank:

::

    SIGNOFF FAIL cbd_top (not signed off): 23 passed; failed: slack, clocks, electrical;
      open: ir, drc, levels; not applicable: frozen, antenna, rebuilt, faults, record

Slack and electrical failed only because T9's pending rows for hold and slew
no longer had a miss under them. They are removed. Clocks failed on the port
registers' window:

::

    fail port_skew/func/SS/core_clk: 0.050378 ns (at most 0.04715), u_through.desc_out_data[64]$_DFF_P_/CLK
      at 0.5466, mean 0.5969; 12 of 333 port registers over

.. list-table::
   :header-rows: 1

   * - Item
     - T9
     - T12
   * - setup at SS, func
     - +11.2 ps
     - +17.9 ps
   * - hold, worst corner
     - -7.0 ps at FF, 11 endpoints, ``u_timer.status_value``
     - +7.7 ps at FF
   * - slew at SS
     - 3 pins over (383.8 ps)
     - pass
   * - port skew at SS
     - pass
     - 50.4 ps at 12 of 333 port registers
   * - static IR drop (command)
     - 3.50% VDD, 3.26% VSS
     - 3.50% VDD, 3.26% VSS
   * - DRC markers judged
     - 385 M4.W.3
     - 353 M4.W.3
   * - LVS
     - passes
     - passes
   * - levels
     - the rank's own run is open
     - the rank's own run (K7) fails
   * - top cells (``make targets``)
     - 18,361 (block 101,421)
     - 18,242 (block 101,227)
   * - wire length
     - 213,408 um
     - 213,323 um

The project's own checks on R6, K7 and T12 (``make gatesim flat-sta
targets``) pass: every chain of every level shifts, the four-state reset run
passes, and the targets pass. Flat timing passes in both modes at both
corners for the first time (func: setup +10.7 ps at SS, hold +3.9 ps at FF;
across the boundaries +115.6 ps and +13.7 ps). A first run of these checks
had read the rank's K8 netlist with its 107 open nets, and failed on them
(``107 unannotated drivers``).

``make ir-top`` reads 1.245% on VDD and 1.642% on VSS on T12, and ``make
nested-pins`` finds all 353 DRC markers on the M4 supply bars of the 32
nested register files.

The counter's R6 was signed off again with this pass's testbench
(``SIGNOFF PASS cbd_counter``, mutants 29/30 and 19/20). The top's run above
caught 29 of 30 and 18 of 20 mutants (T9: 16 of 20).

Open
----

* K8e was built from K8's routing by hand, not by one ``make`` from a clean
  checkout. The committed rank flow gives that sequence.
* The top's port registers' window, missed by 3.2 ps at 12 of the
  ``desc_out_data`` registers in T12, which T9's tree met.
* T12 was built on K7's views. A clean build builds the top on the views of
  the committed rank flow, which this pass did not run.
* The 'tool:' rows of IR and DRC.
* Where the incremental route's 520 markers of T10 came from.
