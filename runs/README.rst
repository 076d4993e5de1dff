Runs
====

Each row is a run that decided something, at the slow corner unless noted.
WNS and TNS are setup slack, hold is the worst hold slack over ss and ff,
overflow is global-route overflow in tracks, DRC counts router markers (or
sign-off DRC markers where named), and area is standard-cell area. The
record of each run has the run's name as its title. ``runs/signoff.csv``
holds the figures of the last whole sign-off run, written by its
``--record``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - 01 first synthesis
     - ``b3f65dc``
     - synthesis
     - -2.91 ns (ideal clocks, no repair)
     - -3,034 ns
     - not timed
     - not routed
     - not routed
     - 0.699 mm2
   * - 02 first placement
     - ``d5b85b4``
     - placement, global-route estimate
     - +0.61 ns at placement, -0.31 to -1.08 ns at the estimate
     - 0
     - not timed
     - 9
     - not routed
     - 1.006 mm2
   * - 03 synthesis margin, scan enable tree, first clock tree
     - ``2d905e5`` with new settings
     - clock tree
     - +0.42 ns
     - 0
     - +0.10 ns
     - 56 at the estimate
     - not routed
     - 1.03 mm2
   * - 04 core clock insertion
     - ``e056164``
     - clock tree
     - +0.35 ns
     - 0
     - +0.10 ns
     - 1,375 at the estimate
     - not routed
     - 1.02 mm2
   * - 05 channel blockages
     - ``bcb9736`` with new settings
     - detailed routing
     - +0.18 ns
     - 0
     - +0.02 ns
     - 0
     - 0
     - 1.03 mm2
   * - 06 first whole sign-off
     - ``63ee722``
     - sign-off
     - +0.47 ns
     - 0
     - +0.08 ns
     - 0
     - 0 router, 9 npc.2 in sign-off DRC
     - 1.053 mm2
   * - 07 sign-off of the frozen RTL
     - ``1989a60``
     - sign-off
     - +0.21 ns
     - 0
     - +0.01 ns
     - 0
     - 0 router, 0 sign-off
     - 1.070 mm2
   * - 08 outline at 55 percent
     - ``87d6996``
     - ECO stage
     - -1.17 ns (flow extraction)
     - not recorded
     - +0.05 ns
     - 0 after the whole route
     - 0 router
     - not recorded
   * - 09 core clock tree from the sinks up
     - ``e8a35b0`` with trial settings
     - ECO stage
     - +0.08 ns with gate copies, -0.35 ns stock before the ECO stage
     - not recorded
     - not recorded
     - 0
     - 0 router
     - not recorded
   * - 10 antenna at the memory inputs
     - ``f44dd6d``
     - antenna check of the ``1989a60`` layout
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0 antenna nets
     - unchanged
   * - 11 clock-gate copies proved and routed
     - ``af3d465`` and trial settings
     - ECO stage
     - -0.13 ns with copies, +0.06 ns with the corner keep-out
     - 0 with the keep-out
     - +0.06 ns
     - 0
     - 0 router
     - 1.07 mm2 with copies
   * - 12 sign-off of the corner keep-out outline
     - ``529b63b``
     - sign-off
     - -0.109 ns (2 endpoints)
     - -0.209 ns
     - +0.061 ns
     - 0
     - 0 router, 0 sign-off
     - 1.051 mm2
   * - 13 hand-off parasitics from sign-off's extraction
     - ``b607363``
     - hand-off views of the ``529b63b`` layout
     - -0.11 ns on the ss view's constraints
     - not recorded
     - +0.05 ns
     - not routed again
     - not routed again
     - unchanged
   * - 14 core reset tree and repair on sign-off's parasitics
     - ``15c9c58``
     - ECO stage, on sign-off's extraction
     - +0.092 ns
     - 0
     - +0.046 ns
     - 0
     - 0 router
     - 1.059 mm2
   * - 15 release 1.0 sign-off
     - ``8483c17``
     - sign-off and ``--release``, SIGNOFF PASS
     - +0.093 ns
     - 0
     - +0.043 ns
     - 0
     - 0 router, 0 sign-off
     - 1.062 mm2
   * - 16 planned core clock tree
     - ``564b656``
     - ECO stage, on sign-off's extraction
     - +0.013 ns
     - 0
     - +0.041 ns
     - 0
     - 0 router
     - 1.124 mm2
   * - 17 release 1.1 sign-off
     - ``476fb92``
     - sign-off and ``--release``, SIGNOFF PASS
     - +0.013 ns
     - 0
     - +0.041 ns
     - 0
     - 0 router, 0 sign-off
     - 1.124 mm2
   * - 18 clock power recovery
     - ``cad4cff``
     - ECO stage, on sign-off's extraction; not taken
     - -1.16 ns after the ECO's slew repair (+0.08 ns before it)
     - not read
     - +0.04 ns
     - 0
     - not run
     - not measured
   * - 18 clock power recovery, build b
     - ``55211d3``
     - ECO stage, on sign-off's extraction; taken for Release 1.2
     - +0.116 ns
     - 0
     - +0.033 ns
     - 0
     - 0 router
     - 1.090 mm2
   * - 19 release 1.2 sign-off
     - ``979d7f2``
     - sign-off and ``--release``, SIGNOFF PASS
     - +0.123 ns
     - 0
     - +0.031 ns
     - 0
     - 0 router, 0 sign-off
     - 1.090 mm2
   * - 20 inclusive cut ECO, first version
     - working tree before ``1ce2a8b``
     - ECO on the Release 1.2 database; not taken
     - +0.097 ns (changed registers +0.370 ns)
     - 0
     - +0.081 ns, after the router's hold repair padded 235 endpoints
     - 0
     - 0 router
     - 1.092 mm2
   * - 20 inclusive cut ECO
     - ``1ce2a8b``
     - ECO on the Release 1.2 database, whole sign-off of its configuration, SIGNOFF PASS
     - +0.123 ns (changed registers +0.155 ns)
     - 0
     - +0.031 ns
     - 0
     - 0 router, 0 sign-off
     - 1.091 mm2
   * - 21 release 1.3 sign-off
     - ``80654a8``
     - sign-off of both configurations and ``--release`` of the ECO, SIGNOFF PASS
     - +0.123 ns
     - 0
     - +0.031 ns
     - 0
     - 0 router, 0 sign-off
     - 1.091 mm2
   * - 22 spare cells placed
     - ``fcbe7c9``
     - placement, global-route estimate
     - +1.024 ns at placement, +0.28 ns at the estimate
     - 0
     - not timed
     - not read
     - not routed
     - 1.037 mm2 with 0.021 mm2 of spares
   * - 23 release 2.0 closure, first layout
     - ``fcbe7c9``
     - ECO stage, sign-off's timing groups; not taken
     - +0.095 ns
     - 0
     - +0.046 ns
     - 0
     - 0 router
     - not measured
   * - 23 release 2.0 closure, second layout
     - working tree before ``5985c2c``
     - ECO stage, sign-off's timing groups; not taken
     - +0.092 ns
     - 0
     - -0.003 ns
     - 0
     - 0 router
     - not measured
   * - 23 release 2.0 closure, third layout
     - ``5985c2c``
     - ECO stage, sign-off's timing groups; taken for Release 2.0
     - +0.105 ns
     - 0
     - +0.081 ns
     - 0
     - 0 router
     - 1.116 mm2
   * - 24 metal-only trial on the spare cells
     - ``fb619bd``
     - metal-only ECO on the routed database, sign-off's frozen and equiv groups
     - not timed by sign-off (+4.406 ns through the changed net, flow's estimate)
     - not read
     - not read
     - 0
     - 0 router
     - unchanged
   * - 25 release 2.0 sign-off
     - ``fb619bd``, then ``006bd31``
     - clean-checkout ``make signoff`` (record failed on the figures of 1.3), record renewed, ``make signoff`` and ``--release``, SIGNOFF PASS
     - +0.105 ns
     - 0
     - +0.081 ns
     - 0
     - 0 router, 0 sign-off
     - 1.119 mm2
   * - 26 release 2.1 mends
     - ``46ef45e`` to ``9c1ad51``
     - testbench runs on the RTL of Release 2.0 and on the mended RTL
     - not laid out
     - not laid out
     - not laid out
     - not routed
     - not routed
     - not laid out
   * - 27 release 2.1 closure, first to fourth layout
     - ``46ef45e`` to ``a713a64``
     - ECO stage; clock pins past the window, then setup missed
     - +0.170 ns (first, second), -0.309 ns (third), -0.316 ns (fourth)
     - not read
     - +0.024 ns (first, second), +0.081 ns (third, fourth)
     - 0
     - not read
     - not read
   * - 27 release 2.1 closure, fifth and sixth layout
     - ``4cf33b4``, ``841dd7e``
     - ECO stage; the sixth went to sign-off
     - +0.515 ns (ECO stage's figure)
     - 0
     - +0.061 ns (fifth), +0.051 ns (sixth)
     - 0
     - 0 router (sixth)
     - 1.118 mm2 (sixth)
   * - 28 release 2.1 sign-off
     - ``841dd7e``, then ``4a04c53``
     - ``make signoff`` (record and case patch failed), record renewed, clean-checkout ``make signoff`` and later ``--release``, SIGNOFF PASS
     - +0.516 ns
     - 0
     - +0.051 ns
     - 0
     - 0 router, 0 sign-off
     - 1.118 mm2
   * - 29 close bound for skipped crossings
     - ``1713db2``
     - probe on the RTL at ``LANES`` = 4, 6 and 8
     - not laid out
     - not laid out
     - not laid out
     - not routed
     - not routed
     - not laid out
   * - 30 close bound across links
     - ``a7d8049``
     - probe on the RTL at ``LANES`` = 4, 6 and 8
     - not laid out
     - not laid out
     - not laid out
     - not routed
     - not routed
     - not laid out
