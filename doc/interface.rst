Interface
=========

Alrakis-THA receives timing-layer hits on four front-end links, stores them by
crossing, and answers track queries with the best-matching hit of the queried
crossing. This document states what is seen at the ports, fully enough to
verify the block from. Times are in core cycles unless a clock is named.

Ports
-----

Every port is a single-bit or packed-vector input or output. A transfer takes
place on a rising edge of the port's clock at which valid and ready are both
high.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 104 MHz (9.615 ns)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_fe``
     - in
     - 1
     -
     - front-end link clock, 80 MHz (12.5 ns), asynchronous to the others
   * - ``rst_fe_n``
     - in
     - 1
     - async
     - link reset, active low
   * - ``clk_ro``
     - in
     - 1
     -
     - readout clock, 80 MHz (12.5 ns), asynchronous to the others
   * - ``rst_ro_n``
     - in
     - 1
     - async
     - readout reset, active low
   * - ``fe_data``
     - in
     - 128
     - ``clk_fe``
     - link words, link k in bits 32k+31 to 32k
   * - ``fe_valid``
     - in
     - 4
     - ``clk_fe``
     - bit k: link k presents a word
   * - ``fe_ready``
     - out
     - 4
     - ``clk_fe``
     - bit k: link k can take a word
   * - ``q_data``
     - in
     - 96
     - ``clk_core``
     - query
   * - ``q_valid``
     - in
     - 1
     - ``clk_core``
     - a query is presented
   * - ``q_ready``
     - out
     - 1
     - ``clk_core``
     - the query queue can take a query
   * - ``ro_data``
     - out
     - 128
     - ``clk_ro``
     - two results, the older in bits 127 to 64
   * - ``ro_valid``
     - out
     - 1
     - ``clk_ro``
     - ``ro_data`` holds at least one result
   * - ``ro_ready``
     - in
     - 1
     - ``clk_ro``
     - the readout takes the word
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in operation; 1 for scan
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 8
     - ``clk_scan``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk_scan``
     - scan chain outputs
   * - ``clk_scan``
     - in
     - 1
     -
     - scan shift clock, 25 MHz

In operation ``test_mode`` and ``scan_en`` are held at 0, ``scan_in`` is
ignored and ``scan_out`` carries no function. ``test_mode`` may change only
while all three reset inputs are low. On the first two edges of each clock
after ``test_mode`` falls the ready and valid outputs may be high and are
ignored.

Hit link words
--------------

Each link carries 32-bit words in crossing order. Bit 31 tells a hit from a
control word.

.. list-table:: Hit, bit 31 = 0
   :header-rows: 1

   * - bits
     - field
     - unit
   * - 30 to 23
     - crossing tag
     - crossing number modulo 256
   * - 22 to 11
     - time within the crossing
     - 25 ns / 4096 (6.10 ps)
   * - 10 to 5
     - row
     - pixel
   * - 4 to 0
     - column
     - pixel

.. list-table:: Control word, bit 31 = 1
   :header-rows: 1

   * - bit 22
     - bit 21
     - word
     - other fields
   * - 0
     - any
     - crossing marker
     - crossing tag in bits 30 to 23
   * - 1
     - 1
     - configuration header
     - register address in bits 3 to 0
   * - 1
     - 0
     - configuration data
     - value in bits 15 to 0

Bits that the tables do not name are ignored. A link that has no hit in a
crossing sends a marker for it, so every enabled link delivers at least one
word for every crossing. The words of one link must be in crossing order: a
word never has a crossing earlier than the word before it on the same link.
A link may skip crossings, as it does after a link reset, but never to a
crossing 128 or more after the oldest open crossing: such a word is discarded
as a word of a closed crossing. After a link reset of 128 crossings (3.2 us)
or more, each link resumes with a marker for every crossing from the one
after its last word before the reset, or ``rst_core_n`` is applied before the
links send again, so that their first word opens a new crossing.

Configuration words are taken from link 0, whether or not it is enabled, and
are discarded on links 1 to 3. They are split off at the input of link 0, so a packet is never held
behind a waiting hit, and they do not count as delivery for any crossing.

Configuration
-------------

A configuration packet is a header followed by a data word. The data word
writes its value into the register that the header addresses. Other words of
link 0 may stand between the two. A data word without a header since the last
data word is ignored, and a second header replaces the first. Addresses that
the table does not list are ignored. There are no read-back registers.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - reset
     - function
   * - 0
     - ``CUT``
     - 15 to 0
     - 0xFFFF
     - chi-square cut: a hit is a candidate when its value is at most the cut
       (Release 1.3) or below it (Release 1.2)
   * - 1
     - ``LINK_ENABLE``
     - 3 to 0
     - 0xF
     - bit k enables link k
   * - 2 to 5
     - ``TIME_OFFSET0`` to ``TIME_OFFSET3``
     - 11 to 0
     - 0
     - signed offset added to the hit times of link 0 to 3

The registers are reset by ``rst_core_n``. A value takes effect at most 32
core cycles after the data word is transferred on link 0. A packet
transferred while ``rst_core_n`` is low takes effect within 32 core cycles
after the reset ends, unless ``rst_fe_n`` also falls before then. A packet
transferred shortly before ``rst_core_n`` falls takes effect either before
the reset, which then clears it, or after it. A query takes the
cut that is in force when its search starts, so a change of ``CUT`` during a
search never splits one query between two cuts. Which of the queries and hits
in flight within those 32 cycles see the old or the new value is free.

Words of a disabled link are discarded and do not count as delivery. A link
that is enabled again is in the close rule from the write of its enable bit,
so the oldest open crossing waits for its next word or its time-out. It takes
part from its first word of a crossing that is still open, and its words of
closed crossings are discarded.

Crossings and hit storage
-------------------------

Crossings are numbered internally with 10 bits, the tag and two bits above
it. Each crossing c belongs to bank c modulo 4. At any time four crossings are
open, the oldest crossing that has not closed and the three after it. A hit is
stored when it reaches the head of its link and its crossing is open. A head
word of a later crossing waits, and a head word of a crossing that has already
closed is discarded. Markers are consumed at once.

Every stored hit has its time corrected on entry:

    time = min(max(time + offset, 0), 4095)

with the link's signed 12-bit offset.

The hits of a crossing are stored in pairs. Pair index 0 is at the crossing's
start, and each pair holds two hits, the first and the second. Hits of one
link keep their order on the link. How the hits of different links interleave
is free. At most 64 hits (32 pairs) are kept for a crossing. Later hits of that
crossing are dropped, and the crossing is marked overflowed.

A crossing closes when every enabled link has delivered a word of a later
crossing. A waiting head word of a later crossing counts as delivery. A
crossing is closed for every query transferred 10 core cycles or more after
the transfer of the word that closes it, the last to be transferred of the
enabled links' first words of a later crossing, when no link FIFO holds an
earlier word of that crossing or of an earlier one and no retirement holds
the ingest. Each such word adds up to one core cycle, and each crossing that
the closing word skips adds up to two more.

While at least one enabled link has a word waiting for a later crossing, each
enabled link that has not yet delivered a word of a later crossing counts the
core cycles in which no word of it stands at the head of its link. A cycle in
which one does, whether it is stored, waits for bank room or waits for its
crossing, restarts the count, as does every close. A link whose count reaches
256 is marked silent. A silent link is left out of the close rule until its
next word, of any crossing, reaches the head of its link. A crossing that
closes while any link is silent is marked incomplete.

After ``rst_core_n`` the store is empty. The first crossing opened is that of
the first word seen at the head of an enabled link, the lowest link first, and
the words of earlier crossings that follow on other links are discarded. When
words of different links are transferred within one ``clk_fe`` cycle of each
other, which of them opens the first crossing is free.

A crossing c is retired when crossing c + 256 opens, and its hits are no
longer found. Each bank holds 512 pairs, and when a bank holds 512 pairs its
oldest crossing is retired at once. A search starts when its query is given a
search context, after the index lookup. A search that has started always
completes on its crossing's hits, even if the crossing is retired meanwhile,
and the retirement waits for it. A query whose crossing is retired after its
lookup but before its search starts gets the result "crossing not available".
While a retirement waits, the ingest stores no hit that needs it, and
``fe_ready`` can stay low meanwhile. The wait ends with the searches on the
crossing: behind eight searches of 32 pairs on its bank it lasts about 300
core cycles at ``LANES`` = 8, and at ``LANES`` = 4, where a bank may be read
only every other cycle, up to about twice that.

Queries
-------

.. list-table:: Query, 96 bits
   :header-rows: 1

   * - bits
     - field
     - unit
   * - 95 to 80
     - track ID
     -
   * - 79 to 72
     - crossing tag
     -
   * - 71 to 57
     - time
     - hit time unit / 8
   * - 56 to 49
     - row
     - pixel / 4
   * - 48 to 42
     - column
     - pixel / 4
   * - 41 to 28
     - time weight ``wt``
     - unsigned
   * - 27 to 14
     - row weight ``wr``
     - unsigned
   * - 13 to 0
     - column weight ``wc``
     - unsigned

A query refers to the most recent crossing with its tag that had closed when
the query was accepted. The crossing is available when it is still stored at
the query's lookup, however long the query has waited. The queue holds 256 queries besides four at its head, and
``q_ready`` is low while it is full. Queries leave the queue in order, one a
cycle at most.

Chi-square
----------

For each stored hit of the crossing, with hit time ``ht``, row ``hr`` and
column ``hc`` as stored, and query time ``qt``, row ``qr`` and column ``qc``,
the value is computed exactly as follows, with signed residuals and floor
division:

    dt = qt - 8 ht

    dr = qr - 4 hr

    dc = qc - 4 hc

    chi = min(floor(dt\ :sup:`2` wt / 65536) + floor(dr\ :sup:`2` wr / 64) + floor(dc\ :sup:`2` wc / 64), 65535)

As of Release 1.3 a hit is a candidate when chi <= ``CUT``, so the reset value
accepts every stored hit, including one whose chi saturated at 65535. In
Release 1.2 a hit was a candidate when chi < ``CUT``. Only stored hits take
part, so the empty second place of the last pair in a crossing with an odd
number of hits is never a candidate and never the best hit, at any cut. The
best hit is the one with the lowest chi among all stored hits of the crossing.
On equal values the earlier hit is kept: the lower pair index, then the first
hit of the pair. The query is found when the best hit is a candidate.

Results
-------

.. list-table:: Result, 64 bits
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62 to 61
     - status
   * - 60 to 45
     - track ID of the query
   * - 44 to 33
     - time of the best hit, as stored
   * - 32 to 27
     - row of the best hit
   * - 26 to 22
     - column of the best hit
   * - 21 to 6
     - chi-square of the best hit
   * - 5 to 0
     - number of candidates, saturating at 63

.. list-table:: Status
   :header-rows: 1

   * - code
     - meaning
     - hit and chi-square fields
   * - 0
     - found
     - the best hit
   * - 1
     - no candidate, or the crossing holds no hit
     - zero
   * - 2
     - crossing not available
     - zero, candidates zero
   * - 3
     - found in an overflowed or incomplete crossing
     - the best stored hit

Every accepted query produces exactly one result. Results leave in completion
order, which is free and is not the query order. Each ``ro_data`` word carries
the older result in bits 127 to 64 and the next in bits 63 to 0. A word with
only one result available has bit 63 at 0 and bits 62 to 0 at zero. A word
with bit 127 at 0 is never sent. ``ro_valid`` stays high and ``ro_data`` stays
unchanged until the word is transferred.

Latency and throughput
----------------------

For a query whose crossing holds up to eight hits, with no other search on its
bank and room in the result path, the result is written into the result FIFO
at most 20 core cycles after the query's transfer edge. Below 8 lanes only
``LANES`` / 2 banks are read in a cycle, and the bound holds while at most
``LANES`` / 2 searches run. At the ports, with ``ro_ready`` held high, the
word that carries the result is transferred no later than 20 ``clk_core``
periods plus 4 ``clk_ro`` periods (242.3 ns) after the query's transfer, and
one ``clk_ro`` period later for each word ahead of it in the readout. The
bound also holds for a query accepted while the queue holds others, once the
queue has drained to its head.

In the sustained workload (four hits a crossing over the four links on
average, a crossing every 25 ns, a query offered every cycle to crossings
drawn uniformly from the last 200 closed) at least 980 queries are accepted in
every 1,000 core cycles.

Resets
------

Each domain has its own reset. A reset input is taken asynchronously and acts
on the domain's logic through a synchroniser, on clock edges, so the clock of
the domain must run during its reset. A reset must be held low for at least 8
cycles of every clock. At power-up all three resets are low together, and the
ready and valid outputs may be high on the first two edges of each clock and
are ignored.

Within three rising edges of its clock after a reset input falls, the link and
core domains stop every transfer: their ready outputs are low from then on.
The first synchroniser stage takes the pin, so a fall inside its setup window
is seen one edge later. The readout stops within four edges, because
``ro_valid`` stays high one edge longer than the domain's logic runs, so that a
word loaded on its last edge is offered once. A link word or query
transferred on those edges may be lost, and a word that the readout transfers
then is delivered. The outputs stay low until at least the third rising edge
after the reset input rises. A transfer offered in the first cycle after that
is taken as soon as the ready or valid output is high, which is within 8
cycles of the domain's clock when the other domains allow it.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - reset
     - what it clears
     - what continues
   * - ``rst_fe_n``
     - link input registers and the configuration packet state; ``fe_ready`` low
     - the ingest takes the words already in the link FIFOs, stored hits and
       queries are kept
   * - ``rst_core_n``
     - hit store, index, query queue, searches, configuration registers;
       ``q_ready`` low; queries not yet in the result FIFOs are lost without
       result
     - link words wait in the link FIFOs and are taken after the reset, the
       result FIFOs deliver the results that they hold
   * - ``rst_ro_n``
     - the output register, whose word is lost if it was offered and not
       transferred; ``ro_valid`` low
     - results stay in the result FIFOs and are delivered once the reset ends

The FIFOs between two domains are cleared only when the resets of both of
their domains overlap: the link and configuration FIFOs when ``rst_fe_n`` and
``rst_core_n`` do, the result FIFOs and the turn that pairs them when
``rst_core_n`` and ``rst_ro_n`` do. The writing domain asks for the clear while
it is in reset, and both sides clear inside one handshake, so they never
disagree and the order and pairing of results are kept. When the two resets
meet within a few cycles, the FIFO may be cleared or kept, and a reading
domain whose reset ended first may deliver the older words, in order, up to
the clear. No word is delivered twice. While a clear is handled, the writing
side refuses words and the reading side reads none, so after overlapping
resets the first transfer can take up to 8 cycles of the slower clock more
than a reset alone allows.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a lookup and the write of the same index entry in one cycle
     - the lookup takes the written entry
   * - a search and a retirement of its crossing
     - a started search completes on the crossing's hits; a query between
       lookup and search start, and later lookups, find the crossing not
       available
   * - a hit write and a search read at one bank address
     - cannot occur: a bank address is written only after its crossing is
       retired and no search holds it
   * - a query write and a queue read at one macro address
     - cannot occur: an entry is read only after it is written
   * - several searches on one bank in one cycle
     - one is served a cycle, round-robin; the order is free
   * - several results in one cycle
     - up to two are written into the result FIFOs a cycle; the order is
       free
   * - several links with hits for one bank in one cycle
     - up to two hits are stored a cycle; the interleave is free
   * - a configuration packet during a search
     - the search keeps the cut in force at its start
   * - equal chi-square values
     - the earlier stored hit is kept
