ECO 1: release term
===================

ECO 1 makes the scoreboard release a waiting quad when its depth tile is
present and its stencil tile is present or its stencil is disabled. The RTL
change is ``eco/eco1/release_term.patch``. The revision was built by
``make eco1`` on the base top's routed database of run C11 (record Top
closure runs) and judged by the sign-off command with
``signoff/zsc_top_eco1.toml``.

Patch
-----

The base netlist has no net of its own for the release term: synthesis
merged each entry's ``depth present and stencil present and not linked``
into the gates of the release choice (for example an OR4 of the inverted
flags). Copying the fan-in cones of the changed registers would have
brought in every gate behind the term, 438 gates of the new netlist, since
each of them computes something new. The patch engine
(``flow/eco/netlist_patch.py``) simulates the routed netlist and the
netlist of the patched RTL, finds the gates whose function the new netlist
no longer has, and changes one input at each of them, proving every point
equal with an SMT solver before the patch is accepted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - register inputs that differ before the patch
     - 90 (``live_q``, ``linked_q``, ``link_q``, ``successor_q``,
       ``release_valid_q``, ``release_entry_q`` of the scoreboard)
   * - new gates (``scripts/eco_patch_size.tcl``, which counts new
       cells of the patch, registers included)
     - 31, under 150
   * - moved gate inputs
     - 30
   * - removed cells
     - 0
   * - points proved equal after the patch
     - 9,609 of 9,609

Layout
------

``flow/eco/eco.tcl`` places each new cell on fill, so no other cell moves,
at the median of the pins it connects, its loads weighing as much as all
its inputs (record ECO 2, which needed that rule): 12 of the 31 in the
scoreboard's room, the rest beside the scoreboard entries that the base
placement put near banks 0, 2 and 3. No repeater was needed on the 92
connections of the new cells. Detailed routing took seconds.

The first layout of this revision placed each new cell at the mean of its
pins; the figures in the first table below are from it. The layout step
then changed for ECO 2, and ECO 1 was laid out again with it; its whole
run is on the second layout, with the same gates, connections and
repeaters, a few of the new cells on other fill.

Sign-off
--------

The revision's release run in ``make signoff SIGNOFF_RELEASE=1`` from a
clean checkout of commit ``8becec0``, on layout S2 of the base with the
partitions' new SRAM vias (record Top DRC markers and LVS short), is given
in ``runs/signoff/zsc_top_eco1.txt``: SIGNOFF PASS with 31 checks passed,
drc, mutants, gatesim, lvs and record among them; setup +23.7 ps, hold
+10.4 ps, 31 cells added and 0 moved. The whole run at ``1739b10`` before
it, on the same layout of the top, gave SIGNOFF OPEN with 29 checks passed
and drc open on the base's tool row (the M4 pads at the partitions' SRAM
pins), with the same setup, hold and cell figures. The whole run at
commit ``ce71087`` on run C11's base gave that verdict too (setup +27.8 ps, hold +6.3 ps); it replaces the
earlier whole run that judged a stale GDS.

The first run on the revision, before any whole run::

    signoff run signoff/zsc_top_eco1.toml -j 4 --only lock,design,bench,coverage,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,goals,levels,power,ir --out build/signoff/eco1.part

All 26 checks of the run pass (SIGNOFF PARTIAL: mutants, gatesim, drc and
lvs were not run, for lack of time on the machine while the base top's
whole run was in drc).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (top run C11)
     - ECO 1
   * - setup, slow corner
     - +27.8 ps
     - +27.8 ps
   * - hold, fast corner
     - +6.3 ps
     - +6.3 ps
   * - cells_added / cells_moved / cells_removed
     - 
     - 31 / 0 / 0
   * - nets_rerouted
     - 
     - 92
   * - cells added or moved (goal, at most 200)
     - 
     - 31
   * - static IR drop (estimate)
     - 
     - 1.02%

Ports, pins, pin order, outline and the clock tree are unchanged (frozen
check), and the partitions are the base top's views. The equivalence check
proves the final netlist equal to the ECO 1 netlist, and the rtl check
equal to the patched RTL, both with ``scan_en`` at 0. The ``wait_queue``
run with the bench patch ``eco/eco1/wait_queue_bench.patch`` fails on the
base RTL, as it must (``make eco-bench-cases``: a stencil-disabled quad is
still outstanding 2,000 cycles after its stencil reads were held), and
passes on ECO 1.

Not run: the mutants, gate-level, drc and lvs checks, and a whole run of
the revision.
