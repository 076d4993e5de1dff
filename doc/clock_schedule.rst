Clock schedule
==============

Every sink of the three functional trees is to be placed 3.0 to 4.2 ns after
its clock pin at the slow corner, and the registers of each domain balanced
within 0.6 ns. One group of sinks is scheduled apart from the mean of the
core registers. The schedule is applied by the clock-tree stage from
``flow/alrakis_tha/clock_schedule.csv``, trimmed on the routed parasitics by
the ECO stage, and the project's clock check holds the routed design to it
within 0.15 ns on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - offset
     - sinks
     - path that needs it
   * - +0.5 ns
     - ``clk1`` of the eight 512x32 bank macros
       (``u_bank[0..3].u_bank.u_sram_first.u_macro`` and
       ``u_sram_second.u_macro``)
     - the arbiter grant to ``addr1`` and ``csb1`` of both macros of a bank,
       a one-cycle path through the round-robin grant, an AND-OR address mux
       and up to 1.8 mm of wire

The offset gives the grant path 0.5 ns more than a period. The same 0.5 ns is
taken from the read half cycle, whose data leave the macro about 0.58 ns after
the falling edge of ``clk1`` (typical-only view with its 10% derate) and must
reach the capture register beside the macro by the next core edge. With the
offset the capture path keeps about 3 ns of slack, an estimate that rests on
the typical-only SRAM model.

The port-0 clock pins (``clk0``) of the bank macros, and both clock pins of
the index and queue macros, are unscheduled and stay at the mean of the core
registers. No path through the two one-cycle loops, the arbiter
grant-and-state update and the resolver compare-and-keep, has a scheduled
sink, since skew buys nothing on a loop.

Core clock tree
---------------

The ``clk_core`` tree is built by the flow's own script, since the tree
builder's binary top levels over the die left the registers 0.6 to 1.4 ns
after the window (run record Planned core clock tree). The builder still makes
the ``clk_fe`` and ``clk_ro`` trees. From the sinks up, the tree of Release
1.2 (run record Clock power recovery) has these levels:

.. list-table::
   :header-rows: 1
   :widths: 14 30 34 22

   * - level
     - cell
     - group
     - place
   * - leaf
     - ``clkbuf_8``, or ``clkbuf_4`` up to 0.02 pF, for registers without a
       gate, and within 2.4 mm of the clock pin behind each gate copy
     - registers up to 0.045 pF of pins and wire
     - the group's centre
   * - gate copy
     - a copy of the registers' clock gate, ``sdlclkp_4``, or ``sdlclkp_2``
       up to 0.02 pF
     - within 2.4 mm of the clock pin, leaves up to 0.05 pF; farther,
       registers up to 0.033 pF
     - the group's centre
   * - tap
     - ``clkbuf_16``, or ``clkbuf_8`` up to 0.05 pF
     - gate copies, leaves or memory clock pins of one kind, up to 0.1 pF
     - the group's centre
   * - trunk node
     - ``inv_16``
     - at most 16 taps within 1 mm
     - the point of the group's extent nearest the root
   * - root
     - four ``clkbuf_16`` beside the root mux
     - at most 11 links each
     - the mux, at the clock pin

A group's load is its pins' capacitance and 0.175 fF per um of the
spanning tree of its pins, the 90th percentile of the routed Release 1.1
nets, and each limit keeps the sizes where a cell's clock pins stay under
150 ps at tt. Within 2.4 mm of the clock pin a copy and its leaves act as one
larger gate: the leaves and their wire switch only while the gate is
enabled. The leaf stage costs about 0.35 ns, which the registers farther
away, up to 3.47 mm, cannot spare, so there the copies drive the registers
straight. A tap takes sinks of one depth only (copies over leaves, straight
copies, leaves of free registers, memory clock pins), so that one trim
balances them; trims go on a trunk node first, once for all of its taps
that lack delay, and the taps take the rest.

A link longer than 250 um starts with a ``clkbuf_16`` beside its driver, whose
small input keeps the driver's net light, and goes on through ``inv_16``
repeaters at most 900 um apart along a path that the script finds around the
memories. Every path from the mux to a tap counts an even number of
inverters, the trunk node's included: with one level of nodes, each link from
the root takes an odd number and each link from a node an even number. Each
gate copy takes the gate's own clock and enable nets and the scan enable of the
nearest leaf of the scan enable tree. The enable of a gate and its copies is
split off its logic by one ``buf_16``, which drives the first level of a
buffer tree of ``buf_16`` with leaves of eight copies and repeaters on every
branch of 600 um or more. Timing repair leaves that tree alone and the ECO
stage only upsizes it, so that the copies see one signal through buffers
alone. 217 gates drive their registers through 1,564 gate cells and 1,009
gated leaf buffers, 1,690 registers without a gate hang on 242 leaf buffers,
the copies, leaves and memory clock pins on 273 taps under 35 trunk nodes,
and each of the 12 memories' 24 clock pins sits behind a delay cell that the
schedule sizes (see Realized offsets).

.. figure:: clock_tree.png
   :width: 100%

   The ``clk_core`` tree over the floorplan at the tree stage: root buffers
   (red), link buffers and inverters (orange), trunk nodes (blue) and taps
   (green), each net drawn as straight lines from its driver. The links leave
   the north strip through the gaps of the north row, run down the bank gap,
   the east region and the west strip, and along the channels between the bank
   rows. Each link runs on its own from the root to its node, as a star
   (see Power). Generated by ``make clock-picture`` from the tree stage's
   DEF.

Lower bound
~~~~~~~~~~~

The farthest ``clk_core`` sinks from the clock pin, in the middle of the north
edge, are the east region's south-east corner, 3.47 mm of Manhattan distance
away, and the west strip's south end, 3.24 mm away. Any point of the edge has
sinks at least 3.2 mm away. Chains of equal stages on the placed block, at ss
on the placement estimate, cost:

.. list-table::
   :header-rows: 1

   * - stage
     - wire per stage
     - placement estimate
     - per mm
   * - ``clkbuf_16``
     - 800 um
     - 0.50 ns
     - 0.63 ns
   * - ``buf_16``
     - 800 um
     - 0.45 ns
     - 0.56 ns
   * - ``inv_16``
     - 800 um
     - 0.38 ns
     - 0.48 ns
   * - ``inv_16``
     - 1,000 um
     - 0.44 ns
     - 0.44 ns

On the trunk itself, an ``inv_16`` stage over 700 to 870 um came to 0.23 ns on
the placement estimate and to 0.30 ns on sign-off's parasitics of its route,
at 0.25 to 0.40 ns of slew, about 0.43 ns per mm. A ``clkbuf_16`` link buffer
driving 750 um took 0.53 ns routed.

A tree reaches 3,374 leaf cells at 16 loads a stage through three fan-out
stages at least (16 cubed is 4,096), and its farthest leaf through 3.47 mm of
repeated wire. Counted with the routed delays along the latest register of the
release layout, the fewest stages to the farthest register come to about
3.5 ns: the pin and root mux (0.45 ns), a root buffer (0.40 ns), a link buffer
over the first 750 um (0.53 ns), inverters over the other 2.7 mm (1.17 ns), the
trunk node (about 0.17 ns), a tap (0.32 ns) and the clock gate with its
registers (0.46 ns). The west strip's end, 3.24 mm away, gives 3.4 ns. The
window of 3.0 to 4.2 ns is therefore within reach of a tree on this
floorplan, with the farthest registers about 0.7 ns inside its upper edge,
which the bank ``clk1`` pins, 0.5 ns after the mean, need. The near sinks are
delayed to within the skew limit of the far ones, and the core registers of
Release 1.2 lie at 3.28 to 3.79 ns.

Slew
~~~~

Sign-off's clock check holds the clock pins of the registers, memories and
clock gates (17,151 pins) to 150 ps at the typical corner. The inputs of the
trunk's buffers and inverters are not clock pins of that check, and are held
to the constraints' 0.5 ns at ss like every other pin. Stages of at most
900 um of wire keep them under 0.4 ns at ss once routed. The trunk takes the
default routing rule: holding its nets to met3 and met4 was tried and gained
nothing (run record Planned core clock tree).

Balance
~~~~~~~

The tree stage trims each tap with delay cells to the latest tap's mean
register arrival on the placement estimate. That estimate gives long clock
nets two thirds of the capacitance of their routes, so routed, the far taps
come later by about 0.09 ns per mm from the root. The ECO stage balances the
taps again on sign-off's parasitics: a tap later than the latest that any tap
reaches without trim cells loses trim cells, nearest first, and a tap whose
earliest register lies before 3.3 ns, or more than 0.5 ns before the latest
register, takes up to three delay cells. The memory clock pins are then
trimmed to the mean and the schedule. Each trim takes the delay cell or delay
gate whose arrival lies nearest the plan and inside the window less 0.02 ns,
and a second cell in front of it where no single cell lands within the
tolerance. The trim cells are chosen on estimated wires, so every repair round
on sign-off's parasitics sizes them again for any scheduled pin that lies past
the window less 0.02 ns or off plan by more than the tolerance, still taking a
size inside the window first. Where even the smallest cells leave the pin past
the window, the second cell is taken out, and then the delay cell. The bank
``clk1`` pins are planned 0.5 ns after the mean of the core registers, so with
a mean over 3.68 ns the plan itself lies past the window, and these pins land
early by up to the tolerance.

A branch net of the builder's ``clk_fe`` and ``clk_ro`` trees whose far pins
pass 0.49 ns of slew on sign-off's parasitics takes a repeater for the loads
on the side of its slowest pin. In Release 2.0 one branch of the west strip,
1.4 mm long, took one for four of its five leaf buffers, which widened the
``clk_fe`` skew from 0.265 to 0.591 ns.

Every arrival in this document, and in the project's clock check, is the
insertion delay without the on-chip variation derates: the mean of the early
and the late arrival at ss under the constraints' symmetric 5% derates. The
late arrival lies 5% after it, so the bank ``clk1`` pins, at 4.02 to 4.18 ns
in Release 1.2, reach up to 4.38 ns late (4.27 ns in Release 1.1).

Realized offsets
----------------

The figures below are at ss on sign-off's parasitics of the routed layout, as the
ECO stage extracts them (``build/alrakis_tha/reports/5_1_eco.clock.rpt``), on
the build of the Release 2.1 sign-off (commit ``4a04c53``). The offset counts
from the mean of the unscheduled ``clk_core`` registers, 3.529 ns. The
project's clock check, on sign-off's own SPEF of the same layout, finds the
worst scheduled sink, ``u_bank[1].u_bank.u_sram_second.u_macro/clk1``,
0.095 ns from plan, within the 0.15 ns tolerance.

.. list-table::
   :header-rows: 1

   * - sink
     - arrival
     - offset
     - from plan
   * - ``u_bank[0].u_bank.u_sram_first.u_macro/clk1``
     - 3.984 ns
     - +0.455 ns
     - -0.045 ns
   * - ``u_bank[0].u_bank.u_sram_second.u_macro/clk1``
     - 3.960 ns
     - +0.431 ns
     - -0.069 ns
   * - ``u_bank[1].u_bank.u_sram_first.u_macro/clk1``
     - 3.994 ns
     - +0.464 ns
     - -0.036 ns
   * - ``u_bank[1].u_bank.u_sram_second.u_macro/clk1``
     - 4.124 ns
     - +0.595 ns
     - +0.095 ns
   * - ``u_bank[2].u_bank.u_sram_first.u_macro/clk1``
     - 4.047 ns
     - +0.518 ns
     - +0.018 ns
   * - ``u_bank[2].u_bank.u_sram_second.u_macro/clk1``
     - 4.053 ns
     - +0.524 ns
     - +0.024 ns
   * - ``u_bank[3].u_bank.u_sram_first.u_macro/clk1``
     - 4.037 ns
     - +0.508 ns
     - +0.008 ns
   * - ``u_bank[3].u_bank.u_sram_second.u_macro/clk1``
     - 4.025 ns
     - +0.496 ns
     - -0.004 ns

The unscheduled memory clock pins lie from -0.111 ns
(``u_query_queue.u_queue[0].u_sram.u_macro/clk0``) to +0.140 ns
(``u_query_queue.u_queue[2].u_sram.u_macro/clk1``) from the same mean, 3.418
to 3.669 ns. The core registers lie at 3.275 to 3.817 ns, 0.542 ns of skew
(the clock check reads 3.273 to 3.816 ns and 0.543 ns on sign-off's SPEF);
the ``clk_fe`` registers at 3.311 to 3.781 ns and the ``clk_ro`` registers at
3.657 to 3.723 ns. Every sink of the three trees lies inside the window. The
clock pins of the ``clk_core`` gate cells are not held to the window (Design
review, P3) and were not read on this layout.

The window and the offsets are targets at ss only. For information, the
project's clock check was also run with the tt and ff libraries on sign-off's
tt and ff parasitics of the Release 1.2 layout; it was not run so on this
one:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` registers
     - ``clk_core`` skew
     - ``clk_fe`` skew
     - ``clk_ro`` skew
     - worst bank ``clk1`` from the ss plan of +0.5 ns
   * - tt
     - 1.783 to 2.097 ns
     - 0.314 ns
     - 0.099 ns
     - 0.048 ns
     - 0.226 ns
   * - ff
     - 1.166 to 1.398 ns
     - 0.232 ns
     - 0.067 ns
     - 0.034 ns
     - 0.316 ns

In Release 1.1 these were 0.245 and 0.167 ns of ``clk_core`` skew at tt and
ff. The offset of the bank ``clk1`` pins shrinks with the cell delays: at ff it
is about +0.18 ns. The port timing and hold at ff are signed off on that
layout in both modes, so the smaller offset is already counted there.

Insertion budget
----------------

The budget of the original plan, against the latest core register of the
Release 1.0, 1.1 and 1.2 layouts. In Release 1.1 that register,
``u_resolver.u_context[5].u_queue.u_entry[2].word[35]``, is clocked through
the root mux, a root buffer, a link of a buffer and three inverters over
2.9 mm to its trunk node, two trim cells, its tap and a copy of its clock
gate. In Release 1.2 it is
``u_result_fifos.u_fifo[1].u_result_fifo.u_word[7].word[47]``, clocked
through the root mux, a root buffer, a link of a buffer and three inverters
to its trunk node, a trim cell on the node and one on the tap, its tap and
its own clock gate, which drives it straight. The Release 1.0 figures are
early arrivals (its register's mean arrival was 5.11 ns), the others mean
arrivals; the Release 1.2 stages are the late arrivals on sign-off's SPEF
scaled to the register's mean.

.. list-table::
   :header-rows: 1

   * - level
     - budget at ss
     - Release 1.0, routed
     - Release 1.1, routed
     - Release 1.2, routed
   * - clock pin and root mux
     - 0.40 ns
     - 0.38 ns
     - 0.45 ns
     - 0.46 ns
   * - trunk to the gate
     - 2.00 ns (5 levels)
     - 3.48 ns (9 levels)
     - 2.73 ns: root buffer 0.40 ns, link and trunk node 1.60 ns, trim
       cells 0.41 ns, tap 0.32 ns
     - 2.90 ns: root buffer 0.36 ns, link and trunk node 1.57 ns, trim
       cells 0.68 ns, tap 0.29 ns
   * - clock gate
     - 0.50 ns
     - 0.37 ns
     - 0.46 ns, the copy with its registers
     - 0.43 ns, the gate with its registers
   * - below the gate
     - 0.60 ns (1 to 2 levels)
     - 0.76 ns (2 levels)
     - none
     - none (gated leaf buffers, 0.30 ns, lie only within 2.4 mm of the
       clock pin)
   * - total
     - 3.50 ns
     - 4.98 ns
     - 3.65 ns
     - 3.79 ns

The latest register of Release 1.2 carries 0.68 ns of trim cells, so its
skew of 0.52 ns is set by the balance of the taps rather than by the reach
of the tree.

Power
-----

Sign-off's power figure is taken at tt (1.80 V, 25 C) in the functional mode,
with sign-off's own parasitics at tt, over the activity of the bench's
sustained workload run on the final netlist (56,000.7 ns at the signed-off
period). The memories count with their Liberty power and the specification's
5 mW each (60 mW in all). ``make power-split`` runs sign-off's power check
alone, then splits its table of instances by part of the tree
(``scripts/power_split.tcl``), with the same activity, parasitics and
corner; the clock nets' capacitance is read from the same parasitics. The
figures below come from that split on the builds of the Release 1.0,
Release 1.1 and Release 1.2 sign-off runs, rebuilt from ``8483c17``,
``476fb92`` and ``979d7f2``, whose power runs gave 235.02, 272.84 and
258.86 mW.

.. list-table:: Power by group, mW (internal, switching, total)
   :header-rows: 1
   :widths: 28 18 18 18

   * - group
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - root mux, root buffers and links
     - 0.01
     - 3.94, 11.53, 15.46 (293 cells)
     - 4.21, 10.56, 14.77 (286)
   * - trunk nodes
     - none
     - 0.29, 1.24, 1.53 (43)
     - 0.24, 1.12, 1.36 (35)
   * - taps
     - none
     - 5.59, 8.77, 14.36 (294)
     - 4.14, 5.25, 9.39 (273)
   * - trim cells
     - none
     - 2.19, 1.03, 3.22 (554)
     - 1.64, 0.96, 2.60 (476)
   * - gate cells
     - 1.01, 0.25, 1.25 (286)
     - 14.46, 4.91, 19.37 (3,079)
     - 6.90, 2.90, 9.80 (1,633)
   * - gated leaf buffers
     - none
     - none
     - 2.62, 2.97, 5.60 (1,009)
   * - leaf buffers of free registers
     - none
     - 3.28, 2.27, 5.55 (364)
     - 1.97, 2.29, 4.26 (242)
   * - builder's tree before the gates
     - 4.54, 7.25, 11.79 (399)
     - 0.10 (17)
     - none
   * - builder's tree behind the gates
     - 4.94, 8.43, 13.36 (1,261)
     - none
     - none
   * - memory clock pin delay cells
     - 0.14 (23)
     - 0.26 (37)
     - 0.39 (50)
   * - ``clk_fe`` and ``clk_ro`` trees
     - 1.89
     - 1.90
     - 1.89
   * - clock network, as sign-off counts it
     - 11.44, 17.01, 28.45
     - 30.84, 30.91, 61.75
     - 22.88, 27.17, 50.05
   * - enable trees of the gate copies
     - none
     - 1.29, 2.98, 4.26 (2,441)
     - 0.68, 1.63, 2.31 (714)
   * - registers
     - 30.25, 3.45, 33.70
     - 30.30, 3.47, 33.77
     - 30.27, 3.42, 33.69
   * - other logic
     - 14.67, 35.91, 50.58
     - 14.38, 36.38, 50.75
     - 14.53, 35.96, 50.50
   * - memories, with 60 mW added
     - 122.28
     - 122.29
     - 122.31
   * - total
     - 235.02
     - 272.84
     - 258.86

Leakage is 0.18 mW in all, nearly all of it in the memories. The gate cells
of Release 1.2 count the 217 gates of the core and of the other two domains
with their 1,347 copies. The switching power of each clock net is booked on
its driver; split by the net's own capacitance and activity, the
``clk_core`` nets carry:

.. list-table:: ``clk_core`` nets at tt, capacitance and switching power
   :header-rows: 1

   * - part
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - wire before the gates
     - 14.9 pF, 5.02 mW
     - 44.1 pF, 14.84 mW
     - 39.6 pF, 13.34 mW
   * - wire behind the gates
     - 60.6 pF, 5.51 mW
     - 27.8 pF, 2.46 mW
     - 32.4 pF, 3.02 mW
   * - inputs of tree cells
     - 9.7 pF, 1.40 mW
     - 12.7 pF, 4.26 mW
     - 10.0 and 3.6 pF before and behind the gates, 3.78 mW
   * - clock pins of the gate cells
     - 0.8 pF, 0.28 mW
     - 13.5 pF, 4.55 mW
     - 6.6 pF, 2.22 mW
   * - register clock pins, free and gated
     - 3.8 and 24.0 pF, 1.26 and 2.43 mW
     - the same
     - the same
   * - memory clock pins
     - 0.17 pF, 0.06 mW
     - the same
     - the same

The gated register pins switch at 30% of the clock's rate on this workload,
so gating saves two thirds of what lies behind a gate. Release 1.0 kept
three quarters of its wire behind the 217 gates; Release 1.1 moved the gates
down to the registers and with them most of the wire, the 3,079 gate cells'
clock pins and their internal power in front of them, where all of it
switches every cycle. Release 1.2 puts the leaf wire of the registers within
2.4 mm of the clock pin behind gated leaf buffers again, and halves the gate
cells.

Recovery budget
~~~~~~~~~~~~~~~

At most 250 mW needs 22.9 mW of the 1.1 clock network and enable trees
(66.0 mW) back. The classes that can give it back, with what Release 1.2
gave back on sign-off's figures:

.. list-table::
   :header-rows: 1
   :widths: 26 11 35 14 14

   * - class
     - 1.1
     - what a tree of the same insertion delay needs (budget)
     - Release 1.2
     - against the budget
   * - gate cells and their clock pins
     - 19.4 mW
     - a cell for each gate and region, not for each 4.3 registers; about
       8 mW at 900 cells
     - 9.8 mW, 1,633 cells
     - 1.8 mW over
   * - taps and the root's links
     - 29.8 mW
     - fewer taps once there are fewer gate cells, and links that share
       their way; 15 to 20 mW
     - 24.2 mW (taps 9.4, links 14.8)
     - 4.2 to 9.2 mW over: the links still run as a star
   * - trim cells
     - 3.2 mW
     - delay put once on a node above several taps; 2 mW
     - 2.6 mW
     - 0.6 mW over
   * - leaf buffers and enable trees
     - 9.8 mW
     - leaf and enable cells sized to their load; 6 mW
     - 12.2 mW (gated leaves 5.6, leaves 4.3, enables 2.3)
     - 6.2 mW over, with the gated leaves that the gate cells' saving needs
   * - all four, with the trunk nodes, memory delay cells and the other two
       trees
     - 66.0 mW
     - 43.1 mW
     - 52.4 mW
     - 9.3 mW over

Release 1.2 gives back 13.7 mW of the 22.9 mW, 37% of the rise. The budget
of the gate cells assumed one cell per gate and region and nothing behind
it; the cells that Release 1.2 saves there come back in part as the gated
leaf buffers that widen each copy. The largest class left over is the root's
links: on the tree stage's placement, the links from the root to the 35
trunk nodes add up to 58.2 mm of Manhattan length and those from the nodes
to their 273 taps to 87.5 mm, where a spanning tree over the root and the
nodes is 9.9 mm long (run record Clock power recovery, What limits the
power).

The floor is what every tree must switch. The register and memory clock pins
(28.0 pF) take 3.75 mW at this workload's activity. The least wire that
reaches every ``clk_core`` sink is two thirds of their rectilinear spanning
tree, 78.6 mm of 117.8 mm, which at the routed 0.153 fF per um is 12.0 pF
and 4.05 mW if it switches every cycle (``scripts/clock_floor.py``). With
drivers that take about as much internal power as they switch, as the 1.1
tree's cells do, a tree that reaches every sink costs at least about 16 mW,
and the 217 gates 1.2 mW more. The 250 mW target lies above that floor, but
the insertion window of 3.0 to 4.2 ns sets how much of the wire can go behind
the gates (see Attempts at the recovery below).

Setup paths of Release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 20 worst setup paths at ss in the functional mode, on sign-off's
parasitics of the Release 1.1 layout (``make setup-paths``):

.. list-table::
   :header-rows: 1

   * - endpoint class
     - paths
     - slack
     - enable tree in the path
     - gate clock against its registers
   * - enable of a gate cell
     - 2
     - +0.013, +0.110 ns
     - 2.60 and 2.54 ns, 35% of the data path
     - 0.385 and 0.406 ns earlier
   * - register
     - 18
     - +0.043 to +0.122 ns
     - none
     - not applicable
   * - memory pin
     - 0
     -
     -
     -

The worst path ends at a copy of the issue gate of a lookup slot
(``u_lookup.u_slot[0].u_issue_gate.u_gate_copy22/GATE``). Its enable passes
the split buffer, a three-level buffer tree, two repeaters and two buffers
that design repair added for slew: eight buffers and 2.60 ns. The copy's
clock comes 0.385 ns before the mean of its registers, by the copy's own
delay, and its tap carries 1.08 ns of trim cells. The register paths run
from the window manager's retire crossing to the valid bits of the index
(``u_link_ingest.u_ingest.u_index.valid[56]``), 7.5 ns of logic, with the
capture register 0.30 ns earlier than the launch.

Setup paths of Release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The same report on the Release 1.2 layout (``make setup-paths``, sign-off's
parasitics of the build of ``979d7f2``):

.. list-table::
   :header-rows: 1

   * - endpoint class
     - paths
     - slack
     - enable tree in the path
     - gate clock against its registers
   * - register
     - 18
     - +0.123 to +0.158 ns
     - none
     - not applicable
   * - memory pin
     - 2
     - +0.142 and +0.150 ns
     - none
     - not applicable
   * - enable of a gate cell
     - 0; the worst is 150th
     - +0.259 ns
     - 0.47 ns, 7% of the data path
     - 0.638 ns earlier

The register paths are those of Release 1.1, from the window manager's
retire crossing to the valid bits of the index, and two end at the index
memory's address pins. The worst enable path ends at a copy of an arbiter
context's load gate (``u_arbiter.u_context[7].u_state.u_load_gate.u_gate_copy1/GATE``),
a copy over leaf buffers whose clock comes 0.638 ns before its registers;
its enable passes 0.47 ns of enable tree where the worst of Release 1.1
passed 2.60 ns.

Attempts at the recovery
~~~~~~~~~~~~~~~~~~~~~~~~

Three attempts at the cause are recorded in run record Clock power
recovery, with the power of each tree at the tree stage (on the placement
estimate and the Release 1.1 activity) against the 67.7 mW that the same
estimate gives the Release 1.1 tree and its enable trees:

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - tree
     - clock and enables
     - outcome
   * - gate copies grouped by load (attempt 1)
     - 61.5 mW
     - within the window at the tree stage
   * - copies over gated leaf buffers everywhere, cells sized to load
       (attempts 1 and 3)
     - 42.6 mW
     - routed, registers up to 4.20 ns, mean 3.86 ns, skew 0.63 ns, and the
       bank ``clk1`` pins past the window
   * - leaves only within 2.4 mm of the clock pin, shorter enable trees,
       taps of one depth, memory pins on taps of their own (1, 2 and 3)
     - 52.8 mW
     - routed, registers 3.28 to 3.79 ns, mean 3.62 ns, skew 0.51 ns, setup
       +0.08 ns on sign-off's parasitics; then one slew repair in the ECO
       stage took setup to -1.16 ns
   * - the same with enable repeaters from 600 um and the ECO's design repair
       with the enable trees held: Release 1.2
     - 54.4 mW
     - signed off: registers 3.28 to 3.79 ns, mean 3.59 ns, skew 0.52 ns,
       setup +0.123 ns, 258.86 mW
   * - three levels of trunk nodes (attempt 3)
     - 56.8 mW
     - registers 0.64 ns later, no room for the ``clk1`` offset

The fourth row is the tree of Release 1.2, with repeaters on its enable
branches from 600 um and the ECO rounds' design repair with the enable trees
held (run record Clock power recovery, The enable branches at their cause).
Routed and signed off it takes 50.1 mW in the clock network and 2.3 mW in
the enable trees, and the block 258.86 mW: short of 250 mW, because a leaf
stage costs 0.35 ns that the registers farther than 2.4 mm from the clock
pin cannot spare inside the window, and the root's links still run as a
star.
