Close bound across links
========================

The close bound of the Interface (Crossings and hit storage) counted from
"the word that closes it" and counted only the earlier words in that word's
link. The word that closes a crossing in the ingest is the later-crossing
word that reaches the head of its link last, which a user cannot see: the
Interface leaves the interleaving of different links free, and a bank takes
two hits a cycle, lowest link first, so one link's hits can hold back
another link's marker that was transferred earlier. The bound therefore
named a word that the ports do not show, and its term for earlier words
missed the hits of other links for the same bank (run record Close bound
for skipped crossings, Earlier words behind other links' hits).

The Interface now names the closing word by its transfer, the last to be
transferred of the enabled links' first words of a later crossing, and
counts the earlier words waiting in every link's FIFO at that transfer, one
core cycle each. The base of 10 core cycles and the two cycles for each
skipped crossing are as before. The RTL is unchanged.

Measurement
-----------

``make probe-close-bound`` runs ``tb/probes/close_bound_tb.sv`` at commit
``a7d8049`` (RTL as in Release 2.1) at ``LANES`` = 4, 6 and 8. As before it
first closes 260 crossings of four hits each, so that every bank holds 63
live crossings. In each row every link then sends some hits of the oldest
open crossing and a marker of the crossing after the skipped ones. The
probe takes the last marker transferred as the closing word, counts the
hits still in any link's FIFO at that transfer (the waiting words), and
reads the ``clk_core`` edge on which the ingest's newest closed crossing
becomes the last skipped one. A query captures that crossing on its
transfer edge, so it sees the close one edge later, and the margin below is
counted to that edge.

- Markers alone: 18 skips of 0 to 126, three phases each; links 0 to 2 send
  a marker, link 3 the same marker 47 ``clk_fe`` edges later.
- Several links waiting: for the same skips, links 0 to 2 send e + 4 hits
  and link 3 sends e (e = 3, 6, 12) from five edges later, three phases
  each. Then links 0, 1 and 3 send 12 hits and a marker from one edge on,
  and link 2 sends its marker alone on the next edge: 30 rows with 8
  skipped crossings and 6 with 1.
- Mixed rounds: 400 rows from a fixed pseudo-random sequence. Three links
  send 6 to 12 hits, the fourth 0 to 10, each from 0 to 3 edges after the
  row's start with its own phase, and 0 to 30 crossings are skipped. The
  closing link was link 0 in 111 rows, 1 in 106, 2 in 93 and 3 in 90; up to
  16 words were waiting.

The three lane counts gave the same figures. No bank was full in any row.

.. code-block:: text

   fill: newest closed 259, live crossings by bank 63 63 63 63
   summary lanes 8, closing word alone: 54 rows, 0 past 10 + 1 per waiting word + 2 per skipped crossing (worst margin 1.74 core cycles), 0 past 10 + 1 per waiting word of the closing link + 2 per skipped crossing, 42 past 10 + 1 per waiting word + 1 per skipped crossing
   summary lanes 8, words of several links waiting: 198 rows, 0 past 10 + 1 per waiting word + 2 per skipped crossing (worst margin 4.02 core cycles), 60 past 10 + 1 per waiting word of the closing link + 2 per skipped crossing, 111 past 10 + 1 per waiting word + 1 per skipped crossing
   summary lanes 8, mixed rounds: 400 rows, 0 past 10 + 1 per waiting word + 2 per skipped crossing (worst margin 4.04 core cycles), 25 past 10 + 1 per waiting word of the closing link + 2 per skipped crossing, 300 past 10 + 1 per waiting word + 1 per skipped crossing
   summary lanes 8: 0 cycles with a full bank

None of the 652 rows closed past the bound as now written. Counting only the
closing link's waiting words, 85 rows closed past it.

.. list-table:: Three links' hits ahead of a fourth link's lone marker
   :header-rows: 1

   * - crossings skipped
     - first query edge that sees the close, core cycles after link 2's marker
     - waiting words at that marker
     - bound as now written
     - closing link's words only
   * - 8
     - 30.46 to 31.40
     - 9 to 12
     - 35 to 38
     - 26, missed
   * - 1
     - 15.44 to 16.34
     - 9 to 12
     - 21 to 24
     - 12, missed

At the lone marker's transfer 9 to 12 of the 36 hits were still waiting;
the links send one word per ``clk_fe`` cycle while the bank takes two hits
per core cycle.

Not checked
-----------

- The probe sends no queries. The query edge is the close edge plus one,
  from the capture of the newest closed crossing in the query queue's input
  register.
- The probe counts a word as waiting until the ingest reads it from the link
  FIFO. No row had an enabled link disabled, a silent link, or a retirement
  waiting for a search.
- The rows cover the interleavings that these patterns make, not every one
  that the Interface allows. The worst margin with words of several links
  waiting was 4.0 core cycles, and no tighter figure is stated.
