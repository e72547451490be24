Top layout recovery
===================

The top is laid out again from its frozen netlist for release 1.1. Every
run below is compared with the baseline of release 1.0.1 by the same
scripts and targets.

Baseline: release 1.0.1
-----------------------

The top's own cells are counted by class and its sign-off power summed by
the same classes with ``scripts/cell_classes.py``, through ``make
top-classes-top``, ``top-classes-eco1`` and ``top-classes-eco2``
(``tools/classes.mk``), and every final netlist is checked against the
dont-use list with ``scripts/check_dont_use.py`` (``make
check-dont-use-<level>``). The databases read are release 1.0.1's, built by
the release run of ``make signoff`` at commit ed6431b and kept read-only in
``/var/cache/zsc-rel``:

- ``top/pnr/results/6_final.v`` and ``6_final.def``, and the instance lists
  of ``2_1_floorplan.odb``, ``3_6_place_repair_timing.odb``,
  ``4_1_cts.odb``, ``5_2_route.odb`` and ``6_1_fill.odb``, each written by
  the layout tool with ``scripts/dump_instances.tcl``;
- ``eco1/pnr/results/6_final.{v,def}`` and ``eco2/pnr/results/6_final.{v,def}``;
- the synthesised netlists ``top/synth/zsc_top.v``, ``eco1/synth/zsc_top.v``
  and ``eco2/synth/zsc_top.v``;
- the whole sign-off runs' per-instance power,
  ``signoff/zsc_top/power/instances.tsv``, ``signoff/zsc_top-eco1/...`` and
  ``signoff/zsc_top-eco2/...``, and their ``report.json``.

The commands::

    make top-classes-top top-classes-eco1 top-classes-eco2 \
        CLASSES_BUILD=/var/cache/zsc-rel CLASSES_OUT=/var/cache/zsc-classes
    make check-dont-use-bank check-dont-use-codec check-dont-use-top \
        check-dont-use-eco1 check-dont-use-eco2 CLASSES_BUILD=/var/cache/zsc-rel
    make top-classes-case check-dont-use-case \
        CLASSES_BUILD=/var/cache/zsc-rel CLASSES_OUT=/var/cache/zsc-classes

Classes
~~~~~~~

Every instance of the final DEF and netlist falls in one class, by rules in
this order: partitions (masters ``zsc_bank``, ``zsc_codec``); filler and
decap cells; tap and tie cells; spare cells (``spare_*``); ECO patch cells
(in a revision, what is absent from the parent's final netlist, and cells
named ``ecoN_*``); clock tree cells (a cell whose output is on a net that the
DEF marks ``USE CLOCK``); registers of the synthesised netlist; other
instances whose name the synthesised netlist has; hold buffers
(``hold<N>``); the layout tool's repair cells by name family. An instance
that no rule takes stops the script with its name. Partitions are a line of
their own, fillers and decaps are counted apart, and neither is in the
totals of own logic. A revision's synthesised logic is looked up in its own
and its ancestors' synthesised netlists, since its layout keeps the base
synthesis's names (ECO 1's final netlist has 287 cell names that its own
synthesis does not give).

The ``USE CLOCK`` marks were checked against a trace from the ``clk`` and
``hclk`` ports through buffers and inverters: in the base top the 286
marked nets and the 286 traced nets are the same. Instances that two rules
match take the first: the five partitions and two tie cells also carry
synthesised names, and ECO 2's four new flags (``u_scoreboard.evict_wait_q``,
scan flops named by synthesis) are counted as ECO patch cells.

Cells and power by class
~~~~~~~~~~~~~~~~~~~~~~~~

Power in mW from the sign-off runs' per-instance tables (typical corner,
the runs' activity); barred is the count of cells of the dont-use list::

                                   base top                   ECO 1                     ECO 2
    class                       cells barred    mW       cells barred    mW       cells barred    mW
    synthesised logic           16591   2735  0.5905     16591   2735  0.5911     16576   2735  0.5920
    scan flops (registers)       6002      0  7.3176      6002      0  7.3163      6002      0  7.3166
    clock tree cells              284      0  3.7431       283      0  3.7382       283      0  3.7462
    hold buffers                 4005      0  0.2059      4005      0  0.2060      4005      0  0.2060
    repeaters, repair buffers   15326      0  1.5776     15326      0  1.5802     15324      0  1.5832
    tap and tie cells            4295      0  0.0000      4295      0  0.0000      4295      0  0.0000
    spare cells                     0      0  0.0000         0      0  0.0000         0      0  0.0000
    ECO patch cells                 0      0  0.0000        31      0  0.0001       204      0  0.0064
    own logic                   46503   2735 13.4348     46533   2735 13.4318     46689   2735 13.4504
    filler and decap (apart)   110192      -  0.0000    110207      -  0.0000    110333      -  0.0000
    partitions (a line)             5      0  162.0681       5      0  162.0681       5      0  162.0681

The scan flop class holds the 5,998 SDFH scan flops and the four
DFFASRHQNx1 flops of the reset synchronizers, which have no scan twin. The
tap and tie class is 4,283 taps and 12 tie cells. The partitions' power is
the runs' ``macro_power_mw`` from their views; their rows in the power
tables are 0.

By kind, own logic only (mW)::

                   internal  switching  leakage    total   clock (the clock tree class)
    base top         9.1192     4.1496   0.1659  13.4348   3.7431
    ECO 1            9.1145     4.1516   0.1657  13.4318   3.7382
    ECO 2            9.1200     4.1644   0.1659  13.4504   3.7462

Each sum equals the run's own figure in ``report.json`` (internal,
switching, leakage and clock power to 0.0001 mW), and own logic plus the
partitions gives the whole-run ``power_mw``: 175.50 mW for the base top,
175.50 for ECO 1, 175.52 for ECO 2. The scan flop class equals the runs'
``sequential_power_mw`` in the base and ECO 1; in ECO 2 the run's figure is
0.0048 mW higher, the four new flags in the ECO class. Every power row
matched an instance, every instance had a row, and every row's cell was the
instance's master.

Hold buffers
~~~~~~~~~~~~

By the endpoint that each protects and the step that added it (base top;
ECO 1 and ECO 2 have the same 4,005)::

    endpoint                                         cells   tree step 4_1_cts   ECO stage 6_1_fill
    quad input registers                              2940                2898                   42
      of which g_pipe[*].u_pipe_input only            2910                2868                   42
      g_pipe[*].u_return_path only                      20                  20                    0
      u_slot_usage only                                  9                   9                    0
      all three                                          1                   1                    0
    scan inputs                                        342                 193                  149
    other                                              723                 300                  423
      registers                                        416                  74                  342
      partition inputs                                 224                 224                    0
      output ports                                      80                   0                   80
      registers and scan inputs                          2                   2                    0
      quad input registers, not from the ports           1                   0                    1
    all                                               4005                3391                  614

A buffer protects a scan input where the chain of buffers after it ends on
scan flops' SI pins or partitions' ``scan_in`` pins only. It protects a quad
input register where it reads a net that the ``quad_*`` ports reach through
logic and the logic after it reaches such a register's data pin. The quad
input registers are the registers whose data pins the 704 ``quad_*`` input
bits reach through logic alone: 2,016 of them, 1,392 of the 1,400
``g_pipe[*].u_pipe_input`` registers, 596 of the 988
``g_pipe[*].u_return_path`` registers and all 28 of ``u_slot_usage``. The
buffers' power is 0.206 mW in all, 0.187 mW of it at the ``u_pipe_input``
registers.

Repeaters and repair buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

By name family and the first stage that holds them (base top)::

    family        cells  2_1_floorplan  3_6_place_repair_timing  4_1_cts  6_1_fill     mW
    rebuffer      13126             18                     7944      359      4805  1.3251
    remap           152              0                      124       28         0  0.0039
    load_slew       795              0                      731        0        64  0.1856
    port_buffer    1253              0                        0        0      1253  0.0629
    all           15326             18                     8799      387      6122  1.5776

The routing step (``5_2_route``) adds no cell; the clock tree's 284 cells all
come from the tree step. ECO 2 removed one ``rebuffer`` and one ``load_slew``
cell with the 15 gates that its patch replaced.

ECO patch cells
~~~~~~~~~~~~~~~

ECO 1 adds 31 gates (``eco1_gate_*``, 0.0001 mW). ECO 2 adds 173 cells: 34
gates, 128 repeaters and 7 driver buffers (``eco2_*``) and the four flags
named by synthesis; with ECO 1's 31 gates its ECO class is 204 cells and
0.0064 mW, 0.0048 mW of it the four flags.

Cells of the dont-use list
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-dont-use-<level>`` on the release's final netlists, against
``PNR_DONT_USE`` (``*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*``)::

    bank    PASS      0
    codec   PASS      0
    top     FAIL   2735   INVxp33_ASAP7_75t_R 2350, NAND2xp67_ASAP7_75t_R 256, NOR2xp67_ASAP7_75t_R 116,
                          NAND2xp67_ASAP7_75t_L 6, INVxp67_ASAP7_75t_R 4, NOR2xp67_ASAP7_75t_L 2,
                          NAND2xp67_ASAP7_75t_SL 1
    eco1    FAIL   2735   the same
    eco2    FAIL   2735   the same

This is the baseline: the top's three netlists fail now. All 2,735 cells
are synthesised gates, none of them a repair or tree cell, and all carry
their barred master in the floorplan database already (``2_1_floorplan``,
5,063 barred cells there, 2,742 after the placement repair). The floorplan
step's ``repair_timing`` resized 6,143 instances (log
``2_1_floorplan.log``), and the flow sets the dont-use list only from the
placement repair on (``flow/scripts/dont_use.tcl``). The class report's
filler line also counts 13,604 ``FILLERxp5`` cells as barred, since
``*xp*_ASAP7*`` matches them; the filler step takes its own list of cells,
and they are not counted among the 2,735.

Checked against the release's figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Placed cells of the routed top: 42,220 (own logic 46,503 less 4,283 taps),
  against 23,029 from synthesis. 22,595 of the synthesised cells keep their
  names (16,591 gates, 6,002 registers, 2 tie cells), and 434 synthesised
  names are gone from the final netlist.
- ``rebuffer*`` 13,126, ``port_buffer*`` 1,253, ``load_slew*`` 795, as
  given.
- ``hold*`` 4,005: 3,391 from the tree step and 614 from the ECO stage, the
  same as the layout's logs (``4_1_cts.log``: 3,390 + 1;
  ``6_1_eco.log``: 1 + 563 + 38 + 12).
- Barred ``xp`` cells 2,735, 2,350 of them INVxp33.
- Whole-run power 175.50 mW: 13.43 mW of the top's own cells and 162.07 mW
  of the partitions.

Odd
~~~

- The base top's clock leaf buffer ``clkbuf_leaf_0_clk`` (BUFx10) drives
  no load and costs 0.0042 mW of clock power. ECO 1's patch removes it as a
  dead cell, but its net ``clknet_leaf_0_clk`` stays in both revisions'
  DEF, marked ``USE CLOCK`` and with no pins, so ECO 1 and ECO 2 have one
  clock tree cell fewer (283) and one marked clock net that the trace does
  not reach.
- No cell was in doubt beyond the overlaps named under Classes, and no
  instance was left without a class.

Bad cases
~~~~~~~~~

- ``make top-classes-case``: ``tests/cases/classes_unclassed_cell.py``
  renames the first synthesised gate of the top's final netlist
  (``_24933_``, NOR2x1) to ``unclassed_case_0``; the script stops with
  ``error: no class rule matches 1 instance(s):`` and the cell's name, and
  writes no report. It failed as it should.
- ``make check-dont-use-case``: ``tests/cases/dont_use_barred_cell.v``, six
  instances with one INVxp33; the check reports that one cell and fails. It
  failed as it should. The case reads nothing from a build and is a step of
  ``make test``.

Layout runs
-----------

Each run below laid the top out again from its frozen netlist with the
partitions' views and GDS of release 1.0.1, through the ECO stage
(``make route-top``, six to twelve threads). Tree-step figures are the
layout's own, on its estimates; routed figures come from the extraction of
the routed database before and after the ECO stage (``flow/scripts/eco.tcl``
and ``flow/scripts/report_route.tcl``). No whole sign-off run was made on
any of them. T5 was built with the flow of commit ``87f7c37`` and T6 with
that of ``4cce9b5``; L1 to T4 were working states between ``f8463ce`` and
``87f7c37``, each described by its row, and are not rebuilt by any
commit.

Common to every run: the dont-use list is read in the floorplan step
before its timing repair (``flow/top/outline.tcl``), and 460 spare cells in
23 groups are placed and fixed after the scoreboard's room is set
(``flow/top/spare_cells.tcl``, every row point within 58.7 um of a group;
the spare flops lengthen the clk chain from 5,900 to 5,923 flops).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree step: setup WNS, hold buffers
     - Routed before repair: setup / hold WNS
     - After the ECO stage: setup WNS / TNS, hold, cells
   * - L1
     - estimates from the extraction rules, nets over 100 um (3,047) and
       the clock trunk held to M6-M7
     - -21.3 ps, 4,370
     - detailed routing stopped with 180,273 violations, most of them
       metal spacing and shorts on M6 over the north strip
     - not reached
   * - L2
     - as L1, long nets held to M4-M7
     - -55.2 ps, 2,411
     - -78.3 / +1.2 ps
     - -62.1 / -3,344 ps, +9.3 ps, 46,352
   * - L3
     - as L2, clock trunk not held
     - -55.2 ps, 2,411
     - -95.8 / +0.6 ps
     - stopped in the ECO stage
   * - E1 to E3
     - a trunk of the top's own (root under the clk pin, spine along the
       north strip, a tap a register stretch, a buffer over each partition
       pin), balanced with delay cells at the tree step and again on the
       routed extraction
     - -66 to -102 ps, 2,041 to 2,591
     - -103 to -122 ps; partition pins 322 to 367 ps, top registers
       balanced within 16 ps at 535 to 579 ps
     - stopped
   * - L7
     - release 1.0.1's flow with the dont-use list and the spare cells
     - -43.6 ps, 4,184
     - -160.3 / -10.5 ps
     - stopped after 3,574 hold buffers in the ECO stage's first round
   * - T1
     - the tool's tree; the codec's clock pin move replaced by delay cells
       in front of every partition's clock pin, set on the routed
       extraction (``flow/top/clock_balance.tcl``)
     - -44.0 ps, 2,936
     - -182.0 / -10.4 ps
     - -35.1 / -46 ps, +4.3 ps, 42,601
   * - T2
     - T1 with nets over 100 um (3,078) held to M4-M7
     - -13.4 ps, 2,426
     - -246.6 / -0.3 ps
     - -23.7 / -2,068 ps, +10.1 ps, 43,098
   * - T3
     - T2 with estimates from the extraction rules
     - -41.8 ps, 2,503
     - -99.6 / +5.9 ps
     - -32.3 / -1,041 ps, +10.1 ps, 47,270
   * - T4
     - T3 with the layout tool's routed repair after the balance
     - -41.8 ps, 2,503
     - -12.9 / +5.8 ps after the routed repair
     - -10.4 / -41 ps, +10.1 ps, 47,314
   * - T5
     - T4 with hold margins of 5 ps at the tree step and just under zero
       in the ECO stage (padding left out)
     - -41.8 ps, 2,303
     - -12.6 / +0.8 ps after the routed repair
     - -8.5 / -17 ps, +0.7 ps, 47,890
   * - T6
     - T5 with the dont-use list read in the post-route session
     - -41.8 ps, 2,303
     - -37.3 / +0.6 ps after the routed repair
     - -37.4 / -1,331 ps, +2.2 ps, 44,903
   * - U1
     - T6 with speed priced higher in every repair (20 % of cell area for
       1 % of the period, against 1.2 %), a tie cell at each partition's
       constant pins, and routed repair rounds kept for any gain
     - -2.2 ps, 3,044
     - +1.0 / +0.3 ps after the routed repair
     - +1.4 / 0 ps, +0.3 ps, 46,760
   * - U2
     - U1 with the counter event registers held above the register file
     - +15.1 ps, 3,047
     - +27.2 / +0.2 ps after the routed repair
     - +24.8 / 0 ps, +4.4 ps, 45,712
   * - U3
     - U2 with the west edge's 113 pins at release 1.0.1's places
     - +16.8 ps, 3,529
     - +26.1 / +0.4 ps after the routed repair
     - +11.1 / 0 ps, +0.4 ps, 47,724

What the runs showed:

- The estimates. On T2's tree-step database the averaged wire values read
  the worst setup slack as -13.4 ps and the extraction rules as -240.4 ps;
  routed, before any repair, it was -246.6 ps. On L2, with the rules in
  every step, the tree step read -55.2 ps and the routed database
  -78.3 ps. The rules are kept (``flow/top/wire_rc.tcl``). With them the
  placement's repair sizes the repeaters for the wires the router lays,
  and the top holds about 4,000 cells more than with the averaged values.
- Long nets. Held to M6-M7, the 3,047 nets over 100 um could not be
  routed (L1); held to M4-M7 they routed with no violation on every run.
- The clock tree. The designed trunk of E1 to E3 was balanced to a few
  picoseconds on the routed extraction, but its repeaters of 100 to 150 um
  took 56 to 112 ps each at the slow corner, so the partitions' pins were
  reached at 322 to 367 ps and the top's registers at 535 to 579 ps,
  against 475 ps in release 1.0.1 (the partitions' own registers stand
  212.5 to 226.6 ps behind their pins). A wide rule of 0.16 um on the
  trunk (L6) extracted at 7.6 ohm a micron, no less than the trunk without
  it. The trunk is therefore not in the flow; the tool's tree stands, and
  its partition pins are balanced after routing. On T3 the five
  partitions' registers end -6.0 to +17.6 ps from the top's register mean
  of 468.3 ps (late slow arrival), inside the 20 ps that this release aims
  at, with one or two BUFx4f in front of four pins (about 31 ps a cell).
- Hold buffers. The layout tool pads ends that meet hold by less than the
  margin: in T4's ECO stage no end failed hold, and 2,025 buffers went to
  1,470 ends that met it narrowly (``RSZ-9495``).
- Remaining misses. The sign-off command's slack and electrical checks
  alone (``signoff run signoff/zsc_top.toml --only slack,electrical``) on
  T5 read setup at the slow corner 20.2 ps short on 5 of 14,850 endpoints
  and hold at the fast corner +3.0 ps. The worst path is the one that
  limited L2: from the scoreboard in the hub to the west block's 128-bit
  stencil wait counter and its carry chain::

      fail setup/func/SS: -0.020213 ns (at least 0), u_scoreboard.stencil_wait_q[3]$_SDFF_PP0_/QN
        to u_regfile.stencil_waits_q[127]$_SDFF_PP0_/D; 5 of 14850 endpoints miss, by 0.05752 ns in all

  The electrical check finds two pins over the slew limit,
  ``u_bank0/xq_tag[7:6]`` at 0.427 ns against 0.320 ns: the banks' constant
  tag bits hang, through two BUFx3, on the net of the tie that the scan
  output ``scan_out[10]`` had before its chain was stitched, which runs
  across the die. Release 1.0.1 passed both checks.
- Cells of the barred list. The floorplan step now reads the dont-use list,
  and T5's final netlist holds 116 barred cells (HB1xp67, INVxp67 and
  others), against 2,735: the post-route clock balance session ran the
  layout tool's routed repair without the list, and reads it from T6
  on. T6's final netlist holds none (``make check-dont-use-top``), and its
  spare cells pass their check. Without the barred cells the routed repair
  ends at -37.3 ps where T5's ended at -12.6 ps, so T6, the layout that the
  committed flow builds, misses setup by more than T5. Its hold buffers
  are 2,303 from the tree step and 2 from the ECO stage, 2,305 against
  4,005 in release 1.0.1.
- The ECO revisions. On T5's base and again on T6's, ``make eco2`` built
  both revisions by their scripts: the patch tool passed the 460 spare cells
  through in both, ECO 1 added 31 cells and ECO 2 38, as in release 1.0.1,
  and on T6's base ``make check-spares-eco1``, ``check-spares-eco2``,
  ``check-dont-use-eco1`` and ``check-dont-use-eco2`` passed (every group
  present, every row point within 58.7 um, no barred cell). Neither
  revision was timed by the sign-off command.

- The repairs' price of speed. On T6 every repair stopped with the die far
  from full (``RSZ-9933``), and the late paths were left with repeater
  chains of one-drive inverters: ``u_fill_bus.data_q[104]`` to
  ``u_bank0/fill_data[104]`` ran 300 um in 540 ps of cells, 2.3 ns a
  millimetre where the best wires take 0.34. With speed priced at 20 % of
  cell area for 1 % of the period (``tools/pnr_top.tcl``) the flow's slow
  setup went from -37.4 to +1.4 ps (U1), and sign-off's slack check read
  -8.8 ps on 2 endpoints, the worst ``u_event_stage.q[10]`` to
  ``u_regfile.hits_q[95]``. U1's electrical check passed: the banks'
  constant tag bits now have a tie cell beside each bank's pins
  (``flow/top/partition_ties.tcl``).
- The counters. Each register-file counter adds its event bit through a
  ripple carry of 24 gates (about 630 ps at the slow corner); the placement
  left the event stage up to 494 um from the counters, so that wire came
  on top of the carry. In U2 the event stage and the scoreboard's stencil
  wait registers stand in a band of the north strip above the register
  file (``COUNTER_EVENT_GROUP``), and the wire lies in the stage before,
  from the banks' pins, which has no logic. Sign-off's slack, electrical
  and clocks checks passed on U2 (``--only slack,electrical,clocks``):
  setup +24.4 ps, hold +4.5 ps.
- The west pins. The pin placer set the AHB-Lite, fabric clock and reset
  and scan pins on the west edge after the first global placement, so the
  new placements had moved 107 of them by up to 27 um from release
  1.0.1's abstract (``scripts/compare_abstract.py`` against the routed
  DEF). From U3 on, the pin step places them from a table generated from
  that abstract (``flow/top/west_pins.txt``), and U3's abstract is release
  1.0.1's byte for byte. The new placement moved the worst setup path to
  the quad input ``quad_valid`` into ``u_slot_usage.count_q`` (+11.1 ps in
  the flow). Sign-off's slack and electrical checks passed on U3: setup
  +14.8 ps, hold +1.4 ps.
- The thread count. The top's layout repeats exactly at a fixed thread
  count: U2 laid out again at 8 threads gave the same figures. The top is
  pinned at 8 threads and the partitions stay at their release's 6
  (``tools/pnr.mk``).
- A try with the layout tool's effort raised through the flow's
  environment changed nothing (its placement and tree-step tables were the
  same as U1's), since the flow's steps do not pass that setting on; it is
  not a run of this table.

Not done in these runs (U3's whole run stands in section Whole runs): a whole sign-off run of L1 to U2, the cell
and power classes of a new layout (they need a whole run's power), the
designed trunk's closure, and the timing model and abstract of a new base.

Whole runs
----------

.. image:: top_route_u3.png
   :alt: routed top of layout U3, west at the left

The picture is U3's routed top, drawn by ``make
build/top/pnr/top_route.png IMAGE_RESOLUTION=0.5`` (with the build
folder's full path) from the database that the whole runs read.

``make signoff SIGNOFF_CORES=12`` was started at commit ``0164814`` on the
partitions of release 1.0.1 and layout U3 of the top, with the ECO
revisions rebuilt by their scripts on it. Its whole runs are recorded
runs, which write ``runs/signoff.csv``; excerpts stand in
``runs/signoff/recorded_1.1/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup / hold
     - Power
   * - bank
     - SIGNOFF PASS, 27 passed
     - as release 1.0.1
     - as release 1.0.1
   * - codec
     - SIGNOFF PASS, 27 passed
     - as release 1.0.1
     - as release 1.0.1
   * - top (U3)
     - SIGNOFF PASS, 29 passed
     - +14.8 / +1.4 ps (release 1.0.1: +23.3 / +9.7)
     - 175.61 mW (release 1.0.1: 175.50)
   * - ECO 1 on U3
     - SIGNOFF PASS, 30 passed
     - +13.7 / +1.4 ps (release 1.0.1: +23.7 / +10.4)
     - 175.61 mW
   * - ECO 2 on U3
     - not reached: its layout was built, and its whole run was stopped
       five minutes in, to land within the session
     - not read
     - not read

Of the own checks of that chain, the final checks (flat timing, clock
skew across the levels, scan shift, floorplan, channels) and the ECO checks
(bench cases, ECO 2's scan shift) passed. The top's view checks failed on
the timing model: the model that the layout tool writes reads the AHB-Lite
inputs' setup 6.2 ps (slow) and 5.9 ps (fast) below the netlist in the
chip-side harness, against a bound of 5 ps (``make model-check-top``); the
cause was not read. The view checks of ECO 1 and ECO 2, the recovery
checks, the abstract checks against release 1.0.1 and the hand-off views
were not reached. ``runs/signoff.csv`` holds the new figures of the bank,
the codec, the top and ECO 1; its ECO 2 rows are still release 1.0.1's.

The top's own cells and power by class (``make top-classes-top`` on the
whole run), against release 1.0.1's base:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0.1
     - U3
   * - own logic, cells
     - 46,503
     - 47,724
   * - hold buffers at quad input registers
     - 2,940
     - 2,999
   * - hold buffers at scan inputs and elsewhere
     - 1,065
     - 523
   * - repeaters and repair cells
     - 15,326
     - 16,597
   * - barred cells
     - 2,735
     - 0
   * - spare cells
     - 0
     - 437 (with 23 tie cells counted among tap and tie cells)
   * - own power (internal, switching, leakage), mW
     - 13.43 (9.12, 4.15, 0.17)
     - 13.54 (9.21, 4.25, 0.08)
   * - clock tree power, mW
     - 3.74
     - 4.00

Leakage fell from 0.17 to 0.08 mW; the cause was not read. Clock power
rose with the latency (the top's register mean 528.0 ps against 475 ps). The hold
buffers outside the quad inputs are halved (523 against 1,065); at the
quad inputs they are 2,999, 59 more than release 1.0.1's.

Weaknesses found and left
~~~~~~~~~~~~~~~~~~~~~~~~~

- The placement report (``make place-top``) fails on U3: the spare cells
  and the partitions' tie cells, which are made after global placement,
  have unconnected supply pins in ``3_6_place_repair_timing.odb``. The
  later steps' ``global_connect`` joins them, and the whole run's LVS
  passed, but the scripts that make them do not connect them.
- The flow reads U3's slow setup as +11.1 ps after the ECO stage, where
  the routed repair before it ended at +26.1 ps; the cause was not read.
- ``set_signoff_aim`` read U1 at -549.9 ps, far from the sign-off
  command's -8.8 ps, and is not used.

Status against the release's targets
------------------------------------

Figures are U3's (the layout of commit ``f26e529`` on), from the flow's
report and sign-off's slack and electrical checks, unless a row names the
whole run.

.. list-table::
   :header-rows: 1

   * - Target
     - Status
   * - 1, no barred cell
     - fixed at its entry in the floorplan step and in the post-route
       session; ``make check-dont-use-*`` in ``make signoff``, seen to fail
       on its bad case
   * - 2, 25% fewer added cells
     - missed: 47,724 cells on U3 against 42,220 (release 1.0.1). The
       estimates from the extraction rules (T3 on) and the higher price of
       speed (U1 on) each added repeaters and hold buffers; the runs that
       had fewer cells missed setup
   * - 3, hold buffers
     - partly met: outside the quad input registers 523 on U3 against
       1,065 (halved); at the quad inputs 2,999 against 2,940, so above
       release 1.0.1's; the derived count at the quad input registers is
       not written
   * - 4, own power 10% lower
     - missed: 13.54 mW on U3 against 13.43 mW, and the whole run's
       power_mw 175.61 against the bound of 175.5 mW
   * - 5, estimates that match routing
     - the worst setup slack after the tree step and after routing, before
       repair, lie within 30 ps on T2 and L2 (not read on the U runs); on
       U2 the long nets' estimated
       resistance was 0.70 of the extracted (11 % of them within 10 %) and
       their capacitance 0.94 (44 % within 10 %), so the per-net target is
       missed
   * - 6, designed clock tree
     - missed: the trunk of E1 to E3 missed on latency and is not in the
       flow; U3's partition pins are balanced to within -10.1 to +12.0 ps
       of the top's register mean at the slow corner, but that mean is
       528.0 ps against 475 ps in release 1.0.1
   * - 7, no margin given away
     - missed: sign-off setup +14.8 ps and hold +1.4 ps on U3 (whole
       run, SIGNOFF PASS), against +23.3 and +9.7 ps in release 1.0.1, and
       +13.7 / +1.4 ps on ECO 1 against +23.7 / +10.4 ps; the flat timing
       and clock skew checks passed; U2, with the
       west pins where the placer put them, read +24.4 and +4.5 ps
   * - 8, spare cells
     - in the flow, with their check and its bad case; 460 cells, every
       row point within 58.7 um
   * - 9, ECO revisions on the new base
     - ECO 1 on U3: SIGNOFF PASS; ECO 2's layout built by its script, its
       whole run not reached (section Whole runs)
   * - 10, worst paths read again
     - U3's worst setup path is release 1.0.1's: the input ``quad_valid``
       into ``u_slot_usage.count_q`` (+11.1 ps in the flow, 78.8 ps of
       it lost to the latency's derates at the reference pin); hold in the
       whole run
   * - abstract kept
     - U3's abstract is release 1.0.1's byte for byte; ``make
       abstract-release-top`` (and ``-eco1``, ``-eco2``) compares every pin
       and the outline with release 1.0.1's abstract rebuilt from its
       commit by ``make release-1.0.1-abstract`` (which gave the documented
       checksum), with bad cases for a moved pin and a wrong reference