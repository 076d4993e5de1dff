Release 2.0 closure
===================

The Release 2.0 netlist went through the whole flow with the spare cells,
the held outline and pins, and the planned ``clk_core`` tree of Release 1.2.
Three runs of the ECO stage were needed. Each was judged with ``signoff run
--only parasitics,corners,slack,clocks,electrical`` and the project's clock
check on sign-off's parasitics, 8 threads.

First layout
------------

Setup and hold passed, but two ``clk_fe`` leaf inputs missed the slew limit
and one scheduled memory clock pin lay past the insertion window:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst clkbuf_leaf_3__000999_/A 0.5009 ns (at most 0.5), clkbuf_leaf_4__000999_/A 0.5003 ns (at most 0.5)
   FAIL clk_core/insertion: 1 of 14627 sinks outside 3.0 to 4.2 ns: {u_bank[0].u_bank.u_sram_first.u_macro/clk1 4.284 ns}
   eco: u_bank[0].u_bank.u_sram_first.u_macro/clk1 from -0.188 to +0.139 ns off plan with sky130_fd_sc_hd__clkdlybuf4s50_1

The ``clk_fe`` net behind ``clkbuf_1_0__f__000999_`` runs 1.4 mm along the
west strip to five leaf buffers. The ECO stage mended slow clock nets only
below a root buffer, and left this one. The bank ``clk1`` pins are planned
0.5 ns after the mean of the ``clk_core`` registers, which came 0.07 ns later
than in Release 1.2 (3.657 ns), so the plan put them within 0.05 ns of the
window's end. The trim of the pin took the size nearest the plan, and the
clock delay cells step by up to 0.33 ns there.

Fixes in the ECO stage: a branch net of a builder tree takes a repeater for
the loads on the side of its slowest pin; the trim tries delay gates too and
keeps a size that stays 0.02 ns inside the window where one exists.

Second layout
-------------

The slew passed and setup held, but the trim found no single size within the
offset tolerance and inside the window, and hold missed at an input:

.. code-block:: text

   eco: u_bank[0].u_bank.u_sram_first.u_macro/clk1 sizes tried: ... clkdlybuf4s25_1 -0.188, clkdlybuf4s25_2 -0.214, clkdlybuf4s50_1 +0.139, ...
   fail hold/func/ff_n40C_1v95: -0.003443 ns (at least 0), fe_data[62] to u_link_ingest.u_link[1].u_link_rx.word[30]$_DFF_P_/D

The repeater delays four of the five leaves of the west strip, and so the
mean ``clk_fe`` arrival. The port budgets count from the register nearest
that mean, which the stage chose once, on its input database, so its rounds
counted 0.09 ns more hold at that input than sign-off, which chooses on the
final layout. Fixes: a second delay cell in front of the first where no size
lands within the tolerance and the window, the pair taking the sizes nearest
the plan; and the constraints read again after each extraction of the stage.

Third layout
------------

.. code-block:: text

   eco: u_bank[0].u_bank.u_sram_first.u_macro/clk1 from -0.188 to +0.005 ns off plan with sky130_fd_sc_hd__dlygate4sd1_1 and sky130_fd_sc_hd__dlymetal6s4s_1
   eco: round 2 on sign-off's parasitics: setup 0.025 ns, hold -0.004 ns, 0 clock nets over 0.49 ns of slew, 7 slew and capacitance misses
   figures: period_ns=9.615 setup_slack_ns=0.10455 hold_slack_ns=0.081049
   PASS clk_fe/skew: 0.591 ns over 2379 unscheduled sinks (3.547 to 4.138, mean 3.917), at most 0.6

.. list-table::
   :header-rows: 1

   * - figure
     - first
     - second
     - third
   * - setup at ss
     - +0.095 ns
     - +0.092 ns
     - +0.105 ns
   * - hold at ff
     - +0.046 ns
     - -0.003 ns
     - +0.081 ns
   * - clock pins over 0.5 ns of slew
     - 2
     - 0
     - 0
   * - bank ``clk1`` furthest from plan
     - 0.127 ns, at 4.284 ns
     - 0.188 ns early (the stage's own reading)
     - 0.041 ns
   * - ``clk_fe`` skew
     - 0.265 ns
     - not read
     - 0.591 ns
   * - ``clk_core`` skew
     - 0.562 ns
     - not read
     - 0.563 ns

The worst setup path runs in lane 3's product stage, from
``square_weights[36]`` to ``product_time_high[36]``, as in Release 1.2.

The third layout is the release's. The ``clk_fe`` skew of 0.591 ns is near
its limit, because the repeater delays four leaves by up to 0.3 ns. A smaller
repeater, or one for the two slow leaves alone, was not tried. The rounds of
the ECO stage are not monotonic (setup +0.226, +0.025 and -0.012 ns at the
starts of rounds 1 to 3, +0.105 ns at the end), and a round that makes
setup worse is not undone.
