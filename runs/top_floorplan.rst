Top floorplan runs
==================

Runs of the top from its netlist to global routing (and one to detailed
routing) on the derived die, with the partitions' views from their routed
layouts, seven threads. Each run changed what the one before it showed to
be the cause; the settings are in the flow's top configuration and hooks.
Figures are the flow's own: setup and hold at the slow and fast corner
with placement parasitics, global-routing overflow as tracks over the
adjusted capacity and the gcell edges that carry it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed setup WNS / TNS (ps)
     - Hold buffers
     - Global route overflow
     - Outcome
   * - T1
     - north strip 20 um, east writeback group in the channel east of the
       codec, platform's routing adjustments
     - -76.3 / -462.1
     - 4,621 at global routing
     - 11,479 tracks on 10,790 edges
     - worst paths: ``scan_in[7]`` to bank 3 at placement, ``scan_en`` to
       bank 3 (-258 ps) at global routing
   * - T2
     - scan ports of the core chains without a func setup check, the
       flow's free ``scan_en`` without one; writeback group in the north
       strip; M6 and M7 keep 90% of their tracks
     - -
     - -
     - -
     - global placement stopped: the strip's 10% limit left the group's
       region 310 um2 of rows for 350 um2 of cells
   * - T3
     - the group's stretch of the strip without the 10% limit
     - -
     - -
     - stopped: 1,147 nets across a stretch of the channel east of the
       codec with 1,264 tracks
     - 894 repeaters and 441 other cells in that 4 um channel, 99 of them
       the scoreboard's registers
   * - T4
     - placement blockages in the channels
     - -
     - -
     - -
     - detailed placement stopped on the channels' tap cells under the
       blockages
   * - T5
     - no rows in the channels
     - not read
     - 790 in the writeback group's stretch alone
     - 11,181 tracks on 8,112 edges
     - 2,272 nets across the strip over the codec's middle; the tree
       clocked the writeback group 100 to 190 ps after the hub
   * - T6
     - tree with ``-max_skew 30``
     - not read
     - 2,709 at the tree
     - 5,395 tracks on 4,037 edges
     - skew on purpose still allowed: 272 ps between registers by the
       timer
   * - T7
     - tree with no skew on purpose; north strip 30 um
     - +3.2 after the tree
     - 3,525 at the tree
     - 1,166 tracks on 942 edges, none above the raw tracks
     - the top's registers within 537 to 598 ps of slow latency, the
       partitions' pins 280 to 305 ps; detailed routing of this run (with
       the overflow allowed) left 8,115 violations, 6,300 of them in the
       north strip at x 340 to 400 um, beside the codec's 256 fill data
       pins (x 369 to 400 um)
   * - T8
     - the fill bus's registers in a group over the codec's fill data pins
     - +58.8
     - 4,228 at the tree
     - 847 tracks on 744 edges, none above the raw tracks
     - detailed routing (overflow allowed) left 41,542 violations and
       unrouted nets, 28,000 of them in the north strip between the hub and
       the fill group; the group was dropped
   * - T9
     - M2 and M4 keep half their tracks in the north strip
     - +9.4
     - 4,135 at the tree
     - 1,149 tracks on 934 edges, none above the raw tracks
     - a column of congestion at the west end of the writeback group's
       region (x 386.5 um), where 330 repeaters stood just outside it
   * - T10
     - no density limit on the strip over the codec
     - -
     - -
     - stopped: 11% of the die above capacity after the first repair
     - the hub's logic spread over the codec's strip; taken back
   * - T11
     - the strips' density limits lifted right after global placement
     - +9.4
     - 4,135
     - as T9
     - no change: the column was not the limits' doing
   * - T12
     - the tool's cures against switching neighbours off
     - +18.0
     - -
     - 1,139 tracks on 977 edges; after the repair on the global routes 9%
       of the die above capacity
     - the repair on the global routes still added 6,057 buffers (24,857
       with the cures), and the nets across the junction of hub and codec
       went from 1,577 to 2,821
   * - T13
     - the writeback group in a band 8 um high at the top of the strip; no
       repair between global and detailed routing
     - +79.6
     - 3,970 at the tree
     - 110 tracks on 109 edges, none above the raw tracks
     - detailed routing closed with no violation in 38 s; the ECO stage on
       the extracted wires (slow setup -119.3 ps, hold -1.1 ps at its
       start) buffered 722 output and 444 input ports, repaired 123 slew
       misses and 50 setup ends and added 1,144 hold buffers, and the
       routed top ended at slow setup -1.4 ps (TNS -2.9 ps), hold +32.2 ps
       slow and +12.7 ps fast, 40,728 cells, no router violation

A run T14 on T13's settings kept 30 ps of setup and a tenth of the slew
limits in hand in every repair, after the top's first whole sign-off run
read -25.2 ps where the flow had -1.4 ps. The ECO stage then met setup by
+29.8 ps before its hold repair, which resized 1,912 cells and added 2,171
hold buffers, and the routed top ended at -17.9 ps by the flow's own
extraction; the margins were taken back.

The layout of T13 is the committed one: its settings were committed and the
top was built again from them, with the same figures. The global routing
overflow it keeps (110 tracks over the adjusted capacity, none over the
raw tracks) is let through to detailed routing, which closes.
