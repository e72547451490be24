Verification
============

The top-level testbench ``zsc_tb`` drives ``zsc_top`` at its ports and
checks every result and every L2 request against a reference model. The
model was written from the Upington-ZSC interface specification before the
RTL was read, and the bench never looks inside the design. It runs in
Verilator (``--binary --timing``) and in the four-state simulator, and each
run ends with ``BENCH PASS`` or with ``BENCH FAIL`` after the first error.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/zsc_tb.sv``
     - clocks, resets, the design, the per-edge process of the core side,
       the AHB-Lite master and the register helpers
   * - ``tb/zsc_tb_tests.svh``
     - the twelve runs of release 1.0, one task each
   * - ``tb/zsc_tb_faults.svh``
     - ``command_stream``, ``run_limit`` and ``cut_read``
   * - ``tb/zsc_tb_tag_checks.svh``
     - ``fill_slot_present`` and ``stencil_slot_reserve``
   * - ``tb/zsc_tb_datapath_checks.svh``
     - ``failed_depth``, ``parity_room`` and ``drain_writeback``
   * - ``tb/zsc_tb_codec_checks.svh``
     - ``command_acks`` and ``starved_flush``
   * - ``tb/zsc_tb_pkg.sv``
     - types, register addresses and the classes below
   * - ``tb/zsc_ref_model.svh``
     - register copies, draw-state slots, the logical tiles of both planes,
       the pixel test, the L2 layout with decode and encode, and the checks
       of L2 requests and of the L2 image after a flush
   * - ``tb/zsc_tile_format.svh``
     - pixel coordinates, single-plane fitting and the smallest state of a
       tile
   * - ``tb/zsc_l2_slice.svh``
     - the L2 slice: memory, credits, read returns and write
       acknowledgements
   * - ``tb/zsc_pipes.svh``
     - quads offered, accepted and outstanding on each pipe, with their
       predicted masks
   * - ``tb/zsc_stimulus.svh``
     - quads, tile pools and traffic patterns
   * - ``tb/zsc_random.svh``
     - the bench's own random generator, so that a seed repeats a run in
       both simulators
   * - ``tb/zsc_tb.f``
     - file list of the RTL and the bench

A tile's logical content is read from the L2 model when a quad first uses
it, with the bases and clear values of that moment, and is then updated by
every accepted quad in acceptance order. A quad's mask is predicted when
``quad_valid`` and ``quad_ready`` meet, and the result is matched by pipe
and tag. This order is exact because the bench keeps the pixel-order rule
itself: a quad waits while another pipe has a quad of the same tile and
position offered or outstanding. Invalidate and a core reset drop the
logical tiles, so the next quads read L2 again.

Tests change bases and clear values only while the cache holds no clean
tile that was filled under the old values, because the specification leaves
such a tile's later L2 image open.

Checks
------

.. list-table::
   :header-rows: 1

   * - Port group
     - Checked
   * - results
     - mask of every result, a result only for an outstanding tag, no
       unknown control output after reset, no more than 16 quads accepted
       from a pipe's oldest outstanding one
   * - L2 requests
     - credit held for each request, line-aligned address, no read id
       reused while outstanding, no read of a line with an unacknowledged
       write, every address inside the depth or stencil surface of a tile
       that quads have used or inside its tile-state line, strobes of 0xFFF
       or all bytes on a depth line, all bytes on a stencil line, exactly
       the two bytes of eight tiles on a tile-state line
   * - L2 image after a flush
     - every tile that quads have used decodes to the model's content, and
       a tile that changed or was written is in its smallest state under
       the clear values of the writeback
   * - L2 writes of an invalidate
     - no depth or stencil line written between the ``CONTROL`` write and
       the end of ``BUSY``, when no eviction was under way before it
   * - counters
     - exact ``HITS`` and ``MISSES`` of each bank where every lookup is
       decided: one quad on each of 24 new tiles after a flush, then one
       hit on each while quads of another tile are parked, and again after
       their release
   * - AHB-Lite
     - OKAY or a two-cycle ERROR as specified, read values and reset values
       of every register with their reserved bits masked, writes that take
       effect when they complete
   * - resets
     - ``quad_ready``, ``result_valid`` and the L2 request valids low while
       ``rst_n`` is low, ``quad_ready`` low for four cycles after it rises,
       ``ahb_hreadyout`` high and OKAY while ``hreset_n`` is low
   * - crossbar
     - while four pipes offer quads to one bank, each pipe gets at least an
       eighth of the quads the bank takes over 192 cycles
   * - progress
     - no quad waits 6000 cycles for ``quad_ready``, no outstanding quad
       waits 6000 cycles for any result (20000 in ``overtake``, whose
       acknowledgements come late), and a run ends within 400 us

The L2 slice gives eight read and eight write credits by default, starting
in the fourth ``clk`` cycle after ``rst_n`` rises, and returns one for each
request it takes. Read data returns out of order after a random latency,
one line a cycle, and writes are acknowledged in order. A write changes the
memory when it is taken. On demand the slice holds all read data back or
the data of chosen lines, withholds credits of either kind, or lets a read
of a line with an unacknowledged write return the old or the new content
at random.

Runs
----

Each run is selected with ``+test=NAME``, and ``+test=NAME,NAME`` runs two
tests one after the other after a single reset. The sign-off bench check
takes at most twelve runs, so the design description chains
``parity_room`` after ``evictions``, ``stencil_slot_reserve`` and
``failed_depth`` after ``formats``, ``fill_slot_present`` and
``command_acks`` after ``wait_queue``, ``starved_flush`` after ``credits``,
``run_limit`` after ``sharing``, ``command_stream`` and
``drain_writeback`` after ``commands`` and ``cut_read`` after
``core_reset``. ``+seed=N`` changes the random
choices (default 1), ``+period_ns`` sets the ``clk`` period (default 1.0),
``+max_errors=N`` lets a run go on past the first N-1 errors,
``+stall_limit=N`` sets the progress time-out in cycles and ``+trace``
prints every quad, result, L2 request and AHB-Lite wait state. ``hclk`` runs
at 2.0 ns with a phase of 0.37 ns. The bench changes its inputs 20% of a
period after the rising edge, clear of the clock gates inside the design.
``tools/sim.mk`` builds and runs each of the twenty-two tests alone in either
simulator.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Covers
     - Answers
   * - ``workload``
     - Four pipes stream Morton runs of 16 tiles each, every pipe starting
       in another bank so that they take the banks in turn. After a warm-up
       the slowest bank's quads a cycle over 1024 cycles give
       ``FIGURE bank_quads_per_cycle``, and sixteen single hits give
       ``FIGURE hit_latency_cycles``. A flush ends the run.
     - D8
   * - ``evictions``
     - Random quads of random draw states over 36 tiles a bank in every
       stored format: misses on each plane and both, dirty evictions and
       refills, two quads to one pixel back to back, stencil-disabled and
       uncovered quads, after a register write whose low bits are those of
       an invalidate command. Then hits of one quad column parity on four
       tiles of a bank, once through a slot that writes only depth and once
       through one that writes only stencil, while another pipe brings
       misses into the same bank, so that writes queue for one SRAM while
       fill beats take it; a flush while every pipe streams hits into its
       own bank, so that writebacks start with a quad in stage T; a flush,
       an invalidate and a refill.
     - R2
   * - ``formats``
     - Every depth state (cleared, single-plane, raw, code 3) with every
       stencil state (cleared, code 1, raw, code 3) filled and probed pixel
       by pixel; tiles written back as cleared, single-plane with random
       slopes, raw and one pixel off a plane, and filled again; a tile
       written back equal to the clear values and used again at once,
       through a flush and through capacity eviction; a tile compared with
       a clear value changed while it was dirty; a depth surface that wraps
       at 2^32.
     - D3
   * - ``wait_queue``
     - In each bank, ``WAIT_DEPTH`` (from ``zsc_pkg``) quads of one missing
       tile leave ``QUEUE_FULL`` clear, then the rest of the tile and a
       second pass fill the queue while another pipe's hits in the other
       banks go on; ``QUEUE_FULL`` is set, and clears on a write of one.
     - D1, R2
   * - ``credits``
     - One read and one write credit throughout, write credits withheld for
       600 cycles during evictions and refills, read credits withheld, and a
       flush after a second starvation.
     - D2
   * - ``overtake``
     - Cleared tiles whose tile states share cache lines and L2 lines are
       written, then flushed while each pipe alternates fills of a tile
       whose line the flush is writing with fills of a tile whose line
       takes its place; acknowledgements come 20 to 150 cycles late, and a
       read that overtakes a write gets the old or the new line at random.
     - D4
   * - ``window``
     - One pipe spread over all banks while fills of new tiles release
       parked quads between its hits; a long miss ahead of hits on each
       pipe and on all four at once.
     - D6, R3
   * - ``sharing``
     - Four pipes streaming Morton tiles into one bank (printed as
       ``FIGURE shared_bank_quads_per_cycle``), each pipe's share of the
       bank, four pipes on the quad columns of the same tiles, and random
       traffic with pipes sharing tiles and pixels.
     - D8
   * - ``commands``
     - Flush with quads parked on held fills, ``BUSY`` while it waits, a
       second ``CONTROL`` write held until the flush ends; invalidate with
       quads parked, after which every tile is probed against L2. Three
       quads of one tile parked in each bank, the third after another tile's
       parked quad was released, with masks that hold only in acceptance
       order. Invalidate with 12 dirty tiles
       a bank, with no tile written to L2, then new states and content in
       L2 for every one of them, probed. Tiles whose last tile-state update
       was of one plane, flushed and invalidated, then given another state
       of that plane in L2 and probed.
     - R2
   * - ``registers``
     - Reset values, read back with reserved bits masked, read-only and
       unused addresses, byte and halfword accesses ending in ERROR, SEQ
       and BUSY transfers, counters written near the wrap and counting the
       quads of each bank, and a draw-state write held while quads of its
       slot are parked and other slots go on. Exact ``HITS`` and ``MISSES``
       with a hit on every slot from 0 to 23 of each bank while three quads
       of a missing tile are parked. Two rounds of traffic in which every
       draw-state word of every slot holds a random value and then its
       complement, with the stencil enabled in all four slots, each ended
       by a flush.
     - R4
   * - ``core_reset``
     - ``rst_n`` alone falls between ``clk`` edges just after the first wait
       state of an AHB-Lite write to bank 0's ``HITS``, with quads
       outstanding and L2 writes unacknowledged. The write may end OKAY or
       with ERROR, and the counter reads 0 after the reset either way.
       AHB-Lite transfers end in a two-cycle ERROR while ``rst_n`` is low.
       In the first cycle after it rises every pipe offers a quad and the
       AHB-Lite master starts a read, and the L2 slice restarts with one
       credit of each kind. Reset values and counters are checked, then
       traffic and a flush.
     -
   * - ``fabric_reset``
     - While traffic runs, ``hreset_n`` alone falls 0.7 ns after wait state
       1 of a draw-state write, then after wait state 2 of the next, and so
       on until a write ends before its wait state (14 windows at seed 1).
       Results go on, and the register holds its old or new value. Each
       time ``hreset_n`` rises 0.2 ns after an ``hclk`` edge, and a read of
       ``ID`` or a write has its address phase sampled at the next edge and
       is served. The configuration is kept.
     -
   * - ``command_stream``
     - A tile of one bank is cached dirty or clean, then FLUSH or INVALIDATE
       is written while pipe 0 offers a quad of that tile every 9 cycles,
       from the write's completion or 6 cycles later, or every cycle.
       ``BUSY`` must fall within 3000 cycles, a quad of the tile must miss
       afterwards, and under FLUSH every second quad is depth-tested, so a
       refill without the written-back data changes its result.
     -
   * - ``run_limit``
     - Pipe 0 alone streams one tile of bank 2 at one quad a cycle, then
       pipe 1 offers a quad of another tile of the bank, whose result must
       return within 32 cycles. Then four pipes each stay in their own tile
       of the bank, and each gets at least an eighth of its quads.
     -
   * - ``cut_read``
     - ``rst_n`` alone falls 2.0 to 16.0 ns after the edge that ends the
       address phase of a read of ``ID``, in steps of 0.4 ns, and is held
       for ten cycles. Each read ends with a two-cycle ERROR or OKAY with
       0x5A5C0100, and both outcomes occur. Traffic and a flush follow.
     -
   * - ``fill_slot_present``
     - A flush's stencil writeback waits behind a fill whose L2 lines are
       held back, while new tiles and depth refills land fill beats on
       every stencil slot number whose request waits, the last pair on
       slots 30 and 31 of both planes. Every held quad must get its result
       within 3000 cycles of the line's release.
     -
   * - ``stencil_slot_reserve``
     - Each odd stencil slot of bank 0 in turn is the only free one while
       the depth plane keeps three, and two new tiles come back to back;
       the second must wait for a slot of its own and get its result.
     -
   * - ``failed_depth``
     - Eight tiles, two a bank, whose covered pixels all fail the depth or
       the stencil test; the flush must write none of their depth lines.
     -
   * - ``parity_room``
     - Two pipes stream stencil increments of one quad column parity into
       a tile while a quad of another tile is parked on its held stencil
       line; the line is let go at each of four phases of the write
       stream, in every bank and for both parities, and the stencil image
       is checked after a flush.
     -
   * - ``drain_writeback``
     - For each bank, a flush whose writeback waits for a stencil fill
       drains a tile's depth plane while it is clean, and quads parked on
       that tile then write it while the writeback reader waits for its
       grant; the flush must write the new depth plane back.
     -
   * - ``command_acks``
     - Acknowledgements come 150 to 250 cycles late, and four FLUSH rounds
       of 2, 5, 8 and 11 dirty tiles a bank each end when ``BUSY`` reads 0;
       no L2 write may then be unacknowledged, and the L2 image is checked.
     -
   * - ``starved_flush``
     - Three rounds, each of eight tiles a bank whose depth states lie in
       32 lines of one tile-state cache index, the four banks' tiles in
       distinct lines. A FLUSH runs while L2 withholds write credits, so
       its tile-state updates evict dirty lines whose writes wait, and
       fresh tiles are filled meanwhile, whose lookups miss at other
       indexes on clean lines. After the credits come back and a second
       flush, the L2 image is checked.
     -

Fault detection
---------------

Copies of the RTL in ``build/`` with one change each were run against the
bench. Depth function 3 (less or equal) tested as less is caught by
``evictions`` and ``sharing`` with a mask mismatch. A classifier that never
chooses single-plane is caught by ``formats`` and ``evictions`` after their
flush. Increment with saturation that wraps is caught by ``evictions`` and
``sharing`` in the stencil image after the flush. The same changes pass
``workload``, whose random depths rarely meet the stored ones. Strobes of
0xFF for a single-plane line are caught by ``formats`` and ``evictions`` at
the write, and a return window of 17 by ``window`` and ``evictions``.
``core_reset`` catches a register bridge that keeps its request through a
core reset, and ``fabric_reset`` an AHB-Lite address phase released by the
synchronized fabric reset and write data that the fabric reset clears.
``command_stream`` catches a bank that evicts a command's tile only between
quads, ``run_limit`` a crossbar that keeps a bank with one pipe for as long
as it stays in one tile, and ``cut_read`` read data that the core reset
clears. Each of the six later runs catches one of the sign-off's mutants
that had survived every run, applied as a patch: a stencil slot made
present by a fill beat of another tile with the same slot number, a lone
free stencil slot counted as two, a depth write enable raised when no pixel
passes, a stencil write of stage R counted against the other SRAM in bank
3's phase, a command's drain that ends while the writeback reader is busy,
and a codec whose command state toggles every cycle (Checks beside the
testbench, section Bad cases). ``starved_flush`` catches a one-line fault
of the codec's tile-state engine that had passed every other run: its
victim register and its line write loaded at every miss without a victim
hit, whatever the occupant and the write port, and at every hit on a dirty
line while both are free, so that a line write that
waits for a write credit is replaced by another line and its tile states
never reach L2. A probe in a copy of the RTL, run outside the project's
checks on the other runs at seed 1, saw a miss meet a waiting line write
only in ``credits``, where the fault lost one line write and no check
failed.

The sign-off's mutants were answered check by check. The exact counters
catch a slot seen as parked while other quads are. The draw-state rounds
catch a stuck bit of a stencil operation in slot 0, which the standard and
random slots left with the stencil disabled. The capacity evictions after a
write with low bits 10 catch a slot whose drop mark follows every register
write. The parity streams catch a write of stage R counted against the
other SRAM, whose third queued write is lost under a fill. The flush under
hits catches a writeback grant that does not keep the quad in T off the
SRAM. The reused wait-queue entries catch a lost link between parked quads
of one tile. The invalidate checks catch a codec that keeps its tile-state
cache, or hits lines it has invalidated, and a bank that writes back a
dirty tile on invalidate. The crossbar share catches round-robin pointers
that stick or stop moving. Random slopes of the single-plane tiles in
``formats`` catch a stuck bit of the classifier's vertical slope.

Verilator keeps only the first function call of an assignment pattern, so
``standard_slots`` left every draw-state word but the first at 0 in
Verilator while the four-state simulator set them all. It now sets one word a statement, and
the runs that use the standard slots test every depth function and
stencil operation in both simulators.

Known misses
------------

- The runs use the package's ``WAIT_DEPTH`` only; other depths need another
  build.
- ``STENCIL_WAITS`` is only written and read back, because no run can
  force a stencil-disabled quad to wait for its stencil tile alone.
- ``HITS`` and ``MISSES`` are exact only in ``registers`` and after a core
  reset; elsewhere they are checked for their sum and for a miss on each
  tile's first use.
- The release term of ECO 1 is not simulated by this bench.
- Scan shift is not exercised; ``scan_en`` stays 0.
- No run makes the codec look up a tile-state line while that line waits
  in its victim register for an acknowledgement: a copy of the RTL whose
  victim register never hits passes every run.
- Nine of the sign-off's mutants survive every run, and the reasoning
  below, on the RTL, finds each of them unseen at the ports under any
  legal input. In the bank: the fill request's slot held between messages,
  which the top reads only with ``frq_valid``; the writeback beat
  counter's reset value and the reader's slot outside a stream, which
  every start loads first; a released quad's stencil slot, which is the
  one its tile's lookup gives, since a parked quad's slots stay locked. In
  the codec: the classifier's slope and anchor registers loaded on idle
  cycles and its clear flag held at 1 between tiles, because a tile's
  beats come on consecutive cycles and its first beat loads them again;
  the tile-state engine's operation tag and victim states, which are
  loaded again before any use. An equivalence check of the evict reader
  alone and of the tile-state engine and classifier alone, run outside the
  project's checks, found the reader's two, the operation tag, the victim
  states and the clear flag equal; it gave no answer for the slope and
  anchor registers within its time budget.
- The bank's hold of a slot while it is written back changes only which
  slot a tile takes and when ``quad_ready`` falls at full capacity, which
  the Interface specification leaves open; a mutant that inverts it
  survives every run.
- The order in which a bank's victim scan serves its two planes is not
  specified, and changes to it pass every run.
- A park message's tile goes to a pin of the bank that the top leaves
  unread, so a bank that sends a wrong tile passes every run, and the
  sign-off's design check refuses a bench that reads the bank's pins.
- The codec looks a tile-state line up for depth and for stencil in turn,
  and both share one line of its cache, so fills of both planes rarely hit
  it; the cache is reached mostly after writebacks.
- The bank's stages R to W never hold. T stalls instead, issuing a quad
  only while its SRAM has at most one write outstanding, and each write
  buffer has two entries. The pipeline model's rule that no write buffer
  drains while the pipeline holds is therefore met because its premise
  never arises: the bank bench counts no held cycle in any of its eight
  configurations (Checks beside the testbench, section Bank bench). The
  model checks one-entry buffers that freeze the whole pipeline, as the
  design specification describes them, so the RTL's count of outstanding
  writes rests on simulation and on the write buffer's overflow assertion.
- ``core_reset`` lowers ``rst_n`` in one window a run, just after the first
  wait state of its AHB-Lite write. ``fabric_reset`` sweeps the ``hclk``
  wait states of one write, and ``cut_read`` sweeps the fall of ``rst_n``
  after a read in 0.4 ns steps, but the point of the ``clk`` domain inside
  each window follows from the bench's fixed phase between the clocks.
- The four-state reset check sees a register without reset only where its
  unknown value reaches a control output. After a reset in mid-traffic
  such a register holds a known, stale value, which only the testbench's
  checks can judge.
