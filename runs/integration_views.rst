Integration views of the top
============================

Release 1.0 handed over the top's GDS, DEF, netlist, parasitics and
constraints, but no abstract or timing model of the top itself, and its
constraints took the mean clock arrival from a procedure that only the
sign-off command installs. Release 1.0.1 adds, for the base, ECO 1 and ECO 2
revisions, an abstract, a Verilog shell, a timing model of the functional
mode at each corner and stand-alone constraints of each mode and corner,
each with a check of its own and a bad input that the check must refuse.
No layout changed. Unless a line says otherwise, the figures below come
from ``make signoff SIGNOFF_CORES=12 SIGNOFF_RELEASE=1`` from a clean
checkout of ``ed6431b`` with an empty build folder; the views of an earlier
build of the same layouts gave the same figures.

Abstract and shell
------------------

The layout tool's abstract writer, run on each revision's routed database
with every occupied layer closed, gives every item that the chip needs with
no later edit: the outline, the 2,045 signal pins with the DEF's layers and
shapes, ``VDD`` and ``VSS`` on M7 as the special nets' straps, and
obstructions over the whole die on M1 to M7. ``scripts/check_abstract.py``
compares it with the revision's DEF, and a test chip with one chip pin
facing each signal pin (``scripts/abstract_access.tcl``) places it in R0 and
routes all 2,045 connections.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO 1
     - ECO 2
   * - Outline, pins, supply pins, obstructions against the DEF
     - 0 differences
     - 0 differences
     - 0 differences
   * - Shell against the DEF's pins (43 ports, 2,045 bits)
     - pass
     - pass
     - pass
   * - Test chip: pins reached, router markers
     - 2,045, 0
     - 2,045, 0
     - 2,045, 0

The three abstracts are equal byte for byte (SHA-256 ``54a6fe78...``), and
so are the three shells (``7ce2b3bb...``). The writer puts no date or path
into the file, and a second run gave the same bytes.

Timing model
------------

Each model is written by the layout tool's timer from the final netlist of
the revision's whole sign-off run and that run's parasitics of the corner,
one corner a session, from the functional constraints without drivers,
loads, clock uncertainty and port budgets. Its writer gives clock tree
arcs over every register, the SRAMs and the partitions' inner registers
included, so a step after it moves them to the registers that face the
ports (2,072 on ``clk`` and 84 on ``hclk``). A session takes 7 to 11 s.

The harness check (``scripts/model_harness.py``,
``scripts/model_check.tcl``, ``scripts/model_compare.py``) times the
harness with the model and with the netlist and parasitics. Run first with
the layout tool's timer in both sessions, on the earlier build, it failed
on five rows, all of
them at inputs, and always with the netlist worse. That timer credits the
inputs of a complex cell that switch together where registers drive them,
but not from a port, so the netlist session saw the credit and the model
writer did not. The sign-off command's timer, OpenSTA, gives no such
credit, so both sessions moved to it:

.. list-table::
   :header-rows: 1

   * - Corner, group, check (base)
     - Model minus netlist, layout tool's timer
     - Model minus netlist, OpenSTA
   * - slow, quad inputs, hold
     - +38.8 ps
     - -7.1 ps
   * - slow, AHB-Lite inputs, setup
     - +5.6 ps
     - -0.5 ps
   * - slow, AHB-Lite inputs, hold
     - +18.5 ps
     - -0.05 ps
   * - slow, AHB-Lite outputs, setup
     - -0.7 ps
     - -5.9 ps
   * - fast, quad inputs, hold
     - +14.0 ps
     - -3.2 ps
   * - fast, AHB-Lite inputs, hold
     - +9.2 ps
     - -0.05 ps

With OpenSTA every row of the three revisions agrees within 5 ps except
two, in which the model is pessimistic. Both are listed in
``handoff/model_differences.txt`` and pass only within their bound (9 ps and
8 ps) and on the model's pessimistic side. Both have one cause: the model
is written by the layout tool's timer, whose delays of complex cells differ
from OpenSTA's, as in the reproduction of the constraints below. Each
row's path was timed on the base's final netlist and parasitics at the slow
corner in both timers, without derates:

.. list-table::
   :header-rows: 1

   * - Row
     - Cell on the path
     - Layout tool's timer
     - OpenSTA
     - Path, difference
   * - quad inputs, hold (``quad_valid[1]`` to
       ``g_pipe[1].u_pipe_input.head_tile_q[1]``)
     - AO332x1, minimum delay
     - 26.5 ps
     - 33.4 ps
     - hold slack 7.6 ps worse in the layout tool's timer (hold time
       0.6 ps longer too)
   * - AHB-Lite outputs, setup (``u_reg_bridge.settle_q[1]`` to
       ``ahb_hresp``)
     - OA222x2, maximum delay
     - 57.6 ps
     - 52.9 ps
     - arrival 475.1 against 470.1 ps, 5.0 ps

The first cause given for these rows when the check was written (a hold
table that follows the input transition only through the port buffer, and
no cause found for the second row) was replaced by this one after the
release run, with the bounds unchanged; the check passes on the release
run's sessions with either text.

Timing model written by OpenSTA
-------------------------------

Since both listed rows trace to the timer that writes the model, the model
was also written by OpenSTA's ``write_timing_model``, the sign-off
command's timer, and put through the harness check unchanged. Here the
figures come from the harness check on release 1.0.1's sign-off runs, model
written by OpenSTA (``make model-check-top``, ``-eco1``, ``-eco2`` and
``model-case``, with ``BUILD`` pointed at a build holding that release's
sign-off runs and partition views). ``flow/scripts/write_model.tcl`` runs
in both timers once its errors are plain Tcl errors and the registers come
from ``all_registers -cells``. In the layout tool that version writes all
nine models of the release byte for byte.

OpenSTA's model closes the AHB-Lite setup row (-5.94 to +0.04 ps) but turns
the quad hold row optimistic, and 20 of the 32 rows of every revision fail,
each with the model optimistic. The base at the slow corner, model minus
netlist:

.. list-table::
   :header-rows: 1

   * - Group, check
     - Netlist (ps)
     - Layout tool's model
     - OpenSTA's model
   * - quad inputs, setup
     - 790.13
     - -2.35 ps
     - +76.40 ps, fail
   * - quad inputs, hold
     - -284.16
     - -7.12 ps, listed
     - +27.05 ps, fail
   * - result outputs, setup
     - 82.13
     - -0.98 ps
     - +0.06 ps
   * - result outputs, hold
     - 551.46
     - +0.15 ps
     - +73.72 ps, fail
   * - L2 inputs, setup
     - 989.75
     - +0.20 ps
     - +28.46 ps, fail
   * - L2 inputs, hold
     - -280.81
     - +0.15 ps
     - +4.44 ps
   * - L2 outputs, setup
     - 160.32
     - -1.07 ps
     - +0.03 ps
   * - L2 outputs, hold
     - 529.95
     - +0.13 ps
     - +32.00 ps, fail
   * - AHB-Lite inputs, setup
     - 1715.30
     - -0.46 ps
     - +31.63 ps, fail
   * - AHB-Lite inputs, hold
     - 24.14
     - -0.05 ps
     - +0.65 ps
   * - AHB-Lite outputs, setup
     - 1418.94
     - -5.94 ps, listed
     - +0.04 ps
   * - AHB-Lite outputs, hold
     - 204.47
     - -0.05 ps
     - +14.82 ps, fail
   * - reset inputs, setup
     - 470.68
     - -0.33 ps
     - +64.64 ps, fail
   * - reset inputs, hold
     - -183.02
     - +0.25 ps
     - +18.04 ps, fail
   * - ``hreset_n`` input, setup
     - 1869.70
     - -0.13 ps
     - +23.14 ps, fail
   * - ``hreset_n`` input, hold
     - -70.49
     - +0.22 ps
     - -2.64 ps

At the fast corner the same ten rows fail, by 6.9 to 31.9 ps. Every
difference of the ECO revisions is within 2.8 ps of the base's, and their
netlist sessions gave the release's figures to 0.01 ps.

The writer takes the derating factors off before it times the block, so its
check arcs are nominal: models written with and without the block's derates
differ only in the library name. Its hold value at ``quad_valid[1]``
(319.15 ps) is, with its sign turned, the slack of that port's hold path in
``report_checks`` without derates. With the derates applied by hand to that
report the value becomes 349.8 ps, 7.2 ps under the layout tool's 357.0 ps
at zero slews, which agrees with the listed cause. Each check arc is a
single value, with no slew index, and each output has one clock-to-output
arc, from its latest path, so an output's hold is timed on its maximum
delay. The model also carries no ``max_transition`` or ``max_capacitance``
on its pins, and no minimum period or pulse width on ``clk`` and ``hclk``.

Pin capacitances agree within 0.0001 fF, every other pin has the same kinds
of arcs, and the insertion figures that the script moves the clock tree
arcs to are within 0.1 ps of the layout tool's at all three corners (slow,
base: ``clk`` 430.2 to 479.3 ps, ``hclk`` 110.3 to 118.7 ps). The writer's
clock tree arcs are single values too, so after the move they carry no slew
dependence. An OpenSTA model session took 52 to 63 s, against 7 to 9 s in
the layout tool.

The layout tool therefore still writes the model, and both rows stay listed
with their bounds and cause. With the models rebuilt that way on the same
runs, all three revisions pass with the two listed rows at their release
figures, and the bad input fails at the slow results setup, 53.48 ps off.
The bad input was not run on OpenSTA's model, whose tables put an index
line before the values, which its generator does not read (``error:
result_mask[3] has no clock-to-output table``).

Stand-alone constraints
-----------------------

``scripts/standalone_sdc.tcl`` takes each mode's constraints as the
sign-off run resolved them (its ``effective.sdc``, in ns, with a reference
pin on every budget) and writes each budget as a plain figure: the
reference register's late clock arrival is added to a ``-max`` input delay
and taken from a ``-max`` output delay, and the early arrival likewise for
``-min``. The sign-off timer removes no reconvergence pessimism between the
reference pin's clock path and a port path, so the figures give the same
slack. The arrivals are the sign-off run's recorded mid arrival, less and
plus half the early to late spread, since the layout tool's driver model at
the clock port puts the whole arrival about 0.1 ps off the sign-off timer's.

``scripts/sdc_reproduce.tcl`` reads each file in OpenSTA with the sign-off
run's final netlist and parasitics of the corner, one mode and corner a
session (about 35 s), and ``scripts/sdc_reproduce_report.py`` compares the
worst setup and hold slack with the run's, and every port figure with the
run's resolved budget and reference arrival. Given the sign-off run's own
resolved constraints, the layout tool's timer had missed the run by up to
11.4 ps, from its delays of complex cells (OA332x1 48.9 ps against 41.4 ps
on one path), so the reproduction runs in OpenSTA:

.. list-table::
   :header-rows: 1

   * - Check (base, the run's own constraints)
     - Sign-off
     - Layout tool's timer
   * - shift, slow, setup
     - 97.510 ps
     - 86.118 ps
   * - shift, typical, setup
     - 334.241 ps
     - 325.797 ps
   * - func and shift, fast, hold
     - 9.681 ps
     - 6.370 ps

With the stand-alone constraints in OpenSTA, every worst slack of both
modes at the three corners is within 0.054 ps of the sign-off run's on
every revision (largest: base, func, typical, setup 170.604 against
170.658 ps), and all 24,492 port figures of a revision equal the run's
budgets moved by one arrival for each clock.

The base revision's table (``runs/integration_views.txt`` holds those of
all three, with every reference register and port group):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, sign-off / stand-alone (ps)
     - Hold, sign-off / stand-alone (ps)
   * - func, slow
     - 23.312 / 23.360
     - 27.739 / 27.739
   * - func, typical
     - 170.658 / 170.604
     - 16.400 / 16.400
   * - func, fast
     - 249.326 / 249.311
     - 9.681 / 9.666
   * - shift, slow
     - 97.510 / 97.510
     - 27.739 / 27.739
   * - shift, typical
     - 334.241 / 334.241
     - 16.400 / 16.400
   * - shift, fast
     - 453.089 / 453.089
     - 9.681 / 9.666

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Abstract against the DEF
     - ``quad_tag[0]`` moved 0.096 um and ``l2_wreq_data[7]`` dropped
     - fails, naming both
   * - Shell against the DEF
     - ``quad_tag`` one bit narrower
     - fails, 31 bits against 32
   * - Test chip
     - ``quad_tag[0]`` moved 0.012 um off its track
     - fails at placement, naming the pin
   * - Timing model harness
     - the clock-to-output of ``result_mask[3]`` 50 ps later
     - fails, slow results setup 53.5 ps off
   * - Stand-alone constraints
     - the quad inputs' ``-max`` budget 10 ps later at the slow corner
     - fails, func setup 9.952 ps off and the budget's spread 10 ps

In ``make signoff`` the checks of a revision take about three minutes
after its whole run (``make view-checks-top``, ``-eco1``, ``-eco2``, each
with a status file that the verdict reads), and the base's step also runs
the bad inputs.

Not run
-------

The abstract was placed in R0 only. The model's harness times the port
groups' worst paths, not each port, and the reproduction compares the worst
slack of each mode and corner, in which no output path is the worst. The
shift mode has no timing model.
