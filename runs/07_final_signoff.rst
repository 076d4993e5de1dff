Whole sign-off run of the frozen RTL
====================================

Sign-off of the build of commit ``1989a60``, both modes, all three corners
(``signoff run signoff/alrakis_tha.toml -j 8 --record``, 33 minutes), and
the project's own checks of the routed design.

.. code-block:: text

   PASS  slack        38 of 38 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   FAIL  antenna      net30127 on met4 at u_bank[3].u_bank.u_sram_first.u_macro/din0[1]
                      (ratio 2004.00, at most 400.00)
   FAIL  electrical   slew/func/ss_100C_1v60: 73 pins over; worst clkbuf_2_0__f__000999_/A 0.5643 ns
   FAIL  clocks       slew/func/tt_025C_1v80: 158.23 ps (at most 150); 65 of 17151 pins over
   SIGNOFF FAIL alrakis_tha (not signed off): 26 passed; failed: antenna, clocks, electrical

.. list-table:: Before and after the fixes of the first whole sign-off run
   :header-rows: 1

   * - item
     - run 06
     - this run
   * - setup slack at ss
     - +0.47 ns
     - +0.21 ns
   * - hold slack at ff
     - +0.08 ns
     - +0.01 ns
   * - slew misses at ss
     - 4,484 pins, worst 2.23 ns
     - 73 clock pins, worst 0.56 ns
   * - clock pins over 150 ps at tt
     - 320, worst 166 ps
     - 65, worst 158 ps
   * - sign-off DRC markers
     - 9 (npc.2)
     - 0
   * - antenna
     - 1 net, ratio 504
     - 1 net, ratio 2004
   * - bank ``clk1`` offsets realised at the tree stage
     - 3 of 8
     - 8 of 8

The own checks found the ``clk_core`` insertion delay at 4.41 to 5.04 ns and
its skew at 0.632 ns on sign-off's slow-corner parasitics, the bank ``clk1``
offset up to 0.255 ns from plan (0.09 ns at the tree stage, so the routed
wires move it), and hold cells at 2.43% of the cell area. Lowering the hold
margins of the tree and routing stages in a trial build took the hold cells
only to 2.27%, because most of them sit on scan paths between neighbouring
flops at the fast corner. That trial was not kept.

The diodes at the memory inputs cleared the antenna fault on the build
before this one, but a net into another bank macro failed here with a
larger ratio. The router's antenna check reports no violation on it, so the
flow cannot yet see these faults itself.

Every miss stands in ``signoff/pending`` with these figures.
