// Receive pipeline from the link port to the steer register.
module erx_receive
  import erx_pkg::*;
#(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // LINK
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [255:0] rx_data,
  output logic         rx_credit,
  output logic         rx_link_up,
  input  logic         hold_credits,
  output logic         clear_busy,

  // STEER
  output steer_t       steer,

  // COMMANDS
  input  logic         cmd_valid,
  input  command_t     cmd,
  output logic         cmd_accept,
  output logic         cmd_done,
  output logic [127:0] cmd_result,

  // EVENTS AND COUNTS
  output logic         evt_reserve,
  output logic         cnt_crc,
  output logic         cnt_ecc_corrected,
  output logic         cnt_ecc_uncorrectable
);

  // PORT REGISTER
  logic                 flit_valid;
  logic                 flit_sop;
  logic                 flit_eop;
  logic [FLIT_BITS-1:0] flit_data;
  header_t              header;
  logic [7:0]           clear_row;
  logic                 flow_cmd_hold;

  erx_link_rx u_link_rx (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_valid     (rx_valid),
    .rx_sop       (rx_sop),
    .rx_eop       (rx_eop),
    .rx_data      (rx_data),
    .rx_credit    (rx_credit),
    .rx_link_up   (rx_link_up),
    .hold_credits (hold_credits | flow_cmd_hold),
    .flit_valid   (flit_valid),
    .flit_sop     (flit_sop),
    .flit_eop     (flit_eop),
    .flit_data    (flit_data),
    .evt_reserve  (evt_reserve),
    .clear_busy   (clear_busy),
    .clear_row    (clear_row)
  );

  assign header = header_fields(flit_data);

  // COMMANDS
  // A token write stays in progress until its fence has left the steer register.
  logic     cmd_busy;
  command_t cmd_held;
  logic     token_cmd_start;
  logic     flow_cmd_start;
  logic     other_cmd_done;
  logic     token_cmd_done;
  logic     flow_cmd_done;
  logic     cmd_is_token;
  logic     cmd_is_flow;

  assign cmd_accept   = cmd_valid & ~cmd_busy & ~clear_busy;
  assign cmd_is_token = (cmd.opcode == OP_TOKEN_WRITE);
  assign cmd_is_flow  = (cmd.opcode == OP_FLOW_WRITE) | (cmd.opcode == OP_FLOW_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_busy        <= 1'b0;
      token_cmd_start <= 1'b0;
      flow_cmd_start  <= 1'b0;
      other_cmd_done  <= 1'b0;
    end else begin
      token_cmd_start <= cmd_accept & cmd_is_token;
      flow_cmd_start  <= cmd_accept & cmd_is_flow;
      other_cmd_done  <= cmd_accept & ~cmd_is_token & ~cmd_is_flow;
      if (cmd_accept)
        cmd_busy <= 1'b1;
      else if (flow_cmd_done | other_cmd_done | steer.fence)
        cmd_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_accept)
      cmd_held <= cmd;
  end

  assign cmd_done = flow_cmd_done | token_cmd_done | other_cmd_done;

  // HEADER CRC AND LENGTH
  logic        crc_ok;
  logic        header_length_ok;
  logic [11:0] header_payloads;
  logic [9:0]  header_beyond_page;

  erx_header_parser u_header_parser (
    .clk          (clk),
    .rst_n        (rst_n),
    .header_valid (flit_sop),
    .header_data  (flit_data),
    .length_ok    (header_length_ok),
    .payloads     (header_payloads),
    .beyond_page  (header_beyond_page),
    .crc_ok       (crc_ok),
    .cnt_crc      (cnt_crc)
  );

  // FLOW CHECK
  logic [1:0]              header_wait;
  logic                    header_skipped;
  logic                    result_valid;
  logic [1:0]              result_wait;
  logic                    flow_enabled;
  logic                    flow_passed;
  logic                    flow_diverting;
  logic [CONTEXT_BITS-1:0] flow_context;

  erx_flow_checker u_flow_checker (
    .clk            (clk),
    .rst_n          (rst_n),
    .header_valid   (flit_sop),
    .header_flow    (header.flow),
    .header_gen     (header.gen),
    .header_seq     (header.seq_num),
    .header_length  (header.length),
    .crc_ok         (crc_ok),
    .header_wait    (header_wait),
    .header_skipped (header_skipped),
    .clear_busy     (clear_busy),
    .clear_row      (clear_row),
    .cmd_start      (flow_cmd_start),
    .cmd            (cmd_held),
    .cmd_hold       (flow_cmd_hold),
    .cmd_done       (flow_cmd_done),
    .cmd_result     (cmd_result),
    .result_valid   (result_valid),
    .result_wait    (result_wait),
    .flow_enabled   (flow_enabled),
    .flow_passed    (flow_passed),
    .flow_diverting (flow_diverting),
    .flow_context   (flow_context)
  );

  // TOKEN LOOKUP
  token_t token_entry;
  logic   token_uncorrectable;
  logic   fence_launch;

  erx_token_lookup u_token_lookup (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .header_valid          (flit_sop),
    .header_token          (header.token),
    .crc_ok                (crc_ok),
    .clear_busy            (clear_busy),
    .clear_row             (clear_row),
    .cmd_start             (token_cmd_start),
    .cmd                   (cmd_held),
    .cmd_done              (token_cmd_done),
    .fence_launch          (fence_launch),
    .token_entry           (token_entry),
    .token_uncorrectable   (token_uncorrectable),
    .cnt_ecc_corrected     (cnt_ecc_corrected),
    .cnt_ecc_uncorrectable (cnt_ecc_uncorrectable)
  );

  // STEER
  erx_steer u_steer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .flit_valid          (flit_valid),
    .flit_sop            (flit_sop),
    .flit_eop            (flit_eop),
    .flit_data           (flit_data),
    .header_wait         (header_wait),
    .header_skipped      (header_skipped),
    .fence_launch        (fence_launch),
    .header_length_ok    (header_length_ok),
    .header_payloads     (header_payloads),
    .header_beyond_page  (header_beyond_page),
    .crc_ok              (crc_ok),
    .result_valid        (result_valid),
    .result_wait         (result_wait),
    .flow_enabled        (flow_enabled),
    .flow_passed         (flow_passed),
    .flow_diverting      (flow_diverting),
    .flow_context        (flow_context),
    .token_entry         (token_entry),
    .token_uncorrectable (token_uncorrectable),
    .steer               (steer)
  );

endmodule
