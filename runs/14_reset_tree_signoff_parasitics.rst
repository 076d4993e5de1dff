Core reset tree and repair on sign-off's parasitics
===================================================

The sign-off of ``c9dfee0`` (run record Sign-off of the corner keep-out
outline) left three timing items open: setup on two clock-gate enables,
recovery on two reset pins, and eleven clock-gate clock pins over the slew
limit at ss. The flow's own timing read all three as met. These runs find
one cause for the first and third, one for the second, and fix both in the
flow. Every build starts from the synthesized netlist of the frozen RTL, and
the flow reproduces to the bit at 4 and at 8 threads.

Extraction
----------

The router's extraction and OpenROAD's, which sign-off uses, were compared
on the routed layout of ``c9dfee0`` with the same rules files and the same
cut resistances. Net by net, sign-off's capacitance was 0.75 to 1.25 times
the router's, with a median of 0.89 on clock nets and 0.96 on signal nets.
The trunk nets on the clock path of the failing enable were 10 to 22% heavier
in sign-off's SPEF:

.. code-block:: text

   net                       sign-off    router
   clknet_3_1_0__000787_     0.2098 pF   0.1717 pF
   clknet_5_6_0__000787_     0.2145 pF   0.1933 pF
   clknet_leaf_12__000787_   0.3236 pF   0.2970 pF

Read into the router's timer on the same database, sign-off's SPEF gave
sign-off's figures exactly: -0.11 ns at ``u_lookup.u_slot[2].u_issue_gate``,
-0.03 ns of recovery, and 0.53 ns of slew at the eleven clock pins, where the
router's own SPEF gave +0.13 ns and 0.49 ns. The launching register's clock
came 0.27 ns later on sign-off's parasitics, and that alone was the enable's
miss. The router's extraction options for coupling reach, context depth and
exact pricing changed no figure.

The ECO stage therefore extracts with OpenROAD from a DEF, with the script
that the hand-off views use (run record Hand-off parasitics from sign-off's
extraction), trims the scheduled clock pins on that extraction, and after the
routed repair runs up to three rounds on it. A round repairs setup to a
margin of 0.03 ns and hold to 0.02 ns, repairs slew and capacitance, and
mends clock nets with a pin over 0.49 ns; then it routes the touched nets and
extracts again. Each extraction of two corners takes about 70 s.

Core reset
----------

The worst recovery path ran from ``u_core_reset.stage3`` through the
test-mode mux and about 40 buffers to the write pointers of the bank-3
packer, 8.2 ns of the 9.6 ns period. The placement stage had built it from
the flat net of 969 reset pins (19 levels at placement, 25 after the tree
stage, 38 after routing), since each repair added to the chain. The flow now
builds a tree like the scan enable's: 16 pins to a leaf, four-way splits at
the median, ``buf_8`` to ``buf_16`` by level, and a ``buf_12`` repeater every
400 um on the branches above the clusters and from the mux to the root. The
synthesized buffers and inverter pairs on the net are taken out first.

.. list-table::
   :header-rows: 1

   * - reset tree
     - result
   * - built on the first placement, kept from repair to the end
     - recovery met, but leaf and branch nets at up to 1.42 ns of slew, since
       timing-driven placement moved the sinks and buffers
   * - built after timing-driven placement, opened to repair at routing
     - met; the placement moved, and the core clock tree came out at 5.14 to
       5.69 ns with 0.54 ns of skew, and setup at +0.03 ns
   * - built on the first placement, opened to repair at routing (kept)
     - recovery +1.03 ns at ss; repair added repeaters on the long branches
       and mended every slew miss

Clock-net slew
--------------

On the build with the reset tree one clock pin was over the limit after the
routed repair: ``clkbuf_2_0_0__000787_/A`` at 0.508 ns, at the end of the
1.15 mm net from the root buffer, which the tree builder places beside the
root mux at the clock pin, to the first branches. Three mends were tried:

.. list-table::
   :header-rows: 1

   * - mend
     - far end of the net
     - setup after the round
   * - a second root buffer beside the first, with one of the two loads
     - 0.698 ns; the copy's new route came out slower
     - -0.33 ns
   * - the net routed at twice the width and spacing
     - 0.545 ns; the wider wire added more capacitance than it saved in
       resistance
     - -0.05 ns
   * - a ``clkbuf_16`` repeater for both loads, 55% of the way (kept)
     - under 0.49 ns; every ``clk_core`` sink gains the same delay
     - -0.02 ns, +0.09 ns after the next round's repair

Drivers below ``clkbuf_16`` are upsized, and a net over the aim behind a
``clkbuf_16`` that is not below a root buffer is listed and left.

Clock tree
----------

Three more attempts at the ``clk_core`` insertion delay were made on the
same placement. The builder reports that ``clk_core`` reaches its clock gates
1.73 ns before the last register, which is the depth of the trees below the
gates, and the rest of the tree is padded to it (run record Core clock tree
from the sinks up).

- Clusters of up to 64 sinks within 150 um: registers at 4.365 to 4.633 ns
  at the tree stage, against 4.358 to 4.663 ns. Not taken further.
- The builder's own copies of clock gates (``-clone_clock_gates``): no copy
  was made, and the tree was the same. Not taken further.
- Each clock gate moved to the centre of the registers that it drives before
  the tree is built. Placement had left 226 of the 286 gates more than 100 um
  from their registers (the resolver's queue-entry gates 1.1 mm), beside
  their enable logic. The registers of one gate still span a median of
  523 um and up to 2.3 mm, and the builder then reached the gates 1.98 ns
  before the last register. Routed and through the ECO stage, the core
  registers came to 4.54 to 5.06 ns with 0.517 ns of skew, 0.2 ns earlier,
  but setup ended at -0.12 ns after three rounds, so the move was dropped.

The depth below the gates follows the spread of each gate's registers, which
only copies of the gates for compact groups shortened (run record Clock-gate
copies proved and routed).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure, sign-off's parasitics at ss
     - ``c9dfee0``
     - this flow
   * - setup
     - -0.109 ns (2 endpoints)
     - +0.092 ns
   * - recovery
     - -0.027 ns (2 endpoints)
     - +1.03 ns
   * - hold at ff
     - +0.061 ns
     - +0.046 ns
   * - pins over their slew limit
     - 11 clock pins, worst 0.531 ns
     - none
   * - ``clk_core`` registers
     - 4.85 to 5.48 ns, skew 0.629 ns
     - 4.81 to 5.24 ns, skew 0.434 ns
   * - bank ``clk1`` from plan
     - 0.145 ns
     - 0.021 ns
   * - hold cells
     - 1.09%
     - 1.35% (functional 1.07%, scan shift 0.27%, memory inputs 0.02%)
   * - utilization at placement
     - 54.7%
     - 54.5%

The flow's figures are those of the ECO stage's last extraction. The hold
cells grew with the extra rounds and stay under the 2% budget.
