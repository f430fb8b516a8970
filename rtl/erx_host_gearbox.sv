// Host-write gearbox: staging write queues, staging macros, per-line byte ranges and the staging read-out.
module erx_host_gearbox
  import erx_pkg::*;
#(
  parameter int RESERVE = 26             // staging lines kept for flits already credited
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         div2_rise_next,
  input  logic         div2_rise_in2,

  // LINES FROM PACK
  input  logic         line_valid,
  input  logic [57:0]  line_address,
  input  logic [5:0]   line_low,
  input  logic [5:0]   line_high,
  input  logic [511:0] line_data,

  // FENCES
  input  logic [1:0]   aligned_fences,
  input  logic         fence_lines_pending,
  output logic         fence_done,

  // HOST PORT
  input  logic         host_in_reset,
  input  logic         staged_taken,         // the host register took the staged beat at the last clk_div2 edge
  input  logic         staged_accepted,      // a staging beat was accepted at the last clk_div2 edge
  input  logic         staged_pick,          // the host register takes staging first at the coming edge
  output logic         staged_valid,
  output logic [57:0]  staged_line,
  output logic [63:0]  staged_enable,
  output logic [511:0] staged_data,

  output logic         staging_short,        // fewer free lines than the reserve, or a queue at its pace level
  output logic         flush_room
);

  localparam int LINES = STAGE_LINES;

  // POINTERS
  // Seven bits each, one more than the line index, so that full and empty differ.
  logic [6:0] allocated;      // lines handed to the write queues
  logic [6:0] read;           // next line for the host register
  logic [6:0] freed;          // lines accepted at the host port
  logic [6:0] used;
  logic [6:0] free_lines;

  assign used       = allocated - freed;
  assign free_lines = 7'(LINES) - used;

  // BYTE RANGES
  logic [57:0] range_line [LINES];
  logic [5:0]  range_low  [LINES];
  logic [5:0]  range_high [LINES];

  for (genvar index = 0; index < LINES; index++) begin : g_range
    logic        range_clock;
    logic [57:0] stored_line;
    logic [5:0]  stored_low;
    logic [5:0]  stored_high;

    erx_clock_gate u_range_gate (
      .clk         (clk),
      .enable      (line_valid & (allocated[5:0] == 6'(index))),
      .test_enable (scan_en),
      .gated_clk   (range_clock)
    );

    always_ff @(posedge range_clock) begin
      stored_line <= line_address;
      stored_low  <= line_low;
      stored_high <= line_high;
    end

    assign range_line[index] = stored_line;
    assign range_low[index]  = stored_low;
    assign range_high[index] = stored_high;
  end

  // SLOTS
  // Macro A holds bytes 0 to 31 of each line and macro B bytes 32 to 63, and
  // each has its own write queue, so a half that a line does not need costs
  // neither a write nor a read. A read is issued only where the next edge is
  // not a clk_div2 edge, so its data is registered in the staged beat at an
  // edge where the host register does not sample it. The staged beat changes
  // only at such edges.
  logic at_div2;
  logic before_div2;
  logic read_pending;
  logic next_allocated;
  logic next_low;          // the next line to present has bytes in macro A
  logic next_high;         // and in macro B
  logic stage_free;
  logic next_written;
  logic next_at_heads;
  logic read_now;
  logic bypass;
  logic capture;
  logic load;

  logic low_read;
  logic low_write;
  logic low_full;
  logic low_head_next;
  logic high_read;
  logic high_write;
  logic high_full;
  logic high_head_next;

  assign at_div2        = div2_rise_next;
  assign before_div2    = div2_rise_in2;
  assign next_allocated = read != allocated;
  assign next_low       = ~range_low[read[5:0]][5];
  assign next_high      = range_high[read[5:0]][5];
  assign stage_free     = ~staged_valid | staged_taken;

  // WRITE QUEUES
  // Six lines each. Where the host port sets the rate and every line has a
  // half in the same macro, that macro needs every write slot that the reads
  // leave, one in two cycles, while the link brings up to two such halves in
  // three cycles. Credits are then held one cycle in four while a queue holds
  // two or more lines and staging is within sixteen lines of its reserve. The
  // paced link runs at three quarters of a flit a cycle at most, the lowest
  // min(1, F / 2B) of any shape with such a macro, so it brings that macro at
  // most one half in two cycles and the queue does not grow however late the
  // hub spends its credits. It grows only while the link is not paced, by
  // about a line in six cycles until the hold reaches it. Away from the
  // reserve the link is not slowed.
  localparam int QUEUE_LINES = 6;
  localparam int PACE_LINES  = 2;
  localparam int PACE_ROOM   = 16;

  logic [2:0]   low_count;
  logic [2:0]   low_head;          // entry written to the macro next
  logic [2:0]   low_tail;          // entry that takes the next half
  logic [6:0]   low_line [QUEUE_LINES];
  logic [255:0] low_data [QUEUE_LINES];
  logic [6:0]   low_head_line;
  logic [255:0] low_head_data;
  logic [2:0]   high_count;
  logic [2:0]   high_head;
  logic [2:0]   high_tail;
  logic [6:0]   high_line [QUEUE_LINES];
  logic [255:0] high_data [QUEUE_LINES];
  logic [6:0]   high_head_line;
  logic [255:0] high_head_data;
  logic         push_low;
  logic         push_high;

  assign push_low       = line_valid & ~line_low[5];
  assign push_high      = line_valid & line_high[5];
  assign low_full       = low_count == 3'(QUEUE_LINES);
  assign high_full      = high_count == 3'(QUEUE_LINES);
  assign low_head_line  = low_line[low_head];
  assign low_head_data  = low_data[low_head];
  assign high_head_line = high_line[high_head];
  assign high_head_data = high_data[high_head];
  assign low_head_next  = (low_count != 3'd0) & (low_head_line == read);
  assign high_head_next = (high_count != 3'd0) & (high_head_line == read);

  // Queues hold lines in order and no line ahead of the next one to present,
  // so a half is in its macro unless it heads its queue.
  assign next_written  = next_allocated & ~low_head_next & ~high_head_next;
  assign next_at_heads = next_allocated & (~next_low | low_head_next) & (~next_high | high_head_next);

  assign read_now   = ~before_div2 & ~read_pending & ~host_in_reset & next_written
                    & ~(next_low & low_full) & ~(next_high & high_full)
                    & (stage_free | (at_div2 & staged_pick));
  assign low_read   = read_now & next_low;
  assign high_read  = read_now & next_high;
  assign low_write  = (low_count != 3'd0) & ~low_read
                    & (~at_div2 | low_full | ~low_head_next | host_in_reset);
  assign high_write = (high_count != 3'd0) & ~high_read
                    & (~at_div2 | high_full | ~high_head_next | host_in_reset);
  assign bypass     = ~at_div2 & stage_free & ~host_in_reset & next_at_heads
                    & (~next_low | low_write) & (~next_high | high_write);
  assign capture    = read_pending & stage_free & ~host_in_reset;
  assign load       = bypass | capture;

  // STAGING MACROS
  logic [255:0] low_read_data;
  logic [255:0] high_read_data;

  erx_sram_64x256 u_stage_low (
    .clk   (clk),
    .ce    (low_read | low_write),
    .we    (low_write),
    .addr  (low_read ? read[5:0] : low_head_line[5:0]),
    .wdata (low_head_data),
    .rdata (low_read_data)
  );

  erx_sram_64x256 u_stage_high (
    .clk   (clk),
    .ce    (high_read | high_write),
    .we    (high_write),
    .addr  (high_read ? read[5:0] : high_head_line[5:0]),
    .wdata (high_head_data),
    .rdata (high_read_data)
  );

  // QUEUE UPDATE
  // Each queue is a ring of entries, so that a half is stored once, where it
  // arrives, and only the head pointer moves when the head is written.
  function automatic logic [2:0] queue_next(input logic [2:0] entry);
    return (entry == 3'(QUEUE_LINES - 1)) ? 3'd0 : entry + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_count  <= '0;
      low_head   <= '0;
      low_tail   <= '0;
      high_count <= '0;
      high_head  <= '0;
      high_tail  <= '0;
    end else begin
      low_count  <= low_count - 3'(low_write) + 3'(push_low);
      high_count <= high_count - 3'(high_write) + 3'(push_high);
      if (low_write)
        low_head <= queue_next(low_head);
      if (push_low)
        low_tail <= queue_next(low_tail);
      if (high_write)
        high_head <= queue_next(high_head);
      if (push_high)
        high_tail <= queue_next(high_tail);
    end
  end

  // Each entry has its own clock gate, as the byte ranges do, so that the
  // queues clock only the entry that takes a half.
  for (genvar index = 0; index < QUEUE_LINES; index++) begin : g_queue
    logic         low_clock;
    logic         high_clock;
    logic [6:0]   low_stored_line;
    logic [255:0] low_stored_data;
    logic [6:0]   high_stored_line;
    logic [255:0] high_stored_data;

    erx_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (push_low && low_tail == 3'(index)),
      .test_enable (scan_en),
      .gated_clk   (low_clock)
    );

    erx_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (push_high && high_tail == 3'(index)),
      .test_enable (scan_en),
      .gated_clk   (high_clock)
    );

    always_ff @(posedge low_clock) begin
      low_stored_line <= allocated;
      low_stored_data <= line_data[255:0];
    end

    always_ff @(posedge high_clock) begin
      high_stored_line <= allocated;
      high_stored_data <= line_data[511:256];
    end

    assign low_line[index]  = low_stored_line;
    assign low_data[index]  = low_stored_data;
    assign high_line[index] = high_stored_line;
    assign high_data[index] = high_stored_data;
  end

  // POINTER UPDATE
  logic [6:0] freed_next;

  assign freed_next = freed + {6'd0, staged_accepted};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated    <= '0;
      read         <= '0;
      freed        <= '0;
      read_pending <= 1'b0;
    end else begin
      allocated    <= allocated + {6'd0, line_valid};
      freed        <= freed_next;
      read_pending <= read_now;
      if (host_in_reset)
        read <= freed_next;
      else
        read <= read + {6'd0, load};
    end
  end

  // STAGED BEAT
  // Registered beside the macros. The host register samples it only at
  // clk_div2 edges, where it never changes.
  logic [63:0] range_enable;

  always_comb begin
    for (int position = 0; position < 64; position++)
      range_enable[position] = (6'(position) >= range_low[read[5:0]]) & (6'(position) <= range_high[read[5:0]]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || host_in_reset)
      staged_valid <= 1'b0;
    else if (load)
      staged_valid <= 1'b1;
    else if (staged_taken)
      staged_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      staged_line   <= range_line[read[5:0]];
      staged_enable <= range_enable;
      staged_data   <= capture ? {high_read_data, low_read_data} : {high_head_data, low_head_data};
    end
  end

  // CREDIT HOLD AND FLUSH ROOM
  // The pace hold falls in every second cycle before a clk_div2 edge, one
  // cycle in four. A flush that no flit pays for must leave the reserve
  // intact, and the room flag is one cycle old, so it asks for two lines
  // above the reserve.
  logic queue_deep;
  logic pace_phase;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pace_phase <= 1'b0;
    else if (before_div2)
      pace_phase <= ~pace_phase;
  end

  assign queue_deep    = (low_count >= 3'(PACE_LINES)) | (high_count >= 3'(PACE_LINES));
  assign staging_short = (free_lines < 7'(RESERVE))
                       | (before_div2 & pace_phase & queue_deep & (free_lines < 7'(RESERVE + PACE_ROOM)));

  always_ff @(posedge clk) begin
    if (!rst_n)
      flush_room <= 1'b0;
    else
      flush_room <= free_lines >= 7'(RESERVE + 2);
  end

  // FENCE TRACKING
  // A fence is done when every line up to the last flushed open line of the
  // covered packets has been accepted. Fences that arrive while open lines
  // are still being flushed share a target. Targets wait in order in a short
  // queue, and a full queue merges into its last target, which is later and
  // so still safe.
  localparam int TARGETS = 4;
  localparam int TARGET_BITS = $clog2(TARGETS) + 1;

  logic [3:0]             fence_pending;      // fences whose open lines are still being flushed
  logic                   fence_flushing;
  logic [6:0]             target_line  [TARGETS];
  logic [3:0]             target_count [TARGETS];
  logic [TARGET_BITS-1:0] target_used;
  logic [TARGET_BITS-1:0] push_index;
  logic                   target_push;
  logic                   target_merge;
  logic                   target_reached;
  logic                   target_release;
  logic                   target_pop;

  assign target_push    = fence_flushing & ~fence_lines_pending & (aligned_fences == 2'd0);
  assign target_reached = (allocated - target_line[0]) >= (allocated - freed);
  assign target_release = (target_used != '0) & target_reached;
  assign target_pop     = target_release & (target_count[0] == 4'd1);
  assign target_merge   = target_push & (target_used == TARGET_BITS'(TARGETS)) & ~target_pop;
  assign push_index     = target_merge ? TARGET_BITS'(TARGETS - 1) : (target_used - {{(TARGET_BITS-1){1'b0}}, target_pop});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_pending  <= '0;
      fence_flushing <= 1'b0;
      target_used    <= '0;
      fence_done     <= 1'b0;
    end else begin
      fence_done  <= target_release;
      target_used <= target_used + {{(TARGET_BITS-1){1'b0}}, target_push & ~target_merge} - {{(TARGET_BITS-1){1'b0}}, target_pop};
      if (aligned_fences != 2'd0) begin
        fence_pending  <= fence_pending + {2'b00, aligned_fences};
        fence_flushing <= 1'b1;
      end else if (target_push) begin
        fence_pending  <= '0;
        fence_flushing <= 1'b0;
      end
    end
  end

  for (genvar index = 0; index < TARGETS; index++) begin : g_target
    logic push_here;

    assign push_here = target_push & (push_index == TARGET_BITS'(index));

    always_ff @(posedge clk) begin
      if (push_here) begin
        target_line[index]  <= allocated;
        target_count[index] <= target_merge ? (target_count[index] + fence_pending) : fence_pending;
      end else if (target_release && index == 0 && !target_pop) begin
        target_count[index] <= target_count[index] - 4'd1;
      end else if (target_pop) begin
        if (index < TARGETS - 1) begin
          target_line[index]  <= target_line[(index + 1) % TARGETS];
          target_count[index] <= target_count[(index + 1) % TARGETS];
        end
      end
    end
  end

endmodule
