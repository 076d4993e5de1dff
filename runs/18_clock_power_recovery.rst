Clock power recovery
====================

Release 1.1 met the insertion window with a planned ``clk_core`` tree, and its
power rose from 235.0 to 272.8 mW. The Power section of the Clock schedule
splits both layouts by part of the tree: the clock network went from 28.5 to
61.8 mW and the enable trees of the gate copies took 4.3 mW more, while the
registers, the other logic and the memories stayed within 0.2 mW. The 3,079
gate cells and their clock pins, the taps that reach them and the root's 43
links of repeaters switch every cycle, where in Release 1.0 three quarters of
the wire lay behind the 217 gates and switched at the gates' 30% duty.

Every build below starts from the same placement, which the flow reproduces to
the bit. Tree-stage figures are at ss on the placement estimate, after the
tree stage's repair. Power at the tree stage is computed by
``scripts/power_split.tcl`` on that stage's DEF with the placement estimate
and the activity of the Release 1.1 sign-off run (names that the new cells do
not have take the propagated activity); on the Release 1.1 build it read
64.0 mW for the clock network against sign-off's 61.8 mW on the routed
layout, and 3.7 against 4.3 mW for the enable trees. Routed figures are on
sign-off's parasitics as the ECO stage extracts them.

.. list-table:: ``clk_core`` at the tree stage
   :header-rows: 1
   :widths: 30 10 9 9 9 20 8 8

   * - tree
     - gate cells
     - taps
     - link cells
     - trims
     - registers (mean, skew)
     - clock, mW
     - enables, mW
   * - Release 1.1
     - 3,079
     - 294
     - 293
     - 607
     - 3.01 to 3.42 (3.25, 0.41)
     - 64.0
     - 3.7
   * - 1: copies grouped by load
     - 2,457
     - 296
     - 289
     - 604
     - 3.03 to 3.43 (3.26, 0.40)
     - 58.1
     - 3.4
   * - 3a: trunk nodes in three levels
     - 2,457
     - 296
     - 216
     - 573
     - 3.68 to 4.06 (3.89, 0.39)
     - 53.4
     - 3.4
   * - 1b: copies over gated leaves everywhere
     - 924
     - 132
     - 173
     - 279
     - 3.39 to 3.95 (3.71, 0.56)
     - 43.0
     - 1.0
   * - 1b with lighter loads
     - 1,090
     - 225
     - 250
     - 414
     - 3.27 to 3.86 (3.63, 0.59)
     - 51.9
     - 1.2
   * - 1b, cells sized to load
     - 905
     - 160
     - 194
     - 326
     - 3.18 to 3.84 (3.58, 0.66)
     - 41.7
     - 0.9
   * - 1b, sized, taps of one depth
     - 909
     - 216
     - 231
     - 415
     - 3.24 to 3.74 (3.57, 0.51)
     - 45.4
     - 1.0
   * - 1 and 2, sized, no leaves
     - 2,457
     - 298
     - 295
     - 576
     - 3.07 to 3.48 (3.31, 0.41)
     - 55.6
     - 2.4
   * - 1, 2 and 3: leaves within 2.4 mm
     - 1,633
     - 261
     - 270
     - 510
     - 3.22 to 3.70 (3.51, 0.47)
     - 51.0
     - 1.8

Attempt 1: fewer, larger gate cells
-----------------------------------

The copies of Release 1.1 took at most 10 registers within 100 um, and came
to 4.3 registers on average: 474 drove a single register and 529 two, at a
median load of 0.018 pF, less than half of what a ``sdlclkp_4`` drives at
150 ps at tt. On the routed nets of Release 1.1 a register clock pin is
0.0019 pF and the wire 0.153 fF per um of the pins' spanning tree (the 90th
percentile of the ratio is 1.14), and the largest copy load, 0.040 pF, came
to 130 ps. Groups made by load, joined closest first as in a spanning tree
while the estimate stays within 0.033 pF, took the copies from 2,793 to
2,171 and the clock network from 64.0 to 58.1 mW.

A copy is then made larger by leaf buffers behind it: the copy drives
``clkbuf_8`` leaves, each within 0.045 pF of registers, and the leaves switch
only while the gate is enabled. With leaves everywhere 217 gates took 638
copies and the clock network fell to 43.0 mW, but the leaf stage put the
registers 0.45 ns later. Routed (taps trimmed again in the ECO stage), a
build of this tree with cells sized to load put the core registers at 3.57
to 4.20 ns, mean 3.86 ns and 0.63 ns of skew, and the bank ``clk1`` pins past
the window. The farthest registers, 3.47 mm from the clock pin, cannot spare
the leaf stage, so leaves are used only within 2.4 mm of the pin and the
farther registers hang on copies straight.

Copies, leaves and taps are sized to their load: ``sdlclkp_2`` for copies up
to 0.02 pF, ``clkbuf_4`` for leaves up to 0.02 pF and ``clkbuf_8`` for taps
up to 0.05 pF, where each stays within the delay of the larger cell at its
full load. ``sdlclkp_1`` and ``clkbuf_1`` and ``2`` as well, tried in one
build, gave slow edges that slowed the next stage, and the skew grew from
0.66 to 0.69 ns.

Attempt 2: the enable path
--------------------------

The worst path of Release 1.1 ends at the enable of a copy of a lookup
slot's issue gate, through eight buffers of its enable tree (2.60 ns): the
split buffer, a three-level tree with leaves of four, repeaters every
400 um and two buffers that design repair added for slew. The split buffer
and the tree's top buffer stood at the same point, the centre of the copies.
The split buffer now drives the tree's second level itself, the tree takes
leaves of eight and ``buf_16`` throughout, and its branches take repeaters
every 800 um. Each copy's enable is still one signal through buffers alone.
With the fewer copies of attempt 1 the enable trees went from 2,441 cells to
608 (1.8 mW at the tree stage, against 3.7).

Attempt 3: trunk, taps and trims
--------------------------------

The root drove 43 links of a ``clkbuf_16`` and up to five ``inv_16`` each,
side by side down the same channels: 293 cells and 15.5 mW. Three levels of
trunk nodes above the taps (16 taps within 1 mm, 4 of those within 1.5 mm,
then 4) took the link cells to 216 and 10.7 mW, but each level added a link
buffer and an inverter: the registers came 0.64 ns later, to a mean of
3.89 ns, which leaves no room for the bank ``clk1`` offset. The single level
of trunk nodes stays.

Trims now go on a trunk node first, once for all its taps, where all of them
lack delay; the taps take the rest. Taps group sinks by load (0.1 pF) and
only sinks of one depth together: copies over leaves, straight copies and
leaves of free registers, and the memory clock pins, whose taps are not
trimmed and whose own delay cells bring each pin to the mean and its offset.
With a memory pin on a tap of registers, one bank ``clk1`` pin routed at
4.220 ns, past the window, with its smallest delay cell.

Routed
------

.. list-table:: ``clk_core`` after the ECO stage, on sign-off's parasitics
   :header-rows: 1

   * - tree
     - registers (mean, skew)
     - setup, hold
     - note
   * - leaves everywhere, sized
     - 3.57 to 4.20 ns (3.86, 0.63)
     - +0.06, +0.08 ns
     - bank ``clk1`` past the window
   * - leaves within 2.4 mm, memory pins on register taps
     - 3.23 to 3.80 ns (3.61, 0.58)
     - +0.21, +0.08 ns
     - one bank ``clk1`` pin at 4.220 ns
   * - no leaves
     - 3.26 to 3.63 ns (3.45, 0.37)
     - -0.12 ns, then worse in each repair round
     - the failing paths were not read
   * - leaves within 2.4 mm, memory pins on taps of their own
     - 3.28 to 3.79 ns (3.62, 0.51)
     - +0.08, +0.04 ns in the first round; -1.16 ns after the second
     - bank ``clk1`` worst 0.119 ns early of plan

The last tree (commit ``cad4cff``) was the candidate for the release. In its
first ECO round on sign-off's parasitics it met setup (+0.08 ns) and hold
(+0.04 ns) with one slew miss, the input of an enable-tree leaf
(``gate_enable_478_buffer_0_4/A``, 0.52 ns against 0.5). Design repair of
that miss added five buffers on the enable branch; the incremental route took
one of their new nets the long way (0.38 pF between two buffers 150 um apart),
and the worst path, through that branch to a gate copy's enable, fell to
-1.16 ns. Upsizing the drivers first (commit ``41699aa``) upsized one driver
and left the miss, and design repair did the same. A clean checkout of
``cad4cff`` reproduced the same figures in the ECO stage. The flow therefore
builds the Release 1.1 tree again (commit ``e202868``), and the new tree waited
for an ECO round that mends such a miss without new long nets, or an enable
tree whose branches stay within the slew limit; the next part gives both.

The enable branches at their cause
----------------------------------

The slew miss of ``cad4cff`` was read on its routed layout: the branch from
``gate_enable_478_repeater_6`` to ``gate_enable_478_buffer_0_4``, 454 um
straight north across the row of query-queue memories, was routed 1.4 mm
round the second queue memory, through the next gap to the west, and its
``buf_16`` drove it at 0.57 ns of slew at ss before any repair. ``buf_16`` is
the largest buffer, so upsizing had nothing to give, and design repair put
its buffers along that detour. Three builds from the same placement followed,
all with the tree of ``cad4cff`` and the ECO rounds of ``41699aa``; figures
after the ECO stage are on sign-off's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 34 20 22 24

   * - enable trees
     - registers (mean, skew)
     - setup, hold; misses
     - outcome
   * - a: a branch that must go round a memory follows the shortest way
       round, with repeaters every 400 um along it
     - 3.30 to 3.84 ns (3.65, 0.54)
     - +0.02 ns, +0.03 ns; two slew misses, up to 0.94 ns
     - not taken
   * - b: repeaters from 600 um, and the ECO rounds' design repair with the
       enable trees held
     - 3.28 to 3.80 ns (3.59, 0.52)
     - +0.12 ns, +0.03 ns; none
     - taken for Release 1.2
   * - c: the Release 1.1 enable trees (leaves of four, ``buf_8``
       repeaters every 400 um) below the new clock tree
     - 3.27 to 3.86 ns (3.60, 0.59)
     - +0.15 ns, +0.08 ns; none
     - not taken: skew 0.015 ns under its limit

In build a, the first layout put repeaters inside the 48 um gaps between
the queue memories, and the global route overflowed there (two edges near
1600.8, 2359.8 um), so repeaters were kept out of the gaps. Routed, the gap
between the second and third queue memories was full: a lane net from a
buffer at its south mouth to a load 155 um north was routed 1.7 mm, its slew
came to 0.57 ns, and the last round's design repair put a buffer on it whose
input reached 0.94 ns. The enable branches that this build led through the
gaps took tracks that the lane nets had used. Build b leaves the router its
way and shortens every enable branch instead, so that no branch reaches the
slew limit even on a detour; the ECO rounds upsize slew drivers first and
repair the rest with the enable trees held, so that no buffer goes on an
enable branch. Its first round on sign-off's parasitics met setup at
+0.054 ns with no slew or capacitance miss, and the second, after one setup
repair, +0.116 ns. Build c met setup too, with 0.27 mW more in the enable
trees by the tree-stage estimate and a skew of 0.585 ns.

.. list-table:: Tree-stage estimate of the three, mW
   :header-rows: 1

   * - build
     - clock network
     - enable trees
     - enable cells
   * - a
     - 52.67
     - 1.82
     - 624
   * - b
     - 52.59
     - 1.78
     - 627
   * - c
     - 52.62
     - 2.03
     - 898

Sign-off's power check alone (``--only power``) on build b read 258.86 mW,
against 272.84 mW for Release 1.1. Its split by part of the tree is in the
Clock schedule (Power); the flow builds this tree from commit ``55211d3``,
and the ECO stage of ``make`` on that commit ended at the same figures as
build b, round for round.

What limits the power
---------------------

The 250 mW aim needs the clock network and enable trees at 43.5 mW; build b
has them at 52.4 mW on sign-off's figures. The largest part left is the root
and its links, 14.8 mW in 286 cells, and on the tree stage's placement the
links run as a star: the root's links to the 35 trunk nodes add up to
58.2 mm of Manhattan length, and the nodes' links to their 273 taps to
87.5 mm, where a spanning tree over the root and the nodes is 9.9 mm long.
Links that share their way (Attempt 3 above) need
a level of branching cells, and the one tried, three levels of trunk nodes,
made the registers 0.64 ns later. The leaves that gate the wire behind a
copy cost 0.35 ns, which the registers farther than 2.4 mm from the clock
pin cannot spare while the bank ``clk1`` pins must stay 0.5 ns after the
mean and inside 4.2 ns: with leaves everywhere the clock network came to
43.0 mW at the tree stage, about 10 mW under build b, and put those pins past
the window. A release under 250 mW needs both: links that share their way
without a stage more, and the time for leaves at the far registers.

Not checked
-----------

Builds a and c had no sign-off run and no power check of their own; their
power is the tree-stage estimate. No whole sign-off run was made on the
earlier trees of this record, and no power figure of
them comes from sign-off's power check: the tree-stage figures are
``scripts/power_split.tcl`` on the placement estimate. The equivalence job
was not run on them. The tree of ``cad4cff`` was not checked for hold at ff
after the ECO stage, nor for clock-pin slew at tt. Build b is checked in
full by run record Release 1.2 sign-off.
