// Flow state memory, the flow check with its one-cycle bypass, and flow commands.
module erx_flow_checker
  import erx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // HEADER IN THE PORT REGISTER
  input  logic                    header_valid,
  input  logic [7:0]              header_flow,
  input  logic [7:0]              header_gen,
  input  logic [15:0]             header_seq,
  input  logic [15:0]             header_length,
  input  logic                    crc_ok,         // valid in the check cycle
  output logic [1:0]              header_wait,    // cycles the header in the port register waits
  output logic                    header_skipped, // for the header two stages past the port

  // MEMORY CLEAR
  input  logic                    clear_busy,
  input  logic [7:0]              clear_row,

  // FLOW COMMANDS
  input  logic                    cmd_start,
  input  command_t                cmd,            // held until cmd_done
  output logic                    cmd_hold,
  output logic                    cmd_done,
  output logic [127:0]            cmd_result,

  // CHECK RESULT, IN THE CHECK CYCLE
  output logic                    result_valid,
  output logic [1:0]              result_wait,
  output logic                    flow_enabled,
  output logic                    flow_passed,
  output logic                    flow_diverting,
  output logic [CONTEXT_BITS-1:0] flow_context
);

  // SLOT TOGGLE
  logic slot_read;

  // Reads use the cycles with slot_read high and write-backs the others.
  // Nothing but reset moves the toggle, so a read never meets a pending write-back.
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_read <= 1'b0;
    else
      slot_read <= ~slot_read;
  end

  // SLOT WAIT
  // A header with a length outside 1 to 4096 is discarded before the flow
  // check and reads nothing. Headers come two cycles apart unless a packet
  // has no payload flit, so a header waits one cycle for a read slot, or two
  // when the slot is taken by the header just before it. A header that has
  // waited two cycles and meets a newer waiting header gives up its flow
  // check and is discarded. It has no payload, as the next flit is a header.
  logic        header_reads;
  logic        wait_short;                // waits for the next cycle
  logic        wait_long;                 // waits for the read slot after next
  logic [7:0]  short_flow;
  logic [7:0]  short_gen;
  logic [15:0] short_seq;
  logic [7:0]  long_flow;
  logic [7:0]  long_gen;
  logic [15:0] long_seq;
  logic        issue_short;
  logic        issue_long;
  logic        issue_now;

  assign header_reads = header_valid & (header_length != 16'd0) & (header_length <= 16'(MAX_LENGTH));

  always_comb begin
    header_wait = 2'd0;
    if (header_reads & ~slot_read)
      header_wait = 2'd1;
    else if (header_reads & (wait_short | wait_long))
      header_wait = 2'd2;
  end

  assign issue_short    = slot_read & wait_short;
  assign issue_long     = slot_read & wait_long & ~wait_short;
  assign issue_now      = slot_read & header_reads & ~wait_short & ~wait_long;
  assign header_skipped = slot_read & wait_long & wait_short;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_short <= 1'b0;
      wait_long  <= 1'b0;
    end else begin
      wait_short <= (header_wait == 2'd1);
      if (slot_read)
        wait_long <= (header_wait == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (header_wait == 2'd1) begin
      short_flow <= header_flow;
      short_gen  <= header_gen;
      short_seq  <= header_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (header_wait == 2'd2) begin
      long_flow <= header_flow;
      long_gen  <= header_gen;
      long_seq  <= header_seq;
    end
  end

  // READ ISSUE
  // A header always wins the read slot, the oldest first. A command takes a
  // free one, and once it has lost a slot it holds link credits back until
  // it gets one.
  logic        cmd_pending;
  logic        cmd_waited;
  logic        issue_header;
  logic        issue_cmd;
  logic        issue;
  logic [7:0]  issue_flow;
  logic [7:0]  issue_gen;
  logic [15:0] issue_seq;
  logic [1:0]  issue_wait;

  assign issue_header = issue_short | issue_long | issue_now;
  assign issue_cmd    = slot_read & ~issue_header & ~clear_busy & (cmd_pending | cmd_start);
  assign issue        = issue_header | issue_cmd;

  always_comb begin
    issue_flow = cmd.data[23:16];
    issue_gen  = header_gen;
    issue_seq  = header_seq;
    issue_wait = 2'd0;
    if (issue_short) begin
      issue_flow = short_flow;
      issue_gen  = short_gen;
      issue_seq  = short_seq;
      issue_wait = 2'd1;
    end else if (issue_long) begin
      issue_flow = long_flow;
      issue_gen  = long_gen;
      issue_seq  = long_seq;
      issue_wait = 2'd2;
    end else if (issue_now) begin
      issue_flow = header_flow;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_pending <= 1'b0;
      cmd_waited  <= 1'b0;
    end else if (issue_cmd) begin
      cmd_pending <= 1'b0;
      cmd_waited  <= 1'b0;
    end else begin
      if (cmd_start)
        cmd_pending <= 1'b1;
      if ((cmd_pending | cmd_start) & issue_header)
        cmd_waited <= 1'b1;
    end
  end

  assign cmd_hold = cmd_waited;

  // STATE MEMORY
  // The update register keeps the counts as they were before its update and
  // two flags to add to them. The sums are taken from the register for the
  // write-back and for the bypass, so the check result drives one flop and
  // no count logic.
  logic         update_valid;
  logic [7:0]   update_flow;
  flow_t        update_state;
  logic         update_counted;
  logic         update_failed;
  flow_t        update_final;
  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic [63:0]  read_low;
  logic [63:0]  read_high;

  always_comb begin
    update_final          = update_state;
    update_final.packets  = update_state.packets + 32'(update_counted);
    update_final.diverted = update_state.diverted + 32'(update_failed);
  end

  always_comb begin
    mem_ce    = 1'b0;
    mem_we    = 1'b0;
    mem_addr  = update_flow;
    mem_wdata = update_final;
    if (clear_busy) begin
      mem_ce    = 1'b1;
      mem_we    = 1'b1;
      mem_addr  = clear_row;
      mem_wdata = '0;
    end else if (slot_read) begin
      mem_ce   = issue;
      mem_addr = issue_flow;
    end else begin
      mem_ce = update_valid;
      mem_we = update_valid;
    end
  end

  erx_sram_256x64 u_state_low (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata[63:0]),
    .rdata (read_low)
  );

  erx_sram_256x64 u_state_high (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata[127:64]),
    .rdata (read_high)
  );

  // LOOKUP STAGE
  logic        lookup_valid;
  logic        lookup_is_cmd;
  logic [7:0]  lookup_flow;
  logic [7:0]  lookup_gen;
  logic [15:0] lookup_seq;
  logic [1:0]  lookup_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid  <= 1'b0;
      lookup_is_cmd <= 1'b0;
    end else begin
      lookup_valid  <= issue;
      lookup_is_cmd <= issue_cmd;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      lookup_flow <= issue_flow;
      lookup_gen  <= issue_gen;
      lookup_seq  <= issue_seq;
      lookup_wait <= issue_wait;
    end
  end

  // READ STAGE
  // The header values that the check compares against are prepared here, so
  // that no adder sits in the bypass loop.
  logic        check_valid;
  logic        check_is_cmd;
  flow_t       state_read;
  logic [7:0]  check_flow;
  logic [7:0]  check_gen;
  logic [7:0]  check_gen_before;
  logic [15:0] check_seq;
  logic [15:0] check_seq_next;
  logic        check_seq_zero;
  logic [1:0]  check_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid  <= 1'b0;
      check_is_cmd <= 1'b0;
    end else begin
      check_valid  <= lookup_valid;
      check_is_cmd <= lookup_is_cmd;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      state_read       <= {read_high, read_low};
      check_flow       <= lookup_flow;
      check_gen        <= lookup_gen;
      check_gen_before <= lookup_gen - 8'd1;
      check_seq        <= lookup_seq;
      check_seq_next   <= lookup_seq + 16'd1;
      check_seq_zero   <= (lookup_seq == 16'd0);
      check_wait       <= lookup_wait;
    end
  end

  // BYPASS
  // The previous read slot's update is written back after this slot's read,
  // so a match on the flow index takes the state from the update register.
  logic  bypass;
  flow_t selected;

  assign bypass   = update_valid & (update_flow == check_flow);
  assign selected = bypass ? update_final : state_read;

  // FLOW CHECK
  // The compares run against both sources at once, and the bypass select
  // picks their results, so that the flow index compare and the select sit
  // beside the sequence compare rather than in front of it.
  logic  rollover_read;
  logic  rollover_update;
  logic  in_order_read;
  logic  in_order_update;
  logic  rollover;
  logic  in_order;
  logic  passed;
  flow_t packet_state;

  assign rollover_read   = check_seq_zero & (state_read.gen == check_gen_before);
  assign rollover_update = check_seq_zero & (update_state.gen == check_gen_before);
  assign in_order_read   = ~state_read.diverting & (state_read.gen == check_gen) & (state_read.seq_num == check_seq);
  assign in_order_update = ~update_state.diverting & (update_state.gen == check_gen) & (update_state.seq_num == check_seq);
  assign rollover        = bypass ? rollover_update : rollover_read;
  assign in_order        = bypass ? in_order_update : in_order_read;
  assign passed          = rollover | in_order;

  // The reserved bits are always zero, which keeps them off the bypass select.
  always_comb begin
    packet_state           = selected;
    packet_state.reserved  = '0;
    packet_state.diverting = ~passed;
    if (rollover) begin
      packet_state.gen     = check_gen;
      packet_state.seq_num = 16'd1;
    end else if (in_order) begin
      packet_state.seq_num = check_seq_next;
    end
  end

  // COMMAND UPDATE
  logic  cmd_is_write;
  flow_t command_state;

  assign cmd_is_write = (cmd.opcode == OP_FLOW_WRITE);

  always_comb begin
    command_state          = selected;
    command_state.reserved = '0;
    if (cmd_is_write) begin
      if (cmd.data[24])
        command_state.seq_num = cmd.data[47:32];
      if (cmd.data[25])
        command_state.gen = cmd.data[55:48];
      if (cmd.data[26])
        command_state.context_id = cmd.data[60:56];
      if (cmd.data[27]) begin
        command_state.enabled   = cmd.data[61];
        command_state.diverting = cmd.data[62];
      end
      if (cmd.data[28]) begin
        command_state.packets  = '0;
        command_state.diverted = '0;
      end
    end
  end

  // UPDATE REGISTER
  // A packet discarded for CRC or a disabled flow never loads it, so it
  // reaches neither the bypass nor the write-back.
  logic update_applies;
  logic update_is_cmd;
  logic update_is_read;

  // The CRC result comes in the check cycle of a header with no slot wait. A
  // header that waited is checked later, when crc_ok may already belong to the
  // next header, so it takes the copy delayed by its own wait.
  logic       crc_ok_late1;
  logic       crc_ok_late2;
  logic       check_crc_ok;

  always_ff @(posedge clk) begin
    crc_ok_late1 <= crc_ok;
    crc_ok_late2 <= crc_ok_late1;
  end

  always_comb begin
    case (check_wait)
      2'd1:    check_crc_ok = crc_ok_late1;
      2'd2:    check_crc_ok = crc_ok_late2;
      default: check_crc_ok = crc_ok;
    endcase
  end

  assign update_applies = check_valid & (check_is_cmd | (check_crc_ok & selected.enabled));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid   <= 1'b0;
      update_is_cmd  <= 1'b0;
      update_is_read <= 1'b0;
    end else if (slot_read) begin
      update_valid   <= update_applies;
      update_is_cmd  <= check_valid & check_is_cmd;
      update_is_read <= check_valid & check_is_cmd & ~cmd_is_write;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_read & check_valid) begin
      update_flow    <= check_flow;
      update_state   <= check_is_cmd ? command_state : packet_state;
      update_counted <= ~check_is_cmd;
      update_failed  <= ~check_is_cmd & ~passed;
    end
  end

  // CHECK RESULT
  // The result goes straight into the steer stage's delay line, beside its header.
  assign result_valid   = check_valid & ~check_is_cmd;
  assign result_wait    = check_wait;
  assign flow_enabled   = selected.enabled;
  assign flow_passed    = passed;
  assign flow_diverting = selected.diverting;
  assign flow_context   = selected.context_id;

  // COMMAND DONE
  // Done follows the write-back. The update register still holds the state
  // in that cycle, which is the result of a flow read.
  always_ff @(posedge clk) begin
    if (!rst_n)
      cmd_done <= 1'b0;
    else
      cmd_done <= ~slot_read & update_valid & update_is_cmd;
  end

  assign cmd_result = (cmd_done & update_is_read) ? update_final : '0;

endmodule
