Challis-ERX design review
=========================

The plan was reviewed against the requirements alone, by working concrete
cases through it. Each finding below has the case that failed, the fix now in
the specification and the run that covers it. Run names are those of the
testbench.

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
     - ``commands``, flow-state pipeline model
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
     - ``events_full``, ``cmd_reset``
   * - R3
     - During a core reset at full link rate the hub still holds credits and
       spends them, and those flits are lost. After release the hub ends with
       20 credits, or 12 leak away.
     - high
     - ``rx_link_up`` is low through the core reset and the memory clear, the
       hub clears its count while it is low, and the block returns 16
       credits once after each rise.
     - ``core_reset``
   * - R4
     - Nothing cleared the 2,048 token entries or the 256 flow rows. In
       four-state simulation a header for an unprogrammed flow read unknown
       data and drove ``hw_valid`` unknown, and in silicon about 260 random
       entries would decode as valid tokens.
     - high
     - After a core reset the ten token and flow macros are cleared in
       parallel in 256 cycles, with correct check bits, and the link and
       command port stay down until the clear ends.
     - four-state reset check, ``core_reset`` with a first-cycle access
   * - R5
     - With macro slots tied to the clk_div2 phase, a pulse that moved the
       phase by one cycle put a read on a pending write-back. Clearing the
       divide-by-4 counter mid-count gave clk_div4 a 1 ns low level, so a
       clk_div2 to clk_div4 path timed at 2 ns got 1 ns.
     - high
     - The dividers re-phase only by stretching a level. Flow-state slots run
       on a free-running core toggle that no pulse moves. Staging slots follow
       the divider, with a write queue per macro.
     - ``align``, netlist alignment simulation
   * - R6
     - 96-byte packets alternating between two flows at host offset 48 need
       two writes to staging macro B per packet but get 1.5 write slots, so
       the backlog grows by one line every six cycles, and the pipeline
       cannot stall.
     - high
     - A short write queue per staging macro, credits held back above a set
       queue level, and the open-line table.
     - ``straddle``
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
     - ``workload`` (``direct_rate_pct`` on one flow at offset 48),
       ``straddle`` (rate against the bound)
   * - R8
     - Merging the first line of a packet with the next packet delayed the
       first ``hw_valid`` by two cycles, and the flow slot wait was not
       counted, which gave 15 cycles against the budget of 14.
     - medium
     - The first line of a packet is not held for a merge, every wait is in
       the stage table, and the host-write register loads straight from the
       staging output. The worst case is 12 cycles.
     - ``workload`` (``first_write_cycles`` on the slowest pattern)
   * - R9
     - A core tree at 350 ps and divided trees at 420 ps differ by 70 ps of
       the 80 ps allowed at crossing pairs, and the divider alone takes 89 to
       110 ps at SS. Hold on the 576-bit path from staging to the host-write
       register is left with almost no margin.
     - medium
     - Divided-clock registers of crossing pairs arrive within about 40 ps of
       the mean of the core tree, and 420 ps is only a ceiling.
     - skew script at SS and FF
   * - R10
     - Stacking the staging and eager macros in one west column needed 171 to
       178 um of a 153 um core, and the north row left no room for the clock
       root.
     - medium
     - The macro arrangement in the specification, Floorplan, with the
       eager column at the west, the token row along the north edge and a
       gap in it for the clock root.
     - floorplan check in CI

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
     - The completion event waits until all host writes of the packets that
       read the old entry have been accepted, with their open lines flushed
       (interface specification, Commands).
     - ``commands`` with ``hw_ready`` low
   * - C2
     - The header carried no length, so direct placement could write past
       the end of the page or of the payload.
     - high
     - A 16-bit length in the CRC-protected header. Offset plus length is
       checked against the page size before direct placement, bytes beyond
       the length are not written, and a packet whose ``rx_eop`` disagrees
       with its length posts reason 12.
     - ``random`` (bad lengths), ``straddle``
   * - C3
     - One full eager ring stops the link for all contexts.
     - high
     - Ring slots are reserved for the whole packet at the check. A packet
       whose ring is full or disabled is discarded whole with reason 11, and
       its credits are returned.
     - ``ring_full``
   * - C4
     - An alignment pulse that changes the phase delays a clk_div2 edge after
       the staging read for it was issued, and the host beat is loaded with
       the wrong data.
     - high
     - The divider decides two edges ahead and announces its next rising
       edge. Staging reads are issued only for announced edges, with no macro
       access between the read and the load.
     - ``align``
   * - C5
     - A header with a bad CRC changes the state of the flow named by its
       corrupted index, and through the bypass the damage reaches a packet of
       another context.
     - high
     - A CRC failure discards the whole packet with no header field trusted,
       and it blocks the flow update before both the bypass and the
       write-back.
     - ``ring_full`` (bad-CRC headers between packets of two flows)
   * - C6
     - Command completion events have no reserved entry, so a completion can
       be lost when the event queue is full.
     - high
     - Each command sets aside an event entry before it is accepted, from the
       same count as packets, and ``cmd_ready`` is low while none can be set
       aside.
     - ``events_full``
