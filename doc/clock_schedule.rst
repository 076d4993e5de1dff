Clock schedule
==============

Every sink of the three functional trees is to be placed 3.0 to 4.2 ns after
its clock pin at the slow corner, and the registers of each domain balanced
within 0.6 ns. One group of sinks is scheduled apart from the mean of the
core registers. The schedule is applied by the clock-tree stage from
``flow/alrakis_tha/clock_schedule.csv``, trimmed on the routed parasitics by
the ECO stage, and the project's clock check holds the routed design to it
within 0.15 ns on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - offset
     - sinks
     - path that needs it
   * - +0.5 ns
     - ``clk1`` of the eight 512x32 bank macros
       (``u_bank[0..3].u_bank.u_sram_first.u_macro`` and
       ``u_sram_second.u_macro``)
     - the arbiter grant to ``addr1`` and ``csb1`` of both macros of a bank,
       a one-cycle path through the round-robin grant, an AND-OR address mux
       and up to 1.8 mm of wire

The offset gives the grant path 0.5 ns more than a period. The same 0.5 ns is
taken from the read half cycle, whose data leave the macro about 0.58 ns after
the falling edge of ``clk1`` (typical-only view with its 10% derate) and must
reach the capture register beside the macro by the next core edge. With the
offset the capture path keeps about 3 ns of slack, an estimate that rests on
the typical-only SRAM model.

The port-0 clock pins (``clk0``) of the bank macros, and both clock pins of
the index and queue macros, are unscheduled and stay at the mean of the core
registers. No path through the two one-cycle loops, the arbiter
grant-and-state update and the resolver compare-and-keep, has a scheduled
sink, since skew buys nothing on a loop.

Realized offsets
----------------

The figures are at ss on the routed, extracted layout of commit ``529b63b``,
from the ECO stage's own extraction (``build/alrakis_tha/reports/5_1_eco.clock.rpt``).
The offset counts from the mean of the unscheduled ``clk_core`` registers,
4.983 ns on that extraction. On sign-off's parasitics of the same layout the
project's clock check finds the worst scheduled sink,
``u_bank[0].u_bank.u_sram_first.u_macro/clk1``, 0.145 ns from plan, within
the 0.15 ns tolerance.

.. list-table::
   :header-rows: 1

   * - sink
     - arrival
     - offset
     - from plan
   * - ``u_bank[0].u_bank.u_sram_first.u_macro/clk1``
     - 5.626 ns
     - +0.644 ns
     - +0.144 ns
   * - ``u_bank[0].u_bank.u_sram_second.u_macro/clk1``
     - 5.459 ns
     - +0.477 ns
     - -0.023 ns
   * - ``u_bank[1].u_bank.u_sram_first.u_macro/clk1``
     - 5.621 ns
     - +0.639 ns
     - +0.139 ns
   * - ``u_bank[1].u_bank.u_sram_second.u_macro/clk1``
     - 5.457 ns
     - +0.474 ns
     - -0.026 ns
   * - ``u_bank[2].u_bank.u_sram_first.u_macro/clk1``
     - 5.505 ns
     - +0.523 ns
     - +0.023 ns
   * - ``u_bank[2].u_bank.u_sram_second.u_macro/clk1``
     - 5.474 ns
     - +0.491 ns
     - -0.009 ns
   * - ``u_bank[3].u_bank.u_sram_first.u_macro/clk1``
     - 5.507 ns
     - +0.524 ns
     - +0.024 ns
   * - ``u_bank[3].u_bank.u_sram_second.u_macro/clk1``
     - 5.474 ns
     - +0.491 ns
     - -0.009 ns

The unscheduled memory clock pins lie from -0.270 ns
(``u_link_ingest.u_ingest.u_index.u_sram.u_macro/clk0``) to +0.134 ns
(``u_query_queue.u_queue[2].u_sram.u_macro/clk0``) from the same mean.

Insertion budget
----------------

The window of 3.0 to 4.2 ns at every sink, with the ``clk1`` pins 0.5 ns
after the mean, needs the core registers at a mean of about 3.5 ns. The
budget below is set against the latest core register of the same run,
``u_lanes[1].u_lane_pair.u_stage[0].held[32]``, whose clock runs through the
root mux, the trunk, an RTL clock gate and the gate's own tree.

.. list-table::
   :header-rows: 1

   * - level
     - budget at ss
     - routed at ss
   * - clock pin and root mux
     - 0.40 ns
     - 0.37 ns
   * - trunk to the gate's leaf buffer
     - 2.00 ns (5 levels)
     - 3.52 ns (8 levels)
   * - clock gate
     - 0.50 ns
     - 0.39 ns
   * - below the gate
     - 0.60 ns (1 to 2 levels)
     - 1.04 ns (2 levels)
   * - total
     - 3.50 ns
     - 5.32 ns

The trunk is where the budget is lost. The clock pin stands in the middle of
the north edge, and the farthest core registers lie about 3.5 mm of wire away
at the south corners. The tree builder reaches them through eight levels of
``clkbuf_16`` with nets of up to 0.19 pF, at 0.28 to 0.55 ns a level. On
sign-off's parasitics the core registers lie at 4.85 to 5.48 ns, with 0.629 ns
of skew, and the insertion delay and skew of ``clk_core`` stay open. The
``clk_fe`` registers lie at 3.49 to 3.73 ns and the ``clk_ro`` registers at
3.43 to 3.48 ns, both within the window.
