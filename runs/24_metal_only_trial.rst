Metal-only trial on the spare cells
===================================

The routed base now carries groups of spare cells, each with its inputs tied
low to the group's tie cell and its outputs open. This trial shows that a
change made in metal alone on that base passes sign-off's frozen and
equivalence checks. It is a trial and not a release. ``make spare-trial``
builds it from ``build/alrakis_tha/6_final.odb`` into ``build/spare_trial``,
merges its GDS as the flow does, and runs sign-off's ``frozen`` and ``equiv``
checks with ``eco/spare_trial/signoff.toml``. The figures below are from
the routed database of commit ``fb619bd``, the layout of Release 2.0, 4
threads.

The change
----------

``eco/spare_trial/layout.tcl`` looks for a net from one logic gate to one
other, with no port, diode, clock, reset, scan, test or tie name on it, and
leaves out buffers and inverters, of which the trees are built. For each such
net near a spare group whose two inverters are still free, it measures the
way from the driver through both inverters to the load. The shortest way
wins on a net that keeps more than 2 ns of setup and 0.5 ns of hold at ss,
and some hold at ff, on the router's extraction with the kit's maximum rules,
and whose paths all start and end on one clock. Fifteen shorter ways were
passed over, most for their setup slack and one for a crossing.

The two inverters of ``spare_x08_y13`` were taken off their tie net and put in
series on ``_011596_``. Only the changed nets lost their wires and were routed
again, inside an incremental global route. The spare cells and their tie net
are under dont_touch, which also keeps the database from rewiring them, so
the script lifts it for the edit and sets it again after the route. No cell
was added, removed, moved or resized, and the fill stayed. The change report
of the script reads:

.. code-block:: text

   net: _011596_, from _061490_/Y (sky130_fd_sc_hd__nor2b_2) to _061491_/C1 (sky130_fd_sc_hd__a221o_1)
   cells: spare_x08_y13_inv_0 and spare_x08_y13_inv_1 (sky130_fd_sc_hd__inv_2) in series
   tie pins cut: spare_x08_y13_inv_0/A (spare_x08_y13_tie_0_lo), spare_x08_y13_inv_1/A (spare_x08_y13_tie_0_lo)
   wire: 88.0 um on the changed nets, 90.9 um before, -3.0 um
   wire: other nets of another length: none
   router DRC markers: 0
   antenna violations: 0 before, 0 after
   cells added, removed, moved or resized: 0

The worst setup path through the net runs from ``u_lookup.head_slot[1]`` to
``u_arbiter.u_context[3].u_state.query[58]``, both on clk_core. The pair adds
0.15 ns to it, and the driver and the load gate, each on a shorter wire now,
are 0.02 ns faster:

.. code-block:: text

   0.108    6.158 v _061490_/Y (sky130_fd_sc_hd__nor2b_2)
   0.096    6.254 ^ spare_x08_y13_inv_0/Y (sky130_fd_sc_hd__inv_2)
   0.056    6.310 v spare_x08_y13_inv_1/Y (sky130_fd_sc_hd__inv_2)
   0.588    6.898 v _061491_/X (sky130_fd_sc_hd__a221o_1)
            4.406   slack (MET)

Wires and vias that changed
---------------------------

``eco/spare_trial/def_changes.py`` compares the routing of every net in the
trial's DEF with the base's. Only the four changed nets differ, and only on
met1 and met2 with their vias. The router moved no other net this time.

.. list-table::
   :header-rows: 1

   * - shape
     - removed
     - added
   * - met1 wires
     - 11
     - 10
   * - met1 patches
     - 1
     - 2
   * - met2 wires
     - 6
     - 5
   * - li1 to met1 vias
     - 6
     - 8
   * - met1 to met2 vias
     - 13
     - 15

Sign-off
--------

Both checks passed in the run of ``make spare-trial``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 106 s
           note: compared only with scan_en = 0
   PASS  frozen       7 of 7 items passed, 169 s
   SIGNOFF PARTIAL alrakis_tha_spare_trial (not signed off): 2 passed; not run: lock, design, bench, ...

The run's report gives 0 cells added, removed, resized and moved, and 4 nets
rerouted, the same four that the DEF comparison finds. Every item of the frozen check (base_layers, logic, ports, pins, pin_order,
outline and clock_tree) reports 0 changes. The logic item takes the inverter
pair as no change of logic. The equivalence check proved 17,151 registers,
134 outputs and 700 macro inputs equal to the synthesized netlist. Every key
of the ``[frozen]`` table was valid, so none was dropped.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - trial
   * - setup through ``_061490_/Y`` at ss
     - +4.537 ns
     - +4.406 ns
   * - hold through ``_061490_/Y`` at ss
     - +1.731 ns
     - +1.810 ns
   * - hold through ``_061490_/Y`` at ff
     - +0.487 ns
     - +0.518 ns
   * - wire of the changed nets
     - 90.9 um
     - 88.0 um
   * - router DRC markers
     - 0
     - 0
   * - antenna violations (router's check)
     - 0
     - 0
   * - cells added, removed, moved or resized
     -
     - 0

The slacks are the flow's estimate, not sign-off's. The edit, the route and
the report took 17 s of the layout script (about 50 s with loading and the
DEF comparison), the GDS merge 15 s, and the two checks under 3 minutes side
by side. The whole target took 3 minutes 48 seconds with 4 threads, and a
second run of the script, on an earlier build of the same flow, gave the
same net and the same change.

Problems met
------------

The first version read the slack of the first path group that the timer
returned for the net, not the worst. It chose ``_008892_`` at a reported
6.35 ns of setup, which was the slack of a crossing path from clk_fe under its
delay limit, while the net's clk_core path kept 4.33 ns after the change. The script now takes the worst over the
groups and passes over a net whose paths cross between clocks. On that net
the router also moved one neighbour, ``_001990_``, on met1 and met2 (4 met1
wires removed and 2 added, one met2 wire and one via replaced). That is allowed
under base_layers, and the DEF comparison lists such nets. The router also
cures antennas on its own, with cells where it must. The script therefore
compares every instance before and after the route and stops when one has
changed, because the change would then not be metal-only. The route of the
trial needed no cure, and no pin lacked an access point.

What was not checked
--------------------

Only the frozen and equivalence checks of sign-off were run. DRC and LVS of
the trial GDS, sign-off's routing and antenna checks, and timing on sign-off's
parasitics were not run. The GDS was merged but not read back. The trial
layout is not a hand-off, and its views were not made.
