Release 2.1 mends
=================

Directed tests at the ports of Release 2.0 (commit ``006bd31``) showed four
faults, each with input that the Interface allows. Each was mended in the RTL
at its cause (commit ``46ef45e``), and each has a directed run in the
testbench that fails on the RTL of Release 2.0 and passes on the mended RTL
(commit ``9d472c1``). Every figure below is from the simulator with seed 1, unless
another run is named.

Results lost in a readout reset
-------------------------------

With results waiting in the result FIFOs and ``ro_ready`` high, the readout
took a new word from the FIFOs on the edge on which ``run`` fell. From that
edge on ``ro_valid`` was low, and one edge later the reset cleared the output
register, so the word's one or two results were never offered:

.. code-block:: text

   case ready_high_phase0: no result for query track 6 tag 49 ... accepted at 3149.2 ns, 150 core cycles after the reset

``run`` is the AND of the second and third synchroniser stages, and no
synchronised signal falls earlier, so the refill cannot stop one edge sooner.
The port instead follows ``run`` one edge later (``port_run``), so the word
loaded on the last edge is offered once and is delivered when ``ro_ready`` is
high. The readout's transfers now stop within four edges of the fall, one
more than the link and core domains. The configuration registers are loaded
from the configuration FIFO in the same way, but a packet taken on that edge
is applied and then cleared by the reset like any earlier packet, so they are
unchanged.

The run ``reset_ro_refill`` makes 40 readout resets, at 8 phases of
``rst_ro_n`` against ``clk_ro`` and with 5 patterns of ``ro_ready`` around the
fall, each with one word in the output register and 12 or 13 results in the
FIFOs. On Release 2.0 it fails in the 24 cases in which ``ro_ready`` is high
on the second edge (48 errors), and it passes on the mended RTL.

FIFOs out of step after resets that meet
----------------------------------------

Each side of a FIFO between two domains cleared its own pointer on its own
view of the two resets, through separate synchronisers, so near the edges of
the overlap one side cleared and the other did not. The readout then offered
never-written slots and results that had already been delivered, and the
ingest stored stale hits in new crossings or missed new ones:

.. code-block:: text

   ERROR: word XxxxxxxxxxxxxxxxXxxxxxxxxxxxxxxx offered with unknown bits
   ERROR: result for track 0, which no query carries: status 0 track 0 hit (0,0,0) chi 0 candidates 0

One clear handshake (``tha_fifo_clear``) now serves each group of FIFOs
between the same two domains. The write side asks for the clear while it is
stopped and sees the read domain's reset; the read side clears on the request
and answers; the write side clears on the answer and drops the request. Both
sides hold their ports until the other has answered, so a clear that starts
completes on both, at any offset between the resets.

The run ``reset_overlap`` sweeps one reset against the other in 3 ns steps,
in both orders, for the result FIFOs (43 ns before to 41 ns after the first
reset ends) and for the link and configuration FIFOs (37 ns before to 35 ns
after). On Release 2.0 all four cases fail (663 errors, at offsets of about
-28 to +23 ns for the result FIFOs and -25 to +23 ns for the link FIFOs), and
it passes on the mended RTL, in the simulator and in Verilator.

A link taken for silent while held back
---------------------------------------

One timer counted every cycle in which any link waited and no crossing
closed, and at its end marked silent every enabled link whose head was empty
at that moment. A link whose hits the ingest held back for want of bank room
built up the count, and when its FIFO was empty for a moment while it
refilled, it was marked silent, so its later crossings closed without it:

.. code-block:: text

   ERROR: wrong result at 10623.9 ns for query track 7 tag 65 ...: seen status 1 track 7 hit (0,

Each link now counts its own quiet cycles, only while it is enabled, and a
cycle in which its head holds a word restarts the count.

The run ``silent_held`` has the fault's case (bank 0 full, its retirement
held by searches, ``fe_ready[2]`` low for 44 to 91 cycles), a slow link that
must not be taken for silent, a link that stops, whose crossings must then
report status 3, and a link enabled again while the others wait, whose hit
must be stored. On Release 2.0 the first two cases fail (15 errors), and it
passes on the mended RTL.

A query answered from a newer crossing
--------------------------------------

A query kept the two crossing bits above its tag from its transfer, and the
lookup took its crossing as stored when the index entry held the same two
bits. After a wait of 1,024 closes the entry of the newer crossing matched.
The query queue now counts the waiting queries entered before each of the
last two steps of the newest closed crossing's upper bits, and at each step
marks those that entered three steps before, which have waited over 512
closes. The marked queries are the oldest and answer status 2.

The run ``long_wait`` holds ``ro_ready`` low for waits of 300, 700, 1,024,
1,140 and 2,100 crossings. On Release 2.0 the last three cases fail (555
errors), and it passes on the mended RTL.

Review and checks
-----------------

An independent review of the four mends (Design review, M1 and M2) found that
the quiet count of a link also ran while the link was disabled, and the count
now needs the link's enable (the case ``enabled_again`` of ``silent_held``).

Sign-off takes at most twelve runs in one bench:

.. code-block:: text

   fail bench/runs: 15 runs (at most 12)

``reset_overlap`` joins the eleven runs of the bench, and the other three
stand in a second bench entry, which sign-off counts for coverage and mutants
but does not run on the netlists. ``make check-bench-runs`` runs them on the
RTL in CI and in ``make signoff``, and ``make check-cases-bench`` runs all
four on the RTL of Release 2.0 and fails unless each fails in its named cases.

Sign-off's mutant run on the mended RTL leaves two survivors among the control
mutants: the lane's product valid bit without its reset, as before, and the
pair valid bit of lane pair 0 stuck at 1 in front of its first lane. Neither
shows at the ports (Testbench, Surviving mutant), and both stay listed.
