Release 2.0 sign-off
====================

Release 2.0 is the third layout of run record Release 2.0 closure, rebuilt
from the RTL on a clean checkout. Its commit is ``006bd31``.

``make signoff`` on a clean checkout of ``fb619bd`` rebuilt every stage from
synthesis to GDS and the hand-off views, ran the whole sign-off and the
project's checks, in 57 minutes with 8 threads. Every group passed but one,
and every project check passed:

.. code-block:: text

   FAIL  record       17 of 20 items passed, 0 s
           fail cell_area_um2: 1.1194e+06, recorded as 1.0896e+06 (within 2.18e+04)
           fail excepted_endpoints: 5626, recorded as 5709 (within 0.02)
           fail wire_length_um: 5.6159e+06, recorded as 5.431e+06 (within 1.09e+05)
   SIGNOFF FAIL alrakis_tha (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``runs/signoff.csv`` still held the figures of Release 1.3, and the three that
moved by more than 2% were those of a larger layout with the spares. ``signoff
run --only placement,routing,exceptions --record`` on that build renewed them,
and commit ``006bd31`` holds the new file with the view comparison's scripts,
which no check of ``make signoff`` uses. That checkout, pulled into the same
folder, kept every stage stamp, so ``make signoff`` rebuilt nothing and ran
the sign-off and the project's checks again, in 26 minutes:

.. code-block:: text

   SIGNOFF PASS alrakis_tha: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS placement/utilization: 55.3% of 1894781 um2 of rows (1047915 um2 of cells and taps), target 55 +- 1; 56.4% with 20971 um2 of spare cells
   PASS clk_core/skew: 0.563 ns over 14619 unscheduled sinks (3.285 to 3.848, mean 3.657), at most 0.6
   PASS clk_fe/skew: 0.591 ns over 2379 unscheduled sinks (3.547 to 4.138, mean 3.917), at most 0.6
   PASS offset/u_bank[*].u_bank.u_sram_*.u_macro/clk1: 8 sinks planned +0.5 ns, worst u_bank[2].u_bank.u_sram_first.u_macro/clk1 off by 0.041 ns (within 0.15)
   PASS area: 10887 um2 in 2366 cells named hold* and 76 other delay cells, 0.98% of 1115850 um2 of standard cells (under 2%)
   spares: 11 passed, 0 failed
   signoff-checks: every step passed

``signoff run signoff/alrakis_tha.toml --release`` on that build:

.. code-block:: text

   SIGNOFF PASS alrakis_tha: 30 passed; not applicable: frozen, rebuilt, levels, faults

The layout of the clean checkout equals, stage by stage, the one of the
working build from which runs 22 to 24 were read (the DEFs of the tree and
routing stages are equal to the byte). ``.ci/run`` passed on a clean clone of
``fb619bd`` with an empty HOME in 34 minutes, beside the first sign-off run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.3
     - Release 2.0
   * - setup at ss
     - +0.123 ns
     - +0.105 ns
   * - hold at ff
     - +0.031 ns
     - +0.081 ns
   * - recovery at ss
     - +0.151 ns
     - +0.415 ns
   * - clock pins at tt
     - 121.2 ps
     - 133.5 ps
   * - ``clk_core`` / ``clk_fe`` / ``clk_ro`` skew
     - 0.518 / 0.205 / 0.038 ns
     - 0.563 / 0.591 / 0.049 ns
   * - bank ``clk1`` furthest from plan
     - 0.084 ns
     - 0.041 ns
   * - hold cells
     - 0.65%
     - 0.98%
   * - power
     - 258.99 mW
     - 259.59 mW (clock network 49.90 mW)
   * - IR drop
     - 0.40%
     - 0.40% on VGND, 0.38% on VPWR
   * - standard cells after routing
     - 1.091 mm2
     - 1.119 mm2, with 0.021 mm2 of spares
   * - views check, worst port at ss
     - +0.029 ns (``q_ready``)
     - +0.352 ns (``scan_out[6]``); ``q_ready`` +0.922 ns
   * - DRC, LVS, antennas
     - clean
     - clean

Not checked: the sign-off run leaves the memories' insides to the kit, and
its DRC run did not check density. The second ``make signoff`` did not
rebuild the layout, which the first one did from an empty build folder.
