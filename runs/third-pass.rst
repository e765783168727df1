Third pass: rank repair, top clock items and the ACL-drop ECO
=============================================================

This pass rebuilt the partitions from an empty ``build/`` on a new machine,
in one folder, with the flow changes below made before each level reached the
stage that reads them: the counter (run R5) and the rank (K5) from synthesis,
and the counter's ACL-drop revision (E1) from R5's database. Every stage ran
at the Makefile's thread counts (6 for each partition, 4 for the ECO). The
top's run T5 on R5's and K5's views stopped in its clock tree step (below), so
the top's record is still T4, built on K3's views in the previous pass.

Rank
----

K3 had missed setup by 4.5 ps on the ``cmd_ready`` select of the command
register, hold by 5.5 ps at ``u_list.send_done_q`` and three neighbours, and
the port skew window by 0.45 ps at the link register of lane 2. Run K4 gave
the command register's clock gate a third buffer, which was expected to give
the select 18 ps more. K4 was stopped in detailed routing, once its logs
showed the cost. After the tree, repair stopped on hold with 992 buffers:

::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 992 hold buffers.

and global routing ended at -14.6 ps of setup and -10.4 ps of hold
(``rst`` to ``reset_q``). A probe on K4's global-routed database, with
placement estimates, read hold at -13 ps on 65 bits of ``u_list.cmd_data_q``,
so the later gate took the select's hold at FF below zero. The select has a
window of only a few ps, for this reason. The reference register that the
port budgets count from lies in a gated branch whose buffers carry real loads,
and its arrival scales by 2.05 from FF to SS. ``reset_q`` and the other
ungated registers hang behind five lightly loaded delay buffers that the tree
builder put ahead of the register tree, which scale by 1.5. So ``reset_q``
stood 40 ps before the reference at SS and 33 ps after it at FF, and a port
path into it is squeezed from both sides:

::

    rst to reset_q, FF hold:  -13.18 ps (one hold buffer)
    rst to reset_q, SS setup: +63.41 ps

One more buffer would have fixed it, but ``repair_timing`` adds none when
it can't reach its whole margin of 12 ps. A variant with a hold margin of
20 ps inserted only 7 hold buffers after the tree and was stopped too.

Run K5 keeps K2's two buffers and adds two steps:

* After global routing, ``flow/lib/grt_post.tcl`` repairs by hand what
  ``repair_timing`` left (``flow/lib/repair_paths.tcl``). Each hold endpoint
  below 8 ps gets a BUFx2 ahead of it when its setup slack pays for the
  buffer's 45 ps at SS, only the new cells are legalized, and the new nets
  are routed globally. In K5 it added 18 buffers and took the worst hold from
  -10.4 ps to +2.8 ps on global-route parasitics. SLVT along the worst setup
  path gained nothing there, since that path is SLVT already.
* Before the final report, ``flow/lib/clock_leaf_vt.tcl`` makes the leaf
  buffer of ``lane[2].u_lane.link_last_q`` its SLVT twin, which changes no
  wire.

The tree was built with K3's settings, and the port skew item moved as
planned. Setup and hold at ``cmd_ready`` moved by a few tenths of a ps only.
After the repair at global routing the worst hold read +2.8 ps, and the
routed wires took ``send_done_q`` (with two hold buffers) to -5.3 ps. Either
the 8 ps margin at global routing is too small for these paths or the setup
rule kept them out; the step's log does not name its endpoints, so we can't
tell which.

.. list-table::
   :header-rows: 1

   * - Item (sign-off)
     - K3
     - K5
   * - setup, func SS
     - -4.5 ps, 37 endpoints
     - -4.2 ps, 38 endpoints
   * - hold, FF
     - -5.5 ps, 5 endpoints
     - -5.3 ps, 4 endpoints
   * - port skew, SS
     - 47.6 ps (47.15), fail
     - 45.3 ps, pass
   * - clock slew, TT
     - 51.7 ps
     - 52.5 ps
   * - verdict
     - OPEN, 4 items
     - OPEN, setup and hold

Detailed routing of K5 took about 2 h 20 min (K3: 67 min) with 14,471
violations after the first pass and 0 at the end. The machine was shared with
the other runs of this pass for most of it, so the time is not a measure of
the design.

The two timing items stay in ``signoff/pending``. What would close them is a
change of the select's window, not more repair, for example a tree in which
the port registers and the reference scale alike between corners.

Counter and its ACL-drop revision
---------------------------------

R5 repeats R4 exactly (setup +4.1 ps, hold +3.9 ps, 8,548 cells) and signs
off. The ECO revision E1 is built on R5's database by ``make
eco-cbd_counter``. The RTL change is ``eco/acl_drop.patch``. Bit 7 of the
class byte follows the byte length through five registers (the pin stage
ahead of C0, then C0 to C3), one more than the plan's four, since the RTL
registers every pin one stage ahead of C0. The loop's addend is gated with it.
``eco/acl_drop.tcl`` edits the routed database:

* the five scan flops, placed beside the length registers, on their clock
  leaves and spliced into their scan chains;
* each bit of ``c3_length`` gated at its flop, where the fifteen buffers that
  started the far bank's branch became ORs of the same drive, so the
  near-critical paths gain no stage;
* four hold buffers on the new paths, only the new cells legalized, and the
  touched nets routed again.

::

    eco: 33 cells added, 15 removed, 45 fill cells removed, placed at most 11.91 um from their targets
    eco: 51 nets routed again
    eco routed: worst setup 3.0 ps, worst hold 4.0 ps

The router went from 552 markers to 0 in six iterations and never reported
DRT-1231. Sign-off of the revision passes every check, with 33 instances
added or moved against 150, and ``frozen`` proves that pins, outline, clock
tree and the placement of every base cell are unchanged. ``equiv`` proves the
layout against the patched RTL synthesized with the base settings.

.. list-table::
   :header-rows: 1

   * - Item (sign-off)
     - R5 (base)
     - E1 (ACL drop)
   * - setup, func SS
     - +4.1 ps
     - +4.1 ps
   * - hold, FF
     - +3.9 ps
     - +4.0 ps
   * - port skew, SS
     - 16.3 ps
     - 16.3 ps
   * - cells added, removed, moved
     -
     - 33, 15, 0
   * - verdict
     - PASS
     - PASS

The testbench predicts either revision (``+acl_drop``), and the attack run
now ends with seven windows of ACL-drop cases, so the bench keeps its twelve
runs. The base RTL fails the attack run with ``+acl_drop``, and the patched
RTL fails it without, as they must. The ``[frozen]`` table names the fifteen
removed buffers by the names that R5's build gives them, so a base build with
other names needs a new list. The top's ECO revision, with the ECO counter in
all four placements, was not built in this pass.

Top
---

Three changes for T4's open clock and slew items went into the top's flow
(commit 5eb2a6b): every top scan chain now begins and ends with the nearest
flop that the tree clocks without a gate (T4's head of chain 20 sat in a gated
branch 53 ps after the mean), repair keeps a 10% slew margin (23 scan enables
at 325 ps against 320 ps), and a register that the tree builder hangs straight
on a branch net gets a leaf buffer of its own. A trial of the top's tree on
placed partition abstracts found exactly one such register,
``u_reset.u_sync.stage1``, 25 um from the branch's other loads, and its clock
slew fell to 18 ps with the buffer. In the same trial's placement all three
chains began and ended on ungated flops.

Run T5 then stopped in the clock tree step:

::

    worst slack max -43.43
    worst slack min -113.26
    [INFO RSZ-0032] Inserted 9773 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst hold endpoint was ``u_match.entry_gen[15].length[2]`` at -98 ps
throughout the repair. T4 had reached routing with the same 50% buffer limit,
so one of this pass's changes (the three above, or K5's views in place of
K3's) moved the match table's hold by far more than any of them was meant to.
It was not diagnosed in this pass, since a second top run did not fit in
the session. The cause and the next run, T6, are in ``fourth-pass.rst``. The
top's items of T4 stay in ``signoff/pending`` with T4's figures, and the
'tool:' rows of T4 were not tried again with this version of the command.
