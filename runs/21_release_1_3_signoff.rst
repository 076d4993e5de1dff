Release 1.3 sign-off
====================

Release 1.3 is the layout of run record Inclusive cut ECO: the routed
database of Release 1.2, rebuilt unchanged by ``make``, with the fan-in cones
of the resolver's eight candidate counts replaced by those of the patched
netlist. Its commit is ``80654a8``.

The first ``make signoff`` and ``make eco-signoff`` ran on a clean checkout
of ``1ce2a8b``. ``make signoff`` passed in 46 minutes with the figures of
Release 1.2. The ECO's sign-off run then stopped at its design and bench
groups (``error bench: the design's bench: there is no file
build/alrakis_tha_inclusive_cut/src/tb/...``), because the target laid the
patched RTL, which synthesis needs, but not the patched bench. In the working
checkout the bench had been laid by ``make eco-bench`` before. Commit
``80654a8`` makes the target lay both, and that run was stopped. The same
commit also carries first drafts of this release's documents, which were
staged with the fix; its build inputs differ from those of ``1ce2a8b`` in that
target alone.

On a new clean checkout of ``80654a8``, ``make signoff THREADS=8`` rebuilt
every stage of Release 1.2 from the RTL, its views, the whole sign-off run
and the project's own checks in 47 minutes, and ``make eco-signoff
THREADS=8`` then built the patched netlist, the ECO layout, its GDS and
views, the ECO's whole sign-off run and the project's checks of the ECO
layout in 35 minutes. The ECO layout came out equal to the byte to the one
of the working checkout, and the figures of both runs equal those of
``runs/signoff.csv``.

.. code-block:: text

   make signoff:
   SIGNOFF PASS alrakis_tha: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS clk_core/skew: 0.518 ns over 14619 unscheduled sinks (3.277 to 3.794, mean 3.589), at most 0.6
   PASS offset/u_bank[*].u_bank.u_sram_*.u_macro/clk1: 8 sinks planned +0.5 ns, worst
        u_bank[1].u_bank.u_sram_second.u_macro/clk1 off by 0.086 ns (within 0.15)
   signoff-checks: every step passed

   make eco-signoff:
   PASS  frozen       7 of 7 items passed, 469 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS alrakis_tha_inclusive_cut: 31 passed; not applicable: rebuilt, levels, faults
   PASS clk_core/skew: 0.518 ns over 14619 unscheduled sinks (3.277 to 3.794, mean 3.590), at most 0.6
   PASS offset/u_bank[*].u_bank.u_sram_*.u_macro/clk1: 8 sinks planned +0.5 ns, worst
        u_bank[1].u_bank.u_sram_second.u_macro/clk1 off by 0.084 ns (within 0.15)
   PASS area: 7056 um2 in 1607 cells named hold* and 27 other delay cells, 0.65% of 1087903 um2
   eco-signoff-checks: every step passed

The project's checks of the ECO layout are the ``[frozen]`` exception list
against the layout, the clock tree, the hold cells, the control outputs after
reset and the scan shift on the routed netlist, the routed and antenna
checks, and the hand-off views with their checks. The floorplan check and
the placed bad-input cases are not run on the ECO, whose placement the
``frozen`` group holds to that of Release 1.2.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``979d7f2`` (Release 1.2)
     - ``80654a8`` (Release 1.3)
   * - verdict
     - SIGNOFF PASS, every own check passing
     - SIGNOFF PASS for both configurations, every own check passing
   * - setup at ss
     - +0.123 ns, recovery +0.151 ns
     - +0.123 ns, recovery +0.151 ns; changed registers +0.155 ns
   * - setup at tt, ff
     - +2.25 ns, +2.90 ns
     - +2.25 ns, +2.90 ns
   * - hold
     - +0.031 ns at ff; shift mode +0.042 ns at ff
     - +0.031 ns at ff; shift mode +0.042 ns at ff; changed registers
       +0.406 ns at ff
   * - clock pins at tt
     - at most 121.2 ps
     - at most 121.2 ps
   * - ``clk_core`` registers
     - 3.28 to 3.79 ns, skew 0.518 ns, mean 3.589 ns
     - 3.28 to 3.79 ns, skew 0.518 ns, mean 3.590 ns
   * - bank ``clk1`` from plan
     - 0.086 ns
     - 0.084 ns
   * - hold cells
     - 0.65%
     - 0.65%
   * - IR drop, VGND and VPWR
     - 0.40% (7.24 mV), 0.40% (7.23 mV)
     - 0.40% (7.24 mV), 0.40% (7.23 mV)
   * - power
     - 258.86 mW
     - 258.99 mW
   * - standard-cell area
     - 1.0896 mm2
     - 1.0908 mm2
   * - wire length
     - 5.431 m
     - 5.449 m
   * - cells added, removed, moved
     - not applicable
     - 342, 139, 0

Worst paths: at ss the worst setup path of both layouts runs from
``u_arbiter.u_context[1].u_state.active`` to
``u_link_ingest.u_ingest.u_index.valid[68]`` (+0.123 ns), and the worst
recovery path from the core reset's last stage to
``u_query_queue.stored[7]`` (+0.151 ns). At ff the worst hold path runs from
the input ``fe_data[105]`` to ``u_link_ingest.u_link[3].u_link_rx.word[9]``
(+0.031 ns). Through the changed logic, the worst setup path at ss runs from
``u_lanes[2].u_lane_pair.u_lane_first.chi[2]`` to
``u_resolver.u_pair[2].count[0]`` (+0.155 ns), and the worst hold path at ff
from ``u_lanes[1].u_lane_pair.u_lane_second.chi[15]`` to
``u_resolver.u_pair[1].count[1]`` (+0.406 ns), on the extraction that
sign-off uses (run record Inclusive cut ECO).

The power aim of 250 mW is not met in either release; it stays in
``signoff/pending``.

Release run
-----------

``signoff run signoff/alrakis_tha_inclusive_cut.toml --release --out
build/signoff/release`` on the build of that clean checkout of ``80654a8``
passed in 24 minutes, while ``.ci/run`` ran on a second clean clone of the
same commit with an empty HOME (``ci: every step passed``, 21 minutes, with
the patched bench's runs and its two failing cases among its steps):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 429 s
   PASS  drc          3 of 3 items passed, 1488 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS alrakis_tha_inclusive_cut: 31 passed; not applicable: rebuilt, levels, faults

``signoff lock`` in the project gives ``LOCK PASS``. The configuration of
Release 1.2 was not run with ``--release`` again; its whole run in ``make
signoff`` above passed.
