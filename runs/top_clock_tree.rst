Top clock tree runs
===================

The top's clock tree was rebuilt from the placed layout of the frozen
outline (placement unchanged), with the partitions' views and GDS of their
routed layouts. Run K0 is the tool's tree of run C6 of the record Top
closure runs, K1 the trunk described below. The trunk is not part of the
flow: it missed sign-off's setup check (see What failed and what is open),
and its scripts were not taken into the project.
K1 ran the tree step, global routing, detailed routing and the ECO
stage with four threads; K0's figures come from the layout's own
logs and databases of run C6 (six threads). Latencies are the midpoint of the early
and late arrival at a register's clock pin, rising edge, with the
constraints' 5% derates. Tree-step figures use placement parasitics,
routed figures the extracted wires.

What a better tree can gain
---------------------------

On a path from a top register to a bank register the bank's own tree sits
inside the check arc of its timing view (221 to 225 ps at the slow corner
for the slews seen here, 252 ps in the codec), so it is never shared and
never derated on the capture side. With the top's registers balanced to the
bank's registers, the setup pessimism of such a path is

    0.05 x 224 ps + 0.1 x (pin arrival - shared clock)

so 11 ps of it stays whatever the tree, and the rest is 10% of the top's own
way from the split to the bank's pin. The hub lies 90 um west of the clk pin
and banks 2 and 3 and the codec east of it, so their paths cannot share
more than the root buffer. In K0 the path from the hub to bank 3 shares
48 ps and reaches the pin at 252 ps (31 ps of pessimism), and the fill bus
shares 92 ps with bank 0 (27 ps, 13.1 ps of common-path credit).

The credit is 10% of the shared clock. Between the hub or the fill bus and
any partition a tree can share little more than its root stage, about 50
to 95 ps, worth 5 to 10 ps, against 4.8 ps (bank 3) and 13.1 ps (bank 0)
in K0. What a better tree can gain lies in the unshared way to the pin
instead. The far banks' pins stand about 330 um from the root. A repeated
trunk of minimum-width M6 takes about 74 ps for each 130 um in the
estimates of the tree step, so it reaches them at about 250 ps, no earlier
than K0: the top's latency cannot fall below the pins' arrival plus 224
ps, and K0 is at that floor. At 0.16 um, the next width that M6 and M7
allow, a scratch route of three of K0's trunk nets extracted to 0.37 of
their resistance and 1.65 times their capacitance, with no router
violation. With it the far pins can be reached at about 220 ps and the
top's registers at about 435 ps, which takes the unshared way from about
200 to 175 ps and the latency by about 27 ps: about 4 ps of setup on the
paths to the far banks, and about 15% less spread on input hold.

Input hold is not a matter of skew. The reference pin that the port budgets
follow and the quad input registers are clocked at the same time in K0
(slow 426.8 to 499.1 ps, early to late, fast 239.3 to 280.1 ps), but an
input delay counted from a reference pin earns no clock reconvergence
credit, so the whole 5% spread of the latency on both sides counts (72 ps
slow, 41 ps fast). Against a 23 ps input path at the slow corner, 10.9 ps
of hold time and 8 ps of uncertainty this leaves -68 ps before repair. The
miss shrinks with the latency, about 15% of it, and holding the port
registers at the mean arrival cannot remove it.

The trunk (K1)
--------------

A root buffer (BUFx24) stands under the clk pin, 10 um above the
partitions. Two nets leave it: the partitions' trunk, with one BUFx12f
right above each partition's clock pin, and a register root, which feeds
nine register taps. The registers are grouped by the stretch of the die
they stand in (west block, the strip over each partition, the gaps between
partitions); the tree builder grows a tree below each tap (3,272 hub
registers in two levels below their tap). Taps 200 um or more from the root
hang on a repeater every 200 um. The trunk's nets, and every clock net that
reaches no register, run on M6 and M7 at 0.16 um with 0.072 um spacing. The
estimates do not see the width, so the tree step prices M6 and M7 at it,
which in that step touches only those nets.

After the tree, a balance step puts BUFx4f delay cells in front of the
register taps until each group's mean is within 12 ps of the latest, then
in front of the register root until the registers reach the latest
partition pin plus its view's tree delay, then in front of each
partition's buffer until its registers meet the top's. It put 22 cells at
the taps, one at the register root and 8 at the partitions (0 to 3 each).

.. list-table::
   :header-rows: 1

   * - Figure
     - K0
     - K1
   * - top registers, tree step, slow (ps)
     - 461.2 to 473.2, mean 463.4
     - 420.5 to 451.2, mean 436.8
   * - top registers, tree step, fast (ps)
     - 255.4 to 271.9, mean 259.8
     - 218.3 to 251.1, mean 232.6
   * - partition pins, tree step, slow: bank 0, bank 1, codec, bank 2, bank 3 (ps)
     - 253.8, 251.1, 213.4, 246.2, 251.8
     - 218.7, 222.1, 188.2, 223.7, 220.8
   * - partition pins, tree step, fast (ps)
     - 151.4, 148.4, 128.7, 141.8, 150.1
     - 122.3, 119.4, 97.6, 120.8, 124.0
   * - buffers from the pin to a top register
     - 10 to 12
     - 6 to 11
   * - skew among top registers, tree step, slow / fast (ps)
     - 12.0 / 16.5
     - 30.7 / 32.8
   * - top registers, routed, slow / fast (ps)
     - 448.5 to 493.8 / 253.7 to 279.9
     - 412.5 to 455.1 / 214.8 to 263.3
   * - partition pins, routed, slow (ps)
     - 253.7, 251.5, 221.0, 244.6, 247.2
     - 250.9, 248.9, 180.7, 216.5, 220.0
   * - tree step before repair: setup WNS / TNS, hold WNS / TNS (ps)
     - -43.2 / -415, -68.1 / -49,855
     - -49.8 / -152, -58.5 / -36,795
   * - hold ends before repair at the tree step
     - 1,548
     - 1,345
   * - tree step after repair: setup / hold WNS (ps)
     - +1.9 / +10.0
     - +7.6 / +10.1
   * - hold buffers at the tree step / in the ECO stage
     - 2,493 / 1,595
     - 2,387 / 1,615
   * - setup buffers in the ECO stage's last round
     - 4,854
     - 2,577
   * - global route overflow (tracks / edges)
     - 179 / 173
     - 142 / 136
   * - routed before the ECO stage: setup / hold WNS (ps)
     - -151.0 / -2.5
     - -100.5 / -13.1
   * - routed: slow setup, slow hold, fast setup, fast hold WNS (ps)
     - -5.2, +26.6, +236.1, +7.9
     - +22.9, +25.3, +257.1, +9.5
   * - common-path credit on the worst routed setup path (ps)
     - 13.1 (fill bus to bank 0, -5.2 ps)
     - 9.5 (bank 0 result to the return path, +22.9 ps)
   * - cells / router violations
     - 46,536 / 0
     - 44,335 / 0
   * - sign-off, slack only: setup SS / hold FF WNS (ps)
     - not run here
     - -34.2 / -2.8

The worst setup path at the tree step is a quad input in both runs (no
credit, as above); the worst path between registers there had 13.0 ps of
credit in K0 (+5.9 ps) and 44.5 ps in K1 (+29.2 ps), since the top's
registers now share the register root and its delay. From the tree step::

    [INFO FLW-0978] u_bank3/clk: pin at 207.8 ps, own tree 223.8 ps
    [INFO FLW-0979] register root: 1 delay cells, registers at 431.0 ps, partitions want 431.6
    [INFO RSZ-0032] Inserted 2387 hold buffers.

What failed and what is open
----------------------------

The first builds of the trunk script were tried in scratch sessions from
the placed database before K1. Buffers that ``insert_buffer`` adds carry
signal nets, which the estimates priced at the signal wire's 22 ohm a
micron until they were marked as clock nets. Without a list of nets the
tree builder grows a tree below every trunk buffer and the latency rose to
525 ps. A chain of minimum-width repeaters every 130 um gave the far pins
at 330 ps, which is why the trunk is wide.

Routed, banks 0 and 1 come 27 to 32 ps later than the tree step priced
them (the global route gave the root net's west branch 108 um of M4 in
the strip over the hub, outside the trunk's layers), so their registers
run about 42 ps after the top's, where banks 2 and 3 are within 11 ps. The
top registers' spread after routing is 42.6 ps slow and 48.5 ps fast; each
is within 28 ps of the mean, inside the 50 ps that sign-off allows a port
register, but the spread is above the tree's 30 ps aim; the balance step works at the
slow corner only, and the west block's wire-heavy branch is 18 ps late at
the fast one. Input hold still needs delay chains (2,387 buffers), as the
bound above foretells. The global-route estimates price the trunk at the
minimum width, so the global-route timing of K1 reads the partitions'
clocks late (worst setup -346.5 ps there against -313.1 ps in K0) and is no
guide to it; the routed figures are.

A sign-off run of the slack checks alone on K1 fails setup at the slow
corner by 34.2 ps (16 of 14,827 endpoints, -292 ps in all), from bank 0's
``frq_tile[5]`` to the fill request arbiter, and hold at the fast corner
by 2.8 ps on ``scan_in[1]`` into bank 0. Its extraction reads the root
net's west branch at 166 ps where the ECO stage read about 101 ps, so bank
0's pin is clocked at 288 ps and the arbiter's registers at about 350 ps::

    0.1656    0.2245 ^ clock_root_west_115195/Y (BUFx24_ASAP7_75t_R)
    0.0010    0.2882 ^ u_bank0/clk (zsc_bank)

The ECO stage's own extraction had read +22.9 ps on the same layout, so
the wide trunk is priced quite differently by the two, and K1 does not
yet improve on the tool's tree at sign-off, on which the top of run C10
of the record Top closure runs reads +9.5 ps. Before the
trunk can replace the committed tree, its wide nets have to be held to
M6 and M7 by the router and the tree balanced on sign-off's extraction.

Not run on K1: the sign-off checks other than slack, a rerun at the
flow's six threads, flat timing across the levels and the scan shift
simulation.
