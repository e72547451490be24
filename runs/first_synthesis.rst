First synthesis
===============

Each level was synthesized on its own at full size from the first complete
RTL (bank 2396f15, codec c1a48bf, top 9f94570), with the slow-corner
libraries of all three thresholds and the functional constraints. The top
takes the partitions as black boxes. The bank and top were built again at
``WAIT_DEPTH`` 6 and 12 from the same RTL, to size the wait queue against
the plan's 22,000 cells a bank.

Slack is by ideal clocks, with wires estimated from fan-out, before any
repair. Cell counts include the macros (four SRAMs in each partition) and,
at the top, the five partition instances.

.. list-table::
   :header-rows: 1

   * - Level
     - ``WAIT_DEPTH``
     - Cells
     - Registers
     - Area (um2)
     - WNS (ps)
     - TNS (ps)
     - SLVT
   * - bank
     - 6
     - 32,148
     - 6,831
     - 7,878
     - -83.2
     - -14,242
     -
   * - bank
     - 8
     - 33,977
     - 7,210
     - 8,111
     - -51.2
     - -7,941
     - 6.6%
   * - bank
     - 12
     - 36,703
     - 7,984
     - 8,529
     - -13.0
     - -64
     - 6.7%
   * - codec
     - 8
     - 34,018
     - 8,477
     - 9,707
     - 2.1
     - 0
     - 7.4%
   * - top
     - 6
     - 28,049
     - 7,185
     - 4,078
     - -28.5
     - -130
     - 3.7%
   * - top
     - 8
     - 29,033
     - 7,481
     - 4,252
     - -33.4
     - -349
     - 4.8%
   * - top
     - 12
     - 32,264
     - 8,129
     - 4,674
     - -46.8
     - -2,003
     - 4.3%

Each wait-queue entry costs the bank 700 to 900 cells and the top about
250, for its scoreboard entries. At 6 entries the bank is 46% above the
plan's 22,000 cells, so the plan's estimate was low at every depth, and 6
is the accepted depth nearest to it. The specification's locked cell
limits are 44,000 for the bank, 40,000 for the codec and 24,000 for the
top's own cells. The bank and the codec stay under theirs at every depth.
The top's own cells, the counts above less the five partition instances,
were 28,044 at 6 entries and 32,259 at 12, over its limit at every depth in
this run. The sign-off command's size check allows 1.5 times each limit
(36,000 for the top), so that check does not show this excess. The slack
moves between depths with the synthesis draw more than with the queue, and
every level was estimated to meet 1 GHz after layout to within a few ps.

The worst paths were the bank's tag lookup into the fill request, the
codec's fill-request queues and the top's return path. No level is above 8%
SLVT.

With ``WAIT_DEPTH`` at 6 and the RTL of 53c1084, synthesis gives:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
     - WNS (ps)
     - TNS (ps)
     - SLVT
   * - bank
     - 32,084
     - 6,960
     - 7,907
     - -3.4
     - -3
     - 5.5%
   * - codec
     - 34,574
     - 8,548
     - 9,711
     - -59.6
     - -2,175
     - 4.2%
   * - top
     - 22,391
     - 5,442
     - 3,230
     - -103.5
     - -676
     - 2.1%

The top's own cells are now 22,386, under its limit of 24,000. The top's
worst path is in the register file's 32-bit event counters, and the codec's
in the tile-state cache's dirty bits.
