Challis-ERX integration notes
=============================

The adapter instantiates ``erx`` twice, once per port. Each copy abuts the
adapter's datapath hub along its south edge and takes its clock, alignment
pulse and register bus from the north. These notes cover what the chip must
provide and what it gets back. Port behaviour is in the interface
specification.

Placement and pins
------------------

The block is a hard macro with its outline fixed at RTL freeze. Its south
edge carries the hub buses in the hub's order, west to east: host write
(``hw_*``), link receive (``rx_*``), then command and event (``cmd_*``,
``evt_*``). The pins are on M3, M5 and M7. The north edge carries the
AXI4-Lite bus east of the middle, the clock, alignment pulse and resets in the
middle, and the scan ports to the west. The pin file written by the flow is
part of the hand-off and is the reference for the hub's own pin order.

Signals use M1 to M7 inside the block. M8 and M9 carry the block's power mesh,
and its supply pins are on M9, 1.6 um straps at a 10.8 um pitch for each rail.
The abstract obstructs M1 to M7 over the whole die, so the chip routes nothing
across the block below M8. The chip joins the supply pins from its own M9 or
above and may lay its own M9 straps on them, but must not cut or narrow them.
The block needs no keep-out outside its die.

Clocks
------

The chip distributes only the root clock ``clk`` and the one-cycle alignment
pulse ``clk_align``. The block makes ``clk_div2`` and ``clk_div4`` itself, and
the hub and the command processor make theirs from the same root and the same
pulse, so all three sides see one phase. After a pulse sampled at ``clk`` edge
``k``, both divided clocks rise at edge ``k + 8``. The dividers of the hub and
of the command processor must follow the block's rule for the edges in
between as well (interface specification, Clocks and alignment), so that all
divided clocks rise on the same edges and no transfer across a pulse is lost
or doubled. The chip must pulse ``clk_align`` at least once while the block
is in reset, and may pulse it again at any time.

The clock trees of run 6, from the ``clk`` port to the register clock pins
with extracted parasitics and the late derate, and the mean arrival at the
port registers that the port budgets count from:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion at SS, min to max (ps)
     - Insertion at FF, min to max (ps)
     - Mean at port registers, SS / TT / FF (ps)
   * - ``clk``
     - 260.0 to 303.5
     - 158.8 to 193.9
     - 251.0 / 191.5 / 159.6
   * - ``clk_div2``
     - 279.5 to 290.2
     - 171.6 to 184.4
     - 265.9 / 201.5 / 167.5
   * - ``clk_div4``
     - 263.1 to 286.5
     - 161.2 to 180.8
     - 254.6 / 192.9 / 160.3

The divided trees include the divider register, which sits on a buffer of its
own at the root, and the clock mux. The timing models carry these arrivals in
their arcs, so the chip's tree can be balanced against them.

Inside the block the divided-clock ports are timed against the block's own
divided clocks, with the specification's port budgets counted from the mean
clock arrival at the port registers. The Liberty models show only ``clk``, so
the top relates those ports to the hub's divided clocks as described under
timing the divided-clock ports at the top, below.

``scan_clk`` is used only in shift mode, with ``scan_mode`` and ``scan_en``
high. Both must be low in functional mode. While ``scan_mode`` is high the
chip must either drive ``clk`` from the same source as ``scan_clk`` or hold
it at a constant level. In shift mode ``clk`` clocks only the nine divider and
alignment flops, whose outputs reach the clock muxes' deselected inputs and
scan flops that ``scan_en`` holds on their scan inputs. The shift constraints
put the scan clock on both ports, which times those flops for the first case
and is pessimistic for the second. A free-running functional clock on ``clk``
during shift is not timed and not allowed. After shift the divider phase is
free, so the chip must pulse ``clk_align`` before functional traffic, as after
reset.

Resets
------

Each of ``core_rst_n``, ``host_rst_n`` and ``cmd_rst_n`` is asserted
asynchronously and released inside the block. They may be applied separately.
After a core reset the block clears its token and flow memories for 256
cycles before ``rx_link_up`` rises. The hub must clear its credit count while
``rx_link_up`` is low and then count the 16 credits that the block returns.

Power
-----

The block draws 111.1 mW on the sustained workload of the sign-off run (TT,
run 6): 82.9 mW in the macros, 6.7 mW in the clock trees and 2.2 mW of
leakage. The macros' share is what their views and the specification's
per-access figures state, so it is an estimate.

The static IR-drop limit of 2% per rail holds for the block alone, fed ideally
at its M9 pins. Run 6 measured 1.34% (9.4 mV) on VDD and 0.78% (5.5 mV) on
VSS, both at the event queue regfiles near the east edge. In the chip the drops
of the chip grid and of the block add. Against a 2% budget for each rail at the
block's cells, the chip's grid may therefore drop at most 0.66% (4.6 mV) on VDD
and 1.22% (8.5 mV) on VSS up to the block's M9 pins, at the block's full
workload current.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final
layout in ``build/recovery/flow``: its DEF and GDS, and its extraction with
the platform's rules, which equals the sign-off run's line for line. It runs
no layout stage and reads nothing of the sign-off run, so ``make signoff``
builds the views first and the sign-off run compares them with the committed
ones in ``views/``. ``HANDOFF_FROM`` points it at another layout. The whole
target, the checks below included, took about two minutes on run 6 with four
threads.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``erx.gds``
     - the routed layout merged with the cells' layouts, as the flow wrote it
   * - ``erx.lef``
     - abstract: the 267.84 x 168.48 um outline, the 1,301 signal pins on
       their layer and place as built, ``VDD`` and ``VSS`` on their M9 straps
       and on the eight M8 straps of each, and obstructions over the whole
       die on M1 to M7
   * - ``erx_SS.lib``, ``erx_TT.lib``, ``erx_FF.lib``
     - timing models of functional mode, cell ``erx`` in library
       ``erx_SS`` and so on
   * - ``erx_func.sdc``, ``erx_shift.sdc``
     - the constraints of each mode, standalone
   * - ``erx.v``
     - the gate netlist of the layout, without fill and tap cells
   * - ``erx_SS.spef``, ``erx_TT.spef``, ``erx_FF.spef``
     - the extraction of each corner (one set of RC rules, so the three are
       the same)
   * - ``erx_pins.csv``
     - every signal port with its direction, edge, layer, x and y in um
       (centre of the pin), bus and bit, in order along each edge
   * - ``erx_scan_chains.txt``
     - every chain with its ports, length and output polarity, and its flops in
       shift order from the scan input, traced in ``erx.v``

Each Liberty model is written in a session of its own, with only that
corner's cell libraries and that corner's parasitics loaded. With several
corners in one session the fast model would take the slow clock-to-output
delays and hide hold misses at the top. The models are written from the
functional constraints without ``set_driving_cell``, because the writer would
otherwise add the clock port's driver to every arc. Every arc of a model is
related to ``clk``, the only clock port, and each output has a late and an
early clock-to-output arc. The macros have a typical view only, so the macro
paths inside every model carry the constraints' 10% derate.

The mode constraints are those of ``constraints/``, but the port budgets are
plain numbers and no file outside the repository is read. In the block each
budget counts from the clock arrival at a reference register near the mean of
its tree. The hand-off constraints take that arrival at SS for max delays and
at FF for min delays, since setup is judged at SS and hold at FF. The
reference registers and their arrivals are listed in the file. On run 4 the
input slacks of the hand-off constraints equal those of the block's own within
0.05 ps. Output slacks are 5 to 18 ps lower, because a plain number cannot
take the common clock path of the launching and the reference register into
account.

The LEF and the Liberty models carry no date and no path, and two builds from
the run 4 database gave the same files, the constraints and the pin file
included. They may therefore be committed as generated views.

Three checks run in ``make handoff``, each with failing cases in
``tests/cases/``:

- ``scripts/check_lef.py`` compares the abstract with the DEF: the outline,
  every signal pin's direction, layer and rectangle, the M8 and M9 supply
  shapes, obstructions covering the die on each of M1 to M7 and none above.
- ``scripts/check_pins.py`` reads the pin file and fails unless the south edge
  holds host write, link receive, and command and event from west to east,
  the north edge holds scan, then clock, alignment and resets, then
  AXI4-Lite, and every bus is in monotonic bit order along its edge.
- ``scripts/scan_chains.py check`` traces the chains in the hand-off netlist
  again and fails on any flop, position, length or polarity that differs from
  the listing.

Timing the divided-clock ports at the top
-----------------------------------------

The model shows the block as the chip sees it, with ``clk`` as the only clock.
A host-write, AXI4-Lite, command or event port is therefore a ``clk`` arc in
the model, although ``clk_div2`` or ``clk_div4`` launches or captures it
inside. The hub makes its own divided clocks from the same ``clk`` and aligns
them with the same ``clk_align`` pulse, so the block's and the hub's divided
clocks rise on the same ``clk`` edges. The alignment simulation of run 6's
routed netlist (``make check-alignment``, three seeds at zero delay and one
with the routed SS delays and traffic) saw every divided rise at edge ``k + 8``
after a pulse sampled at edge ``k``, then every second or fourth edge. The same
run with the early FF delays of run 10's layouts, of release 1.0 and 1.1, saw
the same, with the divided leaves rising 0.148 to 0.166 ns after the ``clk``
edge against 0.249 to 0.273 ns at SS.

The top defines the hub's divided clocks as generated clocks at its dividers
and relates them to the model's ``clk`` arcs by multicycle paths. Without them
the timer takes the nearest ``clk`` edge, one cycle after the launch, as the
capture.

.. list-table::
   :header-rows: 1

   * - Paths
     - Exceptions
     - Reason
   * - hub ``clk_div2`` registers to ``hw_ready`` and the AXI4-Lite inputs
     - ``-setup -end 2``, ``-hold -end 1``
     - the block captures at the next common ``clk_div2`` edge, two ``clk``
       cycles after the launch, and holds against the launching edge
   * - ``hw_*`` and AXI4-Lite outputs to hub ``clk_div2`` registers
     - ``-setup -start 2``, ``-hold -start 1``
     - the block launches on a common ``clk_div2`` edge, and the hub captures
       at the next one and holds against the launching edge
   * - hub ``clk_div4`` registers to ``cmd_valid``, ``cmd_data``,
       ``evt_ready``
     - ``-setup -end 4``, ``-hold -end 3``
     - as above, four ``clk`` cycles apart
   * - ``cmd_ready``, ``evt_*`` outputs to hub ``clk_div4`` registers
     - ``-setup -start 4``, ``-hold -start 3``
     - as above, four ``clk`` cycles apart

The link receive ports and ``clk_align`` are ``clk`` paths and need no
exception. The top applies its own uncertainty and derates to the model as to
its own cells. A path from a hub divided clock into the model is captured by
``clk``, so the uncertainty meant for the divided clock must be set between
the two clocks.

``tests/cases/top_timing`` holds an example: a top netlist that places the
model between hub registers on ``clk``, ``clk_div2`` and ``clk_div4`` (22
ports, ``clk`` and ``clk_align`` among them), its constraints with the
exceptions above, and the script that reports the slack through each port.
``make top-timing`` runs it with the model and again flat, with the block's
netlist and extraction, in which the block's own divided clocks are defined
and need no exception. Setup is taken at SS and hold at FF, each corner in a
session of its own, and the target fails where a port's slacks differ by more
than 3 ps. The error allowed is a tenth of the ``clk`` setup uncertainty. It
covers the interpolation of the model's tables in load and slew, which is all
that separates the two runs, since both read the same extraction and the top
nets have no parasitics. A model with one clock-to-output arc moved by 10 ps
fails it.

On the run 6 layout the model and flat slacks agreed within 1.83 ps for setup
(worst at ``axil_rdata[0]``, 1,806.0 against 1,807.8 ps) and within 1.24 ps
for hold (``axil_rdata[0]``, 17.1 against 15.9 ps, the model the more
optimistic). On run 4 they agreed within 1.6 and 1.4 ps. The example's hub
clock tree is a chain of buffers, so its slacks show the agreement and not a
budget. Its hold slacks at ``evt_valid`` and ``hw_be[63]`` are below zero by
up to 4 ps for that reason.

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed layout of release 1.0. It adds
``RING_DISCARDS`` at 0x0028 and reads ``ID`` as 0x45525802, whose low byte is
the revision, and it writes an open line shared with a held packet on its
``CONTROL.flush_cycles`` timer (interface specification, Registers and Direct
placement). Software tells the releases apart by that byte. A 1.0 block
answers SLVERR at 0x0028.

For the chip nothing else changes. The outline, the pins, the power grid and
the clock trees are those of 1.0, which the ECO's sign-off configuration holds
frozen, so the 1.1 abstract equals the 1.0 one byte for byte and the chip's
floorplan, pin file and power connection stay as they are. The ``clk`` tree
reaches its registers at SS between 260.1 and 303.8 ps (1.0: 260.0 and
303.5 ps), and the record of run 9 gives its IR drop.

The 1.1 timing models differ from the 1.0 ones only where the ECO's cells
changed the paths behind a port. ``scripts/compare_liberty.py`` compares them
arc by arc:

.. list-table::
   :header-rows: 1

   * - Port and arc
     - SS
     - TT
     - FF
   * - ``clk`` minimum period
     - +26.3 ps
     - +15.3 ps
     - +4.3 ps
   * - ``rx_data`` setup
     - -8.2 ps
     - -4.3 ps
     - -4.4 ps
   * - ``rx_eop`` setup
     - -4.8 ps
     - -3.3 ps
     - -2.5 ps
   * - ``scan_out`` clock to output
     - -33.5 ps
     - -37.6 ps
     - -39.7 ps
   * - ``axil_rresp`` clock to output
     - +1.7 ps
     - +1.0 ps
     - +0.7 ps
   * - every other arc
     - under 1 ps
     - under 1 ps
     - under 1 ps

Changes are 1.1 minus 1.0, the largest over a bus, from the committed views.
The minimum period grew with the ECO's own paths (the block's setup slack at
SS went from +56.2 to +30.5 ps), and stays far below the 1 ns period.
The largest ``scan_out`` change is on ``scan_out[0]``, whose chain now ends
on the new flops and whose output buffer the ECO replaced. Its tables, and a
few of ``hw_data`` and ``hw_be`` at SS, sit on other index points in the two
models, so they are compared at the smallest slew and load.

The chip's budgets do not change, since the port budgets of the specification
are the same and the block meets them in both releases. Only ``axil_rresp``
comes 1.7 ps later at most, and the hold requirement at ``rx_sop`` grows by
0.6 ps. A top that was timed with the 1.0 models must be timed again with the
1.1 ones before its own sign-off.

Release 1.2
-----------

Release 1.2 changes the layout of release 1.1 and not its function. It is a
second ECO on the routed 1.1 database that orders the scan chains anew and
removes the hold delay cells that the new chains and the block's hold margins
no longer need. ``ID`` still reads 0x45525802, since its low byte counts
functional revisions, and the registers, their reset values and every port's
behaviour are those of 1.1.

For the chip the outline, the pins, the power grid and the clock trees stay as
released. The sign-off configuration holds them frozen, and the 1.2 abstract
equals the 1.0 and 1.1 ones byte for byte, so the floorplan, the pin file and
the power connection do not change.

Scan chains
~~~~~~~~~~~

The eight chains keep their ports, their first and last flops and their clock
trees: chains 0 to 5 on ``clk``, chain 6 on ``clk_div2`` and chain 7 on
``clk_div4``. The flops in between are in a new order, and the chains of the
core tree now have equal lengths:

.. list-table::
   :header-rows: 1

   * - Chain
     - Release 1.1
     - Release 1.2
     - Output in 1.2
   * - 0
     - 3,159
     - 3,129
     - inverted
   * - 1
     - 3,123
     - 3,129
     - inverted
   * - 2 to 4
     - 3,123 each
     - 3,128 each
     - true
   * - 5
     - 3,119
     - 3,128
     - true
   * - 6
     - 751
     - 751
     - inverted
   * - 7
     - 234
     - 234
     - true

Every scan flop has an inverting output, so a chain of even length delivers its
input unchanged. The chip's test patterns follow the order in
``views/eco2/erx_scan_chains.txt``, which ``make handoff`` writes from the
hand-off netlist and checks against it (``scripts/scan_chains.py``). Patterns
built for the 1.0 or 1.1 order do not shift correctly through 1.2.

Timing models
~~~~~~~~~~~~~

The 1.2 models differ from the 1.1 ones where the ECO changed the paths behind
a port. ``scripts/compare_liberty.py`` compares them arc by arc, 1.2 minus 1.1,
the largest change over a bus:

.. list-table::
   :header-rows: 1

   * - Port and arc
     - SS
     - TT
     - FF
   * - ``scan_in`` setup
     - +224.7 ps
     - +134.6 ps
     - +84.4 ps
   * - ``hw_data``, ``hw_addr``, ``hw_valid``, ``hw_be`` clock to output
     - -92.7 ps
     - -55.3 ps
     - -34.7 ps
   * - ``axil_rdata``, ``axil_rresp`` clock to output
     - -85.7 ps
     - -54.8 ps
     - -48.0 ps
   * - ``evt_data`` clock to output
     - -47.8 ps
     - -28.0 ps
     - -18.2 ps
   * - ``axil_bresp`` clock to output
     - +45.9 ps
     - +28.1 ps
     - +17.9 ps
   * - ``evt_valid``, ``cmd_ready``, ``axil_bvalid`` clock to output
     - +21.1 ps
     - +12.3 ps
     - +8.1 ps
   * - ``evt_ready``, ``rx_data``, ``cmd_data``, ``axil_awaddr``,
       ``axil_araddr``, ``hw_ready``, ``axil_awvalid`` setup
     - -46.8 ps
     - -30.7 ps
     - -21.9 ps
   * - ``axil_rready`` hold
     - +18.4 ps
     - +11.5 ps
     - +9.1 ps
   * - ``axil_arvalid`` hold, ``axil_wdata`` setup
     - +5.1 ps
     - +3.5 ps
     - +2.4 ps
   * - every other arc
     - under 5 ps
     - under 5 ps
     - under 6 ps

- Outputs and inputs that now arrive earlier or need less setup lost hold
  cells that the 1.0 flow had put on their paths. The ECO keeps every port
  path at the block's 10 ps of hold at sign-off.
- ``scan_in[6]`` feeds the first flop of chain 6 in the south band from the
  north edge. The ECO took the hold cell off that long net, and the slew
  repair that followed put a smaller port buffer and a delay cell on it. Its
  setup need of 0.3 ns at SS stays far inside the 4 ns of shift mode.
- ``axil_bresp``, ``evt_valid``, ``cmd_ready`` and ``axil_bvalid`` come later
  because their output registers now drive their chain's next flop straight,
  where a hold cell beside the register took the scan load before.
- ``axil_rready`` and ``axil_arvalid`` need more hold at the port because the
  ECO took hold cells off their paths, as far as the block's margin allows.
- ``axil_wdata`` setup rises in one bit, ``axil_wdata[7]`` (+4.3 ps at SS
  in the model; slack -4.3 ps rising and -3.3 ps falling in a timing
  session of the SS corner alone on the 1.1 and 1.2 layouts with their
  hand-off extraction). Its port buffer's output net keeps its wires, but
  the relinked scan net from the slave's ``data_held`` register to the
  scan input of ``write_data[23]`` now runs on the next M3 track beside it
  for about 6 um and adds 0.30 fF of coupling: the buffer's slew goes from
  35.8 to 40.9 ps and the path from port to register gains 4.3 ps.

Every changed arc stays inside the port budgets of the specification, which
the block meets at sign-off in both releases. A top that was timed with the
1.1 models must be timed again with the 1.2 ones before its own sign-off.

Power and area
~~~~~~~~~~~~~~

Release 1.2 takes 10,452 hold cells out of release 1.1 and adds 125 cells. Run 12's sign-off
run gives the figures below; power is that of the bench's workload and rests on the macros'
typical-only views, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Placed cells
     - 80,922
     - 70,595
   * - Cell area
     - 12,843.8 um2
     - 12,228.2 um2
   * - Power on the workload
     - 111.21 mW
     - 110.96 mW
   * - Static IR drop, VDD / VSS
     - 1.34% / 0.78%
     - 1.34% / 0.78%
   * - ``clk`` insertion at SS, earliest to latest
     - 260.1 to 303.8 ps
     - 260.3 to 303.6 ps

The power saving is small beside the macros' 82.9 mW, but each removed cell on a scan input
toggled with functional data. The chip's power budget and its grid feed for the block stay
those of release 1.1.

Release 1.3
-----------

Release 1.3 changes the function in two places and is laid out anew. ``ID``
reads 0x45525803.

- At a core reset the event and host ports now follow the interface
  specification in every clock phase. ``evt_valid`` is low from the second
  ``clk_div4`` edge after the assertion, and the host register takes no new
  beat once the reset is asserted, so a beat of a dropped packet is never
  written. A hub that raised ``evt_ready`` at that second edge could take a
  discarded event from release 1.2.
- Direct packets reach ``min(1, F / 2B)`` of the link rate for every shape
  (specification, Host port throughput). Where the host port sets the rate,
  the block now holds credits on alternate cycles while a staging write
  queue is deep, so the hub sees credits come back more evenly. Its credit
  count and rules are unchanged.

The layout is the release 1.0 flow on the new RTL, followed by the release
1.2 hold recovery as its last stage, with the same outline, pins, power grid
and floorplan scripts. The 1.3 abstract equals the 1.0 to 1.2 ones byte for
byte, so the floorplan, the pin file and the power connection stay as they
are. The clock trees, the placement and the scan chains are new.

Timing models
~~~~~~~~~~~~~

Every path behind a port is new, so a top must be timed again with the 1.3
models. ``scripts/compare_liberty.py`` gives the largest changes against 1.2,
1.3 minus 1.2, the largest in size over a bus:

.. list-table::
   :header-rows: 1

   * - Port and arc
     - SS
     - TT
     - FF
   * - ``core_rst_n`` setup
     - +351.7 ps
     - +237.8 ps
     - +173.5 ps
   * - ``host_rst_n`` setup
     - +224.9 ps
     - +153.9 ps
     - +113.8 ps
   * - ``scan_in`` setup
     - -197.6 ps
     - -118.4 ps
     - -74.1 ps
   * - ``hw_addr`` clock to output
     - -188.4 ps
     - -118.9 ps
     - -80.4 ps
   * - ``cmd_valid`` setup
     - -149.1 ps
     - -90.2 ps
     - -57.4 ps
   * - ``scan_out`` clock to output
     - +127.4 ps
     - +86.1 ps
     - +63.7 ps
   * - ``cmd_ready`` clock to output
     - -118.8 ps
     - -78.8 ps
     - -51.1 ps

``core_rst_n`` and ``host_rst_n`` now need 199 and 78 ps of setup at SS
(1.2: -152 and -147 ps) at the first stage of their synchronizers. The
constraints bound the resets' assertion paths to one core cycle and time no
release at the port, so these arcs stay well inside it. The sign-off run
checks every port budget on the layout.

Scan chains
~~~~~~~~~~~

The chains keep their ports and clock trees. Chains 0 to 5 on ``clk`` hold
3,482, 3,482, 3,481, 3,481, 3,481 and 3,481 flops, chain 6 on ``clk_div2``
751 and chain 7 on ``clk_div4`` 234. Chains 0, 1 and 7 deliver their input
unchanged and chains 2 to 6 inverted. The order is in
``views/erx_scan_chains.txt``, and patterns built for earlier releases do not
fit.

Release 1.4
-----------

Release 1.4 changes only when the block holds credits back, and is laid out
anew. ``ID`` still reads 0x45525803: the registers, their reset values and
the function of every port are those of release 1.3.

- Direct packets reach ``min(1, F / 2B)`` of the link rate for every shape
  with a hub that spends its credits up to 12 cycles after it sees them,
  which keeps the credit loop within the 16 cycles of the specification,
  Credits. Where the host port sets the rate, the block now holds credits
  back in one cycle of four while a staging write queue holds two or more
  lines and fewer than 42 staging lines are free (release 1.3: every second
  cycle, from three lines and 34). The hub sees up to three credits in four
  cycles come back while the pacing holds. Its credit count and rules are
  unchanged.

The layout is the release 1.3 flow on the new RTL, with the same outline,
pins, power grid and floorplan scripts, and the hold recovery as its last
stage. The abstract equals that of releases 1.0 to 1.3 byte for byte. The
clock trees, the placement and the scan chains are new.

Timing models
~~~~~~~~~~~~~

Every path behind a port is placed anew, so a top must be timed again with
the 1.4 models. ``scripts/compare_liberty.py`` gives the largest changes
against 1.3, 1.4 minus 1.3, the largest in size over a bus:

.. list-table::
   :header-rows: 1

   * - Port and arc
     - SS
     - TT
     - FF
   * - ``host_rst_n`` setup
     - -194.1 ps
     - -139.1 ps
     - -103.8 ps
   * - ``evt_ready`` setup
     - +183.4 ps
     - +118.2 ps
     - +84.0 ps
   * - ``hw_addr`` clock to output
     - +164.6 ps
     - +113.0 ps
     - +82.1 ps
   * - ``hw_data`` clock to output
     - +135.6 ps
     - +87.5 ps
     - +60.3 ps
   * - ``core_rst_n`` setup
     - -118.2 ps
     - -80.5 ps
     - -61.4 ps
   * - ``scan_out`` clock to output
     - -115.2 ps
     - -73.6 ps
     - -53.1 ps

The sign-off run checks every port budget on the layout.

Scan chains
~~~~~~~~~~~

The chains keep their ports and clock trees. Chains 0 to 5 on ``clk`` hold
3,482, 3,482, 3,482, 3,481, 3,481 and 3,481 flops (one more than in 1.3, the
pacing phase), chain 6 on ``clk_div2`` 751 and chain 7 on ``clk_div4`` 234.
Chains 0, 1, 2 and 7 deliver their input unchanged and chains 3 to 6
inverted. The order is in ``views/erx_scan_chains.txt``, and patterns built for earlier
releases do not fit.
