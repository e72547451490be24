Floorplan
=========

The die is about 713 x 150 um, near the plan's 5:1. From west to east it
holds the west block, bank 0, bank 1, the hub, the codec, bank 2 and bank 3.
The banks and the codec are hardened partitions, placed at the top from the
abstracts and timing views of their routed layouts. The top's own logic
stands in the west block and the hub. Quad and result pins are on the north
edge, the L2 link on the south edge under the codec, and AHB-Lite, the
fabric clock and reset, and scan on the west edge.

.. image:: top_place.png
   :alt: placed top level, west at the left

Main sizes
----------

Every size is worked out by the floorplan step from the netlist and the
settings below, so it follows the netlist as synthesis changes it. A
partition's core is as wide as its cells, with each flop counted as the scan
flop that replaces it, and its SRAMs need at the specification's starting
utilization, in whole rows of the partition height. The top's die holds the
partitions in one row, the channels between them, and rows for the top's own
cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Setting
     - Value
     - Derivation
   * - Partition height
     - 142 um
     - 521 rows, 140.67 um of core
     - the codec carries the most nets across it at the top on M6, the only
       horizontal layer over a partition: 1,607 nets in the trial placement
       and 1,325 once banks 2 and 3 are selected east of it. 142 um gives
       2,219 M6 tracks, about 2,070 after the top's straps, so the codec's
       share is 64%, near that of the busiest bank (66% of 1,780 tracks at
       the plan's 122 um)
   * - Bank
     - 50% at the start
     - 122.04 x 142 um
     - 32,084 cells with scan flops and the four SRAMs, 8,506 um2, over a core
       of 120.96 x 140.67 um
   * - Codec
     - 46% at the start
     - 162.81 x 142 um
     - 34,574 cells with scan flops and the four SRAMs, 10,463 um2, over a core
       of 161.73 x 140.67 um
   * - Strips
     - 3.5 um
     - 552 rows, 149.04 um of core
     - above and below the partitions, for the top's pins and the repeaters
       next to the partitions' pins; the die is the core and two rows on
       every side
   * - West block and hub
     - 50% at the start
     - 8.80 and 39.85 um
     - the top's own 3,626 um2 with scan flops over rows of the core's height;
       the west block takes the share of the register area that its modules
       hold (18%): the AHB-Lite slave, the register bridge and register file,
       and the reset synchronizers
   * - Channels
     - 4 um
     - 4 um
     - plain channels between bank 0 and bank 1, the codec and bank 2, and
       bank 2 and bank 3; they carry repeaters and the top's M1 to M5 wiring
       between partitions
   * - Die
     -
     - 712.8 x 150.12 um (4.75:1)
     - the sum of the above, and one site that absorbs the track snap of the
       partitions
   * - Pipe pins
     -
     - 760 pins over 146 um
     - four M5 tracks (0.192 um) a pin, centred on the middle of the hub
   * - L2 band in the codec
     -
     - 13.5 um
     - 50 rows along the south edge for the registers of the 1,170 L2 pins

The plan's outlines (banks 106 x 122 um, codec 131 x 122 um, a 645 x 130 um
die) rest on the first estimates of 22,000 cells a bank and 20,000 for the
codec. Synthesis gives half again as many (the plan's section Size at first
synthesis gives the causes), and on the plan's outlines the partitions
started at 67% and the placed codec's global routing overflowed. The
outlines were therefore derived again from the netlists at the
specification's utilizations, and the die grew with them. The plan gave the
hub 35 um and the channels up to 12 um. The top's own logic is 22,400 cells
and 3,600 um2 with scan, twice the plan's 12,000, and in the trial placement
a 35 um hub next to 11 um channels left it to spread along the channels and
the strips above the partitions, so the channels stay at 4 um and the hub
is sized from the cells.

Utilization
-----------

Utilization counts cells, tap cells and SRAMs over the core. The
starting figure is taken on the floorplan database after the scan flop swap,
the placed figure after timing repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells in the netlist
     - Plan's estimate
     - Starting utilization
     - Plan
     - Placed
   * - Bank
     - 32,084
     - 22,000
     - 50.3%
     - 50%
     - 51.8%
   * - Codec
     - 34,574
     - 20,000
     - 46.3%
     - 46%
     - 48.3%

Global routing of the placed partitions, run once to judge the outlines
before the clock tree, found no overflow in the bank and 3 gcell edges in
the codec, against 1 and 21 on the plan's outlines. Both needed a lower
placement density than before, since the cells now have room to spread: at
the earlier densities (0.55 in the bank, 0.70 in the codec) the logic
clumped in the middle of the bank (15 edges) and at the read data pins of
the codec's upper west SRAM (407 edges).

Bank
----

.. image:: bank_place.png
   :alt: placed bank, north at the top

The SRAMs of each plane stand in two columns at the west and east core
edges, depth above stencil, flush with the north core edge. The even quad
column is in the west column and the odd one in the east column. SRAM pins
are all on the macro's west edge, so the west column is mirrored (MY) and
both columns face the 87.5 um of logic between them. The SRAMs block M1 to
M4; a wire leaves a column only over its inner edge or on M5.

All 896 bank pins stand on the north edge, on M5, over the logic between the
columns and 1 um clear of them: 85.5 um and 1,781 tracks, so the pin
placer may use neighbouring tracks. The pin placer orders them by
the first placement. The banks are not mirrored at the top.

Codec
-----

.. image:: codec_place.png
   :alt: placed codec, north at the top

The L2 registers stand in a band of 13.5 um along the south edge. Above it
the staging SRAMs stand in columns like the bank's: stage 0 and stage 2 at
the west edge, stage 1 at the east edge, all facing the logic between them,
and the tile-state SRAM above stage 1. The staging SRAMs are flipped upside
down (R180 in the west column, MX in the east), so their write data pins,
which take the L2 read data, lie low near the band, and their read data
pins, which feed the fill bus, lie high.

A first floorplan put all three staging SRAMs in one row along the south
edge, two of them facing one channel. Global routing of that placement found
26% of the codec above capacity at the channel, where the 512 read data
pins of two SRAMs left on the same 12 um of height. With the columns, and the 1,170 L2
pins kept between the middles of the two south SRAMs (128.5 um, 2,677 tracks
at the present width), global routing overflowed on 21 gcell edges on the
plan's outline and on 3 on the present one.

Top
---

The partitions stand in the plan's order, all in R0, centred in the core's
height. The 3.5 um strips above and below the partitions keep their rows for
repeaters next to the partitions' pins, but hold a density limit of 10%
through global placement: without it the hub's logic thinned out along the
strips towards each bank's pins, and without the rows the first repeater of
a partition's output stood up to 90 um away in a channel. The limit is lifted
before legalization with the scoreboard's. Of the 10,200 cells in the strips
after placement, 9,400 are buffers and inverters.

Quad and result pins are grouped by pipe, pipe 0 westmost, each pipe's 177
quad pins followed by its 13 result pins. ``clk`` and ``rst_n`` take two
free tracks between pipe pins nearest the middle of the die. Each L2 pin
stands on the south edge straight under the codec pin it connects to, and
the top buffers no port, so the link runs on M5 from pin to pin. The pin
placer puts AHB-Lite, ``hclk``, ``hreset_n`` and scan on the west edge.

The scoreboard keeps spare room for the engineering changes. After global
placement, the box between the 10th and 90th percentiles of the positions
of the scoreboard's cells in the hub gets a placement density limit of 50%, and an incremental placement
spreads them; the limit is lifted before legalization, which takes the tap
cells under it for misplaced. The box is kept on the database for the
floorplan check.

The long buses cross the partitions on M6 and M7 only: the crossbar's
quads from the hub to each bank's north pins, the fill bus from the codec's
north pins to all four banks, and the writeback bus back to the codec. The
flow's wire estimate is therefore set to M6 and M7 at the top. Every
partition pin is registered inside its partition, so the top's registers
end the wires. The fill bus register stands at the hub's east side next to
the codec and drives one broadcast net a bit to all four banks; the
writeback bus's select and register stand in the middle of the hub; the
crossbar's output registers move towards their bank, those of bank 0 as far
as the west block, since each gets 60% of the period on the bank's side and
the whole period on the hub's.

Buses over the partitions
-------------------------

Over a partition the top has only M6 for horizontal wires: 1,906 tracks in
its 122 um, about 1,780 after the M6 straps. The placed top needs these
crossings, counted as the nets whose pins lie on both sides of each
partition's middle:

.. list-table::
   :header-rows: 1

   * - Partition crossed
     - Nets
     - Share of the M6 tracks left by the straps
   * - Bank 0
     - 881
     - 49%
   * - Bank 1
     - 1,168
     - 66%
   * - Codec
     - 1,607
     - 90%
   * - Bank 2
     - 1,153
     - 65%
   * - Bank 3
     - 428
     - 24%

The codec carries the crossbar's quads to banks 2 and 3 (352 nets), their
writeback data to the select in the hub (564), the fill bus (266), the
scoreboard messages (140) and the rest, and global routing of the placed top
does not close there (see the trial placement record). A select of the
writeback data for banks 2 and 3 east of the codec would take 282 nets off
that cut.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Width / pitch (um)
     - Role
   * - Partitions
     - M1, M2
     - 0.018, every row
     - rails
   * -
     - M3, M4
     - 0.090 and 0.120 / 10.8
     - straps over the logic
   * -
     - M5
     - 0.120 / 5.4
     - straps over the whole partition, SRAMs included, and its supply pins
   * - Top
     - M1, M2
     - 0.018, every row
     - rails of the top's rows
   * -
     - M5
     - 0.120 / 5.4
     - straps over the top's rows, stopped at the partitions
   * -
     - M6
     - 0.288 / 10.8
     - straps over the whole die, joined to the partitions' M5 pins
   * -
     - M7
     - 0.544 / 10.8
     - straps over the whole die and the top's supply pins

The M5 straps cross each SRAM and drop onto its M4 supply pins. The top's M6
straps have twice the pitch of the M5 straps because M6 carries the buses
over the partitions. The vias between M5 and M6 and between M6 and M7
use a cut pitch of 0.34 by 0.08 um, because the default arrays break the
cut spacing rule above M6.

Scan
----

After the floorplan, every DFFHQN flop is replaced by the SDFH of the same
drive and threshold, with its scan enable on ``scan_en``; clock gates keep
their enable on ``scan_en`` as the RTL wires it, and the reset
synchronizers' flops, which have an asynchronous reset, stay out. After the
timing-driven global placement, the flops are stitched by location. The
flops of one chain's clock are shared among its chains by position along
the entry edge (north for the partitions, west for the top), and each chain
runs out from its edge in bands and comes back, so that both ends lie near
the scan pins. No chain ends on a synchronizer's first stage. ``scan_out``
is taken from its tie in the RTL and driven by the chain's last flop.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Flops
   * - Bank
     - 0, 1
     - ``clk``
     - 3,479 each
   * - Codec
     - 0, 1
     - ``clk``
     - 4,273 each
   * - Top
     - 10
     - ``clk``
     - 5,340
   * - Top
     - 11
     - ``hclk``
     - 98

SDFH has only an inverted output, so every flop inverts the shifted bit. A
bit shifted in reaches ``scan_out`` inverted once for every flop it passed.
The order of each chain is written to ``scan_chains.txt`` among the flow's
results, one flop a line from ``scan_in``, for the shift simulation.

Placed timing
-------------

Timing is taken after placement and timing repair, at the slow corner with
ideal clocks, the functional constraints (5% derate, 10% on the SRAMs'
typical views, 30 ps setup uncertainty) and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - Bank
     - +46.6
     - 0
     - +3.1
   * - Codec
     - +53.8
     - 0
     - +2.4
   * - Top
     - +34.7
     - 0
     - +3.2

The top's worst path is the functional timing of a scan port of a far
partition (``scan_out[6]`` from bank 3, 600 um from the west edge, through
eight repeaters). The worst register paths are the slot usage counters
from ``quad_state`` (+48.3 ps, 15 levels after the 400 ps input budget) and
the scoreboard's eviction reply from bank 3 (+59.7 ps). Clock skew and
the tree's own delays are still to come.

Checks
------

``make check-floorplan-LEVEL`` holds the floorplan and the placed level to
this document and to the specification's routing layers: starting
utilization against the level's figure, macros fixed inside the core with
their pins facing logic (at the top: partitions not mirrored), supply pins
on the top supply layer, no cell in a macro's halo, the scoreboard's spare
room, every pin on its edge and at most on the top layer (bank pins also
between the SRAM columns), each scan chain traced from ``scan_in`` to
``scan_out`` through buffers on one clock, every scan flop on a chain, no
chain ending on a synchronizer's first stage, and the scan enable reaching
every scan flop through a buffer tree of fanout 64 at most. A miss named in
the pending list is shown as open. ``make check-floorplan-case`` runs the
bank's check on a copy of its settings that routes up to M7; the check fails
there with::

    FAIL routing_layers: signal routing up to M7, specification's top layer M5

``make place-LEVEL`` fails on an unconstrained endpoint, a constraint that
matches nothing (the level's constraints are read again with each object
query counting empty answers), a macro that is not fixed, outside the
core, off the manufacturing grid or overlapping another, a placement fault
and an unconnected supply pin or grid. At the top, the partitions' ``rst_n``
pins are allowed as unconstrained: their views check the reset as setup and
hold where the flat design has a recovery check, and the constraints cut the
reset's hold side. Each of these faults was seen to stop the flow once while
the scripts were written: unconstrained endpoints on 3,654 scan enable pins
with constraints that cut ``scan_en``, a macro outside the core where
``place_macro`` had moved the depth SRAMs 0.036 um above it, and two
unmatched constraints from a constraints file naming a missing port and pin.
