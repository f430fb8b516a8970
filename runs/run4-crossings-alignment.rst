Run 4: crossing report and divided-clock alignment
==================================================

We ran both of our clock-domain checks on the stable copy of the run 4 layout (commit
``ac7b777``): ``final.def`` and ``final.v`` from the flow, and the sign-off extraction
``SS.spef`` and ``FF.spef``. Both were run through their make targets with the layout's
paths given as make variables, each in its own build folder.

Crossing report
---------------

The report was extended before this run. It now lists the six pairs of different launch and
capture clocks with the start and end of each worst path, and it counts only paths between
registers and macros, because paths from and to ports belong to the port budgets. It fails
on any of these:

- a register or macro input that a register of one functional clock reaches but the timer
  does not time from that clock, also when no clock captures it at all;
- a clock group, a disabled arc, or a false path or delay bound that can touch the three
  clocks;
- a constant other than ``scan_mode`` and ``scan_en`` held at 0, or either of them not
  held (not functional mode);
- a cell or net derate other than 0.95 early and 1.05 late;
- a multicycle path without a written reason;
- clocks that are not propagated or parasitics that are not extracted (``--routed``, which
  the make target gives).

A clock stopped by ``set_sense`` crashes the timer's fanout trace, so such a constraint ends
the report as "cannot report", which fails as well. Each of these is seen to fail on a case
in the crossing report's tests.

The run took 10 min 29 s (two timer sessions at once, two threads each). The earlier version
took about 8 min on the same layout.

.. code-block:: text

    SS setup: capture pins clk 57761 (1544 on macros), clk_div2 2259 (0 on macros), clk_div4 992 (284 on macros)
    SS setup within clk: 38982 endpoints, worst 47.9 ps from u_receive/u_steer/steer_context[3]$_DFFE_PP_ to u_place/u_diverter/first_free_after[13]$_DFF_P_
    FF hold within clk: 38982 endpoints, worst 5.0 ps from u_place/u_diverter/written[6]$_DFF_P_ to u_place/u_diverter/u_eager_high/u_macro
    PASS: every path among the three clocks is timed in functional mode with 5% OCV, and no exception cuts one

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Endpoints
     - Setup, SS (ps)
     - Worst setup path
     - Hold, FF (ps)
     - Worst hold path
   * - clk
     - clk_div2
     - 683
     - +311.8
     - ``u_place/u_diverter/eager_valid`` to ``u_place/u_host_port/hw_data[203]``
     - +17.2
     - ``u_place/u_gearbox/staged_data[453]`` to ``u_place/u_host_port/hw_data[453]``
   * - clk
     - clk_div4
     - 13
     - +219.4
     - ``u_cmd_event/u_event_queue/write_pointer[3]`` to ``u_cmd_event/u_event_queue/u_queue_low``
     - +21.8
     - ``u_cmd_event/u_event_queue/clear_request`` to ``u_cmd_event/u_event_queue/read_pointer[1]``
   * - clk_div2
     - clk
     - 3,003
     - +145.0
     - ``u_place/u_host_port/took_staged`` to ``u_place/u_gearbox/u_stage_high``
     - +42.1
     - ``u_cmd_event/u_axil_slave/write_address[1]`` to ``u_cmd_event/u_registers/write_control``
   * - clk_div2
     - clk_div4
     - 0
     -
     - no path
     -
     - no path
   * - clk_div4
     - clk
     - 206
     - +126.7
     - ``u_cmd_event/u_event_queue/read_pointer[0]`` to ``u_cmd_event/u_event_queue/events_low``
     - +20.0
     - ``u_cmd_event/u_command_port/command_data[21]`` to ``u_cmd_event/u_event_queue/u_queue_low``
   * - clk_div4
     - clk_div2
     - 0
     -
     - no path
     -
     - no path

Register names are shortened by their synthesis suffix (such as ``$_DFFE_PP_``), and a macro
is named by its wrapper. The run 3 table counted paths from ports as well, which gave one more
endpoint in three pairs and a worst clk to clk_div2 setup path of +231.6 ps that started at a
port.

Alignment on the netlist
------------------------

The testbench drives ``clk`` at 1 ns and a pulse schedule on ``clk_align``: a settled pulse
after gaps of 9 to 20 edges (every offset three times), a second pulse 1 to 8 edges after a
settled one, pulses held for three and four edges, each domain reset alone and then all three
with a pulse during the reset and one after it, and 60 pulses at random gaps of 1 to 40 edges.
It watches the two divided-clock mux outputs and, on each tree, the two registers of that
clock's reset synchronizer (chosen by name, so a register on the wrong tree fails) and the
deepest leaf of one or two other modules (chosen by tracing buffers and inverters from the
mux). At every edge it checks the number of rises and changes at every watched pin against the
edge ``k + 8`` rule and its cadence, that no divided level is shorter than one cycle for
clk_div2 and two for clk_div4, that clk_div4 never rises without clk_div2, and how long after
the clk edge each pin changes.

The check runs the netlist twice.

- At zero delay, three seeds from a random register state. No traffic runs here, because
  with every cell at zero delay a register or macro deep in one tree samples data that a
  shallower register of another clock has already changed in the same time step. A first
  trial with traffic showed exactly that: the event queue macro read an entry in the cycle
  that wrote it, and events came out unknown.
- With the routed delays, one seed. The timer wrote an SDF of the layout at SS (late values,
  with the 5% derate) from the DEF and ``SS.spef``, and the simulator annotated its maximum
  values. The SDF's timing checks were removed, so setup and hold stay with the timer. Every
  register starts unknown here, and the plan register would stay unknown through its own
  compare, so the testbench holds its input low for one edge after the first pulse has loaded
  the reference. This run carries traffic through every port while the pulses arrive: direct
  packets of one flow and token at contiguous offsets of one page (each payload byte a
  function of its host address, every host write checked byte by byte, and the byte count
  compared at the end), AXI4-Lite writes and read-backs of ``CONTROL`` and ``RING_BASE_HI``
  and reads of ``ID``, and commands that write a second flow and read both flows back.
  Delays, insertion limits of 350 ps (clk) and 420 ps (divided) and the data checks apply.

.. list-table::
   :header-rows: 1

   * - Run
     - Edges
     - Edges held to a cadence
     - Pulses at offset 0/1/2/3 (settled / while one is taken up / during traffic)
     - Rises checked clk / clk_div2 / clk_div4
   * - Zero delay, seed 1
     - 1,906
     - 1,378
     - 21/24/20/19, 2/8/3/6, none
     - 4,134 / 3,495 / 1,810
   * - Zero delay, seed 2
     - 1,806
     - 1,290
     - 21/29/18/15, 3/10/4/3, none
     - 3,870 / 3,270 / 1,710
   * - Zero delay, seed 3
     - 1,902
     - 1,347
     - 15/32/27/11, 3/10/3/2, none
     - 4,041 / 3,435 / 1,800
   * - SS delays, seed 1
     - 2,680
     - 2,152
     - 21/24/20/19, 2/8/3/6, 18/10/14/18
     - 6,456 / 5,430 / 2,775

In the timed run every watched rise came on its expected clk edge, within these times of it:

.. list-table::
   :header-rows: 1

   * - Pins
     - Rise after the clk edge (ps)
   * - clk leaves
     - 249 to 259
   * - clk_div2 mux output
     - 125
   * - clk_div2 leaves
     - 270 to 275
   * - clk_div4 mux output
     - 123
   * - clk_div4 leaves
     - 249 to 256

The traffic of the timed run was 177 packets in 847 flits, with all 18,681 payload bytes
written correctly in 311 host beats, 69 register reads checked and 38 commands completed with
the expected events. All four runs passed. The check took 5 min 1 s, of which about 4 min are
the timer writing the SDF. The zero-delay runs take about 6 s each and the timed run about
40 s.

Unchecked
---------

- The timed run uses one corner (SS, late) and one seed. Hold-side (FF) delays are not
  simulated, and setup and hold inside the simulation are not checked.
- The cell models keep time in 10 ps steps. Whether the simulator applies the SDF delays of
  the macros, whose behavioural models have no timing, was not looked at.
- Of 9,958, 753 and 236 leaf pins reached through buffers and inverters, 3, 4 and 4 are
  watched. Registers behind clock gates are not watched.
- The traffic has no eager packets, discards or token changes during the pulses, and no
  domain reset while it runs. The zero-delay runs carry no traffic at all.
- Shift mode and the alignment before the first pulse (where the phase is free) are not
  checked.
- The crossing report does not show whether the timer counts clock gate enables among its
  register inputs, and paths from and to ports are left to the port budgets.

Weaknesses found
----------------

- The simulator commands for the netlist checks (``NETLIST_SIM``) were dropped from the tool
  settings with the sign-off rule change, so the alignment and scan shift checks have failed
  as "cannot run" since then. The runs here were given both commands by hand. The timed run
  needs a second command (``NETLIST_TIMED_SIM``), without the option that turns delays off.
- The earlier crossing report did not give the worst path's start, counted port paths, did not
  look at the mode, the derates or registers without a clock, and accepted estimated
  parasitics on a routed layout.
- The earlier alignment bench watched only the mux outputs, ran no traffic, had no pulse
  closer than 9 edges to another and reset all domains together.
