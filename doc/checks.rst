Checks beside the testbench
===========================

Four make targets check what the top-level testbench's own runs can't: the
wait queue at the ends of its accepted range, the base banks under the ECO 1
release term, the bank's write buffers against its pipeline, and the state
of the control outputs through resets in a four-state simulation. Each
target builds in ``build/verify/`` from the working tree, never changes
``rtl/``, and fails when any of its runs fails, or when a tool, file or run
is missing or times out.

.. list-table::
   :header-rows: 1

   * - Target
     - Covers
     - Time
   * - ``make bench-depths``
     - design review D1 and D5 at ``WAIT_DEPTH`` 6 and 12
     - about 95 s
   * - ``make bench-eco1``
     - design review D7: every testbench run with the ECO 1 release term
     - about 60 s
   * - ``make bench-bank``
     - the bank's write buffers: no buffer drains while the pipeline holds,
       and stage C tests the newest copy of each SRAM word
     - a few seconds
   * - ``make xcheck``
     - no unknown control output through resets with traffic in flight
     - a few seconds
   * - ``make verify-cases``
     - each check above, and ``core_reset`` and ``fabric_reset``, refuse a
       bad input
     - about a minute

``VERIFY_RTL=folder`` runs the checks on another copy of the RTL.

Four more targets check the layout where the sign-off command does not: the
scan chains, timing across the levels, the clock that the top's and the
partitions' registers see together, and the channels between partitions.
They write into ``build/checks/``. ``CHECK_STAGE=place``, the default, takes
each level's placed database from ``build/LEVEL/pnr/results/3_place.odb``,
and ``CHECK_STAGE=final`` takes the final netlist, parasitics and DEF of the
routed levels and their sign-off runs. Each of these targets fails when one
of its inputs is missing.

.. list-table::
   :header-rows: 1

   * - Target
     - Covers
     - Time
   * - ``make scan-shift-bank``, ``scan-shift-codec``, ``scan-shift-top``
     - every scan chain shifts a pattern from ``scan_in`` to ``scan_out``
     - 5 to 15 s
   * - ``make flat-timing``
     - setup and hold of the top with its partitions' netlists, both modes,
       slow and fast corners
     - a minute on placed levels
   * - ``make clock-skew``
     - ``clk`` latency at the registers of every level
     - with ``flat-timing``
   * - ``make check-channels``
     - the widest plain channel between partitions
     - a few seconds
   * - ``make scan-shift-case``, ``check-channels-case``
     - the scan and channel checks refuse a bad input
     - a few seconds

The SLVT share is at most 25% of a netlist's standard cells.
``make synth`` reports it for each synthesized netlist, and ``make
vt-share-final-LEVEL`` (``bank``, ``codec``, ``top``, ``eco1``, ``eco2``)
for the routed netlist that is handed over
(``build/LEVEL/pnr/results/6_final.v``), after every repair of the layout
and the ECO step. ``make signoff`` runs the final check on the three levels
with the final checks and on both revisions with the ECO checks, and the
record of the final checks lists the five figures. A missing netlist fails
the check, and ``make check-cases`` feeds it a netlist over the limit
(``tests/cases/vt_share_over.v``), which it must refuse.

Wait-queue depth limits
-----------------------

The plan accepts a wait queue of 6 to 12 entries. ``bench-depths`` copies
the RTL to ``build/verify/depth6`` and ``build/verify/depth12``, sets
``WAIT_DEPTH`` in each copy of ``zsc_pkg``, and refuses a copy that differs
from ``rtl/`` in any other line. The unchanged testbench is built on each
copy and runs ``wait_queue`` and ``workload``. A run passes only if it also
reports the depth that its copy was built with.

Before the testbench is built, the top is elaborated at each depth with
``tests/depths/zsc_depth_check.sv`` bound into it. The check compares the
widths and sizes below with the depth that the target asks for, and an
elaboration error stops the target on any difference. The scoreboard and the
banks therefore read one ``WAIT_DEPTH``.

.. list-table::
   :header-rows: 1

   * - Where
     - Value at 6
     - Value at 12
   * - bank ``sb_park_entry`` and ``sb_release_entry`` width
     - 3
     - 4
   * - bank wait queue and release queue depth
     - 6
     - 12
   * - scoreboard ``park_entry`` and ``release_entry`` width, four banks
     - 12
     - 16
   * - scoreboard entries
     - 24
     - 48
   * - top ``sb_park_entry`` and ``sb_release_entry`` nets
     - 12
     - 16

Both runs passed at both depths.

ECO 1 release term
------------------

``eco/eco1/release_term.patch`` changes the release term in
``zsc_release_term`` to depth present and (stencil present or stencil
disabled), with no link, and connects each scoreboard entry's stencil-enable
bit to it. It changes nothing else. ``bench-eco1`` refuses a patch that names
any file besides ``rtl/top/zsc_release_term.sv`` and
``rtl/top/zsc_scoreboard.sv``, applies it to a copy in
``build/verify/eco1`` and runs every run of the testbench there. The banks
and the codec are the base design's.

A run that fails under the ECO 1 term is a finding against the base bank,
unless it also fails on the base design. All twelve runs pass (``make
bench-eco1`` on the RTL of the RTL freeze). Early releases of stencil-disabled
quads occur in every run, and stencil-enabled quads that later park on a
stencil slot left unfilled by such a release (the case of D7) occur in
``evictions``, ``formats``, ``sharing`` and ``commands``.

Four-state reset check
----------------------

``tests/xcheck/zsc_xcheck_tb.sv`` runs ``zsc_top`` in four-state mode from
unknown registers with traffic at every port. Each pipe offers quads from
time 0, through the first reset, and holds each until ``quad_ready`` takes
it. An L2 slice gives eight credits of each kind from the fourth ``clk``
cycle after ``rst_n`` rises, returns reads out of order after 2 to 17
cycles and acknowledges writes in order, and the AHB-Lite master writes the
configuration and then reads registers and starts flushes. The bench holds
both resets low for 24 ``clk`` cycles and releases them. Later it lowers
``rst_n`` alone between ``clk`` edges for 24 cycles while L2 requests are
outstanding, and then ``hreset_n`` alone for 12 ``hclk`` cycles after the
first wait state of a draw-state write. On every falling ``clk`` edge from
the eighth-last cycle of the first reset to the end of the run, none of the
signals below may be X or Z. A run in which fewer than 1,000 quads are
taken, or no L2 read or write is made, fails as too little traffic to
judge.

.. list-table::
   :header-rows: 1

   * - Where
     - Signals
   * - top ports
     - ``quad_ready``, ``result_valid``, ``l2_rreq_valid``,
       ``l2_wreq_valid``, ``ahb_hreadyout``, ``ahb_hresp``, ``scan_out``
       (``scan_en`` low)
   * - bank outputs
     - ``xq_credit``, ``res_valid``, ``frq_valid``, ``wb_req``, ``wb_valid``,
       ``sb_park_valid``, ``sb_present_valid``, ``sb_evict_valid``,
       ``evt_hit``, ``evt_miss``, ``evt_wait_full``, ``cfg_busy``
   * - codec outputs
     - ``frq_credit``, ``wb_credit``, ``wb_ack``, ``fill_valid``,
       ``cfg_busy``, ``l2_rreq_valid``, ``l2_wreq_valid``

The partitions are driven through the top's ports only, and their outputs
are read on the top's nets that connect to them. This matters because the
top gates ``result_valid`` and ``quad_ready`` with its synchronized reset,
which hides an unknown bank output at the top's ports.

On the RTL of this commit ``make xcheck`` checked 23,942 ``clk`` cycles, in which
1,721 quads were taken and the block made 2,932 L2 reads and 492 L2
writes, with no unknown value. A draw-state write takes about 550 cycles
under this traffic, because it waits for the quads of its slot, which makes
the run long. An unknown value is found only where it reaches one of the
signals above, so a register without reset that holds a stale but known
value after a reset in mid-traffic is left to the testbench.

Bank bench
----------

``tests/bank/tb_bank.sv`` runs one ``zsc_bank`` against models of the
crossbar, the scoreboard and the codec. It checks every result mask against
a reference of the tiles and, after a final flush, every written-back pixel
against an L2 model, and it reaches inside the bank, which the top-level
testbench never does. Two of its checks hold the write buffers to the
pipeline:

- A quad in R, D or C that is not in the next stage one edge later counts
  as held, and a write buffer that drains in such a cycle fails the run.
  This is the rule that the pipeline model's drain-on-hold variant breaks
  (Protocol models, section Findings and decisions).
- The bench keeps the newest copy of every SRAM word in quad order, from
  the writes that leave W and from the fill beats. The word that C tests
  must equal it, or the write of that word in W in the same cycle.

``make bench-bank`` runs eight configurations of 20,000 quads each (25,000
with the invalidate). Every run passed on the RTL of this commit, with no
held cycle, and every word that C tested matched.

.. list-table::
   :header-rows: 1

   * - Run
     - Options
     - Cycles with a drain
     - Words that D took from a buffer as it drained
   * - ``random``
     - none
     - 3,443
     - 537
   * - ``streams``
     - Morton streams over eight tiles
     - 0
     - 0
   * - ``eco1``
     - ECO 1 release term
     - 3,610
     - 597
   * - ``slow_neighbours``
     - fills after 80 to 160 cycles, writeback grants after 30 to 60
     - 2,187
     - 459
   * - ``refusals``
     - 30% of evictions refused, flushes during traffic
     - 3,500
     - 577
   * - ``reset``
     - an invalidate and a reset in mid-traffic
     - 4,297
     - 701
   * - ``few_tiles``
     - 12 tiles
     - 3,388
     - 683
   * - ``many_tiles``
     - 200 tiles
     - 3,535
     - 556

The last column counts the race that the rule guards against in this RTL:
a buffered write leaves for the SRAM in the same cycle in which the quad in
D takes it at the bypass. The ``streams`` run alternates the SRAMs, so no
write waits in a buffer there, and only the bypass from W is exercised.

Bad cases
---------

``make verify-cases`` applies each patch in ``tests/cases/`` to a copy of
the RTL and expects the check to fail with the message given here. The
bank bench and the testbench runs there run in the four-state simulator,
at seed 1.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - First message
   * - ``xcheck_pipe_input_no_reset.patch``: a pipe input's second buffer
       valid without reset
     - ``xcheck``
     - ``unknown: quad_ready = xxxx after the first reset, cycle 7``
   * - ``xcheck_bank_res_valid_no_reset.patch``: the bank's ``res_valid``
       pin register without reset
     - ``xcheck``
     - ``unknown: dut.res_valid = xxxx in the first reset, cycle 17``
   * - ``xcheck_read_credits_no_reset.patch``: the codec's L2 read credit
       count without reset
     - ``xcheck``
     - ``unknown: l2_rreq_valid = x after the first reset, cycle 26``
   * - ``depth_bank_own_wait_depth.patch`` at ``WAIT_DEPTH`` 12: the wait
       queue with its own depth of 8
     - ``bench-depths`` elaboration
     - ``bank wait queue depth is 8, WAIT_DEPTH 12 gives 12``
   * - ``+test=no_such_run``
     - testbench run
     - ``error: unknown test no_such_run``
   * - an ECO patch that changes ``rtl/bank/zsc_bank_wait_queue.sv``
     - ``bench-eco1``
     - refused before the copy is made
   * - ``bank_drain_on_hold.patch``: stages R to W hold while a fill beat
       meets their read or write, and the write buffers go on draining
     - bank bench, ``random``
     - ``write buffer drained while the pipeline held (buffers 0100,
       stages R to W 1110)`` at cycle 11,698
   * - ``bank_bypass_misses_drain.patch``: the quad in D misses a buffered
       write in the cycle in which it drains
     - bank bench, ``random``
     - ``C tests stencil slot 5 pos 9 against a stale word`` at cycle 413
   * - ``reset_bridge_request_kept.patch``: the register bridge keeps its
       request when the core goes down
     - ``core_reset``
     - ``error: after a core reset and one quad, bank 0 counts 4096 hits
       and 1 misses``
   * - ``reset_address_phase_synchronized.patch``: the AHB-Lite address
       phase register takes the synchronized fabric reset
     - ``fabric_reset``
     - ``error: the first read of ID after hreset_n rose gave 00000000 with
       response 0``
   * - ``reset_bridge_data_cleared.patch``: the fabric reset clears the
       bridge's write data
     - ``fabric_reset``
     - ``error: DRAW_FRONT[3] reads 00000000 after a write of 02480898 was
       cut by hreset_n; it held 0fe7f60e``
   * - ``bank_command_evicts_between_quads.patch``: a tile marked by a
       command is picked as a victim only between quads, and a lookup that
       matches it cancels its eviction
     - ``command_stream``
     - ``error: STATUS.BUSY still 1 3006 cycles after the FLUSH write
       completed, with a quad of tile 13376 every 9 cycles from cycle 6``
   * - ``crossbar_run_unbounded.patch``: the crossbar keeps a bank with one
       pipe while its quads stay in one tile, without the run limit
     - ``run_limit``
     - ``error: pipe 1's quad of tile 14342 (bank 2) has no result 32 cycles
       after it was offered, while pipe 0 streams tile 14338``
   * - ``reset_bridge_read_data_cleared.patch``: the core reset clears the
       bridge's read data
     - ``cut_read``
     - ``error: a read of ID cut by rst_n 7.2 ns after its address phase
       ended OKAY with 00000000``
   * - ``mutant_tag_fill_done_slot31.patch``: stencil slot 31 turns
       present while the fill writer's slot register holds 31
     - ``fill_slot_present``
     - ``error: 1 quads of pipe 2 have no result 3001 cycles after the
       stencil fill of tile 23664 was let through``
   * - ``mutant_tag_empty_ge2_pair15.patch``: the free-slot count takes a
       lone free slot 28 or 29 for two
     - ``stencil_slot_reserve``
     - ``error: 1 quads of pipe 0 have no result 3001 cycles after the
       stencil fill of tile 21616 was let through``
   * - ``mutant_datapath_stencil_room_parity.patch``: a stencil write in R
       counted against the other SRAM
     - ``parity_room``
     - ``error: after a flush, stencil tile 23552 in L2 (raw) gives pixel 0
       (x 0, y 0) 3c, expected 3d``
   * - ``mutant_datapath_failed_depth_write.patch``: the depth write enable
       raised when no pixel passes
     - ``failed_depth``
     - ``error: the flush wrote 32 depth lines of clean tiles``
   * - ``mutant_datapath_drain_writeback_busy.patch``: a command's drain
       ends while the writeback reader is busy
     - ``drain_writeback``
     - ``error: after a flush that drained tile 24080's depth plane while
       tile 24064's writeback waited``
   * - ``mutant_codec_pending_toggles.patch``: the codec's command state
       toggles every cycle while no command starts
     - ``command_acks``
     - ``error: when STATUS.BUSY read 0 after a flush, depth tile 20770 in
       L2 (cleared) gives pixel 8``
   * - ``mutant_codec_victim_capture.patch``: the tile-state engine loads
       its victim register and line write at every miss without a victim
       hit, over a line write that waits for a write credit
     - ``starved_flush``
     - ``error: after a flush whose writes waited for credits while fresh
       tiles were filled, depth tile 32768 in L2 (cleared) gives pixel 4``

The second case is the fault that the bank's ``res_valid`` once had. Only
the bank output check finds it, since ``result_valid`` stays known at the
top's port. The third passes the earlier form of the check, whose inputs
stayed idle. The earlier ``core_reset``, with no AHB-Lite transfer in
flight at its reset, and the earlier ``fabric_reset``, which lowered
``hreset_n`` a fixed time after its write began, pass the first and the
third reset patches in the four-state simulator.

The six ``mutant_*`` patches are mutants that the sign-off's draw left
alive before these runs were written. The sign-off mutated one instance
(a bank, or the codec) and one copy of an unrolled loop, where a patch
changes every instance, so each run covers every bank or the bank that
the draw named.

The drain-on-hold patch also loses the word that D read when an eviction
read on the other plane falls in a hold, so not every stale word that
follows its first message comes from a drain.

Scan shift
----------

``tests/scan/zsc_scan_tb.sv`` holds ``scan_en`` at 1, clocks a level's
netlist with a 10 ns clock on every clock port, and drives each ``scan_in``
bit with its own pseudo-random sequence. The chain file that scan stitching
writes (``build/LEVEL/pnr/results/scan_chains.txt``) gives each chain's
length and whether its flops invert. Every SDFH flop has only QN, so a chain
of an odd number of flops inverts. After a chain's length, ``scan_out`` must
show its own input's sequence, inverted where the chain inverts, for 256
cycles or more. The simulator runs in four states from unknown flops, so an
unknown bit at ``scan_out`` fails too. On a miss the bench searches the
inputs, delays and senses for the one that ``scan_out`` does show, and names
it.

The chain file is read strictly: a line that is neither a chain header nor
the next position of the current chain, a chain without its ``scan_in`` and
``scan_out`` of the same index, a count of flops that differs from the
header, or a ``scan_in`` bit without a chain fails the run.

The cell models come from the slow Liberty files of the three thresholds.
The Liberty gives ``ICGx1_ASAP7_75t_R`` no function, so
``tests/scan/asap7_icg.v`` models it. The SRAMs are the models in
``rtl/macros/``. The top is simulated with the partitions' netlists, so all
twelve chains are shifted from the top's pins. The partitions' chains appear
there at the bits that the interface specification gives (bank 0 at 1:0 to
the codec at 9:8).

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Netlist
     - Result
   * - bank
     - 0, 1
     - 3,479
     - placed; final of the bank's sign-off run
     - pass
   * - codec
     - 0, 1
     - 4,273
     - placed
     - pass
   * - top
     - 0 to 11
     - 3,479 (banks), 4,273 (codec), 5,900 (``clk``, bit 10), 98 (``hclk``,
       bit 11)
     - placed, with the placed partitions
     - pass

``make scan-shift-case`` writes a copy of the bank's netlist in which flop
1000 of chain 0 takes the scan input of flop 999
(``tests/cases/scan_bypassed_flop.tcl``), and passes only if the check
fails on it with the bypass found, the pattern one cycle early and, where
the two flops differ in polarity, inverted (the placed bank of release
1.0.2):

.. code-block:: text

   error: chain 0: 123 of 256 bits wrong at scan_out[0] after 3480 flops;
   it shows scan_in[0] inverted after 3479 cycles

Flat timing
-----------

``scripts/flat_timing.tcl`` reads the bank's, the codec's and the top's
netlists, links the top, reads the top's parasitics and then each
partition's under every instance of it (``read_spef -path``), and times the
top's ``func`` or ``shift`` constraints. One session runs for each mode at
the slow (SS) and fast (FF) corners, with clocks propagated once the levels
are routed. ``make flat-timing`` collects worst setup and hold, total
negative slack and failing endpoints of the four sessions into
``build/checks/flat_timing.txt``, and passes when no slack is negative. A
loaded net without parasitics fails the check, because it means that a
file or a ``-path`` was missed. Tie cells' nets are left out, since they are
constant.

With ``CHECK_STAGE=final`` the inputs are ``layout/final.v`` and
``parasitics/SS.spef`` or ``FF.spef`` of each level's sign-off run in
``build/signoff/zsc_LEVEL/``. With the default ``CHECK_STAGE=place`` the
wires of each placed level are estimated from its placement with the
platform's layer values and clocks are ideal, and the table goes to
``build/checks/flat_timing_place.txt``. When this was written only the bank
had a sign-off run, so the final run stopped on the first missing netlist:

.. code-block:: text

   make: *** No rule to make target 'build/signoff/zsc_codec/layout/final.v',
   needed by 'build/checks/flat/final/func_SS.txt'.  Stop.

The placed run, on the trial placement of the top (06:11) with the placed
bank and codec, gave these figures in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Failing
     - Hold
     - Failing
   * - ``func``
     - SS
     - -87.6
     - 19
     - 14.8
     - 0
   * - ``func``
     - FF
     - 73.4
     - 0
     - 3.6
     - 0
   * - ``shift``
     - SS
     - 271.2
     - 0
     - 14.8
     - 0
   * - ``shift``
     - FF
     - 581.3
     - 0
     - 3.6
     - 0

Of the 19 setup misses, eight are scan paths of banks 2 and 3 and the codec
in ``func`` mode. Their partition pins lie 300 to 600 um from the top's scan
ports on the west edge, and the ``func`` constraints leave them 500 ps
outside the top (worst: bank 3's last flop of chain 1 to ``scan_out[7]``). Seven run from bank 3's ``res_pipe`` register to the return
path of pipe 0 in the hub (worst -19.5 ps), a path between levels that only
the flat run shows whole. Four lie within the top, at ``quad_valid``,
``quad_ready`` and the writeback bus grant. Hold is met everywhere.
These figures rest on estimated wires and ideal clocks, and are not
sign-off figures.

Clock latency across levels
---------------------------

The top's tree reaches each partition's clock pin early by the partition's
own insertion delay, so that the registers of every level see one clock.
``make clock-skew`` takes the ``func`` sessions of the flat timing and
reports, for each corner, the ``clk`` latency at the registers of the top
and of each partition instance: count, least, mean and greatest latency,
the skew within the level, the arrival at the partition's clock pin, the
insertion inside the partition, and the offset of the level's mean from the
mean of the top's registers. A latency is taken midway between early and
late. SRAM clock pins are not counted as registers. The report goes to
``build/checks/clock_skew.txt``, with a last row of the least and greatest
latency over all registers.

The check fails when a partition's mean stands more than 30 ps from the
top's, at either corner. That is the allowance for the skew of the port
registers in the partition budgets (Constraints, section Partition budgets), and every path
between levels runs from a port register of one level to a register of the
next. It fails on ideal clocks, so it needs ``CHECK_STAGE=final`` and a
routed top, which did not exist when this was written.

Channels between partitions
---------------------------

``scripts/check_channels.tcl`` reads the top's DEF (``3_place.def``, or
``6_final.def`` with ``CHECK_STAGE=final``) with the technology, the cell
abstracts and the partitions' abstracts. Two partitions are neighbours when
they face each other over some length with no third partition between
them. For each pair the report gives the gap, the length over which they
face, and the cells in the gap, counted as repeaters (buffers, inverters,
tap and fill cells) or logic. The gap between bank 1 and the codec holds the
hub, the top's own logic, and every other gap is a plain channel, which may
be at most 12 um. Partitions that overlap, or a layout without a plain
channel, fail the check. ``CHANNEL_PARTITION_LEFS`` names the abstracts when
they are not the routed views in ``build/LEVEL/views/``.

On the trial placement of the top (06:11) with the abstracts that it was
placed with:

.. list-table::
   :header-rows: 1

   * - Gap
     - Width (um)
     - Repeaters
     - Logic
     - Result
   * - bank 0 to bank 1
     - 4.016
     - 1,009
     - 0
     - pass
   * - codec to bank 2
     - 3.976
     - 952
     - 0
     - pass
   * - bank 2 to bank 3
     - 4.016
     - 925
     - 0
     - pass
   * - bank 1 to codec (hub)
     - 56.816
     - 10,319
     - 11,484
     - not a channel

The widest plain channel is 4.016 um. ``make check-channels-case`` moves
bank 0 of the same DEF 10 um west (``tests/cases/channels_partition_moved.tcl``)
and passes only if the check fails on the 14.016 um channel between bank 0
and bank 1.

Engineering change revisions
----------------------------

Each revision is a patch of its parent's routed layout: ECO 1 of the base
top, ECO 2 of ECO 1. ``make eco1`` and ``make eco2`` copy ``rtl/`` and
``tb/`` into ``build/ecoN/`` with the revision's patches from ``eco/``
applied in order, synthesize the changed RTL with the project's own script,
and write the functional patch of the parent's netlist with
``flow/eco/netlist_patch.py``. ``flow/eco/eco.tcl`` applies it to the
parent's routed database, and the revision's final database, DEF, netlist,
parasitics, constraints and GDS are then made as the top's are, in
``build/ecoN/pnr/results/``. ``make signoff-eco1`` and ``signoff-eco2`` run
the sign-off command on ``signoff/zsc_top_eco1.toml`` and
``signoff/zsc_top_eco2.toml``.

The patch is found by simulation and then proved. Both netlists are
simulated on the same 4,096 random patterns, with registers, partitions and
ports paired by name and ``scan_en`` held at 0. Each register, partition
pin and output port whose input differs is a changed point. A gate of the
layout whose output the new netlist no longer computes is held at 0 and at 1
in turn to find the values that the points behind it need, and gets them by
moving one input to an existing net, a new two-input gate, or a copy of the
new netlist's logic, cheapest first. An edit is kept only where it lowers
the disagreement at the points behind it and breaks no point that agreed.
Every point is then proved equal by the SMT solver z3, and so is every net
of the new netlist that the patch takes from the layout. A counterexample
becomes one more pattern and the patch is found again, up to six times.
No patch file is written while a point differs.

``scripts/eco_patch_size.tcl`` counts the gates of a patch: every new cell
and every new register. Moved inputs and removed cells are listed beside
them but not counted. It fails at 150 or more, and ``make check-cases``
runs it on ``tests/cases/eco_patch_150_gates.txt``, which it must refuse.

The revisions change two runs each of the testbench, by patches in
``eco/``. Each changed run fails on the parent's RTL.

.. list-table::
   :header-rows: 1

   * - Revision
     - Run
     - Directed check
   * - ECO 1
     - ``wait_queue``
     - a stencil-disabled quad of each bank returns while the reads of its
       stencil tile are held, and a stencil-enabled quad of the same kind
       stays outstanding
   * - ECO 2
     - ``registers``
     - for each bank, a flush asks to evict depth tiles whose stencil fills
       are held; only bit ``4+b`` of ``EVENT`` is then set, a write of 0
       leaves it and a write of 1 clears it
   * - ECO 2
     - ``core_reset``
     - bank 2's bit is set before the reset in mid-traffic and reads 0
       after it

``make scan-shift-eco2`` shifts every chain of the ECO 2 revision, whose
top ``clk`` chain holds the four new flags, with the partitions' routed
netlists.
