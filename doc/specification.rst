Specification
=============

Alrakis-THA is the track-hit association unit of the timing layer of a
precision-timing detector concentrator. Hits from four front-end links are
stored by crossing in four SRAM banks. Each track query reads the hits of its
crossing, every hit is scored by a weighted chi-square in one of eight lanes,
and a resolver returns the best hit within a configured cut together with the
number of candidates. The block is one flat level, ``alrakis_tha``, in
sky130hd at 104 MHz, with twelve SRAM macros.

What is seen at the ports (word formats, configuration registers, storage and
retirement rules, the chi-square arithmetic, results, resets and the outcome
of colliding requests) is given in the Interface document. This document is
the implementation plan: units, memories, clocking, timing budgets,
floorplan and power grid.

Corners and modes
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - level and top module
     - ``alrakis_tha``, one hardened level, flat
   * - kit
     - sky130hd, ``sky130_sram_2kbyte_1rw1r_32x512_8`` and
       ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - corners
     - ``ss_100C_1v60`` (setup and hold, maximum RC), ``ff_n40C_1v95`` (hold,
       minimum RC), ``tt_025C_1v80`` (power and IR drop)
   * - modes
     - ``func`` (functional clocks, ``test_mode`` = 0, ``scan_en`` = 0) and
       ``shift`` (``clk_scan`` on every register, ``test_mode`` = 1,
       ``scan_en`` = 1)
   * - sizing parameter
     - ``LANES`` on ``alrakis_tha``, even, 4 to 8

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - registers
   * - ``clk_core``
     - 9.615 ns
     - everything not listed below, and all twelve macros (both clock pins)
   * - ``clk_fe``
     - 12.5 ns
     - link input registers, configuration packet state, write side and
       storage of the link FIFOs and of the configuration FIFO
   * - ``clk_ro``
     - 12.5 ns
     - read side of the result FIFOs and the output register
   * - ``clk_scan``
     - 40 ns
     - every register in the shift mode, through a clock mux at the root of
       each functional tree

Each domain has a reset synchroniser of three stages that takes the reset pin
as data, so reset is asserted and released on clock edges. ``run`` is the AND
of the second and third stages, so it falls one edge before the third stage
resets the logic, and rises on the edge that releases it. The readout's
output port follows ``run`` one edge later, so that a word loaded from the
result FIFOs on the edge on which ``run`` falls is still offered once. In the core domain
a second copy of ``run``, from its own mux beside the synchroniser, gates
``q_ready`` alone, so that the port's output budget does not wait for the
fan-out of ``run`` across the die. The copy switches on the same edges as
``run``.
The pointers of every FIFO between two domains advance only while their side
runs, and have no reset of their own. Each group of FIFOs between the same two
domains (the four link FIFOs with the configuration FIFO, and the two result
FIFOs with their turn bits) has one clear handshake. The write side raises a
request while it is stopped and sees the read domain's reset, synchronised
into its own domain. The read side clears its pointers and turn on the
synchronised request and answers with a level; the write side clears its own
on the synchronised answer and then drops the request. Each side holds its
port, full or empty, from the request until it has seen the other's answer
fall, and the read side one edge longer, since the cleared write pointer can
reach it one edge after the request does. A pointer therefore never changes
on an asynchronous event, a reset of one domain leaves the other side's view
of the pointers still, and a clear that starts always completes on both
sides. Under
``test_mode`` the synchronisers are bypassed and the resets come straight
from the pins.

Units and data flow
-------------------

Data flow west to east. Hits enter at the west edge, queries at the north
edge, and results leave at the east edge.

Link receivers (``clk_fe``, four)
   An input register on each link, and a 16-word link FIFO with Gray
   pointers. Link 0 splits configuration words off at its input register and
   passes each complete packet, as address and value, through a 4-entry
   configuration FIFO. ``fe_ready`` is low while the FIFOs cannot take the
   registered word and one more.

Configuration
   The registers ``CUT``, ``LINK_ENABLE`` and four ``TIME_OFFSET``, written
   from the configuration FIFO.

Ingest
   Keeps the oldest unclosed crossing c0 with its two upper bits, and the
   crossings c0 to c0 + 3 open in their banks. Each link's head word is
   stored, made to wait, or discarded by its tag distance from c0. The per-link
   record of the latest crossing delivered drives the close rule, and a
   counter of 256 cycles for each link marks it silent. A link's counter
   advances only while another link waits and no word of its own stands at
   its head, so a link that the ingest holds back is never taken for silent. A packer in each bank takes up to
   two hits a cycle and writes one pair a cycle on port 0 of the bank's two
   macros at the ring write pointer. At a close, the packer writes its odd hit
   as a half pair and the ingest writes the index entry.

Window manager
   Handles one retirement at a time, either of crossing c − 256 when c opens,
   or of the oldest crossing of a bank whose ring is full. It clears the
   crossing's valid bit when it takes the request, waits while any search
   that already looked the crossing up holds it, reads the entry's pair count
   on port 0 of the index and moves the bank's ring tail past it.

Crossing index
   One 256x32 macro with an entry per tag (start, pairs, hits, overflow and
   incomplete flags, upper crossing bits) and a 256-bit valid register that
   reset clears. A lookup that meets a port-0 write of the same entry takes the
   written entry.

Query queue
   An input register, three 256x32 macros written on port 0 and read on port
   1, a 256 x 2 register array for the upper crossing bits, and a head of four
   registered entries refilled from the macros ahead of need. A query goes
   straight into the head while the macro part is empty. Its upper bits are
   those of the most recent crossing with its tag that had closed at entry.
   These name a crossing only within 1,024 closes, so the queue counts the
   waiting queries that entered before each of the last two steps of the
   newest closed crossing's upper bits. At each step the queries that entered
   three steps before, which have waited over 512 closes, are marked, and the
   lookup answers the marked queries, always the oldest, as not available.

Lookup
   Reads the index entry of the head query (two cycles, into a two-entry
   buffer), checks the valid bit and the upper bits, and either loads a free
   search context or forms the result at once for a crossing that is not
   available or holds no hit.

Search contexts and bank arbiter
   Eight contexts, not tied to lanes, hold the bank, next pair address,
   remaining pairs, the query fields and the cut. Each cycle the arbiter grants
   each bank to one requesting context, round-robin, and at most ``LANES`` / 2
   banks in all. The grant drives ``addr1`` and ``csb1`` of both macros of the
   bank in the same cycle and updates the context, which is free from its last
   grant. The granted context's fields are registered beside the arbiter so
   that they travel with the pair.

Banks
   Two 512x32 macros each. Read data appear after the falling edge and are
   captured in a 64-bit register beside the macros.

Crossbar
   A register stage that carries the k-th granted bank to lane pair k (lanes
   2k and 2k + 1).

Chi-square lanes (``LANES``)
   Five pipeline stages: residuals and magnitudes, squares, weight partial
   products, final sums and shifts, total and saturation.

Resolver
   Takes the lower value of each lane pair (the first hit on a tie), keeps each
   context's best in a one-cycle loop, counts candidates, and after the last
   pair pushes the result into the context's 4-entry result queue. A context
   is loaded only while its queued results and results in flight leave an
   entry free. As of Release 1.3 a hit is counted when its value is at most
   the cut, and the empty second place of the last pair of an odd crossing is
   left out by its presence bit rather than by the maximum value that it
   scores. Release 1.2 counted values below the cut.

Merge and result FIFOs
   Up to two results a cycle from the eight result queues and the lookup are
   written alternately into two 8-entry, 64-bit FIFOs to ``clk_ro``. The read
   side takes the FIFO whose turn it is and the other as well when it holds a
   result, so two results can leave each ``clk_ro`` cycle in order.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - port 0 (read-write)
     - port 1 (read)
   * - ``u_bank[0..3]``, two each
     - 512x32
     - ingest writes pairs
     - searches read pairs
   * - ``u_index``
     - 256x32
     - ingest writes entries, window manager reads
     - lookup
   * - ``u_query_queue.u_queue[0..2]``
     - 256x32
     - query port writes
     - head refill reads

No macro is read and written at one address in the same cycle, except the
index, whose lookup then takes the written entry. Every macro has both ports
deselected while ``test_mode`` is 1. Macros, clock gates, clock muxes and
synchronisers each stand behind a wrapper module.

Latency and throughput
----------------------

.. list-table:: Query to result FIFO, eight candidates, no bank contention
   :header-rows: 1

   * - step
     - cycles
   * - query input register to queue head
     - 1
   * - index read and capture
     - 2
   * - context load
     - 1
   * - grant and first bank read, capture
     - 2
   * - crossbar register
     - 1
   * - lane pipeline
     - 5
   * - resolver minimum and keep
     - 2
   * - three more pairs
     - 3
   * - result queue and FIFO write
     - 2
   * - total, after the transfer edge
     - 19

One query enters a cycle while the queue is not full. Eight contexts keep the
four banks busy, and the four banks give at most four pair reads a cycle, which
matches eight lanes. With a mean of 2.25 pairs a query the sustained workload
needs 2.25 pair reads a cycle, 56% of the bank bandwidth, so 980 queries per
1,000 cycles hold at ``LANES`` = 6 and 8. At ``LANES`` = 4 the lanes bound the
searches near 890 queries per 1,000 cycles. At the ports the queue still
accepts a query every cycle, but it stays full, and queries wait so long that
some find their crossing retired: in the testbench's workload run at
``LANES`` = 4 (seed 1, RTL of Release 2.1), 1,000 queries were accepted in every
1,000 cycles and 832 of 5,100 (16%) answered "crossing not available",
against none at ``LANES`` = 8. This is the listed miss at ``LANES`` = 4.

A context is busy for its pairs plus about one cycle of arbitration, and its
results stay counted for about twelve cycles until the merge takes them. With
four result entries a context can serve about four queries in 15 cycles, so
eight contexts give more than two queries a cycle, twice the need.

Timing plan
-----------

The period is 9.615 ns with 0.3 ns of setup uncertainty and 5% derate on cells
and nets. At the slow corner a full adder or a 4-input mux takes about 1.2 ns,
so a stage holds about six such levels.

The long paths and their budgets:

Grant to the bank address pins
   Context registers, request match, round-robin grant, an AND-OR mux of eight
   addresses, and up to 1.8 mm of buffered wire to ``addr1`` of eight macros.
   Their clock pins arrive 0.5 ns after the core registers, so the path has
   9.615 + 0.5 − 0.3 − 0.11 (setup) = 9.7 ns.

Bank read into the capture register
   Data leave about 0.53 ns after the falling edge of the macro clock
   (typical-only view, derated by 10% to 0.58 ns). With the 0.5 ns offset the
   data reach the capture registers 4.81 + 0.5 + 0.58 = 5.9 ns after the core
   edge, which leaves about 3 ns for wire and setup. This figure is an
   estimate that rests on the typical-only SRAM model.

Capture registers to the lanes
   Through the crossbar register, up to 1.8 mm each way, budgeted as one stage
   each.

The two one-cycle loops
   The arbiter's grant-and-state update and the resolver's compare-and-keep
   cannot use skew, so the arbiter, contexts and resolver are placed compactly
   and kept shallow.

Every crossing between clock domains is bounded by
``set_max_delay -ignore_clock_latency`` of at most one period of the faster
clock, with ``set_false_path -hold``.

Clocking
--------

Insertion delay is 3.0 to 4.2 ns at every sink at the slow corner, so the
block matches the chip's top tree. The core registers are placed at 3.3 to
3.6 ns. Unscheduled registers of each domain stay within 0.6 ns of each other.
The clock schedule has one offset: the port-1 clock pins (``clk1``) of the
eight bank macros arrive 0.5 ns after the mean of the core registers (3.9 ns)
and must be realised within 0.15 ns. It gives the grant that time and takes it
from the read half cycle. The small ``clk_fe`` and ``clk_ro`` trees get delay
at their roots to reach the window. The ``clk_core`` tree is planned: each core
clock gate is copied for compact groups of its registers, and a trunk of
inverters runs from the root mux to taps over the copies. The Clock schedule
document gives the tree, its lower bound, each offset, its sinks and the path
that needs it.

Test structures
---------------

Full scan with eight chains, each within one clock tree: chain 0 on
``clk_fe``, chain 1 on ``clk_ro``, chains 2 to 7 on ``clk_core``. The spare
flip-flops (Spare cells) stay off the chains until a change uses them. No chain
ends on the first stage of a synchroniser. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells with the scan enable on ``SCE``. They gate
the FIFO storage words, the context registers, the lane stages, the result
queues and the configuration registers. The scan ports stand in the RTL,
with their outputs tied low until the chains are stitched after placement.

Floorplan
---------

.. list-table:: Macro sizes
   :header-rows: 1

   * - macro
     - size
     - count
     - area
   * - 512x32
     - 683.1 x 416.5 um
     - 8
     - 2.276 mm\ :sup:`2`
   * - 256x32
     - 479.8 x 397.5 um
     - 4
     - 0.763 mm\ :sup:`2`

The pins of both macros, by edge of the unrotated macro:

.. list-table:: Macro pin edges
   :header-rows: 1

   * - edge
     - 512x32
     - 256x32
   * - south
     - ``din0``, ``dout0``, ``wmask0``, two bits of ``addr0``, two bits of
       ``addr1``
     - ``din0``, ``dout0``, ``wmask0``, ``clk0``, one bit of ``addr0``, four
       bits of ``addr1``
   * - west
     - seven bits of ``addr0``, ``clk0``, ``csb0``, ``web0``
     - seven bits of ``addr0``, ``csb0``, ``web0``
   * - north
     - ``dout1``, ``clk1``, two bits of ``addr1``
     - ``dout1``, ``clk1``, one bit of ``addr1``
   * - east
     - five bits of ``addr1``, ``csb1``
     - three bits of ``addr1``, ``csb1``

West strip
   About 150 um wide, with the link pins, input registers, link FIFOs and the
   ``clk_fe`` tree.

Bank block
   Four rows of two 512x32 macros, one bank a row, bank 0 in the south. Rows 0
   and 2 are R0, rows 1 and 3 MX, so the read ports of rows 0 and 1 face a
   shared read channel, as do those of rows 2 and 3. The write ports face
   write channels below row 0, between rows 1 and 2, and above row 3. Write
   channels are fed from the west and read channels run to the east. Every
   channel is at least 60 um high and holds the capture registers and the
   packers. A vertical channel of at least 80 um between the two macros of a
   row serves the port-1 pins on the east edge of the west macro and the
   port-0 pins on the west edge of the east macro. The block is 2 x 683.1 + 80
   = 1,446 um wide and 4 x 416.5 + 5 x 60 = 1,966 um high.

North row
   The index macro at the west and the three queue macros east of it, MX, with
   their write ports toward the query pins and their read ports toward the bank
   block. A strip of at least 60 um between these macros and the north edge
   holds the query input logic. The macros stand 48 um apart, which leaves a
   32 um channel between their halos for the port-0 address and select pins on
   one side and the port-1 pins on the other. The row is 4 x 479.8 + 3 x 48 =
   2,063 um wide, and with the tap margins at both ends it is narrower than the
   width that the cell area asks for, so the cell area sets the outline. The
   north strip east of the last query pins, and the rows beside the east end
   of the row, hold no logic, since the east region reaches them only round
   the last queue macro.

Query pins
   Each queue macro stores one 32-bit word of the query, so the pins of that
   word stand in bit order on the north edge over the macro's data inputs,
   between 100 and 300 um from its west edge. ``q_valid`` and ``q_ready`` stand
   over the middle queue macro, and ``clk_core`` stands in the middle of the
   north row.

East region
   About 0.5 mm wide: the lookup, contexts and arbiter beside the bank block at
   mid-height, then the crossbar, the lanes in a column, the resolver and the
   result FIFOs, with the ``clk_ro`` logic beside the east pins.

Signals use met1 to met4 only, and no signal crosses a macro. The macros take
3.04 mm\ :sup:`2`. The die was sized from the synthesised cell area so that
standard cells, taps included, fill 55% of the core area outside the macros
and their halos at placement, with an aspect ratio of at most 1.5. Repair at
placement adds buffers and upsizes cells, so the synthesised area with the scan
flops is scaled by 1.27, the growth measured at placement of the frozen RTL.
The result is a die of 2,120.1 x 2,461.6 um (5.22 mm\ :sup:`2`) at 54.9%
utilization (run record Outline at 55% utilization).

From Release 2.0 the outline and every signal pin are held where Releases 1.1
to 1.3 had them, so that the chip's abstract keeps its pins. The pins are
placed from a list made from the routed layout of Release 1.3, and the rules
above stay in the floorplan script for a block without that list. Sized from
the netlist of Release 2.0, the die would be 7 um wider. Held, the logic fills
55.3% of the rows at placement, and the spare cells take 1.1 points more.

Spare cells
-----------

Groups of spare cells stand on a grid of tiles at most 150 um apart over the
core, so that a metal-only change finds gates within reach of any cell. The
core of 2,109.1 x 2,450.7 um takes 15 columns of 140.6 um and 17 rows of
144.2 um. A group stands at the middle of its tile where the rows are free
there. Where the middle falls in a macro, its halo or the mouth of a channel,
the group takes the nearest free place in the tile, and it is left out where
the free rows of the tile are already within 90 um of another group. In the
narrow strips beside the macros a group takes twice or four times as many
rows at half or a quarter of the width.

Every placed cell must lie within 75 um in x and in y of the outline of a
group where its tile's middle holds one, and within 100 um elsewhere. Groups at
the middles of their tiles are made first, so that a moved group is left out
only where those already reach its tile. The channels between
the macros hold logic, so groups stand in them, but never in a halo or within
10 um of a channel's mouth, which routing needs.

.. list-table:: Cells of a group
   :header-rows: 1

   * - function
     - cell
     - count
   * - inverter
     - ``inv_2``
     - 2
   * - NAND2, NOR2
     - ``nand2_1``, ``nor2_1``
     - 2 each
   * - AND2, OR2, XOR2
     - ``and2_1``, ``or2_2``, ``xor2_1``
     - 1 each
   * - MUX2
     - ``mux2_2``
     - 1
   * - AOI21, OAI21
     - ``a21oi_1``, ``o21ai_1``
     - 1 each
   * - buffer
     - ``buf_4``
     - 1
   * - flip-flop, scan with asynchronous reset
     - ``sdfrtp_1``
     - 2
   * - tie
     - ``conb_1``
     - 1

A group takes 135.1 um\ :sup:`2` of cells and 3.8 um\ :sup:`2` of tie cell,
of which the two flip-flops are 62.6 um\ :sup:`2`. About 150 groups fill the
tiles that hold rows, so the spares take about 2.1% of the standard-cell
area. The aim of 1% cannot be met at this pitch with two flip-flops a group,
since these alone take 0.9%. For the same reason each gate takes the
smallest cell of its function, at the strongest drive of that footprint
(``inv_2``, ``or2_2`` and ``mux2_2`` have the footprint of their ``_1``
cells). The buffer is a ``buf_4``, so that a change can drive a long net.

Every input of a group, the flip-flops' clock, data, scan and reset pins
included, is tied low to the group's ``LO`` tie output, and no output is
connected. The tie pin may drive 1.79 pF and a group loads it with less than
0.1 pF. The flip-flops' clocks are tied rather than joined to the nearest leaf
of the tree. The trees then carry no load for them and the clock schedule and
clock power are those of the logic alone. The cost is borne by a change that
uses a spare flip-flop: it must cut the tie of the clock pin and route that
pin to a leaf net of its domain, with a clock arrival that the change must
time.

Spares are created after global placement, fixed in place (FIRM), and named
``spare_`` with their tile, their function and an index
(``spare_x07_y05_nand2_1`` is the second NAND2 of the group in column 7, row
5). Their
gates, tie cells and tie nets are kept from every repair and resizing step
by dont_touch. The flip-flops are not, since the clock tree builder stops on
such a flip-flop, but their tied inputs keep them out of every timing path,
every tree and the scan chains, which are stitched before the spares are
made.

Power grid
----------

Met1 rails, met4 vertical straps and met5 horizontal straps. The macros block
met4, so the met4 straps stop at the macro halos, and the met5 straps run
across the whole die and reach the macros' met4 supply bars near their east
and west edges. The block is fed only at its edge, from pins at both ends of
the straps, and those points are the sources of the IR-drop analysis. The
static drop may be 3% of 1.80 V (54 mV) on each of VPWR and VGND at the
typical corner, with 5 mW in each macro (60 mW for the twelve). The drops of
the block and of the chip's grid above it add, so the 3% is shared between the
two levels. The block is held to the whole 3% at its own level, and the
Integration notes give the share that its measured drop takes.
