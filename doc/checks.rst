Checks beside the testbench
===========================

Three make targets check what the top-level testbench's own runs can't: the
wait queue at the ends of its accepted range, the base banks under the ECO 1
release term, and the state of the control outputs after reset in a
four-state simulation. Each target builds in ``build/verify/`` from the
working tree, never changes ``rtl/``, and fails when any of its runs fails,
or when a tool, file or run is missing or times out.

.. list-table::
   :header-rows: 1

   * - Target
     - Covers
     - Time
   * - ``make bench-depths``
     - design review D1 and D5 at ``WAIT_DEPTH`` 6 and 12
     - about 95 s
   * - ``make bench-eco1``
     - design review D7: every testbench run with the ECO 1 release term
     - about 60 s
   * - ``make xcheck``
     - no unknown control output after reset
     - a few seconds
   * - ``make verify-cases``
     - each check above refuses a bad input
     - under a minute

``VERIFY_RTL=folder`` runs the checks on another copy of the RTL.

Wait-queue depth limits
-----------------------

The plan accepts a wait queue of 6 to 12 entries. ``bench-depths`` copies
the RTL to ``build/verify/depth6`` and ``build/verify/depth12``, sets
``WAIT_DEPTH`` in each copy of ``zsc_pkg``, and refuses a copy that differs
from ``rtl/`` in any other line. The unchanged testbench is built on each
copy and runs ``wait_queue`` and ``workload``. A run passes only if it also
reports the depth that its copy was built with.

Before the testbench is built, the top is elaborated at each depth with
``tests/depths/zsc_depth_check.sv`` bound into it. The check compares the
widths and sizes below with the depth that the target asks for, and an
elaboration error stops the target on any difference. The scoreboard and the
banks therefore read one ``WAIT_DEPTH``.

.. list-table::
   :header-rows: 1

   * - Where
     - Value at 6
     - Value at 12
   * - bank ``sb_park_entry`` and ``sb_release_entry`` width
     - 3
     - 4
   * - bank wait queue and release queue depth
     - 6
     - 12
   * - scoreboard ``park_entry`` and ``release_entry`` width, four banks
     - 12
     - 16
   * - scoreboard entries
     - 24
     - 48
   * - top ``sb_park_entry`` and ``sb_release_entry`` nets
     - 12
     - 16

Both runs passed at both depths.

ECO 1 release term
------------------

``eco/eco1/release_term.patch`` changes the release term in
``zsc_release_term`` to depth present and (stencil present or stencil
disabled), with no link, and connects each scoreboard entry's stencil-enable
bit to it. It changes nothing else. ``bench-eco1`` refuses a patch that names
any file besides ``rtl/top/zsc_release_term.sv`` and
``rtl/top/zsc_scoreboard.sv``, applies it to a copy in
``build/verify/eco1`` and runs every run of the testbench there. The banks
and the codec are the base design's.

A run that fails under the ECO 1 term is a finding against the base bank,
unless it also fails on the base design. At the time of writing, eleven runs
pass. ``overtake`` stops in its scenario of fills of
tiles whose tile-state lines a flush is writing:

.. code-block:: text

   error: time-out: pipe 3 offered a quad for 6000 cycles without quad_ready
   (tile 4627 (bank 3) pos 15 coverage 1111 slot 1 face 0)

The base design stops at the same quad with the same message, so this miss
is not caused by the new release term. Early releases of stencil-disabled
quads occur in every run, and stencil-enabled quads that later park on a
stencil slot left unfilled by such a release (the case of D7) occur in
``evictions``, ``formats``, ``sharing`` and ``commands``.

Four-state reset check
----------------------

``tests/xcheck/zsc_xcheck_tb.sv`` drives every input of ``zsc_top`` to a
known value, holds both resets low for 24 ``clk`` cycles with both clocks
running, and releases them together. The simulator runs in four-state mode
from unknown registers. On every falling ``clk`` edge of the last 8 cycles of
reset and of the 400 cycles after it, none of the signals below may be X or
Z.

.. list-table::
   :header-rows: 1

   * - Where
     - Signals
   * - top ports
     - ``quad_ready``, ``result_valid``, ``l2_rreq_valid``,
       ``l2_wreq_valid``, ``ahb_hreadyout``, ``ahb_hresp``, ``scan_out``
       (``scan_en`` low)
   * - bank outputs
     - ``xq_credit``, ``res_valid``, ``frq_valid``, ``wb_req``, ``wb_valid``,
       ``sb_park_valid``, ``sb_present_valid``, ``sb_evict_valid``,
       ``evt_hit``, ``evt_miss``, ``evt_wait_full``, ``cfg_busy``
   * - codec outputs
     - ``frq_credit``, ``wb_credit``, ``wb_ack``, ``fill_valid``,
       ``cfg_busy``, ``l2_rreq_valid``, ``l2_wreq_valid``

The partitions are driven through the top's ports only, and their outputs
are read on the top's nets that connect to them. This matters because the
top gates ``result_valid`` and ``quad_ready`` with its synchronized reset,
which hides an unknown bank output at the top's ports.

The inputs stay idle, so a register without reset whose value reaches an
output only through traffic is not found. The codec's L2 read credit count
without its reset passes this check, because no read is requested while the
block is idle.

Bad cases
---------

``make verify-cases`` applies each patch in ``tests/cases/`` to a copy of
the RTL and expects the check to fail with the message given here.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - First message
   * - ``xcheck_pipe_input_no_reset.patch``: a pipe input's second buffer
       valid without reset
     - ``xcheck``
     - ``unknown: quad_ready = xxxx 6 cycles after reset``
   * - ``xcheck_bank_res_valid_no_reset.patch``: the bank's ``res_valid``
       pin register without reset
     - ``xcheck``
     - ``unknown: dut.res_valid = xxxx in reset``
   * - ``depth_bank_own_wait_depth.patch`` at ``WAIT_DEPTH`` 12: the wait
       queue with its own depth of 8
     - ``bench-depths`` elaboration
     - ``bank wait queue depth is 8, WAIT_DEPTH 12 gives 12``
   * - ``+test=no_such_run``
     - testbench run
     - ``error: unknown test no_such_run``
   * - an ECO patch that changes ``rtl/bank/zsc_bank_wait_queue.sv``
     - ``bench-eco1``
     - refused before the copy is made

The second case is the fault that the bank's ``res_valid`` once had. Only
the bank output check finds it, since ``result_valid`` stays known at the
top's port.
