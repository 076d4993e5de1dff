First placement
===============

Run of commit ``d5b85b4``, constraints of the functional mode, slow corner,
ideal clocks, 5% derates and 0.3 ns setup uncertainty.

Placement ended with about 97,000 cells. Repair added buffers worth about
21% of the cell area, so cells and taps fill 52.4% of the rows, below the
specification's 55%. The outline is set by the macros (see the first
synthesis record), so the shortfall is not a sizing error.

.. list-table::
   :header-rows: 1

   * - path
     - slack at the global-route estimate
   * - arbiter grant to the bank address pins
     - +0.36 ns
   * - crossbar to the lanes
     - +0.32 ns
   * - bank read data to the capture registers
     - +1.04 ns
   * - arbiter grant-and-state loop
     - +0.38 ns
   * - resolver compare-and-keep loop
     - +0.54 ns

Worst slack was +0.61 ns at placement and between -0.31 and -1.08 ns at the
global-route estimate, on paths inside the chi-square lanes (squares and
weight products mapped as slow chains), then the lookup and the query
queue. The grant path is about 8.85 ns: 5 ns of logic and 3 ns of wire,
because the arbiter was placed near the top of the bank block instead of at
mid-height. The 0.5 ns offset of the bank clocks is not applied before the
clock tree. A placement region that held the arbiter at mid-height made the
congestion worse (a local peak of 555%) and was dropped.

Global routing used 31% of the resources with no overflow. The local peak of
129 to 138% lies where the vertical channel meets the read and write
channels. The scan enable got a 54-level buffer chain from repair under the
blanket 0.5 ns transition limit and needs a real tree.
