Synthesis margin, scan enable tree and the first clock tree
===========================================================

Runs on the flow of commit ``2d905e5`` with changed synthesis and placement
settings, slow corner, judged at the global-route estimate.

The first netlist met its own timing estimate by 0.11 ns, but after
placement the lane products and the arbiter and lookup loop were 1 ns short
at the global-route estimate, because the estimate does not foresee the long
wires of the die. Synthesis now maps against a late derate 5% above the
constraints' own, with high effort. With the same placement settings the new
netlist won both pairings against the old one.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement WNS
     - global-route WNS / TNS
   * - base
     - first netlist and placement
     - +0.61 ns
     - -0.32 to -0.46 / -0.6 to -5.1 ns
   * - r3
     - old netlist, new placement settings
     - +0.58 ns
     - -1.28 / -14.1 ns
   * - r4
     - new netlist, new placement settings
     - +0.85 ns
     - -0.11 / -0.13 ns
   * - mk
     - the same through make
     - +0.90 ns
     - +0.36 / 0 ns

The scan enable had been buffered by repair into a chain of about 1,900
buffers in up to 54 levels. It is now a tree of 1,365 buffers in six levels,
fanout 18 at most, built before timing-driven placement and kept from
repair.

The first clock tree met skew (0.29 ns among the core registers), the bank
``clk1`` offset (0.50 to 0.59 ns against 0.5 within 0.15) and hold (+0.44 ns
at ss, +0.10 ns at ff, 0.67% of the cell area in hold buffers), but every
``clk_core`` sink arrived at 4.65 to 5.39 ns against the limit of 4.2 ns.
The builder made 10 to 16 levels of clock buffers and balanced every branch
to the deepest gated one. Fourteen variants of its settings gave 4.5 to
7.5 ns and are not repeated.
