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
     - flow +25.95 ps setup, +5.58 ps hold; 41,016 cells; SLVT 13.8%.
       Whole run: hold at FF -3.2 ps on 16 scan inputs, every other
       check that ran passed (stopped after the mutants check)
   * - V5
     - routed repairs keep 10 ps of hold
     - flow +21.51 ps setup, +10.12 ps hold; 44,304 cells; SLVT 12.8%;
       whole run below (drc failed)
   * - V6
     - the bank's outline held at release 1.0.1's 137.484 x 126 um, and no
       SRAM supply via within 100 nm of a memory's pin edge (``c9b677e``)
     - bank: flow +30.10 / +11.77 ps, 37,194 cells, SLVT 1.8%; top: flow
       +11.44 / +11.25 ps, 45,049 cells, SLVT 11.7%; sign-off slack check
       +9.2 / +11.5 ps; the top's die 791.91 um wide, so it was not carried
       on
   * - V7
     - the top's die held at release 1.0.1's 791.64 um (``TOP_WIDTH``,
       ``193acd9``)
     - below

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

V4's whole run (``make signoff SIGNOFF_CORES=10`` at ``cab5a41``) failed
the slack check on hold at the fast corner, in both modes:

.. code-block:: text

   fail hold/func/FF: -0.003209 ns (at least 0),
   g_pipe[3].u_return_path.tag_q[43]$_DFFE_PP_/QN to u_crossbar.xq_depth[278]$_DFF_P_/SI;
   16 of 14889 endpoints miss, by 0.01741 ns in all

The path is a scan input that already holds three hold buffers; its
capture register hangs from another branch of the tree, 84 ps later than
its launch register at the fast corner. The ECO stage read +5.58 ps for the
worst hold on the same database and, with its margin just under zero,
padded nothing. The routed repair and the ECO stage now keep 10 ps (V5).

V5's drc markers (section Whole runs) came from the bank's outline, which
followed its cell area. At 137.754 um the east SRAM column stood 0.27 um
further east under the M5 straps, whose pitch runs from the core's west
edge, so a VDD strap crossed the odd SRAMs 38 nm inside their pin edge and
its via's M4 landing stood 26 nm from a signal wire's end. At release
1.0.1's 137.484 um the nearest via on that edge is 116 nm inside it. The
bank's width is now fixed (``PARTITION_WIDTH``), with a check that its
cells still fit (50.09% of the core against a sizing target of 50%), and
the via step leaves out any via within 100 nm of a memory's pin edge; it
left out none on V6. V6's top die still followed the top's own cell area,
which the crossbar's run limit grew by 21 um2, so it came out 0.27 um wider
than release 1.0.1's and the partitions east of bank 1 moved with the pins
above them. The die is now fixed as well (``TOP_WIDTH``): the hub takes
the width that is left, and the top's cells fill 50.20% of the west block's
and the hub's rows against 50%, so every partition and every pin stands
where release 1.0.1 has them.

V7 was first built by two makes at once, since a script that was to start
the ECO layouts after the top's layout read the status file of the
previous layout and started at once; the two raced on the top's stage
files and one stopped in detailed routing. Every result of the top was
removed and V7 was built again from synthesis by one make.

Whole runs
----------

The whole runs are recorded (``--record``), one at a time. The bank and the
codec ran inside ``make signoff SIGNOFF_CORES=10`` at ``cab5a41``. That
command was stopped after V4's top had failed, and the top's whole run on
V5 ran at ``fe91c93`` as the same command that ``make signoff`` gives it
(``signoff run signoff/zsc_top.toml -j 11 --record``), followed by the make
targets of the chain's later steps. The partitions' layouts and
configurations did not change between the two commits. Excerpts stand in
``runs/signoff/recorded_1.0.2/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup / hold
     - Power
   * - bank
     - SIGNOFF PASS, 27 passed
     - +25.1 / +8.4 ps
     - 32.2 mW
   * - codec
     - SIGNOFF PASS, 27 passed
     - +48.7 / +9.6 ps
     - 33.1 mW
   * - top, layout V5
     - SIGNOFF FAIL, 28 passed, drc failed
     - +6.9 / +1.5 ps
     - 175.36 mW
   * - ECO 1, ECO 2
     - not run
     -
     -

ECO 1 and ECO 2 were laid out by their scripts on V5 (patches of 30 gates,
and of 20 gates and 4 flops, 0 and 78 repeaters), but their whole runs did
not run.

The top's drc check failed on rule M4.S.2 (M4 spacing, 40 nm):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5116 s
   fail rule/M4.S.2: 14 of 'Min. horizontal spacing between M4 : 40nm' at
   (270.26, 115.60) in zsc_top, (270.23, 115.60) in zsc_top,
   (270.23, 117.90) in zsc_top and 11 more; stock blocks have none
   note: the deck ran on 272 of the die's 1360 windows; --seed draws others

The markers stand at x 270.23 to 270.26 um (y 115.6 to 120.2 um) and at
x 633.40 to 633.42 um (y 39.2 to 46.5 um), on the west edge of the odd
SRAMs of bank 1 and bank 3 (``u_depth_odd`` and ``u_stencil_odd`` at
x 120.494 um in the bank). They are inside the partition's own layout, in
windows that the bank's whole run did not draw (37 of 182). At the first,
the bank's GDS and DEF show net ``net5033`` (``hold5684`` to
``u_depth_odd.u_ram`` pin ``wd_in[108]``) on M4 from x 120.381 to
120.518 um at y 111.55 to 111.58 um, and a VDD stripe's VIA45 whose M4
landing starts at x 120.544 um on the same track, 26 nm away; the router
reported no violation in the bank. The other markers were not read, and
the fix is open. The top's worst setup path runs from
``u_regfile.cfg_data_q[20]`` to ``u_bank3`` (+6.9 ps) and its worst hold
path from ``u_writeback_bus.data_q[62]`` to ``data_q[189]`` (+1.5 ps),
where the flow's ECO stage read +21.5 and +10.1 ps; that difference was not
read either.

The final checks on V5 passed (``make final-checks``: flat timing, worst
setup +3.6 ps from ``u_regfile.cfg_data_q[20]`` to bank 3's
``cfg_in_data[20]`` and worst hold +1.5 ps, both in func mode; clock skew;
scan shift through every chain; floorplan and outline with its bad case;
channels, widest 3.996 um; SLVT share of the bank, codec and top), and so
did the ECO checks on V5's revisions (``make eco-checks``: the bench cases
of both revisions, ECO 2's scan shift, the SLVT share of both, 12.8% and
12.7%). The abstract check against release 1.0.1 (``make
abstract-release-checks``) failed on all three revisions:

.. code-block:: text

   error: zsc_top SIZE: 791.64 BY 160.65 in the reference, 792.99 BY 160.65 in the new abstract
   error: zsc_top pin l2_rdata[0]: shapes differ, moved by (0.816, 0) um

The bank's outline is derived from its cell area, and the mended bank is
137.754 um wide against release 1.0.1's 137.484 um (``SIZE`` of the two
abstracts), which moves every partition east of bank 0 and the pins above
them. The bank's outline has to be held to release 1.0.1's; that is open.
The top's view checks (``make view-checks-top``) passed the abstract
against the DEF and the stand-alone constraints' reproduction, but the
timing model check failed on one row, and the stand-alone constraints' bad
case, which the check refused, did not show both rows that the case
expects:

.. code-block:: text

   SS     quad     inputs   setup        773.66       768.23        +5.43  quad_state[1] / quad_state[3]            FAIL

Not run on V5: the whole runs of ECO 1 and ECO 2, the revisions' view
checks, the recovery checks and the hand-off views.
