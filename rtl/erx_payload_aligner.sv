// Payload aligner: rotates each direct payload flit to its host line position and marks its bytes.
module erx_payload_aligner
  import erx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  steer_t                  steer,

  output logic                    aligned_valid,
  output logic                    aligned_sop,
  output logic                    aligned_eop,
  output route_t                  aligned_route,
  output reason_t                 aligned_reason,
  output logic                    aligned_length_error,
  output logic [1:0]              aligned_fences,       // fences that take effect after this item
  output logic [FLIT_BITS-1:0]    aligned_data,
  output logic [57:0]             aligned_line,         // header: line of host_addr
  output logic [5:0]              aligned_start,        // header: host_addr[5:0]
  output logic [5:0]              aligned_end,
  output logic [63:0]             aligned_mask,
  output logic                    aligned_has_bytes,
  output logic                    aligned_fills_line,
  output logic                    aligned_spills,
  output logic [5:0]              aligned_spill_end,
  output logic                    aligned_last_bytes,
  output logic [8:0]              aligned_index,        // flits of the packet before this one
  output logic [7:0]              aligned_flow,
  output logic [CONTEXT_BITS-1:0] aligned_context,
  output logic [10:0]             aligned_token,
  output logic [7:0]              aligned_gen,
  output logic [15:0]             aligned_seq,
  output logic [15:0]             aligned_length
);

  // PACKET POSITION
  logic [63:0] position;        // host address of the next payload byte
  logic [15:0] remaining;       // payload bytes not yet received
  logic [8:0]  flit_index;
  logic        packet_open;
  logic [1:0]  fences_held;

  logic        direct_payload;
  logic [5:0]  byte_count;
  logic [6:0]  byte_sum;
  logic [5:0]  start;
  logic [5:0]  last_position;
  logic        has_bytes;
  logic        continues;
  logic [2:0]  fence_total;

  assign direct_payload = steer.valid & ~steer.sop & (steer.route == ROUTE_DIRECT);
  assign byte_count = (remaining >= 16'd32) ? 6'd32 : remaining[5:0];
  assign has_bytes = direct_payload & (byte_count != 6'd0);
  assign start = position[5:0];
  assign byte_sum = {1'b0, start} + {1'b0, byte_count};
  assign last_position = byte_sum[6] ? 6'd63 : (byte_sum[5:0] - 6'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining  <= '0;
      flit_index <= '0;
    end else if (steer.valid && steer.sop) begin
      remaining  <= steer.length;
      flit_index <= 9'd1;
    end else if (steer.valid) begin
      remaining  <= (remaining > 16'd32) ? (remaining - 16'd32) : 16'd0;
      flit_index <= (flit_index == 9'h1FF) ? flit_index : (flit_index + 9'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (steer.valid && steer.sop)
      position <= steer.host_addr;
    else if (steer.valid)
      position <= position + 64'd32;
  end

  // FENCE MARKERS
  // A fence covers the packet in progress on steer, so its marker moves to
  // the end of that packet.
  assign continues = steer.valid ? (steer.sop ? ~steer.eop : (packet_open & ~steer.eop)) : packet_open;
  assign fence_total = {1'b0, fences_held} + {2'b00, steer.fence};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      fences_held <= '0;
    end else begin
      packet_open <= continues;
      if (continues)
        fences_held <= fence_total[2] ? 2'd3 : fence_total[1:0];
      else
        fences_held <= '0;
    end
  end

  // ROTATION
  // Byte q of the rotated flit is payload byte (q - host_addr) mod 32, which
  // is the byte that lands on line positions q and q + 32.
  logic [4:0]           rotate_amount;
  logic [FLIT_BITS-1:0] rotate_stage [0:5];

  assign rotate_amount = direct_payload ? steer.host_addr[4:0] : 5'd0;
  assign rotate_stage[0] = steer.data;

  for (genvar level = 0; level < 5; level++) begin : g_rotate
    localparam int SHIFT = 8 << level;
    assign rotate_stage[level+1] = rotate_amount[level]
                                 ? {rotate_stage[level][FLIT_BITS-1-SHIFT:0], rotate_stage[level][FLIT_BITS-1 -: SHIFT]}
                                 : rotate_stage[level];
  end

  // BYTE MASK
  logic [63:0] byte_mask;

  always_comb begin
    for (int index = 0; index < 64; index++)
      byte_mask[index] = has_bytes & (6'(index) >= start) & (6'(index) <= last_position);
  end

  // ALIGN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid      <= 1'b0;
      aligned_sop        <= 1'b0;
      aligned_eop        <= 1'b0;
      aligned_fences     <= '0;
      aligned_has_bytes  <= 1'b0;
      aligned_fills_line <= 1'b0;
      aligned_spills     <= 1'b0;
      aligned_last_bytes <= 1'b0;
    end else begin
      aligned_valid      <= steer.valid;
      aligned_sop        <= steer.valid & steer.sop;
      aligned_eop        <= steer.valid & steer.eop;
      aligned_fences     <= continues ? 2'd0 : (fence_total[2] ? 2'd3 : fence_total[1:0]);
      aligned_has_bytes  <= has_bytes;
      aligned_fills_line <= has_bytes & (byte_sum >= 7'd64);
      aligned_spills     <= has_bytes & (byte_sum > 7'd64);
      aligned_last_bytes <= has_bytes & (remaining <= 16'd32);
    end
  end

  always_ff @(posedge clk) begin
    aligned_route        <= steer.route;
    aligned_reason       <= steer.reason;
    aligned_length_error <= steer.length_error;
    aligned_data         <= rotate_stage[5];
    aligned_line         <= steer.sop ? steer.host_addr[63:6] : position[63:6];
    aligned_start        <= steer.sop ? steer.host_addr[5:0] : start;
    aligned_end          <= last_position;
    aligned_mask         <= byte_mask;
    aligned_spill_end    <= byte_sum[5:0] - 6'd1;
    aligned_index        <= steer.sop ? 9'd0 : flit_index;
    aligned_flow         <= steer.flow;
    aligned_context      <= steer.context_id;
    aligned_token        <= steer.token;
    aligned_gen          <= steer.gen;
    aligned_seq          <= steer.seq_num;
    aligned_length       <= steer.length;
  end

endmodule
