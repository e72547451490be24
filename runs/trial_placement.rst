Trial placement
===============

Each level was placed through global placement, detailed placement and
timing repair from the trial netlists of the first synthesis (bank and top
at ``WAIT_DEPTH`` 6), at the slow corner with the functional constraints and
placement parasitics, six threads. The top took the partitions' views from
their placed layouts. Global routing was run on the placed partitions to
judge the floorplans; it is not part of the placement targets.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Global route overflow (gcell edges)
     - Utilization
     - Cells
   * - Bank
     - placed, repaired
     - +46.6
     - 0
     - +3.1
     - 1
     - 69.1%
     - 36,305
   * - Codec
     - placed, repaired
     - +53.8
     - 0
     - +2.4
     - 21
     - 69.6%
     - 41,575
   * - Top
     - placed, repaired
     - +34.7
     - 0
     - +3.2
     - not run
     - 88.1% (with partitions)
     - 42,449

Codec floorplan
---------------

The first codec floorplan put the three staging SRAMs in one row along the
south edge, stage 0 and stage 1 facing each other across a 20 um channel.
Its placement met timing (-21 ps before repair), but global routing found
a quarter of the die above capacity, three times over at its worst spot, at
(54, 19) um (the router's lines are in the tools' log excerpts). The spot is the channel at the height of the read data pins, which the
fakeram puts at the bottom 12 um of its west edge: 512 of them left the two
SRAMs there. The SRAMs were moved into columns at the west and east edges,
like the bank's, facing the logic between them. The next hot spot was the
mouth of the L2 band under the west column, where the L2 pins under the
SRAMs ran along the band; flipping the SRAMs so that their write data faces
the band and keeping the L2 pins between the middles of the two south SRAMs
removed it.

.. list-table::
   :header-rows: 1

   * - Codec floorplan
     - Overflow (gcell edges)
     - Die above capacity
     - Setup WNS (ps), before repair
   * - SRAMs in one row
     - not counted
     - 25.9%
     - -21.0
   * - Columns
     - 1,081
     - 16.8%
     - +13.2
   * - Columns, flipped
     - 758
     - 7.2%
     - +11.9
   * - Columns, flipped, L2 pins between the south SRAMs
     - 44
     - 6.2%
     - +15.9
   * - The same, with the present netlist, repaired
     - 21
     - 4.2%
     - +53.8 after repair

Top
---

The top went through eight placements. The first followed the plan's widths
(35 um hub, 11.2 um channels) with rows everywhere, and stitched the scan
chains after the first placement, which the flow makes with the pins
floating.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ps)
     - Setup TNS (ps)
   * - A
     - plan's widths, chains stitched after the first placement
     - -1,328
     - -1,487,721
   * - B
     - no rows in the strips above and below the partitions
     - -1,260
     - -1,307,877
   * - C
     - timing repair after placement
     - -507
     - -147,368
   * - D
     - chains stitched after the timing-driven placement; repair under the
       flow's cell restrictions
     - -1,817
     - -2,091,972
   * - E
     - 4 um channels and a 57 um hub; partition port buffers BUFx6f
     - -534
     - -76,339
   * - F
     - wire estimate on M6 and M7
     - -203
     - -5,638
   * - G
     - the scoreboard's spare room taken from its cells in the hub only
     - -218
     - -8,588
   * - H
     - rows in the strips again, under a 10% density limit through global
       placement
     - +34.7
     - 0

In run A the worst path ran from pipe 0's head register to pipe 3's second
register through 50 buffers: the hub's logic had spread along the thin
strips above the partitions towards the banks' pins. Run B removed those
rows, and the worst path became bank 3's ``sb_park_sslot`` into the
scoreboard, whose first segment took 362 ps: the partition's port buffer
(BUFx2) drove 68 fF of wire to the first row. Run C added timing repair
after placement. Its worst register paths began at ``u_crossbar.xq_depth``
flops placed 10 um from the west edge, 560 um from bank 2: the scan chain
nets, stitched from the first placement, had pulled them there. The repair
had also used the barred HB delay cells, because the flow's repair step
reads no cell restrictions.

Run D stitched the chains after the timing-driven placement and gave the
repair step the cell restrictions. It came out worse and was not diagnosed
on its own; run E changed the hub, the channels and the port buffers
together, after the cells were seen to need more room in the hub than 35 um
gives (3,600 um2 of the top's own cells against 4,260 um2 of hub rows). Run E's
worst paths each had two or three wire segments of 40 fF over a partition,
costing 120 to 170 ps each at the platform's average wire values. Those
wires can only run on M6 and M7, whose resistance is about a third of the
average, and run F estimated them so.

Run G's misses were paths from bank 3 over 300 um into the hub, with logic
after the wire. From its placed database, with the scan ports cut (-191.6 ps,
-7,786 ps):

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - Logic levels after the wire
   * - ``u_bank3`` scoreboard outputs
     - ``u_scoreboard.successor_q``, ``link_q``, ``linked_q``
     - -192
     - 8
   * - ``u_bank3`` result outputs
     - ``g_pipe[2].u_return_path.result_tag_q``
     - -36 to -60
     - 13
   * - ``u_bank3`` writeback outputs
     - ``u_writeback_bus.data_q``
     - -55 to -140
     - 2, behind a select of fanout 256
   * - ``quad_state``, ``quad_valid``
     - ``u_slot_usage.count_q``
     - -65
     - 15, after the 400 ps input budget
   * - ``u_crossbar.owner_q``
     - ``u_crossbar.xq_pos``
     - -5
     - 12

In each, the first segment from the bank's pin was the longest: 241 ps to
the pin and 214 ps for the next two segments on the scoreboard path, because
the nearest rows lay in a channel up to 90 um away. Run H gave the strips
their rows back for repeaters and kept the logic out of them with a density
limit through global placement. All paths then met: the worst, the
functional timing of ``scan_out[6]`` from bank 3, by 34.7 ps, and the worst
register path, ``quad_state`` into ``u_slot_usage.count_q``, by 48.3 ps.

Global routing of the placed top, run once to see what routing will face,
does not close. With run H's placement about a third of the die (34.5%) asks
for more tracks than detailed routing can fill, up to 6.8 times at the
codec's north-west corner, where the buses from the hub to banks 2 and 3 and
the codec's own north pins meet the pipe pins above the codec. Placed again
without rows in the strips (run G's settings), the corner is still the
tightest spot (2.6 times) and 40.7% of the die is over, with fewer
overflowing tracks (185,163 against 650,261) but 18% more wire. The
horizontal demand over the codec is the congestion that the plan expected;
the router's lines are in the tools' log excerpts.

.. list-table::
   :header-rows: 1

   * - Top placement
     - Setup WNS (ps)
     - Die above capacity
     - Overflowing tracks
     - Tightest spot
   * - G, no rows in the strips
     - -218
     - 40.7%
     - 185,163
     - 263%
   * - H, strip rows under a density limit
     - +34.7
     - 34.5%
     - 650,261
     - 681%
