Upington-ZSC interface specification
====================================

Upington-ZSC is the depth and stencil cache of one render backend. This
document gives everything that can be seen at the block's ports and
registers, and the messages between its partitions. A testbench written from
it can predict every result and every L2 write. Sizes and names that the RTL
shares are in the package ``zsc_pkg``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz. Everything except the AHB-Lite slave.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a
       two-stage synchronizer in every level.
   * - ``hclk``
     - in
     - Fabric clock, 500 MHz, asynchronous to ``clk``.
   * - ``hreset_n``
     - in
     - Fabric reset, active low, for the AHB-Lite slave and the ``hclk``
       half of the register bridge. As AHB-Lite requires of HRESETn, it may
       be asserted asynchronously and is released synchronously to
       ``hclk``: the slave's address phase register takes the port itself
       as a synchronous reset, so that a transfer in the first cycle after
       the release is held, while the rest of the fabric half is released
       through a two-stage synchronizer.

A reset must be held low for at least eight cycles of its own clock. The
block needs no order between the two resets, except that at power-up
``hreset_n`` must be low at a rising ``hclk`` edge before ``rst_n`` rises.

While ``rst_n`` is low, ``quad_ready`` and ``result_valid`` are 0, and an
AHB-Lite transfer to any register ends with a two-cycle ERROR response,
except that one in flight when ``rst_n`` falls may end OKAY, a read then
returning the value that its register held. From the first ``clk`` edge with
``rst_n`` low, ``l2_rreq_valid`` and ``l2_wreq_valid`` are 0, and the other
L2 request outputs are undefined. After ``rst_n`` rises, ``quad_ready``
stays low for at least four ``clk`` cycles, and a quad that is offered in
the first cycle is accepted when ``quad_ready`` rises. Every cached tile,
wait-queue entry, counter, configuration register and credit is cleared by
``rst_n``, and the block holds no L2 credit until the L2 slice returns them.
The L2 slice shares ``rst_n``, so both ends of the link restart their
credits together. Its first credit pulse may be sampled at the fourth rising
``clk`` edge after ``rst_n`` rises, and not earlier, because the block's own
synchronizers release it two to three cycles after the port. An AHB-Lite
transfer that starts within four ``hclk`` cycles after ``rst_n`` rises may
still end with ERROR.

While ``hreset_n`` alone is low, the core runs on and keeps its
configuration. From the first ``hclk`` edge with ``hreset_n`` low,
``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY. An access that was in
flight when ``hreset_n`` fell either completes in the core or is dropped
whole, so the target register holds its old value or the written one and
never a mixture. The first transfer after ``hreset_n`` rises is served
normally.

Modes
-----

``func`` is the functional mode. In ``shift`` mode ``scan_en`` is 1 and both
clock ports carry a 10 ns scan clock. Each partition has two scan chains, and
the top has one ``clk`` chain and one ``hclk`` chain. ``scan_in[11:0]`` and
``scan_out[11:0]`` are numbered bank 0 chains 0 and 1 at bits 1:0, banks 1 to
3 at bits 7:2, the codec at bits 9:8, the top's ``clk`` chain at bit 10 and
its ``hclk`` chain at bit 11. ``scan_en`` is 0 in functional mode. The
scan inputs are read, and the scan outputs carry chain data, only while
``scan_en`` is 1: in functional mode no register takes a ``scan_in`` bit, and
a ``scan_out`` bit has no defined value and is not to be sampled.

Quad ports
----------

There are four quad pipes. Pipe ``p`` uses bit ``p`` of the one-bit signals
and bits ``[W*p+W-1:W*p]`` of a field of width ``W``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width a pipe
     - Direction
     - Description
   * - ``quad_valid``
     - 1
     - in
     - A quad is offered.
   * - ``quad_ready``
     - 1
     - out
     - The quad is accepted on a rising edge with both high. Driven
       from a flop through an AND gate with the core reset synchronizer's
       output, so that it falls with ``rst_n``.
   * - ``quad_tile``
     - 20
     - in
     - Tile number, in the rasterizer's Morton order. The bank is
       ``quad_tile[1:0]``.
   * - ``quad_pos``
     - 4
     - in
     - Morton index of the quad inside its 8x8 tile.
   * - ``quad_mask``
     - 4
     - in
     - Coverage, one bit a pixel.
   * - ``quad_depth``
     - 128
     - in
     - FP32 depth of each pixel, pixel ``i`` at bits ``[32*i+31:32*i]``.
   * - ``quad_sref``
     - 8
     - in
     - Stencil reference value.
   * - ``quad_state``
     - 2
     - in
     - Draw-state slot that applies.
   * - ``quad_face``
     - 1
     - in
     - 0 for a front face, 1 for a back face.
   * - ``quad_tag``
     - 8
     - in
     - Returned with the result.

A quad at Morton index ``pos`` covers the quad column ``qx = {pos[2],
pos[0]}`` and the quad row ``qy = {pos[3], pos[1]}``. Its pixel ``i`` lies at
``x = 2*qx + i[0]`` and ``y = 2*qy + i[1]`` inside the tile.

Once ``quad_valid`` is high it stays high, with the same payload, until the
quad is accepted.

Result ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width a pipe
     - Direction
     - Description
   * - ``result_valid``
     - 1
     - out
     - One cycle for each accepted quad.
   * - ``result_tag``
     - 8
     - out
     - The quad's ``quad_tag``.
   * - ``result_mask``
     - 4
     - out
     - Pass mask, one bit a pixel.

Results have no ready. Exactly one result comes back for each accepted quad,
on the pipe that sent it.

Results of one pipe may come back out of order, one a cycle at most. The
block keeps a return window of ``RETURN_WINDOW`` (16) quads a pipe: it
accepts a quad only while fewer than 16 quads of that pipe, counted from the
oldest one whose result has not returned, have been accepted. Each accepted
quad holds one entry of its pipe's window, which also stores its result
until the pipe's result port is free, so no result is ever lost. Pixel export's reorder buffer must
therefore hold 16 results a pipe. A pipe must not reuse a tag while a quad
with that tag is outstanding.

Hit latency, from the edge that accepts a quad to the edge after which its
``result_valid`` is high, is 8 cycles for a hit without contention. The
specification's limit is 10.

Pixel test
----------

The draw-state slot ``quad_state`` gives the depth function, the depth write
enable, the stencil enable and, for the face that ``quad_face`` selects, the
stencil function, the three stencil operations and the read and write masks
(section Registers). For each pixel ``i`` with coverage bit ``m``, stored
depth ``Z`` and stored stencil ``S``:

.. list-table::
   :header-rows: 1

   * - Term
     - Value
   * - stencil pass ``sp``
     - 1 when the stencil is disabled, otherwise
       ``(sref & read_mask) FUNC (S & read_mask)``
   * - depth pass ``dp``
     - ``depth FUNC Z``, both taken as unsigned 32-bit integers of their
       IEEE bit patterns
   * - ``result_mask[i]``
     - ``m & sp & dp``
   * - new depth
     - ``depth`` when ``m & sp & dp`` and depth writes are enabled,
       otherwise ``Z``
   * - new stencil
     - when ``m`` and the stencil is enabled, ``(S & ~write_mask) | (op(S) &
       write_mask)`` with the operation ``sfail`` if not ``sp``, else
       ``zfail`` if not ``dp``, else ``zpass``; otherwise ``S``

The unsigned comparison orders non-negative depth values correctly.
Negative values and NaNs are compared by their bit patterns alone.

.. list-table::
   :header-rows: 1

   * - Code
     - Function ``a FUNC b``
     - Code
     - Stencil operation
   * - 0
     - never
     - 0
     - keep ``S``
   * - 1
     - ``a < b``
     - 1
     - zero
   * - 2
     - ``a == b``
     - 2
     - replace with ``sref``
   * - 3
     - ``a <= b``
     - 3
     - increment, saturate at 255
   * - 4
     - ``a > b``
     - 4
     - decrement, saturate at 0
   * - 5
     - ``a != b``
     - 5
     - invert
   * - 6
     - ``a >= b``
     - 6
     - increment, wrap
   * - 7
     - always
     - 7
     - decrement, wrap

Quads of one pipe to one tile are tested in the order of acceptance. Quads
of one pixel come through one pipe, so the order between pipes is free: a
testbench must not send quads that cover one pixel through two pipes while
either is outstanding. Two quads to one pixel back to back on one pipe see
each other's updates exactly as if they were tested one at a time.

A quad with the stencil disabled never reads or writes the stencil plane,
and one with depth writes disabled never writes depth. A quad with no
coverage still returns a result, with a mask of 0, and changes nothing.

L2 link
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``l2_rreq_valid``
     - 1
     - out
     - One read request of one 64-byte line.
   * - ``l2_rreq_addr``
     - 32
     - out
     - Byte address of the line, bits 5:0 zero.
   * - ``l2_rreq_id``
     - 6
     - out
     - Returned with the data. No two outstanding reads share an id.
   * - ``l2_rreq_credit``
     - 1
     - in
     - Returns one read credit.
   * - ``l2_rdata_valid``
     - 1
     - in
     - One line of read data. Always accepted.
   * - ``l2_rdata_id``
     - 6
     - in
     - Id of the request.
   * - ``l2_rdata``
     - 512
     - in
     - The line, byte ``k`` at bits ``[8*k+7:8*k]``.
   * - ``l2_wreq_valid``
     - 1
     - out
     - One write request of one line.
   * - ``l2_wreq_addr``
     - 32
     - out
     - Byte address of the line, bits 5:0 zero.
   * - ``l2_wreq_strb``
     - 64
     - out
     - Byte enables.
   * - ``l2_wreq_data``
     - 512
     - out
     - The line.
   * - ``l2_wreq_credit``
     - 1
     - in
     - Returns one write credit.
   * - ``l2_wack_valid``
     - 1
     - in
     - Acknowledges the oldest unacknowledged write.

The block starts with no credit and sends a request only while it holds a
credit of its kind. The L2 slice gives its initial credits after reset, at
most 255 of each kind, by pulsing the credit inputs, and returns one for
each request it has taken. Read data may come back in any order, and a read
may overtake a write that is not yet acknowledged. A write takes effect in
L2 no later than its acknowledgement. The block therefore never reads a line
while a write to it is unacknowledged.

L2 layout
---------

Every tile has a state per plane, kept in L2 at the metadata base.

.. list-table::
   :header-rows: 1

   * - Plane
     - State (code)
     - L2 content
   * - depth
     - cleared (0)
     - none; every pixel equals ``DEPTH_CLEAR``
   * - depth
     - single-plane (1)
     - bytes 0 to 11 of the tile's first line: anchor ``A`` at bits 31:0,
       ``Sx`` at 63:32, ``Sy`` at 95:64; pixel ``(x, y) = A + x*Sx + y*Sy``
       modulo 2^32
   * - depth
     - raw (2)
     - four lines, quad ``pos`` at bytes ``16*pos`` to ``16*pos+15`` of the
       tile, pixel ``i`` at ``16*pos+4*i``, little-endian
   * - stencil
     - cleared (0)
     - none; every pixel equals ``STENCIL_CLEAR``
   * - stencil
     - raw (2)
     - one line, quad ``pos`` at bytes ``4*pos`` to ``4*pos+3``, pixel ``i``
       at ``4*pos+i``

Code 3, and code 1 for stencil, are read as raw. The depth tile ``T`` starts
at ``DEPTH_BASE + 256*T`` and the stencil tile at ``STENCIL_BASE + 64*T``,
with both bases taken modulo 2^32. The state of tile ``T`` in plane ``P``
(0 depth, 1 stencil) is the two bits at bit ``2*(T mod 256)`` of the line at
``META_BASE + P*0x40000 + 64*(T div 256)``. A metadata line of zeros means
every tile is cleared.

A written-back tile is stored in the smallest state that reproduces every
pixel exactly, in the order cleared, single-plane, raw. For single-plane,
``A`` is pixel (0, 0), ``Sx`` is pixel (1, 0) minus ``A`` and ``Sy`` is pixel
(0, 1) minus ``A``, and the state applies when every pixel matches. The
comparison with the clear value uses the clear register at the time of the
writeback.

.. list-table::
   :header-rows: 1

   * - Written state
     - L2 writes for the tile
   * - cleared
     - none
   * - single-plane
     - the first line, strobes on bytes 0 to 11
   * - raw depth
     - four lines, all strobes
   * - raw stencil
     - one line, all strobes

The codec caches tile states in lines of eight tiles of one plane (16 bits).
When it writes a changed line back, it sends one L2 write to the metadata
line with strobes on exactly the two bytes of those eight tiles. A write
that would leave every byte unchanged may be left out. The order of the L2
writes of different tiles is free, and the codec may write a tile-state
line back at any time after it changed. After a flush has completed, every
tile that the block has written back has its L2 content and state as above.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ahb_hsel``
     - 1
     - in
     - Slave select
   * - ``ahb_haddr``
     - 12
     - in
     - Byte address
   * - ``ahb_htrans``
     - 2
     - in
     - Transfer type; NONSEQ and SEQ start a transfer
   * - ``ahb_hwrite``
     - 1
     - in
     - Write
   * - ``ahb_hsize``
     - 3
     - in
     - Transfer size
   * - ``ahb_hwdata``
     - 32
     - in
     - Write data, in the data phase
   * - ``ahb_hready``
     - 1
     - in
     - The previous transfer on the bus has completed
   * - ``ahb_hrdata``
     - 32
     - out
     - Read data
   * - ``ahb_hreadyout``
     - 1
     - out
     - This slave's transfer has completed
   * - ``ahb_hresp``
     - 1
     - out
     - 0 OKAY, 1 ERROR

Scan ports are ``scan_en``, ``scan_in[11:0]`` and ``scan_out[11:0]``.

Registers
---------

The AHB-Lite slave serves 32-bit accesses (``ahb_hsize`` = 2) on word
addresses. Every register lives in the ``clk`` domain, behind a request and
acknowledge bridge that keeps ``ahb_hreadyout`` low until the access has
completed there. A byte or halfword access ends with an ERROR response and
changes nothing. Addresses that no register uses read as 0 and ignore
writes. ``ahb_hresp`` is OKAY otherwise.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5A5C0100
     -
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - bit 0 ``FLUSH``, bit 1 ``INVALIDATE``; writing 1 starts the command
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``BUSY``: a command is in progress
   * - 0x00C
     - ``EVENT``
     - RW1C
     - 0
     - bits 3:0 ``QUEUE_FULL``: bank ``b``'s wait queue held a quad back;
       bits 7:4 read 0 in this revision
   * - 0x010
     - ``DEPTH_BASE``
     - RW
     - 0
     - byte address of depth tile 0, bits 7:0 read 0
   * - 0x014
     - ``STENCIL_BASE``
     - RW
     - 0
     - byte address of stencil tile 0, bits 5:0 read 0
   * - 0x018
     - ``META_BASE``
     - RW
     - 0
     - byte address of the tile states, bits 5:0 read 0
   * - 0x01C
     - ``DEPTH_CLEAR``
     - RW
     - 0
     - depth clear value
   * - 0x020
     - ``STENCIL_CLEAR``
     - RW
     - 0
     - bits 7:0 stencil clear value
   * - 0x040 + 16*s
     - ``DRAW_DEPTH[s]``
     - RW
     - 0
     - bits 2:0 depth function, bit 3 depth write enable, bit 4 stencil
       enable
   * - 0x044 + 16*s
     - ``DRAW_FRONT[s]``
     - RW
     - 0
     - bits 2:0 function, 5:3 ``sfail``, 8:6 ``zfail``, 11:9 ``zpass``,
       19:12 read mask, 27:20 write mask
   * - 0x048 + 16*s
     - ``DRAW_BACK[s]``
     - RW
     - 0
     - as ``DRAW_FRONT``
   * - 0x100 + 16*b
     - ``HITS[b]``
     - RW
     - 0
     - quads of bank ``b`` that hit on arrival
   * - 0x104 + 16*b
     - ``MISSES[b]``
     - RW
     - 0
     - quads of bank ``b`` that parked on arrival
   * - 0x108 + 16*b
     - ``STENCIL_WAITS[b]``
     - RW
     - 0
     - cycles in which some parked quad of bank ``b`` with the stencil
       disabled waited only for its stencil tile. In the ECO 1 and ECO 2
       revisions, which release such a quad once its depth tile is present,
       it counts the cycles from then until the release.

Counters wrap at 2^32, and a write sets them. A quad counts as a hit when
both planes of its tile were present and no quad of its tile was parked
when it was looked up, and as a miss otherwise; a released quad is not
counted again. In this revision a quad with the stencil disabled also waits
for its stencil tile, so it counts as a miss when only that is missing.

A plane of a cached tile is dirty once a quad has written it: depth when a
covered pixel passes with depth writes enabled, stencil when a covered quad
with the stencil enabled is tested, even if no value changes. Writing 1 to
``FLUSH`` writes back the dirty planes of every tile cached when the write
completes and drops every such tile, clean ones too, then writes every
changed tile-state line to L2. Writing 1 to ``INVALIDATE`` drops every
cached tile without writing it back, then writes every changed tile-state
line to L2 and drops the tile-state cache, so that the next fills read the
states from L2 again. Writing 1 to both runs ``FLUSH`` and then drops the
tile-state cache as ``INVALIDATE`` does. Tiles with parked quads are handled
once those quads have been released. ``BUSY`` stays 1 until the command's
last L2 write is acknowledged. Quads may keep arriving during a command and
are served normally. A write to ``CONTROL`` while ``BUSY`` is 1 is held
until the command in progress has finished.

A write to a draw-state register of slot ``s`` holds back quads that use
slot ``s``, which are not accepted until every copy of the register in the
block has been updated. The write itself waits, with ``ahb_hreadyout`` low,
until every accepted quad that uses slot ``s`` has been tested, and
completes on AHB-Lite a few cycles after the hold ends. A quad of slot ``s``
accepted while the write is in flight is tested with the old state if
accepted before the hold begins and with the new one after it. Writes to the
other registers take effect for quads accepted after the write has
completed; the clear values and bases apply to fills and writebacks that the
codec starts after that. The tile-state cache keeps its lines across a
change of ``META_BASE``, so software changes ``META_BASE`` only after
``INVALIDATE``.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two quads to one pixel on one pipe
     - Tested in acceptance order; the second sees the first's update.
   * - Quads to one pixel on two pipes
     - Not allowed while either is outstanding; see section Pixel test.
   * - A quad to a tile that is being filled
     - Parks and is released after the fill, in arrival order with the
       tile's other parked quads.
   * - A quad to a tile whose eviction has been asked for but not started
     - Hits, and the eviction is cancelled. An eviction that ``FLUSH`` or
       ``INVALIDATE`` needs is not cancelled. The bank looks up no new quad
       while the quads, buffered writes and parked quads on that tile drain,
       and until its eviction has started. Quads of that tile that arrive
       meanwhile then miss, as in the next row. Every eviction that a
       command needs therefore ends within a bounded time under any quad
       stream.
   * - A quad to a tile whose eviction has started
     - Misses; the tile is filled again only after the codec has accepted
       the writeback, and the fill returns the written-back data.
   * - A fill and a writeback of one tile and plane
     - The fill waits until the writeback's new state is in the tile-state
       cache and every L2 write of it is acknowledged.
   * - Two banks on the fill bus or the writeback bus
     - Served one tile at a time, in round-robin order; the order is free.
   * - Four pipes to one bank
     - The crossbar keeps the bank granted to one pipe while that pipe's
       quads stay in one tile, but a grant that has sent 16 quads ends as
       soon as another pipe requests the bank. The bank then moves on
       round-robin; the order between pipes is free.
   * - An AHB-Lite access that starts while ``rst_n`` is low
     - ERROR response, nothing changes.
   * - An AHB-Lite access in flight when ``hreset_n`` falls
     - Completes in the core or is dropped whole.
   * - A draw-state write while quads use the slot
     - Held until they have returned; see section Registers.
   * - ``CONTROL`` written while ``BUSY``
     - Held until the command in progress has finished.

Partition interfaces
--------------------

Every partition input and output is registered next to its pin, so the top
owns all wire delay between levels. Each message below is one cycle with
``_valid`` high unless it says otherwise. The top adds at least one register
on each path between partitions, and the protocols allow any fixed latency
there.

Crossbar to bank (``xq_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

A quad carries ``xq_tile`` (``quad_tile[19:2]``), ``xq_pos``, ``xq_mask``,
``xq_depth``, ``xq_sref``, ``xq_state``, ``xq_face``, ``xq_tag`` and
``xq_pipe``, 175 bits. The bank holds ``XQ_CREDITS`` quads between its pins
and stage T and pulses ``xq_credit`` when one moves on. The crossbar starts
with ``XQ_CREDITS`` credits a bank after reset.

Bank to return path (``res_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``res_valid`` with ``res_pipe``, ``res_tag`` and ``res_mask``. The return
path never refuses a result. The crossbar sends ``xq_tag`` as the quad's
draw-state slot and its entry in the pipe's return window, and the bank
returns it unchanged in ``res_tag``; the top keeps ``quad_tag`` in the
window entry. Results of one pipe that arrive from several banks in one
cycle wait in their window entries, so the window's 16 entries take the
place of per-bank FIFOs and their credit counts.

Fill requests (``frq_``)
~~~~~~~~~~~~~~~~~~~~~~~~

A bank sends ``frq_valid`` with ``frq_plane``, ``frq_tile`` and
``frq_slot`` while it holds a credit, and the top returns one on
``frq_credit`` for each request it passes on. Each bank starts with
``FRQ_BANK_CREDITS``. The top's arbiter passes requests to the codec with
the full 20-bit tile, and the codec returns one ``frq_credit[plane]`` pulse
for each request that leaves its per-plane queue of ``FRQ_QUEUE_DEPTH``. A
bank requests a fill only for a free slot, and for tile ``T`` in a plane
only after the codec has accepted its own writeback of ``T`` in that plane.

Fill bus (``fill_``)
~~~~~~~~~~~~~~~~~~~~

The codec sends each tile's beats in order on consecutive cycles: eight for
depth, four for stencil. ``fill_beat`` numbers them. A depth beat ``b``
carries quad ``pos = 2*b`` at bits 127:0 and ``pos = 2*b+1`` at bits 255:128,
each in the raw layout. A stencil beat ``b`` carries quads ``4*b`` to
``4*b+3`` at bits 127:0 in the raw layout, and bits 255:128 are 0. The top
routes each beat to bank ``fill_bank`` only. A bank never refuses a beat,
and marks the slot present after the last one.

Writeback bus (``wb_``)
~~~~~~~~~~~~~~~~~~~~~~~

A bank with a dirty eviction raises ``wb_req`` and holds it until
``wb_grant``. The top grants one bank at a time, only while the codec has a
free tile buffer (``WB_TILE_BUFFERS`` credits, one returned on
``wb_credit``). After ``wb_grant`` the bank sends the tile's beats in order
on consecutive cycles, in the fill bus's layout, with ``wb_plane``,
``wb_tile`` and ``wb_beat``. The codec pulses ``wb_ack`` with
``wb_ack_bank`` once it holds the whole tile and tracks it, and the top
routes the pulse to that bank. A bank's writebacks are acknowledged in the
order it sent them.

Pairing scoreboard (``sb_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Message
     - Direction
     - Fields
   * - park
     - bank to top
     - wait-queue entry, tile, depth slot, stencil slot, stencil enable,
       and whether each plane was present at lookup
   * - present
     - bank to top
     - plane and slot whose fill has just completed
   * - release
     - top to bank
     - wait-queue entry
   * - evict
     - bank to top
     - plane, slot and tile of a victim, and whether the tile's other plane
       in the bank is being filled or is locked
   * - evict reply
     - top to bank
     - agree or refuse

Park and present messages of one bank reach the scoreboard in the order the
bank sent them, so a plane that completes after the lookup is reported by a
later present message. The scoreboard keeps one entry a wait-queue entry.
When a park message arrives, it links the new entry to the youngest live
entry of the same bank and depth slot, if any; the link is cleared when the
scoreboard releases that older entry. The scoreboard releases an entry when
both planes are present and it has no link, at most one entry a bank a
cycle, and drops it at once. The bank takes releases in the order they come.
A stencil-disabled quad still records a stencil slot, and the base release
term waits for it.

Before a victim is evicted, the bank sends an evict message, and the victim
keeps matching lookups until the reply. The scoreboard refuses when the
message says the other plane is busy or when a live entry of that bank has
the victim's tile, and agrees otherwise. A hit on the victim before the
reply cancels the eviction; an eviction that the scoreboard agreed to is
never held.

Configuration bus (``cfg_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_valid`` with ``cfg_addr`` (the register's word address) and
``cfg_data`` writes a register copy in every partition that keeps one. A
partition updates its copy, and raises ``cfg_busy`` at its pin for a
command, within seven cycles of ``cfg_valid`` at its pin; the register file
completes the AHB-Lite access eight cycles after the write and reads
``cfg_busy`` no earlier than ten cycles after a command. The
banks keep the draw-state slots and act on ``CONTROL``. The codec keeps the
bases and clear values, and acts on the internal word address 0x3FF, which
the register file sends once every bank has finished a command: bit 0
flush, bit 1 invalidate. A partition's ``cfg_busy`` is high from the cycle
after the command reaches it until the command has finished there.

Events (``evt_``)
~~~~~~~~~~~~~~~~~

A bank pulses ``evt_hit`` or ``evt_miss`` once for each quad looked up on
arrival, and ``evt_wait_full`` in each cycle in which a quad is held at I
because the wait queue has no free entry.

Engineering changes
-------------------

ECO 1 changes the scoreboard's release term to depth present and (stencil
present or stencil disabled). The bank accepts such a release unchanged: a
released quad uses its recorded slots, a stencil-disabled quad never touches
the stencil plane, and a later quad that matches the unfilled stencil slot
parks without allocating and waits for the fill. Section Registers gives
what ``STENCIL_WAITS`` counts under ECO 1.

ECO 2 sets bit ``4+b`` of ``EVENT`` when the scoreboard refuses an eviction
of bank ``b`` because the other plane is busy. The bit stays set until
software writes 1 to it. A write of 0 leaves it as it is, ``rst_n`` clears
it, and a refusal in the cycle in which a write of 1 takes effect leaves it
set.
