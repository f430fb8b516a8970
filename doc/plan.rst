Challis-ERX specification
=========================

Challis-ERX is the expected-receive placement engine of one adapter port. It
takes packets from the link as 256-bit flits, checks each header against the
sequence state of its flow and the page descriptor of its token, and writes
the payload straight into host memory as 64-byte lines. A packet that fails a
check goes whole to the eager ring of its receive context, where software
handles it. The adapter has two instances, one per port.

The block is one flat level, ``erx``, in ASAP7 at 1.0 GHz, with 16 macros and
about 48,000 cells. Ports, formats, reason codes and registers are given in
the interface specification and are not repeated here.

Function
--------

Software matches a large message ahead of time and writes one token entry for
each page of the receive buffer, holding the page frame, page size,
generation and receive context. A packet names a flow, a token, a generation,
a sequence number, a byte offset and a length. When the flow expects the
packet and the token entry is valid for it, we place the payload at the
offset in the page (direct placement).

Otherwise the packet goes eager. Each of its flits, header included, is
written to a 32-byte slot of the context ring, and an eager event tells
software where it is. A flow whose check fails is marked diverting, and all
its packets go eager until a rollover brings it back in step. A rollover is a
packet with the next generation and sequence number 0. Software therefore
finds the whole stretch that was out of step in the ring, in arrival order.

A token entry carries its own generation, so a late packet for a page that
software has since reused does not match and goes eager. The 2,048 entries
are protected by a SEC-DED code. A corrected read is counted, and an
uncorrectable one sends the packet eager.

.. list-table::
   :header-rows: 1

   * - Unit
     - Group in ``erx``
     - Clock
     - Macros
   * - Link receive and credits
     - ``erx_receive``
     - clk
     -
   * - Header parser, CRC-32 over the flit
     - ``erx_receive``
     - clk
     -
   * - Flow checker with bypass
     - ``erx_receive``
     - clk
     - 2 fakeram_256x64
   * - Token lookup with SEC-DED
     - ``erx_receive``
     - clk
     - 8 fakeram_256x64
   * - Payload aligner
     - ``erx_place``
     - clk
     -
   * - Host-write gearbox and host port
     - ``erx_place``
     - clk, clk_div2
     - 2 fakeram7_64x256
   * - Eager diverter and ring state
     - ``erx_place``
     - clk
     - 2 fakeram_256x128
   * - Commands, events, AXI4-Lite registers
     - ``erx_cmd_event``
     - clk, clk_div2, clk_div4
     - 2 fakeregfile_64x64
   * - Dividers, clock muxes, reset synchronizers
     - ``erx_clock_reset``
     - clk, scan_clk
     -

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Clock
     - Access
   * - Token array, 2,048 x 64
     - fakeram_256x64
     - 8
     - clk
     - packet reads, command writes in cycles with no read
   * - Flow state, 256 x 128
     - fakeram_256x64
     - 2
     - clk
     - read slot and write-back slot in turn
   * - Eager buffer, 256 x 256
     - fakeram_256x128
     - 2
     - clk
     - flit writes first, reads in free cycles
   * - Host-write staging, 64 x 512
     - fakeram7_64x256
     - 2
     - clk
     - one write slot and one read slot per clk_div2 cycle
   * - Event queue, 64 x 128
     - fakeregfile_64x64
     - 2
     - write clk, read clk_div4
     - one write port, one read port

Staging macro A holds bytes 0 to 31 of each host line and macro B bytes 32 to
63. The fakeram timing views are typical only, so timing figures that rest on
them are estimates and carry a 10% derate.

``NUM_CONTEXTS`` is planned at 16 and accepted from 8 to 20. It sizes only the
ring registers and the ring state of each context. No datapath width, pipeline
stage or rate depends on it.

Pipeline and latency
--------------------

The pipeline from the link port to the staging and eager buffers does not
stall. Edges are rising edges of clk, counted from the edge that takes the
header flit at the port. Where a stage can wait, the table gives its earliest
and latest edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - RX
     - header flit registered at the port
   * - 1
     - LOOKUP
     - token bank captures the read address, flow state captures it at 1 or
       2 (read slot), first CRC fold
   * - 2 to 3
     - READ
     - macro outputs registered beside the macros, second CRC fold
   * - 3 to 4
     - CHECK
     - SEC-DED correction, flow bypass, compare and increment, CRC compare
   * - 4 to 5
     - STEER
     - route and host address from page frame and offset
   * - 5 to 6
     - ALIGN
     - rotation of the first payload flit
   * - 6 to 8
     - PACK
     - first 64-byte line with byte enables
   * - 7 to 10
     - STAGE
     - staging write in the write slot
   * - 8 to 11
     - READ OUT
     - staging read in the next read slot, one edge before a clk_div2 edge
   * - 9 to 12
     - HOST
     - host-write register loaded from the staging output at the clk_div2
       edge, and ``hw_valid`` rises

The flow state is single-ported. A free-running core toggle gives reads and
write-backs alternate cycles, and no alignment pulse moves it. A read is
registered beside the macros, the update is computed and registered in the
next cycle, and it is written back one cycle later. A second packet of the
same flow reads before that write lands, so it takes the update from the
update register. This bypass is the longest loop in the block and cannot be
pipelined.

The latency budget is 14 cycles from the edge that takes the header (edge 0)
to the edge that loads the packet's first line into the host-write register.
It applies without contention, which means the flits of the packet arrive back
to back, ``hw_ready`` is high, no beat is queued ahead at the host port and no
alignment pulse comes. The path without waits reaches HOST at edge 9, and each
wait adds to it.

.. list-table::
   :header-rows: 1

   * - Wait
     - Cycles
     - Cause
   * - Flow read slot
     - 0 or 1
     - the header missed the read phase of the toggle
   * - Second payload flit
     - 0 or 1
     - the first line needs bytes of both payload flits, which happens when
       the start offset within the line is below 32 and the length above 32
   * - Staging write slot
     - 0 or 1
     - one write slot per macro in each clk_div2 cycle
   * - clk_div2 phase of the read
     - 0
     - the read slot is the phase opposite the write slot, so the read after
       a write always falls one edge before a clk_div2 edge
   * - Host-write register
     - 0
     - loaded straight from the staging output at the HOST edge
   * - Total
     - 3
     - worst case 9 + 3 = 12 cycles

This leaves two cycles of the budget for one register stage that placement
may need. The first line of a packet is not held to merge with a later
packet, so line merging adds nothing. The beat is transferred at the next
clk_div2 edge, at edge 14 at the latest with ``hw_ready`` high.

The flow toggle and the staging slots both have a period of two cycles, and
their relative phase is set by the last core reset and any alignment pulse
since then. In one relative phase the three waits can all occur for one packet
and the worst case is 12. In the other the flow slot wait and the write slot
wait exclude each other and the worst case is 11. The bench therefore runs the
slowest pattern in both relative phases, switching between them with an
alignment pulse that moves clk_div2 by one cycle, and reports the larger
figure. We derive the worst case again from the RTL once it exists and compare
it with that figure.

Host port throughput
--------------------

The host port moves one 64-byte beat per clk_div2 cycle, which is 32 bytes
per ns, the same as the 256 bits per ns of the link. The link also carries
header flits, so a packet of whole lines cannot fill the port. Rate is lost
only to partial lines.

For a direct packet let ``o`` be the start offset within its first line
(host address mod 64), ``L`` the length and ``F = 1 + ceil(L / 32)`` the
number of flits. The payload touches ``n = ceil((o + L) / 64)`` lines, and
the packet costs the following beats at the host port.

- With no contiguous successor on the same flow it costs ``n`` beats.
- A contiguous successor on the same flow, with an open-line entry free for
  it, gives ``n - 1`` beats when ``n`` is at least 2 and ``(o + L) mod 64`` is
  not zero, since the last partial line is written with the first line of the
  successor. Otherwise the packet costs ``n`` beats.

A packet of ``B`` beats occupies the link for ``F`` core cycles and the port
for ``B`` clk_div2 cycles of two core cycles each, so the link runs at
``min(1, F / 2B)`` of its full rate. For 64-byte packets (one 32-byte
payload flit, ``F = 2``) this gives the following.

.. list-table::
   :header-rows: 1

   * - Offset ``o``
     - Lines ``n``
     - Beats, no successor
     - Beats, contiguous successor
   * - 0 to 32
     - 1
     - 1
     - 1
   * - 33 to 63
     - 2
     - 2
     - 1

A run of back-to-back 64-byte packets to one flow at contiguous offsets
therefore costs one beat per packet at any starting offset and runs at full
rate. The open-line table has four entries, one per flow, so up to four
interleaved flows with contiguous packets also run at full rate. A fifth flow
evicts an entry, and the evicted line is written alone as if its packet had no
successor. A line also waits no longer than ``CONTROL.flush_cycles``.

.. list-table::
   :header-rows: 1

   * - Traffic
     - ``F``
     - Beats per packet
     - Link rate
   * - 64-byte packets, one flow, contiguous, any offset
     - 2
     - 1
     - 100%
   * - 64-byte packets, two interleaved flows, each contiguous
     - 2
     - 1
     - 100%
   * - 64-byte packets of two flows at offsets 48 and 16, not contiguous
     - 2
     - 1.5
     - 67%
   * - 64-byte packets, all payloads straddling a line, not contiguous
     - 2
     - 2
     - 50%
   * - 96-byte packets at offset 48, not contiguous
     - 3
     - 2
     - 75%
   * - 4,096-byte payload at offset 0
     - 129
     - 64
     - 100%
   * - 4,096-byte payload at offset 16, no successor
     - 129
     - 65
     - 99.2%

The bound for payloads that straddle a line with no contiguous successor is
therefore set by the host port, and it falls to 50% when all payloads of
64-byte packets straddle. The block cannot do better, because the port has
the bandwidth of the link. Staging then fills and credits slow the link, and
no data is lost.

Credits
-------

The hub holds up to 16 credits and spends one on each flit. The block returns
the credit of a flit in the cycle after it takes the flit, unless credits are
held back. Sixteen credits keep the link at full rate as long as the whole
credit loop, this cycle included, is at most 16 cycles.

Each flit is charged, when it is taken at the port, one unit of each resource
that it may use. The units that its packet does not need are released once
STEER has decided the route.

.. list-table::
   :header-rows: 1

   * - Resource
     - Size
     - Charged
     - Released
   * - Staging lines, counting the write queues and open lines
     - 64 lines
     - one per flit
     - when the beat of the line is accepted at the host port
   * - Eager buffer
     - 256 flits
     - one per flit
     - when the ring beat of the flit is accepted at the host port
   * - Event entries
     - 64
     - one per header, one per command
     - when the event is transferred on ``evt_*``, or after the last flit of
       a packet that posts none

One unit per flit is enough. A direct packet touches
``ceil((o + L) / 64)`` lines, which is at most ``1 + ceil(L / 64)`` and so at
most ``F``. An eager packet takes one buffer entry and one ring slot per flit.
A packet posts at most one event. An open line keeps the staging line of its
packet until it is written.

A credit is returned only while each resource has more free units than there
are outstanding credits, that is, credits returned and not yet used by an
arriving flit. A command is accepted only under the same condition for event
entries. Whatever the hub sends can then be stored, so no flit, line or event
is dropped. With 16 outstanding credits against 64 lines, 256 flits and 64
events, the link runs freely until a resource is within 16 units of full.

The staging write queues need a separate rule, because they fill with
rate, not with occupancy. A macro gets at most ``ceil(F / 2)`` half-line
writes for a packet of ``F`` flits and has ``F / 2`` write slots in the cycles
the packet takes on the link. Its queue therefore grows by at most half a
line per packet with an odd number of flits, and three-flit packets grow it
fastest. Credits are held back while either queue holds more than one line.
After that, at most 24 flits can still reach PACK (16 outstanding credits and
8 in the pipeline ahead of it). They add at most four lines beyond the write
slots, plus one for the packet in progress, one for an evicted open line and
one for a write slot lost to a stretched clk_div2 level. Eight lines per
queue therefore cannot overflow.

The eager rate follows from the host port. Each eager flit becomes one 32-byte
ring beat, and the port takes one beat per clk_div2 cycle, so eager traffic
runs at one flit every second core cycle. The eager macros are single-ported,
and in each clk_div2 cycle they have two accesses, enough for the write of the
arriving flit and the read of the departing one. The buffer level then stays
constant and no credit is held, so eager traffic is sustained at 50% for as
long as ``hw_ready`` and ``evt_ready`` stay high. The smallest eager packets
(two flits) then post one event per clk_div4 cycle, which is also the rate of
the event port.

While ``rx_link_up`` is low the block takes no flit and returns no credit, and
the hub clears its count. When the memory clear ends, ``rx_link_up`` rises and
the block returns its 16 credits at one per cycle, ahead of credits owed for
new flits. The credit counters are core registers, so a core reset in the
middle of this starts it again at the next rise, and the hub cannot hold more
than 16.

Resets
------

The binding behaviour of each reset is in the interface specification,
Resets. Each reset port goes through a synchronizer and acts
synchronously in its domain, because the kit's scan flops have no reset pin.
Configuration, token and flow state live in the core domain, so a host or
command reset alone loses no configuration. No domain reset touches the
dividers.

- A core reset alone takes the link down within three cycles, drops all
  packets and commands in the core and empties the event queue. After release
  the block clears the eight token banks and the two flow-state macros in
  parallel, one row of each per cycle, so the clear takes 256 cycles. It
  writes all-zero words, which are invalid token entries with correct check
  bits and disabled flows. ``rx_link_up`` and ``cmd_ready`` stay low until the
  clear ends, and then 16 credits are returned. A beat held at the host port
  stays presented until it is accepted.
- A host reset alone stops the host port and the AXI4-Lite port. The core
  keeps the staged beats and eager flits, presents again a beat that was not
  accepted, and holds credits back while the port cannot drain.
- A command reset alone stops the command and event ports and clears both
  event queue pointers together, so the queued events are discarded. Event
  entries reserved by packets in the core stay reserved.

Divided clocks and alignment
----------------------------

The dividers sit at the clock root, clocked by the root net ahead of the core
tree, and the generated clocks are defined on the clock mux outputs. When
``clk_align`` is sampled high at edge ``k``, both divided clocks rise at edge
``k + 8``. A pulse that disagrees with the current phase stretches the current
high or low level by whole clk cycles and does not shorten one.

The divider decides each rising edge two clk cycles ahead and announces it on
``div2_rise_in2`` and ``div4_rise_in2``, then on ``div2_rise_next`` and
``div4_rise_next`` in the cycle that ends with the edge. An announced edge
always comes, since a pulse takes effect eight cycles after it is sampled.

A stretch cannot shorten a timed path, for three reasons.

- Each divided edge stays on a rising edge of clk.
- Consecutive rising edges of a divided clock are not closer than its
  period, so a path between divided registers keeps at least its timed
  interval.
- A rising edge of clk_div4 is always also a rising edge of clk_div2, also
  while the phase moves, so a path between the two divided clocks keeps its
  2 ns.

A path from a core register into a divided register is launched for an
announced edge and is stable for the whole core cycle before it. If the edge
comes later than the core logic last expected, the path only gains time.

Staging reads are issued only for announced clk_div2 edges. The read address
is driven while ``div2_rise_in2`` is high, the macro captures it at the edge
before the clk_div2 edge, and the host-write register loads the output at that
edge. No access to the macro falls between the read and the load, so the
register cannot take an output from another access or from a cycle with no
read. Eager buffer reads for the host port follow the same rule.

Commands and ordering
---------------------

A flow write or flow read enters the flow checker as a pseudo-header in a read
slot that no header needs. It passes CHECK, loads the update register and
writes back in the next write-back slot. Commands and packets of a flow
therefore take effect in pipeline order, and a write of single fields loses
no update to a packet in flight. At full rate with the smallest packets all
read slots are taken, so a command that has waited holds credits back until a
slot opens. At most 16 more flits arrive before one does.

A token write stores the entry in a cycle when its bank has no read, and then
sends a fence down the pipeline behind the packets whose headers came before
it. These are the packets that may have read the old entry. The fence is done
when all host writes of those packets have been accepted at the host port.
Open lines of those packets are flushed rather than waiting for a successor.
Only then is the completion event posted, because software may reuse the page
as soon as it sees the event, and no write to the page may still be pending.
With ``hw_ready`` low the fence waits, and ``cmd_ready`` stays low meanwhile.

A header with a bad CRC has no field trusted. The CRC result is ready at
CHECK, and both the load of the update register and the bypass are enabled by
it, so the header changes no flow state and no later packet sees an update
from it. The packet is then discarded whole.

Each packet reserves an event entry when its header is taken, and each
command reserves one before it is accepted, from the same count.
``cmd_ready`` is low while no entry can be set aside. A command cannot take an
entry that a credited flit may need, and no event is lost.

Floorplan
---------

The core is a 1.6:1 rectangle at 54% utilization with the macros counted. The
macro sizes below agree with the LEF views of the kit. Each macro has all its
signal pins on M4 along its west edge when unmirrored, and its supply stripes
on M4.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
     - Signal pins
   * - fakeram_256x64
     - 16.72 x 42
     - 702.24
     - 10
     - 7,022.40
     - 139
   * - fakeram_256x128
     - 16.72 x 84
     - 1,404.48
     - 2
     - 2,808.96
     - 267
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 1,556.10
     - 2
     - 3,112.20
     - 521
   * - fakeregfile_64x64
     - 8.36 x 28
     - 234.08
     - 2
     - 468.16
     - 208
   * - Total
     -
     -
     - 16
     - 13,411.72
     -

The core area is ``A = (13,412 + cell area) / 0.54``, with width
``sqrt(1.6 A)`` and height ``sqrt(A / 1.6)``. The first estimate of about
6,830 um2 of cells gives 37,485 um2, a core of 245 x 153 um, with the macros
taking 36% of it. The outline is fixed at RTL freeze. The floorplan script
then computes it from the synthesized cell area in the same way, rounding the
height to whole rows (0.27 um) and the width to whole sites (0.054 um), and
the frozen outline joins the sign-off limits.

Coordinates below are lower-left corners in um from the south-west corner of
the 245 x 153 um core. The token row and the eager column stand against the
north edge, and the east token pairs and the event queue against the east
edge, so they follow the outline when it is frozen. ``MY`` is mirrored about
the vertical axis, which puts the pins on the east edge.

.. list-table::
   :header-rows: 1

   * - Macros
     - Corners (x, y)
     - Orientation
     - Pins face
   * - Staging A, B
     - A (54.00, 38.00), B (115.00, 38.00)
     - A ``MY``, B ``R0``
     - the 27.75 um gearbox channel between them
   * - Eager buffer
     - (0.00, 69.00), (26.72, 69.00)
     - both ``MY``
     - east, into 10 um channels
   * - Token banks, west pairs
     - (53.44, 111.00), (80.16, 111.00), (96.88, 111.00), (123.60, 111.00)
     - ``MY``, ``R0``, ``MY``, ``R0``
     - the 10 um channel inside each pair
   * - Token banks, east pairs
     - (158.12, 111.00), (184.84, 111.00), (201.56, 111.00), (228.28, 111.00)
     - ``MY``, ``R0``, ``MY``, ``R0``
     - the 10 um channel inside each pair
   * - Flow state
     - (160.00, 52.00), (186.72, 52.00)
     - ``MY``, ``R0``
     - the 10 um channel between them, which holds the flow checker
   * - Event queue
     - (236.64, 38.00), (236.64, 66.00)
     - both ``R0``
     - west

- The south band, 35 um high across the core, holds the host-write registers
  at the west, the link port registers and parser in the middle and the
  command and event logic at the east. The aligner and gearbox sit in the
  channel between the staging macros, since each staging macro has 521 pins
  on its 46.8 um edge.
- Token results are 64 bits and flow results 128, so the token row can stand
  at the north edge. The flow-state pair stands in the middle, because the
  bypass loop runs through its read data.
- The clock pin, root mux, dividers and divided-clock muxes sit in the gap
  between the west and east token pairs, near the middle of the north edge.
  The AXI4-Lite pins are east of it, routed over the token row on M5 to M7,
  and the register logic sits below the row.
- Along the north edge the eager column (43.44 um), its 10 um channel and four
  token pairs of 43.44 um take 227.2 um. At 245 um this leaves 17.8 um for the
  clock gap. The row needs at least a 10 um gap, so a width of 237.2 um, which
  holds while synthesis gives at least about 5,580 um2 of cells.
- Along the west edge the south band and the eager column take 35 + 84 =
  119 um of 153, which leaves 34 um between them for the eager diverter.
- In the middle the band, staging (38 to 84.8) and the token row (111 to 153)
  leave a 26.2 um channel under the row. The flow-state pair (52 to 94) keeps
  17 um to the row and the event queue (38 to 94) keeps 17 um.

Macros are placed only as ``R0`` or ``MY``, since their pins are on M4 along a
vertical edge. They block M1 to M4, so M5 to M7 route over them. A gap between
macros is either closed or at least 10 um wide. The floorplan check in CI also
fails on a row segment beside a macro without a tap cell, because short rows
beside macros can be left without taps.

The south edge carries the hub's buses in its fixed order, west to east, on
the vertical layers M3, M5 and M7 in turn. The spans below assume one pitch
along the whole edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Span (um)
   * - Host write (``hw_*``)
     - 642
     - 0 to 135.2
   * - Link receive (``rx_*``)
     - 261
     - 135.2 to 190.2
   * - Command and event (``cmd_*``, ``evt_*``)
     - 260
     - 190.2 to 245
   * - Total
     - 1,163
     - pitch 0.211

Each of the three layers then carries one pin per 0.63 um, which leaves at
least 17 M3, 13 M5 or 9 M7 tracks per pin. The north edge carries the other
138 pins. The scan pins (19) are at the west, clock, alignment and resets (5)
at the clock gap and AXI4-Lite (114) east of it, on M5 and M7 where they cross
the token row.

Clocks and timing
-----------------

Three clock trees start at the root. SRAM clock pins hang on the core tree.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - clk insertion delay
     - at most 350 ps
   * - clk_div2 and clk_div4 insertion delay, divider included
     - at most 420 ps
   * - Skew within each clock
     - 80 ps
   * - Divided-clock registers of crossing pairs
     - within about 40 ps of the mean clk arrival
   * - Setup uncertainty
     - 3% of the period (30, 60 and 120 ps)
   * - Hold uncertainty
     - 10 ps
   * - Corners
     - SS 0.63 V 100 C with 5% OCV, hold also at FF
   * - SLVT cells
     - at most 32% of cells

Crossing pairs get the same 80 ps skew limit as registers within one clock.
Core registers lie within 40 ps of the mean of their tree, so a divided
register within 40 ps of that mean is within 80 ps of any core register. The
divider adds about 100 ps at SS (89 to 110 ps) on the divided side only, so
the divided trees are built about that much shorter than the core tree below
the divider. With the core tree at 350 ps, a divided tree of 420 ps would sit
70 ps late and leave almost no hold margin on the 576-bit path from staging to
the host-write register, so 420 ps is only a ceiling for registers that cross
no domain. Our skew script measures skew within each clock and at each
crossing pair, at SS and at FF.

All paths among clk, clk_div2 and clk_div4 are timed. No path is cut and no
multicycle path is planned.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry only power. The grid runs from
the M1 rails through M5 and M6 straps to an M8 and M9 mesh, with the supply
pins of the block on M9. The M4 supply stripes of the macros join the M5
straps. Static IR drop must stay within 2% of the supply on each rail.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power per accessed macro
     - All accessed
   * - fakeram_256x64
     - 10
     - 2 mW
     - 20 mW
   * - fakeregfile_64x64
     - 2
     - 2 mW
     - 4 mW
   * - fakeram_256x128
     - 2
     - 3 mW
     - 6 mW
   * - fakeram7_64x256
     - 2
     - 3 mW
     - 6 mW
   * - Total
     - 16
     -
     - 36 mW

The memory clear accesses all ten 256x64 macros at once, so the analysis
takes all macros as accessed. Standard-cell power comes from the activity of
the workload run.

Verification
------------

The self-checking testbench is written from this specification and the
interface specification. It checks the bytes written to host memory, the
events and the register reads against the reference model. It prints
three figures, which the sign-off limits hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured on
   * - ``direct_rate_pct``
     - at least 100
     - back-to-back 64-byte packets to one flow at offset 48, ``hw_ready``
       high, flits taken per core cycle over the run
   * - ``eager_rate_pct``
     - at least 50
     - back-to-back eager packets, ``hw_ready`` and ``evt_ready`` high
   * - ``first_write_cycles``
     - at most 14
     - the slowest pattern (late flow slot, first line needing the second
       payload flit, missed write slot) in both relative phases

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``workload``
     - sustained direct then eager traffic, the latency pattern, and the
       activity for power
   * - ``model``
     - long random traffic against the reference model
   * - ``random``
     - bad CRCs, bad lengths, early and late ``rx_eop``, disabled flows and
       flipped token bits among good packets
   * - ``commands``
     - flow and token commands between packets of one flow, token writes with
       ``hw_ready`` low, unknown opcodes
   * - ``events_full``
     - ``evt_ready`` held low under error traffic and commands
   * - ``core_reset``, ``host_reset``, ``cmd_reset``
     - each domain reset alone in mid-traffic, then an access in the first
       cycle after the port's ready (or ``rx_link_up`` and a credit) rises,
       with credits counted by the link model
   * - ``align``
     - disagreeing alignment pulses in mid-traffic at each phase
   * - ``straddle``
     - 96-byte packets of two flows at offset 48, and 64-byte packets of two
       flows at offsets 48 and 16, with the rate reported against the bound
   * - ``ring_full``
     - one ring full or disabled while other contexts run, and bad-CRC
       headers between packets of two flows

The flow-sequence protocol and the flow-state pipeline are model-checked in
Murphi before the flow checker's RTL is written, and ``make model`` runs both
outside CI. The protocol model has the hub's packets, rollovers and flow
commands as messages, and a message that a state does not expect is an error.
The pipeline model steps cycle by cycle through the read slot, the update
register, the bypass and the write-back, with pseudo-header commands and CRC
failures, and with only the waits and the bypass described above. Both check
ownership, data, order and deadlock at the smallest size where requests
collide. Their findings and the choices made in writing them will be listed
in this section, and each counterexample becomes a bench case.

Short project scripts cover the rest.

- A short four-state simulation in which no control output is unknown after
  each reset.
- A scan shift simulation through each of the eight chains.
- A crossing report listing all paths among the three functional clocks as
  timed, with its worst slack.
- A simulation of the routed netlist showing that both divided clocks rise on
  edge ``k + 8`` after reset and after every pulse.
- The skew script, and the floorplan check in CI (utilization, keep-outs, pin
  sides, macro orientation, tap cells, chains and routing layers).
