Clock skew across the levels
============================

The project's clock skew check (``make clock-skew``, Checks beside the
testbench) failed on the base top of run C11 as ``make signoff`` built it:
the codec's registers saw ``clk`` 37.8 ps before the top's at the slow
corner, where a partition's mean register may stand at most 30 ps from the
top's. This record gives the cause and three layouts of the top that tried
to remove it. Each was built from the placement of run C11 onwards (the
clock tree step and everything after it), judged by the sign-off command
with ``--only slack,electrical`` and then by the flat timing and clock skew
checks on that run's parasitics, with the bank's and codec's parasitics
from their whole runs in ``make signoff`` at commit ``ce71087``.

Report lines
------------

From ``runs/final_checks.txt`` (run C11, whole runs of ``make signoff``):

.. code-block:: text

   corner level    registers      min     mean      max     skew pin arrival   inside   offset
   SS     top           5902    464.0    474.8    485.2     21.2           -        -      0.0
   SS     u_codec       8548    423.3    437.0    469.0     45.7       225.5    211.5    -37.8
   FF     u_codec       8548    243.0    256.7    283.0     40.0       135.1    121.6    -18.3
   error: SS: u_codec's registers see clk -37.8 ps from the top's

Diagnosis
---------

The top's clock tree is the tool's. It treats each partition's clock pin
as a sink that is reached early by the partition's own insertion delay,
which its timing view gives as the delay to its latest register. The
codec's registers spread over 45.7 ps, the widest of the levels, so its
mean register stands about 32 ps before its latest, and the codec's pin is
reached about that much too early for the means to meet. The banks spread
over 30.6 ps and lie 2.5 to 24.2 ps early for the same reason. The flat
timing across the levels passed on this layout (+27.8 ps setup, +2.5 ps
hold), so the miss is of the check's allowance, which stands for the skew
of the port registers in the partition budgets (Constraints, section
Partition budgets), not a failing path.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change after the tree
     - Codec pin, tree step (slow)
     - Sign-off ``--only slack,electrical``
     - Clock skew check, slow / fast offsets
     - Flat timing
   * - C11 (base)
     - none
     - at the tree's leaf
     - whole run: setup +27.8 ps, hold +6.3 ps
     - FAIL: codec -37.8 / -18.3, banks -2.5 to -24.2 / -12.0 to +5.6
     - PASS, +27.8 / +2.5 ps
   * - S1
     - one ``BUFx2`` delay cell between the codec's pin and its leaf
       buffer, at the buffer
     - 38.1 ps later (20 asked; one cell is the least step)
     - FAIL: setup -8.7 ps, 3 endpoints, ``u_regfile.cfg_data_q[29]``
       to ``u_codec/cfg_data[29]``; electrical PASS
     - PASS: codec +7.0 / +0.8, banks -1.9 to -26.0 / -13.6 to +5.3
     - FAIL, setup -11.6 ps (func SS, the same 3 endpoints)
   * - S1b
     - the delay cell at the pin instead, so that it drives no wire
     - 36.2 ps later
     - not run: the step is the cell's own delay, not its wire, so the
       layout was stopped after the tree step
     - not run
     - not run
   * - S2 (taken)
     - no cell: the pin moves to the tree's clock net within 80 um whose
       driver's arrival plus 0.1 ps a micron comes closest to 22 ps
       later (``clknet_4_3_0_clk``, 43.1 um away)
     - 20.3 ps later
     - PASS: setup +23.3 ps, hold +9.7 ps; electrical PASS
     - PASS: codec -14.8 / -0.5, banks -10.6 to -28.8 / -17.7 to -1.2
     - PASS, +23.4 ps setup (func SS), +3.1 ps hold (func FF)

S1 moved the codec 44.8 ps at the slow corner: the delay cell is the
smallest step that a cell gives, and the codec's inputs then needed
more hold repair (3,048 hold buffers at the tree step against 2,824),
which slowed the register file's configuration paths across the hub into
the codec. S2 takes a tap of the existing tree instead, which needs no new
cell and lands within 2 ps of the 22 ps asked. It inserts 3,391 hold
buffers at the tree step and 614 in the ECO stage, against 2,824 and 1,632
on run C11.

What is left
------------

S2 is the committed layout step (``flow/top/post_cts.tcl``, set in the
top's settings). Bank 2 stands 28.8 ps before the top at the slow corner,
within 1.2 ps of the allowance, since the top's own registers now come
5.5 ps later than on run C11; the step moves only the codec's pin. The
figures above are from ``--only`` runs and the project's checks in a
working copy, not from a whole run of ``make signoff``: the top's whole
run on this layout, and ECO 1 and ECO 2 laid out on it, are still to come.
