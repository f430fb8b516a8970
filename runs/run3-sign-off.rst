Run 3: first whole sign-off run
===============================

Run 3 rebuilt the block from synthesis on the RTL of commit ``a90ca39`` (eight
contexts, the CRC alignment fix) and took it to GDS. The whole sign-off
command then ran on it in both modes at SS, TT and FF, in 74 minutes on eight
cores. Its verdict was SIGNOFF FAIL, with 24 checks passed and five failed.

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 119 s
           fail constant_output: 2 constant outputs not listed under [[allow]] ...: axil_bresp[0], axil_rresp[0]
           fail unread_input: 37 unread inputs not listed under [[allow]] ...: axil_araddr[0], axil_araddr[1], ...
   FAIL  crossings    1 of 2 items passed, 377 s
           fail unlisted/func: 6 crossings with no [[crossing]] entry: cmd_rst_n (asynchronous) to ...
   FAIL  ir           1 of 2 items passed, 2654 s
           fail drop/VDD: 3.3039 % (at most 2), 23.1 mV at u_cmd_event/u_event_queue/u_queue_high/u_macro (261.4, 56.832)
   FAIL  clocks       11 of 16 items passed, 4431 s
           fail tree/func: clk: drives 9 registers with no tree between
           fail port_skew/func/SS/clk: 0.22272 ns (at most 0.05), u_clock_reset/align_sample$_DFF_P_/CLK at 0.02117, mean 0.2439
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for erx: run once with --record, and commit it

Passed: lock, design, size, bench, placement, coverage, grid, equiv, lvs,
electrical, parasitics, slack (42 of 42), corners, routing, rtl, gatesim,
power, macros, drc, mutants, exceptions, constrained, sdc and goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
   * - Setup slack, worst mode and corner
     - +56.1 ps (func, SS)
   * - Hold slack, worst mode and corner
     - +5.9 ps (FF)
   * - Synthesized cells
     - 60,663
   * - Placed cells, with taps, buffers and the tree
     - 74,828
   * - Utilization of the core
     - 60.5%
   * - Wire length
     - 765 mm, no router violation
   * - Power on the workload run
     - 111.3 mW
   * - Static IR drop, VDD
     - 3.30%

Diagnosis and what followed:

- ``structure``: the two low address bits of AXI4-Lite, the command bits that
  no format defines, and bit 0 of both responses (the block answers only OKAY
  and SLVERR) are unread or constant by design. They are now listed under
  ``[[allow]]`` with their reasons. ``crossings``: the three reset ports are
  now listed as reset crossings into their synchronizers. A run of only these
  two checks on the same layout then passed (7 of 7 and 5 of 5).
- ``clocks``: the divider and alignment flops sit on the root net ahead of the
  trees, as the plan places them, and the check wants a built tree on every
  register. The ``clk_align`` sampling flop is also a port register, and its
  root clock reaches it 223 ps before the mean of the other port registers.
  The flow now takes the two divider flops off the root net onto a clock
  buffer of their own and leaves the other seven root registers, the sampling
  flop among them, to the core tree. Both items passed in run 4.
- ``ir``: the worst drop is at the event queue macros against the east edge.
  The run 4 record gives the cause.
- ``record``: no row exists until a whole run is recorded.

Not run in this record: the project's own checks ran on this layout
separately (all passed; figures in the README). Run 4 has a record of its own.
