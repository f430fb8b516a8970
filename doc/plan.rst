Challis-ERX specification
=========================

Challis-ERX is the expected-receive placement engine of one adapter port. It
takes packets from the link as 256-bit flits, checks each header against the
sequence state of its flow and the page descriptor of its token, and writes
the payload straight into host memory as 64-byte lines. A packet that fails a
check goes whole to the eager ring of its receive context, where software
handles it. The adapter has two instances, one per port.

The block is one flat level, ``erx``, in ASAP7 at 1.0 GHz, with 16 macros.
The RTL synthesizes to 60,663 cells, which is the planned size (see Size).
Ports, formats, reason codes and registers are given in the interface
specification and are not repeated here.

Function
--------

Software matches a large message ahead of time and writes one token entry for
each page of the receive buffer, holding the page frame, page size,
generation and receive context. A packet names a flow, a token, a generation,
a sequence number, a byte offset and a length. When the flow expects the
packet and the token entry is valid for it, the block places the payload at
the offset in the page (direct placement).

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
   * - Payload aligner and open-line table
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
     - packet reads, command writes in cycles with no read of the bank
   * - Flow state, 256 x 128
     - fakeram_256x64
     - 2
     - clk
     - read slot and write-back slot in turn
   * - Eager buffer, 256 x 256
     - fakeram_256x128
     - 2
     - clk
     - writes through a two-entry queue, reads for the host port
   * - Host-write staging, 64 x 512
     - fakeram7_64x256
     - 2
     - clk
     - writes through a two-line queue per macro, one read per clk_div2
       cycle
   * - Event queue, 64 x 128
     - fakeregfile_64x64
     - 2
     - write clk, read clk_div4
     - one write port, one read port

Staging macro A holds bytes 0 to 31 of each host line and macro B bytes 32 to
63. The fakeram timing views are typical only, so timing figures that rest on
them are estimates and carry a 10% derate.

``NUM_CONTEXTS`` is accepted from 8 to 20 and is set to 8 in ``erx``. It sizes
only the ring registers and the ring state of each context. No datapath
width, pipeline stage or rate depends on it.

Size
----

The planned size is the measured one, 60,663 standard cells and 16 macros at
``NUM_CONTEXTS`` = 8 in the synthesis of run 4. This is 26% over the plan's
estimate of about 48,000 cells, and the 10,057.7 um2 of cell area is 47% over
the estimated 6,830 um2. The design was neither padded nor cut to meet the
estimate. ``NUM_CONTEXTS`` is 8 because it is the accepted value nearest that
estimate.

The sign-off limits lock 96,000 cells. This figure is a ceiling and not a
plan. It was set at twice the estimate, because synthesis settings alone move
the count by half, and the size check allows 1.5 times it (144,000
synthesized cells). The block stands at 63% of the locked figure.

The table gives the count by unit from the synthesized netlist of run 4
(``scripts/cells_by_unit.py``). Registers, macros and clock gates keep their
hierarchical names in the netlist, so their counts are exact. The logic
between them is flat, and the script gives each logic cell the unit of the
registers or macros that it feeds, so the split of logic cells is an
estimate. A group's own row holds its registers and the glue between its
units. The plan gave no estimate by unit, only the totals above.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Cell area (um2)
     - Macros
   * - ``erx_link_rx``
     - 334
     - 275
     - 85.8
     -
   * - ``erx_header_parser``
     - 1,880
     - 186
     - 291.3
     -
   * - ``erx_flow_checker``
     - 1,686
     - 405
     - 237.2
     - 2
   * - ``erx_token_lookup``
     - 2,643
     - 648
     - 390.7
     - 8
   * - ``erx_steer``
     - 5,682
     - 2,271
     - 934.2
     -
   * - ``erx_receive``, own
     - 277
     - 91
     - 41.6
     -
   * - Receive group
     - 12,502
     - 3,876
     - 1,980.8
     - 10
   * - ``erx_payload_aligner``
     - 2,720
     - 577
     - 404.2
     -
   * - ``erx_open_lines``
     - 7,088
     - 3,020
     - 1,312.1
     -
   * - ``erx_host_gearbox``
     - 15,737
     - 6,247
     - 2,910.7
     - 2
   * - ``erx_eager_diverter``
     - 13,024
     - 3,833
     - 2,049.1
     - 2
   * - ``erx_host_port``
     - 2,415
     - 649
     - 362.7
     -
   * - ``erx_place``, own
     - 1,420
     - 134
     - 206.9
     -
   * - Placement group
     - 42,404
     - 14,460
     - 7,245.7
     - 4
   * - ``erx_command_port``
     - 693
     - 200
     - 98.8
     -
   * - ``erx_event_queue``
     - 790
     - 155
     - 101.9
     - 2
   * - ``erx_axil_slave``
     - 372
     - 106
     - 50.7
     -
   * - ``erx_registers``
     - 3,853
     - 918
     - 571.5
     -
   * - Command and event group
     - 5,708
     - 1,379
     - 822.9
     - 2
   * - ``erx_clock_reset``
     - 49
     - 19
     - 8.3
     -
   * - Total
     - 60,663
     - 19,734
     - 10,057.7
     - 16

With no estimate by unit the excess cannot be split exactly, but it lies
mostly in the placement group, which holds 70% of the cells and 14,460 of the
19,734 registers. Most of these registers are tables with one entry per line
or packet, held in flip-flops. The gearbox keeps the host address and byte
range of each of the 64 staging lines (4,480 registers), the open-line table
keeps five 512-bit lines (2,560), and the eager diverter keeps 64 packet
records of slot, context, reason and count (2,112). In the receive group the
largest part is the steer unit's five-stage delay line of 256-bit flits.
Registers take 57% of the cell area, so the area ran further over the
estimate than the count did.

The count grows with ``NUM_CONTEXTS`` through the ring registers in
``erx_registers`` and the ring state in the eager diverter. The counts at 16
and 20 come from the same synthesis script and settings as run 4, which gave
run 4's netlist again at 8, and were not laid out.

.. list-table::
   :header-rows: 1

   * - ``NUM_CONTEXTS``
     - Cells
     - Registers
   * - 8 (run 4)
     - 60,663
     - 19,734
   * - 16
     - 65,929
     - 20,510
   * - 20
     - 67,858
     - 20,898

The first synthesis of the whole block, with 16 contexts and an earlier RTL,
gave 60,797 cells, and the floorplan figures below come from it.

Pipeline and latency
--------------------

The pipeline from the link port to the staging and eager buffers does not
stall. Edges are rising edges of clk, counted from edge 0, which loads the
header flit into the port register. The latency figure
(``first_write_cycles``) counts from edge 0 to the first clk edge at which
``hw_valid`` is sampled high with the packet's first line. It is held to at
most 14 without contention, which means the flits of the packet arrive back
to back, ``hw_ready`` is high, no beat is queued ahead at the host port and no
alignment pulse comes.

The flow state is single-ported. A free-running core toggle gives reads and
write-backs alternate cycles, and only a core reset moves it. A read is
registered beside the macros, the check result is registered in the update
register in the next cycle, and it is written back one cycle later. A second
packet of the same flow reads before that write lands, so it takes the state
from the update register. The check compares against the read data and the
update register at once, and the bypass select only picks the result. The
update register keeps the counts as value plus increment flag, so no adder
sits in the loop. A synthesis of the receive group at a 700 ps target gave
this loop as 10 gates and about 665 ps with setup (an estimate, before
placement). It is still the longest loop in the block and cannot be
pipelined.

The plan set out the following stages. The RTL keeps the edges and splits
some of the work differently, as the next subsection shows.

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
     - staging write
   * - 8 to 11
     - READ OUT
     - staged beat ready for the host register
   * - 9 to 12
     - HOST
     - host-write register loaded at a clk_div2 edge, ``hw_valid`` rises

As built
~~~~~~~~

In the receive group ``w`` is the slot wait of the header, 0 or 1 for legal
traffic. A header reads at edge 1 when it is in the port register during a
read slot, at 2 after one cycle of wait, and at 3 when the slot is taken by
the header just before it. The last case needs a one-flit packet, which only
malformed framing gives, and it then lasts until headers come more than two
cycles apart. A waiting header is held in one of two places, one for each
length of wait.

.. list-table::
   :header-rows: 1

   * - Step
     - Edge
     - Note
   * - Token bank read
     - 1
     - every header reads its bank
   * - Token word registered beside its bank
     - 2
     - the other banks' registers are cleared, so correction starts with an OR
   * - Corrected entry and syndrome registered
     - 3
     - error flags come from the weight of the registered syndrome
   * - ECC counter pulses
     - 4
     -
   * - CRC first fold, four 32-bit partial words
     - 1
     -
   * - CRC syndrome registered
     - 2
     - compared in the check cycle
   * - Flow state read
     - 1 + w
     -
   * - Flow read data registered
     - 2 + w
     -
   * - Check result in the update register
     - 3 + w
     -
   * - Write-back
     - 4 + w
     - always a write slot, since read to write-back is 3 cycles
   * - Header in the steer register (edge S)
     - 4 + w
     - payload flits take the same delay

In this Hsiao code every weight-3 byte is a data column, so the flags need
only an 8-bit weight test (weight 1 or 3 is correctable). They stay aligned
with the token entry at steer.

Payload flits go through the same five-stage delay line and leave with the
delay of their header. A flit whose packet might still end is held in steer
until the next flit arrives, so that the packet is framed exactly. The line
gives 3 to 5 cycles of look-ahead, so with back-to-back flits nothing is held.

In the placement group edges count from S, the edge that loads the header
into the steer register.

.. list-table::
   :header-rows: 1

   * - Step
     - Edge
   * - Header in the align register, first ring-reservation stage of an eager
       header
     - S + 1
   * - Payload flit 0 rotated (five-level byte rotator) with its byte mask,
       open-line lookup of the header, eager reservation decided
     - S + 2
   * - First line in the staging write queues
     - S + 3, or S + 4 when the first line needs payload flit 1
   * - Line written to its macros and registered beside them as the staged
       beat, at the next edge that is not a clk_div2 edge
     - S + 4 to S + 6
   * - Host register loaded from the staged beat at the next clk_div2 edge,
       ``hw_valid`` high
     - S + 5 to S + 7

The first line needs payload flit 1 when its start offset within the line is
below 32 and the length above 32.

The worst case for legal traffic is S = 5, a first line that needs flit 1
(queued at 9), and edge 10 a clk_div2 edge (staged at 11). The host register
then loads at edge 12, and ``hw_valid`` is first sampled high at edge 13. The
flow toggle and clk_div2 both have a period of two cycles, and their relative
phase is set by the last core reset and any alignment pulse since. The slot
wait and the missed edge come together in only one relative phase. In the
other the worst case is one edge less.

The bench runs the slowest pattern in both relative phases and reports
``first_write_cycles`` = 13 (``make test``, workload run), which agrees with
the derivation. This leaves one cycle of the limit for a register stage that
placement may need. The first line of a packet is never held to merge with a
later packet, so line merging adds nothing.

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
rate. The open-line table holds one line under assembly and four entries
keyed by flow, so up to four interleaved flows with contiguous packets also
run at full rate. A flow that finds the entries and the line under assembly
all holding open lines of other flows evicts an entry, and the evicted line is
written alone as if its packet had no successor. Each entry keeps its address,
last byte, data, age and a fence flag. A line whose age has reached
``CONTROL.flush_cycles``, or whose fence flag is set, is flushed in the next
cycle in which nothing else is written and at least 28 staging lines are
free.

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
   * - 96-byte payloads at offset 48, not contiguous
     - 4
     - 3
     - 67%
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

The bench measures these rates on the whole block. The ``straddle_rate`` run
sends 600 packets of two flows that alternate with no contiguous successor and
counts host beats; ``workload`` and ``straddle`` give the contiguous cases,
with the link rate only. In the sign-off run of release 1.3 (run 18, Layout
runs):

.. list-table::
   :header-rows: 1

   * - Traffic
     - Host beats per packet
     - Link rate
     - Bound
   * - 64-byte packets, one flow at offset 48, contiguous (``workload``)
     -
     - 100%
     - 100%
   * - 64-byte packets of two flows at offsets 48 and 16, each contiguous
       (``straddle``)
     -
     - 100%
     - 100%
   * - 64-byte packets of two flows at offsets 48 and 16, not contiguous
     - 1.5
     - 67%
     - 66%
   * - 64-byte packets, all payloads straddling a line, not contiguous
     - 2
     - 50%
     - 50%
   * - 96-byte payloads of two flows at offset 48, not contiguous
     - 3
     - 66%
     - 66%
   * - Eager packets of two flits (``workload``)
     -
     - 50%
     - 50%

The bench computes the bound in whole percent, so two thirds read 66 there
against 67 in the table above.

The ``shape_rate`` run sends 600 back-to-back packets of one flow for each
shape below, each packet on a fresh line with no contiguous successor, and
measures the link rate between packets 100 and 500 against ``min(1, F / 2B)``,
which it must reach to within 1%. It also counts one beat per line. On the
release 1.3 copy (``make test`` at the commit that added the run) every shape
reached its rate:

.. list-table::
   :header-rows: 1

   * - Payloads
     - ``F``
     - ``B``
     - Link rate
     - Bound
   * - 64 bytes at offsets 48, 8, 16 and 56
     - 3
     - 2
     - 0.752
     - 0.750
   * - 64 bytes at offset 32, 40 bytes at offset 40
     - 3
     - 2
     - 0.751
     - 0.750
   * - 48 bytes at offsets 24 and 56
     - 3
     - 2
     - 0.752
     - 0.750
   * - 96 bytes at offset 48
     - 4
     - 3
     - 0.667
     - 0.667
   * - 128 bytes at offset 16
     - 5
     - 3
     - 0.833
     - 0.833
   * - 32 bytes at offset 0, 64 bytes at offset 0, 200 bytes at offset 40
     - 2, 3, 8
     - 1, 1, 4
     - 1.000
     - 1.000

The ``flows_rate`` run sends 600 back-to-back 64-byte packets of several
contiguous flows in turn and counts host beats against the rule above.
``make test`` runs it, and on release 1.3 it gave these figures:

.. list-table::
   :header-rows: 1

   * - Traffic
     - Host beats
     - Link rate
   * - Four flows from offsets 48, 40, 56 and 36
     - 600 for 600 packets
     - 100%
   * - One flow from offset 16
     - 601 for 600 packets
     - 100%
   * - Five flows, the four above and 60
     - 600 for 600 packets
     - 100%
   * - Six flows, the five above and 44
     - 667 for 600 packets
     - 94%
   * - Ten 4,096-byte payloads at offset 16, no successor
     - 65 each
     - 100%

Five flows run at full rate, one more than the table's four entries promise,
because the line under assembly keeps the fifth open line between packets.
Eviction starts at six flows. The specification guarantees four, and the run
checks five and six only against the beats with every open line merged and
with none merged, and against the host port's bound. The ten long payloads are
too few for credits to slow the link, so their rate is not a bound check; the
beat count is.

Credits
-------

The hub holds up to 16 credits and spends one on each flit. Sixteen credits
keep the link at full rate as long as the whole credit loop is at most 16
cycles. While ``rx_link_up`` is low the block takes no flit and returns no
credit, and the hub clears its count.

``rx_link_up`` rises at the edge after the 256-cycle memory clear ends. A
counter of owed credits is loaded with 16 as the link comes up and gains one
for each flit taken. One credit is returned in each cycle in which the count
is above zero, unless ``hold_credits`` is high or a flow command waits (see
Commands and ordering). The counter is a core register, so a core reset in
the middle starts it again at the next rise, and the hub cannot hold more
than 16.

Credits are held while any buffer has fewer free units than a fixed reserve.
The reserve covers every flit that can still arrive once the hold is seen at
the link port.

.. list-table::
   :header-rows: 1

   * - Resource
     - Size
     - Units
     - Credits held below
   * - Staging lines, write queues included
     - 64
     - at most one line per flit
     - 26 free
   * - Eager buffer
     - 256 flits
     - one per eager flit
     - 26 free
   * - Eager packet records
     - 64
     - one per eager packet
     - 26 free
   * - Event entries
     - 64
     - one per header, one per command
     - 20 free

The reserve of 26 is the 16 credits, 6 flits in the receive pipeline (steer
included), 2 in placement ahead of allocation and 2 response cycles (the
registered ``near_full`` and the registered credit). One line per flit is
enough because a header writes at most one line (a non-contiguous open line
of its flow, or an evicted entry) and a payload flit at most one. Timed and
fence flushes are paid for by no flit, so they run only with at least 28
lines free (the reserve plus two, because the room flag is one cycle old).
The event margin is derived under Events and counters.

The ``reserve_full`` run fills each of the three stores with ``hw_ready`` low,
in one stream and in two bursts, the second sent when the hub holds all 16
credits again, so that the hold meets the largest burst that the credits
allow. With a reserve of 14 it loses staging lines and eager buffer entries.
Each eager packet in the block also holds an event entry, counted from its
header until its event is read out, so freed no earlier than its record,
which is freed when the event enters the queue. Entries hold credits from 20
free (Events and counters), so the records never overflow, and no run can
tell their reserve of 26 from a smaller one.

The write queues fill with rate, not with occupancy. Each staging macro has
a queue of six lines, and the eager buffer one of two flits. A write takes
any cycle without a read, and a read is not issued while a queue that it
needs is full, so a queue cannot overflow, but a write that takes a read slot
loses a beat at the host port for good.

Where the host port sets the rate and every line of a packet has a half in
the same staging macro (64-byte payloads at offset 48, for example), that
macro needs every write slot that the reads leave, one per clk_div2 cycle.
While credits are out the link brings up to two such halves in three cycles,
so the queue grows by about one line in six cycles. Such a packet spans at
least two lines with a payload of more than 32 bytes, so its
``min(1, F / 2B)`` is at least 0.75 (F = 3, B = 2), and for every such shape
a link at 0.75 flits a cycle brings that macro at most one half per write
slot. Credits are therefore also held in one cycle of four while a staging
queue holds two or more lines and fewer than 42 staging lines are free (the
reserve plus 16). The paced link runs at 0.75 at most, so the queue does not
grow while the pacing holds, whenever the hub spends its credits, and the
staging reserve slows the link further where it must. The queue grows only
while the link is not paced: from below two lines, and while the free lines
swing above 42, until the hold reaches the queue. That takes about 14 cycles
(the two response cycles, the hub and the receive and placement pipeline)
plus the time the hub keeps a credit before it spends it, at most 12 cycles
within a credit loop of 16, so the queue climbs at most about four lines past
the two at which the hold begins. Six lines hold that climb (the bench's hub,
spending credits 0 to 12 cycles late, took a queue to five), and a write then
never takes a read slot. A queue that runs empty only leaves a write slot
unused while staging still holds lines for the port. Away from the reserve,
where staging still has room for a burst, the link is not slowed.

Eager flits become one 32-byte ring beat each, and the port takes one beat
per clk_div2 cycle, so eager traffic runs at one flit every second core
cycle. While at least 4 eager flits wait for read-out, credits are also held
in every second cycle. The link then settles at one flit every second cycle,
which the eager macros take with one write and one read per clk_div2 cycle,
instead of arriving in bursts that would take the read slots. Eager packets
of two flits then post one event per clk_div4 cycle, which is also the rate
of the event port. Eager packets of one flit (a header with ``rx_eop``) can
post up to two per clk_div4 cycle, so their events wait in the queue, and
credits are held once fewer than 20 entries are free (Events and counters).

Resets
------

The binding behaviour of each reset is in the interface specification, Resets.
Each reset port goes through a synchronizer, which asserts at once and
releases on the second clock edge. The reset then acts synchronously in its
domain, because the kit's scan flops have no reset pin. Configuration, token
and flow state live in the core domain, so a host or command reset alone loses
no configuration. No domain reset touches the dividers.

A ready or valid output falls at the latest at the first rising edge of its
own clock after the reset is asserted. It can therefore still be sampled
high at that edge, where no transfer is taken except on the AXI4-Lite port at
a core reset alone, and is low from the second edge on.

- A core reset alone takes the link down within three cycles, drops all
  packets and commands in the core and empties the event queue. After release
  the block clears the eight token banks and the two flow-state macros in
  parallel, one row of each per cycle. It writes all-zero words, which are
  invalid token entries with correct check bits and disabled flows.
  ``rx_link_up`` and ``cmd_ready`` stay low until the clear ends, so
  ``rx_link_up`` rises no earlier than 256 cycles after release. Then 16
  credits are returned. A beat held at the host port stays presented until
  it is accepted, and the core does not count it again. The host register
  loads no other beat while the core is in reset, and the event output
  register is cleared by the core reset itself, because a divided-clock edge
  that is also the first core edge of the reset still sees the core's
  registers as they were before it.
- A core reset alone holds the AXI4-Lite readies low. A handshake at the
  first clk_div2 edge after the reset is asserted is still taken. An access
  taken then or before stays in the slave's clk_div2 registers and completes
  after the core leaves reset, and a response already presented stays until
  it is taken.
- A host reset alone stops the host port and the AXI4-Lite port. The core
  keeps the staged beats and eager flits, presents again a beat that was not
  accepted, and holds credits through the buffer reserves while the port
  cannot drain.
- A command reset alone stops the command and event ports. Either a core or
  a command reset sets a clear request in the core, and both event queue
  pointers clear at the same clk_div4 edge, so the queued events are
  discarded. Event entries reserved by packets in the core stay reserved.

Divided clocks and alignment
----------------------------

The dividers sit at the clock root, clocked by the root net ahead of the core
tree, and the generated clocks are defined on the clock mux outputs. When
``clk_align`` is sampled high at edge ``k``, both divided clocks rise at edge
``k + 8``. A pulse that disagrees with the current phase stretches the current
high or low level by whole clk cycles and never shortens one.

The divider phase is the pair {clk_div4, clk_div2}, counting down 11, 10, 01,
00, and a rise of both is the step from 00 to 11. We build it in three
registers.

- A reference counter takes ``clk_align`` registered at ``k``, loads 00 at
  ``k + 1`` and counts down from there.
- A plan counter runs two edges ahead of the divider. It holds while it
  differs from the reference, three cycles at most, and then steps with it,
  so it rises with the reference at ``k + 6``. A hold keeps both levels, so
  it only stretches them.
- A pipeline register and the divider flops follow the plan two edges
  behind, so the divider rises at exactly ``k + 8``.

``div2_rise_in2`` and ``div4_rise_in2`` are the plan's rise registered on the
core clock, and ``div2_rise_next`` and ``div4_rise_next`` follow one cycle
later, in the cycle that ends with the divided edge. An edge is therefore
decided two edges ahead, and no later pulse moves an announced edge. The
divider flops use a blocking assignment on purpose, so that in RTL
simulation the divided clocks change before any register of the same edge
updates.

Between a pulse sampled at ``k`` and edge ``k + 8`` these registers place
every divided edge, as the interface specification states under Clocks and
alignment. Each divided edge falls on a clk rising edge, no level is shorter
than its nominal length, and every rise of clk_div4 is also a rise of
clk_div2. The bench does not judge the edges inside that window.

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

A staging read is issued only in a cycle with ``div2_rise_in2`` low. Its data
is registered beside the macros as the staged beat at the next edge, which
is therefore not a clk_div2 edge, and the host register loads the staged beat
at a later clk_div2 edge. The staged beat changes only at edges that are not
clk_div2 edges, so the host register never samples it while it changes and
never takes a macro output from a cycle with no read. A stretched clk_div2
level only adds write slots. Eager buffer reads for the host port follow the
same rule.

Commands and ordering
---------------------

A command arrives on clk_div4. ``cmd_ready`` is a clk_div4 register, and the
transfer is passed to the core as a clk_div4 pulse register that the core
reads once, in the core cycle after the clk_div4 edge. Before ``cmd_ready``
can rise the command unit sets an event entry aside for the completion.

A flow write or flow read enters the flow checker as a pseudo-header in a
read slot that no header needs. Headers always win the read slot, the oldest
first. Once a command has lost a read slot to a header, credits are held back
from the next cycle until it gets one. The longest wait in the pipeline model
was 7 cycles at 4 credits (the credits plus 3). At 16 credits that suggests 19
cycles, an extrapolation we have not checked.

The flow state follows these rules, which the pipeline model checks.

- Reads happen only in read slots. Read to write-back is 3 cycles, so a
  write-back always lands in a write slot and the macro is never read and
  written in one cycle.
- The update register is loaded at the end of every read slot and holds
  for the two cycles to the next, so the next check always sees it. It is
  valid only when its check writes back, and the bypass is taken whenever
  it is valid and its flow matches.
- A packet discarded for its CRC or a disabled flow writes nothing, and its
  check leaves no valid update. A header with a bad length reads nothing.
- A flow write and a flow read both load the update register and write back
  in their write slot, the flow read with the state unchanged. Both complete
  after the write-back, and the update register still holds the state in
  that cycle, which is the result of a flow read.

Commands and packets of a flow therefore take effect in pipeline order, and a
write of single fields loses no update to a packet in flight.

A token write stores the entry in a cycle in which no header in the port
register reads its bank. In that cycle a fence enters the delay line on the
entry of the port register, so it follows every packet whose header came
before it or with it. These are the packets that may have read the old entry.
A fence never passes a held flit. The fence is done when every page write of
those packets has been accepted at the host port, their open lines flushed
rather than waiting for a successor. Ring writes are not waited for. Up to
four fences wait in order, and more merge into the last. Only then is the
completion event posted, because software may reuse the page as soon as it
sees the event, and no write to the page may still be pending. With
``hw_ready`` low the fence waits, and ``cmd_ready`` stays low meanwhile.

A header with a bad CRC has no field trusted. Its CRC result must reach its
own check, and both the load of the update register and the bypass are
enabled by it, so the header changes no flow state and no later packet sees
an update from it. The packet is then discarded whole. This also holds after a
two-cycle slot wait, where each check takes the CRC result delayed by its own
header's wait (design review, U5).

Register accesses cross from clk_div2 as a level request held in clk_div2
registers. The core decodes the address in its first cycle and makes the
access in the second. A read and a write taken at the same clk_div2 edge go
through the same core steps, so the read returns the old value. An access
takes about two clk_div2 cycles.

Setup, restart and teardown
---------------------------

The flow protocol model showed that the block alone does not keep a flow in
step. Software must follow these rules.

- To set up or restart a flow with generation ``g``, software writes the
  token (generation ``g``, the page) and waits for its completion, then
  writes the flow (generation ``g - 1``, enabled, diverting) and waits for
  its completion. The sender starts at generation ``g`` and sequence 0, so
  its first packet is a rollover.
- Software restarts a flow on reasons 1, 2 and 11 for its current
  generation, and ignores notices from older generations. A packet that
  fails the flow check and finds its ring full or disabled is reported only
  as reason 11, and the flow is left diverting.
- With this order, reasons 3 to 7 and reason 10 never occur for the running
  generation in the model, which has no offsets, lengths or memory errors. In
  the block, reasons 6 and 7 can still come from a bad offset or length and
  from a corrupted entry.
- To tear a flow down, software stops the sender, invalidates the token and
  waits for its completion, and then disables the flow.
- A generation may be used again only when none of its packets, notices or
  sender state remain in flight.

Events and counters
-------------------

Each header reserves an event entry in the port register, and each command
reserves one before it is accepted, from the same count. With free entries
counted as 64 less the queued and the reserved ones, credits are held while
fewer than 20 are free, and a command entry is set aside only while more than
20 are free. The margin over the 16 credits covers four more events.

- Every outstanding credit can bring a header (16).
- Two register stages lie between a reservation and ``events_low`` (2).
- The credit return behind ``hold_credits`` is registered (1).
- A command entry can be set aside in the same cycles (1).

The ``events_full`` run holds ``evt_ready`` low under error traffic, and at
most 49 events were owed on release 1.0 and 51 on release 1.1 in run 10
(Layout runs), against the 65 that the queue and its output register hold. No run tries a threshold of 16 free
entries, so the four events of margin rest on the list above.

The queue holds 64 events, and the output register on ``evt_*`` holds one
more. The clk_div4 read side uses the core write pointer directly, so an
entry written at core edge ``n`` can be read at ``n + 1`` at the earliest.
Packet events are never held back, and a completion waits for a cycle
without one.

- Eager event bits [95:80] carry the header's slot as ``RING_WRITE`` counts
  it, a 16-bit index that is not reduced modulo the ring size.
- A direct packet with a length error (reason 12) is placed, posts a discard
  event and counts in both ``DIRECT_PACKETS`` and ``DISCARDS``. An eager
  packet with a length error counts only in ``EAGER_PACKETS``, and a packet
  discarded with reason 11 in ``DISCARDS`` and, from release 1.1 on, in
  ``RING_DISCARDS``.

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

The floorplan script computes the core from the synthesized area as
``A = (13,412 + cell area) / 0.54``, with width ``sqrt(1.6 A)`` rounded to
whole steps of 8 sites (0.432 um) and height 0.625 times the width rounded to
whole steps of 8 rows (2.16 um). The plan's first estimate of about 6,830 um2
of cells gave a core of 245 x 153 um. The first placement of the whole RTL
had 10,191 um2 of cells as the floorplan script measures them.

- ``A = (13,412 + 10,191) / 0.54 = 43,709`` um2.
- Width ``sqrt(1.6 x 43,709) = 264.45`` um, which is 612 steps, or 264.384
  um.
- Height ``0.625 x 264.384 = 165.24`` um, which rounds to 77 steps, or
  166.320 um.
- ``264.384 x 166.320 = 43,972`` um2, so utilization is 53.7%, the aspect
  ratio 1.59:1 and the macros take 30.5% of the core.

The floorplan check measured 58.2% utilization after placement. The core is
larger than the plan's 245 x 153 um because of the cell count.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``a90ca39``, with ``NUM_CONTEXTS`` at 8. Later
RTL changes need a reason from a report, a review or a failing test. The
floorplan script computed the frozen outline from the synthesized area of
that RTL (``build/flow/core.rpt`` of the run that the whole sign-off run
judged).

- Cell area 10,057.7 um2 and macro area 13,411.7 um2, so
  ``A = 23,469.4 / 0.54 = 43,462`` um2.
- Width ``sqrt(1.6 x 43,462) = 263.70`` um, which is 610 steps of 0.432 um,
  or 263.520 um.
- Height ``0.625 x 263.520 = 164.70`` um, which rounds to 76 steps of
  2.16 um, or 164.160 um.
- The core is ``263.520 x 164.160 = 43,259`` um2 at 54.3% utilization and an
  aspect ratio of 1.605:1. The die adds 2.16 um on each side, so it is
  ``267.840 x 168.480 = 45,126`` um2.

The sign-off run measured 60.5% utilization on the routed block. The macro
coordinates below are those of the first placement and scale with the core.

Coordinates below are lower-left corners in um from the south-west corner of
the core of the first placement of the whole RTL. The die adds a margin of
2.16 um on each side. ``MY`` is mirrored about the vertical axis, which puts
the pins on the east edge.

.. list-table::
   :header-rows: 1

   * - Macros
     - Corners (x, y)
     - Orientation
     - Pins face
   * - Staging A, B
     - A (58.27, 41.33), B (119.52, 41.33)
     - A ``MY``, B ``R0``
     - the 28 um gearbox channel between them
   * - Eager buffer
     - (0.00, 82.32), (26.72, 82.32)
     - both ``MY``
     - east, into 10 um channels
   * - Token banks, west pairs
     - (53.44, 124.32), (80.16, 124.32), (96.88, 124.32), (123.60, 124.32)
     - ``MY``, ``R0``, ``MY``, ``R0``
     - the 10 um channel inside each pair
   * - Token banks, east pairs
     - (150.32, 124.32), (177.04, 124.32), (193.76, 124.32),
       (220.48, 124.32)
     - ``MY``, ``R0``, ``MY``, ``R0``
     - the 10 um channel inside each pair
   * - Flow state
     - (172.66, 59.81), (199.38, 59.81)
     - ``MY``, ``R0``
     - the 10 um channel between them, which holds the flow checker
   * - Event queue
     - (237.56, 41.33), (255.92, 41.33)
     - ``MY``, ``R0``
     - the 10 um channel between them

The flow places the macros as follows.

- The eager column stands against the north edge at the west, and the token
  row is packed from the west after it, with the clock channel between the
  second and third pair.
- Staging A and B are at the plan's places scaled to the core (x by
  264.384 / 245, y by 166.32 / 153), with B 28 um east of A. The flow-state
  pair is scaled in the same way from (160, 55).
- The event queue pair stands side by side against the east edge, facing a
  10 um channel. The plan's two macros, one above the other, would no longer
  abut once scaled and would leave a gap under 10 um.

The groups around them are arranged by the data flow.

- The south band, 35 um high across the core, holds the host-write registers
  at the west, the link port registers and parser in the middle and the
  command and event logic at the east. The aligner and gearbox sit in the
  channel between the staging macros, since each staging macro has 521 pins
  on its 46.8 um edge.
- Token results are 64 bits and flow results 128, so the token row can stand
  at the north edge. The flow-state pair stands in the middle, because the
  bypass loop runs through its read data.
- The clock pin, root mux, dividers and divided-clock muxes sit in the clock
  channel at x 140.32 to 150.32, near the middle of the north edge. The
  AXI4-Lite pins are east of it, routed over the token row on M5 to M7, and
  the register logic sits below the row.

.. figure:: images/erx_floorplan.png
   :width: 100%
   :alt: Routed block of run 6 with macros and standard cells by group

   The routed block of run 6 (``make plan-picture``). Link flits enter at the
   middle of the south edge into the receive group (blue). The placement group
   (orange) fills the west half around the staging macros, and host writes
   leave at the west part of the south edge. The orange block at the east edge
   is mostly the eager diverter's packet records, placed beside the event
   logic rather than the eager macros. Each square of 1.08 um takes the
   colour of the group with most cell area in it. The bars outside the die
   mark the pin groups.

The sizes fit with room to spare.

- Along the north edge the eager column (43.44 um), its 10 um channel, four
  token pairs of 43.44 um and the 10 um clock channel take 237.2 um, which
  leaves 27.18 um of the 264.384 um free at the east end of the row.
- Along the west edge the eager column takes 84 um of 166.32, which leaves
  82.32 um below it, 35 um for the south band and 47.32 um for the eager
  diverter.
- In the middle, staging (41.33 to 88.13) and the token row (from 124.32)
  leave a 36.19 um channel under the row. The flow-state pair (59.81 to
  101.81) keeps 22.51 um to the row.

Macros are placed only as ``R0`` or ``MY``, since their pins are on M4 along a
vertical edge. They block M1 to M4, so M5 to M7 route over them. A gap between
macros is either closed or at least 10 um wide. The floorplan check in CI also
fails on a row segment beside a macro without a tap cell, because short rows
beside macros can be left without taps.

The south edge carries the hub's buses in its fixed order, west to east, on
the vertical layers M3, M5 and M7 in turn, one pin every 0.2 um, centred on
the edge. The spans below are in core coordinates.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Span (um)
   * - Host write (``hw_*``)
     - 642
     - 15.99 to 144.19
   * - Link receive (``rx_*``)
     - 261
     - 144.39 to 196.39
   * - Command and event (``cmd_*``, ``evt_*``)
     - 260
     - 196.59 to 248.39
   * - Total
     - 1,163
     - 232.4 um at pitch 0.2

Each of the three layers then carries one pin per 0.6 um, which leaves at
least 16 M3, 12 M5 or 9 M7 tracks per pin. The north edge carries the other
138 pins at 0.4 um on M5 and M7. The scan pins (19) are at the west, clock,
alignment and resets (5) at the clock channel and AXI4-Lite (114) east of it.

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
70 ps late and leave almost no hold margin on the 576-bit path from the
staged beat to the host-write register, so 420 ps is only a ceiling for
registers that cross no domain. Our skew script measures skew within each
clock and at each crossing pair, at SS and at FF.

All paths among clk, clk_div2 and clk_div4 are timed. No path is cut and no
multicycle path is planned.

Our crossing report checks this on the routed layout in functional mode, with
the sign-off extraction and 5% OCV. It counts the register and macro inputs
that registers of one clock reach in another, and it fails on any of them that
the timer does not time from the launch clock. Paths from and to ports belong
to the port budgets and are not counted. Run 6 gave the following, setup at
SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Endpoints
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - clk
     - clk_div2
     - 683
     - +204.5
     - +19.6
   * - clk
     - clk_div4
     - 13
     - +291.5
     - +19.0
   * - clk_div2
     - clk
     - 3,003
     - +181.1
     - +40.3
   * - clk_div2
     - clk_div4
     - 0
     -
     -
   * - clk_div4
     - clk
     - 206
     - +135.0
     - +35.4
   * - clk_div4
     - clk_div2
     - 0
     -
     -

clk_div2 and clk_div4 have no paths between them. The worst path of each pair
is named in the record of run 6, and the record of run 4's crossing report
describes what the report checks.

Hold margins and scan order
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is judged at FF with 5% OCV and 10 ps of uncertainty. Inside the block the
bar is 0 ps. Paths from and to ports keep 10 ps at sign-off, because the chip's
clock skew adds to them. The flow repairs to a margin above the bar that covers
its own error against sign-off. The clock tree and routing stages repair at
20 ps in a session of both corners, which on release 1.1 left 11,720 hold
cells, most of them on scan links (record of the release 1.2 diagnosis). The
hold recovery stage that ends the layout judges hold in a session of the fast
corner alone at 8 ps for internal paths and 19 ps for port paths, the bar plus
the largest error that the release 1.2 trials measured against sign-off (7.1
and 8.8 ps).

A scan link is a path from one flop's output to the next flop's scan input on
the same tree. At FF a link between flops of one clock leaf keeps 27.4 ps of
hold (median of 9,860 direct links of 1.1, 20.1 ps at the first percentile), so
such a link needs no delay cell. Between leaves the capture leaf may arrive up
to 20 ps later. The recovery stage therefore orders each chain on its clock leaves and
steps to a leaf whose arrival, with the common clock path credited, leaves the
link at least its margin (``scripts/scan_order.py``). The chains of one tree
are cut to equal lengths, run through windows of their flops 20 um wide, and
keep the first and last flops that the stitching after placement gave them. A link over 30 um is
driven by a buffer beside the flop ahead, so that its wire does not load that
flop's functional output.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry only power. The grid runs from
the M1 and M2 rails through M5 and M6 straps at a 5.4 um pitch and M7 straps at
10.8 um to an M8 and M9 mesh at 10.8 um, with the supply pins of the block on
M9. The M4 supply stripes of the macros join the M5 straps. Static IR drop must
stay within 2% of the supply on each rail, and we aim at 1.8% so that an ECO
does not reopen it.

The two event queue regfiles draw the most power for their width (table below)
on only 8.36 um, so the core pitch left one M5 strap of each supply over the
one at the east edge. They have a grid of their own, with M5 and M6 straps
at a 2.7 um pitch that reach M7 inside the macro's halo, where the core M5 and
M6 straps stop. With it the worst drop fell from 3.30% to 1.34% on VDD and
from 1.75% to 0.78% on VSS (runs 4 and 5). The record of run 5 gives the drop
by layer along the path to the worst node.

The IR-drop analysis gives each macro the power of its own timing view in the
workload run, at TT, plus the per-access figure of the table, which covers the
array that the fakeram views do not model. The memory clear accesses all ten
256x64 macros at once, so every macro counts as accessed. The view figures are
those of run 7 and are estimates, since the views are typical only.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Own view in the workload
     - Per access
     - Each in the IR analysis
   * - fakeram_256x64
     - 10
     - 2.82 to 2.85 mW
     - 2 mW
     - 4.82 to 4.85 mW
   * - fakeregfile_64x64
     - 2
     - 3.50 mW
     - 2 mW
     - 5.50 mW
   * - fakeram_256x128
     - 2
     - 2.92 and 3.00 mW
     - 3 mW
     - 5.92 and 6.00 mW
   * - fakeram7_64x256
     - 2
     - 2.86 and 2.88 mW
     - 3 mW
     - 5.86 and 5.88 mW

The sixteen macros take 82.9 mW in the analysis, 46.9 mW from their views and
36 mW per access. Standard-cell power comes from the activity of the workload
run.

Verification
------------

Testbench
~~~~~~~~~

The self-checking testbench is written from this specification and the
interface specification. Every run checks each byte written to host memory,
every event and register read against its own model of the block, and the
control outputs (none unknown, divided-clock outputs changing only after
their own clock's edges, no transfer taken in reset). It reads the context
count from ``CONTEXTS``, so it runs at any count from 8 to 20.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``workload``
     - 1,000 back-to-back 64-byte packets to one flow at offset 48, 600
       two-flit eager packets, the latency probe (a 64-byte payload at line
       offset 16 in both header phases, before and after a one-cycle phase
       move), then mixed traffic for the power activity
   * - ``model``
     - the reference model's scenario from ``tests/cases``, with
       ``hw_ready`` and ``evt_ready`` high 90% of the time, its events and
       memory image compared with the model's
   * - ``random``
     - 600 packets on six flows with bad CRCs, lengths 0 and above 4,096,
       out-of-sequence packets, rollovers, a disabled flow, bad token
       entries (invalid, generation, context, page size, flipped bits),
       missing, surplus and stray flits and early ``rx_eop``, with 10% idle
       link cycles, and between batches ring releases, flow restarts by flow
       write, token rewrites and a flow read
   * - ``commands``
     - a flow write among 40 back-to-back packets of its flow, a context
       change on an eager stream with both ports stalled, a token write among
       30 packets of its flow, a token invalidate with ``hw_ready`` low,
       sequence and generation wrap, page size limits, register rules (all
       16 bits of ``RING_READ`` and its byte strobes among them) and unknown
       opcodes
   * - ``events_full``
     - ``evt_ready`` low under error traffic, with credits held, a flow
       write issued while the queue is full and never more than 65 events
       owed
   * - ``core_reset``
     - transfers in scan shift mode, a reset in mid-traffic with a beat held
       at the host port, ``STATUS`` during the clear, exactly 16 credits, a
       cleared token, and a header in the first cycle after the first credit
   * - ``host_reset``
     - a reset in mid-traffic with a read response waiting, credits held,
       then register accesses
   * - ``cmd_reset``
     - 20 queued events and an accepted command when the reset comes,
       packets during it, commands and events after it
   * - ``align``
     - eight pulses in mid-traffic moving the phase by 1, 2, 3, 0, 3, 2, 1
       and 0 cycles, with a flow read after each
   * - ``straddle``
     - 64- and 96-byte payloads of two flows alternating at offset 48, two
       interleaved contiguous flows from offsets 48 and 16, random offsets
       with ``hw_ready`` at 60%, open-line flushes at ``flush_cycles``
       300 and 0, and an out-of-sequence packet behind an open line at
       ``flush_cycles`` 300
   * - ``ring_full``
     - direct traffic beside a full ring, eager traffic of another context,
       contexts without ring registers, three headers in consecutive cycles,
       and bad-CRC and bad-length headers among packets of two flows
   * - ``restart``
     - restarts on reason 11 with the ring full and with it disabled, in the
       order of Setup, restart and teardown, with the first packet of the new
       generation placed directly
   * - ``command_stream``
     - flow writes and reads among back-to-back two-flit packets of their
       flow, each complete while the stream runs and within 42 cycles
   * - ``burst_no_eop``
     - bursts that end on a missing ``rx_eop``, a cut payload or an early
       ``rx_eop``, an idle link longer than ``flush_cycles``, then the next
       packet
   * - ``burst_open_line``
     - the open line of a packet ahead of a held packet, written at most 40
       cycles past ``flush_cycles`` after its ``rx_eop``, at line offsets 40,
       48 and 16, both as the line under assembly and after a packet of another
       flow moved it to a table entry, from which the held packet loaded it
       back (fails on release 1.0, passes on 1.1)
   * - ``axil_reset``
     - AXI4-Lite writes and reads held across core resets asserted in both
       ``clk_div2`` phases
   * - ``straddle_rate``
     - straddling payloads without a contiguous successor, with their rate
       against the bound given under Host port throughput
   * - ``reset_phases``
     - ``core_rst_n`` asserted at eight points, a whole or a half clk cycle
       after each edge of two ``clk_div4`` periods, with an event waiting on
       ``evt_*``, the readies high and direct traffic at the host port. From
       the second edge of its clock after the assertion every divided-clock
       ready and valid is low, and ``hw_*`` shows only the beat it held at
       the first (fails on releases 1.0 to 1.2, passes on 1.3)
   * - ``shape_rate``
     - 13 payload shapes without a contiguous successor, each 600 packets of
       one flow, with the link rate against ``min(1, F / 2B)`` under Host port
       throughput (fails on releases 1.0 to 1.2, passes on 1.3)
   * - ``mix_rate``
     - four pairs of shapes, two flows in turn, against the sum of ``F`` over
       twice the sum of ``B`` (in ``make test``, not in the sign-off bench)
   * - ``open_line_evict``
     - the open line of a packet ahead of a held packet with one to eight
       packets of other flows in between (an eviction, a full table, a load
       30 to 60 cycles after the line was parked), written at most
       ``flush_cycles`` plus 16 cycles after its ``rx_eop``: the first-write
       path of 14 cycles and one cycle for each move into or out of a table
       entry (fails on release 1.0, passes on 1.1; in ``make test``, not in
       the sign-off bench)
   * - ``flows_rate``
     - four, five and six interleaved contiguous flows, one flow at offset
       16 and 4,096-byte payloads at offset 16, with host beats and rate
       against Host port throughput (in ``make test``, not in the sign-off
       bench)
   * - ``late_credit_rate``
     - the 13 shapes of ``shape_rate`` with a hub that spends each credit 0
       to 12 cycles late, against ``min(1, F / 2B)`` (in ``make test``, not
       in the sign-off bench)
   * - ``late_credit_short``
     - the short form of ``late_credit_rate``, in the sign-off bench
   * - ``fence_queue``
     - two token writes back to back with ``hw_ready`` low, the second
       waiting in the command port while the first waits for its fence; the
       second is accepted while the 16 lines of a packet of its own token
       are still being taken at the host port and must complete after them,
       with the port opened at 20 points, so that the first fence ends at
       every point of 16 cycles after it was queued
   * - ``reserve_full``
     - the eager buffer, the eager packet records and the staging lines each
       filled with ``hw_ready`` low until credits are held for 100 cycles,
       every byte, slot and event then checked: in one stream with credits
       spent at once and 12 cycles late, and in two bursts, the first of each
       size around the hold and the second sent once the hub holds all 16
       credits again (Credits)

The main figures of the bench are below, and the sign-off limits hold the first
three. The ``straddle_rate`` and ``flows_rate`` runs print their rates as well
(Host port throughput).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - ``direct_rate_pct``
     - at least 100
     - 100
     - ``workload``
   * - ``eager_rate_pct``
     - at least 50
     - 50
     - ``workload``
   * - ``first_write_cycles``
     - at most 14
     - 13
     - ``workload``
   * - ``interleaved_rate_pct``
     - at least 50 in the bench
     - 100
     - ``straddle``

The measured values come from ``make test`` on the current RTL, where all 26
runs pass. The sign-off bench takes at most twelve entries, so the last eleven
of its runs share one entry, which the bench runs in turn with a reset between
them.
In the sign-off run of release 1.3 (run 18), RTL coverage on the same bench is
98.7% of lines and 96.6% of branches, and the mutants check killed 29 of 30
mutants (96.7%) and 19 of 20 control mutants (95%).

The clock-select mutant that survived an earlier draw (the divide-by-4 mux
never selecting ``scan_clk``) is now caught by the ``core_reset`` run, which
stops ``clk`` and shows through the ports that every clock net carries
``scan_clk`` in shift mode. Two survivors remain:

- The event queue's read enable stuck at 1. No port can see it. The low
  macro's read data is loaded into the event register only when the load
  condition holds, and that condition needs a read issued at the previous
  ``clk_div4`` edge, when the unchanged design reads the same address too.
  Data read only by the mutant meets no load and is overwritten at the next
  edge. Read addresses and pointers never depend on read data.
- The register unit's write-error condition inverted. The mutant reloads the
  error flag in every cycle but the decode cycle, and the slave samples it
  only once the write is done, from the same held address. It is proved
  equivalent by ``make mutant-proof``. The planted mutant and the
  register unit, each behind its own AXI4-Lite slave and fed by the block's
  clock divider and reset synchronizers, give equal values on every slave
  output and every register unit output in every step, from a start of
  zeros, under any AXI4-Lite traffic, resets, scan enable and alignment
  pulses in functional mode, with the register unit's seventh count input
  (ring discards) free as well (46 s on release 1.3, beside a layout run).
  The mutants check cannot decide it on the whole block within its time, so
  it stays a survivor there. The proof script fails on a visible mutant (the
  condition inverted without the reload), which its tests show.

The open-line table's direct-header flag stuck at 1, a survivor of the first
run, is caught by the ``straddle`` run. With it, the header of an eager packet
opens a packet in the table. An out-of-sequence packet whose offset continues
its flow's open line then holds that line past ``CONTROL.flush_cycles`` until
the next direct packet ends. The run sends such a packet with no direct
traffic behind it and checks that the line is written on its timer. In
release 1.1 the shared-line flush writes that line on its timer anyway, so the
``straddle`` run also sends an eager packet of a sixth flow while the line
under assembly and the four table entries are held by direct packets with
``flush_cycles`` at 2000, and fails if an entry is written early.

The release 1.1 copy draws other mutation sites, and three of its draws
survived the bench of run 8: bit 7 of the eager diverter's accept index, which
only a 129-slot eager packet whose header slot alone is taken before the host
port stalls can show (now in ``burst_no_eop``), bit 6 of a token write's
codeword flip (``random`` now writes tokens with bit 6 and with bits 6 and 50
flipped), and the table case above. Each check fails with its mutant planted
in release 1.0 and in 1.1.

A four-state reset check (``make xcheck``) simulates the block from unknown
state through each reset and fails if a control output is unknown
afterwards. It passes in ``make test``, and it fails when one reset is left
out (``+skip_reset=core``).

Model checking
~~~~~~~~~~~~~~

The flow-sequence protocol and the flow-state pipeline are model-checked in
Murphi (``make model``, outside CI). In the protocol model the sender,
software and the block exchange packets, commands, events and sender orders as
messages, and a message that a state does not expect is an error. The pipeline
model steps cycle by cycle through the read slot, the update register, the
bypass and the write-back, with pseudo-header commands, disabled flows and
only the waits and the bypass described above. The runs below come from
``make model``.

.. list-table::
   :header-rows: 1

   * - Run
     - What changes
     - States
     - Time
   * - ``protocol``
     - one flow, one token, with teardown
     - 1,216,026
     - 12 s
   * - ``protocol_restarts``
     - restarts only, strong liveness
     - 19,936
     - 1 s
   * - ``protocol_two_flows``
     - no teardown, sequence modulo 3, one host write per flow, no liveness
     - 11,082,939
     - 54 s
   * - ``pipeline``
     - two flows
     - 8,361,310
     - 158 to 189 s
   * - six design-choice runs
     - each choice turned off, each stops with its message
     - 132 to 12,724
     - under 1 s

The models leave out the following.

- The protocol model has no payload, offsets or lengths, no CRC or length
  discards, no flow reads, counters or resets. Each eager packet takes one
  ring slot, and there is one context. The token ECC, context and page checks
  are folded into one reason. The link holds 2 packets, the event queue 2 and
  the ring 1 slot, generations count modulo 3 and sequences modulo 4.
- Two flows with teardown ran past 60 million states in 5 minutes, so the
  two-flow run has no teardown, no token page changes and no liveness.
- The pipeline model has no counters, no CRC or length discards (which take
  the same path as a disabled flow), no reset or clear, no upper flow-state
  macro, and nothing from token lookup and steer onward. It has 4 credits
  instead of 16, generations modulo 2 and sequences modulo 3. A command may
  arrive at any cycle boundary, because the clk_div4 crossing is not
  modelled.

The plan as written passes. Counterexamples came only from the six design
choices turned off, and the rules that they support are stated under
Commands and ordering and under Setup, restart and teardown. The pipeline
model keeps its update register until the next check that writes, and its
flow read writes nothing and completes at the check. The RTL reloads the
register at every read slot and writes a flow read back unchanged (see Commands
and ordering), which gives the same state at every check.

.. list-table::
   :header-rows: 1

   * - Choice turned off
     - Bench case
     - In the bench
   * - Token completion waits for the host writes
     - ``commands``, token invalidate with ``hw_ready`` low
     - Yes.
   * - Restart writes the flow
     - ``random``, restart
     - Partly. Restarts write the flow with traffic drained, but not in the
       order of the setup rule with a rollover as first packet.
   * - Software restarts on reasons 1, 2 and 11
     - ``ring_full``, an out-of-sequence packet with a full ring, reason 11
       and the flow left diverting
     - No. The ring is filled by flows that are already diverting.
   * - Update register held to the next check
     - ``commands``, a flow write followed by a header of its flow in the
       next read slot
     - Partly. The write lands among back-to-back packets of its flow, but
       that spacing is neither forced nor recorded.
   * - Header reads only in a read slot
     - none of its own
     - No. The RTL issues reads only in read slots by construction.
   * - Credits held for a waiting command
     - ``commands``, a command during continuous minimum-size packets
     - No. The run also passes when the command completes after the stream.

Scripts
~~~~~~~

The project's own checks run on the routed design
(``make -f signoff/checks.mk own-checks``).

- The clock tree check of insertion delay, skew within each clock and skew
  at crossing pairs, at SS and FF.
- The crossing report, listing all paths among the three functional clocks
  as timed, with its worst slack.
- The SLVT share and utilization.
- A simulation of the routed netlist showing that both divided clocks rise on
  edge ``k + 8`` after reset and after every pulse.
- A scan shift simulation through each of the eight chains.

The floorplan check in CI covers utilization, keep-outs, pin sides, macro
orientation, tap cells, chains and routing layers.
