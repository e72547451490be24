Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show with a
failing case. A second reading of the plan and the requirements added four
cases (R1 to R4). Each row gives the fix taken and the test or run that
covers it. Test runs are named by their ``+test`` argument of the top-level
testbench, and make targets by their name.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A fully covered missing tile fills the wait queue. The next quad of
       the tile holds T, the one behind it holds I, and released quads that
       must pass through I can never leave the queue, so the bank and then
       every pipe stop. The same path let a younger quad of a tile pass an
       older one being released.
     - high
     - Released quads enter T from their own register with priority over
       I, a quad moves from I to T only while a queue entry is free for it,
       and an entry is freed when its released quad leaves T.
     - run ``wait_queue``; ``make bench-depths`` (``WAIT_DEPTH`` 6 and 12);
       pipeline model
   * - D2
     - A dirty eviction waits for the writeback bus, the next quad of the
       tile misses and its fill reaches the codec first, so the fill reads
       the old L2 copy and a later writeback loses updates. Holding a
       started eviction deadlocks instead.
     - high
     - The scoreboard's hold applies only before an eviction starts; the
       victim matches until the reply and a hit cancels it. A fill request
       for a tile and plane leaves the bank only after the codec has
       accepted that bank's writeback of it.
     - run ``credits`` (write credits starved during evictions and
       refills); message model
   * - D3
     - A dirty tile equal to the clear value is written back as cleared and
       makes no L2 write, so a fill that waits for its acknowledgement
       hangs, or one that tracks only L2 writes reads the old state.
     - high
     - The codec tracks a writeback from its first beat until its state is
       in the tile-state cache and its L2 writes, if any, are acknowledged.
     - run ``formats`` (tile written back equal to the clear value and
       refilled at once); message model
   * - D4
     - A dirty tile-state line is evicted, and a refill of a tile it covers
       reads the line before the write is acknowledged, so the fill sees
       the old state and the stale line is written back later.
     - high
     - A line whose write is unacknowledged stays in a victim register that
       lookups hit.
     - run ``overtake`` (L2 returns reads ahead of unacknowledged writes);
       message model
   * - D5
     - ``WAIT_DEPTH`` set only as the bank's default leaves the scoreboard
       at 8 when the bank is built at 12, so entries alias.
     - medium
     - ``WAIT_DEPTH`` is set once in ``zsc_pkg``, read by the bank, the
       scoreboard and the testbench, and never overridden.
     - ``make bench-depths`` elaborates the top at 6 and 12; the top's
       synthesis links the bank's ``sb_`` port widths
   * - D6
     - Two hits of one pipe finish in different banks in one cycle, and
       with one result port and no ready one result is lost.
     - high
     - Each accepted quad owns an entry of its pipe's return window, which
       holds its result until the result port is free.
     - run ``window`` (one pipe over all banks while releases and fills
       interleave)
   * - D7
     - Under ECO 1 a stencil-disabled quad that allocated a stencil slot is
       released at once, and a later stencil-enabled quad reads the unfilled
       slot, whose fill then overwrites its update.
     - high
     - A quad that matches an unfilled slot parks without allocating, a
       released quad uses its recorded slots, and the base bank is
       simulated under the ECO 1 release term.
     - ``make bench-eco1``; pipeline model with the ECO 1 term
   * - D8
     - Two pipes granted one bank alternately give the SRAM sequence even,
       even, odd, odd, so every fourth read meets a write: 0.80 quads a
       cycle with two pipes and 0.57 with four.
     - medium
     - The crossbar keeps a bank with one pipe while that pipe's quads stay
       in one tile, and each SRAM has a one-entry write buffer covered by
       the bypass.
     - runs ``sharing`` and ``workload`` (``bank_quads_per_cycle`` at 1.0)
   * - D9
     - Bus pins on the bank edge that faces the hub must cross an SRAM
       column, leaving about 705 M2 and M4 tracks for about 850 nets.
     - high
     - Every bank pin sits on the north edge on M5 over the logic between
       the SRAM columns, and banks are not mirrored.
     - ``make place-bank`` with ``make check-floorplan-bank`` (pin sides);
       global route of the bank without overflow
   * - D10
     - 760 quad and result pins do not fit on 35 um of north edge over the
       hub, and the quad was one bit short.
     - high
     - The pins are spread in pipe order over about 150 um of north edge
       centred on the hub, at two M5 tracks a pin or more.
     - ``make place-top`` with ``make check-floorplan-top``; top global
       route without overflow
   * - D11
     - With a one-entry input register, ``quad_ready`` depends on the
       target bank's ready in the same cycle: about 560 ps after derate
       against 520 ps available.
     - medium
     - A two-entry input buffer per pipe, so ``quad_ready`` comes from a
       flop.
     - placed top timing of ``quad_ready`` at the slow corner
   * - D12
     - The locked cell figures are twice the estimates and the size check
       allows 1.5 times them, so a bank of 60,000 cells would pass though
       its outline holds about 22,600.
     - medium
     - No change to the locked figures. The size follows from
       ``WAIT_DEPTH`` and is held by the outline at the starting
       utilization.
     - cell counts at first synthesis in the design specification, section
       Size at first synthesis; utilization in ``make check-floorplan-*``

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A quad's write waits in the SRAM write buffer while the following
       quads read that SRAM every cycle. The quad has left the pipeline, so
       its slot is unlocked, is evicted with the old word and is refilled,
       and the buffered word then drains into the new tile.
     - high
     - A slot stays locked, so neither evicted nor refilled, until every
       buffered write to it has reached the SRAM.
     - ``make bench-bank`` (the word that C tests against the newest copy
       of each SRAM word, with evictions and refills in six of its eight
       configurations); pipeline model (invariant on buffered writes)
   * - R2
     - The scoreboard releases quad A and drops it while the bank still
       holds A's queue entry. Quad B of the same tile parks behind A, and
       its park message reaches the scoreboard after A is gone, so the
       "older quad parked" bit is never cleared and B waits for ever.
     - high
     - The scoreboard derives the link from its own live entries when the
       park message arrives and clears it when it releases the older entry,
       and the bank takes releases in the order they arrive.
     - runs ``wait_queue``, ``evictions`` and ``commands``; message model
   * - R3
     - A pipe's first quad misses for 100 cycles while hits to other tiles
       return behind it, and more than the reorder buffer's depth of
       results wait behind the missing one.
     - high
     - The block accepts a quad only while fewer than 16 quads of the pipe,
       counted from its oldest unreturned one, are outstanding; the depth
       and the tag-reuse rule are in the interface specification.
     - run ``window``
   * - R4
     - A draw-state slot is rewritten while a quad that uses it is parked,
       so the quad is tested with the new state.
     - medium
     - A draw-state write is held until every accepted quad of that slot
       has been tested, quads of that slot wait meanwhile, and the write
       completes only once every copy is updated.
     - run ``registers``

Layout recovery of the top
--------------------------

The plan to lay the top out again for release 1.1 (record Top layout
recovery) was read against the records of the earlier top runs. Rows LR1 to
LR5 are its findings; where a row names a check that has not yet run on a
layout of the new flow, that is said.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR1
     - Each partition's clock pin balanced to its timing view's insertion
       delay, which runs to its latest register, puts the codec's mean
       register about 32 ps before the top's, past the 20 ps that the
       release aims at.
     - medium
     - After routing, delay cells in front of each partition's clock pin
       bring it to the top's register mean less the mean arrival at the
       partition's own registers from its own sign-off run
       (``flow/top/clock_balance.tcl``).
     - the clock skew check in ``make signoff`` (not yet run on a layout of
       the new flow); run T3 of the record reads the partitions' registers
       -6.0 to +17.6 ps from the top's mean on the routed extraction
   * - LR2
     - A spare scan flop with every input tied stops the scan stitching,
       or fails the scan and constrained checks.
     - high
     - Each spare flop takes clk and the scan enable branch of its nearest
       register and is stitched into the clk chain like any register; only
       its data input is tied.
     - ``make check-spares-top`` (clock, scan enable and chain of each
       spare flop); the scan shift simulation and the constrained check
       are still to run on a layout with spares
   * - LR3
     - The ECO patch tool stops on a register missing from the new netlist
       and sweeps away gates that drive nothing, so a revision would lose
       the spare cells with no check failing.
     - high
     - The patch tool leaves ``spare_*`` cells out of its points and its
       sweep, and the ECO layout step never picks a spare flop for a new
       register's clock leaf or chain place.
     - ``make check-spares-patch-case`` (the tool stops on the spare flop
       without the rule), ``make check-spares-eco1`` and
       ``check-spares-eco2``
   * - LR4
     - The hold buffers of the tree step protect the quad input registers,
       whose miss comes from the latency's derate spread and not from skew,
       so a fixed cap on hold buffers cannot be met by chain order.
     - medium
     - The target counts the quad inputs' buffers against a derived need
       and halves the others; the padding of ends that already meet hold
       is left out.
     - the class count of ``make top-classes-top``; the derived count at
       the quad input registers is not yet written
   * - LR5
     - The estimates take no layer since run C5, so a layer share cannot be
       set against the estimate.
     - low
     - Each long net's resistance and capacitance a micron is compared
       with what the estimate takes for it.
     - ``make long-nets-top`` (``scripts/long_nets.py``) and its bad case
