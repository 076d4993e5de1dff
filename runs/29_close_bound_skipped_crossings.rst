Close bound for skipped crossings
=================================

The Interface bounds how soon a crossing is closed for a query: 10 core
cycles after the transfer of the word that closes it, one more for each
earlier word in that link's FIFO, and one more for each crossing that the
word skips. The last term held only in the first 256 crossings after a core
reset. Once the store holds 256 crossings, which is the normal state from
about 6.4 us after every core reset, a word that skips four or more
crossings closes the last of them later than that term allows.

Cause
-----

A crossing closes into bank c modulo 4 only while that bank holds fewer than
64 live crossings (``age_due`` in ``rtl/tha_window.sv``). In the normal state
every bank holds 63 or 64, so each close past the first few waits until the
bank's oldest crossing is retired. Retirements run one at a time, each an
index read and a tail move of about two core cycles, and a close takes the
index port in its own cycle. Skipped crossings therefore close four in a
row, one for each bank with room, and then about one every two cycles. Only
in the first 256 crossings after a core reset does every close find room and
take one cycle.

The RTL is unchanged. The Interface (Crossings and hit storage) now gives
each skipped crossing up to two core cycles, with the base of 10 cycles and
the term for earlier words as before.

Measurement
-----------

``make probe-close-bound`` runs the probe ``tb/probes/close_bound_tb.sv``
on the RTL of commit ``1713db2`` at ``LANES`` = 4, 6 and 8. It closes 260
crossings of four hits each, so that the banks hold 63 live crossings each,
and then takes each skip of 0 to 126 crossings three times at different
phases. Links 0 to 2 send a marker of the crossing after the skipped ones,
and link 3 sends the same marker 60 core cycles later. The probe reads the
``clk_core`` edge on which the newest closed crossing in the ingest becomes
the last skipped one. A query captures that crossing on its transfer edge,
so it sees the close from the next edge on, one cycle after the figure
below. The three lane counts gave the same figures to the hundredth of a
cycle.

.. code-block:: text

   fill: newest closed 259, live crossings by bank 63 63 63 63
   skipped 4: edge 14.41 to 14.82 core cycles after the closing word
   skipped 126: edge 256.56 to 257.01 core cycles after the closing word
   summary lanes 8, closing word alone: 54 rows, 0 past 10 + 2 per skipped crossing (worst margin 1.71 core cycles), 42 past 10 + 1 per skipped crossing

.. list-table::
   :header-rows: 1

   * - crossings skipped
     - close edge, core cycles
     - first query that sees it
     - one more a skip
     - up to two more a skip
   * - 0
     - 6.37 to 7.16
     - 8.16
     - 10
     - 10
   * - 1, 2, 3
     - 7.62 to 9.96
     - 9.12, 10.09, 10.96
     - 11, 12, 13
     - 12, 14, 16
   * - 4
     - 14.41 to 14.82
     - 15.82
     - 14, missed
     - 18
   * - 8
     - 22.60 to 23.09
     - 24.09
     - 18, missed
     - 26
   * - 30
     - 64.53 to 64.85
     - 65.85
     - 40, missed
     - 70
   * - 64
     - 134.45 to 134.64
     - 135.64
     - 74, missed
     - 138
   * - 100
     - 206.61 to 207.29
     - 208.29
     - 110, missed
     - 210
   * - 126
     - 256.56 to 257.01
     - 258.01
     - 136, missed
     - 262

Every skip of 4 or more missed the old term, and none missed the new one.

Earlier words behind other links' hits
--------------------------------------

The probe also puts 3, 6 or 12 hits of the oldest crossing on link 3 ahead
of its marker, while links 0 to 2 send 7 to 16 hits of the same crossing. A
bank takes two hits a cycle, lowest link first, so link 3's hits wait in its
FIFO. At the marker's transfer 2 to 8 of them were still there; no row
reached 12. In 83 of the 162 rows another link's marker was transferred
after link 3's, so link 3's marker was not the closing word, and these rows
are left out.

.. code-block:: text

   summary lanes 8, closing word behind earlier words: 79 rows, 19 past 10 + 1 per earlier word + 2 per skipped crossing (worst margin -0.97 core cycles), 68 past 10 + 1 per earlier word + 1 per skipped crossing, 83 rows left out

In 19 of the 79 rows the close came up to 0.97 core cycle later than 10
cycles, one per earlier word and two per skipped crossing, at skips of 0 to
100. The excess is not from the skips: with no skip, 8 earlier words and
another link's hits still in their FIFOs, the close came 0.10 cycle late.
A cycle trace of one such row, from a copy of the probe with finer phases
that is not kept, shows links 0 and 1 taking both of the bank's places in
cycles after the marker's transfer, so link 3's earlier words are not taken
one a cycle. The rule's term for earlier words does not cover hits of
other links for the same bank. It is left as written and listed as open.

Not checked
-----------

- The probe sends no queries. The query edge is the close edge plus one,
  from the capture of the newest closed crossing in the query queue's input
  register.
- The skips were taken with no query outstanding, so no retirement waited
  for a search, and no bank was full in any row (the probe counts
  full-bank cycles: none).
- The testbench's reference model allows 48 core cycles after the last
  delivery for a close, whatever the skip. Which bench runs skip crossings
  once the store holds 256 was not read. By reasoning, a close later than
  that allowance would show as a wrong result, not be hidden.

The term for earlier words was restated later, with every link's waiting
words counted (run record Close bound across links).
