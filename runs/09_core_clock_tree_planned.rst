Core clock tree from the sinks up
=================================

Clock tree trials on the placement of the 55% outline (run record Outline at
55% utilization), slow corner, placement parasitics, the tree as built before
any delay cell or repair. Each trial ran the clock stage of the flow with one
change, at 4 threads.

Cause
-----

Every clock stage at ss costs 0.2 to 0.6 ns: about 0.16 ns of intrinsic
delay, 0.4 ns for each 0.1 ns of input slew and 1.3 ns per pF of load for
``clkbuf_16``. A net may carry about 0.15 pF before its slew passes 0.25 ns
at ss, the figure that keeps clock pins near 150 ps at the typical corner,
and that is about 700 um of met3 or met4. The farthest ``clk_core`` sinks lie
3.3 to 3.5 mm from the pin in the middle of the north edge, wherever the pin
stands on an edge of this die, so the tree cannot be shallower than about
seven stages below the root mux.

The stock tree had nine to eleven stages below the mux. The trace of the
latest register showed the pin buffer (0.22 ns, which the builder inserts
beside a mux that already stands at the pin), six levels of a binary tree
over the die, two of them driving less than 0.035 pF, a leaf buffer, the
clock gate and one or two levels below the gate. 177 of the 217 ``clk_core``
gates drove registers spread over more than 300 um (half perimeter), some
over 2.4 mm, so each had a tree of its own below it and every other branch
was padded to match.

Attempts
--------

.. list-table:: ``clk_core`` registers as built, ss, placement parasitics
   :header-rows: 1

   * - trial
     - registers
     - mean
     - skew
     - clock buffers
   * - stock builder, pin buffer kept (previous flow)
     - 4.48 to 4.76 ns
     - 4.62 ns
     - 0.28 ns
     - 2,079
   * - only ``clkbuf_16``, non-default rules on every level
     - 4.69 to 4.97 ns
     - 4.85 ns
     - 0.28 ns
     - 1,848
   * - inverters allowed in the tree
     - 4.80 to 5.02 ns
     - 4.89 ns
     - 0.22 ns
     -
   * - leaf clusters of at most 120 um
     - 4.32 to 4.59 ns
     - 4.43 ns
     - 0.28 ns
     - 3,327
   * - gates copied for groups of at most 16 registers within 150 um
     - 3.95 to 4.36 ns
     - 4.16 ns
     - 0.42 ns
     - 1,584
   * - the same and leaf clusters of at most 120 um (kept)
     - 4.00 to 4.33 ns
     - 4.22 ns
     - 0.33 ns
     - 1,148
   * - gates copied for groups of 12 within 100 um, leaves of 120 um
     - 4.09 to 4.34 ns
     - 4.25 ns
     - 0.25 ns
     - 1,471
   * - own tree without the builder: gate copies and leaf buffers, then
       levels grouped from the sinks up (at most 12 inputs, 800 um of star
       wire), repeaters from the mux
     - 4.41 to 5.69 ns
     - 5.15 ns
     - 1.27 ns
     - 311 and 2,152 gate copies
   * - stock tree with its short levels (under 150 um of net) taken out
     - 3.43 to 4.76 ns
     - 4.22 ns
     - 1.33 ns
     -
   * - gate copies, and the buffers below each copy taken out
     - 3.90 to 4.35 ns
     - 4.22 ns
     - 0.45 ns
     - 1,131

The gate copies are the one change that moved the tree. Each copy of a
``sdlclkp`` stands at the centroid of a compact group of its gate's
registers, with the same clock, enable and scan enable, so no gate's tree
spans the die any more. The depth of the tree above the gates did not
change: the builder still builds a binary tree of six or seven levels over
the die. The own tree, whose levels were grouped by wire length, came out
deeper at the top, where few inputs stand far apart, and its top nets
carried up to 0.56 pF. Taking out short levels or the buffers below the
gates saved one stage on some branches and none on others, and the skew
doubled.

Routed results
--------------

Three trees went through routing and the ECO stage on the same placement:

.. list-table:: ``clk_core`` registers on the routed parasitics, ss
   :header-rows: 1

   * - tree
     - registers
     - skew
     - setup after the ECO stage
   * - gate copies for 16 registers within 150 um, leaves of 120 um
     - 3.78 to 4.66 ns
     - 0.88 ns
     - -0.76 ns (lane paths, 0.67 ns of it skew)
   * - gate copies for 8 registers within 80 um, leaves of 120 um
     - 3.87 to 4.50 ns
     - 0.63 ns
     - +0.08 ns
   * - stock tree, pin buffer taken out, leaves of 120 um
     - 4.39 to 5.05 ns
     - 0.66 ns
     - -0.35 ns before the ECO stage

On routed wires every tree spread by 0.3 to 0.5 ns more than the estimate of
the tree stage showed, because the clock nets came out heavier than
estimated (trunk nets of 0.24 to 0.27 pF at 0.37 to 0.42 ns of slew, against
the 0.25 ns aim). Copies driving 16 registers themselves, with the weak
output of ``sdlclkp_4``, spread most. A tighter slew aim of 0.18 ns raised
the mean by 0.63 ns and left the routed skew at 0.86 ns, and non-default
rules on every level left it at 1.03 ns.

The gate copies of 8 registers gave the best tree: mean 4.25 ns, 0.63 ns of
skew, hold cells 0.11% at the tree stage. The equivalence check could not
prove that netlist equal to the RTL within its 600 s budget: it found 256
gate copies and 3,475 registers without a partner and ended with no proof
(exit 2). A netlist that the check cannot prove cannot land, so the flow went
back to the stock tree with the pin buffer taken out, and the gate copies
stand here as a result that needs the check to learn copied clock gates,
for example through a hint file, before it can be used.

The check later proved such a netlist once registers were paired by name and
copies of a clock gate accepted, and the flow now makes the copies (run
record Clock-gate copies proved and routed).
