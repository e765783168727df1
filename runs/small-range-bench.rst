Small-range testbench of the top
================================

A change of one case label in the rank's host test passed every test of
CI: in ``rtl/cbd_rank_host.v`` the small-range entry ``5'd13:
small_estimate = 6'd3`` written under the label ``5'd14``. Zero count 13
then estimates 0 hosts, and zero count 14 estimates 3 where the interface
("Ranking") gives SMALL[14] = 2.

Cause
-----

Since the fault passes every run, no window of the main testbench ranks a
bucket with 13 or 14 zero registers, above the excess threshold, at a host
threshold that tells the entries apart (1 to 3 for zero count 13, 3 for
zero count 14). The host sweep of ``worst_case`` is the case built for the
small range: its two-host prefix has zero count 14 and is ranked at host
thresholds 2 and 5 or more, where estimates of 2 and 3 pass and fail alike,
and its seven-host prefix has zero count 11.

The main testbench and the reference model are held as released, and
``signoff lock`` fails on any change to them, so the missing case could not
join its runs. It is a testbench of its own, ``tb/cbd_small_range_tb.sv``,
which drives and checks ``cbd_top`` at its ports alone.

The testbench
-------------

Fifteen /16 prefixes, one for each zero count V from 1 to 15, each with
16 - V hosts of rank 1 in distinct host registers, so that the harmonic sum
is 32,768 x (16 + V) and the small range applies. Every placement counts at
/16 (``PREFIX_LENGTH`` 0x10101010), and the prefixes have buckets of their
own in all four placements. The host threshold of windows 2 to 27 steps
through every value of the table and the value one above it (1 to 16, 18,
19, 22, 23, 26, 27, 33, 34, 44 and 45), so that every entry is seen to pass
at its own value and to fail one above it. Window 28 has threshold 0 and
carries all fifteen prefixes, 60 candidates for a list of 48.

Every window's 48 commands are checked: the set of installs, their order by
byte excess and their excess field, clears with zero fields, and the times
against the window end. The through path is checked too (five cycles, the
tag against a match-table model), and so is every ring response. The
expected pass or fail of each prefix comes from the reference model's host
test.

The sign-off command takes it as an ``[[extra_bench]]`` of both tops,
which counts in the coverage and mutant checks, not in the bench check,
and not at a release. The planted fault ``tests/faults/small_range_label.patch``
is a ``[[fault]]`` of both tops, which runs ``make small-range-bench`` and
so also stands at a release.

Results
-------

Runs on the working tree on commit 4e5d500, with the new testbench:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make small-range-bench``
     - BENCH PASS, 27 host thresholds, 6,124 descriptors, 1,392 commands,
       688 installs, 1.19 s of simulation
   * - ``signoff run signoff/cbd_top.toml --only lock,design,bench``
     - PASS (lock 3 of 3, design 14 of 14, bench 16 of 16)
   * - The same for ``cbd_top_eco.toml`` after ``make eco-rtl``
     - PASS (lock 2 of 2, design 14 of 14, bench 16 of 16)
   * - ``signoff run signoff/cbd_top.toml --only faults``
     - PASS: the planted fault makes ``make small-range-bench`` exit with 2
       and print BENCH FAIL
   * - ``signoff run signoff/cbd_top.toml --only coverage,mutants``
     - coverage 99.6% of lines (836 of 839) and 99.4% of branches (357 of
       359); mutants 29 of 30 and 18 of 20, the same as the main testbench
       alone, since the new testbench kills none of this draw's survivors

The label fault, and three one-bit changes of the same table, in scratch
copies of the project:

.. list-table::
   :header-rows: 1

   * - Change
     - Main testbench
     - Small-range testbench
   * - Label ``5'd13`` to ``5'd14``
     - passes every run
     - fails: window 2, threshold 1, zero count 13 not installed
   * - ``6'd44`` to ``6'd45`` (zero count 1)
     - passes every run
     - fails: window 27, threshold 45, zero count 1 installed
   * - ``6'd1`` to ``6'd0`` (zero count 15)
     - passes every run
     - fails: window 2, threshold 1, zero count 15 not installed
   * - Label ``5'd2`` to ``5'd3``
     - not run
     - fails: window 6, threshold 5, zero count 2 not installed

What it does not check
----------------------

Only the small range with rank-1 hosts is driven, so neither the large-range
product nor the boundary at an estimate of 40 is checked here. A zero
threshold can't be told from a threshold of 1 at the ports, because every
bucket with traffic has a zero count of 15 or less. Thresholds stop at 45,
``cmd_ready`` stays high, the seeds are the reset values, and no reset or
deferral falls inside the run. An error shared by the reference model's
table would go unseen. The gate-level check of the sign-off command runs
only the main testbench, so the new testbench has run on RTL alone.

Every level built again
-----------------------

The build folder of the machine was empty, so every level was built again
from a clean checkout in the phases of ``make signoff`` (runs R14, E9, K15,
T18 and ET6), with the top started once both partitions' views were
written. The layout runs were on 4e5d500, and the checkout was moved to
cc17d99 (this testbench) before any top's sign-off began; that commit
changes no file that the layout reads. Phase 1 started at 08:32 UTC, the
top's build ran from 10:55 to 12:19, phase 3 ended at 12:50 and phase 4 at
12:59.

Every figure of ``runs/signoff.csv`` came out equal, and the three routed
pictures are byte for byte those of R13, K14 and T17. The counter, its ECO
revision and the rank pass. Both tops are open on their two 'tool:' rows
alone, which read as in T17 (VDD 4.25% and VSS 3.95% at SS, and the 353
M4.W.3 markers), and their sign-off runs now judge the planted fault:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 104 s
   SIGNOFF OPEN cbd_top (not signed off): 27 passed; open: ir, drc; not applicable: lock, frozen, antenna, rebuilt, record
   SIGNOFF OPEN cbd_top_eco (not signed off): 28 passed; open: ir, drc; not applicable: lock, antenna, rebuilt, record

The lock check had no locked files beside the build's checkout, so it was
not applicable there. ``make ir-top`` read VDD 1.507% and VSS 1.988%
(``ir-top-eco`` 1.507% and 1.989%), ``nested-pins`` 353 of 353, and every
own check gave the result of T17, ``targets`` with its three misses (the
placed count, 96,284, and the two 90.99 um gaps between the rows).
