Small-range testbench of the top
================================

Two one-line changes of the small-range table in the rank's host test passed
every test of CI:

* the label fault: in ``rtl/cbd_rank_host.v`` the entry ``5'd13:
  small_estimate = 6'd3`` written under the label ``5'd14``. Zero count 13
  then estimates 0 hosts, and zero count 14 estimates 3 where the interface
  ("Ranking") gives SMALL[14] = 2;
* the empty-bucket fault: ``default: small_estimate = 6'd0`` written as
  ``6'd1``, the entry that zero count 16 takes. A bucket that saw no
  descriptor in the window then estimates 1 host where the interface gives
  SMALL[16] = 0.

The testbench of this record, ``tb/cbd_small_range_tb.sv``, was written for
the first and extended for the second. Both faults are kept as planted
faults of both tops.

Cause
-----

Since the label fault passes every run, no window of the main testbench
ranks a bucket with 13 or 14 zero registers, above the excess threshold, at
a host threshold that tells the entries apart (1 to 3 for zero count 13, 3
for zero count 14). The host sweep of ``worst_case`` is the case built for
the small range: its two-host prefix has zero count 14 and is ranked at host
thresholds 2 and 5 or more, where estimates of 2 and 3 pass and fail alike,
and its seven-host prefix has zero count 11.

A bucket without traffic in a window has all sixteen host registers at 0,
so V = 16, Z = 1,048,576 and E = 10.77, and it takes the small range with
SMALL[16] = 0. Its excess is 0, which passes the excess test only at an
``EXCESS_THRESHOLD`` of 0. So a host threshold of 1 must leave such buckets
out and a host threshold of 0 must install them, and the empty-bucket fault
shows only in a window at an excess threshold of 0 and a host threshold of
1 whose list has room. No test ranked such a window. The main testbench's
windows at an excess threshold of 0 that were read for this record, drop
windows 4 and 6 of ``attack``, rank at host thresholds 43 and 47, which an
estimate of 1 fails too. The first version of this record said that a zero
threshold can't be told from a threshold of 1 at the ports, because every
bucket with traffic has a zero count of 15 or less; that left out the
buckets without traffic, which every window has.

The main testbench and the reference model are held as released, and
``signoff lock`` fails on any change to them, so neither case could join its
runs. They are in a testbench of their own, which drives and checks
``cbd_top`` at its ports alone.

The testbench
-------------

Fifteen /16 prefixes, one for each zero count V from 1 to 15, each with
16 - V hosts of rank 1 in distinct host registers, so that the harmonic sum
is 32,768 x (16 + V) and the small range applies. Every placement counts at
/16 (``PREFIX_LENGTH`` 0x10101010), and the prefixes have buckets of their
own in all four placements. Every other bucket of a window has zero count
16.

* Windows 2 to 27, at an excess threshold of 1000: the host threshold
  steps through every value of the table and the value one above it (1 to
  16, 18, 19, 22, 23, 26, 27, 33, 34, 44 and 45), so that every entry from
  V = 1 to 15 is seen to pass at its own value and to fail one above it.
* Window 28, at an excess threshold of 1000: host threshold 0, with all
  fifteen prefixes, 60 candidates for a list of 48.
* Window 29, at an excess threshold of 0: host threshold 1, with five
  prefixes (zero counts 1, 4, 7, 10 and 13), 20 candidates. Every bucket
  without traffic passes the excess test and must fail the host test, so the
  list holds the 20 and then 28 clears.
* Window 30, at an excess threshold of 0: host threshold 0, with the same
  five prefixes. All 1,024 buckets are candidates, so the list holds the 20
  and then 28 installs of buckets without traffic: key 0.0.0.0 at the
  placement's counted length, /16, with an excess field of 0.

Every window's 48 commands are checked: the set of installs, their order by
byte excess and their excess field, the installs of buckets without traffic
(none unless both thresholds are 0, then every slot after the prefixes),
clears with zero fields, and the times against the window end. The through
path is checked too (five cycles, the tag against a match-table model), and
so is every ring response. The expected pass or fail of each prefix comes
from the reference model's host test.

The sign-off command takes the testbench as an ``[[extra_bench]]`` of both
tops, which counts in the coverage and mutant checks, not in the bench
check, and not at a release. The two planted faults,
``tests/faults/small_range_label.patch`` and
``tests/faults/small_range_empty.patch``, are ``[[fault]]`` entries of both
tops, which run ``make small-range-bench`` and so also stand at a release.

Results
-------

Runs on the working tree on commit cf8ae3a, with windows 29 and 30 added:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make small-range-bench``
     - BENCH PASS, windows 2 to 30, 6,304 descriptors, 1,488 commands, 756
       installs (28 of them buckets without traffic), 1.24 s of simulation
   * - ``signoff run signoff/cbd_top.toml --only
       lock,design,bench,coverage,mutants,faults``
     - PARTIAL with all six passed: lock 3 of 3, design 14 of 14, bench 16
       of 16; coverage 99.6% of lines (836 of 839) and 99.4% of branches (357
       of 359); mutants 29 of 30 and 18 of 20, the survivors 18, 92 and 107
       as before; faults 2 of 2
   * - The same for ``cbd_top_eco.toml`` after ``make eco-rtl``
     - PARTIAL with all six passed: lock 2 of 2, design 14 of 14, bench 16
       of 16, coverage 99.6% (841 of 844) and 99.4% (357 of 359), mutants 29
       of 30 and 18 of 20, faults 2 of 2

The planted faults, and three one-bit changes of the same table, in scratch
copies of the project:

.. list-table::
   :header-rows: 1

   * - Change
     - Main testbench
     - Small-range testbench, windows 2 to 28
     - Small-range testbench, windows 2 to 30
   * - Label ``5'd13`` to ``5'd14``
     - passes every run
     - fails: window 2, threshold 1, zero count 13 not installed
     - fails the same way (the ``faults`` check above)
   * - ``default`` entry ``6'd0`` to ``6'd1``
     - passes every run (``--only bench``: 16 of 16, on cf8ae3a)
     - passes (BENCH PASS, on cf8ae3a)
     - fails: window 29, host threshold 1, excess threshold 0, "a bucket
       without traffic in this window is installed, install slot 20
       0.0.0.0/16 placement 2 excess[31:15] 0"
   * - ``6'd44`` to ``6'd45`` (zero count 1)
     - passes every run
     - fails: window 27, threshold 45, zero count 1 installed
     - not run
   * - ``6'd1`` to ``6'd0`` (zero count 15)
     - passes every run
     - fails: window 2, threshold 1, zero count 15 not installed
     - not run
   * - Label ``5'd2`` to ``5'd3``
     - not run
     - fails: window 6, threshold 5, zero count 2 not installed
     - not run

With the empty-bucket fault, window 29's slots 20 to 47 carry installs of
buckets without traffic where clears are due. They are 0.0.0.0/16 here,
each at the length its placement counted at, so they match no destination
of the testbench's traffic and the tags stay right; at a shorter counted
length such an install covers more of the address space.

Claims that the ports cannot show a case
----------------------------------------

The run records, the README, the documents and the sign-off
configurations were searched (for "cannot", "can't", "not reach",
"unreachable", "no input" and "equivalent") for claims that a case can't be
shown at the top's ports. Each one found was checked by reading the RTL
and, where a simulation can look for an input that shows the case, by a
probe. The probes were added to scratch copies of the RTL only, and landed
nowhere.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Claim
     - Check
   * - A zero host threshold can't be told from a threshold of 1 (the first
       version of this record)
     - Wrong: buckets without traffic tell them apart at an excess
       threshold of 0. Windows 29 and 30 now do.
   * - Mutant 107 of the top, the sweep's skid valid, is not reachable from
       the top's ports (the seventh pass's record, "The counter alone"; the
       README's open list)
     - Holds. The mutant differs from the design only in a cycle where a
       counter's sweep output waits (``sweep_valid`` high, ``sweep_ready``
       low) with its skid register and three-slot buffer empty. A probe
       counted such cycles in all four counters over the main testbench's
       twelve runs and this testbench: the outputs waited 10,623 cycles in
       ``worst_case``, 52,276 in ``stall`` and 2,010 in this testbench, and
       the condition held in none. Read from the RTL, the reason:
       the output register holds a beat 0 only while its beat 1 is still in
       the buffer or the skid register, and ``cbd_rank_lane`` keeps
       ``sweep_ready`` high in the cycle after it takes a beat 0: that
       cycle's ready is decided before the lane sees the beat, from a credit
       count that can only have fallen since the check that let the beat 0
       in; ``running`` falls only when every lane has had its last beat; and
       a core reset clears both sides. So a beat 1 never waits,
       and no input at the ports makes the condition. The counter's own
       testbench, with random back-pressure, catches the mutant.
   * - The top cannot raise ``cfg_valid`` in the cycle that the working copy
       changes (the seventh pass's record, "The counter alone"; the
       counter's sign-off configurations)
     - Holds. In ``cbd_top_timer.v``, ``cfg_valid`` rises through
       ``window_start``, one edge after the initial load sets ``loaded``; a
       window-end load needs ``cfg_valid`` high already, and a core reset
       clears ``loaded`` and ``cfg_valid`` together. A probe counted 211
       working-copy loads over the same thirteen runs, none in the edge that
       raises ``cfg_valid``.
   * - Mutant 92 of the top, the ring configuration's re-arm, is equivalent
       (the seventh pass's record, "The counter alone"; the README's open
       list)
     - Holds, by reading ``cbd_ring_config.v``; nothing was run. The mutated
       assignment acts only with ``snapshot_start``, which raises
       ``transfer_acknowledge`` in the same edge, and ``snapshot_start``
       needs the acknowledge low. The acknowledge falls only while the
       synchronized request is low, which sets ``request_armed`` in both
       versions in that same edge, and a ring reset clears both. So the
       versions differ in ``request_armed`` only while the acknowledge is
       high, when ``snapshot_start`` is low in both, and
       ``snapshot_start`` is its only reader.
   * - Software cannot tell the two revisions apart through the ring
       (Poitiers-CBD integration notes, "Revisions")
     - Holds for the registers' contents, by reading; nothing was run. The
       ring node and the configuration and status registers are in the top,
       whose netlist is the same in both revisions, ``ID`` reads 0x43424401
       in both, and no register names the revision. ``STATUS`` and
       ``WINDOW_COUNT`` report behaviour (deferral, windows ended), and the
       revisions behave differently for descriptors with bit 7 of the class
       byte set, at the command port first. Whether such traffic can make
       those two registers differ was not checked.

Mutant 18 (the macro hold-off under ``test_mode``) is no such claim: it
needs ``scan_en``, a port of the top, high during traffic, as the README's
open list says.

What it does not check
----------------------

Only the small range with rank-1 hosts is driven, so neither the large-range
product nor the boundary at an estimate of 40 is checked here. The zero
count 16 is seen only through buckets without traffic, at excess threshold
0, and only at host thresholds 0 and 1. Thresholds stop at 45,
``cmd_ready`` stays high, the seeds are the reset values, and no reset or
deferral falls inside the run. Which buckets without traffic fill window
30's list is free among equal excess, and the commands don't name a bucket,
so the testbench checks only that every slot after the prefixes holds one.
An error shared by the reference model's table would go unseen. The
gate-level check of the sign-off command runs only the main testbench, so
the new testbench has run on RTL alone. The three survivors of the mutant
draw stand: the new windows kill none of them.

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

The tops judged again
---------------------

After commit ac460ff (windows 29 and 30 and the empty-bucket fault), the
checkout of that build was moved to it and both tops' full sign-off ran
again on T18's and ET6's layouts, with no layout step (runs T19 and ET7,
``signoff run signoff/cbd_top.toml --out build/signoff/cbd_top --record -j
6`` and the same for ``cbd_top_eco.toml``, side by side, 14:42 to 15:17
UTC). ac460ff changes no file that the layout reads. Every figure of the
two reports equals T18's and ET6's, but the simulation time, and each top
now judges both planted faults:

.. code-block:: text

   PASS  faults       2 of 2 items passed, 124 s
   SIGNOFF OPEN cbd_top (not signed off): 27 passed; open: ir, drc; not applicable: lock, frozen, antenna, rebuilt, record
   SIGNOFF OPEN cbd_top_eco (not signed off): 28 passed; open: ir, drc; not applicable: lock, antenna, rebuilt, record

The two 'tool:' rows read as before (VDD 4.25% and VSS 3.95% at SS, 353
M4.W.3 markers). The own checks that read the tops' results (``ir-top``,
``nested-pins`` and the rest of phase 4) were not run again, since their
inputs did not change.
