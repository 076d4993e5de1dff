Release 2.1 closure
===================

The RTL with the mends of run record Release 2.1 mends went through the whole
flow with the outline, pins, spare cells and clock plan of Release 2.0, at 8
threads. Each layout was judged on the ECO stage's rounds on sign-off's
parasitics and its clock report.

First layout, commit 46ef45e
----------------------------

Setup at ss was +0.17 ns and hold +0.02 ns, but one bank ``clk1`` pin lay past
the insertion window:

.. code-block:: text

   eco: u_bank[2].u_bank.u_sram_first.u_macro/clk1 from -0.138 to -0.137 ns off plan with sky130_fd_sc_hd__clkbuf_1 and sky130_fd_sc_hd__clkbuf_4
   clk_core u_bank[2].u_bank.u_sram_first.u_macro/clk1              4.261 ns, +0.532 from the mean, planned +0.50

The trim chose the pair on estimated wires, and routed, the pin came 0.17 ns
later. The mean of the core registers was 3.73 ns, so the plan itself put the
bank ``clk1`` pins at 4.23 ns, past the window's 4.2 ns. Fix: each repair
round on sign-off's parasitics now sizes the trim cells of any scheduled pin
that lies past the window less 0.02 ns or off plan by more than the tolerance
again, taking a size inside the window first.

Second layout, commit bce86d1
-----------------------------

The round found the pin but could not bring it inside: it did not see the
second cell of the first trim, whose name the buffer insertion had extended,
and with the driver alone the smallest size left it at +0.005 ns off plan,
4.235 ns. Fix: the second cell is found as the driver of the delay cell's
input, and where even the smallest pair stays past the window it is taken
out.

Third layout, commit 93811fe with the second-cell change of a713a64
-------------------------------------------------------------------

The RTL now counts a link's quiet cycles only while it is enabled (Design
review, M1). The new netlist placed differently: the mean of the core
registers fell to 3.62 ns, and setup missed at ss:

.. code-block:: text

   eco: round 3 on sign-off's parasitics: setup -0.309 ns, hold 0.081 ns, 0 clock nets over 0.49 ns of slew, 0 slew and capacitance misses, 1 scheduled pins off plan or late
   eco: u_bank[1].u_bank.u_sram_first.u_macro/clk1 from +0.109 to +0.109 ns off plan with  sky130_fd_sc_hd__clkbuf_2 on sign-off's parasitics

Without the second cell, the ``clk1`` pin of ``u_bank[1]`` still came 0.109 ns
after plan, 4.230 ns, with the smallest delay cell, since its leaf arrives
late. The worst setup paths were the enables of the lookup slots' issue gates
(-0.28 ns at the route stage) and a product of lane pair 2 (-0.34 ns):

.. code-block:: text

   Startpoint: u_link_ingest.u_ingest.u_window.retire_crossing[9]$_DFFE_PN0P_
   Endpoint: u_lookup.u_slot[0].u_issue_gate.u_gate/GATE
      ...  10.034 v gate_enable54376/X (sky130_fd_sc_hd__buf_8)
      ...  11.932 v gate_enable_30_buffer_0_1/X (sky130_fd_sc_hd__buf_12)
   -0.278   slack (VIOLATED)

The issue enable ran from the retirement compare of the head slot through
``available``, ``searched`` and ``leave_safe``, 5.3 ns of logic, and then
through 1.9 ns of the enable tree of the gate copies to a clock gate whose
clock arrives at 2.67 ns.

Fourth layout, the ECO stage of a713a64 and 4cf33b4 on the third
----------------------------------------------------------------

Where the smallest delay cell alone stays past the window, the delay cell is
taken out: the ``u_bank[1]`` pin then lay 0.046 ns before plan. The repair of
the routed layout was also allowed more area for slack, since it had reported
that 1% of the period was worth 2.7% of area with a third of the cell area
free. It still stopped at -0.24 ns on the issue gate, now reporting 15.6% of
area for 1% of the period: the path could not be bought with cells.

.. code-block:: text

   eco: round 2 on sign-off's parasitics: setup -0.316 ns, hold 0.081 ns, ..., 0 scheduled pins off plan or late

The run was stopped.

Fifth layout, commit 4cf33b4
----------------------------

``leave_safe`` now asks for room in both a search context and the lookup's
result queue, so the issue no longer depends on whether the head query is
searched, and the index and retirement compares are off the enable path
(run record Release 2.1 mends has the bench figures, unchanged).

At the route stage setup was +0.43 ns at ss. The ECO stage's first round on
sign-off's parasitics read +0.515 ns of setup and +0.057 ns of hold, but an
antenna diode at the far end of a ``clk_fe`` branch net saw 0.509 ns of slew:

.. code-block:: text

   eco: clock pin ANTENNA_884/DIODE at 0.509 ns of slew
   eco: clock net clknet_2_0__f__000999_ takes a repeater for its 6 loads at 97.3 779.7 um
   clk_fe   registers 3.433 to 4.366 ns, mean 4.113, skew 0.934

The repeater in series delayed the six far leaf buffers by 0.47 ns, past the
window and the skew limit.

Sixth layout, commit 841dd7e (ECO stage only)
---------------------------------------------

A slow branch net now gives its far loads to a copy of its driver, fed from
the same net, so they keep their number of stages:

.. code-block:: text

   eco: clock net clknet_2_0__f__000999_ gives 6 loads to a copy of its driver clkbuf_2_0__f__000999_
   eco: round 2 on sign-off's parasitics: setup 0.515 ns, hold 0.051 ns, 0 clock nets over 0.49 ns of slew, 0 slew and capacitance misses, 1 scheduled pins off plan or late
   clk_core registers 3.275 to 3.817 ns, mean 3.529, skew 0.542
   clk_fe   registers 3.311 to 3.781 ns, mean 3.617, skew 0.470
   clk_core u_query_queue.u_queue[2].u_sram.u_macro/clk1            3.669 ns, +0.140 from the mean, planned +0.00

The one scheduled pin left is the ``clk1`` pin of a queue memory, 0.140 ns
after plan, inside the 0.15 ns tolerance but outside the rounds' own 0.12 ns;
its smallest delay cell is already in place. This layout went on to sign-off
(run record Release 2.1 sign-off).

.. list-table::
   :header-rows: 1

   * - layout
     - setup at ss
     - hold at ff
     - worst clock figure
   * - first
     - +0.170 ns
     - +0.024 ns
     - bank ``clk1`` at 4.261 ns
   * - second
     - +0.170 ns
     - +0.024 ns
     - bank ``clk1`` at 4.235 ns
   * - third
     - -0.309 ns
     - +0.081 ns
     - bank ``clk1`` at 4.230 ns
   * - fourth
     - -0.316 ns
     - +0.081 ns
     - (stopped)
   * - fifth
     - +0.515 ns
     - +0.061 ns
     - ``clk_fe`` at 4.366 ns, skew 0.934 ns
   * - sixth
     - +0.515 ns
     - +0.051 ns
     - queue ``clk1`` 0.140 ns off plan

The figures are the ECO stage's own, on sign-off's parasitics.
