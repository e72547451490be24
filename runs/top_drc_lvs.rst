Top DRC markers and LVS short
=============================

The top's second whole sign-off run failed drc on four M4 rules and lvs on
one short. Both came from the GDS merge, which drew the partitions' M4 via
pads into the top's supply via stacks. The router drew none of the faulty
metal.

Report lines
------------

Run 2 of the top (the deck on 270 of the die's 1,350 windows):

.. code-block:: text

   rule/M4.AUX.3  11679 of 'M4 may not bend' at (303.88, 152.23) in zsc_top, ...
   rule/M4.S.1    12066 of 'Min. vertical spacing between M4 : 24nm' at (303.94, 152.87) in zsc_top, ...
   rule/M4.S.2    18 of 'Min. horizontal spacing between M4 : 40nm' at (287.99, 137.93) in zsc_top, ...
   rule/M4.W.3    18748 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (304.00, 154.98) in zsc_top, ...
   shorts         1 shorts: VDD to VSS to _00005_ to _00013_ (the database has no metal on M4 at 649.732 154.140 um)

Diagnosis
---------

The routed DEF has no wrong-way M4. All 78,988 M4 segments of the signal
nets run east to west, and all 8,314 M4 patches are 24 nm high. The markers
stand on the top's supply via stacks from M2 to M5 instead, under the pairs
of M5 straps (x 303.88 and 304.072 um near the first markers). Their 96 nm
edges and their corners belong to M4 pads 120 nm wide and 96 nm high,
where the database has a pad of 104 x 24 nm.

The supply grid of each level names its vias by layers, cut rows and
columns and cut pitch, so the top's stacks and the partitions' drops from
M5 use vias of the same name with different M4 pads:

.. list-table::
   :header-rows: 1

   * - Via
     - Level
     - M4 pad (nm)
     - Placed on
   * - ``VIA45_1_2_58_58``
     - top
     - 104 x 24
     - 23,777 stacks from the M2 rails to the M5 straps
   * - ``VIA45_1_2_58_58``
     - bank, codec
     - 120 x 96
     - the SRAMs' M4 supply pins (1,650 in a bank, 2,228 in the codec)

The merge reads the top's DEF and then each partition's GDS into one
layout, and it adds the shapes of a cell whose name is already there to
that cell. The merged ``VIA_VIA45_1_2_58_58`` therefore held the top's pad
and both partitions' pads, and every stack of the top got the larger pad,
which reaches the M4 tracks above and below its own. Where a router wire
ran on such a track, the pad bent it (M4.AUX.3) or stood too close to it
(M4.S.1, M4.S.2), and on its free sides the 96 nm edges broke M4.W.3. A pad
that touches a wire joins the wire's net to its supply, so the traced GDS
held one net of VDD, VSS and signal nets. The point that lvs names lies in
the pad of the stack at (649.732, 154.170 um). The router's own check
passes, since it reads the database. Routing layers, adjustments, pin
layers, blockages and rows play no part.

Fix
---

The top's GDS takes in copies of the partitions' GDS whose via cells carry
the partition's name (``zsc_bank_VIA_VIA45_1_2_58_58``), so a partition's
via and a via of the top never share a cell. The copies are written before
the merge by ``flow/scripts/partition_gds.py`` and named in the top's
configuration. The fix depends on no coordinate or via name of this
outline, and the partitions' own GDS are unchanged. The script fails on a
GDS without via cells.

Runs
----

The first pair of runs streamed the GDS of the unchanged database with the
copies. The second pair rebuilt the top from its netlist with the fix at
four threads. Its DEF is byte for byte the committed one (slow setup
-1.4 ps, hold +32.2 ps slow and +12.7 ps fast, no router violation), so the
two GDS differ only in the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Judged drc markers
     - Stock markers
     - lvs shorts
     - lvs opens
   * - run 2 (whole run)
     - 42,511: M4.AUX.3 11,679, M4.S.1 12,066, M4.S.2 18, M4.W.3 18,748
     - 129,475
     - 1
     - 0 of 39,899 nets
   * - drc-1, lvs-1 (GDS only)
     - 1,291: M4.W.3 1,290, V6.S.1-2-3 1
     - 102,975
     - 0
     - 0 of 39,805 nets
   * - drc-2, lvs-2 (rebuilt top)
     - 1,291: M4.W.3 1,290, V6.S.1-2-3 1
     - 102,975
     - 0
     - 0 of 39,805 nets

lvs-1 and lvs-2 pass every item but one, which asks for the pending row of
the top's lvs to be removed, since nothing fails under it. drc-1 and lvs-1
ran with the command's default number of cores, drc-2 and lvs-2 with four.

What is left
------------

M4.W.3 on the partitions' pads. All 1,290 markers of drc-1 lie on the
partitions' ``VIA45_1_2_58_58`` pads (1,106 of run 2's markers did too),
and every one of these pads lies exactly on an SRAM's M4 supply pin of the
same 96 nm height. The SRAM views have no layout, so in the GDS the pads
stand alone. A partition's own run takes its SRAMs as their LEF pins (its
report notes "black boxes with no layout, taken as their LEF pins") and
passes. The top's run notes no black box, since the SRAMs lie inside the
partitions, and counts the pads. This was left open as a limit of the
sign-off command until the fix of the last section: a partition grid whose
drops onto the SRAM pins have M4 pads 24 nm high, with both partitions
built and signed off again.

V6.S.1-2-3 at (155.25, 143.76 um). Two VIA67 cuts of net ``net8906`` stand
32 nm apart, where an M6 jog joins two neighbouring M7 tracks over bank 1.
The deck asks for 45 nm, and the technology LEF's V6 spacing table gives
the router no spacing between such cuts. A KLayout space check of V4, V5
and V6 at the deck's values over the whole GDS of the top found this pair
alone. The window that holds it was first drawn in drc-1, because the draw
favours windows with more wires and the GDS had changed. The cut was in run 2's layout as well. A
trial that gave the router a V6 spacing of 45 nm (a rule file read before
detailed routing, on the same global routes) made it see the pair, but it
still ended with this one violation after ten rounds, so a rule for the
router alone does not mend it. The trial was not kept.

The deck ran on 270 of the 1,350 windows in each run, so four fifths of
the die are unchecked by it. The fix has not yet been rebuilt at six
threads. The pending row of the top's lvs has to go, since nothing fails
under it, and the reason in the top's drc row no longer holds.

The markers on the SRAM pins: closed by the partitions' SRAM vias
------------------------------------------------------------------

Report lines of the top's whole run in ``make signoff`` at ``1739b10``
(layout S2, the deck on 272 of 1,360 windows):

.. code-block:: text

   rule/M4.S.2: 12 of 'Min. horizontal spacing between M4 : 40nm' at (632.34, 42.60) in zsc_top, ...
   rule/M4.W.3: 1683 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (326.37, 99.30) in zsc_top, ...

Diagnosis. The command draws a black box's LEF pins for the instances that
the judged DEF places. At the top these are the partitions, so the SRAMs
inside them get no pins, and the M4 pads of the partitions' vias onto the
SRAMs' supply pins stand alone. The grid generator made each of those vias
as wide as the M5 strap and as high as the pin: 96 nm, four times M4's
24 nm width, which the deck's M4.W.3 bars (only odd multiples are legal
M4 heights). Inside a partition's own run the pad merges with the drawn pin
and the pin's markers are the abstract's own, so the partitions passed.

Fix. ``flow/scripts/pdn_sram_vias.tcl`` runs after the partitions' grid
is generated. It replaces every grid via whose centre lies over an SRAM
and whose bottom layer is M4 by two single-cut ``VIA45`` at the same x,
one 12 nm above the pin's lower edge and one 12 nm below its upper edge.
Each M4 pad is then 24 nm high with its edges on M4's 24 nm grid, and the
two pads are 48 nm apart, so each is legal on its own; the cut count a
crossing stays two. The script stops on a via whose M4 shape is not 96 nm
high, on a pin edge off the grid, and when it finds no via to replace. The
bank replaced 1,925 vias by 3,850 cuts, the codec 2,244 by 4,488.

Runs on the new partitions (bank and codec at six threads, the top at
eight, at commit ``09f422c``):

.. list-table::
   :header-rows: 1

   * - Run
     - Markers in rules that the command judges
     - Markers in rules that stock blocks break (not judged)
   * - the flow's KLayout deck on a flat clip of the bank's GDS over one
       SRAM (1 to 17 um by 42 to 60 um), without the SRAM's pins, as the
       top sees it
     - none
     - 282 V4.M5.AUX.2 (a cut narrower than its M5 strap, as under every
       grid strap)
   * - the same on a clip of the codec's GDS over one SRAM (2 to 30 um by
       16 to 34 um)
     - none
     - 470 V4.M5.AUX.2
   * - ``signoff run signoff/zsc_top.toml --only drc,slack,electrical``
       on the top
     - none: drc PASS, 3 of 3 items; slack PASS (+23.3 ps setup, +9.7 ps
       hold) and electrical PASS
     - 108,467 in 16 rules

The deck ran on 272 of the die's 1,360 windows, as in every whole run.
The ``tool:`` rows of the top and both revisions were taken off the
pending list, and the project's stand-in check of markers on SRAM pins
(``make check-drc-sram-pins`` with its bad case) left ``make signoff``
with them.

In ``make signoff SIGNOFF_CORES=12 SIGNOFF_RELEASE=1`` from a clean
checkout of commit ``8becec0`` (partitions at six threads, as ``make``
lays them out), drc passed in the release runs of the top, ECO 1 and
ECO 2, and the bank's and codec's release runs passed every check, with
the same timing, power and IR figures as the whole runs at ``1739b10``.
The way out that the section above names as untried is this fix.
