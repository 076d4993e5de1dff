Clock schedule
==============

Every sink of the three functional trees is placed 3.0 to 4.2 ns after its
clock pin at the slow corner, and the registers of each domain are balanced
within 0.6 ns. One group of sinks is scheduled apart from the mean of the
core registers. The schedule is applied by the clock-tree stage from
``flow/alrakis_tha/clock_schedule.csv``, and the project's clock check holds
the routed design to it within 0.15 ns.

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
