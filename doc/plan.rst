Upington-ZSC design specification
=================================

Upington-ZSC is the depth and stencil cache of one render backend. Four quad
pipes send quads of 2x2 pixels, and the block tests each pixel's FP32 depth
and 8-bit stencil against 8x8-pixel tiles held in four banks, updates the
tiles and returns a 4-bit pass mask for each quad. Misses are filled from L2
through the codec, which expands compressed tiles on the way in and
compresses evicted tiles on the way out. Depth and stencil are separate
planes, each with its own tags, compression state and fill queue.

The design is built in ASAP7 at 1.0 GHz at the slow corner (0.63 V, 100 C).
What is seen at the ports and registers, and the messages between
partitions, are specified in the Upington-ZSC interface specification. This
document describes how the block is built.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
   * - Bank partition
     - ``zsc_bank``
     - ``u_bank0`` to ``u_bank3``
     - ``u_depth_even``, ``u_depth_odd`` (fakeram_256x128),
       ``u_stencil_even``, ``u_stencil_odd`` (fakeram7_128x64)
   * - Codec partition
     - ``zsc_codec``
     - ``u_codec``
     - ``u_stage0`` to ``u_stage2`` (fakeram7_64x256), ``u_tile_state``
       (fakeram7_64x28)
   * - Top
     - ``zsc_top``
     -
     - none of its own

The banks are interleaved by tile address, bank ``b`` holding the tiles with
``tile[1:0] = b``. Each partition is hardened once and placed as a macro in
the top. The wait-queue depth ``WAIT_DEPTH`` is set once in ``zsc_pkg``,
which the bank, the scoreboard and the testbench all read, and is never
overridden at an instance.

Clocking and reset
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty setup / hold
     - Reaches
   * - ``clk``
     - 1.000 ns
     - 30 / 8 ps
     - everything except the AHB-Lite slave
   * - ``hclk``
     - 2.000 ns
     - 60 / 8 ps
     - the AHB-Lite slave and the ``hclk`` half of the register bridge

The two clocks are asynchronous, and the only paths between them are the
register bridge's request and acknowledge synchronizers with the data that
they qualify, and the reset synchronizers. Two modes are timed: ``func``,
and ``shift`` with ``scan_en`` at 1 and a 10 ns scan clock on both clock
ports. There are no generated clocks.

``rst_n`` resets the core domain and ``hreset_n`` the fabric domain. Each
is asserted asynchronously and released through a two-stage synchronizer
(``zsc_reset_sync``) in every level that uses it. All other flops take a
synchronous reset from the synchronized signal, because ASAP7's scan flops
have no asynchronous reset. The two synchronizer flops are the only
asynchronous-reset flops and stay out of the scan chains.

The ``clk`` root enters at the centre of the north edge. The top's tree
reaches each partition's clock pin early by that partition's own insertion
delay, so that the top's registers and the partitions' registers see one
clock. SRAM clock pins hang on the register tree, not on a separate macro
tree. Clock gates (``zsc_clock_gate`` around ICGx1_ASAP7_75t_R) have their
test enable on ``scan_en``.

Bank
----

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I
     - input register at the ``xq_`` pins, with the input queue of
       ``XQ_CREDITS`` quads; a quad moves on to T only while a wait-queue
       entry is free for it
   * - T
     - tag lookup in both planes, hit decision, victim choice and allocation
       in one cycle; a released quad enters T from its own register, with
       priority over I, and uses its recorded slots
   * - R
     - SRAM address and read of the quad's column in each plane
   * - D
     - SRAM data register
   * - C
     - depth test, stencil test and stencil operation for the four pixels,
       with the bypass from C and W of earlier quads
   * - W
     - SRAM write of changed words, result register at the ``res_`` pins

T and C are the two loops that must stay single-cycle. T must see the slot
that the previous quad allocated, because the next quad may hit the tile
just allocated. C must see the update of the previous quad to the same SRAM
word, because Morton order puts quads of one pixel back to back.

Memories and word maps
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Organization
     - Address
     - Word
   * - ``u_depth_even``, ``u_depth_odd``
     - 256 x 128
     - ``{slot, qy[1:0], qx[1]}``
     - one quad, pixel ``i`` at bits ``[32*i+31:32*i]``
   * - ``u_stencil_even``, ``u_stencil_odd``
     - 128 x 64
     - ``{slot, qy[1], qx[1]}``
     - two vertically adjacent quads, ``qy[0] = 0`` at bits 31:0

The even SRAM of a plane holds quad columns 0 and 2 (``qx[0] = 0``) and the
odd one columns 1 and 3. Consecutive quads in Morton order alternate
``qx[0]``, so a hit stream alternates between the even and odd SRAM of each
plane. The SRAM write in W is three cycles after the read in R, so in an
alternating stream the write never meets a read on the same SRAM.

Each SRAM has a one-entry write buffer. A write that meets a read waits
there and drains in the next cycle in which the SRAM is free. The bypass in
C compares SRAM word addresses, not quad addresses, because one stencil word
holds two quads that are two apart in Morton order, and it covers the write
buffer as well as the quads in W. A fill beat, an eviction read, or a write
that meets a read while the buffer is full takes the SRAM from the hit
stream, which then stalls for that cycle.

A quad with the stencil disabled never reads or writes the stencil plane,
and a quad with depth writes disabled never writes depth.

Tags and slots
~~~~~~~~~~~~~~

Each plane has 32 slots, tagged by ``tile[19:2]`` in a fully associative
flop array.

.. list-table::
   :header-rows: 1

   * - Slot state
     - Meaning
   * - free
     - holds no tile and may be allocated
   * - filling
     - allocated to a tile; the fill request may still be waiting and the
       fill has not completed
   * - present
     - holds the tile; may be clean or dirty
   * - asking
     - present, chosen as a victim, and waiting for the scoreboard's
       reply; still matches lookups
   * - evicting
     - no longer matches; a dirty tile is being written back and waits for
       the codec's acknowledgement

A slot is locked while a quad in the pipeline or the wait queue refers to
it, and while a write buffer holds a write to it that has not reached the
SRAM. Only an unlocked, present slot can become a victim, and a locked slot
is never refilled. Each plane evicts ahead of need so that a free slot is
normally ready.

Misses and the wait queue
~~~~~~~~~~~~~~~~~~~~~~~~~

A quad that misses in a plane allocates a slot in that plane and parks in
the wait queue. A quad that matches a slot whose fill has not completed
parks without allocating. A quad whose tile already has a parked quad parks
behind it, even when both planes are present, so that a tile's quads are
tested in arrival order. A wait-queue entry holds the whole quad with its
depth and stencil slots. A stencil-disabled quad still records a stencil
slot in the base design.

A wait-queue entry is freed when its released quad leaves T. Releases are
taken in the order they arrive and enter T ahead of new quads, so released
quads can always leave the queue, even when it is full.

Eviction and fills
~~~~~~~~~~~~~~~~~~

Before an eviction starts, the bank asks the scoreboard. The victim keeps
matching lookups until the reply, and a hit in that window cancels the
victim. Once the scoreboard has agreed, the eviction is never held and the
slot no longer matches. A clean victim is freed at once. A dirty victim asks
for the writeback bus, reads both SRAMs of its plane once a cycle after the
grant, sends the beats, and is freed when the codec acknowledges the
writeback. A fill request for tile ``T`` in a plane is sent only after every
writeback of ``T`` in that plane from this bank has been acknowledged, and
only for a free slot, so fill data can always be written and the shared
fill bus never waits on a bank.

``FLUSH`` and ``INVALIDATE`` mark every cached slot, and the victim scan
never takes a marked slot as a capacity victim. It takes a marked slot
through a drain step instead, in which new quads are held out of stage T
while the quads, buffered writes and parked quads that refer to its tile
drain. The hold lasts until the slot's eviction has started, across any
refusal by the scoreboard. No lookup can then match or lock the slot, so
every eviction that a command needs ends within a bounded time however the
quads arrive. Released quads still enter T during the hold.

Pairing scoreboard
------------------

The scoreboard in the top keeps an entry for each parked quad (4 x
``WAIT_DEPTH``), with its tile, slots, stencil-enable bit, present bits and
a link to the older parked quad of the same tile. The link is derived from
the scoreboard's own live entries when the park message arrives and cleared
when the scoreboard releases the older entry, so it never depends on when
the bank frees its wait-queue entry. An entry is released when both of its
planes are present and it has no link. In the base revision the
stencil-enable bit drives the stencil-wait counter.

The scoreboard refuses to start a plane's eviction of tile ``T`` while the
other plane of ``T`` is being filled, is locked, or has parked quads. This
keeps one plane of a parked quad's tile from being evicted while the other
is fetched, which would otherwise let two parked quads of one tile evict
each other's planes for ever.

Codec
-----

The codec takes fill requests from the top's arbiter into one queue per
plane, looks up the tile's state in the tile-state cache, reads the L2
lines that the state needs, stages them and drives the fill bus: eight beats
for a depth tile and four for stencil. Each cycle the three staging SRAMs
can take one 512-bit L2 line on two of them and give one 256-bit fill beat
from the third.

A writeback is classified as it streams in and written in the smallest
state that reproduces every pixel exactly. The single-plane test compares
every pixel against ``A + x*Sx + y*Sy``, computed beat by beat with adders.

The tile-state cache holds 64 lines of eight 2-bit states of one plane,
with a 12-bit tag (``{plane, tile[19:9]}``) and index ``tile[8:3]``. Dirty
lines are written back with byte strobes. A line whose write to L2 is not
yet acknowledged stays in a victim register that lookups hit, so a read of
that line never overtakes its write.

The codec tracks each writeback from its first beat until its new state is
in the tile-state cache and every L2 write it made is acknowledged, and a
fill of that tile and plane waits for that. A writeback to the cleared
state makes no L2 data write and so waits for no data acknowledgement.

Top
---

The top holds the pipe inputs, the 4x4 crossbar, the result return path,
the pairing scoreboard, the fill-request arbiter, the fill and writeback
buses, the AHB-Lite slave, the register bridge and the register file.

Each pipe's input buffer holds two quads, so ``quad_ready`` comes straight
from a flop. The crossbar keeps a bank granted to one pipe until that pipe's
quads leave the tile, so each bank sees whole Morton runs and its SRAM
stream keeps alternating. A grant that has sent 16 quads, one tile's worth,
ends as soon as another pipe requests the bank, so a pipe that revisits one
tile cannot keep the others from it. The return path holds each pipe to a
return window of 16 quads, so that hits passing a parked miss cannot overrun
pixel export's reorder buffer. Each accepted quad owns one window entry,
which keeps its tag and, once the bank has returned it, its result until the
pipe's result port is free. Two results of one pipe that finish in different
banks in one cycle therefore both wait in their entries, and the window
takes the place of per-bank FIFOs and their credit count.

Every register lives in the ``clk`` domain behind a four-phase request and
acknowledge bridge. The ``hclk`` side's address and data registers are not
reset, so an access in flight when ``hreset_n`` falls is taken whole or not
at all. The ``clk`` side's read data register is not reset either, and holds
its value while the acknowledge may still cross to ``hclk`` after ``rst_n``
falls. Configuration reaches the partitions over the narrow ``cfg_`` write
bus, and each partition keeps its own copy, which keeps wide quasi-static
buses off the congested layers.

Floorplan
---------

The outline is about 5:1, between pixel export on the north edge and the L2
slice on the south.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (first estimate)
     - Content
   * - Die
     - 645 x 130 um
     -
   * - West block
     - 20 um wide
     - AHB-Lite slave, bridge, register file, reset synchronizers, scan
       ports
   * - Banks
     - 106 x 122 um each, utilization 50%
     - SRAM columns at the west and east edges, pins facing the logic
       between them; all bus pins on the north edge (M5)
   * - Hub
     - 35 um wide, full height
     - pipe input registers, crossbar, return path, scoreboard, bus arbiters
   * - Codec
     - 131 x 122 um, utilization 46%
     - staging SRAMs along the south edge near the L2 pins

From west to east the order is west block, bank 0, bank 1, hub, codec, bank
2, bank 3. The SRAMs block M1 to M4, so nets cross an SRAM column only on
M5, and every bank pin sits on the north edge between the columns. Quad and
result pins sit on the north edge in pipe order over about 150 um centred
on the hub, the L2 pins on the south edge under the codec, and AHB-Lite and
scan on the west edge. Plain channels between partitions are at most 12 um.
Top wires over partitions have only M6 (horizontal) and M7 (vertical). The
hub is the densest region, and the scoreboard keeps spare placement room
there for the engineering-change cells. The derivation of the outlines is
in the floorplan document.

Power
-----

Partitions have M1 rails, M2 to M5 straps and their supply pins on M5, with
M5 straps over every SRAM. The top carries an M6 and M7 mesh over the whole
die and connects to the partitions' M5 pins. The static IR-drop limit of 3%
per rail is split 1.5% to each partition and 1.5% to the top. SRAM power is
taken at 3 mW per 256x128, 2 mW per 64x256, 1 mW per 128x64 and 0.5 mW for
the 64x28. These are estimates, and every figure that rests on them is
marked as an estimate.

Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Hit latency
     - 8 cycles
     - input buffer, crossbar register, I, T, R, D, C, W and the return
       register make nine stages, which take eight edges from acceptance to
       ``result_valid``; two cycles of the limit of 10 are kept for wire
       stages found in layout
   * - Bank input credits
     - 4
     - crossbar register, I pin register, credit pulse and its register in
       the top make a round trip of four cycles at one quad a cycle
   * - Return window
     - 16 quads a pipe
     - a miss parked behind a hit stream at one quad a cycle fills it in 16
       cycles, after which the pipe waits; it also bounds the tags in
       flight well below the 256 that ``quad_tag`` can name
   * - Wait queue
     - 6 entries a bank
     - the sizing parameter, range 6 to 12, chosen nearest the planned
       22,000 cells a bank (see section Size at first synthesis); it sets
       how many misses a bank can park, not hit throughput
   * - Hit throughput
     - one quad per bank per cycle
     - alternating even and odd SRAMs, write three cycles after read
   * - Cells
     - bank 22,000, codec 20,000, top 12,000 (estimates)
     - the locked figures are twice these, a ceiling against gross error

Size at first synthesis
-----------------------

Every level was synthesized at full size at the slow corner before the
floorplan was frozen. ``WAIT_DEPTH`` moves the bank by about 950 cells an
entry, mostly the parked quad's payload, so the smallest accepted depth, 6,
comes nearest the planned 22,000 cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Cells at ``WAIT_DEPTH`` 8
     - Cells at ``WAIT_DEPTH`` 6
     - Locked ceiling
   * - Bank
     - 22,000
     - 33,978
     - 32,084
     - 44,000
   * - Codec
     - 20,000
     - 34,574
     - 34,574
     - 40,000
   * - Top, own cells
     - 12,000
     - 23,280
     - not yet counted
     - 24,000

Every level stays well above its estimate with the parameter set. The
largest single cause is that every ASAP7 flop has only an inverted output,
so each register brings an inverter (about 7,000 cells in a bank and 8,500
in the codec). In the bank the wait queue (5,900 cells at 8 entries) and the
two tag arrays with their second compare port for the eviction check (4,600
each) follow, and in the codec the two writeback tile buffers held in flops
(about 8,200 cells). The design is neither padded nor cut to meet the
estimates, and the partition outlines are derived from these counts at the
starting utilizations instead.

Engineering changes
-------------------

Two engineering changes land in the top after netlist freeze. Partitions,
SRAMs, pins and the clock tree stay frozen, and each change is a script on
the routed database of under 150 gates and at most 200 added or moved top
cells, whose new flops join existing clock leaves and scan chains.

ECO 1 releases a stencil-disabled quad as soon as its depth tile is present:
the release term becomes depth present and (stencil present or stencil
disabled). The base bank accepts such a release unchanged. A released quad
uses its recorded slots, a stencil-disabled quad never touches the stencil
plane, and a later stencil-enabled quad that matches the still unfilled
stencil slot parks without allocating and waits for the fill. The base bank
is simulated under the changed release term before RTL freeze.

ECO 2 adds a sticky, write-one-to-clear flag per bank in ``EVENT`` bits 7:4,
set when the scoreboard refuses an eviction because the other plane is
busy. It belongs to the next stepping.
