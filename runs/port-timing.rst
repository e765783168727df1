Partition port timing
=====================

Each partition port has 707 ps of the 943 ps period outside the partition,
so about 236 ps are left between the pin and the first or last register
inside. The first placement of the rank missed this badly. As read from its
timing report (the log was replaced by later runs, so the lines below are the
figures we noted, not a copy):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - ``rst`` to ``cmd_valid`` and ``status_busy``
     - -585.7
     - ``assign cmd_valid = cmd_valid_q & ~rst`` and
       ``assign status_busy = clearing_q | rst``, combinational from the pin
   * - ``cmd_ready`` to the list
     - -125.5
     - the pin fanned out to 2,356 flops through 8 levels of logic

An early sign-off run on a quick netlist of the same RTL also showed
``sweep*_valid`` and ``cfg_excess_threshold`` of the rank, and ``sweep_ready``,
``cfg_valid`` and ``win_end`` of the counter, at or below zero slack with ideal
clocks.

Fix
---

Commit 537957d registers every input of both partitions at the pin, drives
every output from a register, and puts a skid register behind the counter's
sweep output and the rank's command output, so that ``sweep_ready`` and
``cmd_ready`` each steer only two registers. The rank's command valid flops
also clear on the pin reset, because the top stops blocking the command one
cycle before the rank's local reset ends.

.. list-table::
   :header-rows: 1

   * - Port
     - Before (ps)
     - After (ps)
   * - rank ``rst`` to ``cmd_valid``
     - -684
     - +121.7
   * - rank ``status_busy``
     - -657
     - +122.7
   * - rank ``cmd_ready``
     - -88.9
     - +112.7
   * - rank ``sweep*_valid``
     - -53.3
     - +116.2
   * - counter ``sweep_ready``
     - -7.8
     - +110.8
   * - counter ``cfg_valid`` / ``win_end``
     - +23.0 / +36.8
     - +168.8 / +165.1

These are from a flat quick synthesis with ideal clocks at SS, not the flow.
In the flow (run P48) every port path meets, and the counter's worst path is
still ``sweep_ready`` into the ``status_busy`` register at +4.0 ps. The change
costs one cycle of latency in the counter and one in each rank lane:
``window_close_cycles`` in the worst case went from 1,074 to 1,076 at
``LIST_DEPTH`` 32, against 1,132.
