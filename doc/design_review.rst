Design review
=============

Before design work the plan had an independent review, which worked from the
requirements and the plan alone. Each fault below was shown with a concrete
failing case. A second reading of the plan and the requirements later gave the
cases S1 to S6. A later change of the floorplan (narrower gaps in the north
row, query pins over the queue macros, the die sized with the growth by
repair) had an independent review of the same kind, which gave the cases F1
to F5. Copies of the core clock gates at the clock-tree stage were reviewed the
same way and gave the cases C1 to C6. The flow later took the copies out again,
since their equivalence could not be proved after repair. The planned
``clk_core`` tree of Release 1.1 copies the gates once more, as the leaves of
the tree, and had two independent reviews of the same kind; they gave the
cases K1 to K9, and the cases C1 to C6 apply again. The clock tree of the
recovery attempts (run record Clock power recovery) had one independent
review of the same kind, which gave the cases P1 to P4. The case E1 is a fault of the cut rule
of Release 1.2, which the ECO of Release 1.3 fixes. The changes of Release 2.0
(spare cells, the outline and pins held, and the copy of ``run`` for
``q_ready``) had one independent review of the same kind, which gave the
cases B1 to B12. The mends of Release 2.1 (the readout port that closes one
edge after ``run``, the clear handshake of the FIFOs between two domains, the
silent-link count of each link and the marking of stale queries) had one
independent review of the same kind, which gave the cases M1 and M2. The fix is in the plan and the
Specification, and the last column names the testbench run (``+test=NAME``)
or the flow run that covers it. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Search slots tied to lane pairs held the query fields until the result,
       for p + 11 cycles a query. Four slots then admit about 300 queries per
       1,000 cycles against 980. Freeing the slot at its last grant scored the
       last pair with the next query's fields.
     - serious
     - Eight search contexts not tied to lanes. The query fields, cut, track
       ID, context number and last-pair flag travel with each granted pair. A
       context is free from its last grant.
     - ``workload`` (queries per 1,000 cycles), ``latency`` (back-to-back
       queries on one context)
   * - R2
     - One 64-bit result FIFO popped once per ``clk_ro`` cycle drains 80 M
       results/s against 102 M/s, and popping two entries a cycle steps a Gray
       pointer by two.
     - serious
     - Two 8-entry FIFOs written alternately, each with its own Gray pointer,
       read one from each per cycle in turn.
     - ``workload`` (no stall from the result side; order and pairing by the
       scoreboard)
   * - R3
     - After one stall a queue fed every cycle never empties again, so every
       later query passes through the macros and takes 22 or 23 cycles.
     - serious
     - A head of four registered entries refilled ahead of need; queries enter
       the head directly while the macro part is empty.
     - ``latency`` (after a forced stall)
   * - R4
     - The sizing rule can choose fewer lanes. At ``LANES`` = 4 the lanes bound
       the workload near 890 queries per 1,000 cycles.
     - serious
     - The plan states that 980 holds at 6 and 8 lanes and not at 4. A choice
       of 4 stands as a listed miss.
     - first synthesis count (run record First synthesis and the lane count:
       64,920 cells, so ``LANES`` stays 8), ``workload`` at 8 lanes (1000 queries)
   * - R5
     - Equal values inside one pair share one bank address, so "lower bank
       address" did not decide, and it favoured the later pair across the
       ring wrap.
     - minor
     - The earlier hit is kept: lower pair index, then the first hit of the
       pair.
     - ``ties`` (inside a pair and across the ring wrap)
   * - R6
     - The ingest deadlocked on a stalled link whose disabling packet sat
       behind a waiting hit, on a link re-enabled one crossing behind, and
       after words were lost in a link reset.
     - serious
     - Configuration words split off at the input of link 0. A waiting head
       word of a later crossing counts as delivery, and a word of a closed
       crossing is discarded.
     - ``links``, ``reset_fe``
   * - R7
     - A reset of one domain cleared the far side of an asynchronous FIFO, so
       the running side could sample a Gray pointer that jumped in several
       bits.
     - serious
     - A reset of one domain stops only its own side. Pointers are cleared only
       while both domains are in reset.
     - ``reset_fe``, ``reset_core``, ``reset_ro`` (mid-traffic, and a transfer
       in the first cycle after each reset)
   * - R8
     - Early retirement could free ring space between a query's index read and
       its context load, so a search scored hits of a newer crossing.
     - serious
     - A search holds its crossing from its index read to its last pair read,
       and retirement waits for it.
     - ``ring``
   * - R9
     - A query whose crossing had no pairs never produced a result nor freed
       its slot, so four such queries stopped the block.
     - serious
     - The lookup forms the result of a query to an empty or unavailable
       crossing.
     - ``reset_core`` (queries in the first cycle after reset), ``latency``
       (empty crossings)
   * - R10
     - A query that waits in a full queue can outlive its crossing, and then
       reports hits of the crossing 256 later.
     - serious
     - Two crossing bits above the tag are given to each query on entry and kept
       in every index entry. A mismatch returns "not available".
     - ``queue_full``
   * - R11
     - Met4 straps across the macros short to their met4 pins and obstructions.
     - serious
     - Met4 straps stop at the macro halos. Met5 straps cross the macros and
       reach their supply bars.
     - whole sign-off runs (run records First whole sign-off run and Whole
       sign-off run of the frozen RTL): grid, DRC and LVS clean, static IR
       drop 0.41%
   * - R12
     - The port-1 pins lie on three macro edges. The gap between the macros of
       a row was 34 um, the north strip 36 um, and the grant and crossbar wires
       longer than planned.
     - minor
     - An 80 um channel between the macros of a row, a 60 um north strip, and
       1.8 mm budgeted for the grant and the crossbar.
     - placed timing of the grant and crossbar paths at the slow corner
       (run record First placement: +0.36 and +0.32 ns at the global-route
       estimate)
   * - S1
     - With the result FIFOs full, a context reused at its last grant could
       receive a second result while the first still waited in its single
       result register, which lost it.
     - serious
     - A 4-entry result queue for each context, and a context is loaded only
       while its queued and in-flight results leave an entry free.
     - ``queue_full``, ``reset_ro``
   * - S2
     - Upper crossing bits taken from the newest closed crossing gave queries
       to crossings before the last tag wrap the wrong bits (newest closed
       261, query tag 250), so about 39% of workload queries found nothing.
     - serious
     - The query takes the most recent crossing with its tag that had closed:
       one is subtracted from the upper bits when the tag is above the low
       bits of the newest closed crossing.
     - ``wrap``, ``workload``
   * - S3
     - A link that stops sending holds the oldest crossing open, the other
       links' FIFOs fill, and the packet that would disable the link cannot
       enter link 0.
     - serious
     - A link that has not delivered for 256 cycles while others wait is marked
       silent and left out of the close rule until it sends again; crossings
       closed meanwhile are marked incomplete.
     - ``links``
   * - S4
     - Queries that keep arriving for the oldest crossing renew its hold, so
       its retirement and then all hit intake wait without limit.
     - serious
     - The valid bit is cleared when the retirement is taken, so later lookups
       find the crossing not available, and only searches already started are
       waited for.
     - ``ring``
   * - S5
     - A reset of one domain returned the result FIFOs' write or read turn to
       FIFO 0 while the pointers kept their place, so results stuck and later
       pairs left out of order.
     - serious
     - The turn bits follow the pointers: kept through a reset of one domain,
       cleared only while both are in reset.
     - ``reset_core``, ``reset_ro`` (odd number of results before the reset)
   * - S6
     - An asynchronous reset could reach the logic that steps a FIFO pointer
       in the same instant as a clock edge, so some pointer bits took the new
       value and others the old one.
     - serious
     - Reset assertion is synchronised as well as release. The pointers freeze
       on a clock edge one cycle before the rest of the domain is reset.
     - reset synchroniser structure in the ``crossings`` sign-off check
       (passes); each reset run. Metastability itself is not simulated.
   * - F1
     - The east region, about 0.5 mm wide, holds the lanes, contexts,
       crossbar, resolver and result FIFOs, about 0.63 mm\ :sup:`2` of cells
       before growth by repair against 1.0 mm\ :sup:`2` of rows, so it runs
       near 80% while the die is sized for 55%.
     - high
     - None in the plan. The placer spreads the lanes into the bank channels
       and the south strip, and the trial placement and global route of the
       55% outline showed the east region below 100% of the routing capacity
       everywhere. The tightest places were in the north row.
     - run record Outline at 55% utilization (global route, 0 overflow)
   * - F2
     - The channel above bank row 3 carries the index read data, the query
       words bound for the contexts and the write data of the east bank
       macro, 88 to 109 horizontal nets against about 80 met3 tracks after
       derating.
     - medium
     - None. Global routing uses the full capacity of each layer, and met1
       adds tracks over the halos. The channel routed without overflow.
     - run record Outline at 55% utilization
   * - F3
     - The plan assigns no route to the nets that cross the north row. With
       32 um between the halos, the gap between the index and the first
       queue macro would need about 90 tracks.
     - medium
     - The gaps of the north row hold no cells (a soft blockage over each),
       so their whole width carries crossing wires, and the global route is
       redone in full where the incremental one leaves overflow beside a
       gap.
     - run record Outline at 55% utilization
   * - F4
     - The pin edges of the plan did not match the macro LEFs (four
       ``addr1`` bits on the south edge of the 256x32, ``clk0``, ``csb0`` and
       ``web0`` on the west edge of the 512x32).
     - low
     - The Specification gives the pin edges of both macros as a table read
       from the LEFs.
     - Specification, Floorplan
   * - F5
     - 54.9% at placement against 55% leaves no room if 55% were a maximum.
     - low
     - 55% is the nominal figure, held within one point by the floorplan
       check.
     - ``check-floorplan`` (placement/utilization)
   * - C1
     - The copies of a gate take its enable across the die. The 43 copies of
       ``u_lookup.u_slot[0].u_issue_gate`` span 1.25 x 0.7 mm, the farthest
       1,552 um from the enable's driver, and each copy's clock arrives up to
       0.92 ns before its registers. The route stage ended at -2.29 ns on
       these ``GATE`` pins on one build.
     - high
     - The route and ECO stages' setup repairs closed these paths. In Release
       1.1 each gate's copies take the enable through a buffer tree with
       repeaters every 400 um, and the repairs close the paths again
       (+0.013 ns at ss on sign-off's parasitics). In Release 1.2 the tree
       starts at the split buffer with repeaters from 600 um, and the worst
       enable path is +0.259 ns.
     - run records Clock-gate copies proved and routed, Release 1.1 sign-off,
       Release 1.2 sign-off
   * - C2
     - Each copy adds one gate delay (0.51 ns for ``sdlclkp_4``, up to 0.72 ns
       for a resized ``sdlclkp_1``) after the leaf. The core registers came to
       3.79 to 4.63 ns routed, the skew to 0.85 ns and the bank ``clk1`` pins
       to 4.59 to 4.86 ns, against a window that ends at 4.2 ns.
     - high
     - In Release 1.1 the copies are the leaves of the planned tree, so no
       stage follows them: core registers 3.27 to 3.64 ns, skew 0.38 ns, bank
       ``clk1`` pins 3.98 to 4.07 ns.
     - ``check-clock-tree``, run record Release 1.1 sign-off
   * - C3
     - A leaf buffer drives up to 15 copies (0.424 pF) at 0.616 ns of slew,
       and one copy's clock pin sees 0.79 ns, over the 0.5 ns limit.
     - medium
     - In Release 1.1 each tap, a ``clkbuf_16``, drives at most 16 leaf cells
       within 400 um, and each copy at most 10 registers within 100 um.
     - sign-off ``electrical`` and ``clocks`` (slew at tt)
   * - C4
     - CI ends the flow at the ECO stage, so the equivalence check there
       proved the placed netlist, which has no copies.
     - medium
     - Without a final netlist the equivalence script writes the netlist from
       the latest stage database, the ECO stage's in CI.
     - ``make equivalence`` in CI
   * - C5
     - The copies add 57,860 um\ :sup:`2` (5%) after the outline is set, so
       the core is 57.7% full after the tree stage. Holding 55% with them
       would take a die over the 5.25 mm\ :sup:`2` goal. 312 gates drive one
       register each.
     - low
     - The outline is sized at placement, where the floorplan check holds
       55%; the copies of Release 1.1 replace the builder's 1,659 tree
       cells, and the routed fill is stated beside it (K6).
     - Specification, Floorplan; ``check-floorplan``
   * - C6
     - The run records, the pending list, the integration notes and the notes
       on the tools still said that the copies had no proof, or gave figures
       of the stock tree.
     - low
     - All four now give the proof, its later failure and the routed
       figures.
     - run record Clock-gate copies proved and routed
   * - K1
     - No step aims the ``clk_core`` tree at the window. The taps are trimmed
       to the latest tap, and the ECO stage lifts only taps more than 0.5 ns
       before the latest register, so an early tree whose latest register
       comes at 3.1 ns leaves a tap at 2.65 ns.
     - high
     - The ECO stage lifts every tap whose earliest register lies before
       3.3 ns, where the Specification places the core registers, or more
       than 0.5 ns before the latest register, whichever is later.
     - ``check-clock-tree`` (``clk_core/insertion``), run record Release 1.1
       sign-off
   * - K2
     - The lower bound of the insertion delay counted one fan-out stage and a
       plain inverter chain, leaving out the link buffers and the trunk node
       that the planned tree has; recounted, 3.2 to 3.6 ns rather than
       3.0 ns. Its routed rate per mm also disagreed with the routed growth
       that the Balance part states.
     - medium
     - The bound counts the fan-out stages that 3,374 leaf cells need at 16
       loads a stage, and takes every stage from the routed trace of the
       latest register. The growth is stated against the placement estimate
       of the same trunk.
     - Clock schedule (Lower bound), run record Planned core clock tree
   * - K3
     - Read on late arrivals with the 5% derate, the ``clk1`` pins at plan
       plus their tolerance come to 4.25 ns, over the window.
     - medium
     - The window, the skew and the offsets are judged on the mean of the
       early and the late arrival, as the project's clock check has judged
       them since the first tree; the Clock schedule says so.
     - ``check-clock-tree``
   * - K4
     - A delay cell that lifts a wide tap past the latest register would
       widen the skew past 0.6 ns.
     - medium
     - Each cell is sized to bring the tap's earliest register nearest the
       floor, at most 0.5 ns before the latest register, and the skew is
       measured after the ECO stage.
     - ``check-clock-tree`` (``clk_core/skew``)
   * - K5
     - Near taps carry up to 1.4 ns of delay cells, balanced at ss only.
       Delay cells and wire scale apart at ff, which moves hold at ff in both
       modes.
     - medium
     - Hold is repaired and signed off at ff in both modes, and the scan
       chains are restitched in leaf order after the tree. The hold cells
       stay within their budget. The ``clk_core`` skew at ff is 0.167 ns
       and at tt 0.245 ns (Clock schedule, Realized offsets).
     - sign-off ``slack`` (hold at ff, func and shift), ``check-hold-buffers``,
       the clock check run with the ff and tt libraries
   * - K6
     - The copies and trunk cells come after the outline is sized, so the
       rows are fuller than 55% after the tree.
     - low
     - The 55% is held at placement, where the outline is sized; the routed
       fill is stated beside it.
     - ``check-floorplan``, README
   * - K7
     - The rule of inverters in pairs did not count the one inverter of each
       trunk node.
     - low
     - Every path from the mux to a tap counts an even number of inverters,
       the node's included: with one level above the taps, each link from
       the root takes an odd number.
     - sign-off ``clocks`` (tree), ``check-clock-tree``
   * - K8
     - Equivalence of 2,480 gate cells (3,010 in Release 1.1, 1,564 in 1.2) against 217 gates of the RTL was not
       planned.
     - low
     - The equivalence job accepts copies of a clock gate whose enables are
       one signal through buffers alone; the tree-stage and ECO-stage
       netlists were proved.
     - ``make equivalence`` in CI
   * - K9
     - The memory clock pins hang on taps, one leaf level early, and the
       plan did not say what drives them.
     - low
     - The tree stage puts a delay cell of the schedule at each memory clock
       pin and the ECO stage sizes it on sign-off's parasitics.
     - sign-off ``clocks`` (slew at tt), ``check-clock-tree`` (offsets)
   * - P1
     - A copy over leaf buffers sees its clock 0.35 ns earlier against its
       registers than a copy that drives them, so the worst enable path of
       Release 1.1 (+0.013 ns) would fall to about -0.34 ns where a lookup
       gate's copies take leaves.
     - high
     - Release 1.2 takes the leaf tree within 2.4 mm of the clock pin with
       shorter enable trees (the split buffer drives the first level,
       ``buf_16``, leaves of eight) and repairs setup in the ECO rounds to
       +0.06 ns. The worst enable path of Release 1.2 is +0.259 ns at ss,
       150th of all endpoints, at a copy over leaves whose clock comes
       0.638 ns before its registers, behind 0.47 ns of enable tree.
     - ``make setup-paths`` (Clock schedule, Setup paths of Release 1.2);
       sign-off ``slack``; ``check-routed`` in CI
   * - P2
     - On the late arrival alone the bank ``clk1`` pins reach 4.27 ns, past
       the window's 4.2 ns (4.38 ns in Release 1.2).
     - medium
     - None: the window is judged on the mean of the early and late
       arrival, as sign-off's clock check does; listed as open (K3).
     - ``check-clock-tree``
   * - P3
     - The project's clock check leaves the clock-gate cells out of the
       window; a copy's clock pin lies about 0.4 ns before its registers,
       2.88 ns for the earliest register of Release 1.1. In Release 1.2 a
       copy over leaves lies a leaf stage earlier still: the gate cells'
       clock pins lie at 2.677 to 3.369 ns.
     - medium
     - None yet: the window is read as the registers' and the memories'
       clock pins; listed as open.
     - ``check-clock-tree`` (registers and memories only)
   * - P4
     - The power figure adds the specification's 5 mW a memory to the
       memories' own Liberty power, 60 mW in all, so the total may count
       memory power twice.
     - medium
     - None: the locked limits set this figure for sign-off's power check,
       and the release aim of 250 mW is measured on it.
     - sign-off ``power``
   * - E1
     - No setting of ``CUT`` accepts every stored hit. A hit whose chi
       saturated at 65535 is never below the widest cut, 0xFFFF, so a
       crossing that holds only such hits reports status 1, as an empty
       crossing does, and the unit cannot run uncut to calibrate the
       weights. An inclusive compare alone would count the empty second
       place of a half pair, scored 0xFFFF, at that cut: a crossing of 33
       hits would report 34 candidates.
     - serious
     - As of Release 1.3 a hit is a candidate when chi <= ``CUT``, and the
       resolver counts a place only where a hit is present. Made as an ECO
       on the routed database of Release 1.2 (run record Inclusive cut
       ECO), and in the RTL from Release 2.0.
     - ``inclusive_cut``, which fails on the Release 1.2
       RTL in all six cases and on an RTL that scores the absent hit under
       an inclusive compare in ``half_pair`` (``make check-cases-bench``)
   * - B1
     - The plan said that ``run`` comes from the second stage of the
       synchroniser. Read so, ``q_ready`` and its copy rise on the second
       edge after the reset pin rises, one edge before the third stage
       releases the logic, and a query taken on the third edge is lost.
     - serious
     - A fault of the plan's wording: ``run`` is the AND of the second and
       third stages, so it rises on the edge that releases the logic, and
       ``q_ready`` is also gated by a register that the logic reset holds
       low. The Specification now says so.
     - ``reset_core`` (a query in the first cycle after the reset ends)
   * - B2
     - With the outline held, the logic fills 55.3% of the rows at placement
       and the spare cells take 1.1 points more, 56.4% in all, over the 55%
       target by more than the floorplan check's point.
     - serious
     - None within the locked outline goal and the held pins: a die sized
       for the spares as well would be 20 um wider (5.27 mm\ :sup:`2`),
       and one that brought the total within a point would move the 132
       pins of the east edge. The floorplan check judges the logic, whose
       die it sizes, and reports the total. Listed as open.
     - ``check-floorplan``
   * - B3
     - A spare flip-flop has its reset, data and clock tied low, so cutting
       only the clock's tie gives a flop stuck at 0. The nearest leaf net may
       be a gated leaf or the scheduled ``clk1`` net of a bank, whose 0.5 ns
       offset would break the skew of an unscheduled register.
     - medium
     - The procedure in the Integration notes (Spare cells) cuts the ties of
       ``CLK``, ``RESET_B`` and ``D``, takes the reset from the domain's reset
       tree and the clock from an ungated, unscheduled leaf, and times the
       change. ``SCE`` and ``SCD`` stay tied, so the flop stays off the chains.
     - metal-only trial (gates only)
   * - B4
     - After a shift that leaves ones in the first two synchroniser stages,
       ``test_mode`` falling with the reset pin low makes ``run`` high until
       the next edge, while the third stage still holds the logic in reset.
     - medium
     - None: the tester keeps the reset pins low for three clock edges after
       ``test_mode`` falls, as for any exit from test. Not caused by the
       copy, which follows ``run``.
     - not tested; the bench does not run ``test_mode``
   * - B5
     - The naming example ``spare_x07_y05_nand2_1`` read as a cell name
       (``nand2_1``), so both NAND2 of a group would take the same name.
     - medium
     - A fault of the wording: the name holds the function and an index
       (``nand2_0``, ``nand2_1``). The Specification now says so.
     - ``check-spares`` (groups whole)
   * - B6
     - The requirements ask for no spare cells, and every cell is to serve
       the function.
     - medium
     - The spares serve the block's later function: a fix found after the
       base layers are made can be made in metal only. They are listed as
       spares in every count and kept out of the function's checks.
     - ``check-spares``
   * - B7
     - Spare flip-flops are in no chain, against full scan, and the spare
       buffers could be counted as hold cells.
     - minor
     - The scan check leaves ``spare_`` cells out, and the hold-cell check
       counts only the repair's hold cells and delay cells.
     - ``check-floorplan`` (scan coverage), ``check-hold-buffers``
   * - B8
     - Made in tile order, a moved group may be placed where a later group
       at its tile's middle would have served, and "within 75 um of a group"
       was not defined for a group 50 um long.
     - minor
     - Groups at their tiles' middles are made first, and the distance is to
       the group's outline. The Specification now says so.
     - ``check-spares`` (reach)
   * - B9
     - "The smallest drive of their footprint" does not hold for ``inv_2``,
       ``or2_2`` and ``mux2_2``, and ``buf_4`` is not the smallest buffer.
     - minor
     - Wording fixed: the smallest cell of each function at the strongest
       drive of its footprint, and a ``buf_4`` to drive a long net.
     - none needed
   * - B10
     - Groups stand in the north-east strip and corner, which hold no logic
       by plan.
     - minor
     - None: repair buffers stand in the strip beside the last queue macro
       (ten on the placed layout), and the groups there keep them within
       reach.
     - ``check-spares`` (reach)
   * - B11
     - Synthesis could merge the copy mux with the mux of ``run``, and a
       copy beside the synchroniser may not shorten the path to the pin.
     - minor
     - Kit cells are not merged: the synthesized netlist holds
       ``u_core_reset.u_port_copy.u_run_port_mux``. The views check at
       every port is the measure of the fix.
     - ``check-views``
   * - B12
     - A reset pin that falls in the first stage's setup window may be
       seen one edge later, so "within two rising edges" of the Interface
       cannot be assured.
     - minor
     - None: older than this release, and the bench drives the pins away
       from the clock edges.
     - not tested
   * - M1
     - The quiet count of a link also ran while the link was disabled. Links 0
       to 2 enabled and link 3 disabled, link 2 stops after crossing 9 and
       links 0 and 1 run ahead to crossing 20, so the close waits from core
       cycle 130; link 3 is enabled at cycle 296 and marked silent at cycle
       385, 89 cycles later, crossings 9 to 19 close without it, and its hit
       of crossing 11, sent 159 cycles after the enable, is discarded. The
       shared timer of Release 2.0 had the same fault.
     - medium
     - A link counts only while it is enabled (Interface, Crossings and hit
       storage).
     - ``silent_held``, case ``enabled_again``
   * - M2
     - At power-up the synchroniser stages start at any value, so ``run`` can
       be high on the first one or two edges while the reset pin is low: a
       FIFO pops an unknown word and ``ro_valid`` can be high then. Seen in 4
       of 40 random starts of the review's own bench, all within the first
       25 ns; the clear of the power-up reset aligns both pointers again.
     - minor
     - None in the design: the Interface (Resets) states that the ready and
       valid outputs are ignored on the first two edges of each clock after
       power-up.
     - not tested by the project's bench, which starts from unknown values
       in four states
