Sign-off of the corner keep-out outline
=======================================

``make signoff`` on a clean checkout of commit ``529b63b`` with
``THREADS=8`` rebuilt every stage from the RTL, ran the whole sign-off run
and the project's own checks in 28.6 minutes. It is the first whole run on
the 55% outline, with the north-east corner kept free of logic, the stock
clock trees at a slew aim of 0.2 ns, and the ECO stage's routed repair.

.. code-block:: text

   OPEN  electrical   14 of 16 items passed
           fail slew/func/ss_100C_1v60: 11 pins over; worst
           u_lanes[2].u_lane_pair.u_lane_second.u_product_gate.u_gate/CLK 0.5312 ns (at most 0.5)
   OPEN  slack        36 of 38 items passed
           fail recovery/func/ss_100C_1v60: -0.026707 ns, u_core_reset.stage3$_DFF_P_/Q to
           u_link_ingest.u_ingest.u_bank[3].u_packer.write_pointer[3]$_DFF_PN0_/RESET_B; 2 of 970 endpoints miss
           fail setup/func/ss_100C_1v60: -0.10944 ns, u_link_ingest.u_ingest.u_window.retire_crossing[1]$_DFF_PN0_/Q
           to u_lookup.u_slot[2].u_issue_gate.u_gate/GATE; 2 of 35069 endpoints miss
   FAIL  record       17 of 20 items passed
           fail setup_slack_ns: -0.10944, recorded as 0.20538 (within 0.192)
   SIGNOFF FAIL alrakis_tha (not signed off): 27 passed; failed: record; open: slack, electrical

The record check compared the run with ``runs/signoff.csv`` of the
``1989a60`` layout, which had not been rewritten for the new outline. The
figures of the same layout, written by the whole run of ``128d218`` with
``--record``, are identical to this run's and now stand in that file.

``make signoff`` on a clean checkout of ``c9dfee0``, which adds that file and
documents only, rebuilt the same layout in 28.1 minutes and ended with
``SIGNOFF OPEN alrakis_tha (not signed off): 28 passed; open: slack,
electrical``, with the same figures, and ``signoff-checks: every step
passed``.

Open items
----------

- Setup at ss on the enables of two clock gates of the lookup slots, fed
  from the crossing-retire registers of the window manager. The flow's own
  extraction reads +0.06 ns on these paths and sign-off -0.109 ns, so the
  ECO stage's repair does not see them. Aiming that repair 0.25 ns above
  zero ended at +0.03 ns on the flow's reading and was dropped, and aiming it
  at sign-off's reading by the router's own forecast ended at -2.99 ns on
  that forecast and was dropped too.
- Recovery at ss on two write pointers of the bank-3 packer. The core reset
  runs from ``u_core_reset`` near the clock pin to the south-west corner
  through a serial chain of about 40 buffers that the repair built (8.5 ns),
  where a planned buffer tree, like the scan enable's, would take about
  half.
- Eleven clock pins of clock gates at up to 0.531 ns of slew at ss, behind
  leaf buffers that the flow's extraction reads under 0.5 ns. Splitting
  every clock net with a pin over 0.45 ns in the ECO stage left 4 pins over
  (one of them at the new buffer's input, 0.56 ns) and raised the core skew
  from 0.59 to 0.86 ns, so it was dropped.
- ``clk_core`` insertion delay (registers 4.85 to 5.48 ns) and skew
  (0.629 ns) on sign-off's parasitics; see the Clock schedule document,
  Insertion budget.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``1989a60`` (run record Whole sign-off run of the frozen RTL)
     - ``529b63b``
   * - die
     - 2,155.1 x 2,461.6 um, 53.3% at placement
     - 2,120.1 x 2,461.6 um, 54.7% at placement
   * - setup at ss
     - +0.205 ns
     - -0.109 ns (2 endpoints), recovery -0.027 ns
   * - hold
     - +0.013 ns at ff
     - +0.061 ns at ff
   * - clock pins over 150 ps at tt
     - 65
     - 0
   * - pins over 0.5 ns at ss
     - 73 clock pins
     - 11 clock-gate clock pins
   * - antenna
     - 1 net
     - 0
   * - ``clk_core`` registers, sign-off parasitics
     - 4.41 to 5.04 ns, skew 0.632 ns
     - 4.85 to 5.48 ns, skew 0.629 ns
   * - bank ``clk1`` from plan
     - 0.255 ns
     - 0.145 ns
   * - hold cells
     - 2.43%
     - 1.09%
   * - IR drop
     - 0.41%
     - 0.38%
   * - power
     - 236.9 mW
     - 233.3 mW

The hold cells, by the register pin that they lead to (``make hold-classes``
on the same layout): functional data 1,623 cells (0.73% of the cell area),
scan shift 602 (0.25%), memory inputs 276 (0.11%), other 6.

Project checks
--------------

Every own check passed but the two open ``clk_core`` items: the floorplan
and scan targets (30 items), the clock check for ``clk_fe``, ``clk_ro`` and
the bank ``clk1`` offset, the hold-cell budget, control outputs known after
reset on the RTL and the routed netlist, the scan shift through all eight
chains (0 wrong bits), the routed database (setup +0.062 ns and hold
+0.084 ns on the flow's extraction), antennas, and the hand-off views with
their bad-input cases. The Liberty views agree with the flat block within
7 ps at every corner. The views check's own timing of the flat block under
port-referenced budgets reads -0.036 ns of setup at ``q_ready`` at ss, where
sign-off's output check of the same port reads +0.37 ns; the two reference
the output budget differently, and the cause was not looked into.
``signoff run --release`` was not run, since the verdict is not a pass.
