Outline at 55% utilization
==========================

Floorplan, placement and routing of the frozen RTL on a die sized for 55%
utilization at placement, 8 threads.

Cause
-----

The die of the frozen RTL was 2,155.1 x 2,461.6 um (5.305 mm\ :sup:`2`) at
53.3%, because the north row of four 256x32 macros with 60 um gaps and the
tap margins set the width (2,144 um of core), where the cell area asked for
less. The floorplan also sized the rows from the synthesized area with the
scan flops alone, 801,997 um\ :sup:`2`, while the placed cells came to
1,021,745 um\ :sup:`2` after repair, 1.274 times as much.

.. code-block:: text

   core width by area                     1943.43 um
   core width by row                      2143.98 um   (north row and its tap margins)
   the north row, not the cell area, sets the width

Fix
---

The floorplan scales the synthesized area by 1.27, the measured growth, and
the north row stands with 48 um gaps. The row is then 2,108.1 um wide
against 2,109.0 um that the area asks for, so the area sets the outline
again: 2,120.1 x 2,461.6 um, 5.219 mm\ :sup:`2`, aspect 1.16, and 54.8% of
the rows filled at placement. The query pins stand in bit order over the
data inputs of their queue macro.

The first route of this outline overflowed the gap between the second and
third queue macros:

.. code-block:: text

   [WARNING GRT-1285] 374 nets must cross the edge of the area from (1090.2, 2001.0)
   to (1614.6, 2387.4) um, but at these settings the router counts 340 tracks across
   it, so the route can't finish. Macros there: u_query_queue.u_queue\[1\].u_sram.u_macro,
   u_query_queue.u_queue\[2\].u_sram.u_macro.

Only 223 nets cross the north row at placement. The 374 were the nets of the
cells that placement had put into the gap itself, which the partial blockage
held to 30% only, and which had to leave through the gap's two ends. A
first try that also kept nets into memory inputs off met4 (run record
Antenna at the memory inputs) made it worse, with 231 tracks of overflow left
after repair.

A soft blockage over each gap of the north row now keeps placement out of it.
The route after repair then left one track of overflow beside the gap, where
the incremental route keeps the earlier routes, and the route stage routes
every net again when that happens. A hard blockage was tried first and
dropped, since the taps in the gap rows stand under it and legalisation fails.

.. list-table::
   :header-rows: 1

   * - run
     - die
     - utilization at placement
     - overflow after repair
   * - frozen RTL (run record Whole sign-off run of the frozen RTL)
     - 2,155.1 x 2,461.6 um, 5.305 mm\ :sup:`2`
     - 53.3%
     - 0
   * - 48 um gaps, 30% partial blockages, memory nets off met4
     - 2,120.1 x 2,461.6 um, 5.219 mm\ :sup:`2`
     - 54.9%
     - 231 tracks
   * - the same, memory nets on every layer
     - the same
     - 54.9%
     - stopped, GRT-0232
   * - soft blockages over the gaps
     - the same
     - 54.8%
     - 1 track
   * - the same, whole route after the incremental one
     - the same
     - 54.8%
     - 0

The floorplan check now holds utilization at placement to 55% within one
point, and the north row's gaps to at least 48 um. The change had an
independent review from the requirements and the plan alone (cases F1 to F5
of the Design review).
