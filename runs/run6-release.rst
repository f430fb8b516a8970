Run 6: sign-off from a clean checkout, hand-off views and release
=================================================================

Run 6 took commit ``1a4866d`` from a clean clone with ``build/`` empty through
``make signoff SIGNOFF_ARGS=--record``: synthesis, the layout to GDS with the grid and hold
margin of run 5, the whole sign-off run with eight jobs, and the own scripts. The layout
came out identical to run 5's (same timing, cell count and congestion), since the thread
counts are pinned. The flow took about 10 minutes and the sign-off run 64 minutes, most of
it in the clocks check's port audit.

The first attempt at this run stopped at once: the locked limits had gained the outline goal
(die area at most 45,126 um2) and the checkout still held the old copy, so ``lock`` failed.
The copy was renewed in ``1a4866d`` and the run started again from an empty folder.

Sign-off
--------

.. code-block:: text

    PASS  slack        42 of 42 items passed, 930 s
    PASS  ir           2 of 2 items passed, 2698 s
    PASS  clocks       16 of 16 items passed, 3817 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS erx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
   * - Setup slack, SS, functional (shift)
     - +56.2 ps (+906.7 ps)
   * - Hold slack, FF, functional and shift
     - +14.3 ps
   * - IR drop, VDD / VSS
     - 1.34% (9.4 mV) / 0.78% (5.5 mV)
   * - Port register skew
     - 26.2 ps
   * - Power on the workload
     - 111.1 mW (82.9 mW macros)
   * - Cells synthesized / placed
     - 60,663 / 80,487
   * - Cell area, utilization
     - 12,796 um2, 61.0%
   * - Die area
     - 45,126 um2
   * - Router DRC, kit DRC, LVS
     - 0, pass, pass
   * - Coverage, lines / branches
     - 98.9% / 97.1%
   * - Mutants caught, all / control
     - 96.7% / 95.0%

The notes of the run name what it estimated or left out: the macros have typical timing
views only and no layout, their power is what their views and the specification's figures
state, the kit's DRC deck ran on 92 of 459 windows, LVS traced the metal to the cells' pins
without extracting devices, and 126 of 61,862 compare points of the RTL check rest on
20,000 random cycles instead of a proof.

Own scripts
-----------

The own scripts ran at the end of ``make signoff`` on the same build. The clock tree check
ran from ``1a4866d``; the others ran from ``76b2ba8``, which was pulled into the clone while
the sign-off command ran and holds the extended crossing report and alignment check (their
layout scripts and the flow are unchanged). All passed:

.. code-block:: text

    clock tree   SS clk 260.0 to 303.5 ps, skew 43.5; clk_div2 279.5 to 290.2, 10.7; clk_div4 263.1 to 286.5, 23.5
                 crossing pairs at most 25.0 ps (SS) and 14.8 ps (FF)
                 PASS: insertion delay and skew within their limits at both corners
    crossings    PASS: every path among the three clocks is timed in functional mode with 5% OCV, and no exception cuts one
    SLVT         slvt_pct 5.2 (at most 32); utilization 61.0% (the floorplan started at 54.3%)
    alignment    PASS: 4 runs (three seeds at zero delay, one with the SS delays and traffic:
                 186 packets, 18,092 of 18,092 payload bytes written, 69 register reads, 38 commands)
    scan shift   PASS: 8 chains, 19719 flops

.. list-table:: Crossing report, run 6 (setup at SS, hold at FF)
   :header-rows: 1

   * - Launch
     - Capture
     - Endpoints
     - Setup (ps)
     - Worst setup path
     - Hold (ps)
     - Worst hold path
   * - clk
     - clk_div2
     - 683
     - +204.5
     - ``u_diverter/eager_valid`` to ``u_host_port/hw_data[461]``
     - +19.6
     - ``u_gearbox/staged_data[145]`` to ``u_host_port/hw_data[145]``
   * - clk
     - clk_div4
     - 13
     - +291.5
     - ``u_event_queue/write_pointer[3]`` to ``u_queue_high/u_macro``
     - +19.0
     - ``u_event_queue/clear_request`` to ``u_event_queue/read_pointer[1]``
   * - clk_div2
     - clk
     - 3,003
     - +181.1
     - ``u_host_port/took_eager`` to ``u_diverter/walk_index[7]``
     - +40.3
     - ``u_axil_slave/write_address[1]`` to ``u_registers/write_word[1]``
   * - clk_div4
     - clk
     - 206
     - +135.0
     - ``u_event_queue/read_pointer[0]`` to ``u_event_queue/events_low``
     - +35.4
     - ``u_command_port/command_data[102]`` to ``u_receive/cmd_held[102]``

clk_div2 and clk_div4 have no paths between them. The timed alignment run covers the SS
corner and one seed; its traffic has no eager packets, discards or token changes, and the
zero-delay runs have no traffic.

The layout tests of the two netlist checks (their failing cases on this netlist) passed as
well, 9 of 9 in 9 min 39 s, and ``make signoff`` ended with exit status 0 after 103 minutes.

Hand-off views
--------------

``make handoff`` then built the views from this build in 2 minutes. The abstract check found
1,301 signal pins, VDD and VSS on M8 and M9 and obstructions on M1 to M7 with no fault, and
the pin check 1,163 south and 138 north ports in the hub's order. The example top's model
and flat slacks agreed within 1.83 ps for setup and 1.24 ps for hold (3 ps allowed). The LEF
and the three Liberty models were committed in ``views/`` and listed as rebuilt views.

Release
-------

With the views committed (``76b2ba8``, pulled into the same clone), the release run judged
the same build: ``signoff run signoff/erx.toml --release`` with eight jobs and its own output
folder, 60 minutes. It compared the committed views with the ones just built and the main
figures with ``runs/signoff.csv``:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 8 s
    PASS  slack        42 of 42 items passed, 1023 s
    PASS  ir           2 of 2 items passed, 2104 s
    PASS  drc          3 of 3 items passed, 2497 s
    PASS  clocks       16 of 16 items passed, 3593 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS erx: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table:: Release 1.0
   :header-rows: 1

   * - Stage reached
     - WNS clk / clk_div2 / clk_div4 (flow, ps)
     - TNS
     - Hold, FF (sign-off)
     - Overflow
     - DRC
     - Area (um2)
   * - GDS, whole sign-off, release
     - +45.3 / +186.1 / +186.5 (sign-off setup +56.2 ps)
     - 0
     - +14.3 ps
     - 0
     - 0
     - 26,409 (die 45,126)

A CI run (``.ci/run``) on a clean clone of ``7c1baf3`` with an empty ``HOME`` passed in
17 minutes while the release run went on beside it.
