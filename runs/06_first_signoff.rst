First whole sign-off run
========================

Sign-off of commit ``63ee722``, both modes, all three corners, on the routed
and ECO-mended database (``signoff run signoff/alrakis_tha.toml -j 8
--record``, 35 minutes).

Twenty-four checks passed, among them slack in both modes at every corner
(setup +0.47 ns, hold +0.08 ns), equivalence and the RTL check, gate-level
simulation of every bench run on both netlists, crossings, LVS, routing,
grid, IR drop and mutants. Five failed:

.. code-block:: text

   FAIL  antenna      net29441 on met4 at u_bank[3].u_bank.u_sram_second.u_macro/din0[31]
                      (ratio 503.73, at most 400.00)
   FAIL  crossings    nothing fails under the pending row ...reset/rst_core_n: remove the row
   FAIL  electrical   slew/func/ss_100C_1v60: 4484 pins over; worst load_slew61059/A 2.232 ns
   FAIL  clocks       slew/func/tt_025C_1v80: 165.64 ps (at most 150); 320 of 17151 pins over
   FAIL  drc          rule/npc.2: 9 markers

Causes and fixes:

- Electrical. Repair passes over nets that case analysis holds constant, and
  in the functional mode the scan enable tree and the test select are
  constant. Their long nets reached 2.2 ns. Repair now frees both from case
  analysis while it works.
- Antenna. The router's own check credits the driver's diffusion and allowed
  the met4 wire into ``din0`` a ratio of 3,313, where sign-off allows 400.
  The ECO stage now puts a diode beside every memory input (676 diodes), and
  the antenna check then passed on the next build.
- Clocks. The tree builder's slew aim of 0.25 ns at ss left 320 clock pins
  over 150 ps at the typical corner. An aim of 0.2 ns deepened the core
  tree by 0.7 ns and lost the bank ``clk1`` offset, so the ECO stage now
  upsizes the drivers of clock pins over 0.22 ns at ss instead.
- DRC. Each npc.2 marker lay between an ``and2_0`` and a ``buf_1``,
  ``clkbuf_1`` or ``o21ai`` cell, so ``and2_0`` is no longer used.
- Crossings. The reset bypass now sits in kit mux cells, so the open row of
  the reset crossing was stale and is removed.

The same build also showed that the clock schedule had placed only three of
the eight bank ``clk1`` pins at their 0.5 ns offset. The delay-cell search
kept choosing a cell that overshot, removed it, and chose it again. It now
chooses only cells that do not overshoot.
