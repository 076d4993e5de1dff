Release 2.1 sign-off
====================

Release 2.1 is the sixth layout of run record Release 2.1 closure, rebuilt
from the RTL on a clean checkout. Its commit is ``4a04c53``.

``make signoff`` in the working folder on commit ``841dd7e``, whose layout is
the same to the byte, passed every group but the record,
whose figures were those of Release 1.2, and every project check but
``check-cases-bench``, whose patch of the Release 2.0 RTL did not apply to
the RTL of commit ``1b0f541``:

.. code-block:: text

   FAIL  record       16 of 20 items passed, 0 s
           fail excepted_endpoints: 5962, recorded as 5626 (within 0.02)
           fail setup_slack_ns: 0.51618, recorded as 0.12299 (within 0.192)
           fail synth_cells: 65836, recorded as 63586 (within 1.27e+03)
           fail wire_length_um: 5.4277e+06, recorded as 5.6159e+06 (within 1.12e+05)
   1 out of 3 hunks FAILED -- saving rejects to file rtl/tha_lookup.sv.rej

``make release-2-0-patch`` made the patch again (commit ``5f7b714``), and
``signoff run --only
size,slack,routing,exceptions --record`` renewed the record (commit
``4a04c53``).

``make signoff`` on a clean checkout of ``4a04c53``, from an empty build with
8 threads, rebuilt every stage from synthesis to GDS and the hand-off views,
ran the whole sign-off and the project's checks in 84 minutes beside the CI run. Its
layout is the same to the byte as that of the working folder:

.. code-block:: text

   SIGNOFF PASS alrakis_tha: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS placement/utilization: 55.2% of 1894781 um2 of rows (1046780 um2 of cells and taps), target 55 +- 1; 56.4% with 20971 um2 of spare cells
   PASS clk_core/skew: 0.543 ns over 14676 unscheduled sinks (3.273 to 3.816, mean 3.528), at most 0.6
   PASS clk_fe/skew: 0.469 ns over 2374 unscheduled sinks (3.310 to 3.779, mean 3.615), at most 0.6
   PASS offset/u_bank[*].u_bank.u_sram_*.u_macro/clk1: 8 sinks planned +0.5 ns, worst u_bank[1].u_bank.u_sram_second.u_macro/clk1 off by 0.095 ns (within 0.15)
   PASS area: 11306 um2 in 2581 cells named hold* and 62 other delay cells, 1.01% of 1114580 um2 of standard cells (under 2%)
   signoff-checks: every step passed

``.ci/run`` passed on a clean clone of ``4a04c53`` with an empty HOME in 38
minutes, beside the sign-off run.

The release run, ``signoff run signoff/alrakis_tha.toml --release``, ran
later on the same checkout and build, in 47 minutes with nothing beside it.
Its report lists the same 41 input digests (netlists, DEF, GDS, constraints,
RTL and bench) as the clean run's:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2801 s
   SIGNOFF PASS alrakis_tha: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - Release 2.0
     - Release 2.1
   * - setup at ss
     - +0.105 ns
     - +0.516 ns
   * - hold at ff
     - +0.081 ns
     - +0.051 ns
   * - recovery at ss
     - +0.415 ns
     - +1.637 ns
   * - ``clk_core`` / ``clk_fe`` / ``clk_ro`` skew
     - 0.563 / 0.591 / 0.049 ns
     - 0.543 / 0.469 / 0.065 ns
   * - worst bank ``clk1`` offset from plan
     - 0.041 ns
     - 0.095 ns
   * - clock pins at tt
     - 133.5 ps
     - 125.4 ps
   * - hold cells
     - 0.98%
     - 1.01%
   * - IR drop, worst rail
     - 0.40%
     - 0.43%
   * - power at sign-off's workload
     - 259.59 mW
     - 259.90 mW
   * - synthesized cells
     - 64,619
     - 65,836
   * - views check, worst port at ss
     - +0.352 ns (``scan_out[6]``)
     - +0.542 ns (``q_ready``)

Sign-off's mutant run leaves two control survivors, the product valid bit of
a lane without its reset and the pair valid bit of lane pair 0 stuck at 1 in
front of its first lane; neither shows at the ports (Testbench, Surviving
mutant). The three runs of the second bench entry are run by ``make
check-bench-runs`` on the RTL, not by sign-off.
