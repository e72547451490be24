Upington-ZSC integration notes
==============================

``zsc_top`` is the depth and stencil cache of one render backend, hardened as
one block in ASAP7 for 1.0 GHz at the slow corner. It holds four bank
partitions and a codec partition, placed as hardened macros, and the top's
own logic between them. The chip places one copy in each of its 16 render
backends. These notes give what chip integration needs at the block's
boundary. The behaviour at the ports is specified in the Upington-ZSC
interface specification, and the derivations behind the figures are in the
Floorplan document and in Upington-ZSC timing constraints.

Release 1.0.1 of the block is signed off: every level and both revisions
gave SIGNOFF PASS in release runs of the sign-off command, in ``make
signoff SIGNOFF_RELEASE=1`` from a clean checkout of commit ``ed6431b``,
which also built and checked the views of section Hand-off views. Unless a
section says otherwise, every figure below comes from the routed top of
layout S2 (run C11 of the record Top closure runs with the codec's clock
pin moved to a later net of the tree, record Clock skew across the levels)
and from the top's release run on it in that command, in which setup,
hold, slew and capacitance pass in both modes at the slow, typical and
fast corners. The layouts are those of release 1.0 (``8becec0``). The clock
arrivals at the port registers in the first table of section Clocks were
read on run C10 and not read again on run C11.

Outline
-------

The die is 791.64 x 160.65 um (127,177 um2, 4.93:1) and is frozen. Its
north edge faces pixel export and its south edge the L2 slice, and every
coordinate below is from the die's lower left corner in that orientation.
The partitions stand in one row on a 3.5 um south strip, all in R0, under
a 30 um north strip that carries the top's wires and repeaters. The block
uses every layer from M1 to M7, so chip wires may cross it only on M8 and
above.

.. list-table::
   :header-rows: 1

   * - Region
     - x span (um)
     - Content
   * - West block
     - 0.54 to 7.97
     - AHB-Lite slave, register bridge, register file, reset synchronizers
   * - Bank 0, bank 1
     - 7.97 to 145.45, 149.42 to 286.91
     - ``u_bank0``, ``u_bank1`` (137.484 x 126 um each)
   * - Hub
     - 286.91 to 324.58
     - pipe inputs, crossbar, return path, scoreboard, bus arbiters
   * - Codec
     - 324.58 to 508.07
     - ``u_codec`` (183.492 x 126 um)
   * - Bank 2, bank 3
     - 512.06 to 649.55, 653.52 to 791.00
     - ``u_bank2``, ``u_bank3``

Pins
----

Quad and result pins are on the north edge over the hub, the L2 link on the
south edge under the codec, and AHB-Lite, the fabric clock and reset and
scan on the west edge. ``clk`` and ``rst_n`` are at the middle of the north
edge, where the clock tree's root stands. No pin is on the east edge.

.. list-table::
   :header-rows: 1

   * - Port group
     - Pins
     - Edge
     - Layer
     - Span (um)
   * - Pipe 0, quad and result ports
     - 190
     - north
     - M5
     - x 269.244 to 287.388
   * - Pipe 1
     - 190
     - north
     - M5
     - x 287.484 to 305.628
   * - Pipe 2
     - 190
     - north
     - M5
     - x 305.724 to 323.868
   * - Pipe 3
     - 190
     - north
     - M5
     - x 323.964 to 342.108
   * - ``clk``, ``rst_n``
     - 2
     - north
     - M5
     - x 395.820 and 395.916
   * - L2 link (``l2_*``)
     - 1,170
     - south
     - M5
     - x 350.172 to 490.860
   * - AHB-Lite (``ahb_*``)
     - 86
     - west
     - M4
     - y 0.972 to 159.852
   * - ``hclk``, ``hreset_n``
     - 2
     - west
     - M4
     - y 147.468 and 147.948
   * - Scan (``scan_en``, ``scan_in``, ``scan_out``)
     - 25
     - west
     - M4
     - y 0.780 to 159.756

The 760 pipe pins stand two M5 tracks (0.096 um) apart, centred on the hub
and reaching 17.7 um beyond it on either side. Each pipe takes 190
consecutive pins, pipe 0 at the west end. Within a pipe the order from west
to east is ``quad_valid``, ``quad_ready``, ``quad_tile``, ``quad_pos``,
``quad_mask``, ``quad_state``, ``quad_face``, ``quad_sref``, ``quad_tag``,
``quad_depth``, ``result_valid``, ``result_tag`` and ``result_mask``, each
field from its least significant bit. The ``k``-th pin of pipe ``p`` in
this order is therefore centred at x = 269.244 + 0.096 * (190 * p + k) um.

Each L2 pin stands straight under the codec pin that its net reaches, on
the nearest M5 track, with only a port buffer and the hold repair's buffers
between them, so the L2 pins follow the codec's pin order and not their
bit order. The west pins are ordered by the pin placer. Most of them stand
between y 129.0 and 159.9 um, next to the west block's registers. Five stand at the south end (y 0.780 to
1.164): ``scan_in[10]``, ``scan_in[11]``, and the three AHB-Lite inputs that
select nothing (``ahb_haddr[1:0]`` and ``ahb_htrans[0]``).

North and south pins are 0.024 um wide and reach 0.084 um into the die. West
pins are 0.084 um long and 0.024 um wide. The exact position of every pin is
in the hand-off DEF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Uncertainty setup / hold
   * - Core
     - ``clk``
     - 1.0 GHz
     - 100 MHz
     - 30 / 8 ps
   * - Fabric
     - ``hclk``
     - 500 MHz, asynchronous to ``clk``
     - 100 MHz
     - 60 / 8 ps

There are no generated clocks. The only paths between the two clocks are the
register bridge's synchronizers and its held data, and the reset
synchronizers. The block expects no phase relation between ``clk`` and
``hclk``.

The top's tree reaches each partition's clock pin early by the partition's
own insertion delay, so the partitions' registers and the top's are one
balanced clock, and the chip sees one insertion delay from each clock pin.
The tree takes that delay to the latest register of the partition's timing
view; the codec's registers spread the widest (45.6 ps), so after the tree
its pin moves to a net of the tree about 20 ps later, and each partition's
mean register then stands within 30 ps of the top's mean at both corners
(slow corner: codec 14.8 ps before, banks 10.6 to 28.8 ps before).
The table gives the clock arrival from the pin at the registers that face
the ports, in the top's third whole sign-off run (routed, extracted, 5%
OCV). The partitions' registers are balanced to the mean of the top's own.
The constraints count the port budgets from the register nearest that mean,
whose arrival is given in parentheses.

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock
     - Slow corner (ps), least / mean / most
     - Fast corner (ps), least / mean / most
   * - Mean of the top's own registers
     - ``clk``
     - 505.7 (507.4)
     - 292.5 (292.5)
   * - Quad inputs (2,016 registers)
     - ``clk``
     - 491.8 / 503.6 / 536.6
     - 275.3 / 288.5 / 324.3
   * - ``quad_ready``, results (56 registers)
     - ``clk``
     - 492.9 / 494.4 / 496.1
     - 277.1 / 280.0 / 281.8
   * - Mean of the top's own registers
     - ``hclk``
     - 172.9 (172.9)
     - 92.6 (92.5)
   * - AHB-Lite inputs and outputs (80 registers)
     - ``hclk``
     - 168.3 / 173.0 / 175.0
     - 86.5 / 92.9 / 94.6

These rows are from run C10. On run C11 the sign-off run gives the mean
arrival of the top's own registers as 474.7 ps (slow) and 275.0 ps (fast)
on ``clk``, and 139.3 ps and 75.4 ps on ``hclk``; the port groups were not
read again, and the port check of that run passed (every port register
within 5% or 30 ps of the mean it takes).

No register on a port path stands farther from its clock's mean than
32.7 ps on ``clk`` (limit 50 ps) and 6.1 ps on ``hclk`` (limit 100 ps), at
any corner. The L2 link's registers are inside the codec, which the top
times through its timing view, so their arrival is not in the table. The
tree step's own report on the placed top (slow corner, before routing)
reads ``clk`` from 231.9 to 486.2 ps over all its sinks, the partitions'
clock pins included, and ``hclk`` from 197.1 to 200.1 ps.

The chip's clock tree should therefore reach the ``clk`` pin about 480 ps
(slow corner) and 279 ps (fast corner) ahead of the registers that talk to
the block, and the ``hclk`` pin about 141 ps and 76 ps ahead. These are the
mid arrivals at the registers from which the release's stand-alone
constraints count the port budgets (section Hand-off views), and the timing
model gives the spread of the port registers around them.

Port budgets
------------

The budgets are the specification's. Each counts from the mean clock
arrival at the block's registers, not from the clock pin, so the insertion
delay above is not taken from them. An input budget is the time that the
outside uses before the port, and an output budget the time that the
outside needs after it, setup included. Every minimum is 0 ps, so the block
meets hold against an outside that changes an input, or samples an output,
right at the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional input / output
     - Scan shift input / output
   * - ``quad_*`` inputs, ``quad_ready``
     - ``clk``
     - 400 / 450 ps
     - 4000 / 4000 ps
   * - ``result_*``
     - ``clk``
     - output 450 ps
     - output 4000 ps
   * - ``l2_*``
     - ``clk``
     - 500 / 500 ps
     - 4000 / 4000 ps
   * - ``ahb_*``
     - ``hclk``
     - 900 / 900 ps
     - 4000 / 4000 ps
   * - ``scan_en``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - ``clk``
     - 500 / 500 ps
     - 4000 / 4000 ps
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``hclk``
     - 500 / 500 ps
     - 4000 / 4000 ps

Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output
into 5 fF. The scan budgets are the block's own, since the specification
locks none. In functional mode the core chains' ``scan_in`` and
``scan_out`` have no setup check, because no register takes a scan bit
while ``scan_en`` is 0. ``rst_n`` and ``hreset_n`` have no budget and are
bounded to 1000 ps from the pin as asynchronous inputs.

Resets
------

``rst_n`` resets the core (``clk``) domain and ``hreset_n`` the fabric
(``hclk``) domain. Both are active low, may be asserted asynchronously, and
must be held low for at least eight cycles of their own clock. The block
needs no order between the two resets, except that at power-up
``hreset_n`` must be low at a rising ``hclk`` edge before ``rst_n`` rises.
``rst_n`` is released through a two-stage synchronizer in every level. ``hreset_n`` must be released synchronously to
``hclk``, as AHB-Lite requires of HRESETn, because the slave's address phase
register takes the port itself as a synchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - While low
     - After release
   * - ``rst_n`` alone
     - ``quad_ready`` and ``result_valid`` are 0. From the first ``clk``
       edge with ``rst_n`` low, ``l2_rreq_valid`` and ``l2_wreq_valid`` are
       0, and the other L2 request outputs are undefined. An AHB-Lite
       transfer to any register ends with a two-cycle ERROR, except that
       one in flight as ``rst_n`` falls may end OKAY, a read then returning
       the value that its register held.
     - Every tile, queue entry, counter, configuration register and credit
       is cleared. ``quad_ready`` stays low for at least four ``clk``
       cycles. The block holds no L2 credit until the L2 slice returns it.
       A transfer starting within four ``hclk`` cycles may still end with
       ERROR.
   * - ``hreset_n`` alone
     - The core runs on and keeps its configuration. From the first
       ``hclk`` edge with ``hreset_n`` low, ``ahb_hreadyout`` is 1 and
       ``ahb_hresp`` is OKAY. An access in flight completes in the core or
       is dropped whole.
     - The first transfer is served normally.

``quad_ready`` and ``result_valid`` are their registers gated by the core
reset synchronizer's output, so they fall as soon as ``rst_n`` is asserted,
without a clock edge. The L2 slice must share ``rst_n``, so that both ends
of the link restart their credits together. Its first credit pulse may be
sampled at the fourth rising ``clk`` edge after ``rst_n`` rises, and not
earlier.

Scan
----

In shift mode ``scan_en`` is 1 and both clock pins carry the 10 ns scan
clock. ``scan_en`` must be 0 in functional operation, and a ``scan_out``
bit has no defined value then. Every scan flop has an inverted output, so a
bit reaching ``scan_out`` has been inverted once for each flop that it
passed. The chain lengths are those of run C11, the same as run C10's;
ECO 2 adds its four flags to the top's ``clk`` chain (5,904 flops).

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - Level
     - Clock
     - Flops a chain
   * - 1:0, 3:2, 5:4, 7:6
     - banks 0 to 3, two chains each
     - ``clk``
     - 3,479
   * - 9:8
     - codec, two chains
     - ``clk``
     - 4,273
   * - 10
     - top
     - ``clk``
     - 5,900
   * - 11
     - top
     - ``hclk``
     - 98

Power
-----

``VDD`` and ``VSS`` are one pin each, on M7 only. Each has 73 straps of
the die's height (y 0.531 to 160.119 um), 0.544 um wide at a 10.8 um pitch,
and the two nets alternate, so that the 146 straps stand 5.4 um apart. Each
``VSS`` strap stands 1.024 um west of its ``VDD`` neighbour, the first
``VSS`` strap at x 3.268 um and the first ``VDD`` strap at x 4.292 um (left
edges). Three shorter straps (y 0.531 to 132.668 um, two of ``VDD`` and one
of ``VSS``) stand in the channels at x 146.6, 147.6 and 509.7 um, so the
``VDD`` pin has 75 shapes and the ``VSS`` pin 74. The chip's grid connects
to these straps from M8.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width / pitch (um)
     - Where
   * - M1, M2
     - 0.018, every row
     - rails of the top's rows
   * - M5
     - 0.120 / 5.4
     - over the top's rows, stopped at the partitions
   * - M6
     - 0.288 / 10.8
     - over the strips and channels
   * - M6
     - 0.288 / 2.7
     - over each partition, dropped onto its M5 supply pins
   * - M7
     - 0.544 / 5.4
     - over the whole die, the supply pins

The specification's static IR-drop limit of 3% a rail is shared out as
1.5% to each partition and 1.5% to the top. Sign-off feeds the M7 pins as
ideal supplies along their whole length, so the drop in the chip's own grid
above M7 is not part of these figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Static drop, worst rail (estimate)
     - Power (estimate)
     - Run
   * - Bank
     - 1.23% (8.6 mV)
     - 32.2 mW each
     - the bank's own whole run
   * - Codec
     - 1.20% (8.4 mV)
     - 33.1 mW
     - the codec's own whole run
   * - Top, every partition loaded
     - 1.02% (7.2 mV)
     - 175.4 mW in all
     - the top's whole run in ``make signoff``

Power is taken at the typical corner on the bench's workload at 0.7 V,
where 175 mW draws about 250 mA; the top's run loads each partition with
the power of its own run. Every figure here is an estimate, because it
rests on the SRAMs' abstract power views.

Revisions
---------

The block ships in three revisions, all from the one routed base.

.. list-table::
   :header-rows: 1

   * - Revision
     - Change
     - Ships in
   * - Base
     - none
     - the present stepping
   * - ECO 1
     - a stencil-disabled quad is released as soon as its depth tile is
       present
     - the present stepping, once the driver conformance group approves
       it, so both ECO 1 and the base ship
   * - ECO 2
     - a sticky, write-one-to-clear flag per bank in ``EVENT`` bits 7:4, set
       when the scoreboard refuses an eviction because the other plane is
       busy
     - the next stepping

Both changes stay in the top. Partitions, SRAMs, pins and the clock tree
are frozen, and each change is a script on the routed base that adds or
moves at most 200 top cells, so each revision must keep the base's ports,
pin positions, outline, supply pins and clock tree, and with them the
budgets and latencies above. New flops join existing clock leaves and scan
chains. ECO 1's RTL change adds no flop. ECO 2's flags lengthen an existing
chain, so the next stepping's test patterns must be made from its own chain
list. In the base and ECO 1 revisions ``EVENT`` bits 7:4 read 0.

Each change is an RTL patch in ``eco/`` and a scripted layout step on its
parent's routed database (``flow/eco/eco.tcl``), judged by a sign-off
configuration of its own (``signoff/zsc_top_eco1.toml``,
``signoff/zsc_top_eco2.toml``) whose frozen table holds ports, pins, pin
order, outline and clock tree to the parent's, with the partitions' views
of the base. ``make eco1`` and ``make eco2`` build the two revisions, and
``make signoff`` builds and judges all three. ECO 1 adds 31 gates and moves
no cell; ECO 2 adds 34 gates, four flops and the repeaters that its long
connections to the far banks need. The figures of each revision stand in
its record (``runs/eco1.rst``, ``runs/eco2.rst``) and in the README.

Hand-off views
--------------

``make handoff`` builds every level to GDS, then copies each level's views
into ``build/handoff/bank``, ``codec``, ``top``, ``eco1`` and ``eco2`` with a
``SHA256SUMS`` file of their checksums. The chip integrates ``top``,
``eco1`` or ``eco2``, and the partitions' folders serve only to look inside
the block.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``top``, ``eco1``, ``eco2``
     - Bank, codec
   * - GDS, the partitions merged in
     - ``6_final.gds``
     - yes
   * - DEF, netlist
     - ``6_final.def``, ``6_final.v``
     - yes
   * - Abstract
     - ``zsc_top.lef``
     - yes
   * - Verilog shell, ports only
     - ``zsc_top.shell.v``
     - no
   * - Timing model of the functional mode, one a corner
     - ``zsc_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - yes, the partitions' views
   * - Stand-alone constraints, one a mode and corner
     - ``standalone/zsc_top.func.SS.sdc`` and so on
     - no
   * - Constraints as the sign-off command reads them
     - ``zsc_top.func.sdc``, ``zsc_top.shift.sdc``
     - yes
   * - Parasitics a corner, from the sign-off run's extraction
     - ``zsc_top_SS.spef`` (``_TT``, ``_FF``)
     - yes
   * - Reports of the sign-off run and of the views' checks
     - ``reports/``
     - the sign-off run's

The folders of ECO 1 and ECO 2 hold the same views written from each
revision's own routed database, final netlist and whole sign-off run. The
revisions keep the base's ports, pins, outline and supply pins, so their
abstracts and shells are the base's byte for byte:

.. list-table::
   :header-rows: 1

   * - File, every revision
     - SHA-256
   * - ``zsc_top.lef``
     - ``54a6fe787a3464d455ac80fb124b1f9efe4bd53cd444d9f7c86f7d78f4d02547``
   * - ``zsc_top.shell.v``
     - ``7ce2b3bb085c7b34a2c8066a9e51be6d0cb5a07915bfccaf208681f445f6c291``

The abstract's first line names the version of the layout tool that wrote
it, so a rebuild with another version changes its checksum. A later layout
of the top is held to this abstract by ``make abstract-release-top``
(``-eco1``, ``-eco2``): every pin's direction, use and shapes and the
macro's class, origin and size must be equal, only obstructions may
differ, and the reference must have the checksum above. ``make
release-1.0.1-abstract`` rebuilds that reference from commit ``ed6431b``
in a tree of its own. The revisions' timing models and stand-alone
constraints differ in the figures, and a chip must take those of the
revision that it builds.

Abstract
~~~~~~~~

The abstract is a ``CLASS BLOCK`` macro of 791.64 x 160.65 um with its
origin at the die's lower left corner. It holds the 2,045 signal pins with
the layer, direction and shapes of the DEF (113 on M4 at the west edge,
762 on M5 at the north edge, 1,170 on M5 at the south edge), the supply
pins ``VDD`` (``USE POWER``, 75 shapes) and ``VSS`` (``USE GROUND``, 74
shapes) on M7, and obstructions over the whole die on M1 to M7 and on the
threshold implant layers. The chip therefore routes over the block only on
M8 and above, reaches the signal pins from outside the die's edge, and
joins the supply straps from M8.

The abstract leaves out antenna figures on its pins, and every shape of
the block below M8 other than pins and supply straps.

A copy must be placed with its pins on the chip's M4 and M5 tracks, as the
macro placer snaps it. The abstract was placed in R0 in a test chip with a
chip pin facing each signal pin, and all 2,045 connections routed with no
violation. No other orientation was tried, so a mirrored copy needs its own
check of pin access.

Timing model
~~~~~~~~~~~~

The timing model of each corner is written by the static timer from the
final netlist of the revision's whole sign-off run and that run's
parasitics of the corner, with the partitions' timing views of the corner,
propagated clocks, ``scan_en`` at 0 and the block's 5% on-chip variation
derates. Drivers, loads, clock uncertainty and port budgets are left to the
chip. The model gives:

.. list-table::
   :header-rows: 1

   * - Pins
     - Arcs
   * - ``clk``, ``hclk``
     - minimum and maximum clock tree path (insertion delay to the
       registers that face the ports), minimum pulse width, minimum period
   * - ``quad_*``, ``l2_*`` and ``ahb_*`` inputs, ``scan_in[11]``
     - setup and hold against their clock
   * - ``scan_in[10:0]``
     - hold only, since no core register takes them while ``scan_en`` is 0
   * - every output
     - clock-to-output from its clock
   * - ``rst_n``
     - recovery and removal against ``clk``, at the core reset
       synchronizer's clear pins and the partitions' reset pins
   * - ``hreset_n``
     - setup and hold against ``hclk`` (the slave's address phase
       register takes it synchronously), and the same tables again as
       recovery and removal for the fabric reset synchronizer

``scan_en`` and the three AHB-Lite inputs that select nothing
(``ahb_haddr[1:0]``, ``ahb_htrans[0]``) have no arc. Every pin carries its
capacitance.

The check arcs carry the block's derates, and the delay and clock tree arcs
are nominal. The chip must therefore derate the model's delays as it does
any cell's, and put no check derate on the instance.

The insertion delay to the port registers, without derates, from the
earliest to the latest register (base revision, ``make signoff`` at
``ed6431b``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - ``clk``, 2,072 registers
     - 430.3 to 479.3
     - 319.4 to 357.2
     - 254.3 to 286.0
   * - ``hclk``, 84 registers
     - 110.3 to 118.7
     - 80.1 to 87.2
     - 62.7 to 69.7

The chip's tree must reach each copy's ``clk`` and ``hclk`` pins earlier
than the chip's own registers that talk to it, by about these figures; the
port budgets below count from the clock arrival at the block's registers,
so any difference between the chip's registers and the block's is spent
from those budgets. The sixteen copies are balanced by the chip's tree
alone, since each copy's figures are equal.

The model leaves out:

- the assertion of ``rst_n`` through the core reset synchronizer's
  asynchronous clear to ``quad_ready`` and ``result_valid`` (573 ps at the
  slow corner), since clear arcs are not timed, as in the block's own runs;
- removal at the partitions' reset pins, whose own constraints leave the
  reset's hold unchecked;
- the functional false path on the setup of ``scan_out[10:0]``, which the
  chip must add in its functional mode;
- the L2 link's registers inside the codec from the insertion figures;
- every path inside the block, which the block's own whole runs sign off,
  and power and noise;
- the area of the die: the model's ``area`` (52,388 um2) is that of the
  cells, so the chip takes the block's size from the abstract.

Because ``hreset_n``'s recovery arc copies the setup of the address phase
register, it is pessimistic for the synchronizer's clear; by how much was
not measured.

The chip times scan shift through the block from the shift constraints'
port budgets (4,000 ps in and out at the 10 ns scan clock), without a shift
model.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The constraints in ``constraints/`` take each port budget from the mean
clock arrival through a procedure that only the sign-off command installs.
``standalone/`` holds the same constraints for each mode and corner with
that arrival written out as figures, in ps and fF, readable by any SDC
reader. Each budget counts from the clock arrival at a register near the
mean of its clock, early for ``-min`` and late for ``-max``, which is added
to an input delay and taken from an output delay. The file's first lines
name that register and its two arrivals. Base revision, slow corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register
     - Early / late arrival (ps)
   * - ``clk``
     - ``u_regfile.command_q[0]``
     - 442.6 / 518.2
   * - ``hclk``
     - ``u_reg_bridge.wdata_q[21]``
     - 130.1 / 151.4

The timer removes no reconvergence pessimism between the reference
register's clock path and a port path, so the figures give the same slack.
They leave out the timer settings that the sign-off command turns on,
recovery, removal and clock gating checks among them, which a chip's timer
needs to time the resets as the block's runs do. Read in the static timer
with the final netlist and each corner's parasitics, they give the worst setup and hold slack of each mode and
corner of the sign-off run within 0.054 ps on every revision
(``reports/standalone_sdc_check.txt``).

The Verilog shell holds the ports alone, with their directions and widths,
for the chip's netlist; it leaves out everything inside the block.

Use for sixteen copies
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Each copy
   * - Placement
     - on the M4 and M5 track grid, in R0 (the orientation checked); no
       chip wire below M8 over the die
   * - Supply
     - ``VDD`` and ``VSS`` on the M7 straps, joined from the chip's M8
   * - Clocks
     - ``clk`` and ``hclk`` pins reached ahead of the chip's port
       registers by the insertion delay above
   * - Port budgets
     - as in section Port budgets, from the stand-alone constraints of the
       corner
   * - Resets
     - ``rst_n`` and ``hreset_n`` as in section Resets; the model's
       recovery and removal arcs bound their release
   * - Scan
     - twelve chains a copy (section Scan), shifted from the shift
       constraints' port budgets

The model's harness check
~~~~~~~~~~~~~~~~~~~~~~~~~

A small chip-side harness puts a launch register on every input bit and a
capture register on every output bit of each port group, clocked from the
chip's ``clk`` and ``hclk``, and is timed twice at the slow and the fast
corner: with the block as its timing model, and as its final netlist with
the sign-off run's parasitics. The worst slack of each group agrees within
5 ps, except two rows in which the model is pessimistic, listed with their
cause in ``handoff/model_differences.txt``:

.. list-table::
   :header-rows: 1

   * - Corner, group, check
     - Model / netlist (ps)
     - Difference
   * - slow, quad inputs, hold
     - -291.3 / -284.2
     - -7.1 ps
   * - slow, AHB-Lite outputs, setup
     - 1413.0 / 1418.9
     - -5.9 ps

Both differences come from the timer that writes the model, whose delays
of complex cells differ from the sign-off timer's (AO332x1 6.9 ps faster
and OA222x2 4.7 ps slower on those two paths). The sign-off timer's own
model writer is not used in its place, because it leaves out the block's
derates and the outputs' minimum delays, which left its models of release
1.0.1 up to 76.4 ps optimistic in the harness (record Integration views of
the top, section Timing model written by OpenSTA). The harness's hold figures
are negative because its registers are clocked
at the pin, with no chip tree. The check fails on any other row beyond
5 ps, or on a listed row beyond its bound or on the model's optimistic
side.

Known limits
------------

The top's release run in ``make signoff SIGNOFF_RELEASE=1`` at ``ed6431b``
gave SIGNOFF PASS with 30 checks passed, and each revision's with 31. The
pending list is empty. These are known limits of the figures, or of the
design:

- DRC was judged on 272 of the top's 1,360 windows of 10 um, as the
  command draws them; the other windows were not checked by it. The
  partitions' vias onto their SRAMs' M4 supply pins are two single-cut
  vias a crossing with 24 nm pads, legal without the SRAM's pin (record
  Top DRC markers and LVS short).
- The top's IR analysis loads each partition's whole current at one node
  in its middle, so the top's drop figure follows that lumping.
- Hold repair adds 3,391 buffers after the clock tree, and 614 more in
  the ECO stage (layout S2), because the input
  budgets' 0 ps minimum meets registers clocked after the mean.
- Bank 2's mean register stands 28.8 ps before the top's at the slow
  corner, within 1.2 ps of the clock skew check's allowance of 30 ps.
- The timing model is 7.1 ps pessimistic in hold at the quad inputs and
  5.9 ps in setup at the AHB-Lite outputs at the slow corner against the
  netlist (section Hand-off views), and leaves out the paths listed there.
- The abstract was checked for pin access in R0 only and carries no
  antenna figures on its pins.
- A bank's fills and writebacks of one plane take turns, so miss
  throughput is low, and the codec's depth and stencil tile-state lines
  share cache lines and evict each other.
