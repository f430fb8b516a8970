Challis-ERX interface
=====================

This note gives what is seen at the ports and registers of ``erx`` release
1.1, in enough detail to verify the block from. Bit fields count from bit 0,
and a byte ``n`` of a bus is bits ``[8n+7:8n]``. The field layouts are also
typed in ``rtl/erx_pkg.sv``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - root clock, 1.0 GHz
   * - ``clk_align``
     - in
     - 1
     - clk
     - divider alignment pulse, one cycle
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``host_rst_n``
     - in
     - 1
     - async
     - host domain (clk_div2) reset, active low
   * - ``cmd_rst_n``
     - in
     - 1
     - async
     - command domain (clk_div4) reset, active low
   * - ``rx_valid``, ``rx_sop``, ``rx_eop``
     - in
     - 1 each
     - clk
     - flit strobe, first and last flit of a packet
   * - ``rx_data``
     - in
     - 256
     - clk
     - flit
   * - ``rx_credit``
     - out
     - 1
     - clk
     - one link credit returned in each cycle it is high
   * - ``rx_link_up``
     - out
     - 1
     - clk
     - the block takes flits and returns credits
   * - ``hw_valid``, ``hw_ready``
     - out, in
     - 1 each
     - clk_div2
     - host-write handshake
   * - ``hw_addr``
     - out
     - 64
     - clk_div2
     - byte address of a 64-byte line, bits [5:0] zero
   * - ``hw_data``
     - out
     - 512
     - clk_div2
     - line data, byte ``n`` for address ``hw_addr + n``
   * - ``hw_be``
     - out
     - 64
     - clk_div2
     - byte enables, bit ``n`` for byte ``n``
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1 each
     - clk_div4
     - command handshake
   * - ``cmd_data``
     - in
     - 128
     - clk_div4
     - command
   * - ``evt_valid``, ``evt_ready``
     - out, in
     - 1 each
     - clk_div4
     - event handshake
   * - ``evt_data``
     - out
     - 128
     - clk_div4
     - event
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[15:0]``
     -
     -
     - clk_div2
     - AXI4-Lite write address
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``
     -
     -
     - clk_div2
     - AXI4-Lite write data
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``
     -
     -
     - clk_div2
     - AXI4-Lite write response
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr[15:0]``
     -
     -
     - clk_div2
     - AXI4-Lite read address
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``
     -
     -
     - clk_div2
     - AXI4-Lite read data
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     -
     - scan clock select, shift enable; both low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan_clk
     - chain inputs and outputs

A transfer on a valid/ready port happens at a rising edge of the port's clock
at which both are high. Valid, once high, stays high with its data unchanged
until the transfer, except through a reset of the port's domain (for the
event port, also of the core).

Clocks and alignment
--------------------

``clk_div2`` and ``clk_div4`` are made on the block from ``clk``. Both rise on
a rising edge of ``clk``. When ``clk_align`` is sampled high at ``clk`` edge
``k``, both divided clocks rise at edge ``k + 8`` and then every second
(``clk_div2``) and every fourth (``clk_div4``) edge. The pulse changes
nothing up to edge ``k + 3``. With ``p = 2 × clk_div4 + clk_div2`` after edge
``k + 3``, both divided clocks keep their levels for ``(4 − p) mod 4`` more
``clk`` cycles and then run in the new phase, rising together at ``k + 8``. A
pulse that agrees with the current phase gives ``p = 0`` and changes nothing.
A later pulse takes over from its own edge ``k + 4``. Every rising edge of
``clk_div4`` is also a rising edge of ``clk_div2``, also while the phase
moves. No level is ever shorter than one ``clk`` cycle for ``clk_div2`` and
two for ``clk_div4``. Before the first pulse the phase is free. The chip's
hub makes its own divided clocks from the same root and the same pulse, so it
sees the same phase at the boundary. A pulse may come at any time, also in
mid-traffic, and no transfer or macro access is lost or corrupted by it.

In shift mode (``scan_mode`` high) all three clock nets carry ``scan_clk``.
Shift mode serves the scan chains only. The slot logic keeps following the
stopped divider, so functional transfers in shift mode are defined only with
``clk`` stopped high one edge after a common rising edge of the divided clocks,
which the testbench uses to show that every clock net carries ``scan_clk``.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own
domain. Configuration and context state live in the core domain. Ready and
valid outputs fall at the first rising edge of the port's clock after
assertion, and a transfer at that edge is not taken, except on the AXI4-Lite
port at a core reset (see the table).

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - ``core_rst_n``
     - Drops every packet and command in the core. ``rx_link_up`` falls within
       three ``clk`` cycles of assertion, and flits that arrive while it is
       low are ignored. Registers return to their reset values, and the event
       queue is emptied together with the event on ``evt_*``. After release,
       all token entries and flow states are cleared in 256 cycles (token
       invalid with correct check bits, flow disabled with all fields zero).
       ``rx_link_up`` and ``cmd_ready`` stay low until the clear ends. Then
       ``rx_link_up`` rises and exactly 16 credits are returned. A beat on
       ``hw_*`` that is not accepted at the first ``clk_div2`` edge after
       assertion is still presented until it is accepted, and no other beat
       is presented until the core has left reset. AXI4-Lite ready outputs
       fall at the first ``clk_div2`` edge after assertion and stay low while
       it is asserted, but a handshake at that edge is taken. An access taken at that edge or
       before completes after the reset, and a response already presented
       stays until it is taken.
   * - ``host_rst_n``
     - ``hw_valid`` and every AXI4-Lite ready and valid output are low while
       it is asserted. An AXI4-Lite transaction in progress is dropped with no
       response. The core keeps every staged beat and eager flit until the
       port has accepted it, so a beat that was presented but not accepted
       before the reset is presented again after it. No data is lost, and
       credits are held back while the host port cannot drain.
   * - ``cmd_rst_n``
     - ``cmd_ready`` and ``evt_valid`` are low while it is asserted. Both event
       queue pointers are cleared together, so every queued event is
       discarded, and events posted while it is asserted are discarded as
       well. A command accepted before the reset still takes effect, and
       its completion event may or may not be posted.

No port accepts a transfer while the logic behind it is in reset: the link
port needs the core, the command port the core and the command domain, the
AXI4-Lite port the core and the host domain. An access in the first cycle
after the port's ready (or ``rx_link_up`` and a credit) rises is taken.

Link receive
------------

A packet is a header flit (``rx_sop``) followed by ``ceil(length / 32)``
payload flits. The last flit has ``rx_eop``. The hub sends a flit only while
``rx_link_up`` is high and it holds a credit, and spends one credit on each
flit. It clears its credit count whenever ``rx_link_up`` is low. After each
rise of ``rx_link_up`` the block returns exactly 16 credits, and from then on
one credit for each flit that it has taken, at most one a cycle.
``rx_credit`` is low in every cycle in which ``rx_link_up`` is low. Credits are
held back while the staging buffer, the eager buffer or the event queue
could not take what the outstanding credits may bring. No flit, line or event
is ever dropped for want of space.

Header flit
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - flow index
   * - [18:8]
     - token index
   * - [23:19]
     - zero, ignored
   * - [31:24]
     - generation
   * - [47:32]
     - sequence number
   * - [71:48]
     - byte offset within the token's page
   * - [87:72]
     - payload length in bytes, 1 to 4,096
   * - [223:88]
     - software bytes, carried to the eager ring only
   * - [255:224]
     - CRC-32 of bytes 0 to 27 of the flit

The CRC is the CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320, initial
value and final XOR 0xFFFFFFFF), as computed by zlib's ``crc32``, over bytes 0
to 27. Its least significant byte is byte 28.

Payload flit ``j`` (from 0) carries payload bytes ``32j`` to ``32j + 31``.
Bytes beyond the length in the last flit are padding.

Packet processing
-----------------

Each header is checked in this order, and the first failing check decides.

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
     - Reason code
   * - CRC wrong
     - discard; no header field is trusted and no flow changes
     - 8
   * - length 0 or above 4,096
     - discard
     - 9
   * - flow not enabled
     - discard
     - 10
   * - flow check fails (below)
     - eager
     - 1 or 2
   * - token entry uncorrectable
     - eager
     - 7
   * - token entry not valid
     - eager
     - 3
   * - token generation differs from the header's
     - eager
     - 4
   * - token context differs from the flow's
     - eager
     - 5
   * - page size code above 9, or offset + length above the page size
     - eager
     - 6
   * - otherwise
     - direct
     -

A discarded packet is dropped whole, and its flits' credits are returned. It
posts a discard event. An eager packet whose context ring is disabled or has
fewer free slots than the packet's flits (``1 + ceil(length / 32)``) is also
discarded whole, with reason 11.

Flow state and the flow check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - next expected sequence number
   * - [23:16]
     - generation
   * - [28:24]
     - receive context
   * - [29]
     - enabled
   * - [30]
     - diverting (waits for a rollover)
   * - [63:31]
     - zero
   * - [95:64]
     - packets checked (wraps)
   * - [127:96]
     - packets that failed the check (wraps)

For a packet with generation ``g`` and sequence ``s`` on an enabled flow with
state ``G``, ``S``:

- Rollover: ``g = G + 1`` (modulo 256) and ``s = 0``. The flow takes
  ``G = g``, ``S = 1`` and clears diverting. The check passes.
- In order: diverting is clear, ``g = G`` and ``s = S``. ``S`` increments
  (modulo 65,536). The check passes.
- Otherwise the flow sets diverting and the check fails, with reason 2 if it
  was already diverting and 1 if not.

The packets count increments for every packet that reaches the check, and the
failed count for each that fails. Packets of one flow are checked strictly in
the order in which they arrived, and each sees the state left by the one
before, even back to back. A packet discarded for CRC, length or a disabled
flow changes no flow state.

Token entries
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [35:0]
     - page frame, page address bits [47:12]
   * - [39:36]
     - page size code ``p``, page of ``4096 << p`` bytes, ``p`` at most 9
   * - [47:40]
     - generation
   * - [52:48]
     - receive context
   * - [53]
     - valid
   * - [55:54]
     - zero
   * - [63:56]
     - check bits

The check bits are a Hsiao (64,56) code. Check bit ``i`` is the XOR of every
data bit ``j`` whose column has bit ``i`` set, where the column of data bit
``j`` is the ``j``-th 8-bit value of weight three in increasing order (0x07,
0x0B, 0x0D, 0x0E, 0x13, ...). A syndrome of weight one (a check bit) or equal
to a data column is corrected and counted in ``ECC_CORRECTED``. Any other
nonzero syndrome is uncorrectable, counted in ``ECC_UNCORRECTABLE``, and the
packet goes eager with reason 7. Correction is not written back. Both counters
count every token read for a header whose CRC is good, also when the packet
is then discarded or fails its flow check.

Direct placement
~~~~~~~~~~~~~~~~

Payload byte ``i`` (``i`` below the length) is written to host byte address
``A + i``, where ``A = (page frame << 12) + offset``. Every such byte is
written exactly once, and no other byte is written. Beats carry whole 64-byte
lines with byte enables. A beat may hold bytes of several packets of one flow,
since the block keeps a packet's last partial line open for the next
contiguous packet of the flow and writes it together with the first line of
that packet, when another packet needs the table entry, on a token write's
fence, or after ``CONTROL.flush_cycles`` core cycles. With ``hw_ready`` high
and no other beat waiting for the host port, a line written on that timer is
presented on ``hw_*`` (``hw_valid`` sampled high) at most
``CONTROL.flush_cycles + 16`` core cycles after the edge that takes its
packet's last flit. A direct packet that ends on its header flit restarts
that count for the open line of the direct packet just before it. A packet's
first line is never held. Beats of one flow are issued in packet order; the
order among flows is free. An eager or discarded packet of the flow that
arrives between two contiguous direct packets may cause the open line to be
written on its own, so that the shared line takes two beats, but it never
holds the line past that bound.

If ``rx_eop`` comes before the length is reached, the bytes received are
placed and the rest are not written. If the length is reached before
``rx_eop``, the surplus flits are dropped. A flit without ``rx_sop`` outside a
packet is dropped. A header that comes before the previous packet's
``rx_eop`` ends that packet early. In each of these cases a direct packet
posts a discard event with reason 12 after its last flit, and an eager packet
posts its eager event with reason 12 in place of its own. Its unused ring
slots stay reserved and unwritten.

A header waits at most two cycles for the flow state. A header followed at
once by another header has no payload flit, which only malformed framing
gives. It is either checked and ended early as above, or, when it has waited
two cycles for the flow state and the next header has a length of 1 to 4,096,
discarded with reason 12 and context 0 without changing any flow state.
Which one happens depends on the phase of the flow-state read slot, which
comes every second cycle. To frame a packet
exactly, the block may hold its latest flit until the next flit arrives, so
the last packet of a burst that stops before both its length and its
``rx_eop`` stays in the block, with its event outstanding, until the link
sends again. For such a packet the bound above counts from the edge that
takes that next flit. The open line that such a packet shares with the packet
ahead of it is still written on its timer, within the bound above, with the
bytes received so far, and the held flit's bytes go in a second beat.

Back-to-back 64-byte packets (a header and one payload flit of 32 bytes) to
one flow at contiguous offsets cost one beat each at any starting offset, so
they run at one flit per core cycle. Packets whose payload straddles a line
boundary with no contiguous successor cost up to two beats per line crossed,
and the host port then sets the rate.

Eager ring
~~~~~~~~~~

Each receive context has a ring of 32-byte slots in host memory, set up by
the ring registers. An eager packet takes ``1 + ceil(length / 32)`` slots,
which hold the header flit as received and then each payload flit as
received. They are reserved at once, in arrival order, when the header has
been framed. A header without ``rx_eop`` is framed only once the flit after it
has been taken, so a pause on the link after such a header delays its
reservation and the change of ``RING_WRITE``. Slot ``n`` of a ring lives at
``RING_BASE + 32 * (n mod size)``. It is written as one beat whose ``hw_addr``
is that address with bits [5:0] cleared and whose enables cover its 32 bytes.
Once the last slot of a packet is accepted at the host port, the block posts
its eager event. Eager traffic is sustained at one flit every second cycle.

Events
------

Every packet posts at most one event, and each command exactly one (barring a
reset). The queue holds 64 events, and one more can wait in the port's output register. A packet in the block has an entry set
aside for it, and a command is accepted only when an entry can be set aside
for its completion, so no event is ever lost.

.. list-table::
   :header-rows: 1

   * - Bits
     - Command completion (kind 1)
     - Eager (kind 2)
     - Discard (kind 3)
   * - [3:0]
     - 1
     - 2
     - 3
   * - [7:4]
     - status: 0 done, 1 unknown opcode
     - reason
     - reason
   * - [11:8]
     - opcode
     - zero
     - zero
   * - [23:16]
     - tag
     - flow
     - flow (zero for reason 8)
   * - [28:24]
     - zero
     - context
     - context of the flow, zero for reasons 8 to 10
   * - [31:29]
     - zero
     - zero
     - zero
   * - [63:32]
     - flow read: state bits [31:0]; token write: the token index
     - [39:32] generation, [55:40] sequence, [63:56] zero
     - as eager, zero for reason 8
   * - [127:64]
     - flow read: state bits [127:64]; otherwise zero
     - [79:64] length, [95:80] ring index of the header slot (16-bit, as ``RING_WRITE`` counts, not reduced modulo the size), [106:96] token
     - [79:64] length, [106:96] token, zero for reason 8

Bits that the table does not name are zero.

Commands
--------

``cmd_data[3:0]`` is the opcode and ``cmd_data[15:8]`` a tag echoed in the
completion event. One command is in the block at a time. ``cmd_ready`` is low
while one is in progress, while either the core or the command domain is in
reset or clearing, and while no event entry can be set aside.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Fields
   * - 1
     - token write
     - [26:16] token, [87:32] entry bits [55:0], [101:96] first bit to
       flip, [102] flip it, [109:104] second bit to flip, [110] flip it
   * - 2
     - flow write
     - [23:16] flow, [24] write sequence, [25] write generation,
       [26] write context, [27] write enabled and diverting, [28] clear both
       counts, [47:32] sequence, [55:48] generation, [60:56] context,
       [61] enabled, [62] diverting
   * - 3
     - flow read
     - [23:16] flow

A token write stores the entry with its check bits, then inverts the chosen
codeword bits (0 to 55 data, 56 to 63 check), which lets software test the
error handling. When both flip fields name the same bit, it is inverted twice
and keeps its value. The completion event is posted only when every packet
that read the old entry has passed the check, and every page write of those
packets has been accepted at the host port, open lines included. Ring writes
are not waited for, so an eager packet that read the old entry may still wait
at the host port with its ring slots. After the event no write can reach the
old page.

A flow write takes effect in pipeline order: packets of the flow checked
before it keep their outcome, its selected fields then replace the state left
by them, and packets checked after it see the new state. No update of the
command is ever lost to a packet in flight. Its completion event is posted
after the write-back. A flow read returns the state in pipeline order in the
same way.

Other opcodes complete at once with status 1 and change nothing.

Registers
---------

AXI4-Lite, 32-bit data, 16-bit byte address. Address bits [1:0] are ignored,
so 0x0001 reaches ``ID``. Writes honour ``axil_wstrb``. Bits outside the named
fields read zero and ignore writes. An address that maps no register reads
zero and answers both reads and writes with SLVERR (2'b10). Otherwise the
response is OKAY. One read and one write are handled at a time. A read in the
same cycle as a write to the same register returns the old value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0x45525803
     - [31:0] block identity, with the revision in [7:0]
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0x00000040
     - [15:0] ``flush_cycles``, core cycles an open line may wait, bounded
       at the port as in Direct placement; 0 writes it at once
   * - 0x0008
     - ``STATUS``
     - RO
     -
     - [0] ``rx_link_up``, [1] memory clear in progress
   * - 0x000C
     - ``CONTEXTS``
     - RO
     - NUM_CONTEXTS
     - number of receive contexts
   * - 0x0010
     - ``CRC_ERRORS``
     - RO
     - 0
     - headers with a wrong CRC
   * - 0x0014
     - ``ECC_CORRECTED``
     - RO
     - 0
     - token reads corrected
   * - 0x0018
     - ``ECC_UNCORRECTABLE``
     - RO
     - 0
     - token reads not correctable
   * - 0x001C
     - ``DISCARDS``
     - RO
     - 0
     - packets discarded, any reason
   * - 0x0020
     - ``DIRECT_PACKETS``
     - RO
     - 0
     - packets placed directly
   * - 0x0024
     - ``EAGER_PACKETS``
     - RO
     - 0
     - packets written to a ring
   * - 0x0028
     - ``RING_DISCARDS``
     - RO
     - 0
     - packets discarded for a disabled or full ring (reason 11)
   * - 0x1000 + 0x20 × c
     - ``RING_BASE_LO``
     - RW
     - 0
     - [31:6] context ``c`` ring address bits [31:6]
   * - 0x1004 + 0x20 × c
     - ``RING_BASE_HI``
     - RW
     - 0
     - ring address bits [63:32]
   * - 0x1008 + 0x20 × c
     - ``RING_CONFIG``
     - RW
     - 0
     - [3:0] log2 of the slot count, 4 to 15; [31] enable. Another size
       disables the ring
   * - 0x100C + 0x20 × c
     - ``RING_READ``
     - RW
     - 0
     - [15:0] software's read index
   * - 0x1010 + 0x20 × c
     - ``RING_WRITE``
     - RO
     - 0
     - [15:0] next slot index to be reserved

Counters are 32 bits and wrap. A direct packet whose framing disagreed with its length counts in both ``DIRECT_PACKETS`` and ``DISCARDS``. A packet discarded with reason 11 counts in both ``DISCARDS`` and ``RING_DISCARDS``. Ring indexes are 16-bit and wrap. A ring has
``size - (RING_WRITE - RING_READ)`` free slots, in 16-bit arithmetic.
Software changes a ring's base or size only while it is disabled and no
packet of its context is in the block. Contexts from ``NUM_CONTEXTS`` to 31
have no ring registers (their addresses answer SLVERR) and their rings count
as disabled, so their eager packets are discarded with reason 11.

The low byte of ``ID`` is the revision, which is 0x03 in releases 1.3 and
1.4. The revision counts functional revisions only, so releases 1.1 and 1.2,
which share a function, read 0x45525802, as releases 1.3 and 1.4 share one. Release 1.0 reads 0x45525801 and lacks
``RING_DISCARDS`` (address 0x0028 answers SLVERR).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two packets of one flow, back to back
     - Checked in arrival order, the second against the first's update
   * - A flow command and a packet of that flow
     - Pipeline order, as for commands above. A packet whose header is taken
       before the edge that accepts the command is checked before it, and one
       whose header is taken after the completion event has been transferred
       on ``evt_*`` is checked after it. In between, either order is allowed
   * - A token write and a lookup of that token
     - The lookup sees the old or the new entry, whole. A header taken before
       the edge that accepts the command sees the old entry, and one taken
       after the completion event has been transferred sees the new one
   * - An AXI4-Lite write to ``RING_READ`` and a reservation on that ring
     - The reservation sees the old or the new index. Counted from the edge
       that takes the flit after the header (or the header, when it carries
       ``rx_eop``), a write whose address and data were both taken at an
       earlier edge is seen, and one whose last handshake comes five or more
       cycles later is not
   * - An AXI4-Lite write and a command
     - No register is written by both
   * - An AXI4-Lite read and write to one register in one cycle
     - The read returns the old value
   * - Direct and eager beats at the host port
     - Either may go first. Direct beats keep their order within a flow, and
       eager beats are written in the arrival order of their flits across all
       rings

Software sequences
------------------

These orders were model-checked against the rules above. Other orders are not
wrong, but the checks do not cover them.

- Setup and restart of a flow at generation ``g``: write the token entries
  with generation ``g`` and wait for their completion events, then write the
  flow with generation ``g - 1``, enabled and diverting, and wait for its
  completion. The sender then starts at generation ``g``, sequence 0, so its
  first packet is a rollover and no stale packet can disturb it.
- Software restarts a flow on an eager or discard event with reason 1, 2 or
  11 for its current generation, and ignores events of older generations. A
  packet that fails its flow check and finds its ring full is reported with
  reason 11 only.
- Teardown: stop the sender, invalidate the token entries and wait for their
  completion events (no write reaches the pages after that), then disable the
  flow.
- A generation is reused only when none of its packets, events or sender
  state remain in flight.
