Release 1.0.2
=============

Release 1.0.2 mends three functional faults of release 1.0.1, which were
seen at the block's ports on the RTL of the base and of both ECO revisions,
and checks the SLVT share on the netlists that are handed over. The bank
partition and the top are laid out again from synthesis. The outline, the
pins and the abstract stay as release 1.0.1 has them.

Faults and mends
----------------

A command that never ends. FLUSH and INVALIDATE mark every cached slot,
and the victim scan took a marked slot only while it was unlocked and no
lookup matched it. A lookup that matched it, or a lock taken before the
scoreboard's reply, cancelled its eviction, and the scan asked again. With
a quad of the tile every 9 cycles the stencil slot of that tile was asked
for and cancelled for as long as the stream lasted, cancelled even by
stencil-disabled quads, so ``STATUS.BUSY`` stayed 1 and a second write of
``CONTROL`` held the AHB-Lite bus. The victim scan now takes a marked slot
through a drain step (``rtl/bank/zsc_bank_victim.sv``). New quads are held
out of stage T while the quads, buffered writes and parked quads on the
tile drain, and until the eviction has started. A refusal by the scoreboard
while the other plane is busy returns to the drain with the hold kept, so
ECO 2's flag still records an eviction that waited on the other plane.
Capacity evictions keep the old rule.

A starved pipe. The crossbar kept a bank with one pipe for as long as that
pipe's quads stayed in one tile, so a pipe that revisited one tile kept
another pipe's accepted quad from returning. A grant now runs on for at
most 16 quads while another pipe requests the bank
(``rtl/top/zsc_crossbar.sv``). A single pipe's hits still run at one quad a
bank a cycle.

A register read cut by a core reset. The bridge's read data register was
in the core reset and was cleared while its acknowledge was already in the
``hclk`` synchronizer, so a read of ``ID`` cut by ``rst_n`` in a window of
about two ``hclk`` cycles ended OKAY with zero. The register is no longer
reset (``rtl/top/zsc_reg_bridge.sv``), which is what the crossing's timing
exception assumes.

The SLVT share was checked on the synthesized netlists alone. ``make
vt-share-final-LEVEL`` now checks the routed netlist of every level and of
both revisions inside ``make signoff``.

Tests
-----

Each fault has a run of the top-level testbench, and a bad case in ``make
verify-cases`` puts the fault back on a copy of the RTL and expects the
run's own error. Run on the RTL of commit ``312cd35`` (before the mends)
and on the RTL of this release:

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mends
     - After
   * - ``command_stream``
     - ``STATUS.BUSY still 1 3006 cycles after the FLUSH write completed,
       with a quad of tile 13376 every 9 cycles from cycle 6``
     - pass, ``BUSY`` falls in 36 to 234 cycles
   * - ``run_limit``
     - ``pipe 1's quad of tile 14342 (bank 2) has no result 32 cycles after
       it was offered, while pipe 0 streams tile 14338``
     - pass, the quad returns in 12 cycles
   * - ``cut_read``
     - ``a read of ID cut by rst_n 7.2 ns after its address phase ended OKAY
       with 00000000`` (falls from 7.2 to 10.8 ns)
     - pass, 13 reads end with ERROR and 23 OKAY with 0x5A5C0100

The three runs also pass under the ECO 1 release term (``make bench-eco1``,
15 of 15) and on ECO 2's patched RTL and bench (``registers``,
``core_reset,cut_read``, ``commands,command_stream``,
``sharing,run_limit``, ``wait_queue``). The first version of the drain step
waited for the other plane to be idle before it asked the scoreboard, so no
command's eviction was refused, and ECO 2's ``registers`` and
``core_reset`` runs failed (``EVENT bits 7:4 read 0000 while bank 0's
evictions were refused``); the refusal loop above mends that. The sign-off
command's bench and mutants checks on the top passed (bench 16 of 16
items, mutants 28 of 30 caught in the general draw and 17 of 20 in control
logic), with no survivor in the crossbar, the victim scan or the bridge.
The bank's bench and mutants checks passed as well.

Weaknesses of the tests: ``command_stream`` starts its stream at two
phases only (0 and 6 cycles after the write), ``run_limit`` bounds the
wait at 32 cycles and would pass a crossbar that switches earlier than 16
quads, and ``cut_read`` runs at one phase between the two clocks.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - V1
     - bank, codec and top from synthesis with the mends, release 1.1's
       top flow (layout U3)
     - flow -32.8 ps at the ECO stage; sign-off slack check -37.3 ps setup,
       +0.7 ps hold
   * - V2
     - counters held in a band at the west edge, below their event registers
     - stopped in detailed routing: 410 violations after 12 iterations, at
       x 0 to 10 um, y 110 to 140 um
   * - V3
     - the band 15 um off the edge
     - global placement stopped, the band's rows at 146.7% (GPL-0301)
   * - V4
     - full rows under the bands
     - flow +25.95 ps setup, +5.58 ps hold; 41,016 cells; SLVT 13.8%

V1's worst path ran from ``u_event_stage.q[9]`` through eight inverters
(110 ps of wire) to the low bits of bank 1's hit counter, then through the
counter's carry back west to ``u_regfile.hits_q[63]``. The bits of every
32-bit counter stood over the west block's whole width (0.6 to 291 um).
The counters (hits, misses and stencil waits, 384 registers and the gates
before them) are now held in a 60 x 24 um band just below their event
registers' band. In V2 the band lay in the strip over bank 0, whose rows
keep a density limit of 10% through global placement, so its cells crowded
into the 7 um column west of bank 0, where the west edge's pins come in.
The stretch of the strip under both bands now keeps full rows (V4), as the
writeback group's stretch does.

Whole runs
----------

Pending.
