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

The figures are at ss on sign-off's parasitics of the routed layout, as the
ECO stage extracts them (``build/alrakis_tha/reports/5_1_eco.clock.rpt``), on
the build of the Release 1.0 sign-off. The offset counts from the mean of the
unscheduled ``clk_core`` registers, 5.049 ns. The project's clock check,
on sign-off's own SPEF of the same layout, finds the worst scheduled sink,
``u_bank[0].u_bank.u_sram_second.u_macro/clk1``, 0.021 ns from plan, within
the 0.15 ns tolerance.

.. list-table::
   :header-rows: 1

   * - sink
     - arrival
     - offset
     - from plan
   * - ``u_bank[0].u_bank.u_sram_first.u_macro/clk1``
     - 5.563 ns
     - +0.514 ns
     - +0.014 ns
   * - ``u_bank[0].u_bank.u_sram_second.u_macro/clk1``
     - 5.570 ns
     - +0.521 ns
     - +0.021 ns
   * - ``u_bank[1].u_bank.u_sram_first.u_macro/clk1``
     - 5.562 ns
     - +0.513 ns
     - +0.013 ns
   * - ``u_bank[1].u_bank.u_sram_second.u_macro/clk1``
     - 5.568 ns
     - +0.519 ns
     - +0.019 ns
   * - ``u_bank[2].u_bank.u_sram_first.u_macro/clk1``
     - 5.564 ns
     - +0.515 ns
     - +0.015 ns
   * - ``u_bank[2].u_bank.u_sram_second.u_macro/clk1``
     - 5.562 ns
     - +0.513 ns
     - +0.013 ns
   * - ``u_bank[3].u_bank.u_sram_first.u_macro/clk1``
     - 5.538 ns
     - +0.489 ns
     - -0.011 ns
   * - ``u_bank[3].u_bank.u_sram_second.u_macro/clk1``
     - 5.542 ns
     - +0.492 ns
     - -0.008 ns

The unscheduled memory clock pins lie from -0.182 ns
(``u_query_queue.u_queue[0].u_sram.u_macro/clk0``) to +0.025 ns
(``u_bank[1].u_bank.u_sram_first.u_macro/clk0``) from the same mean.

Insertion budget
----------------

The window of 3.0 to 4.2 ns at every sink, with the ``clk1`` pins 0.5 ns
after the mean, needs the core registers at a mean of about 3.5 ns. The
budget below is set against the latest core register of the same run,
``u_resolver.u_context[1].u_queue.u_entry[2].word[31]``, whose clock runs
through the root mux, the trunk, an RTL clock gate and the gate's own tree.
The routed figures are the early arrivals of the ECO stage's report, with the
constraints' 5% derate; the late arrival of the register is 5.24 ns.

.. list-table::
   :header-rows: 1

   * - level
     - budget at ss
     - routed at ss
   * - clock pin and root mux
     - 0.40 ns
     - 0.38 ns
   * - trunk to the gate's leaf buffer
     - 2.00 ns (5 levels)
     - 3.48 ns (9 levels, one of them the ECO stage's repeater below the
       root buffer)
   * - clock gate
     - 0.50 ns
     - 0.37 ns
   * - below the gate
     - 0.60 ns (1 to 2 levels)
     - 0.76 ns (2 levels)
   * - total
     - 3.50 ns
     - 4.98 ns

The trunk is where the budget is lost. The clock pin stands in the middle of
the north edge, and the farthest core registers lie about 3.5 mm of wire away
at the south corners. The tree builder puts its root buffer beside the root
mux and reaches the registers through nine levels of ``clkbuf_16`` and
``clkbuf_8``, at 0.23 to 0.51 ns a level, and pads every branch to the gated
ones, whose gates it reaches 1.7 ns before the last register. On sign-off's
parasitics the core registers lie at 4.81 to 5.24 ns with 0.434 ns of skew,
so the insertion delay of ``clk_core`` stays open. The ``clk_fe`` registers
lie at 3.45 to 3.63 ns and the ``clk_ro`` registers at 3.52 to 3.56 ns, both
within the window.
