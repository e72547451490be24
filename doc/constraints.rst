Upington-ZSC timing constraints
===============================

Each level is constrained in two modes, ``func`` and ``shift``, by one SDC
file a mode in ``constraints/``: ``zsc_bank``, ``zsc_codec`` and ``zsc_top``,
each as ``.func.sdc`` and ``.shift.sdc``. Times are in picoseconds and
capacitances in femtofarads, the units of the ASAP7 libraries. Synthesis and
layout read the ``func`` file, and sign-off times both modes at the slow
and fast corners.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Uncertainty setup / hold
     - Levels
   * - ``clk``
     - 1000 ps
     - 10000 ps
     - 30 / 8 ps
     - all
   * - ``hclk``
     - 2000 ps
     - 10000 ps
     - 60 / 8 ps
     - top

In ``func`` the case analysis holds ``scan_en`` at 0, and in ``shift`` at
1. The two clocks are asynchronous in both modes. They are not put in
asynchronous clock groups, because a group would remove the bound on the
paths that cross. Every crossing has its own exception instead (section
Crossings and resets).

Boundary conditions
-------------------

Every input, clocks included, is driven by BUFx4_ASAP7_75t_R, and every
output drives 5 fF. The partitions take the same driver and load, since the
top places a buffer of that size next to each partition pin. Cells and nets
are derated by 5% early and late. The SRAMs have a single typical timing
view, so their cells are derated by 10%.

The top's views of the partitions are written from these files with the
``set_driving_cell`` line left out, because a view would otherwise count
the clock port's driver into every arc.

Port budgets at the top
-----------------------

Budgets count from the mean clock arrival at the registers
(``at_mean_arrival``), so the clock tree's insertion delay is not taken from
them. The ``func`` budgets are the specification's. Every ``-min`` delay is
0, so hold is checked as if the outside could change a signal right at the
clock edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - ``func`` input / output
     - ``shift`` input / output
   * - Quad pipes (``quad_*``)
     - ``clk``
     - 400 / 450 ps
     - 4000 / 4000 ps
   * - Results (``result_*``)
     - ``clk``
     - \- / 450 ps
     - \- / 4000 ps
   * - L2 link (``l2_*``)
     - ``clk``
     - 500 / 500 ps
     - 4000 / 4000 ps
   * - AHB-Lite (``ahb_*``)
     - ``hclk``
     - 900 / 900 ps
     - 4000 / 4000 ps
   * - Scan, chains 0 to 10, and ``scan_en``
     - ``clk``
     - 500 / 500 ps
     - 4000 / 4000 ps
   * - Scan, chain 11
     - ``hclk``
     - 500 / 500 ps
     - 4000 / 4000 ps

No scan budget is locked, so the scan ports were given their own. In
``shift`` the tester and the pads take 40% of the 10 ns scan period, and
the chain's wire across the die has the other 60%. In ``func`` the scan
ports carry no data that anybody reads, and half the period on each side
only keeps every endpoint constrained. The functional ports take the same
40% in ``shift``, since the tester drives them at the scan clock.

In ``func`` the core chains' ``scan_in`` and ``scan_out`` ports have no
setup check: with ``scan_en`` at 0 no scan flop takes its scan input, and
the Interface specification (section Modes) gives a ``scan_out`` bit no
value outside ``shift``. The equivalence check of every level holds
``scan_en`` at 0 and proves the netlist equal to the RTL, which reads no
``scan_in`` bit, so no register's next state depends on one; that is the
proof of the ``scan_in`` exception. The hold checks stay, and ``shift``
times the whole chains at the scan clock. Without the exception, the
chains of bank 3 ran from the west edge across the 745 um die within half a
period and missed by 76 ps after the top's placement, which no functional
path shares.

The layout flow frees ``scan_en`` from its case analysis after the clock
tree, so that the shift paths take their hold repair with the functional
ones. Since both modes hold ``scan_en`` constant, no sign-off mode times a
path from it, and the flow also takes its setup check away; otherwise the
timing repair chased a 1 GHz scan enable from the west edge to bank 3,
missed by 258 ps at global routing, and judged the rest of the repair by it.

Partition budgets
-----------------

Every partition input and output is registered next to its pin, and the
top owns all wire between levels. A path between partitions therefore
crosses three pieces: the sending partition from its register to its pin,
the top's wires and at least one top register, and the receiving partition
from its pin to its register. Each partition port gets 40% of the period
inside the partition and leaves 60% outside, in both modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Input delay
     - Output delay
     - Time inside the partition
   * - ``func``
     - 600 ps
     - 600 ps
     - 400 ps
   * - ``shift``
     - 6000 ps
     - 6000 ps
     - 4000 ps

Inside the partition, 400 ps is far more than the port logic needs. At the
slow corner the clock-to-output of DFFHQNx1 is about 62 ps and its setup
about 30 ps. An output register, a pin buffer and up to 100 um of M2 to M5
stay under about 150 ps with the 5% derate, and an input pin, its buffer,
the setup and the 30 ps uncertainty under about 100 ps. What is left
absorbs the skew of the port registers, which sign-off holds within 30 ps
of the mean.

The top's 600 ps are set by its longest run, from bank 3 at the east end to
a register in the hub, about 400 um. On M6, at 11.9 ohm and 0.176 fF a
micron from the platform's layer values, a repeater every 100 um gives
about 30 ps a segment, so the run takes about 170 ps with its end buffers
and the derate. The register's setup and the 30 ps uncertainty bring it to
about 230 ps, and about 370 ps are left for detours over the congested M6
and M7. These wire figures are estimates until the top is routed.

The codec's ``l2_`` pins follow the same rule. The top's L2 budget of
500 ps each way then leaves 100 ps for the top's wire between the south
edge and the codec, which sits right above the L2 pins.

The top's synthesis takes the partitions as black boxes from their port
lists. Without timing views their outputs count from 40% of the period and
their inputs are due at 60%, which are these budgets.

Crossings and resets
--------------------

Every path between ``clk`` and ``hclk``, and every path from an
asynchronous reset, is bounded by ``set_max_delay -ignore_clock_latency``
and has no hold check (``set_false_path -hold``). Each bound is 1000 ps,
the ``func`` period of ``clk``, in both modes, because it bounds a wire and
not a cycle.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Levels
     - From
     - To
   * - Core reset
     - all
     - port ``rst_n``
     - ``clk`` reset synchronizer of each level
   * - Fabric reset
     - top
     - port ``hreset_n``
     - ``hclk`` reset synchronizer
   * - Core reset state
     - top
     - last stage of the ``clk`` reset synchronizer
     - first stage of the bridge's ``hclk`` synchronizer, which tells the
       ``hclk`` side whether the core is in reset
   * - Bridge request
     - top
     - ``hclk`` request register
     - first stage of its ``clk`` synchronizer
   * - Bridge acknowledge
     - top
     - ``clk`` acknowledge register
     - first stage of its ``hclk`` synchronizer
   * - Bridge address, data and write
     - top
     - ``hclk`` registers, held while the request is up
     - ``clk`` register file
   * - Bridge read data
     - top
     - ``clk`` register, not reset, held while the acknowledge is up
     - ``hclk`` read data and ``ahb_hrdata``

The held data are safe because they change only while the request or the
acknowledge that qualifies them is low, and they settle within the bound,
well before the two synchronizer stages have passed the qualifier on.
