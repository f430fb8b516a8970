Challis-ERX design review
=========================

The plan was reviewed against the requirements alone, by working concrete
cases through it. Each finding below has the case that failed, the fix now in
the specification and the run that covers it. Run names are those of the
testbench and of ``make model``. Where a run covers a case only in part, the
last column says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A flow command writes the row between the read and the write-back of a
       packet of that flow, and the write-back, computed from the older row,
       undoes it. The next packet takes the same stale update from the
       bypass. A token invalidate could also complete while a packet that read
       the old entry was still writing the page.
     - high
     - Flow commands pass through the flow checker as pseudo-headers and
       write back in pipeline order. A token write completes only after the
       packets that read the old entry are done (see C1).
     - ``commands`` (a flow write among 40 back-to-back packets of its flow
       with the counts read back, and a token write among 30 packets of its
       flow, each placed whole through the old or the new page),
       ``pipeline`` model run
   * - R2
     - With ``evt_ready`` low for 1 us under token ECC errors, the 64-entry
       event queue fills in about 256 cycles and later events are lost,
       because credits guarded only the data buffers. A command reset alone
       cleared the read pointer but not the write pointer, so old events were
       sent again.
     - high
     - Each packet reserves an event entry when its header is taken, and
       credits are held while entries run short. A command reset clears both
       pointers together and discards the queue.
     - ``events_full`` (``evt_ready`` low under error traffic, credits held,
       never more than 65 events owed), ``cmd_reset`` (queued events
       discarded, events after the reset)
   * - R3
     - During a core reset at full link rate the hub still holds credits and
       spends them, and those flits are lost. After release the hub ends with
       20 credits, or 12 leak away.
     - high
     - ``rx_link_up`` is low through the core reset and the memory clear, the
       hub clears its count while it is low, and the block returns 16
       credits once after each rise.
     - ``core_reset`` (the link model counts exactly 16 credits after the
       rise, and a header in the first cycle after the first credit)
   * - R4
     - Nothing cleared the 2,048 token entries or the 256 flow rows. In
       four-state simulation a header for an unprogrammed flow read unknown
       data and drove ``hw_valid`` unknown, and in silicon about 260 random
       entries would decode as valid tokens.
     - high
     - After a core reset the ten token and flow macros are cleared in
       parallel in 256 cycles, with correct check bits, and the link and
       command port stay down until the clear ends.
     - four-state reset check (``make xcheck``), ``core_reset`` (a token
       written before the reset sends its packet eager with reason 3)
   * - R5
     - With macro slots tied to the clk_div2 phase, a pulse that moved the
       phase by one cycle put a read on a pending write-back. Clearing the
       divide-by-4 counter mid-count gave clk_div4 a 1 ns low level, so a
       clk_div2 to clk_div4 path timed at 2 ns got 1 ns.
     - high
     - The dividers re-phase only by stretching a level. Flow-state slots run
       on a free-running core toggle that no pulse moves. Staging slots follow
       the divider, with a write queue per macro.
     - ``align`` (eight pulses in mid-traffic moving the phase by 0 to 3
       cycles), netlist alignment simulation (``check-alignment``)
   * - R6
     - 96-byte payloads alternating between two flows at host offset 48 need
       two writes to staging macro B per packet but get 1.5 write slots, so
       the backlog grows by one line every six cycles, and the pipeline
       cannot stall.
     - high
     - A write queue of six lines per staging macro, credits held one cycle
       in four while a queue holds two lines near the staging reserve, a
       credit reserve on the staging lines, and the open-line table
       (specification, Credits).
     - ``straddle`` (that traffic, every byte checked), ``shape_rate``,
       ``reserve_full`` (the reserve with ``hw_ready`` low and all 16
       credits at the hub)
   * - R7
     - Back-to-back 64-byte packets of two interleaved flows at offsets 48 and
       16 need 1.5 host beats each, so credits hold the link to 67%, and to
       50% when all payloads straddle a line. The host port has the bandwidth
       of the link, so this cannot be fixed in general.
     - high
     - The open-line table merges the last line of a packet with the next
       contiguous packet of its flow, which restores full rate for contiguous
       flows. The specification derives beats per packet and states the bound
       for straddling payloads with no contiguous successor.
     - ``workload`` (``direct_rate_pct`` 100 on one flow at offset 48),
       ``straddle`` (``interleaved_rate_pct`` 100 on two contiguous flows
       from offsets 48 and 16), ``straddle_rate`` (the straddling patterns
       without a successor, one beat per line touched, with
       ``straddle_rate_pct`` 50 against the bound of 50 when all payloads
       straddle and ``straddle_mixed_rate_pct`` 67 against 66 at offsets 48
       and 16), ``flows_rate`` (four and five contiguous flows and one flow
       at offset 16 at 100%, six flows at 94%, outside the sign-off bench)
   * - R8
     - Merging the first line of a packet with the next packet delayed the
       first ``hw_valid`` by two cycles, and the flow slot wait was not
       counted, which gave 15 cycles against the budget of 14.
     - medium
     - The first line of a packet is not held for a merge, every wait is in
       the stage table, and the host-write register loads from the staged
       beat beside the macros. The host register loads at edge 12 at the
       latest, and ``hw_valid`` is sampled high at 13.
     - ``workload`` (``first_write_cycles`` 13 on a 64-byte payload at line
       offset 16, both header phases, before and after a one-cycle phase
       move)
   * - R9
     - A core tree at 350 ps and divided trees at 420 ps differ by 70 ps of
       the 80 ps allowed at crossing pairs, and the divider alone takes 89 to
       110 ps at SS. Hold on the 576-bit path from staging to the host-write
       register is left with almost no margin.
     - medium
     - Divided-clock registers of crossing pairs arrive within about 40 ps of
       the mean of the core tree, and 420 ps is only a ceiling.
     - skew script at SS and FF (``check-clock-tree``, on the routed design)
   * - R10
     - Stacking the staging and eager macros in one west column needed 171 to
       178 um of a 153 um core, and the north row left no room for the clock
       root.
     - medium
     - The macro arrangement in the specification, Floorplan, with the
       eager column at the west, the token row along the north edge and a
       channel in it for the clock root.
     - floorplan check in CI, on the first placement of the whole RTL

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With ``hw_ready`` low, a token write posts its completion event while
       a line of a packet that read the old entry still waits in staging or
       in the open-line table. Software reuses the page, and the old write
       lands in it later.
     - high
     - The completion event waits until all page writes of the packets that
       read the old entry have been accepted, with their open lines flushed
       (interface specification, Commands).
     - ``commands`` (token invalidate with ``hw_ready`` low, not complete
       while the writes wait, and the next packet eager with reason 3)
   * - C2
     - The header carried no length, so direct placement could write past
       the end of the page or of the payload.
     - high
     - A 16-bit length in the CRC-protected header. Offset plus length is
       checked against the page size before direct placement, bytes beyond
       the length are not written, and a packet whose ``rx_eop`` disagrees
       with its length posts reason 12.
     - ``random`` (lengths 0 and above 4,096, missing, surplus and early
       flits), ``commands`` (page ends for page codes 0 and 9),
       ``straddle``
   * - C3
     - One full eager ring stops the link for all contexts.
     - high
     - Ring slots are reserved for the whole packet at once. A packet whose
       ring is full or disabled is discarded whole with reason 11, and its
       credits are returned.
     - ``ring_full`` (direct traffic beside a full ring, eager traffic of
       another context, contexts without ring registers)
   * - C4
     - An alignment pulse that changes the phase delays a clk_div2 edge after
       the staging read for it was issued, and the host beat is loaded with
       the wrong data.
     - high
     - The divider decides two edges ahead and announces its next rising
       edge. Staging reads are issued only in cycles with
       ``div2_rise_in2`` low, and the staged beat changes only at edges that
       are not clk_div2 edges.
     - ``align``
   * - C5
     - A header with a bad CRC changes the state of the flow named by its
       corrupted index, and through the bypass the damage reaches a packet of
       another context.
     - high
     - A CRC failure discards the whole packet with no header field trusted,
       and it blocks the flow update before both the bypass and the
       write-back.
     - ``ring_full`` (bad-CRC headers, one naming the other flow, among
       packets of two flows, then flow reads), also after a two-cycle slot
       wait (see U5).
   * - C6
     - Command completion events have no reserved entry, so a completion can
       be lost when the event queue is full.
     - high
     - Each command sets aside an event entry before it is accepted, from the
       same count as packets, and ``cmd_ready`` is low while none can be set
       aside.
     - ``events_full`` (a flow write issued while the queue is full
       completes once ``evt_ready`` returns)

Model checking and unit work
----------------------------

These cases were found after the reviews, by the Murphi models and while the
units were written and checked. The other three counterexamples of the
models confirm the fixes of C1, R1 and R5.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A restart that rewrites the token but not the flow leaves the flow at
       the old generation, and the first packet of the new generation fails
       its check. Software that restarts only on reason 1 never brings back a
       flow stuck on reason 2 or 11.
     - high
     - The specification, Setup, restart and teardown. The token is written
       first, then the flow at ``g - 1`` and diverting, the first packet is a
       rollover, and software restarts on reasons 1, 2 and 11.
     - ``protocol`` and ``protocol_restarts`` model runs, ``restart``
       (restarts on reason 11 with the ring full and with it disabled, in
       this order, a stale packet of the old generation just ahead of the
       rollover, each first packet placed with no event, and the generation
       wrapping to 0)
   * - M2
     - Under continuous minimum-size packets every read slot holds a header,
       and a flow command waits for ever.
     - medium
     - Credits are held from the cycle after a command first loses a read
       slot. The longest wait in the model was 7 cycles at 4 credits.
     - ``pipeline`` model run, ``command_stream`` (flow writes and reads
       among back-to-back two-flit packets of their flow, each complete
       while the stream runs and within its idle latency plus 19 cycles of
       wait and 3 for the clk_div4 edge). The longest took 36 cycles against
       a bound of 42.
   * - U1
     - Three headers that need a flow check in consecutive cycles, possible
       only with one-flit packets, need more read slots than a header can
       wait for.
     - medium
     - A header that has waited two cycles for its read slot gives up its
       check when the next header follows it at once with a length of 1 to
       4,096, and is discarded with reason 12 and context 0, changing no
       flow state. In the other slot
       phase the header is checked and ended early (interface specification,
       Direct placement).
     - ``ring_full`` (three headers in consecutive cycles, then a flow read),
       in the slot phase that discards the middle header
   * - U2
     - The last flit of a packet with a missing or early ``rx_eop`` can
       reach steer before the next flit shows that the packet ends there, so
       it cannot be marked as last.
     - medium
     - Steer holds such a flit until the next flit arrives. The last packet
       of a burst that stops before both its length and its ``rx_eop`` stays
       in the block, with its event outstanding, until the link sends again
       (interface specification, Direct placement).
     - ``random`` (missing, early and surplus ``rx_eop`` with idle link
       cycles), ``burst_no_eop`` (bursts that end on a missing ``rx_eop``, a
       cut payload or an early ``rx_eop``, direct and eager, then an idle
       link longer than ``flush_cycles`` and the next packet). The open line
       of the packet ahead of a held packet waits past ``flush_cycles`` when
       the held packet's first line needs the held flit. ``burst_open_line``
       and ``open_line_evict`` (the line parked in the open-line table
       behind up to eight other flows, evicted or loaded back late) fail on
       it in release 1.0, where the misses are listed for sign-off, and pass
       in release 1.1, whose ECO fixes it.
   * - U3
     - The specification did not say what a core reset alone does to an
       AXI4-Lite access, whose slave runs on clk_div2 while the registers
       are in the core.
     - medium
     - Readies are low while the core is in reset, an access taken before
       the reset completes after it, and a response already presented stays
       until it is taken (interface specification, Resets).
     - Every run fails on a transfer taken or an AXI4-Lite ready high while
       the core is in reset, and on a response that changes before it is
       taken. ``core_reset`` reads ``STATUS`` during the clear.
       ``axil_reset`` holds write and read responses, a write whose data
       comes after the reset, accesses taken just before it and accesses
       presented during it across core resets asserted in both clk_div2
       phases.
   * - U4
     - With credits held below 16 free event entries, bursts of 16 headers
       with ``evt_ready`` low needed 65 entries of 64, because a reservation
       reaches the hold through two registers and the credit return is
       registered.
     - high
     - Credits are held below 20 free entries, and a command entry is set
       aside only above 20 (specification, Events and counters). The same
       bursts then used at most 62 entries.
     - ``events_full`` (never more than 65 events owed, the queue and its
       output register)
   * - U5
     - After a one-flit packet, headers that follow two cycles apart each
       wait two cycles for the flow state, and each check takes the CRC
       result of the next header. A good packet then loses its flow update,
       and a header with a bad CRC changes its flow. A directed simulation
       of the receive group showed both.
     - high
     - Fixed in the flow checker: each check takes the CRC result delayed by
       its own header's wait, as steer does.
     - The directed receive-group simulation now passes in both orders and
       both slot phases, and the ``ring_full`` run now sends a bad-CRC header
       after a two-cycle wait in both phases

After release 1.2
-----------------

These faults were found in the released function and fixed in release 1.3.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Back-to-back direct packets of 64-byte payloads at line offset 48
       with no contiguous successor (F = 3, B = 2) ran at 0.625 flits a
       cycle against ``min(1, F / 2B)`` = 0.75. Staging macro B takes a half
       of both lines of every packet, so it needs every write slot that the
       reads leave, while credits let the link bring two halves in three
       cycles. Its queue of two lines filled, and each write that took a
       read slot lost a host beat.
     - high
     - Queues of six lines, and credits held one cycle in four while a
       queue holds two or more lines and staging is within 16 lines of its
       reserve, whenever the hub spends its credits (specification,
       Credits).
     - ``shape_rate`` (13 shapes against ``min(1, F / 2B)``), ``mix_rate``
       (pairs of shapes in turn), ``late_credit_rate`` (the 13 shapes with
       each credit spent 0 to 12 cycles late)
   * - A2
     - With ``core_rst_n`` asserted in the last ``clk`` cycle before a
       ``clk_div4`` edge, ``evt_valid`` was still high at the second
       ``clk_div4`` edge, and with it asserted before a ``clk_div2`` edge the
       host register loaded a beat of a dropped packet. Those edges sampled
       core registers that the reset clears only at the same edge.
     - high
     - The event output register is cleared by the core reset itself, and
       the host register loads nothing while the core is in reset.
     - ``reset_phases`` (eight assertion points, every divided-clock ready
       and valid and ``hw_*``)
