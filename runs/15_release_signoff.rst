Release 1.0 sign-off
====================

``make signoff`` on a clean checkout of commit ``8483c17`` with
``THREADS=8`` rebuilt every stage from the RTL, the hand-off views, the whole
sign-off run and the project's own checks in 41.2 minutes. The sign-off run
ended 24.3 minutes after it started, with DRC the last group to finish. The
layout is the one of run record Core reset tree and repair on sign-off's
parasitics, built again to the bit.

.. code-block:: text

   PASS  electrical   16 of 16 items passed, 209 s
   PASS  slack        38 of 38 items passed, 213 s
   PASS  clocks       18 of 18 items passed, 502 s
   PASS  ir           2 of 2 items passed, 630 s
   PASS  lvs          11 of 11 items passed, 947 s
   PASS  drc          3 of 3 items passed, 1460 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS alrakis_tha: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN clk_core/insertion: 14627 of 14627 sinks outside 3.0 to 4.2 ns (listed)
   PASS clk_core/skew: 0.434 ns over 14619 unscheduled sinks (4.808 to 5.241, mean 5.047), at most 0.6
   signoff-checks: every step passed

The four groups that are not applicable name no frozen view, no rebuilt view,
no hardened block and no planted fault in the configuration. The project's
own checks pass, with the ``clk_core`` insertion delay open as listed in
``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``c9dfee0`` (run record Sign-off of the corner keep-out outline)
     - ``8483c17``
   * - verdict
     - SIGNOFF OPEN (slack, electrical)
     - SIGNOFF PASS
   * - setup at ss
     - -0.109 ns, recovery -0.027 ns
     - +0.093 ns
   * - setup at tt, ff
     - met
     - +2.45 ns, +3.04 ns
   * - hold
     - +0.061 ns at ff
     - +0.043 ns at ff, +0.114 ns at tt
   * - pins over their slew limit at ss
     - 11 clock pins, worst 0.531 ns
     - none
   * - clock pins at tt
     - within 150 ps
     - at most 142.9 ps
   * - ``clk_core`` registers
     - 4.85 to 5.48 ns, skew 0.629 ns
     - 4.81 to 5.24 ns, skew 0.434 ns
   * - bank ``clk1`` from plan
     - 0.145 ns
     - 0.021 ns
   * - hold cells
     - 1.09%
     - 1.35%
   * - IR drop, VGND and VPWR
     - 0.38%, 0.34%
     - 0.39% (6.96 mV), 0.35% (6.28 mV)
   * - power
     - 233.3 mW
     - 235.0 mW
   * - standard-cell area, placed cells
     - 1.051 mm2
     - 1.062 mm2, 100,858 cells
   * - Liberty views against the flat block
     - within 7 ps
     - within 8 ps at ss, 6 ps at tt, 3 ps at ff

Release run
-----------

``signoff run signoff/alrakis_tha.toml --release`` on the same build, which
applies the release bars and admits no open item, ran in 25.4 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1513 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... setup_slack_ns=0.093141 hold_slack_ns=0.043049 timed_endpoints=72391 ...
   SIGNOFF PASS alrakis_tha: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both runs state what they left out. The equivalence and RTL checks compare
the functional mode only (``scan_en`` at 0, the scan outputs not compared),
and the RTL check rests 1,275 of its 52,287 compare points, lane product
registers, on 20,000 random cycles rather than a proof. The crossing check
searched the functional mode only and takes the reset pin ``rst_core_n`` as
listed, without verifying it. DRC and LVS treat the memories as the kit's
black boxes, and DRC checked no density. Power and IR drop rest on the
memories' Liberty and the specification's 5 mW a memory, slack through the
memories on their typical-only views, and the activity on a run without cell
delays. The bench toggles no ``clk_scan``; the scan shift is checked by the
project's own simulation of the routed netlist.
