Release 1.2 sign-off
====================

Release 1.2 is the layout of the recovery tree of run record Clock power
recovery (build b): gate copies grouped by load, gated leaf buffers within
2.4 mm of the clock pin, enable trees with repeaters from 600 um, and ECO
rounds whose design repair holds the enable trees. Its flow is commit
``55211d3``; commit ``979d7f2`` adds the sign-off record and the pictures of
that layout.

A whole ``signoff run signoff/alrakis_tha.toml --record`` on the build of
``55211d3`` in the working checkout gave ``SIGNOFF PASS alrakis_tha: 29
passed`` (the record group not compared while it is written) and renewed
``runs/signoff.csv``. Then ``make signoff THREADS=8`` on a clean checkout of
``979d7f2`` rebuilt every stage from the RTL, the hand-off views, the whole
sign-off run and the project's own checks in 49 minutes, while ``.ci/run``
ran on a second clean clone of the same commit with an empty HOME (passed,
23 minutes). The ECO stage of the clean checkout ended round for round as in
build b (+0.054 ns, then +0.116 ns), and the sign-off figures of both runs
are the same to the last digit.

.. code-block:: text

   PASS  electrical   16 of 16 items passed, 203 s
   PASS  slack        38 of 38 items passed, 212 s
   PASS  power        5 of 5 items passed, 540 s
   PASS  clocks       18 of 18 items passed, 543 s
   PASS  ir           2 of 2 items passed, 661 s
   PASS  lvs          11 of 11 items passed, 1093 s
   PASS  drc          3 of 3 items passed, 1712 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS alrakis_tha: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS clk_core/insertion: 0 of 14627 sinks outside 3.0 to 4.2 ns
   PASS clk_core/skew: 0.518 ns over 14619 unscheduled sinks (3.277 to 3.794, mean 3.589), at most 0.6
   PASS offset/u_bank[*].u_bank.u_sram_*.u_macro/clk1: 8 sinks planned +0.5 ns, worst
        u_bank[1].u_bank.u_sram_second.u_macro/clk1 off by 0.086 ns (within 0.15)
   PASS area: 7056 um2 in 1607 cells named hold* and 27 other delay cells, 0.65% of 1086729 um2
   signoff-checks: every step passed

The lock group passed in both runs (``LOCK PASS`` in the project as well).
The four groups that are not applicable name no frozen view, no rebuilt view,
no hardened block and no planted fault in the configuration. The Liberty
views agree with the flat block within 7 ps at every corner; under the views
check's port budgets (the reference register's early latency) the worst port
of the flat block at ss is ``q_ready``, +0.028 ns, where sign-off's output
check, from the late latency, reads +0.387 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``8483c17`` (Release 1.0)
     - ``476fb92`` (Release 1.1)
     - ``979d7f2`` (Release 1.2)
   * - verdict
     - SIGNOFF PASS, ``clk_core`` insertion open in the own check
     - SIGNOFF PASS, every own check passing
     - SIGNOFF PASS, every own check passing
   * - setup at ss
     - +0.093 ns, recovery +1.03 ns
     - +0.013 ns, recovery +0.047 ns
     - +0.123 ns, recovery +0.151 ns
   * - setup at tt, ff
     - +2.45 ns, +3.04 ns
     - +1.89 ns, +2.71 ns
     - +2.25 ns, +2.90 ns
   * - hold
     - +0.043 ns at ff, +0.114 ns at tt
     - +0.041 ns at ff, +0.119 ns at tt; shift mode +0.056 ns at ff
     - +0.031 ns at ff, +0.097 ns at tt; shift mode +0.042 ns at ff
   * - clock pins at tt
     - at most 142.9 ps
     - at most 129.9 ps
     - at most 121.2 ps
   * - ``clk_core`` registers
     - 4.81 to 5.24 ns, skew 0.434 ns
     - 3.27 to 3.64 ns, skew 0.376 ns
     - 3.28 to 3.79 ns, skew 0.518 ns
   * - ``clk_core`` memory clock pins
     - 4.87 to 5.57 ns
     - 3.46 to 4.07 ns
     - 3.45 to 4.18 ns
   * - ``clk_fe``, ``clk_ro`` registers
     - 3.45 to 3.63 ns, 3.52 to 3.56 ns
     - 3.45 to 3.67 ns, 3.57 to 3.61 ns
     - 3.44 to 3.65 ns, 3.53 to 3.57 ns
   * - bank ``clk1`` from plan
     - 0.021 ns
     - 0.065 ns
     - 0.086 ns
   * - hold cells
     - 1.35%
     - 0.54%
     - 0.65%
   * - IR drop, VGND and VPWR
     - 0.39% (6.96 mV), 0.35% (6.28 mV)
     - 0.41% (7.40 mV), 0.42% (7.54 mV)
     - 0.40% (7.24 mV), 0.40% (7.23 mV)
   * - power
     - 235.0 mW
     - 272.8 mW
     - 258.9 mW
   * - standard-cell area
     - 1.062 mm2
     - 1.124 mm2
     - 1.090 mm2
   * - wire length
     - 5.25 m
     - 5.61 m
     - 5.43 m

Worst paths: at ss the worst setup path runs from
``u_arbiter.u_context[1].u_state.active`` to
``u_link_ingest.u_ingest.u_index.valid[68]`` (+0.123 ns), and the worst
recovery path from the core reset's last stage to
``u_query_queue.stored[7]`` (+0.151 ns). At ff the worst hold path runs from
the input ``fe_data[105]`` to ``u_link_ingest.u_link[3].u_link_rx.word[9]``
(+0.031 ns), and in shift mode the same (+0.042 ns). No enable of a gate cell
is among the 20 worst setup endpoints; the worst is +0.259 ns (Clock
schedule, Setup paths of Release 1.2).

Against Release 1.1 the power fell by 13.98 mW, the setup margin at ss rose
from +0.013 to +0.123 ns, and the ``clk_core`` skew grew from 0.376 to
0.518 ns with the gated leaf stage near the root. The power aim of 250 mW is
not met; it stays in ``signoff/pending`` with what limits it.

Release run
-----------

``signoff run signoff/alrakis_tha.toml --release --out build/signoff/release``
on the build of that clean checkout of ``979d7f2``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1422 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=63586 die_area_um2=5.2189e+06 cell_area_um2=1.0896e+06
            wire_length_um=5.431e+06 power_mw=258.86 period_ns=9.615
            setup_slack_ns=0.12299 hold_slack_ns=0.031255 timed_endpoints=75079
   SIGNOFF PASS alrakis_tha: 30 passed; not applicable: frozen, rebuilt, levels, faults

It ran every group again in 23 minutes, and its figures equal those of the
``make signoff`` run.

Not checked
-----------

Both runs state what they left out, as for Release 1.1. The equivalence and
RTL checks compare the functional mode only (``scan_en`` at 0, the scan
outputs not compared), and 1,280 of 52,287 compare points rest on 20,000
random cycles rather than a proof. The crossing check searched the
functional mode only and takes the reset pin ``rst_core_n`` as listed. DRC
and LVS treat the memories as the kit's black boxes, and DRC checked no
density. Power and IR drop rest on the memories' Liberty and the
specification's 5 mW a memory, slack through the memories on their
typical-only views, and the activity on a run without cell delays. The
window, skew and offset were judged at ss only; their figures at tt and ff
are in the Clock schedule (Realized offsets), for information. The clock
pins of the gate cells are not held to the window (Design review, P3).
