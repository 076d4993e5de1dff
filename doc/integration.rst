Integration notes
=================

Alrakis-THA is delivered as one hardened block, ``alrakis_tha``, in sky130hd
with twelve SRAM macros. The chip receives its GDS and abstract LEF, a Liberty
timing view and parasitics for each of the corners ``ss_100C_1v60``,
``tt_025C_1v80`` and ``ff_n40C_1v95``, the routed netlist with and without
supplies, and the constraints of the functional and shift modes.

Figures below come from ``make signoff`` on a clean checkout of commit
``4a04c53``, Release 2.1 (run record Release 2.1 sign-off), unless another
run is named. The block's open items are listed in the README and in
``signoff/pending``.

Against Release 2.0
-------------------

Release 2.1 is laid out again from the RTL, with the outline, every signal
pin and the spare grid of Release 2.0, so the chip's floorplan and routing to
the block stay as they are. Its views are built by ``make handoff``, and
``make view-diff`` compares them with another release's.

.. list-table::
   :header-rows: 1

   * - view
     - against Release 2.0
   * - abstract LEF
     - the outline, the 391 pins (shape, layer, direction and use) and the
       obstructions equal; the antenna figures of 327 pins differ, since the
       routing behind them is new
   * - Liberty, each corner
     - written on a new layout, so every arc moved. The setup constraint of
       ``rst_core_n`` rose from -2.12 to +1.05 ns at ss (lightest index
       point), since the first synchroniser stage of the core reset now
       stands farther from its pin; it stays within the budget of one period.
       The ``scan_out`` arcs moved by up to 2.8 ns with the ends of the
       chains, and the output transitions of the ports are given on other
       index points, with the largest changes at the heaviest loads. The
       area is 4,156,976 um\ :sup:`2` (4,158,524).
   * - SDC of each mode
     - the same budgets, with reference registers chosen on the new layout
   * - GDS, DEF, netlists, parasitics
     - the new layout

Outline and pins
----------------

The die is 2,120.14 x 2,461.60 um (5.219 mm\ :sup:`2`) with its origin at the
lower-left corner (run record Outline at 55% utilization). The height is set
by the stack of macros, and the width by the synthesized cell area, so the
width follows any change of the netlist. Signals use met1 to met4, and the
supply grid uses met4 and met5.

Each interface has its own edge. Horizontal pins (west and east) are on met3
and vertical pins (north and south) on met2. Spans are in um along the edge
from the lower-left corner.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span
   * - west
     - ``fe_data``, ``fe_valid``, ``fe_ready``, ``clk_fe``, ``rst_fe_n``
     - met3
     - 67.26 to 1,932.80, beside the bank block
   * - north
     - ``q_data``, ``q_valid``, ``q_ready``, ``clk_core``, ``rst_core_n``
     - met2
     - 27.60 to 2,091.62, over the north row of macros
   * - east
     - ``ro_data``, ``ro_valid``, ``ro_ready``, ``clk_ro``, ``rst_ro_n``
     - met3
     - whole edge
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``clk_scan``
     - met2
     - 155.94 to 1,602.18, under the bank block

On the north edge each 32-bit word of ``q_data`` stands in bit order, bit 0
to the west, over the data inputs of the queue macro that stores it:
``q_data[31:0]`` within 655.68 to 855.68, ``q_data[63:32]`` within 1,183.76
to 1,383.76 together with ``q_valid`` and ``q_ready``, and ``q_data[95:64]``
within 1,711.84 to 1,911.84. ``clk_core`` stands within 1,019.61 to
1,099.61, in the middle of the north row. The exact position of every pin is
in the LEF.

The abstract obstructs nwell, pwell, li1 and met1 to met5 over the whole
outline, so the chip can't route any signal or supply across the block on any
layer. It reaches the signals at their pins on the edge and the supplies at
the strap ends on the edge (see Power).

Clocks
------

The three functional clocks are asynchronous to each other, and the block
synchronises every crossing. Each clock pin drives a clock mux at the root of
its tree, placed beside the pin, which passes ``clk_scan`` instead while
``test_mode`` is 1. The constraints take every clock at a 50% duty cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 20 48

   * - clock
     - period
     - pin edge
     - insertion window, ss, every sink including the memory clock pins
     - latest measured at ss
   * - ``clk_core``
     - 9.615 ns
     - north
     - 3.0 to 4.2 ns
     - registers 3.27 to 3.82 ns, memory clock pins 3.42 to 4.12 ns, on
       sign-off's parasitics
   * - ``clk_fe``
     - 12.5 ns
     - west
     - 3.0 to 4.2 ns
     - registers 3.31 to 3.78 ns on sign-off's parasitics
   * - ``clk_ro``
     - 12.5 ns
     - east
     - 3.0 to 4.2 ns
     - registers 3.66 to 3.72 ns on sign-off's parasitics
   * - ``clk_scan``
     - 40 ns
     - south
     - shift only, through the three root muxes
     - not measured

The window is the one that the chip's top tree is built for, so that the block
is balanced with its neighbours by the arrival at its clock pins. Every sink
of the three trees lies inside it. The figures are insertion delays without
the on-chip variation derates, the mean of the early and late arrival under
the constraints' 5% derates; the late arrivals of the bank ``clk1`` pins lie
5% after these figures. The views give each clock's insertion delay at their clock pins
(``min_clock_tree_path`` and ``max_clock_tree_path``).

The clock schedule has one offset inside the block: the ``clk1`` pins of the
eight bank macros arrive 0.5 ns after the mean of the core registers. The
Clock schedule document gives the offset, its sinks and the path that needs
it. The offset is realised within 0.095 ns of plan on sign-off's parasitics,
against a tolerance of 0.15 ns. The chip sees it only through the views.

Port budgets
------------

A budget counts from the mean clock arrival at the registers of the port's
domain. In the constraints each ``set_input_delay`` and ``set_output_delay``
names, by ``-reference_pin``, the clock pin of the register whose latency lies
nearest that mean, so a budget is measured from the clock at the block's
registers and not at its clock pin. Every minimum is 0 ns. The budgets assume
that each input is driven by a ``sky130_fd_sc_hd__buf_2`` and that each output
drives 20 fF. The constraints hold every pin to a transition of 0.5 ns. Setup
was timed with 0.3 ns and hold with 0.05 ns of uncertainty.

.. list-table:: Functional mode (``test_mode`` and ``scan_en`` at 0)
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - ports
     - clock
     - input delay, max
     - output delay, max
     - note
   * - ``fe_data``, ``fe_valid`` in, ``fe_ready`` out
     - ``clk_fe``
     - 5.0 ns
     - 5.0 ns
     -
   * - ``q_data``, ``q_valid`` in, ``q_ready`` out
     - ``clk_core``
     - 4.3 ns
     - 4.3 ns
     -
   * - ``ro_ready`` in, ``ro_data``, ``ro_valid`` out
     - ``clk_ro``
     - 5.6 ns
     - 5.6 ns
     -
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``clk_fe``
     - 5.0 ns
     - 5.0 ns
     - no function
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``clk_ro``
     - 5.6 ns
     - 5.6 ns
     - no function
   * - ``scan_in[7:2]``, ``scan_out[7:2]``
     - ``clk_core``
     - 4.3 ns
     - 4.3 ns
     - no function
   * - ``rst_core_n``, ``rst_fe_n``, ``rst_ro_n``
     - own domain
     - one period of the domain from the pin
     -
     - no hold check

.. list-table:: Shift mode (``test_mode`` and ``scan_en`` at 1)
   :header-rows: 1
   :widths: 50 20 15 15

   * - ports
     - clock
     - input delay, max
     - output delay, max
   * - ``scan_in[0]``, ``scan_out[0]``, ``fe_data``, ``fe_valid``,
       ``fe_ready``
     - ``scan_fe``
     - 10.0 ns
     - 10.0 ns
   * - ``scan_in[1]``, ``scan_out[1]``, ``ro_data``, ``ro_valid``,
       ``ro_ready``
     - ``scan_ro``
     - 10.0 ns
     - 10.0 ns
   * - ``scan_in[7:2]``, ``scan_out[7:2]``, ``scan_en``, ``q_data``,
       ``q_valid``, ``q_ready``
     - ``scan_core``
     - 10.0 ns
     - 10.0 ns
   * - ``rst_core_n``, ``rst_fe_n``, ``rst_ro_n``
     - none
     - 40 ns from the pin, no hold check
     -

In shift, ``scan_core``, ``scan_fe`` and ``scan_ro`` are ``clk_scan`` at the
outputs of the three root muxes, one for each tree. The tester holds and
strobes the functional ports with the budget of the scan ports.

Timing views
------------

Each Liberty view models the block in the functional mode at one corner. The
views are written one corner to a session, because with several corners
loaded every model takes the slow corner's clock-to-output delays, which would
hide hold misses at the chip. Load each view as its own corner. The views
leave out the port drivers of the constraints, since the chip's own cells
drive these ports. Shift mode has no view, and is timed on the netlist with
its parasitics and the shift constraints.

The arcs of a view are referenced to the clock ports, and a view has no
reference register inside. A budget B of the constraints is therefore applied
at the clock port, moved by the latency L of its reference register at the
view's corner: an input takes an input delay of B + L and an output an output
delay of B − L. For setup, L is the late latency on inputs and the early one
on outputs, and for hold the other way round. ``make check-views`` compares
every view with the flat block in this way and fails on a port slack that
differs by more than 0.05 ns.

At ss the views check reads at least +0.542 ns of setup at every port of
the flat block, the least at ``q_ready``, and each view agrees with it within
7 ps. Sign-off's output checks read more than this rule, because they take
the reference register's late clock arrival for the required time where this
rule takes the early one (run record Hand-off parasitics from sign-off's
extraction). The output gate of ``q_ready`` takes its own copy of ``run`` from
a mux beside the synchroniser, so its path does not run through the fan-out
of ``run`` across the die.

Each reset input is timed at the chip as an input with 0 ns input delay
against its own clock, and with no hold check. This stands for the block's
bound of one period from the pin to the first synchroniser stage, because the
view already holds the capture latency in its reset arc.

The block's constraints apply a 5% derate (0.95 early, 1.05 late) on cells and
nets. The views carry it in the setup and hold arcs of their inputs, but their
clock-to-output arcs are written without it. The chip must apply the same
``set_timing_derate -early 0.95 -late 1.05``, which acts on cell and net
delays and leaves the timing checks alone, so that each path takes the derate
once.

Any arc of a view, or slack of the flat block, whose path passes through a
memory rests on the memories' typical-only model (see Memories) and is an
estimate.

Resets
------

Each domain has its own active-low reset. The pin is taken as data by the
first of three flops of the domain's synchroniser, so both the assertion and
the release act on the domain's clock edges. The clock of a domain must run
while its reset is low. Every reset must be held low for at least 8 cycles of
every clock, and at power-up all three are low together.

Within three rising edges after a reset input falls, the link and core
domains stop every transfer and their ready outputs are low, and within four
the readout does, whose ``ro_valid`` stays high one edge longer so that a word
loaded on the domain's last edge is offered once. A link word or query
transferred on those edges may be lost. The outputs stay low until at least
the third rising edge after the input rises. A transfer offered in the first
cycle after that is taken as soon as the ready or valid output is high.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - reset
     - what it clears
     - what continues
   * - ``rst_fe_n``
     - link input registers and configuration packet state, ``fe_ready`` low
     - the words already in the link FIFOs are taken, stored hits and queries
       are kept
   * - ``rst_core_n``
     - hit store, index, query queue, searches and configuration registers,
       ``q_ready`` low, queries not yet in the result FIFOs are lost without a
       result
     - link words wait in the link FIFOs, the result FIFOs deliver what they
       hold
   * - ``rst_ro_n``
     - the output register, whose word is lost if it was offered and not
       transferred, ``ro_valid`` low
     - results stay in the result FIFOs and leave once the reset ends

The FIFOs between two domains are cleared only when the resets of both their
domains overlap, and then on both sides inside one handshake, so the side that
keeps running never sees a pointer jump and result order is kept. After
overlapping resets the first transfer can take up to 8 cycles of the slower
clock longer. The Interface document (Resets) gives the full rules.

``test_mode`` may change only while all three resets are low. Under
``test_mode`` the synchronisers are bypassed and each reset pin drives the
register resets of its domain directly.

Test
----

The block has full scan with eight chains. In operation ``test_mode`` and
``scan_en`` must be held at 0, ``scan_in`` is ignored and ``scan_out`` carries
no function. For shift, ``test_mode`` at 1 turns every root mux to
``clk_scan`` and deselects both ports of every memory, and ``scan_en`` at 1
selects the scan input of every flop and opens every clock gate. Each chain
stays within one tree and shifts on ``clk_scan`` through that tree's root mux
at up to 25 MHz.

.. list-table::
   :header-rows: 1

   * - chain
     - tree
     - flops
   * - 0
     - ``clk_fe``
     - 2,374
   * - 1
     - ``clk_ro``
     - 170
   * - 2 to 7
     - ``clk_core``, one stripe of the die each, west to east
     - 2,444 each, but 2,440 in the chain whose ``scan_in`` stands furthest
       east (``scan_in[7]`` in the current pin placement)

The lengths follow from the 17,204 flops of the synthesized netlist and the
stitching rules. Chains 0 and 1 take every flop of their tree. The 14,660
``clk_core`` flops are sorted by position from west to east
and cut into six stripes of equal count, handed out in the order of the scan
inputs along the south edge, and the last stripe takes what remains. After the
clock trees each chain is reordered by clock leaf and keeps its flops. Every
chain ends on a flop that its domain reset clears and that samples no
asynchronous input, so ``scan_out`` is known from reset on.

The memories are not tested by scan. Only shift is constrained. A capture
cycle (``test_mode`` at 1 and ``scan_en`` at 0) is not timed by the block's
constraints.

After shift, hold the reset pins low for three edges of each clock once
``test_mode`` has fallen, and ignore the ready and valid outputs on the first
two edges of each clock, where they may be high. The synchronisers are on the chains, so a shift can
leave their first stages at 1, and ``run`` then stays high until the next edge
while the third stage still holds the logic in reset (Design review, B4).

Spare cells
-----------

The standard-cell area holds 151 groups of spare cells, 2,416 cells and
20,971 um\ :sup:`2` in all (1.9% of the standard cells), for fixes that are
made in metal only. Each group holds two inverters, two NAND2, two NOR2, one
AND2, OR2, XOR2, MUX2, AOI21, OAI21 and ``buf_4``, two ``sdfrtp_1``
flip-flops and one ``conb_1`` tie cell (Specification, Spare cells). The groups
stand on a grid of 15 x 17 tiles of 140.6 x 144.2 um, one a tile where the
tile holds rows, so every placed cell lies within 75 um in x and in y of a
group where the middle of its tile holds one, and within 100 um elsewhere.

.. image:: spares.png
   :width: 400
   :alt: spare groups, in red, on the tile grid over the placed layout

Every input of a group is tied low to the ``LO`` output of the group's tie
cell, and no output is connected. The cells are named
``spare_x<column>_y<row>_<function>_<index>`` and the tie net
``spare_x<column>_y<row>_tie_0_lo``. They are fixed in place, and no repair
step of the flow sizes, moves or buffers them. A change that uses them
keeps every cell, its place and the fill, so the base layers (diffusion,
poly, ``licon`` and ``li1``) stay as they are. It changes ``mcon``, met1 to
met4 and the vias between them on the nets it touches, and the router may
move the wires of neighbouring nets. met5 carries only the supply grid.

To use a spare gate, its input pins are cut from the tie net, which takes the
tie net's wire off those pins, and routed to their new drivers, and its output
is routed to its new loads. An unused input keeps its tie. Run record
Metal-only trial on the spare cells shows the procedure on a pair of
inverters.

A spare flip-flop needs more. Its clock, reset and data pins are tied low, so
its clock and reset ties and its data tie must all be cut. ``RESET_B`` goes to
a leaf of its domain's reset tree, or to the tie cell's ``HI`` output where the
flop needs no reset. ``CLK`` goes to an ungated leaf net of its domain that is
not a scheduled one, such as the bank ``clk1`` nets, and the change must time
the new sink against the insertion window and the skew. ``SCE`` and ``SCD``
stay tied, so the flop stays off the scan chains. The clocks were tied rather
than hung on the trees so that the clock schedule and the clock power of the
logic carry nothing for the spares.

Power
-----

The block has one supply pair, VPWR and VGND, at 1.80 V nominal. The memories
take their ``vccd1`` and ``vssd1`` from the same nets. Inside, met1 rails run
along the rows, met4 straps 1.6 um wide run north to south and stop at the
macro halos, and met5 straps 3.2 um wide run west to east across the whole
die. VPWR and VGND alternate, each net at a pitch of 80 um on met4 and 60 um
on met5.

The block is fed only at its edge. Each strap that reaches the edge ends in a
pin 4 um deep: met4 pins on the north and south edges and met5 pins on the
west and east edges. On the current die these are 135 VPWR and 133 VGND pins,
as ``scripts/supply_feeds.tcl`` lists them from the layout for the sign-off
configuration.
The chip's straps must end on these pins, since the abstract obstructs met4
and met5 over the whole block. The block's IR-drop analysis holds every one of
these pins at the supply, so a chip that leaves some unconnected must expect
more drop inside the block than measured.

The static IR-drop limit is 3% of 1.80 V (54 mV) on each rail, and the drops
of the chip grid and of the block add. The block's static drop was measured at
7.24 mV (0.40%) on VGND and 7.72 mV (0.43%) on VPWR at the typical corner, with
259.9 mW in the block and 5 mW in each memory. This level takes 0.43 points
of the 3%, which leaves 2.57% (46.3 mV) to the chip's grid up to the block's
edge pins. The 5 mW for each
memory is the specification's figure, not a measurement.

Memories
--------

The memories are ``sky130_sram_2kbyte_1rw1r_32x512_8`` (eight, in the banks)
and ``sky130_sram_1kbyte_1rw1r_32x256_8`` (four, the index and the query
queue).

The kit gives a Liberty file of these macros for the typical corner only
(1.80 V, 25 C). It is used at every corner, with a derate of 0.90 early and
1.10 late on the macros in place of their missing corners, and every figure
through a memory is an estimate.

Read data of every memory appear after the falling edge of its clock, and the
capture registers beside the macros take them at the next rising edge, so a
read has half a period. Any duty-cycle error of ``clk_core`` at the chip comes
out of that half period and is not covered by the block's sign-off.

The kit's Liberty limits the transition at ``addr0``, ``addr1`` and
``wmask0`` to 0.04 ns, the last point of the macros' own tables, and no cell
of the library meets it. The flow reads copies of the Liberty without that
limit, the constraints hold these pins, like every other, to 0.5 ns, the
macros' own limit on their other inputs, and the sign-off configuration lists
them with that reason. Timing at these pins is extrapolated past the tables.
A chip that times the flat block with the kit's own memory Liberty will see
every one of these pins as a transition violation.

Rebuilding the views
--------------------

.. list-table::
   :header-rows: 1

   * - command
     - what it builds
   * - ``make views``
     - the abstract LEF, the Liberty view and parasitics for each corner, and
       the constraints of both modes
   * - ``make handoff``
     - the views, and the GDS, DEF and both netlists of the routed block
   * - ``make check-views``
     - checks the LEF against the routed DEF and the GDS (outline, pins, edges,
       layers, obstructions), each Liberty view against the flat block at ss,
       tt and ff, and each mode's constraints on the delivered netlist
   * - ``make view-diff REFERENCE_VIEWS=DIR``
     - compares the LEF and each Liberty view with those of another release
       in ``DIR``, arc by arc

``make views`` and ``make handoff`` first rebuild any stage of the flow whose
inputs have changed. ``make check-views`` builds nothing and reads the files of
``make handoff``, which stand in ``build/alrakis_tha/handoff``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``alrakis_tha.lef``
     - abstract with pins and whole-outline obstructions
   * - ``alrakis_tha_ss_100C_1v60.lib``, ``alrakis_tha_tt_025C_1v80.lib``,
       ``alrakis_tha_ff_n40C_1v95.lib``
     - Liberty view of the functional mode, one corner each
   * - ``alrakis_tha_ss_100C_1v60.spef``, ``alrakis_tha_tt_025C_1v80.spef``,
       ``alrakis_tha_ff_n40C_1v95.spef``
     - parasitics extracted from the routed DEF by OpenROAD with the kit's
       maximum, nominal and minimum RC rules and cut resistances, exactly as
       sign-off extracts them
   * - ``alrakis_tha_func.sdc``, ``alrakis_tha_shift.sdc``
     - constraints of each mode, with the reference registers of the budgets
       chosen at ss on the routed block
   * - ``alrakis_tha.gds``
     - layout, merged with the cells and memories
   * - ``alrakis_tha.def``
     - routed layout
   * - ``alrakis_tha.v``
     - netlist without fill, tap and decap cells
   * - ``alrakis_tha_pg.v``
     - netlist with supplies, for LVS
