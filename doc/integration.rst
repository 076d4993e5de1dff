Integration notes
=================

Alrakis-THA is delivered as a hardened block with its GDS, LEF abstract,
Liberty timing views at the three corners, the routed netlist, parasitics and
the constraints of both modes. These notes give what the chip needs to place,
clock, power and test it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - edge
     - insertion delay inside the block
   * - ``clk_core``
     - 9.615 ns
     - chip clock generator
     - north
     - 3.0 to 4.2 ns at every sink, core registers 3.3 to 3.6 ns
   * - ``clk_fe``
     - 12.5 ns
     - front-end links
     - west
     - 3.0 to 4.2 ns
   * - ``clk_ro``
     - 12.5 ns
     - readout serializer
     - east
     - 3.0 to 4.2 ns
   * - ``clk_scan``
     - 40 ns
     - tester
     - south
     - shift mode only

The three functional clocks are asynchronous to each other, and the block
synchronises every crossing. The insertion-delay window matches the chip's top
tree, so the chip balances the block's clock pins with its neighbours by
arrival at the pin, with no further offset.

Resets
------

Each reset is active low, asynchronous at the pin, and synchronised inside the
block on both edges. The clock of a domain must run while its reset is low,
and every reset must be held low for at least 8 cycles of every clock. At
power-up all three are low together. ``test_mode`` may change only while all
three resets are low.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Every input
is expected to be driven by a ``sky130_fd_sc_hd__buf_2`` and every output loads
20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``fe_*``
     - ``clk_fe``
     - 5.0 ns
     - 5.0 ns
   * - ``q_*``
     - ``clk_core``
     - 4.3 ns
     - 4.3 ns
   * - ``ro_*``
     - ``clk_ro``
     - 5.6 ns
     - 5.6 ns
   * - ``scan_*``
     - ``clk_scan``
     - 10 ns
     - 10 ns

Power
-----

The block has one supply pair, VPWR and VGND, on pins at both ends of its met4
and met5 straps along the block edge. The macros take their vccd1 and vssd1
from the same nets. Signals use met1 to met4, so the chip can route over the
block on met5 only between the block's own straps. The static IR drop inside
the block is held to 3% of 1.80 V on each rail. That is the block's share, and
the chip's grid must add its own drop on top without exceeding the chip
budget.

Test
----

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``, shifted on
``clk_scan`` with ``test_mode`` and ``scan_en`` at 1. Chain 0 holds the
``clk_fe`` registers, chain 1 the ``clk_ro`` registers and chains 2 to 7 the
``clk_core`` registers. The SRAM macros are deselected under ``test_mode`` and
are not tested by scan.
