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
and its supply pins are on M9. The chip joins them from its own M9 or above.

Clocks
------

The chip distributes only the root clock ``clk`` and the one-cycle alignment
pulse ``clk_align``. The block makes ``clk_div2`` and ``clk_div4`` itself, and
the hub and the command processor make theirs from the same root and the same
pulse, so all three sides see one phase. After a pulse sampled at ``clk`` edge
``k``, both divided clocks rise at edge ``k + 8``. The chip must pulse
``clk_align`` at least once while the block is in reset, and may pulse it
again at any time.

The divided-clock ports are timed against the block's own divided clocks. The
chip times them with the same budgets as the specification's port delays, from
the mean clock arrival at the block's port registers. The Liberty model in
the hand-off covers all three functional clocks.

``scan_clk`` is used only in shift mode, with ``scan_mode`` and ``scan_en``
high. Both must be low in functional mode.

Resets
------

Each of ``core_rst_n``, ``host_rst_n`` and ``cmd_rst_n`` is asserted
asynchronously and released inside the block. They may be applied separately.
After a core reset the block clears its token and flow memories for 256
cycles before ``rx_link_up`` rises. The hub must clear its credit count while
``rx_link_up`` is low and then count the 16 credits that the block returns.

Power
-----

The static IR-drop limit of 2% per rail holds for the block alone, fed at its
M9 pins. In the chip the drops of the chip grid and of the block add, so the
chip's own share must leave the block's measured drop inside the chip's total
budget.

Hand-off views
--------------

``make handoff`` builds the views from the signed-off database: GDS, LEF, a
Liberty timing model for each corner written from the block's SDC without its
driving-cell lines, the SDC of each mode, the gate-level netlist, SPEF, and
the pin file as built.
