Core clock insertion delay
==========================

Two attempts after the stock tree of the previous record, slow corner, after
repair.

Cause
-----

189 clock gates sit on ``clk_core``. 37 of them drive registers more than
800 um apart, the widest 1,804 um. The worst, a bank's capture gate, held
the capture registers beside the macros and the field stage beside the
arbiter, and had a 2.0 ns subtree below it. Every other branch was balanced
to it. One traced path to a capture register took 3.09 ns over eight
buffers from the root to the gate, with two balancing stages that moved only
a few um, and 1.57 ns below the gate. The ``clk_core`` pin stood at the
north-east corner, 4.5 mm from the farthest sinks.

Attempts
--------

A hand-built trunk of 38 ``clkbuf_16`` in 16 regions, with a copy of each
gate in every region that held its registers, reached registers from 3.01 ns
but spread them over 2.04 ns: the builder left the listed gated nets
unbalanced and still added two levels above and three below each gate. It
was dropped.

The RTL then gave each physically separate register group its own gate (the
capture register of each macro, the bank field stage, the context crossing,
the packer address and data, the crossbar hits), and ``clk_core`` moved to
the middle of the north edge.

.. list-table::
   :header-rows: 1

   * - run
     - core registers
     - skew
     - bank ``clk1`` offset error
     - memory pins
   * - stock tree
     - 4.65 to 4.94 ns
     - 0.29 ns
     - 0.086 ns
     - 4.69 to 5.39 ns
   * - trunk with gate copies
     - 3.01 to 5.05 ns
     - 2.04 ns
     - 0.225 ns
     - 3.70 to 4.97 ns
   * - split gates, pin moved
     - 4.12 to 4.43 ns
     - 0.31 ns
     - 0.105 ns
     - 4.18 to 4.91 ns

The window of 3.0 to 4.2 ns is still missed by about 0.25 ns at the core
registers and by up to 0.7 ns at the scheduled bank ``clk1`` pins. It stands
in the open list with these figures. The remaining depth is in the levels
above the gates, and the query input and lookup registers still span 1.3 to
1.8 mm, because they follow the query pins along the whole north edge.
