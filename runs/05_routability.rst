Routability of the bank channels
================================

Runs on the placement of commit ``bcb9736`` and its successors, 8 threads.

With the split clock gates and the placement settings of the run record
Synthesis margin, scan enable tree and the first clock tree, global
routing overflowed by 953 to 1,375 tracks. 1,216 of the 1,345 tracks of one
run were in the bank-block channels, with a peak of 215% in the south write
channel, and another run stopped with GRT-0116.

The channels between the memories are ordinary placement rows, so the
placer filled them to its density target of 0.62 with logic from the west
strip and the east region: resolver, result FIFO and merge cells in the
south write channel, link and ingest logic at the west end of the channel
between rows 1 and 2. The packers and capture registers fill only about 20%
of a channel, but 760 to 900 nets then left each inner channel through its
narrow mouths. The second setup repair was not the cause: the global route
before it already showed 200% at the same place.

Partial blockages of 30% now cover the five horizontal channels, the
vertical channel and the gaps of the north row during global placement, and
are removed before legalisation, which otherwise treats them as hard. The
channels came down to 19 to 23% full, with 380 to 620 nets leaving each.
Global routing takes the full capacity of every layer, since a 5% cut on
met2 left the gap between queue macros 1 and 2 a track short.

.. list-table::
   :header-rows: 1

   * - run
     - overflow at estimate / global route
     - WNS placement / after tree / routed
     - router DRC
   * - before
     - 1,345 / not run
     - +0.60 / +0.35 / not routed
     - not routed
   * - 30% blockages kept through legalisation
     - stopped: cells moved 47 um on average, taps failed
     -
     -
   * - 30% blockages removed before legalisation
     - 0 / 0
     - +1.00 / +0.67 / +0.14 ns
     - 0
   * - the same, no met2 cut
     - 0 / 0
     - +1.00 / +0.67 / +0.18 ns
     - 0

Hold after routing was +0.21 ns at ss and +0.02 ns at ff. Seventeen slew
misses were left on the top nets of the scan enable tree and on the test
selects of the root muxes, which are kept from repair; the routing and ECO
records that follow take them up.
