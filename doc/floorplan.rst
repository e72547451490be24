Floorplan
=========

The die is 791.64 x 160.65 um (127,177 um2), at 4.93:1 near the plan's
5:1, and this outline is frozen. From west to east it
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

The floorplan step works every size out from the netlist and the settings
below. A partition's core is as wide as its cells, with each flop counted as
the scan flop that replaces it, and its SRAMs need at the specification's
starting utilization, in whole rows of the partition height. The top's die
holds the partitions in one row, the channels between them, and rows for the
top's own cells. Since release 1.0.1 the outline is frozen: the bank's width
is fixed at 137.484 um (``PARTITION_WIDTH``) and the top's die at 791.64 um
(``TOP_WIDTH``), the hub taking the width that the partitions, the channels
and the west block leave. The step stops if the cells would fill the bank's
core, or the top's west block and hub rows, more than one point over the
starting utilization. The codec's width still follows its netlist, which
has not changed since release 1.0.1.

.. list-table::
   :header-rows: 1

   * - Item
     - Setting
     - Value
     - Derivation
   * - Partition height
     - 126 um
     - 462 rows, 124.74 um of core
     - the die is squeezed between pixel export and the L2 slice, so height
       is the constrained side and the partitions' area goes into width.
       Over a partition the top has only M6 for horizontal wires. The
       busiest crossing is the codec's, 1,139 nets (see Buses over the
       partitions). 126 um gives 1,968 M6 tracks, about 1,360 after the
       top's supply straps over the partition (see Power grid), so all of
       the codec's crossings would fit over it at 84% of the tracks left,
       even with none in the north strip. Routed, only 112 of them ran over
       the codec on M6 and the rest in the north strip
   * - Bank
     - 50% at the start
     - 137.48 x 126 um
     - 32,084 cells with scan flops and the four SRAMs, 8,506 um2, over a core
       of 136.40 x 124.74 um; each SRAM column (84 + 21.6 um and a 1.08 um
       gap) fits under the core's height
   * - Codec
     - 46% at the start
     - 183.49 x 126 um
     - 34,574 cells with scan flops and the four SRAMs, 10,464 um2, over a core
       of 182.41 x 124.74 um; the west column (two staging SRAMs of 46.8 um)
       stands over the 13.5 um L2 band
   * - Strips
     - 3.5 um south, 30 um north
     - 591 rows, 159.57 um of core
     - above and below the partitions, for the top's pins, the repeaters of
       its wires and the writeback bus's last two stages; every partition
       pin is on the north edge, so the north strip is the taller, and it
       carries the top's M2 to M5 wiring east and west over the partitions;
       the die is the core and two rows on every side
   * - West block and hub
     - 50% at the start
     - 7.40 and 37.64 um
     - the top's own 3,855 um2 with scan flops over rows of the core's
       height, less the writeback group's 265 um2 in the north strip; the
       west block takes the share of the register area that its modules
       hold (16%): the AHB-Lite slave, the register bridge and register
       file, and the reset synchronizers. The pipe pins set no width of
       their own, since they may stand over the north strip beside the hub
   * - Channels
     - 4 um
     - 4 um
     - plain channels between bank 0 and bank 1, the codec and bank 2, and
       bank 2 and bank 3, with no rows: they carry the top's wires only
   * - Die
     -
     - 791.64 x 160.65 um (4.93:1), 127,177 um2
     - the sum of the above, and one site that absorbs the track snap of the
       partitions
   * - Pipe pins
     -
     - 760 pins over 73 um
     - two M5 tracks (0.096 um) a pin, centred on the middle of the hub and
       reaching 17.7 um over the north strip on either side of it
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

An outline of 743.85 x 176.58 um (4.21:1) was proposed first, with 142 um
partitions and a 73 um hub as wide as the pipe pins at two tracks a pin.
Its placed top showed the hub empty below its cells, with the top's logic
in the north strip, and the specification's outline of about 5:1 puts
growth into width. The partitions were therefore made shorter at their
starting utilizations, and the hub is sized from its cells. The floorplan
check holds the die between 4.75:1 and 5.25:1 and within the
specification's 134,000 um2.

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
     - 51.9%
   * - Codec
     - 34,574
     - 20,000
     - 46.3%
     - 46%
     - 48.0%

Global routing of the placed partitions, run once to judge the outlines
before the clock tree, found no overflow in the bank and 3 gcell edges in
the codec, against 1 and 21 on the plan's outlines. Both needed a lower
placement density than before, since the cells now have room to spread: at
the earlier densities (0.55 in the bank, 0.70 in the codec) the logic
clumped in the middle of the bank (15 edges) and at the read data pins of
the codec's upper west SRAM (407 edges). On the frozen outline, 126 um
tall, the routed bank ends with no global routing overflow and the routed
codec with 8 gcell edges, and detailed routing leaves no violation in
either (the flow's route reports of the layouts signed off).

Bank
----

.. image:: bank_place.png
   :alt: placed bank, north at the top

The SRAMs of each plane stand in two columns at the west and east core
edges, depth above stencil, flush with the north core edge. The even quad
column is in the west column and the odd one in the east column. SRAM pins
are all on the macro's west edge, so the west column is mirrored (MY) and
both columns face the 102.96 um of logic between them. The SRAMs block M1 to
M4; a wire leaves a column only over its inner edge or on M5.

All 896 bank pins stand on the north edge, on M5, over the logic between the
columns and 1 um clear of them: 100.96 um and 2,103 tracks, so the pin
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
pins kept between the middles of the two south SRAMs (149.16 um, 3,107 tracks
at the present width), global routing overflowed on 21 gcell edges on the
plan's outline and on 3 on the outline of 142 um partitions.

Top
---

The partitions stand in the plan's order, all in R0, on the south strip.
The strips above and below them keep their rows for the repeaters next to
the partitions' pins, but hold a density limit of 10% through global
placement: without it the hub's logic thinned out along the strips towards
each bank's pins. The limit is lifted before legalization with the
scoreboard's. The channels between partitions have no rows: the tap step's
rows there and their tap and end cells are removed, so that the channels
carry wires only (see Routing the top).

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
end the wires. Two groups of the top's registers stand in the north strip
over the codec, each held to a region next to the codec pins it serves:

- the fill bus's registers, over the codec's 256 fill data pins (x 369 to
  400 um), from where one broadcast net a bit runs west to banks 0 and 1
  and east to banks 2 and 3;
- the writeback bus's east group, which selects between banks 2 and 3, and
  its final stage, which selects between the east and the west group and
  drives the codec's writeback pins, from the east end of the fill data
  pins to bank 2's writeback pins (x 400 to 515 um).

So the 256-bit beats of banks 2 and 3 never cross the codec to the hub and
back, and the fill beats cross the codec's west end once. The strips' 10%
limit is left off over the two groups.

Routing the top
---------------

.. image:: top_route.png
   :alt: routed top level, west at the left; the top's wires run in the
         north strip and over the upper part of the partitions

Every partition pin is on the partition's north edge, and over a partition
the top has only M6 and M7, so every wire between partitions comes up into
the north strip, and its repeaters can stand only there, in the south strip
or in the hub. The record Top floorplan runs gives the runs that decided
the following.

- The north strip is 30 um high: at 10 um and at 20 um the strip over the
  codec's west end, where every wire between the hub and banks 2 and 3
  passes, stayed above its capacity.
- The channels have no rows. With rows, the placer put 99 of the
  scoreboard's registers for banks 2 and 3 and 894 repeaters into the 4 um
  channel east of the codec, and 1,147 nets crossed a stretch of it with
  1,264 tracks.
- The writeback group stands in a band 8 um high along the top of the
  north strip. The placer keeps other cells out of a group's region, and
  with a region over the strip's whole height the repeaters of the wires
  that pass over the codec stood in a column at its west end.
- Global routing keeps 90% of M6 and M7 (the platform keeps 75% of every
  layer): over the partitions these two layers carry straight buses with
  no pin beneath them. In the north strip M2 and M4 keep half their tracks,
  since they also serve the pins of the repeaters and registers there.
- The tool's repairs do not buffer nets against switching neighbours,
  which no limit asks for and sign-off does not time; at global routing
  these cures had added 24,857 buffers.
- No repair runs between global and detailed routing. Timing and slews are
  met after the clock tree, and the repair on the global routes buffered
  5,480 nets, whose wires crossed the junction of the hub and the codec
  up to 2,821 times where placement had 1,577. What the routed wires still
  miss, the ECO stage repairs on the extracted wires.
- The ECO stage repairs the top's output budgets 50 ps inside the
  constraints. A budget counts from the register nearest the mean clock
  arrival, registers equally near it sit on different branches of the
  tree, and the timer gives back only the branch that a path shares with
  its reference, so a reference taken on another branch can cost an output
  path some 30 ps. The constraints that the stage writes are those that it
  read.

Clock trees
-----------

In each partition the tree is built for the registers alone, with clock
wires estimated on M5 (19 ohm a micron against the platform's average of
51). The SRAMs' clock pins are taken off the clock before the tree and
hung afterwards on the net of the leaf buffer nearest to each, one level up
the tree, so that each SRAM is clocked a buffer earlier than the registers
around it and its inputs gain that much hold.

At the top the root is the ``clk`` pin at the middle of the north edge.
Each partition's clock pin is a sink whose insertion delay the partition's
timing view gives, so the tree reaches it early by that much, and the
partition's registers are clocked with the top's. The tree is balanced
with no skew on purpose, within 30 ps. The top's own registers, the
partitions' and the placement figures come from the clock step's own
report on the placed layout (slow corner):

.. list-table::
   :header-rows: 1

   * - Level
     - Latency at the registers
     - Skew
   * - Bank (own tree)
     - 228.2 to 231.5 ps
     - 3.3 ps
   * - Codec (own tree)
     - 238.8 to 250.9 ps
     - 12.1 ps
   * - Top, ``clk``, the partitions' pins included
     - 231.9 to 486.2 ps
     - 254.3 ps, by design: the partitions' pins are reached early by their
       insertion delay
   * - Top, ``hclk``
     - 197.1 to 200.1 ps
     - 2.9 ps

Clock skew across the levels, with each partition's registers counted, is
measured by the flat timing check on the final layouts (see Checks beside
the testbench, section Clock latency across levels).

Buses over the partitions
-------------------------

Over a partition the top has only M6 for horizontal wires: 1,968 tracks in
its 126 um, about 1,360 after the supply straps that the top sets over
each partition (see Power grid). The north strip adds its own M2, M4 and
M6 tracks beside them, and the router puts most crossings there, next to
the partitions' pins and the repeaters in the strip's rows. The routed top
of the frozen outline (record Top closure runs, run C10) has these
horizontal wires across each partition's middle:

.. list-table::
   :header-rows: 1

   * - Partition crossed
     - M6 over the partition
     - M2 / M4 / M6 in the north strip
     - All
   * - Bank 0
     - 47
     - 140 / 184 / 175
     - 546
   * - Bank 1
     - 113
     - 377 / 304 / 267
     - 1,062
   * - Codec
     - 112
     - 348 / 384 / 284
     - 1,137
   * - Bank 2
     - 100
     - 360 / 367 / 291
     - 1,118
   * - Bank 3
     - 42
     - 148 / 186 / 145
     - 521

The codec carried 1,607 nets in the trial placement, when the writeback
data of banks 2 and 3 went to the select in the hub and back; with the
writeback group over the codec it carries 1,139.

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
     - straps over the strips and channels, and over the northern 32 um of
       each partition
   * -
     - M6
     - 0.288 / 1.8
     - straps over the rest of each partition
   * -
     - M7
     - 0.544 / 10.8
     - straps over the whole die and the top's supply pins

The M5 straps cross each SRAM and drop onto its M4 supply pins, through
two single-cut vias a crossing, one at each edge of the 96 nm pin, so that
each via's M4 pad is 24 nm high and legal by itself; the SRAMs have no
layout, and at the top nothing draws their pins under the pads (record
Top DRC markers and LVS short). A strap that crosses an SRAM within 100 nm
of its pin edge gets no via there, since the pad would stand within M4's
spacing of the signal wires that end inside that edge; every SRAM keeps
vias of both supplies on its other crossings (record Release 1.0.2). The top's
M6 straps over a partition belong to a grid of their own around the
partition (1 um halo), which also joins them to the M7 straps above. Each
crossing of such an M6 strap with a partition's M5 pin of the same net
carries two bar cuts of 0.024 by 0.288 um, the kit's wide power via, each
of which the kit's cut classes count as eight cuts. The vias between M6 and
M7 use a cut pitch of 0.34 by 0.08 um (six cuts a crossing), because the
default arrays break the cut spacing rule above M6.

Sizing the top's grid
~~~~~~~~~~~~~~~~~~~~~

The top's share of the static drop is 1.5% of the 0.7 V at which power is
signed off, 10.5 mV on each rail. The loads are the partitions' power from
their own sign-off runs and the top's own cells:

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current (mA)
     - Supply straps a net
     - Current a strap (mA)
   * - Bank, each of four
     - 32.3
     - 46.1
     - 23 (VDD), 24 (VSS)
     - 2.0
   * - Codec
     - 33.1
     - 47.3
     - 31
     - 1.5
   * - Top's own cells
     - about 13
     - about 18
     - rails
     -

The partitions' figures count each SRAM at the power of its view (19.3 mW
of a bank's 32.3 mW), more than the specification's estimates (8 mW a
bank). Every drop figure below rests on these SRAM figures and is an
estimate.

Sign-off feeds the top's M7 pins along their whole length and loads each
partition's whole current at a single node tied to the midpoint of every
one of its supply straps. Each strap's 2.0 mA therefore runs from the
nearest M6 straps of its net along the partition's 0.12 um M5 (3.86 ohm a
micron) to that midpoint. The partition's own run feeds the same straps as
ideal supplies, so the M5 between the top's M6 straps is in the top's
share. The path from a top supply pin to a partition's strap has these
parts (the kit's resistances):

.. list-table::
   :header-rows: 1

   * - Part
     - Resistance
   * - partition M5 strap, 0.120 um
     - 3.86 ohm/um
   * - M5 to M6, two bar cuts
     - 0.74 ohm
   * - top M6 strap, 0.288 um
     - 1.32 ohm/um
   * - M6 to M7, six cuts
     - 1.37 ohm

With one net's M6 straps 10.8 um apart, a midpoint can lie 5.4 um of M5
(21 ohm) from the nearest of them, and the drop read 25.9 mV at bank 3.
At 1.8 um it lies at most 0.9 um (3.5 ohm) from a strap, with the next
strap of the net on its other side, about 4 mV for 2.0 mA. The strap
current is shared by several M6 straps, each of which runs up to 5.4 um to
the nearest M7 strap of its net, about 4 mV more with the vias. That makes
about 8 mV.

The pitches follow from the tracks that the buses need. Over a partition
(126 um) M6 has 1,968 tracks of 0.064 um, and a pair of 0.288 um straps
with its spacing takes 13 of them. The buses over the partitions run
within 32 um of their north edge, next to the north strip, where the
router put 42 to 113 wires over each partition. That band and the strip
keep straps at 10.8 um (8% of their tracks). Below the band M6 carries
almost no wire, and the straps at 1.8 um take 45% of it. M7 keeps its
straps at 10.8 um (15% of its tracks). With M7 straps at 5.4 um and M6 at
2.7 um over whole partitions, global routing of the north strip
overflowed on 182 to 216 gcell edges against 5 to 112 (record Top power
grid, on the outline of 142 um partitions).

.. list-table::
   :header-rows: 1

   * - Grid
     - Static drop VDD / VSS (estimate)
     - Where
   * - M6 0.288 / 10.8 everywhere, M7 0.544 / 10.8
     - 3.70% / 3.56% (25.9 mV)
     - bank 3's strap midpoints (682.3, 74.9 um)
   * - as in the first table
     - 1.14% / 1.04% (8.0 mV)
     - bank 3's strap midpoints (682.3, 74.9 um)

The figures are the sign-off command's ``ir`` check on the routed top, in
the top's last whole run and in run F1 of the record Top power grid.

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
     - 5,900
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
