// Command port and the run of each command through the core to its completion event.
module erx_command_port
  import erx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_div4,
  input  logic         cmd_rst_n,
  input  logic         div4_rise_next,

  // COMMAND PORT
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  // CORE
  output logic         core_cmd_valid,
  output command_t     core_cmd,
  input  logic         core_cmd_accept,
  input  logic         core_cmd_done,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] core_cmd_result,  // bits [63:32] of a flow state are zero
  // verilator lint_on UNUSEDSIGNAL
  input  logic         fence_done,
  input  logic         clear_busy,

  // EVENT QUEUE
  input  logic         command_room,
  output logic         entry_set_aside,
  output logic         post_request,
  output logic [127:0] post_event,
  input  logic         post_grant
);

  typedef enum logic [2:0] {
    RESERVE,   // waiting to set an event entry aside
    OPEN,      // entry set aside, cmd_ready may rise
    ISSUE,     // core_cmd_valid high
    COMPLETE,  // waiting for core_cmd_done, and fence_done on a token write
    POST       // waiting for a write cycle in the event queue
  } command_state_t;

  command_state_t state;
  logic           command_open;
  logic           command_taken;    // clk_div4: a command was taken at the last edge
  logic [127:0]   command_data;     // clk_div4, held until the next command
  logic           div4_rose;
  logic           command_arrived;
  logic [3:0]     opcode;
  logic           opcode_known;
  logic           done_seen;
  logic           fence_seen;
  logic           finished;
  logic [31:0]    result_low;       // flow state bits [31:0]
  logic [63:0]    result_high;      // flow state bits [127:64]
  logic [31:0]    event_word;
  logic [63:0]    event_upper;

  // COMMAND DOMAIN
  // cmd_ready follows the core one clk_div4 cycle late and falls at once on a
  // transfer, because the core sees the transfer only one core cycle after it.
  always_ff @(posedge clk_div4) begin
    if (!cmd_rst_n || !rst_n) begin
      cmd_ready     <= 1'b0;
      command_taken <= 1'b0;
    end else begin
      cmd_ready     <= command_open & ~(cmd_valid & cmd_ready);
      command_taken <= cmd_valid & cmd_ready;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (cmd_valid && cmd_ready)
      command_data <= cmd_data;
  end

  // TRANSFER SEEN IN THE CORE
  // command_taken is read once, in the core cycle that follows the clk_div4 edge.
  always_ff @(posedge clk) begin
    div4_rose <= div4_rise_next;
  end

  assign command_arrived = div4_rose & command_taken;
  assign opcode          = command_data[3:0];
  assign opcode_known    = (opcode == OP_TOKEN_WRITE) || (opcode == OP_FLOW_WRITE) || (opcode == OP_FLOW_READ);

  assign core_cmd.opcode = opcode_t'(opcode);
  assign core_cmd.tag    = command_data[15:8];
  assign core_cmd.data   = command_data;

  // COMMAND STATE
  assign command_open    = (state == OPEN) & ~clear_busy;
  assign entry_set_aside = (state == RESERVE) & command_room & ~clear_busy;
  assign finished        = (done_seen | core_cmd_done) & ((fence_seen | fence_done) | (opcode != OP_TOKEN_WRITE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= RESERVE;
      core_cmd_valid <= 1'b0;
    end else begin
      case (state)
        RESERVE: begin
          if (entry_set_aside)
            state <= OPEN;
        end
        OPEN: begin
          if (command_arrived && opcode_known) begin
            state          <= ISSUE;
            core_cmd_valid <= 1'b1;
          end else if (command_arrived) begin
            state <= POST;
          end
        end
        ISSUE: begin
          if (core_cmd_accept) begin
            state          <= COMPLETE;
            core_cmd_valid <= 1'b0;
          end
        end
        COMPLETE: begin
          if (finished)
            state <= POST;
        end
        POST: begin
          if (post_grant)
            state <= RESERVE;
        end
        default: begin
          state <= RESERVE;
        end
      endcase
    end
  end

  // DONE AND FENCE
  // Either may come first, and core_cmd_done may come with core_cmd_accept.
  always_ff @(posedge clk) begin
    if (state == OPEN) begin
      done_seen  <= 1'b0;
      fence_seen <= 1'b0;
    end else if (state == ISSUE || state == COMPLETE) begin
      if (core_cmd_done)
        done_seen <= 1'b1;
      if (fence_done)
        fence_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == ISSUE || state == COMPLETE) && core_cmd_done) begin
      result_low  <= core_cmd_result[31:0];
      result_high <= core_cmd_result[127:64];
    end
  end

  // COMPLETION EVENT
  always_comb begin
    event_word  = 32'd0;
    event_upper = 64'd0;
    if (opcode == OP_FLOW_READ) begin
      event_word  = result_low;
      event_upper = result_high;
    end else if (opcode == OP_TOKEN_WRITE) begin
      event_word  = {21'd0, command_data[26:16]};
    end
  end

  assign post_request = (state == POST);
  assign post_event   = {event_upper, event_word, 8'd0, command_data[15:8], 4'd0, opcode, 3'd0, ~opcode_known, EV_COMMAND};

endmodule
