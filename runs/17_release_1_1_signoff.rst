Release 1.1 sign-off
====================

``make signoff`` on a clean checkout of commit ``476fb92`` with
``THREADS=8`` rebuilt every stage from the RTL, the hand-off views, the whole
sign-off run and the project's own checks in 40.0 minutes. The same command
on a clean checkout of commit ``3c203e2``, which lacks only a note in the
Tools document, took 40.6 minutes and ended with the same verdict and the
same figures to the last digit; the excerpt below is from the run of
``3c203e2``, and only the times of the groups differ in the run of
``476fb92`` (drc 1266 s against 1097 s). The layout is the
planned ``clk_core`` tree of run record Planned core clock tree, built again to
the bit: its ECO stage ended at the same figures as the build of that record
(core registers 3.269 to 3.646 ns, setup +0.01 ns, hold +0.04 ns).

.. code-block:: text

   PASS  electrical   16 of 16 items passed, 155 s
   PASS  slack        38 of 38 items passed, 158 s
   PASS  clocks       18 of 18 items passed, 418 s
   PASS  ir           2 of 2 items passed, 449 s
   PASS  lvs          11 of 11 items passed, 692 s
   PASS  rtl          7 of 7 items passed, 763 s
   PASS  drc          3 of 3 items passed, 1097 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS alrakis_tha: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS clk_core/insertion: 0 of 14627 sinks outside 3.0 to 4.2 ns
   PASS clk_core/skew: 0.376 ns over 14619 unscheduled sinks (3.268 to 3.644, mean 3.502), at most 0.6
   PASS offset/u_bank[*].u_bank.u_sram_*.u_macro/clk1: 8 sinks planned +0.5 ns, worst
        u_bank[1].u_bank.u_sram_second.u_macro/clk1 off by 0.065 ns (within 0.15)
   PASS area: 6012 um2 in 1339 cells named hold* and 41 other delay cells, 0.54% of 1120637 um2
   signoff-checks: every step passed

The lock group is not applicable in a checkout that has no locked files
beside it; ``signoff lock`` in the project compares the locked files and
passes (``LOCK PASS``, 0 of 1 locked files missing or changed). The other
four groups that are not applicable name no frozen view, no rebuilt view, no
hardened block and no planted fault in the configuration. The Liberty views
agree with the flat block within 7 ps at ss; the worst port of the flat block
is ``q_ready``, +0.451 ns at ss.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``8483c17`` (Release 1.0)
     - ``476fb92`` (Release 1.1)
   * - verdict
     - SIGNOFF PASS, ``clk_core`` insertion open in the own check
     - SIGNOFF PASS, every own check passing
   * - setup at ss
     - +0.093 ns, recovery +1.03 ns
     - +0.013 ns, recovery +0.047 ns
   * - setup at tt, ff
     - +2.45 ns, +3.04 ns
     - +1.89 ns, +2.71 ns
   * - hold
     - +0.043 ns at ff, +0.114 ns at tt
     - +0.041 ns at ff, +0.119 ns at tt; shift mode +0.056 ns at ff
   * - clock pins at tt
     - at most 142.9 ps
     - at most 129.9 ps
   * - ``clk_core`` registers
     - 4.81 to 5.24 ns, skew 0.434 ns
     - 3.27 to 3.64 ns, skew 0.376 ns
   * - ``clk_core`` memory clock pins
     - 4.87 to 5.57 ns
     - 3.46 to 4.07 ns
   * - ``clk_fe``, ``clk_ro`` registers
     - 3.45 to 3.63 ns, 3.52 to 3.56 ns
     - 3.45 to 3.67 ns, 3.57 to 3.61 ns
   * - bank ``clk1`` from plan
     - 0.021 ns
     - 0.065 ns
   * - hold cells
     - 1.35%
     - 0.54%
   * - IR drop, VGND and VPWR
     - 0.39% (6.96 mV), 0.35% (6.28 mV)
     - 0.41% (7.40 mV), 0.42% (7.54 mV)
   * - power
     - 235.0 mW
     - 272.8 mW
   * - standard-cell area
     - 1.062 mm2
     - 1.124 mm2
   * - wire length
     - 5.25 m
     - 5.61 m

The worst setup path at ss ends at the enable of a clock-gate copy
(``u_lookup.u_slot[0].u_issue_gate.u_gate_copy22/GATE``) and the worst hold
path at ff at a query input register. The power rose by 16% with the planned
tree: about 3,000 gate copies and 1,000 trunk, tap and trim cells switch every
cycle where the builder's 1,659 buffers and 217 gates did.

Release run
-----------

``signoff run signoff/alrakis_tha.toml --release --out
build/signoff/release`` on the build of that clean checkout of ``476fb92``
ran every group again in 21 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1262 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=63586 die_area_um2=5.2189e+06 cell_area_um2=1.1237e+06
            wire_length_um=5.6059e+06 power_mw=272.84 period_ns=9.615
            setup_slack_ns=0.012972 hold_slack_ns=0.041308 timed_endpoints=77971
   SIGNOFF PASS alrakis_tha: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures equal those of the ``make signoff`` run.

Not checked
-----------

Both runs state what they left out, as for Release 1.0. The equivalence and
RTL checks compare the functional mode only (``scan_en`` at 0, the scan
outputs not compared). The crossing check searched the functional mode only
and takes the reset pin ``rst_core_n`` as listed, without verifying it. DRC
and LVS treat the memories as the kit's black boxes, and DRC checked no
density. Power and IR drop rest on the memories' Liberty and the
specification's 5 mW a memory, slack through the memories on their
typical-only views, and the activity on a run without cell delays. The
``clk_core`` skew was judged at ss only; its figures at tt and ff (0.245 and
0.167 ns), from the project's clock check run with those libraries on the
same layout, are for information (Clock schedule, Realized offsets).
