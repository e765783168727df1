Poitiers-CBD design review
==========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it and recomputing its budgets. Each row below
is a fault that was shown with a failing case. Rows R1 to R11 come from the
first review and S1 to S6 from a second review of the plan. The plan was
changed for every row, and the Poitiers-CBD specification describes the
design as fixed. Later changes to the architecture get the same review.

Bench runs are runs of the top-level testbench. Runs marked planned do not
exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Descriptor A to bucket 9, then an idle cycle whose undefined data
       hashes to bucket 5, then descriptor B to bucket 5. B's forward select
       matches the idle cycle, so bucket 5 is written with bucket 9's count
       plus B's bytes. With idle data held during an attack, stale bytes are
       added on every idle cycle.
     - High
     - The forward select is valid AND same bucket AND same bank, and the
       forward register loads only for a valid descriptor, in both the byte
       and the host loops.
     - Bench runs workload (random valid gaps and idle data) and attack
       (one bucket, held idle data)
   * - R2
     - Placement 0 counts 10.1.2.0/24. Halfway through the window a ring
       write sets /20, and the rank installs 10.1.2.0/20, which covers
       fifteen /24s that were never counted. A ring reset mid-window, a
       threshold write during ranking and the reload after a core reset do
       the same.
     - High
     - Pending copy loaded into the working copy at ``win_end``. The sweep
       link carries the prefix length the bank was counted at, and the rank
       uses thresholds and shift taken at ``win_end``.
     - Bench runs config and reset_ring
   * - R3
     - Minimum window, ``cmd_ready`` low from cycle 1,050 for 4,000 cycles.
       The counters have finished, so the next window ends on time and its
       candidates enter a list whose slots are still being sent. The clear
       after sending loses them.
     - Medium
     - The rank holds all four ``sweep_ready`` low from its first command
       until the list is cleared. The counters stay busy, the timer defers
       the window end and sets the overrun bit.
     - Bench runs stall, and workload with random ``cmd_ready`` stalls
   * - R4
     - Slot 0 holds 10.1.0.0/16 and slot 1 10.1.2.0/24, and both hit
       10.1.2.7 in the compare cycle. Slot 0 is rewritten to 172.16.5.0/24
       in that cycle. A select that reads live lengths sees two /24s and
       tags slot 0, which covers the destination in neither table.
     - Medium
     - S4 registers each entry's length and valid bit beside its hit bit.
     - Bench run compare
   * - R5
     - The match-table entries sit behind a clock gate enabled only by a
       command accept. The synchronous reset never reaches them, and
       ``desc_out_hit`` is unknown after reset. The sorted list makes
       ``cmd_data`` unknown the same way.
     - High
     - Every clock gate is enabled while its domain's reset is asserted.
       ``cbd_clock_gate`` takes the reset as an input.
     - Four-state Icarus simulation after reset, bench run reset_core
   * - R6
     - Core reset with ``cmd_ready`` low at slot 10 of 32. The policer keeps
       slots 0 to 9 of the new list and 10 to 31 of the old one, while the
       cleared table tags nothing for a whole window.
     - Medium
     - After the clear the rank sends ``LIST_DEPTH`` clear commands. A
       command pending at the pin is withdrawn by the core reset.
     - Bench run reset_core
   * - R7
     - One counter abstract with pins on one edge and only ``u_counter1``
       mirrored leaves one row's pins on the die edge, where the top cannot
       reach them. Counter 1's link was also routed to a rank edge without
       pins.
     - High
     - Abstract with macros on its south edge and pins on its north edge.
       ``u_counter0`` and ``u_counter1`` placed MX, ``u_counter2`` and
       ``u_counter3`` R0. All links run along the spine to the rank's south
       edge.
     - CI floorplan check of pin sides and macro orientation per instance
   * - R8
     - Counted from the clock pin, 300 ps of insertion would use most of the
       470 ps command budget. Counted from the mean arrival, a tree balanced
       to the partitions can still clock die-edge port registers far from
       that mean.
     - Medium
     - Fixed in part. Budgets count from the mean arrival with a 47 ps (5%)
       window, and the top's tree is balanced to the partitions' insertion
       with the port registers on balanced leaves. The skew stays open until
       the top's clock tree exists.
     - Top clock tree run, then sign-off timing of ``cmd_*`` and
       ``desc_out_*`` at SS and FF with port-register skew (planned)
   * - R9
     - Tuning ``LIST_DEPTH`` on synthesized cells lands near 125,000 placed
       instances, because taps and endcaps (about 11,000), hold buffers
       (about 1,700), repeaters and clock cells add about 14% after
       synthesis.
     - Medium
     - The count is placed standard cells after placement and repair, summed
       over every instance of every level, with physical-only cells apart.
     - CI placement run's cell count per level, summed by a short script
   * - R10
     - Partition power pins on M6 run parallel to the M8 mesh. With M7 given
       to signals, M8 reaches a counter's M6 pins only where a strap happens
       to overlap, while its macros alone draw about 29 mA.
     - Medium
     - VDD and VSS straps on M7 cross every partition and join its M6 pins to
       M8. Top M7 signals use the spine, channels and gaps between straps.
       The via stacks count in the top's 2%.
     - Top power grid build with the unconnected-supply check, and top static
       IR with the stated macro powers (both planned)
   * - R11
     - A baseline read in one cycle and written in the next leaves about
       613 ps from ``rd_out`` to ``wd_in`` at SS with the macro derate,
       against about 790 ps for subtract, shift and add.
     - Medium
     - The baseline of bucket b is written in the write cycle of bucket b+1,
       which gives the update two cycles. Because each bucket is read once
       per sweep, nothing is forwarded.
     - Sign-off timing at SS of the rank's macro read-to-write paths, with
       their constraints checked first in CI's early run on the placed
       netlist
   * - S1
     - Toggle handshake for the configuration. After two writes both toggles
       are back at 0, and a core reset in mid-transfer leaves the sides
       disagreeing, so a reset of one domain alone does not restore the
       settings.
     - High
     - Four-phase transfer started by the core, forced after every core
       reset. A change flag is set by every write and by a ring reset. The
       first window starts only after a completed transfer.
     - Bench runs handshake, reset_core and reset_ring
   * - S2
     - A threshold write lands in the working copy at ``win_end``, and the
       closing window, whose sweep follows, is ranked with the next window's
       thresholds.
     - Medium
     - The ranking copy is taken from the working copy at ``win_end``,
       before the working copy is loaded.
     - Bench run config
   * - S3
     - With the default shift of 4 the baseline closes a sixteenth of the
       gap to a lasting attack's byte count every window. An attack that
       starts at twice the excess threshold falls below it after about eleven
       windows, and its policer entry is removed while the attack goes on.
     - High
     - A candidate keeps its baseline. In the first sweep after a core reset
       the baselines are loaded and nothing is flagged.
     - Bench run lasting
   * - S4
     - The host sends a read to node 3 and, without waiting, a write to
       node 5. Node 3 must send its response in the cycles in which it
       forwards the write, and one of the two frames is corrupted.
     - Medium
     - One outstanding frame on the whole ring, and a response completes
       every access. A byte arriving while the node is busy is dropped and
       sets a sticky status bit.
     - Bench run ring
   * - S5
     - A descriptor in C1 when ``win_end`` changes the prefix length is
       masked with the new length but counted in the old bank. It lands in
       a bucket of a prefix that the old bank never measured.
     - Medium
     - Prefix length and seed are kept per bank and selected by the bank bit
       that the descriptor carries from C0.
     - Bench run boundary
   * - S6
     - In the base revision the top's path to the counters' ``in_class``
       pins is untimed, because the pins are unread. The ECO's new flop on
       bit 7 then meets an unbudgeted path that the frozen top cannot fix.
     - High
     - ``in_class`` is constrained with the same arrival limit as the
       registered descriptor inputs at both levels. The top's first hold
       limit, a minimum delay that ignored clock latency, dropped the
       counter's clock latency, and run ET1 then missed hold by 21.8 ps at
       FF on bit 7 against the ECO counter's own check. The top now holds
       each class pin with a data check of 90 ps after the counter's clock
       pin, the counter views' largest hold at a registered descriptor input.
     - The counter's and the top's SDCs, the early sign-off run in CI, and
       ET1 timed again under the data check (hold +9.4 ps at FF, worst
       path elsewhere, with nothing added at the top)
