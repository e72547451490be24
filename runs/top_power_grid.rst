Top power grid
==============

The top's second whole sign-off run read a static drop of 3.70% on VDD
and 3.56% on VSS, against the top's share of 1.5%. The grid was then
derived again (see Floorplan, section Power grid), and the top was laid out
again from its power-grid stage, each time with three threads. The
partitions, their views and their GDS did not change.

Report lines
------------

The ``ir`` check of the whole run::

   drop/VDD  fail  3.6953 % (at most 1.5), 25.9 mV at u_bank3 (682.348, 74.915)
   drop/VSS  fail  3.5593 % (at most 1.5), 24.9 mV at u_bank3 (682.156, 74.915)
   note: static, with ideal supplies: VDD over its 69 pin shapes on M7

Its power notes give each partition the power of its own run (bank
32.3 mW, codec 33.13 mW), and its analysis script sets that power on the
partition instance. The voltage file has one node for the whole of bank 3,
at its middle::

   u_bank3,VDD,M1,682.3480,74.9150,0.674133

The analysis gives an instance one node for each supply terminal and ties
it with a near-zero resistance to the middle of every pin shape of that
terminal. A bank's VDD terminal is 23 M5 straps of 0.12 um running its
full height, so its 46.1 mA enters the top's grid as 2.0 mA at the
midpoint of each strap (y = 74.9 um) and nowhere else. The current file
shows it for the strap at x = 682.348 um::

   M5,682.3480,67.7240,M5,682.3480,74.9150,7.521e-04
   M5,682.3480,74.9150,M5,682.3480,78.5240,1.258e-03
   M5,682.3480,78.5240,M6,682.3480,78.5240,1.085e-03
   M5,682.3480,67.7240,M6,682.3480,67.7240,6.488e-04

Seven eighths of the strap's current came down the two M6 straps of its
net next to the midpoint, 10.8 um apart, and ran 3.6 um and 7.2 um along
the partition's M5 at 3.86 ohm a micron.

Diagnosis
---------

Two causes were open: the load on one node, and the sparse M6 straps. Trial
analyses settled it. Each regenerated the grid on the routed top's DEF in a
scratch session and ran the router's power-grid analysis with the cell
powers of the whole run, in two ways. The first loaded each partition as
sign-off does. The second placed each partition's current where its own
sign-off run draws it from its M5 straps (the currents of the M4 to M5
vias in its ``ir`` report, 1,041 points in a bank), with the partition's
pins taken as plain metal. The first way reproduced the whole run's
3.70%. The trial session's script is not kept in the project.

.. list-table::
   :header-rows: 1

   * - Trial
     - M6 over the partitions (um)
     - M7 (um)
     - M5 to M6 vias
     - VDD, spread load
     - VDD, sign-off's load
   * - A1
     - 0.288 / 10.8
     - 0.544 / 10.8
     - one bar
     - 2.76%
     - 3.70%
   * - A2
     - 0.288 / 5.4
     - 0.544 / 10.8
     - one bar
     - 1.72%
     -
   * - A3
     - 0.288 / 5.4
     - 0.544 / 10.8
     - two bars
     - 1.61%
     -
   * - A4
     - 0.544 / 5.4
     - 0.544 / 10.8
     - two bars
     - 1.58%
     - 1.75%
   * - A5
     - 0.544 / 5.4
     - 0.544 / 5.4
     - two bars
     - 1.49%
     -
   * - A6
     - 0.160 / 2.7
     - 0.544 / 10.8
     - two bars
     - 1.19%
     - 1.79%
   * - A7
     - 0.288 / 2.7
     - 0.544 / 10.8
     - two bars
     - 0.78%
     - 1.39%
   * - A8
     - 0.288 / 2.7, over the partitions only
     - 0.544 / 10.8
     - two bars
     - 0.73%
     - 1.38%
   * - A9
     - 0.288 / 2.7, over the partitions only
     - 0.544 / 5.4
     - two bars
     - 0.60%
     - 1.09%

With the load spread as the partitions draw it, the old grid still
dropped 2.76%, worst at the codec (481.3, 71.0 um), where the codec's run
puts an SRAM's current on two of its M5 straps over 5.4 um. Within 34 um
of the partitions' north edge it dropped at most 0.97%. So the sparse M6 was a
real cause, and the single node added about one point on top. In both ways
the M5 run from the nearest M6 strap to the load set the drop, and the M6
pitch over the partitions moved it most. Trials A1 to A7 set one M6 pitch
over the whole die. A8 and A9 kept 10.8 um over the strips and channels
and put the dense straps in a grid of their own over each partition.

First fix
---------

Run D1 took the grid of A9 (M6 at 2.7 um over each whole partition, M7 at
5.4 um). Its ``signoff run --only ir`` (run ir-2) passed::

   drop/VDD  pass  1.0906 % (at most 1.5), 7.63 mV at u_bank3 (682.348, 74.915)
   drop/VSS  pass  0.90286 % (at most 1.5), 6.32 mV at u_bank3 (682.156, 74.915)

The buses paid for it. Global routing overflowed on 182 gcell edges against
48 for the old grid at the same thread count (run O1), almost all on M4
and M2 in the north strip, and sign-off setup went from -19.1 to -22.5 ps.
Three slew misses appeared (399.5 ps at ``load_slew16735/A`` in the strip
over bank 2), where O1 had none. The M6 wires over the partitions, which
in O1 lay within 32 um of their north edge, fell from 97,500 um to 70,800
um, and the strip took the rest.

Runs with other placement seeds (the global placer's random seed) and
with one change at a time separated the two parts of the grid and the
noise of placement. All were routed with no router violation but O1's
single one.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Seed
     - Overflow (gcell edges)
     - Setup WNS / TNS, the flow's extraction (ps)
   * - O1, O2, O3
     - old: M6 10.8, M7 10.8
     - 1, 2, 3
     - 48, 112, 5
     - -4.9 / -18.0, -7.0 / -52.2, -5.0 / -35.5
   * - D1, D2, D3
     - M6 2.7 over the partitions, M7 5.4
     - 1, 2, 3
     - 182, 216, 203
     - -11.4 / -27.6, -63.3 / -107.9, -59.5 / -102.6
   * - E1
     - M6 2.7 over the partitions, M7 10.8
     - 1
     - 138
     - -56.1 / -160.3
   * - E2
     - old, but M7 5.4
     - 1
     - 197
     - -49.6 / -115.7
   * - E3
     - as D1, but M6 10.8 in the partitions' northern 30 um
     - 1
     - 175
     - -13.9 / -40.6
   * - F1, F2, F3
     - final grid, below
     - 1, 2, 3
     - 111, 108, 91
     - -1.1 / -1.1, +0.3 / 0.0, -23.3 / -23.3

Both the dense M6 over the buses' band and the denser M7 cost the strip
its tracks.

Fix
---

The final grid leaves the north strip and the partitions' northern 32 um
as they were (M6 and M7 at 10.8 um) and makes M6 dense only below that
band, where no bus runs: 0.288 um straps at 1.8 um, in a grid around each
partition, joined to its M5 pins by two bar cuts a crossing (the default
array, which the earlier cut pitch of 0.34 um had cut down to one) and to
M7 by six cuts. Trials with sign-off's load chose the pitch, each at three
offsets of the straps against the partitions' midpoints:

.. list-table::
   :header-rows: 1

   * - Dense M6 below the band
     - VDD, sign-off's load, at offsets 0.5 / 1.25 / 2.0 um
   * - 0.288 / 1.8
     - 0.92% / 1.15% / 0.92%
   * - 0.544 / 2.16
     - 1.00% / 0.83% / 1.10%
   * - 0.544 / 2.7
     - 1.04% / 1.26% / 1.12%

Run F1 built the top with it, and ``signoff run --only
ir,slack,electrical,grid,routing`` measured it as run f1-1::

   drop/VDD       pass  1.137 % (at most 1.5), 7.96 mV at u_bank3 (682.348, 74.915)
   drop/VSS       pass  1.0356 % (at most 1.5), 7.25 mV at u_bank3 (682.156, 74.915)
   setup/func/SS  fail  -0.010987 ns (at least 0), u_crossbar.xq_depth[407]$_DFF_P_/QN
                        to u_bank3/xq_depth[23]; 5 of 14827 endpoints miss, by 0.02928 ns in all
   slew/func/SS   fail  1 pins over; worst u_bank0/fill_data[12] 0.3167 ns (at most 0.3147)

The grid and routing checks pass, with no open, short or router violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run 2 (old grid, six threads)
     - O1 (old grid)
     - D1 (first fix)
     - F1 (final grid)
   * - Static drop VDD / VSS (estimate)
     - 3.70% / 3.56%
     - not run
     - 1.09% / 0.90%
     - 1.14% / 1.04%
   * - Global routing overflow (gcell edges)
     - 110
     - 48
     - 182
     - 111
   * - Router violations
     - 0
     - 1
     - 0
     - 0
   * - Setup WNS / TNS, func, slow corner, sign-off
     - -25.2 / -272.7 ps (27 ends)
     - -19.1 / -242.0 ps (31 ends)
     - -22.5 / -223.5 ps (34 ends)
     - -11.0 / -29.3 ps (5 ends)
   * - Hold WNS, func, fast corner, sign-off
     - +12.4 ps
     - +10.9 ps
     - +12.3 ps
     - +12.1 ps
   * - Slew misses, sign-off
     - 4 (328.3 ps)
     - none
     - 3 (399.5 ps)
     - 1 (316.7 ps against 314.7)
   * - Cells
     - 40,728
     - 40,639
     - 40,650
     - 40,631

The row of the pending list for the top's ``ir`` check was removed; the
rows for setup and slew stay, with the figures of the whole run. The
drop figures rest on the SRAMs' views, which give a bank's four SRAMs
19.3 mW against the specification's estimate of 8 mW, and are estimates.

Failed or unchecked
-------------------

The first measurement of D1 (run ir-1) read 0.45% because the working copy
held no report of the partitions' own runs, and the command then counted
each partition at 0 W with no note. It was discarded, and ir-2 read the
partitions' reports of their last whole runs.

The spread load could not be taken for F1: the banks' own ``ir`` reports
that gave it were replaced by a new run of the bank on another outline
before F1 was drawn. F1 was judged with sign-off's load and by the spread
trials above, whose worst point lies in the dense part of F1.

DRC and LVS were not run on either new grid. Its M5 to M6 arrays are of
the kind that the core grid already used, and its M6 to M7 arrays keep the
cut pitch that the cut spacing rule above M6 needs, but only the deck shows
whether they pass. In both new grids the M7 straps in the channels
west of bank 1 and of bank 2 (x 130.5 and 492.4 um) end at 154.3 um, 22 um
short of the die's north edge, which the grid check accepts and no report
explains. No whole sign-off run has been made on this layout, and
all runs here used three threads where the project pins six.
