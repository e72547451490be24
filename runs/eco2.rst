ECO 2: eviction flags in EVENT
==============================

ECO 2 adds one sticky flag a bank in ``EVENT`` bits 7:4, set when the
scoreboard refuses an eviction because the other plane has updates in
flight, cleared by a write of 1 to its bit and by ``rst_n``, unchanged by a
write of 0. The flags (``u_scoreboard.evict_wait_q``) sit in the
scoreboard, which sees the evict messages; the register file reads them
into ``EVENT`` and sends them its clearing write. The RTL change is
``eco/eco2/event_flags.patch`` on the ECO 1 RTL, and the bench change
``eco/eco2/event_flags_bench.patch``. ``make eco2`` builds the revision on
the ECO 1 revision's routed database, and ``signoff/zsc_top_eco2.toml``
judges it.

Patch
-----

``flow/eco/netlist_patch.py`` simulates the ECO 1 netlist and the netlist
of the patched RTL, finds the gates whose function the new netlist no
longer has, and proves every point equal with an SMT solver, taking each
counterexample as a new pattern (five attempts, two rounds of repair in
the last). Figures from ``build/eco2/pnr/results/patch_report.txt`` and
``scripts/eco_patch_size.tcl``, which counts the patch's new cells,
registers included:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - register inputs that differ before the patch
     - 8 (``u_regfile.rdata_q[7:4]``, the four new flags)
   * - new cells of the patch
     - 34 gates and 4 registers, 38 in all, under 150
   * - moved gate inputs
     - 8
   * - removed cells
     - 17 (the old read multiplexer of bits 7:4 and two of its buffers)
   * - points proved equal after the patch
     - 9,613 of 9,613

Layout
------

``flow/eco/eco.tcl`` places each new cell on fill, so that no existing cell
moves, at the median of the pins it connects, its loads weighing as much
as all its inputs; the flags stay in the scoreboard's room. The flags take
the clock leaf ``clknet_leaf_52_clk`` and the ``scan_en`` branch of the
nearest ``clk`` register, ``u_reg_bridge.ack_q``, and follow it in the
top's ``clk`` chain, which grows from 5,900 to 5,904 flops; no clock buffer
is added. Long connections get ``BUFx6f`` repeaters: one beside each flag
and each new gate with two or more far loads, chains at most 100 um apart
(70 um behind a new gate), and one next to an existing driver where its
parent slack is under 80 ps and the new load more than 30 um away, or the
new wire is longer than 50 um.

A last round then sets each new cell on a path that misses setup to the
SLVT flavour of its master, which has the same footprint and pins, so no
cell moves and no wire changes (setup repair restricted to the new cells).

Seven layouts of the revision on the base top of run C11 were judged, each
change put in because of what the row before it showed. Figures are the
flow's own timing on its extraction of the routed revision at the slow
corner, read by a script that reports the paths into ``u_regfile.rdata_q``
and the slew limit, except where a sign-off run is named.

.. list-table::
   :header-rows: 1

   * - Layout
     - Repeaters (cells added)
     - Worst setup into the register read (ps)
     - Slew over 320 ps
   * - 1: each new cell at the mean of its pins, every existing driver
       more than 20 um from its new load isolated
     - 184 (222, over 200)
     - -423.9, flag 2 to ``rdata_q[6]``: the path crosses the register
       file three times, since the last new gate stood 160 um east of the
       rest, drawn by one input 400 um away (an earlier sign-off ``--only``
       run on this layout: -391.7)
     - 9 pins, up to 468.6 ps, at a flag's SDFHx1 driving four wires
   * - 2: the median of the pins; a repeater beside each new cell with
       far loads; existing drivers isolated only under 80 ps of slack
     - 88 (126)
     - flags' read +82.4
     - 20 pins, up to 1,090 ps: small base gates and partition pins
       driving up to 86 um of new wire before a chain's first repeater
   * - 3: every connection longer than 50 um starts with a repeater next
       to its driver
     - 126 (164)
     - sign-off ``--only frozen,goals,slack,electrical,routing,equiv``:
       -248.4 (func), from ``u_reg_bridge.state_q[1]`` through the address
       decode to ``rdata_q[6]``; a gate whose inputs came half from the
       register file's east end stood there, 170 um from its tree;
       shift -160.5
     - none (electrical, routing, frozen and equiv passed)
   * - 4: a cell's loads weigh as much as all its inputs
     - 134 (172)
     - -99.7, ``state_q[1]`` to ``rdata_q[4]``; ``rdata_q[17]``, a base
       path, -6.5
     - 1 pin, 324.9 ps, ``rebuffer14812/A`` (a base buffer)
   * - 5: new gates at the x2 drive of their function
     - 136
     - -114.2: the x2 gates load the decode more than they gain; taken
       back
     - not read
   * - 6: no isolating repeater within 30 um of a critical driver
     - 136 (174)
     - -98.2 (``rdata_q[4]``), -6.3 (``rdata_q[17]``); whole sign-off run
       of the revision: -80.6 at ``rdata_q[4]``, the one failing endpoint
     - none
   * - 7 (final): layout 6, then the new cells on failing paths set to
       SLVT
     - 136 (174)
     - one round set 7 cells to SLVT (the ``AND2``, ``OA332`` and
       ``NAND2`` of the path and four of its repeaters); the path into
       ``rdata_q[4]`` then passes and the worst is ``rdata_q[17]``, a base
       path, at -6.4; sign-off ``--only frozen,goals,slack,electrical``:
       setup +12.7 ps, hold +6.3 ps, frozen and electrical pass
     - none

On the final layout the read of ``EVENT`` bit 4 from the address decode
(``u_reg_bridge.state_q[1]``, through ``_35329_``, an ``INVx1`` at (99,
152 um)) runs through a repeater, the new ``NAND2`` of the ``EVENT``
address, a repeater beside it that drives its four loads, two repeaters
and the new ``OA332`` and ``AND2`` into the base's remaining multiplexer of
bit 4 at about (269, 155 um): about 170 um of the register file, with
about 300 ps in the new cells against about 200 ps that the removed ones
took. The layout step places cells by their pins, not by their paths'
slack; layout 7 adds the timing repair restricted to the new cells that
this miss needed, as a Vt swap that leaves every cell and wire where it
is.

Until layout 7 the step timed the routed revision on the extraction as
it was loaded, without reading its SPEF back for each corner: ECO 1 read +83 ps of setup slack
there and +17 ps once the extraction's SPEF was read back for both
corners, ECO 2 -98 ps. The step now reads the SPEF back before it judges
the new cells. The parent's slack that decides which existing drivers get
an isolating repeater is still read from the extraction alone, at the start
of the step; its threshold of 80 ps was set on those figures, and reading
it for both corners would change which drivers are isolated. That is left
as it is, and listed here.

Sign-off
--------

The revision's release run in ``make signoff SIGNOFF_RELEASE=1`` from a
clean checkout of commit ``8becec0``, on ECO 1 laid out on layout S2 of the
base with the partitions' new SRAM vias (record Top DRC markers and LVS
short), is given in ``runs/signoff/zsc_top_eco2.txt``: SIGNOFF PASS with
31 checks passed, drc and record among them; setup +24.6 ps, hold
+10.5 ps, 173 cells added and 0 moved (38 of the patch and 135 repeaters;
7 new cells set to SLVT). The whole run at ``1739b10`` before it, on the
same layouts, gave SIGNOFF OPEN with 29 checks passed and drc open on the
base's tool row (the M4 pads at the partitions' SRAM pins), with the same
setup, hold and cell figures. The run before that, at commit ``ce71087``
on run C11's base, gave the same verdict with setup +12.7 ps and 174 cells
added.
