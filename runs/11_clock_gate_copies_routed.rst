Clock-gate copies proved and routed
===================================

The best ``clk_core`` tree of the run record Core clock tree from the sinks
up, with each core clock gate copied for groups of at most 8 registers within
80 um, could not be used because the equivalence check gave no proof for it.
These runs prove it, take it into the flow, and look for the cause of the
setup and slew misses that remain on the routed 55% outline. Every build
starts from the same synthesized netlist and placement, which the flow
reproduces to the bit, and all figures are at ss on the flow's own extraction
with the kit's maximum RC rules.

Equivalence of the copies
-------------------------

The tree stage made 2,545 copies of 217 core gates (largest fanout 143). The
equivalence job of the previous runs, with free registers, listed the
copies' latches as registers without a partner:

.. code-block:: text

   diagnosis: registers without partner (clock gates): candidate
     u_arbiter.u_context[0].u_state.u_crossing_gate.u_gate_copy1, ...
   diagnosis: 2725 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The same job with the key that lets a clock gate stand for an enable ended
the same way, each after 1,200 s. With registers paired by name, which
synthesis keeps, and copies of a clock gate accepted, the tree-stage netlist
was proved in 124 s with 6 threads:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
   register by register, assuming inputs held at constants: scan_en=0, test_mode=0;
   control_rule: off (glitches on clocks and resets are not looked for);
   cloned_gates: allow (copies of a clock gate are taken to power up alike)

A copy's latch is transparent while the clock is low, so all copies of one
gate hold the same enable before the first rising edge, which is what the
accepted key assumes. The equivalence job now pairs registers, and in CI it
proves a netlist written from the ECO stage's database, since the flow there
ends before the final netlist. Until this change CI proved the placed
netlist, which has no tree and no copies.

Routed trees
------------

.. list-table::
   :header-rows: 1
   :widths: 34 16 10 12 10 18

   * - build
     - core registers, routed
     - skew
     - setup after ECO
     - slew lines
     - note
   * - gate copies (flow as committed)
     - 3.79 to 4.63 ns
     - 0.85 ns
     - -0.13 ns
     - 65
     - 4.11 ns mean, 0.30 ns spread at the tree stage
   * - clock layers met3 to met4 by ``set_routing_layers -clock``
     - 3.79 to 4.46 ns
     - 0.68 ns
     - +0.05 ns
     - 8
     - 69% of the clock wire still on met1 and met2
   * - clock nets held to met3 and met4 by the router's net layer range
     - 3.81 to 4.55 ns
     - 0.73 ns
     - -0.08 ns
     - 
     - 98% of the clock wire on met3 and met4
   * - routed tree repair by skew, before the ECO repair
     - 4.17 to 4.71 ns
     - 0.54 ns
     - -0.23 ns
     - 
     - bank ``clk1`` up to 0.19 ns off plan
   * - the same on met3 and met4
     - 4.20 to 4.77 ns
     - 0.57 ns
     - not reached
     -
     - stopped
   * - clock layers by ``-clock``, routed repair with more rounds
     - 3.79 to 4.49 ns
     - 0.70 ns
     - +0.07 ns
     - 52
     - 19 rounds

At the tree stage every copied tree spread by 0.30 ns; routed, the same tree
spread by 0.68 to 0.85 ns. Holding all clock nets on met3 and met4, the layer
that the tree's wire estimate takes, left the spread where it was, so the
resistance of the lower layers is not its cause, and the spread moves by
about 0.2 ns from one route to the next of the same placement. The router's
own repair of a routed tree by skew brought the spread under 0.6 ns, but
delayed the whole tree by 0.27 ns and moved the bank ``clk1`` pins out of
their tolerance, since it counts the scheduled pins into the skew that it
evens out. None of these is taken into the flow. The earliest registers lie
near the core clock's trunk, south of the middle of the die (3.81 to 3.87 ns,
85 registers), and the latest in the lanes of the east region (4.5 ns and
later, 449 registers).

A copy adds one ``sdlclkp`` between the leaf and its registers, 0.51 ns at
ss for ``sdlclkp_4`` with 8 loads, so the core mean stays near 4.2 ns. The
window of 3.0 to 4.2 ns at every sink, with the bank ``clk1`` pins 0.5 ns
after the mean, needs a mean of 3.7 ns at most, and this tree is 0.5 ns
later than that.

Slew and setup
--------------

Every slew miss after the ECO stage is a net of 1.7 to 3.0 mm with one to
four loads behind a ``buf_16``, such as:

.. code-block:: text

   1.91 ns  net63984  driver load_slew70955 buf_16  fanout 1  wire 3009 um
   1.49 ns  net64043  driver load_slew71014 buf_16  fanout 2  wire 3036 um
   1.43 ns  net75829  driver wire82837      buf_16  fanout 4  wire 2857 um

Their loads are lane registers and their logic at y = 2,404 to 2,450 um,
in the north strip above the third queue macro, and their drivers in the
east region at y = 1,880 to 1,980 um. The macro row blocks every signal
layer, so these nets run round the macro through the 28 um strip at the east
edge or the gap between the second and third queue macros. The placer put
the lane logic there because the east region is dense (case F1 of the Design
review). The setup misses of the ECO stage are the same lane paths.

Three repairs aimed at the wire alone made things worse or nothing better,
and were dropped:

- Repeaters every 600 um with a 20% slew margin in the route stage, and a
  second pass after the setup repair, put buffers on the clock-gate enable
  paths, and the route stage ended at -2.29 ns (TNS -141 ns) against -1.17.
- A slew repair with a 10% margin on the routed parasitics before the ECO
  stage's routed repair started that repair at -1.17 ns instead of -0.19 ns
  on the same route.
- A limit of 1,000 um on unbuffered wire in the route stage's design repair,
  alone, ended the ECO stage at -0.22 ns with 31 slew lines.

The cause was removed instead. A soft blockage now keeps global placement out
of the north strip east of the last query pins (20 um past them) and out of
the rows beside the east end of the north row, where no pin and no macro
input needs logic. The lane logic then stays in the east region.

.. list-table::
   :header-rows: 1

   * - stage
     - without the corner keep-out
     - with it
   * - placement, global-route estimate
     - -1.23 ns
     - +0.24 ns
   * - route stage, routed
     - -1.17 ns, hold +0.02 ns
     - -0.03 ns, hold +0.07 ns
   * - ECO stage
     - -0.13 ns, hold +0.03 ns, 65 slew lines
     - +0.06 ns, hold +0.06 ns, 3 clock pins at 0.50 ns
   * - core registers, ECO stage
     - 3.79 to 4.63 ns, skew 0.85 ns
     - 4.95 to 5.68 ns, skew 0.73 ns
   * - bank ``clk1`` from plan, ECO stage
     - up to 0.15 ns
     - up to 0.03 ns

Utilization at placement went from 54.8% to 54.7%. The tree that the
builder made on the new placement is 0.85 ns later at the tree stage (5.02
to 5.58 ns by its own estimate, against 4.17 to 4.47 ns), with trunk stages
of 0.45 to 0.74 ns that drive 0.18 to 0.26 pF at 0.3 to 0.49 ns of slew. A
limit of 400 um between tree cells on the same placement made it later
still (5.83 to 6.22 ns at the tree stage) and was dropped. The flow takes
the keep-out, since setup and hold must hold at every corner, and the
insertion delay stays open.

The window cannot be reached by trimming this tree. From the clock pin in
the middle of the north edge, the farthest core registers lie about 3.5 mm
of wire away, about nine stages of ``clkbuf_16`` driving 400 um each at
0.3 ns, which with the root mux, a leaf and a gate copy comes to about
3.9 ns for the farthest register alone.

Clock-gate enables
------------------

A copy's clock arrives one gate delay and a leaf before its registers, and
its enable comes from logic that may stand far from the copy. At the route
stage the worst paths end at the ``GATE`` pins of the 43 copies of
``u_lookup.u_slot[0].u_issue_gate``, spread over 1.25 x 0.7 mm, whose clock
is 0.82 ns ahead of the launching register. The route stage's and the ECO
stage's setup repairs close these, and none is among the misses after the
ECO stage.

Copies dropped
--------------

The proof of the copies did not hold past the tree stage of the build with
the corner keep-out. The setup repair feeds the copies of one gate from
separate inverters (``rebuffer55430`` and ``rebuffer55431`` from one net,
the gate itself from ``remap42200``), and the paired job then finds no
partner for 256 of the gates and copies:

.. code-block:: text

   diagnosis: registers without partner (clock gates): candidate
     u_arbiter.u_context[0].u_state.u_crossing_gate.u_gate_copy2, ... and 252 more
   Verdict: INCONCLUSIVE (exit 2): unmatched-registers

The tree-stage, route-stage and ECO-stage netlists of that build all ended
so, and the free-register job of mode ``settled`` exhausted 765 s with no
relation found. On the keep-out placement the copies had also stopped
paying: the stock tree, built on the same placement, came out earlier.

.. list-table::
   :header-rows: 1

   * - keep-out placement
     - gate copies
     - stock tree
   * - core registers, tree stage
     - 5.00 to 5.36 ns, mean 5.21 ns
     - 4.76 to 5.11 ns, mean 5.02 ns
   * - core registers, ECO stage
     - 4.95 to 5.68 ns, skew 0.73 ns
     - 4.93 to 5.60 ns, skew 0.67 ns
   * - setup, hold after the ECO stage
     - +0.06 ns, +0.06 ns
     - +0.02 ns, +0.09 ns
   * - slew lines after the ECO stage
     - 3 clock pins at 0.50 ns
     - 6 clock pins at 0.51 ns
   * - equivalence of the ECO netlist
     - no proof
     - equivalent in 188 s (4 threads)

The flow therefore builds the stock tree again, with no copies, and the
equivalence job keeps its registers paired. The cases C1 to C6 of the Design
review were found on the copies and lapse with them.
