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
     - whole runs below; flat timing -17.0 ps at ``quad_ready``
   * - V8
     - the top's ECO stage repairs the output budgets 50 ps inside the
       constraints (``flow/top/eco_budgets.tcl``, ``733aed9``); every stage
       before it as in V7
     - flow +25.63 / +10.78 ps, ``quad_ready[3]`` +62.85 ps (V7 +27.09);
       46,948 cells; SLVT 18.7%; flat timing +19.2 ps; whole runs below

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

V8 mends V7's flat timing miss (section Flat timing). While it repairs,
the ECO stage reads every output budget of the top 50 ps tighter than
the constraints, and it writes the constraints that it read. In its second
round the setup repair inserted 2,962 buffers and resized 1,316 cells,
with ``quad_ready[3]`` as its worst end, so the top grew from 44,011 to
46,948 cells and its SLVT share from 11.9% to 18.7%. The port arrival of
``quad_ready[0]`` fell from 1011.6 to 961.3 ps in the layout tool's reading
of the final database. The bank's and the codec's ECO stages ran again
because the stage's script changed, and wrote DEF, netlists and views
equal byte for byte to V7's; their GDS files carry the time at which they
were written, differ, and were not compared further. ECO 1 and ECO 2 were
laid out again on V8 by their scripts (``make layout-eco2`` at ``e4b5bd5``):
ECO 1's patch is 29 gates with no repeater, proved after one attempt;
ECO 2's is 20 gates and 4 flops with 76 repeaters, 22 of them isolating,
proved after five of the six attempts that the tool allows. The flow read
+25.63 / +10.78 ps on ECO 1 and +25.27 / +10.78 ps on ECO 2, and the
SLVT share of both is 18.6%.

Whole runs
----------

The whole runs are recorded (``--record``) and ran one at a time, each as
the command that ``make signoff`` gives it (``signoff run CONFIG -j N
--record``), followed by the make targets of the chain's later steps on the
same build. Excerpts stand in ``runs/signoff/recorded_1.0.2/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Setup / hold
     - Power
   * - bank, layout V6 (kept in V7)
     - ``75a83e4``
     - SIGNOFF PASS, 27 passed
     - +29.1 / +11.8 ps
     - 32.2 mW
   * - codec (layout unchanged since)
     - ``cab5a41``
     - SIGNOFF PASS, 27 passed
     - +48.7 / +9.6 ps
     - 33.1 mW
   * - top, layout V5
     - ``fe91c93``
     - SIGNOFF FAIL, 28 passed, drc failed
     - +6.9 / +1.5 ps
     - 175.36 mW
   * - top, layout V7
     - ``193acd9``
     - SIGNOFF PASS, 29 passed
     - +23.4 / +10.4 ps
     - 175.31 mW
   * - ECO 1 on V7
     - ``3c9caa4``
     - SIGNOFF PASS, 30 passed
     - +23.3 / +10.4 ps
     - 175.31 mW
   * - ECO 2 on V7
     - ``bb444f6``
     - SIGNOFF PASS, 30 passed
     - +23.3 / +10.4 ps
     - 175.32 mW
   * - top, layout V8
     - ``832aa95``
     - SIGNOFF FAIL, 28 passed, ``levels`` failed
     - +15.8 / +10.4 ps
     - 13.61 mW, the top's own cells
   * - bank, V8's GDS
     - ``c758f05``
     - SIGNOFF PASS, 27 passed
     - +29.1 / +11.8 ps
     - 32.21 mW
   * - codec, V8's GDS
     - ``c758f05``
     - SIGNOFF PASS, 27 passed
     - +48.7 / +9.6 ps
     - 33.10 mW
   * - top, layout V8, again
     - ``dcee7b8``
     - SIGNOFF PASS, 29 passed
     - +15.8 / +10.4 ps
     - 175.55 mW
   * - ECO 1 on V8
     - ``d011cc0``
     - SIGNOFF PASS, 30 passed
     - +15.8 / +10.4 ps
     - 175.55 mW
   * - ECO 2 on V8
     - ``d011cc0``
     - SIGNOFF PASS, 30 passed
     - +15.3 / +10.4 ps
     - 175.57 mW

The top's whole run of V8 failed ``levels`` alone:

.. code-block:: text

   FAIL  levels       0 of 2 items passed, 0 s
           fail zsc_bank: no run of its own has judged this GDS; see 'signoff help levels'
           fail zsc_codec: no run of its own has judged this GDS; see 'signoff help levels'

V8's change to the ECO stage's script made the bank's and the codec's ECO
stages run again. They wrote DEF, netlists and views byte for byte as
before, but the GDS step wrote each partition's GDS anew, with the time
of writing in its header, and the check matches a partition's GDS by its
content against the partition's own whole run. Without a passing
``levels`` the run counts the top's own cells only in its power figure.
V8's worst setup path at sign-off runs from ``u_bank3`` to
``g_pipe[3].u_return_path.result_tag_q[7]`` (+15.8 ps; V7's was +23.4 ps
from ``quad_valid[1]``), and its worst hold is +10.4 ps as on V7. The
bank's and the codec's whole runs on the new GDS passed with their
figures unchanged (excerpts ``zsc_bank_v8.txt`` and ``zsc_codec_v8.txt``),
and the top's whole run after them (``signoff run signoff/zsc_top.toml
-j 14 --record`` at ``dcee7b8``) gave SIGNOFF PASS, 29 passed, with
``levels`` passing. ECO 1's and ECO 2's whole runs on V8 (``make
whole-eco1 SIGNOFF_CORES=14`` and ``make whole-eco2 SIGNOFF_CORES=12`` at
``d011cc0``, one at a time, excerpts ``zsc_top_eco1_v8.txt`` and
``zsc_top_eco2_v8.txt``) gave SIGNOFF PASS, 30 passed each, with
``levels`` passing on the partitions' runs at ``c758f05``. Their worst setup
path is the base's (+15.8 and +15.3 ps), their worst hold +10.4 ps, and
they count 29 and 100 cells added or moved, as on V7. Before them, the
input hashes in the reports of the bank's, codec's and top's recorded runs
were compared with the build at ``d011cc0``: all 63, 63 and 73 files equal.
ECO 2's run and the checks after it ran with the change of ``ca3214b`` to
``make test``'s targets already in the tree, which none of them reads.
The own checks of V8 (``make final-checks`` and ``make eco-checks`` at
``832aa95``, ``make view-checks-top`` at ``c758f05``, and ``make
view-checks-eco1``, ``make view-checks-eco2``, ``make recovery-checks``
and ``make abstract-release-checks`` at ``d011cc0``) pass: flat timing
+19.2 / +10.0 ps, clock skew within 14.0 ps, SLVT 1.8 / 2.2 / 18.7 / 18.6 /
18.6%, the abstracts of V8, ECO 1 and ECO 2 equal to release 1.0.1's byte
for byte, the model within 4.76 ps (base and ECO 1) and 4.72 ps (ECO 2),
largest at the fast corner's quad input setup, the stand-alone constraints
within 1 ps, 456 spare cells on the base and both revisions, and no barred
cell on any level or revision; each bad case was refused. ``make
signoff-verdict`` read five SIGNOFF PASS and exit 0 from every step, and
``make handoff`` built the hand-off views. The command's release bars
were then applied to the same build, not from a clean checkout (``signoff
run signoff/zsc_LEVEL.toml -j 14 --release --out
build/signoff/LEVEL.release`` at ``d54d3ea``, excerpts
``zsc_*_v8_release_bars.txt``): bank, codec and top SIGNOFF PASS with 28,
28 and 30 passed, the record check passing on each; ECO 1's at
``40a7b89`` gave SIGNOFF PASS, 31 passed; ECO 2's was not made. An earlier version of this
record gave the model's figure as 3.26 ps, which is the largest difference
at the slow corner only.

ECO 1's run counts 29 cells added or moved and ECO 2's 100 (limit 200),
and each proves its final netlist equal to the synthesized one. ECO 2's
view checks on V7 passed (``make view-checks-eco2`` at ``a13bf95``); its
cells by class and the hand-off views of V7 were not run.

V7's worst setup path at the slow corner runs from the quad input
``quad_valid[1]`` to ``g_pipe[1].u_pipe_input.head_depth_q[77]``
(+23.4 ps), and its worst hold path at the fast corner is a scan input in
``func`` mode, from ``u_regfile.stencil_waits_q[32]`` to
``u_regfile.misses_q[36]`` (+10.4 ps). The flow's ECO stage read +11.48 ps
setup and +10.71 ps hold on the same database; V5's gap to sign-off
(+21.5 against +6.9 ps) did not recur, and its cause was not read. The drc
check drew 272 of the top's 1,360 windows and found no marker of a judged
rule; V5's markers stood in the bank's layout, whose outline V6 returned to
release 1.0.1's (section Layout runs).

ECO 1 and ECO 2 were laid out by their scripts on V7 (``make layout-eco2``
at ``193acd9``). ECO 1's patch is 29 gates, proved after one attempt with
no point differing, with no repeater and no cell set to SLVT; the flow read
+24.84 / +10.75 ps. ECO 2's patch is 20 gates and 4 flops, proved after
five attempts (each attempt's counterexamples become patterns of the next;
the tool allows six), with 76 repeaters, 22 of them isolating existing
drivers, and no cell set to SLVT; the flow read +24.16 / +10.76 ps. The
456 spare cells pass through both patches.

Own checks on V7 and its revisions (``make final-checks``, ``make
eco-checks``, ``make view-checks-top``, ``make abstract-release-checks``
and the recovery checks of the base at ``3c9caa4``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and outline, with the outline's bad case
     - pass
   * - scan shift through every chain of every level, and ECO 2's
     - pass
   * - channels
     - pass, widest plain channel 3.996 um
   * - clock skew
     - pass: at SS the codec's mean register stands 14.5 ps after the
       top's, the banks' -9.3 to +9.0 ps
   * - SLVT share of the final netlists
     - pass: bank 1.8%, codec 2.2%, top 11.9%, ECO 1 11.9%, ECO 2 11.8%
   * - flat timing
     - FAIL: func SS setup -17.0 ps, 4 endpoints, -61.3 ps in all; hold
       +10.0 ps; other sessions pass
   * - ECO bench cases
     - pass
   * - the top's abstract against the DEF, with the test chip
     - pass, with its bad case refused
   * - the top's timing model against the netlist
     - pass, within 3.23 ps at every port group and corner, with its bad
       case refused
   * - the stand-alone constraints against the sign-off run
     - pass, within 0.035 ps, with its bad case refused on both rows
   * - the abstract of the top, ECO 1 and ECO 2 against release 1.0.1's
     - pass: 2,047 pins equal and the files equal byte for byte; the bad
       cases refused
   * - barred cells, spare cells, the base's cells by class, long nets
     - pass on the base (no barred cell on any level or revision, 456
       spare cells in 24 groups on the base and both revisions), with each
       bad case refused; ECO 1's cells by class pass, ECO 2's not run
       (they read its whole run's power)
   * - ECO 1's view checks (abstract, model, stand-alone constraints)
     - pass (``make view-checks-eco1``, model within 3.23 ps)

The flat timing miss is a path inside the top, from
``u_core_reset.stage2`` through 15 repeaters and an AND gate to
``quad_ready[0]`` (and the other three ``quad_ready`` bits), which the
sign-off run's slack check reads at +31.7 ps (``output_setup/func/SS``).
The flat check times in the layout tool's timer from the sign-off run's
written constraints, which carry the 5% derates. One path report of each
timer on the same netlists, parasitics and constraints:

.. list-table::
   :header-rows: 1

   * - Reading of ``quad_ready[0]``, func SS
     - OpenSTA (as sign-off)
     - layout tool's timer (flat check)
   * - data arrival at the port
     - 1032.2 ps
     - 1032.2 ps
   * - reference clock pin, early / late arrival
     - 473.1 / 544.0 ps
     - 473.2 / 544.1 ps
   * - arrival that the budget counts from
     - late, 544.0 ps
     - early, 473.2 ps
   * - reconvergence credit
     - none
     - 22.0 ps
   * - slack
     - +31.7 ps
     - -17.0 ps

The two timers differ only in which arrival of the reference register
the budget counts from. The layout's own repair read the path at +28.6
ps in a session on the top's final database with its own constraints,
because those took the reference at the clock tree step:
``u_scoreboard.link_q[10]``, as near the mean arrival as the sign-off's
choice (536.41 against 536.47 ps late in that session), but on the
branch of the reset synchronizer down to the tree's seventh level, which
gives back 51.0 ps. The path is long in itself, 485 ps from the clock pin
to the port. An earlier reading of this record, that the layout tool's
timer takes the reference 71.7 ps earlier on the same wires and that the
written constraints carry no derates, was wrong on both counts.

Layout V8 mends the miss in the layout rather than in the check. The
top's ECO stage now repairs every output budget 50 ps inside the
constraints, which covers the 29 ps of credit between the two reference
registers with room for a third choice. The flat check on V8 (``make
CHECK_STAGE=final flat-timing at ``832aa95``, on the top's whole run of V8)
passes:

.. code-block:: text

   mode   corner   setup ps     TNS ps  failing    hold ps     TNS ps  failing  unannotated
   func   SS           19.2        0.0        0       29.0        0.0        0            0
   func   FF          193.1        0.0        0       10.0        0.0        0            0
   shift  SS           76.9        0.0        0       29.0        0.0        0            0
   shift  FF          505.8        0.0        0       10.0        0.0        0            0

   worst setup: 19.2 ps, func SS, from u_core_reset.stage2$_DFF_PN0_/QN to quad_ready[3]
   FLAT TIMING PASS

The worst flat path is still the core reset's path to ``quad_ready``, and
the layout tool's timer still counts the budget from the reference
register's early arrival.

Testbench runs for the surviving mutants
----------------------------------------

The whole runs of bank V6, codec, top V7 and both revisions on V7 left
17 mutants alive between them. Each was read against the RTL and the
Interface specification. Seven got a new run, each shown to fail on its
mutant as a patch of the RTL and to pass on the RTL of the base, of
``WAIT_DEPTH`` 12 (all twelve chained runs in a Verilator build outside
make) and of ECO 1 (``make bench-eco1``); the design descriptions chain
them after
existing runs, so the bench keeps its twelve runs. One of them,
``park_message``, read the park messages at the banks' pins, and the
sign-off's design check refused it (``fail bench/inside: 8 places where
the bench reaches inside the design``), so it was taken out again and its
mutant stays.

.. list-table::
   :header-rows: 1

   * - Mutant (draw)
     - Run that catches it
   * - ``zsc_bank_tag_array.sv:119``, ``fill_done`` stuck at 1 (bank)
     - ``fill_slot_present``
   * - ``zsc_bank_pkg.sv:112``, ``empty_ge2`` (bank)
     - ``stencil_slot_reserve``
   * - ``zsc_bank_datapath.sv:283``, ``|c_pass`` stuck at 1 (top)
     - ``failed_depth``
   * - ``zsc_bank_datapath.sv:318``, ``stencil_inflight`` parity (top)
     - ``parity_room``
   * - ``zsc_bank_victim.sv:137``, the drain's writeback-busy term (ECO 1)
     - ``drain_writeback``
   * - ``zsc_codec_config.sv:88``, ``pending_q`` (codec)
     - ``command_acks``
   * - ``zsc_bank_pipe_ctrl.sv:211``, ``sb_park_tile`` (bank)
     - none: ``park_message`` was refused by the sign-off

The other ten stay, with the reasons in Verification, section Known
misses. Runs of the sign-off's ``lock,design,bench,mutants`` checks at
``832aa95`` (``signoff run CONFIG --only lock,design,bench,mutants``, the
checks that ``make test`` runs on each level) passed on the bank, the codec
and ECO 2 (excerpts ``*_bench_832aa95.txt`` in
``runs/signoff/recorded_1.0.2/``). The bank's draw left four survivors and
the park tile's mutant, the codec's three and ECO 2's three (a released
quad's stencil slot, the tile-state engine's victim states and the
classifier's clear flag); each is among those that stay.

