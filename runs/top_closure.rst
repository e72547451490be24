Top closure runs
================

Runs of the top on the frozen outline (791.64 x 160.65 um, partitions
126 um tall), from the netlist to the routed and repaired database, six
threads, each followed by the sign-off command's slack and electrical
checks where it decided something. Flow figures are the layout flow's own
(its extraction of the routed wires at the slow and fast corner);
sign-off figures come from ``signoff run signoff/zsc_top.toml --only
slack,electrical`` on the run's DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed setup (ps)
     - Hold buffers, tree / ECO stage
     - Global route overflow
     - Routed setup, flow (ps)
     - Sign-off setup / hold (ps)
     - Slew pins over
   * - C1
     - frozen outline, vias of 0 ohm in the flow's extraction replaced by
       the platform's figures
     - +53.5
     - 3,322 / not recorded
     - 145 tracks on 144 edges
     - +0.5
     - -14.3 / +12.7
     - 2 (326.0 ps)
   * - C2
     - ECO stage repairs with 25 ps of setup, 5% of slew and capacitance
       in hand, setup and hold in one run
     - +53.5
     - 3,322 / 1,765
     - 145 on 144
     - -5.5
     - not run
     - not run
   * - C3
     - setup, then hold in a run of its own
     - +53.5
     - 3,322 / 3
     - 145 on 144
     - -5.7
     - not run
     - not run
   * - C4
     - the ECO stage reads the dont-use list; repair may spend 20% of area
       on 1% of period
     - +40.2
     - 4,894 / 3,390
     - 140 on 139
     - -91.2
     - not run
     - not run
   * - C5
     - C4 without the area setting; the wire estimate from the routed layer
       mix
     - +28.3
     - 2,508 / 2,345
     - 45
     - -15.7
     - not run
     - not run
   * - C6
     - ECO hold margin 3 ps, three ECO rounds on the routed wires
     - +28.3
     - 2,508 / 1,594
     - 179
     - -5.2
     - +15.5 / +2.8
     - 14 (431.6 ps)
   * - C7
     - two ECO rounds
     - +28.3
     - 2,508 / 1,798
     - 97
     - +6.8
     - +6.2 / +7.3
     - 0
   * - C8
     - the partitions' GDS merged with their via cells renamed; the power
       grid's M6 straps at 2.7 um over each partition, M7 at 5.4 um
     - +28.3
     - 2,618 / 3,436
     - 232 on 216
     - -13.9
     - -8.3 / +4.0
     - 0
   * - C9
     - three ECO rounds and a last pass on slew and load limits
     - +28.3
     - 2,618 / 3,458
     - 232 on 216
     - -16.6
     - -13.6 / +4.0
     - 0
   * - C10
     - the last pass also sizes cells for setup, with the setup margin
     - +28.3
     - 2,618 / 3,458
     - 232 on 216
     - +21.3
     - +9.5 / +4.0
     - 0
   * - C11
     - the power grid's dense M6 straps (1.8 um) only below each
       partition's northern 32 um, M6 and M7 elsewhere at 10.8 um
     - +34.9
     - 2,824 / 1,633
     - 147 on 144
     - +17.2
     - +27.8 / +6.3
     - 0

Extraction against sign-off
---------------------------

The flow's extraction took every via as 0 ohm, because the platform's
technology LEF gives its cut layers no resistance, while sign-off's
extraction sets the platform's via figures (17.2 ohm a cut on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7). The ECO stage now sets them on the
cut layers before it extracts, and the database keeps them for the final
reports and the partitions' views.

``scripts/spef_correlation.tcl`` times the worst 100 setup endpoints of
the core clock in one timer, once on sign-off's parasitics and once on the
flow's, so that only the extraction differs. On C1, with the vias
counted on both sides, sign-off read the slack 4.7 ps worse on average,
2.8 ps at the median and 22.7 ps at the worst. The worst endpoints were
long wires driven by two-finger inverters at 20 to 30 fF, whose delay
follows the wire's capacitance, which sign-off extracts about 3% higher
(22.6 against 23.2 fF at one such stage). The ECO stage's setup margin
(25 ps) covers the worst of these, and its slew and capacitance margins
(5%) cover the 2% by which its slews read low (326 ps in sign-off against
the flow's 320 at the worst pin). Fast-corner hold agreed within a
picosecond (+12.7 ps both), so the ECO stage keeps 3 ps of hold in hand.
On C6, after the repairs, the same comparison read 0.8 ps on average and
5.3 ps at the worst.

Repairs of the ECO stage
------------------------

C2 repaired setup and hold in one run of the repair, which spent 1,765
hold buffers, most on scan inputs between neighbouring flops. Repaired in
two runs (C3), setup first and hold after it, hold needed 3. The stage
had read no dont-use list, and its repair used xp cells such as
``INVxp67`` on long wires (203 ps through one stage); it now reads the
flow's list.

C4 let the repair price area lower against period. Placement then took a
different form (+40.2 ps placed), the tree step added 4,894 hold buffers,
and the routed slack fell to -91.2 ps, so the setting was taken back.

Routed, the top's nets longer than 60 um ran 19% on M2, 24% on M4 and
36% on M6, about 22 ohm and 0.176 fF a micron, while the wire estimate of
every stage before routing had taken M6 and M7 alone (about 12 ohm). C5
estimates the wires from that mix: placement reads +28.3 ps instead of
+53.5, global routing overflows on 45 edges instead of 145, and the tree
step adds 2,508 hold buffers instead of 3,322. The ECO stage's first
repair still meets -129 ps on the routed wires, and after one round
-15.7 ps remained.

C6 repairs in rounds: each round extracts the wires as routed by the round
before, repairs and routes again. Three rounds went from -151 ps to
-27.5 and -6.8 ps on the flow's extraction, and sign-off read +15.5 ps of
setup and +2.8 ps of hold. The third round, chasing the last picoseconds
of the 25 ps margin, added 4,854 buffers, many of them ``INVx1`` pairs
whose wires broke the slew limit at 14 pins (431.6 ps at worst), so the
top keeps two rounds.

The partitions' GDS carried a via cell of the same name as one of the
top's, with a larger M4 pad, and the merge joined them (record Top DRC and
LVS). With that mended and the power grid made dense over the partitions
(record Top power grid), the grid took a quarter of M6 over the
partitions, global routing overflowed on 216 edges instead of 97, and the
ECO stage met -209 ps before its first round. Two rounds left -8.3 ps in
sign-off (C8), three -13.6 ps on a single path (C9), from the register
file's ``cfg_data_q[22]`` in the west block to bank 3's pin 700 um east,
whose last stage was a ``BUFx2`` that a round had inserted for wires not
yet routed (141.8 ps into 21 fF). C10 ends the stage with a pass that
repairs slew and load limits and then sizes cells alone for setup, with
the setup margin, on the wires as routed: three cells were sized up, and
sign-off read +9.5 ps of setup and +4.0 ps of hold, with no slew or
capacitance miss.

C11 takes the power grid that keeps M6 and M7 at 10.8 um in the north
strip and in each partition's northern 32 um, where the buses run, with
dense M6 straps only below (record Top power grid). Global routing
overflows on 144 edges instead of 216, the ECO stage meets -184 ps
instead of -209 ps before its first round and adds 1,633 hold buffers
instead of 3,458, and sign-off reads +27.8 ps of setup and +6.3 ps of hold. The
top's third whole sign-off run is on the layout of C10. Its fourth, on
C11, was cut off in drc by a stop of the machine, and ``make signoff`` from
a clean checkout of commit ``ea33823`` then rebuilt C11 from an empty build
folder with the same figures (flow +16.7 ps setup on its own extraction;
sign-off +27.8 ps setup, +6.3 ps hold). That whole run ended SIGNOFF OPEN:
28 checks passed, and drc stayed open on the markers at the partitions'
SRAM pins that the pending list holds as a fault of the command
(excerpt in ``runs/signoff/zsc_top.txt``).
