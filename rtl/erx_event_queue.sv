// Event queue, written on the core clock and read on clk_div4, with entries reserved ahead of their events.
module erx_event_queue
  import erx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_div4,
  input  logic         cmd_rst_n,
  input  logic         div4_rise_next,

  // EVENT PORT
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data,

  // PACKET EVENTS
  input  logic         evt_reserve,
  input  logic         evt_post,
  input  logic [127:0] evt_post_data,
  input  logic         evt_release,
  output logic         events_low,

  // COMMAND COMPLETIONS
  output logic         command_room,
  input  logic         entry_set_aside,
  input  logic         post_request,
  input  logic [127:0] post_event,
  output logic         post_grant
);

  // Credits are held while fewer than LOW_FREE entries are free. The margin
  // over the 16 link credits covers the two register stages from a reservation
  // to events_low, the registered credit return behind hold_credits and one
  // entry set aside for a command in the same cycles. A command entry is set
  // aside only while more than LOW_FREE entries are free.
  localparam int LOW_FREE  = CREDITS + 4;
  localparam int HIGH_USED = EVENT_DEPTH - LOW_FREE;

  logic         clear_request;     // clear both pointers at the next clk_div4 edge
  logic         restarting;        // core reset seen, pointers not yet cleared
  logic         pointer_clear;
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;      // clk_div4
  logic [6:0]   reserved;
  logic [6:0]   queued;
  logic [7:0]   used;
  logic         write_enable;
  logic [127:0] write_data;
  logic         read_issued;       // clk_div4: read data arrives at this edge
  logic         load;
  logic [6:0]   read_after;
  logic [5:0]   read_next;
  logic         entry_waiting;
  logic         read_enable;
  logic [127:0] read_data;

  // POINTER CLEAR
  // Both pointers are cleared at the same clk_div4 edge, whichever domain was
  // reset, so the count of queued entries is never taken across a half-done clear.
  always_ff @(posedge clk) begin
    if (!rst_n || !cmd_rst_n)
      clear_request <= 1'b1;
    else if (div4_rise_next)
      clear_request <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      restarting <= 1'b1;
    else if (div4_rise_next)
      restarting <= 1'b0;
  end

  assign pointer_clear = clear_request & div4_rise_next;

  // WRITE SIDE
  // Packet events are never held back, so a completion waits for a cycle without one.
  assign post_grant   = post_request & ~evt_post;
  assign write_enable = evt_post | post_request;
  assign write_data   = post_grant ? post_event : evt_post_data;

  always_ff @(posedge clk) begin
    if (pointer_clear)
      write_pointer <= 7'd0;
    else if (write_enable)
      write_pointer <= write_pointer + 7'd1;
  end

  // RESERVATIONS
  always_ff @(posedge clk) begin
    if (!rst_n)
      reserved <= 7'd0;
    else
      reserved <= reserved + 7'(evt_reserve) + 7'(entry_set_aside) - 7'(evt_post) - 7'(evt_release) - 7'(post_grant);
  end

  assign queued = write_pointer - read_pointer;
  assign used   = 8'(queued) + 8'(reserved);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_low   <= 1'b1;
      command_room <= 1'b0;
    end else begin
      events_low   <= restarting | (used > 8'(HIGH_USED));
      command_room <= ~restarting & (used < 8'(HIGH_USED));
    end
  end

  // QUEUE MACROS
  // An entry written at a core edge is seen by the read side from the next
  // core edge on, so it is never read at the edge that writes it.
  erx_regfile_64x64 u_queue_low (
    .wclk  (clk),
    .we    (write_enable),
    .waddr (write_pointer[5:0]),
    .wdata (write_data[63:0]),
    .rclk  (clk_div4),
    .re    (read_enable),
    .raddr (read_next),
    .rdata (read_data[63:0])
  );

  erx_regfile_64x64 u_queue_high (
    .wclk  (clk),
    .we    (write_enable),
    .waddr (write_pointer[5:0]),
    .wdata (write_data[127:64]),
    .rclk  (clk_div4),
    .re    (read_enable),
    .raddr (read_next),
    .rdata (read_data[127:64])
  );

  // READ SIDE
  // The entry at read_pointer is read each clk_div4 cycle and loaded into the
  // output register when it is free. Read data that finds it full is dropped
  // and the entry is read again. Both candidate addresses are formed ahead of
  // evt_ready, which only selects between them.
  assign load          = read_issued & (~evt_valid | evt_ready);
  assign read_after    = read_pointer + 7'd1;
  assign read_next     = load ? read_after[5:0] : read_pointer[5:0];
  assign entry_waiting = load ? (read_after != write_pointer) : (read_pointer != write_pointer);
  assign read_enable   = entry_waiting & (~evt_valid | evt_ready) & ~clear_request & cmd_rst_n;

  always_ff @(posedge clk_div4) begin
    if (clear_request)
      read_pointer <= 7'd0;
    else if (load)
      read_pointer <= read_after;
  end

  // The core reset clears the output itself, because a clk_div4 edge that is
  // also the first core edge of the reset still sees clear_request low.
  always_ff @(posedge clk_div4) begin
    if (!cmd_rst_n || !rst_n || clear_request) begin
      evt_valid   <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      evt_valid   <= load | (evt_valid & ~evt_ready);
      read_issued <= read_enable;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (load)
      evt_data <= read_data;
  end

endmodule
