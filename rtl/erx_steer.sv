// Flit delay line, packet framing, the route decision and the steer register.
module erx_steer
  import erx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // PORT REGISTER
  input  logic                    flit_valid,
  input  logic                    flit_sop,
  input  logic                    flit_eop,
  input  logic [FLIT_BITS-1:0]    flit_data,
  input  logic [1:0]              header_wait,
  input  logic                    header_skipped,
  input  logic                    fence_launch,

  // HEADER CHECKS
  input  logic                    header_length_ok,
  input  logic [11:0]             header_payloads,
  input  logic [9:0]              header_beyond_page,
  input  logic                    crc_ok,
  input  logic                    result_valid,
  input  logic [1:0]              result_wait,
  input  logic                    flow_enabled,
  input  logic                    flow_passed,
  input  logic                    flow_diverting,
  input  logic [CONTEXT_BITS-1:0] flow_context,
  input  token_t                  token_entry,
  input  logic                    token_uncorrectable,

  // STEER
  output steer_t                  steer
);

  // DELAY LINE
  // Stage k holds what the port register held k cycles ago. An entry leaves
  // four cycles after the port register, plus the cycles its header waited
  // for a flow read slot, and never before the entries ahead of it. An entry
  // without a flit can carry a fence from a token write. The check results
  // travel with their header, because the header behind it may replace them
  // before it leaves.
  logic [5:1]                    line_occupied;
  logic [5:1]                    line_valid;
  logic [5:1]                    line_sop;
  logic [5:1]                    line_eop;
  logic [5:1]                    line_fence;
  logic [1:0]                    line_delay [1:5];     // cycles beyond four
  logic [FLIT_BITS-1:0]          line_data [1:5];
  logic [5:2]                    line_length_ok;
  logic [11:0]                   line_payloads [2:5];
  logic [9:0]                    line_beyond_page [2:5];
  logic [5:3]                    line_crc_ok;
  logic [5:3]                    line_skipped;
  logic [5:3]                    line_enabled;
  logic [5:3]                    line_passed;
  logic [5:3]                    line_diverting;
  logic [CONTEXT_BITS-1:0]       line_context [3:5];
  token_t                        line_token [4:5];
  logic [5:4]                    line_uncorrectable;
  logic [63:0]                   line_host_addr [4:5];
  logic                          entering;
  logic [1:0]                    entering_delay;
  logic [63:0]                   early_host_addr;

  // The host address of the header in stage 3 is summed beside the line, so
  // that no adder follows the exit multiplexer.
  assign early_host_addr = {16'd0, token_entry.page_frame, 12'd0} + {40'd0, line_data[3][H_OFFSET_LSB +: 24]};

  assign entering = flit_valid | fence_launch;

  always_comb begin
    entering_delay = flit_sop ? header_wait : 2'd0;
    if (line_occupied[1] & (line_delay[1] > entering_delay))
      entering_delay = line_delay[1];
    if (line_occupied[2] & (line_delay[2] == 2'd2) & (entering_delay == 2'd0))
      entering_delay = 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_occupied <= '0;
      line_valid    <= '0;
      line_sop      <= '0;
      line_eop      <= '0;
      line_fence    <= '0;
    end else begin
      line_occupied <= {line_occupied[4:1], entering};
      line_valid    <= {line_valid[4:1], flit_valid};
      line_sop      <= {line_sop[4:1], flit_sop};
      line_eop      <= {line_eop[4:1], flit_eop};
      line_fence    <= {line_fence[4:1], fence_launch};
    end
  end

  always_ff @(posedge clk) begin
    line_delay[1] <= entering_delay;
    line_data[1]  <= flit_data;
    for (int k = 2; k <= 5; k++) begin
      line_delay[k] <= line_delay[k-1];
      line_data[k]  <= line_data[k-1];
    end
  end

  // HEADER FIELDS IN THE LINE
  always_ff @(posedge clk) begin
    line_length_ok[2]   <= header_length_ok;
    line_payloads[2]    <= header_payloads;
    line_beyond_page[2] <= header_beyond_page;
    for (int k = 3; k <= 5; k++) begin
      line_length_ok[k]   <= line_length_ok[k-1];
      line_payloads[k]    <= line_payloads[k-1];
      line_beyond_page[k] <= line_beyond_page[k-1];
    end
    line_crc_ok[3]  <= crc_ok;
    line_skipped[3] <= header_skipped;
    for (int k = 4; k <= 5; k++) begin
      line_crc_ok[k]  <= line_crc_ok[k-1];
      line_skipped[k] <= line_skipped[k-1];
    end
  end

  // A flow result joins its header in stage 3, 4 or 5, by how long it waited.
  always_ff @(posedge clk) begin
    for (int k = 3; k <= 5; k++) begin
      if (result_valid & (result_wait == 2'(k - 3))) begin
        line_enabled[k]   <= flow_enabled;
        line_passed[k]    <= flow_passed;
        line_diverting[k] <= flow_diverting;
        line_context[k]   <= flow_context;
      end else if (k > 3) begin
        line_enabled[k]   <= line_enabled[k-1];
        line_passed[k]    <= line_passed[k-1];
        line_diverting[k] <= line_diverting[k-1];
        line_context[k]   <= line_context[k-1];
      end
    end
  end

  // The token result belongs to the header in stage 3.
  always_ff @(posedge clk) begin
    line_token[4]         <= token_entry;
    line_token[5]         <= line_token[4];
    line_uncorrectable[4] <= token_uncorrectable;
    line_uncorrectable[5] <= line_uncorrectable[4];
    line_host_addr[4]     <= early_host_addr;
    line_host_addr[5]     <= line_host_addr[4];
  end

  // LINE EXIT
  logic                    exit_from_3;
  logic                    exit_from_4;
  logic                    exit_from_5;
  logic                    exit_occupied;
  logic                    exit_valid;
  logic                    exit_sop;
  logic                    exit_eop;
  logic                    exit_fence;
  logic [FLIT_BITS-1:0]    exit_data;
  logic                    exit_length_ok;
  logic [11:0]             exit_payloads;
  logic [9:0]              exit_beyond_page;
  logic                    exit_crc_ok;
  logic                    exit_skipped;
  logic                    exit_enabled;
  logic                    exit_passed;
  logic                    exit_diverting;
  logic [CONTEXT_BITS-1:0] exit_context;
  token_t                  exit_token;
  logic                    exit_uncorrectable;
  logic [63:0]             exit_host_addr;

  assign exit_from_3   = line_occupied[3] & (line_delay[3] == 2'd0);
  assign exit_from_4   = line_occupied[4] & (line_delay[4] == 2'd1);
  assign exit_from_5   = line_occupied[5] & (line_delay[5] == 2'd2);
  assign exit_occupied = exit_from_3 | exit_from_4 | exit_from_5;

  always_comb begin
    if (exit_from_5) begin
      exit_valid         = line_valid[5];
      exit_sop           = line_sop[5];
      exit_eop           = line_eop[5];
      exit_fence         = line_fence[5];
      exit_data          = line_data[5];
      exit_length_ok     = line_length_ok[5];
      exit_payloads      = line_payloads[5];
      exit_beyond_page   = line_beyond_page[5];
      exit_crc_ok        = line_crc_ok[5];
      exit_skipped       = line_skipped[5];
      exit_enabled       = line_enabled[5];
      exit_passed        = line_passed[5];
      exit_diverting     = line_diverting[5];
      exit_context       = line_context[5];
      exit_token         = line_token[5];
      exit_uncorrectable = line_uncorrectable[5];
      exit_host_addr     = line_host_addr[5];
    end else if (exit_from_4) begin
      exit_valid         = line_valid[4];
      exit_sop           = line_sop[4];
      exit_eop           = line_eop[4];
      exit_fence         = line_fence[4];
      exit_data          = line_data[4];
      exit_length_ok     = line_length_ok[4];
      exit_payloads      = line_payloads[4];
      exit_beyond_page   = line_beyond_page[4];
      exit_crc_ok        = line_crc_ok[4];
      exit_skipped       = line_skipped[4];
      exit_enabled       = line_enabled[4];
      exit_passed        = line_passed[4];
      exit_diverting     = line_diverting[4];
      exit_context       = line_context[4];
      exit_token         = line_token[4];
      exit_uncorrectable = line_uncorrectable[4];
      exit_host_addr     = line_host_addr[4];
    end else begin
      exit_valid         = line_valid[3];
      exit_sop           = line_sop[3];
      exit_eop           = line_eop[3];
      exit_fence         = line_fence[3];
      exit_data          = line_data[3];
      exit_length_ok     = line_length_ok[3];
      exit_payloads      = line_payloads[3];
      exit_beyond_page   = line_beyond_page[3];
      exit_crc_ok        = line_crc_ok[3];
      exit_skipped       = line_skipped[3];
      exit_enabled       = line_enabled[3];
      exit_passed        = line_passed[3];
      exit_diverting     = line_diverting[3];
      exit_context       = line_context[3];
      exit_token         = token_entry;
      exit_uncorrectable = token_uncorrectable;
      exit_host_addr     = early_host_addr;
    end
  end

  // NEXT FLIT
  // The oldest flit still in the line after the one leaving tells whether
  // the current packet goes on or a new header closes it. Entries in stages
  // 3 and 4 are still in the line only if they leave from a later stage.
  logic next_in_stage4;
  logic next_in_stage3;
  logic next_known;
  logic next_sop;

  assign next_in_stage4 = line_valid[4] & (line_delay[4] == 2'd2);
  assign next_in_stage3 = line_valid[3] & (line_delay[3] != 2'd0);
  assign next_known     = next_in_stage4 | next_in_stage3 | line_valid[2] | line_valid[1] | flit_valid;

  always_comb begin
    if (next_in_stage4)
      next_sop = line_sop[4];
    else if (next_in_stage3)
      next_sop = line_sop[3];
    else if (line_valid[2])
      next_sop = line_sop[2];
    else if (line_valid[1])
      next_sop = line_sop[1];
    else
      next_sop = flit_sop;
  end

  // FRAMING
  // A packet ends at rx_eop, at its last payload flit by length, or where a
  // new header follows. A header with a failed CRC is framed by rx_eop alone.
  // When a flit leaves before it is known whether its packet ends there, it
  // is held until the next flit arrives, so the eop can still be set on it.
  logic                 packet_open;
  logic                 packet_crc_bad;
  logic [11:0]          payloads_left;
  logic                 hold_valid;
  logic                 hold_sop;
  logic                 hold_fence;
  logic [FLIT_BITS-1:0] hold_data;
  logic                 exit_header;
  logic                 exit_payload;
  logic                 exit_taken;
  logic                 exit_by_length;
  logic                 exit_crc_bad;
  logic                 exit_last;
  logic                 exit_error;
  logic                 exit_hold;
  logic                 exit_send;
  logic                 release_hold;
  logic                 fence_deferred;
  logic                 fence_out;

  assign exit_header    = exit_occupied & exit_valid & exit_sop;
  assign exit_payload   = exit_occupied & exit_valid & ~exit_sop & packet_open;
  assign exit_taken     = exit_header | exit_payload;
  assign exit_by_length = exit_header ? (exit_crc_ok & (exit_payloads == 12'd0)) : (~packet_crc_bad & (payloads_left == 12'd1));
  assign exit_crc_bad   = exit_header ? ~exit_crc_ok : packet_crc_bad;
  assign exit_last      = exit_eop | exit_by_length | (next_known & next_sop);
  assign exit_error     = ~exit_crc_bad & ~(exit_eop & exit_by_length);
  assign exit_hold      = exit_taken & ~exit_last & ~next_known;
  assign exit_send      = exit_taken & ~exit_hold;
  assign release_hold   = hold_valid & next_known;

  // A fence never passes a held flit, whose packet read its token before the write.
  assign fence_deferred = hold_valid & ~release_hold;
  assign fence_out      = (exit_occupied & exit_fence & ~exit_hold & ~fence_deferred) | (release_hold & hold_fence);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open    <= 1'b0;
      packet_crc_bad <= 1'b0;
      payloads_left  <= 12'd0;
    end else if (exit_header) begin
      packet_open    <= ~exit_last;
      packet_crc_bad <= ~exit_crc_ok;
      payloads_left  <= exit_payloads;
    end else if (exit_payload) begin
      packet_open   <= ~exit_last;
      payloads_left <= payloads_left - 12'd1;
    end else if (release_hold) begin
      packet_open <= ~next_sop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_sop   <= 1'b0;
      hold_fence <= 1'b0;
    end else if (exit_hold) begin
      hold_valid <= 1'b1;
      hold_sop   <= exit_sop;
      hold_fence <= exit_fence;
    end else if (release_hold) begin
      hold_valid <= 1'b0;
      hold_fence <= 1'b0;
    end else if (fence_deferred & exit_occupied & exit_fence) begin
      hold_fence <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (exit_hold)
      hold_data <= exit_data;
  end

  // ROUTE
  header_t     header;
  logic        flow_ok;
  logic [15:0] page_limit;      // page size codes above 9 always fail
  logic        page_ok;
  route_t      route;
  reason_t     reason;

  assign header     = header_fields(exit_data);
  assign flow_ok    = exit_crc_ok & exit_length_ok & ~exit_skipped & exit_enabled;
  assign page_limit = {6'b111111, exit_beyond_page};
  assign page_ok    = ~page_limit[exit_token.page_size];

  // A header that gave up its flow check has no payload and is discarded as
  // a framing error.
  always_comb begin
    route  = ROUTE_DIRECT;
    reason = RS_NONE;
    if (~exit_crc_ok) begin
      route  = ROUTE_DISCARD;
      reason = RS_CRC;
    end else if (~exit_length_ok) begin
      route  = ROUTE_DISCARD;
      reason = RS_BAD_LENGTH;
    end else if (exit_skipped) begin
      route  = ROUTE_DISCARD;
      reason = RS_LENGTH_MISMATCH;
    end else if (~exit_enabled) begin
      route  = ROUTE_DISCARD;
      reason = RS_FLOW_DISABLED;
    end else if (~exit_passed) begin
      route  = ROUTE_EAGER;
      reason = exit_diverting ? RS_FLOW_DIVERTING : RS_FLOW_SEQUENCE;
    end else if (exit_uncorrectable) begin
      route  = ROUTE_EAGER;
      reason = RS_TOKEN_ECC;
    end else if (~exit_token.valid) begin
      route  = ROUTE_EAGER;
      reason = RS_TOKEN_INVALID;
    end else if (exit_token.gen != header.gen) begin
      route  = ROUTE_EAGER;
      reason = RS_TOKEN_GEN;
    end else if (exit_token.context_id != exit_context) begin
      route  = ROUTE_EAGER;
      reason = RS_TOKEN_CONTEXT;
    end else if (~page_ok) begin
      route  = ROUTE_EAGER;
      reason = RS_PAGE_BOUNDS;
    end
  end

  // STEER REGISTER
  logic                    steer_valid;
  logic                    steer_sop;
  logic                    steer_eop;
  logic                    steer_length_error;
  logic                    steer_fence;
  logic [FLIT_BITS-1:0]    steer_data;
  route_t                  steer_route;
  reason_t                 steer_reason;
  logic [63:0]             steer_host_addr;
  logic [15:0]             steer_length;
  logic [7:0]              steer_flow;
  logic [CONTEXT_BITS-1:0] steer_context;
  logic [10:0]             steer_token;
  logic [7:0]              steer_gen;
  logic [15:0]             steer_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_valid        <= 1'b0;
      steer_sop          <= 1'b0;
      steer_eop          <= 1'b0;
      steer_length_error <= 1'b0;
      steer_fence        <= 1'b0;
    end else begin
      steer_valid        <= exit_send | release_hold;
      steer_sop          <= release_hold ? hold_sop : exit_sop;
      steer_eop          <= release_hold ? next_sop : exit_last;
      steer_length_error <= release_hold ? (next_sop & ~packet_crc_bad) : (exit_last & exit_error);
      steer_fence        <= fence_out;
    end
  end

  always_ff @(posedge clk) begin
    steer_data <= release_hold ? hold_data : exit_data;
  end

  // Packet fields are loaded from the header and held for its payload flits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_route  <= ROUTE_DISCARD;
      steer_reason <= RS_NONE;
    end else if (exit_header) begin
      steer_route  <= route;
      steer_reason <= reason;
    end
  end

  always_ff @(posedge clk) begin
    if (exit_header) begin
      steer_host_addr <= exit_crc_ok ? exit_host_addr : 64'd0;
      steer_length    <= exit_crc_ok ? header.length : 16'd0;
      steer_flow      <= exit_crc_ok ? header.flow : 8'd0;
      steer_context   <= flow_ok ? exit_context : '0;
      steer_token     <= exit_crc_ok ? header.token : 11'd0;
      steer_gen       <= exit_crc_ok ? header.gen : 8'd0;
      steer_seq       <= exit_crc_ok ? header.seq_num : 16'd0;
    end
  end

  assign steer.valid        = steer_valid;
  assign steer.sop          = steer_sop;
  assign steer.eop          = steer_eop;
  assign steer.data         = steer_data;
  assign steer.route        = steer_route;
  assign steer.reason       = steer_reason;
  assign steer.host_addr    = steer_host_addr;
  assign steer.length       = steer_length;
  assign steer.flow         = steer_flow;
  assign steer.context_id   = steer_context;
  assign steer.token        = steer_token;
  assign steer.gen          = steer_gen;
  assign steer.seq_num      = steer_seq;
  assign steer.length_error = steer_length_error;
  assign steer.fence        = steer_fence;

endmodule
