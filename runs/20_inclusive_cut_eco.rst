Inclusive cut ECO
=================

Release 1.3 changes one rule of the resolver: a hit is a candidate when chi <=
``CUT``, and a place of a pair counts only where a hit is present (Design
review, E1). The change was made as a functional ECO on the routed database of
Release 1.2, which ``make`` rebuilds unchanged from the frozen RTL and flow.
The RTL and bench changes are patches in ``eco/inclusive_cut`` that make
applies to copies, and the layout change is the script
``eco/inclusive_cut/layout.tcl``.

Patched RTL and its netlist
---------------------------

The patch changes the next state of the eight candidate-count registers of
the resolver (``u_resolver.u_pair[0..3].count[1:0]``) and nothing else. Both
places of a pair are qualified by their presence bits and compared with the
cut at or below it. The pick of the lower hit of a pair stays a strict compare
on the scores, since the absent place is always the second of a pair and
scores 0xFFFF. It therefore never wins, at any cut.

The patched RTL went through the synthesis script and settings of Release 1.2
unchanged (``make eco-synth``).

.. list-table::
   :header-rows: 1

   * - netlist
     - cells (synthesis)
     - cells (sign-off's count)
     - fan-in cones of the eight registers
   * - Release 1.2 RTL
     - 63,598
     - 63,586
     - 284 cells, of which 234 feed nothing else
   * - Release 1.3 RTL
     - 64,539
     - 63,429
     - 282 cells, over 200 boundary signals (lane ``chi`` and
       ``chi_valid`` registers, and the cut bits of each lane pair's last
       stage)

The whole netlists differ by 941 cells, because synthesis does not repeat
its choices after a change in one place. Only the cones of the changed
registers are taken from the new netlist. The sign-off equivalence check
proves every other register of the ECO layout against the new netlist as
well.

Bench runs
----------

The patched bench adds the run ``inclusive_cut`` (tb/README.rst) and applies
the new rule in the reference model. On the patched RTL every run of the
bench passes (workload, latency, the three resets, links, ring, queue_full,
wrap, ties and inclusive_cut), and the workload gives 1000 queries per 1,000
cycles. Two runs show that the bench fails where it must
(``make check-cases-eco-bench``):

.. code-block:: text

   patched bench on the Release 1.2 RTL: BENCH FAIL (14 errors)
   case saturated_alone: 2 results, 2 errors
   case saturated_with_others: 2 results, 2 errors
   case half_pair: 6 results, 2 errors
   case at_cut: 3 results, 2 errors
   case cut_zero: 3 results, 2 errors
   case cut_change: 5 results, 4 errors

   patched bench on an RTL that scores the absent hit under an inclusive compare: BENCH FAIL (7 errors)
   case saturated_alone: 2 results, 1 errors
   case half_pair: 6 results, 6 errors
   seen status 0 ... chi 106 candidates 34 | expected ... candidates 33

On the Release 1.2 RTL the half-pair case fails only through its saturated
hits, since the old rule counted low values of a half pair correctly. A
crossing of 63 stored hits cannot show the absent-place fault, because the
count saturates at 63. The bench sees the wrong patch through the candidate
count alone. It cannot see an absent place chosen as the best, because the
strict pick never chooses it.

The ECO script
--------------

``scripts/eco_cones.py`` walks back from the data pin of each changed register
in the new netlist to registers, clock gates, memories and ports, and writes
the cone cells and their boundary signals. The ECO script then works on the
Release 1.2 database:

#. Each cone cell is created under a new name (prefix ``eco_cut_``), the cone
   nets are made, and each changed register's data pin moves to its new cone.
   The registers keep their names.
#. Cells whose outputs drive nothing are taken out, repeated until none is
   left: 139 gates of the old cones. The other 145 cells of the old cones also
   feed other logic of the routed design.
#. Each new cell starts where the removed logic read the same signals, moves
   to the mean of its anchors and neighbours, and is legalized in free sites
   with every start cell locked (at most 16.7 um from its start point). Each
   boundary pin takes the copy of its signal behind the routed design's
   buffers that already passes nearest.
#. The new nets, the tapped nets and the nets that lost loads are routed
   again (520 nets at first), and the router moves neighbours only where it
   must.
#. Repair rounds run on sign-off's parasitics (OpenROAD's extraction from a
   DEF), with every start cell held, so only new cells are sized and only
   buffers are added. The rounds stop when the changed registers keep 0.06 ns
   of setup, hold is met, and no pin is over its slew or capacitance limit.
#. Antennas are checked, the fill is placed again, and the database, DEF,
   netlists and abstract are written to ``build/alrakis_tha_inclusive_cut``.

The first route of the copied cones left long nets of single-strength cells.
Pair 2's registers lie 700 um from the lane that feeds them, and the last
gate of that cone drove the whole distance:

.. code-block:: text

   eco: round 1: changed logic setup -8.393 ns at ss, hold 0.406 ns at ff; 252 slew and capacitance misses
   [INFO RSZ-0034] Found 64 slew violations.
   [INFO RSZ-0036] Found 6 capacitance violations.
   [INFO RSZ-0038] Inserted 58 buffers in 58 nets.
   eco: round 2: changed logic setup 0.155 ns at ss, hold 0.406 ns at ff; 0 slew and capacitance misses

The router's hold repair was tried in the first version of the script. It
found no hold violation, yet padded 235 endpoints that met hold, all over the
block, since it also pads endpoints that meet hold narrowly. The script
therefore mends hold on the changed registers alone, by delay cells in front
of their data pins. None was needed.

.. image:: ../doc/eco_inclusive_cut.png
   :alt: region of the ECO with the new cells marked

The picture shows the region of the ECO (``make eco-picture``): the gates of
the new cones in red, the repair buffers in orange and the changed registers
in blue.

Worst paths through the changed logic
-------------------------------------

On the parasitics of sign-off's extraction, the worst setup path at ss runs
from a ``chi`` register of lane pair 2 through 17 gates and 5 repair buffers
of the new cone to ``u_resolver.u_pair[2].count[0]``, and keeps +0.155 ns.
The last buffer drives the 700 um to the register:

.. code-block:: text

   Startpoint: u_lanes[2].u_lane_pair.u_lane_first.chi[2]$_DFF_P_
   Endpoint: u_resolver.u_pair[2].count[0]$_DFF_P_
      0.624    4.482 v u_lanes[2].u_lane_pair.u_lane_first.chi[2]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
      0.367    4.850 v load_slew62208/X (sky130_fd_sc_hd__buf_2)
      ...
      0.912   10.305 v eco_cut_090250/X (sky130_fd_sc_hd__maj3_1)
      0.689   10.995 v eco_cut_093414/X (sky130_fd_sc_hd__or2_1)
      0.327   11.322 ^ eco_cut_094314/Y (sky130_fd_sc_hd__nor2_4)
      0.161   11.483 v eco_cut_094315/Y (sky130_fd_sc_hd__a21oi_2)
      0.339   11.822 v load_slew62245/X (sky130_fd_sc_hd__buf_12)
               11.912   data arrival time
               12.067   data required time
                0.155   slack (MET)

The worst hold path at ff, from ``u_lanes[1].u_lane_pair.u_lane_second.chi[15]``
to ``u_resolver.u_pair[1].count[1]``, keeps +0.406 ns. Neither is among the
worst paths of the block, which are those of Release 1.2.

Sign-off of the ECO layout
--------------------------

A whole ``signoff run signoff/alrakis_tha_inclusive_cut.toml --record`` on the
ECO layout of commit ``1ce2a8b``'s script (the same DEF and netlist to the
byte as the committed script writes) passed in 25 minutes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 400 s
           note: placement: frozen.except allows 139 changes
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS alrakis_tha_inclusive_cut: 30 passed; not applicable: rebuilt, levels, faults, record
   cells_added=342 cells_removed=139 cells_resized=0 cells_moved=0 nets_rerouted=1100
   setup_slack_ns=0.12299 hold_slack_ns=0.031255 power_mw=258.99

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO layout
   * - cells added
     - 342: the 282 cells of the new cones, 58 buffers of design repair and
       2 of setup repair
   * - cells removed
     - 139 gates of the old cones
   * - cells resized
     - 0 start cells. Setup repair sized new cells only.
   * - cells moved
     - 0
   * - nets rerouted
     - 580 by the script (the new, tapped and released nets and those of
       the repair), 1,100 by sign-off's comparison, which also counts
       neighbours that the router moved
   * - fill
     - 405 fill cells gave way and 280 were placed anew. Sign-off's placement
       comparison leaves fill out.
   * - setup at ss, whole block
     - +0.123 ns (Release 1.2: +0.123 ns), the same path
   * - hold at ff, whole block
     - +0.031 ns (+0.031 ns), the same path
   * - power
     - 258.99 mW (258.86 mW)
   * - wire
     - 5.449 m (5.431 m)
   * - cell area
     - 1.0908 mm2 (1.0896 mm2)

What was not done: the fill that gave way is not listed under the
exceptions, since sign-off's placement comparison leaves fill out, and a
list of it fails the check (``frozen.except names that match no change``).
The 60 buffers are within the figure that the configuration holds to (352),
but were not reduced further. Most of them sit on the cut and ``chi`` bits
of lane pair 2, whose registers are single-strength cells that the ECO may
not size.
