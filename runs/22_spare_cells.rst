Spare cells placed
==================

Release 2.0 is a new base for later metal-only changes, so its standard-cell
area carries groups of spare cells (Specification, Spare cells). The groups
are made by ``flow/lib/spares.tcl`` right after the timing-driven global
placement, before port buffering and repair, and ``make check-spares`` holds
them to the rules on the placed and on the routed layout. The run is the
placement stage of the Release 2.0 netlist, 8 threads.

Grid and groups
---------------

The core of 2,109.1 x 2,450.7 um takes a grid of 15 x 17 tiles of 140.6 x
144.2 um. Of the 255 tiles, 92 have free rows at their middle and hold their
group there. 59 more groups stand elsewhere in their tile, because the middle
falls in a macro, its halo or a channel mouth: in the write channels and the
channel above the bank block (rows 0, 6, 10 and 16), in the bank gap (column
6) and in the north gaps. Eight moved groups of row 7 were left out, since
the groups of row 6 already reach their tiles' free rows.

.. image:: ../doc/spares.png
   :width: 500
   :alt: spare groups in red on the tile grid, over the placed layout

.. code-block:: text

   spares: grid of 15 x 17 tiles at 140.6 x 144.2 um, 92 groups at their grid points, 59 moved, 8 dropped
   spares: 151 groups, 2416 cells, 20971 um2, 2.08 % of 1010668 um2 of standard cells
   PASS reach/grid: 84202 cells in tiles whose grid point holds their group, farthest 66.6 um from a group, 0 beyond 75 um
   PASS reach/elsewhere: 12526 other cells, farthest 80.2 um from a group, 0 beyond 100 um
   PASS ties/inputs: 5436 spare inputs, 0 not on a tie net of their group, farthest 22.5 um from its tie, 0 over 30 um

What failed on the way
----------------------

The first version had a tie cell in every row of a group, the gates at drive
2 and the groups on four rows only. It took 2.6% of the cell area, and the
legalizer stopped on two spare flops in the 21.6 um strip east of the last
queue macro (DPL-0033): a tap in a row of the group left a gap before it that
the group's width had not counted. Groups are now packed row by row past the
fixed cells before a place is accepted, and a tile whose rows are too narrow
takes a group of twice or four times as many rows. Ten repair buffers in that
strip were then 243 um from a group until the narrow groups went in. One tie
cell now holds a whole group (36 inputs on a pin that may drive 1.79 pF), and
the gates take the smallest cell of their function.

Placement before and after
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.3 netlist, no spares
     - Release 2.0 netlist, spares
   * - cells at placement
     - 92,898
     - 99,144, of which 2,416 spares
   * - cells and taps
     - 1,032,813 um2
     - 1,068,886 um2, of which 20,971 um2 spares
   * - utilization of the rows
     - 54.5%
     - 55.3% without the spares, 56.4% with them
   * - worst setup slack, placement estimate
     - +0.532 ns
     - +1.024 ns
   * - worst setup slack, global-route estimate
     - -0.44 ns
     - +0.28 ns

The outline and pins are held at those of Release 1.3, so the spares come on
top of the logic that the die was sized for. A die sized for them as well
would be about 20 um wider and pass the locked outline goal; one that brought
the total within one point of 55% would move the 132 pins of the east edge.
The floorplan check therefore judges the logic, 55.3%, and reports the total
(Design review, B2). This stays open.

Not checked here: the routed layout's spares, which ``make signoff`` checks,
and whether a spare flip-flop can be clocked within the window once used,
which a change that uses one must time.
