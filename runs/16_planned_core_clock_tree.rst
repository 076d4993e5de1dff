Planned core clock tree
=======================

Release 1.0 signed off with every ``clk_core`` sink 0.6 to 1.4 ns after the
insertion window of 3.0 to 4.2 ns. These runs replace the builder's tree for
``clk_core`` with a planned one. Every build starts from the placement of the
Release 1.0 build, which the flow reproduces to the bit, and the builder still
makes the ``clk_fe`` and ``clk_ro`` trees. Figures at the tree stage are the
placement estimate at ss; routed figures are on sign-off's parasitics, as the
ECO stage extracts them, before its repair rounds unless noted. The plan, its
lower bound and the stage delays that it rests on are in the Clock schedule.

Cause
-----

The trace of the latest register of the Release 1.0 tree at the tree stage
shows where the time went:

.. code-block:: text

   u_core_clock_mux.u_mux       mux2_4      1021 2451   in 0.035 ns
   clkbuf_0__000787_            clkbuf_16    931 2453   in 0.402 ns  net 89 x 1150 um
   clkbuf_2_0_0__000787_        clkbuf_16    847 1303   in 0.909 ns  net 371 x 808 um
   clkbuf_3_0_0__000787_        clkbuf_16   1224  495   in 1.463 ns
   clkbuf_4_2_0__000787_        clkbuf_16   1615  615   in 1.925 ns
   clkbuf_5_5_0__000787_        clkbuf_8    1785  626   in 2.254 ns  net 25 x 22 um
   clkbuf_6_7_0__000787_        clkbuf_16   1763  604   in 2.493 ns
   clkbuf_7_6_0__000787_        clkbuf_16   1805  381   in 2.763 ns
   clkbuf_8_4__f__000787_       clkbuf_16   1807  220   in 3.026 ns  net 14 x 27 um
   clkbuf_leaf_54__000787_      clkbuf_16   1799  229   in 3.254 ns
   ...u_entry[3].u_gate.u_gate  sdlclkp_2   1796  269   in 3.559 ns
   clkbuf_0__000813_            clkbuf_16   1799  256   in 3.914 ns  net 407 x 183 um
   clkbuf_leaf_0__000813_       clkbuf_8    1640  141   in 4.284 ns
   register                                                4.663 ns

The binary top tree spends four levels on nets of 14 to 47 um, and the gate's
own tree, over 407 by 183 um of registers, adds two levels after the gate.
73% of the 14,603 ``clk_core`` sinks lie in the east region (10,698), 10% in
the west strip, 8% in the north row and the rest in the channels. 88% of the
registers are gated, and 217 gates drive them.

Attempt 1: scripted trunk, the builder below the taps
-----------------------------------------------------

The builder's ``clk_core`` tree was taken out, the sinks at the mux output
(free registers, clock gates, memory pins) grouped into taps of at most 1,000
sinks within 700 um, a trunk of ``clkbuf_16`` built top down from the mux to
the taps with repeaters every 900 um on paths found around the memories, and
the builder run below the taps and below every gate (``-clk_nets``).

.. code-block:: text

   clk_core: 1931 sinks in 73 tap groups
   clk_core trunk: 135 cells
   clk_core taps: 2.159 to 3.731 ns
   clk_core registers 2.341 to 6.671 ns, mean 5.152, skew 4.330

The trunk reached its latest tap at 3.73 ns through nodes placed at the
centres of ever smaller groups, which ran back toward the root (a node at
1420, 536 feeding one at 1666, 1053). Below the taps the builder balanced the
gated branches against nothing, and the gates' own trees, which still spanned
up to 2.3 mm, took four levels after the gate (2.2 ns). The attempt was not
taken further: the gates' spread, not the trunk alone, set the depth.

Attempt 2: gate copies for compact groups, own levels
-----------------------------------------------------

Each core clock gate was copied for groups of at most 16 of its registers
within 120 um, each copy at its group's centre with the gate's own clock,
enable and scan enable nets. 217 gates took 2,263 copies. The 1,690 free
registers got ``clkbuf_4`` leaf buffers for groups of the same size. The
copies and leaf buffers, with the memory pins, are the sinks of the planned
levels. Each step of the table was run at the tree stage.

.. list-table:: ``clk_core`` at the tree stage, ss
   :header-rows: 1
   :widths: 40 16 8 8 14 8 8

   * - tree
     - registers
     - mean
     - skew
     - bank ``clk1``
     - hold cells
     - setup
   * - copies, taps of 12 within 200 um, the builder below the taps, a
       four-way trunk from the mux
     - 3.54 to 5.82 ns
     - 4.37
     - 2.28
     - 4.32 to 4.97 ns
     - 0.47%
     - +0.25 ns
   * - copies, levels from the sinks up, ``clkbuf_16``, no builder
     - 3.08 to 5.01 ns
     - 3.87
     - 1.93
     - 3.82 to 4.41 ns
     - 0.41%
     - +0.17 ns
   * - the same with ``inv_16`` above the taps, each level between its
       group's centre and the side facing the root
     - 2.24 to 3.64 ns
     - 3.06
     - 1.40
     - 3.08 to 3.63 ns
     - 0.16%
     - +0.24 ns
   * - and each tap trimmed to the latest tap's mean, taps of 16 within
       400 um, a buffer at the start of every link over 250 um
     - 3.20 to 3.98 ns
     - 3.65
     - 0.77
     - 3.63 to 4.19 ns
     - 0.13%
     - +0.27 ns
   * - one inverter level over the taps, for up to 16 taps within 1 mm,
       each at the side of its group facing the root
     - 3.14 to 3.63 ns
     - 3.44
     - 0.49
     - 3.44 to 3.98 ns
     - 0.07%
     - +0.25 ns
   * - and four root buffers at the mux in place of one with 43 links
     - 3.04 to 3.43 ns
     - 3.27
     - 0.39
     - 3.19 to 3.82 ns
     - 0.06%
     - +0.32 ns

An inverter stage over 800 um of trunk costs 0.38 ns at ss where a
``clkbuf_16`` stage costs 0.50 ns, so the levels above the taps invert, in
pairs along every link. The one root buffer drove 43 link buffers, 0.32 pF of
inputs, in 0.65 ns; four roots of at most 11 links each drive theirs in
0.40 ns.

The copies were proved. The equivalence job, with ``cloned_gates: allow``,
took the tree-stage netlist of the last row, with each enable split off its
logic by one buffer and spread by a buffer tree that repair leaves alone:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
   register by register, ...; cloned_gates: allow (copies of a clock gate are taken to power
   up alike); boxes, compared at their pins alone: 12
   checker time: 105 s wall
   outputs compared: 134, memory pins compared: 700, registers: 17617 in the RTL, 19700 in the netlist

The netlist of the ECO stage of the same tree, after routing and every repair
round, was proved the same way in 130 s. Without the enable trees the enables
of the copies reached up to 1.66 ns of slew at ss (1,219 slew and capacitance
misses after the ECO stage).

Routed, the same tree came out later and wider than its estimate:

.. list-table:: ``clk_core`` registers on sign-off's parasitics after the ECO stage
   :header-rows: 1
   :widths: 44 20 10 10 16

   * - tree
     - registers
     - mean
     - skew
     - setup, hold after the ECO stage
   * - last row above
     - 3.16 to 3.79 ns
     - 3.52
     - 0.63
     - +0.04 ns, +0.03 ns
   * - with the enable buffer trees
     - 3.20 to 3.81 ns
     - 3.57
     - 0.62
     - +0.05 ns, +0.03 ns

The taps, trimmed equal at the tree stage, came later by 0.044 ns and by
0.088 ns for each mm from the mux (a fit over 286 taps, 0.054 ns of spread
about the line): the placement estimate gave an 808 um trunk net 0.107 pF of
wire where sign-off extracts 0.156 pF from its route. Two answers to that were
tried and dropped:

- trims timed at a wire resistance and capacitance fitted to sign-off's
  extraction of one routed trunk path (0.40 ohm and 0.21 fF per um, which gave
  that path's arrivals within 0.02 ns): routed skew 0.69 and 0.57 ns in two
  builds, mean 3.69 and 3.66 ns;
- trims counted with the fitted growth: 3.28 to 3.88 ns, mean 3.65 ns.

The trims themselves made the latest registers: a tap at 1793, 223 took
0.6 ns of trim cells at the tree stage and routed as the latest (3.84 ns).
The taps are therefore balanced again in the ECO stage on sign-off's
parasitics. A tap whose latest register lies after the latest that any tap
reaches without its trim cells loses trim cells, nearest first; the nets are
routed and extracted again; then a tap whose earliest register lies more than
0.5 ns before the latest takes up to three delay cells.

.. code-block:: text

   clk_core registers 3.159 to 3.829 ns, mean 3.525, skew 0.670
   eco: 143 trim cells taken out of taps later than 3.548 ns
   eco: 14 clk_core taps trimmed to within 0.5 ns of the latest register
   clk_core registers 3.106 to 3.586 ns, mean 3.429, skew 0.480
   ...
   worst slack max 0.09
   worst slack min 0.03
   clk_core registers 3.102 to 3.592 ns, mean 3.430, skew 0.490

A whole sign-off run of the flow's build of this tree, with copies of up to
16 registers within 120 um and ``clkbuf_4`` leaf buffers, failed two checks:

.. code-block:: text

   FAIL  electrical   13 of 16 items passed
         fail slew/func/ss_100C_1v60: 3 pins over; worst load_slew57568/A 0.824 ns (at most 0.5),
              u_lanes[2].u_lane_pair.u_lane_first.u_product_gate.u_gate_copy23/SCE 0.5618 ns
   FAIL  clocks       17 of 18 items passed
         fail slew/func/tt_025C_1v80: 208.97 ps (at most 150), u_lookup.slot_revoked[0]$_DFFE_PN0P_/CLK;
              1646 of 17151 pins over

At tt, 1,078 of the pins over 150 ps lay behind 70 gate copies of 12 to 16
registers, with more than 0.045 pF on their nets (no copy under 0.045 pF was
over), and 568 behind ``clkbuf_4`` leaf buffers. The copies now take at most
10 registers within 100 um and the free registers ``clkbuf_8`` for at most
12: 2,793 copies and 364 leaf buffers. The copies had taken the scan enable
net of their gate, which carried them across the die; the ECO stage counted
slew under the functional mode's case analysis, which holds the scan enable
constant, and did not see those nets, though sign-off judges them. Each copy
now takes the nearest leaf of the scan enable tree, and the ECO stage counts
and repairs slew with the case analysis of the test ports lifted. Sign-off's
clocks, electrical and slack groups then passed on the rebuilt layout, and its
ECO-stage netlist was proved equal to the RTL in 165 s. The flow takes this
tree; its sign-off is in run record Release 1.1 sign-off.

Attempt 3: the clock pin on the east edge
-----------------------------------------

With 73% of the sinks in the east region, the ``clk_core`` pin and its mux
were moved to the east edge at 1,250 to 1,330 um, the point whose farthest
sinks (the west strip's corners and the north-west of the north row) lie
nearest, 3.2 mm against 3.47 mm from the middle of the north edge. With the
same tree and trims, the taps' latest mean came 0.06 ns later (3.925 against
3.863 ns at the first trim) and the registers 0.14 ns later at the tree stage
(3.16 to 3.73 ns, mean 3.51, against 3.05 to 3.64 ns, mean 3.37): the far
sinks of the west lie behind the bank rows, reached only along the channels.
The pin stays at the middle of the north edge and the plan is unchanged. The
other half of this attempt, holding the gated register groups together at
placement, was not tried, since the copies already give every gate compact
groups.

Other changes tried
-------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change
     - result
   * - trunk nets held to met3 and met4 by the router's layer range
     - routed mean 0.04 ns later, skew 0.02 ns less; not kept
   * - ``buf_16`` in place of ``clkbuf_16`` for the root, tap and link
       buffers
     - 0.10 ns later at the tree stage (its input is 0.013 pF against
       0.0075 pF); not kept
