Protocol models
===============

Two Murphi models check the protocols of the miss path before its RTL. The
message model, ``model/messages.m``, holds one bank, the pairing
scoreboard, the codec and L2, and exchanges the messages of the
Upington-ZSC interface specification, section Partition interfaces. The
pipeline model, ``model/bank_pipeline.m``, runs one bank cycle by cycle
through stages I, T, R, D, C and W as the Upington-ZSC design
specification gives them in section Bank. Both check ownership, data, order
and deadlock at the smallest sizes at which requests collide.

``make model`` runs every configuration below with rumur (Debian package
``rumur``), compiles each checker with ``cc -O2 -mcx16 -pthread`` into
``build/model/`` and fails on an error, a deadlock, a crash or a run longer
than 300 s. ``make -C model broken`` runs the broken variants and fails
unless each gives its expected counterexample. Neither runs in CI.

Data and order
--------------

Each tile and plane carries one data bit that every quad write flips in the
one-tile message runs, so a stale copy differs from the newest one. A fill that returns a value other
than the newest write, or a quad that reads one, is an error. In the
pipeline model each copy of an SRAM word (the SRAM, a write buffer, the
operand of a quad in D or C, the result in W) instead carries a bit that is
true while it holds the newest write in quad order. C asserts that its
operands are newest and then marks every other copy of the words it writes
as stale.

Every quad records how many older quads of its tile are still ahead of it
in the bank. A quad that is tested, or released, while that count is not 0
is an error.

Message model
-------------

The bank keeps slots in both planes (free, filling, present with an asking
flag, evicting), a wait queue and per-plane fill-request credits. Quads hit
or park, and the park message reaches the scoreboard through a queue of its
own. The scoreboard links a new entry to the youngest live entry of the
same tile, releases an entry when its planes are present under the release
term and it has no link, and answers an evict message. A quad that matches
the victim before the reply cancels it. An agreed dirty eviction waits for
a codec tile buffer and is then accepted and acknowledged.

The codec tracks each writeback until its tile state is in the tile-state
cache and its L2 data write is acknowledged. A writeback equal to the clear
value is written as cleared and makes no L2 data write. The tile-state
cache holds the one metadata line of the model. A changed line may be
written back at any time, moves to the victim register until L2
acknowledges it, and lookups and tile-state updates hit it there. Fills
are served from a per-plane queue once no tracked writeback of the tile and
plane remains. L2 has two write credits, acknowledges writes in order and
serves a read from its memory at once, so a read overtakes every write not
yet acknowledged.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - at most one holder of a tile and plane among present and evicting
       slots and tracked writebacks, no two slots that match one tile, and
       a parked quad's slots holding its tile
   * - data
     - a fill returns the newest write, and a quad reads the newest write
   * - order
     - releases of one tile are executed in arrival order
   * - deadlock
     - Murphi's deadlock check, and the liveness property that from every
       state the bank, scoreboard, codec and L2 can all drain
   * - livelock
     - no plane of a parked quad's tile is filled twice while it waits
   * - protocol
     - a release, a fill, an evict reply or an L2 acknowledgement that the
       receiving state does not expect is an error

Pipeline model
--------------

The bank holds the quad registers of I, T, R, D, C and W, the release
register, the wait queue with its scoreboard entries, the tag arrays of
both planes, the even and odd SRAM of each plane with a one-entry write
buffer each, a fill in progress, an eviction in progress and an outstanding
victim request. Every cycle the environment may offer a quad, start a fill
of a filling slot, ask for a victim in a plane that has no free slot and,
in one configuration, give a plane's SRAMs to a tile outside the model.
The scoreboard's agreement comes one cycle after the request, and a release
follows in the cycle after both planes are present.

Depth tiles fill and evict in two beats and stencil tiles in one. Quad
positions 0, 1 and 2 of a tile give the even and odd depth SRAMs and the
stencil word that holds quads 0 and 2. A stencil write writes the whole
word, so the bypass must also deliver the other quad of the word.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - data
     - each quad in C sees the value written by the previous quad to the
       same SRAM word, and an eviction reads the newest words
   * - order
     - quads of one tile reach C in arrival order
   * - locks
     - a victim is never locked when its eviction starts, no slot is
       evicted or refilled while a write buffer holds a write to it, and a
       buffered write always belongs to a present slot
   * - release
     - a released quad finds its recorded slots present under the release
       term
   * - deadlock
     - Murphi's deadlock check, which finds a state whose every successor
       is itself, such as a full wait queue with a release that cannot
       enter T

Runs
----

Times are for four threads on a shared machine and move with its load. A
whole ``make model`` took 18 minutes, compilation included.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time (s)
   * - ``messages-one-tile``
     - 1 tile, 2 slots a plane, 2 queue entries
     - 2,687,353
     - 107
   * - ``messages-one-tile-eco1``
     - as above, ECO 1 release term
     - 3,140,273
     - 123
   * - ``messages-two-tiles``
     - 2 tiles, 1 slot a plane, 2 queue entries
     - 3,444,512
     - 133
   * - ``messages-two-tiles-eco1``
     - as above, ECO 1 release term
     - 4,013,704
     - 167
   * - ``messages-no-hold-eco1``
     - 1 tile as above, ECO 1 term, no eviction hold
     - 3,187,563
     - 135
   * - ``pipeline-one-tile``
     - 1 tile, 1 slot a plane, 2 queue entries, positions 0 to 2
     - 846,468
     - 36
   * - ``pipeline-one-tile-eco1``
     - as above, ECO 1 release term
     - 971,887
     - 39
   * - ``pipeline-foreign``
     - 1 tile, 1 slot a plane, positions 0 and 1, outside transfers
     - 579,525
     - 41
   * - ``pipeline-two-tiles``
     - 2 tiles, 2 slots a plane, 2 queue entries, position 0
     - 2,106,205
     - 59
   * - ``pipeline-two-tiles-eco1``
     - as above, ECO 1 release term
     - 4,056,385
     - 116

No single size fits in 300 s. The one-tile runs carry the races of one
tile against its own writeback, tile-state line and bypass. The two-tile
message runs let two tiles compete for one slot, the wait queue, the
tracker and the tile-state line, with a data bit that each write sets
rather than flips, so there only the loss of a tile's first write shows.
The two-tile pipeline runs put fills and evictions of one tile against the
hit stream of the other, and ``pipeline-foreign`` does the same for any
pattern of outside transfers against positions 0 and 1.

Broken variants
---------------

Each variant removes one rule of the design, and each counterexample is a
scenario for the testbench.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule removed
     - Counterexample
   * - ``messages-early-fill``
     - a fill request waits for the bank's own writeback (D2)
     - A dirty depth tile is agreed for eviction, the next quad of the tile
       misses into another slot, its fill request reaches the codec before
       the writeback, and the fill returns the old L2 copy.
   * - ``messages-cleared-untracked``
     - a cleared writeback is tracked until its state is written (D3)
     - A tile written back equal to its clear value makes no L2 write, and
       a refill at once is served before the cleared state reaches the
       tile-state cache, while the writeback still holds the tile.
   * - ``messages-no-victim-register``
     - the tile-state victim register (D4)
     - A raw writeback changes the tile-state line, the line is written
       back and dropped, its write waits behind the tile's data write, and
       a refill reads the line from L2 ahead of it and fills the tile as
       cleared.
   * - ``messages-held-eviction``
     - an agreed eviction is never held (D2)
     - A dirty depth eviction is agreed, two quads of the tile park behind
       it, and holding the writeback because of them stops their own fill
       for ever.
   * - ``messages-no-hold-no-lock``
     - the eviction hold and the lock of a parked quad's present slot
     - Two quads of a missing tile park, depth arrives first and is
       evicted while they wait for stencil.
   * - ``messages-bank-link``
     - the link taken from the scoreboard's live entries (second reading,
       R2)
     - Quad B parks behind A with the bank's link bit, A is released and
       dropped before B's park message arrives, and B is never released.
   * - ``pipeline-ungated-input``
     - a quad enters T only with a queue entry free for it (D1)
     - Two quads of a missing tile fill the queue, a third holds T waiting
       for an entry and a fourth holds I, and after the fill both releases
       wait for T for ever.
   * - ``pipeline-unfilled-hit-eco1``
     - a quad that matches an unfilled slot parks (D7)
     - Under ECO 1 two stencil-disabled quads of a missing tile are
       released on their depth fill, and a stencil-enabled quad of the tile
       then hits the unfilled stencil slot and reads it.
   * - ``pipeline-no-buffer-bypass``
     - the write buffer in the bypass
     - Two quads to one word three apart: the older one's write meets the
       younger one's read on the same SRAM and waits in the buffer, and the
       younger one reads the old word.
   * - ``pipeline-buffer-unlocked``
     - a buffered write locks its slot (second reading, R1)
     - A write of tile 0 waits in the buffer while tile 1's quads read that
       SRAM every cycle, tile 0's slot is chosen as a victim, and its
       eviction reads the old word.
   * - ``pipeline-drain-on-hold``
     - buffers hold while the pipeline holds (found by this model)
     - A stencil write waits in the buffer behind a read of the same word,
       a depth fill beat of the other tile meets a depth write in W with the
       depth buffer full and holds the pipeline, the stencil buffer drains
       meanwhile, and the quad held in D reads the old stencil word.
   * - ``pipeline-few-slots``
     - more slots a plane than wait-queue entries
     - With one slot a plane, a quad of tile 0 parks and locks the slot, a
       quad of tile 1 waits in T for a free slot, and the release of the
       first quad can never enter T.

Findings and decisions
----------------------

The models passed on the design as specified after the decisions below.
Each was needed to write the models, and each is a rule for the RTL.

* When the write in W meets a fill beat or an eviction read on its SRAM
  while that SRAM's buffer is full, the whole pipeline holds for the cycle,
  because the fill bus never waits. While the pipeline holds, no write
  buffer drains, because the quad held in D may still have to take the
  buffered word at the bypass (``pipeline-drain-on-hold``).
* The bypass into C takes, by SRAM word address with the slot, the result
  leaving C, then the write in W, then the write buffer, then the word read
  in R, which itself reads through the write buffer. A write that finds its
  buffer full while the SRAM is free swaps with the buffer, so two writes
  of one word reach the SRAM in order.
* The victim choice is part of T's lookup, so a slot that the quad in T
  matches is locked in that cycle and is not chosen. A hit in T in the
  cycle of the scoreboard's agreement keeps the victim.
* A quad in T that must allocate in a plane with no free slot waits in T
  and holds back releases. This cannot deadlock as long as each plane has
  at least ``WAIT_DEPTH`` slots. A quad enters T only with a free queue
  entry, so at most ``WAIT_DEPTH`` - 1 parked quads lock a plane's slots,
  and the remaining slot is free, filling without a parked quad, or
  present and unlocked, hence evictable. The bank has 32 slots a plane
  against at most 12 entries (``pipeline-few-slots``).
* With the slot locks as specified, the eviction hold is a second guard.
  Every quad of a tile refers to its slot in both planes, so in the base
  revision a victim whose other plane is being filled, is locked or has
  parked quads is itself locked, and the bank does not ask. Under ECO 1 a
  released stencil-disabled quad can leave a stencil fill with no parked
  quad, and the hold then delays the depth eviction, which is harmless.
  The message model passes without the hold under the ECO 1 term
  (``messages-no-hold-eco1``). In the base revision ECO 2's flag can
  therefore rise only when a buffered write alone locks the other plane.
* The scoreboard links entries by tile. The interface specification links
  by bank and depth slot, which is the same while a parked quad locks its
  depth slot.

What the models leave out
-------------------------

* Several banks. The fill and writeback buses carry one bank, so their
  round-robin arbitration and the per-bank order of writeback
  acknowledgements are not exercised.
* Beat timing on the buses. A writeback is accepted and acknowledged as
  one step, and a fill as one step in the message model.
* L2 read credits, read ids and out-of-order read data. Reads are served at
  once from L2's memory, which keeps every overtaking of an unacknowledged
  write, and L2 returns every read without waiting on anything the codec
  holds, so read credits cannot close a cycle of waits.
* More than one metadata line, the line's strobes and single-plane depth
  tiles. The tile state is cleared or raw.
* Depth writes disabled, coverage, and the pixel test itself. Every quad
  reads and writes depth.
* The return path, the crossbar, the input queue ahead of I, registers,
  flush, invalidate and resets.
* Refused evictions as messages. A refusal changes no state, so the
  model only asks when the scoreboard would agree.
