// Host-write port: the clk_div2 host register, its arbitration, and the handshake as the core sees it.
module erx_host_port
  import erx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clk_div2,
  input  logic                 host_rst_n,
  input  logic                 div2_rise_next,

  // STAGED BEAT
  input  logic                 staged_valid,
  input  logic [57:0]          staged_line,
  input  logic [63:0]          staged_enable,
  input  logic [511:0]         staged_data,
  output logic                 staged_taken,
  output logic                 staged_accepted,
  output logic                 staged_pick,

  // RING BEAT
  input  logic                 eager_valid,
  input  logic [FLIT_BITS-1:0] eager_data,
  input  logic [57:0]          eager_line,
  input  logic                 eager_upper,
  output logic                 eager_taken,
  output logic                 eager_accepted,
  output logic                 eager_pick,

  output logic                 host_in_reset,

  // HOST WRITE
  output logic                 hw_valid,
  input  logic                 hw_ready,
  output logic [63:0]          hw_addr,
  output logic [511:0]         hw_data,
  output logic [63:0]          hw_be
);

  // ARBITRATION
  // The two streams take turns whenever both have a beat waiting. Nothing is
  // loaded while the core is in reset, because a clk_div2 edge that is also
  // the first core edge of the reset still sees the beats of dropped packets.
  logic        prefer_eager;
  logic        load;
  logic        choose_staged;
  logic [63:0] eager_enable;

  assign load          = (~host_valid | hw_ready) & (staged_valid | eager_valid) & rst_n;
  assign choose_staged = staged_valid & (~eager_valid | ~prefer_eager);
  assign staged_pick   = choose_staged;
  assign eager_pick    = eager_valid & ~choose_staged;

  assign eager_enable = eager_upper ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  // HOST REGISTER
  // The valid output drops as soon as the host reset is asserted, so that no
  // transfer is seen at the edge where the register itself is reset.
  logic host_valid;
  logic took_staged;
  logic took_eager;
  logic accepted;

  assign hw_valid = host_valid & host_rst_n;

  always_ff @(posedge clk_div2) begin
    if (!host_rst_n) begin
      host_valid   <= 1'b0;
      took_staged  <= 1'b0;
      took_eager   <= 1'b0;
      accepted     <= 1'b0;
      prefer_eager <= 1'b0;
    end else begin
      accepted    <= host_valid & hw_ready;
      took_staged <= load & choose_staged;
      took_eager  <= load & ~choose_staged;
      if (load) begin
        host_valid   <= 1'b1;
        prefer_eager <= choose_staged;
      end else if (hw_ready) begin
        host_valid   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (load) begin
      if (choose_staged) begin
        hw_addr <= {staged_line, 6'd0};
        hw_be   <= staged_enable;
        for (int position = 0; position < 64; position++)
          hw_data[8*position +: 8] <= staged_data[8*position +: 8] & {8{staged_enable[position]}};
      end else begin
        hw_addr <= {eager_line, 6'd0};
        hw_be   <= eager_enable;
        hw_data <= {eager_data, eager_data};
      end
    end
  end

  // CORE VIEW
  // The clk_div2 flags are read in the core cycle after each clk_div2 edge,
  // once per edge. The core tracks which stream owns the beat in the host
  // register, so a beat left there across a core reset is not counted.
  typedef enum logic [1:0] {
    HOLDS_NONE   = 2'd0,
    HOLDS_STAGED = 2'd1,
    HOLDS_EAGER  = 2'd2
  } holder_t;

  logic    after_div2;
  holder_t holder;

  always_ff @(posedge clk) begin
    if (!rst_n)
      after_div2 <= 1'b0;
    else
      after_div2 <= div2_rise_next;
  end

  always_ff @(posedge clk) begin
    host_in_reset <= ~host_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || host_in_reset)
      holder <= HOLDS_NONE;
    else if (after_div2) begin
      if (took_staged)
        holder <= HOLDS_STAGED;
      else if (took_eager)
        holder <= HOLDS_EAGER;
      else if (accepted)
        holder <= HOLDS_NONE;
    end
  end

  assign staged_taken    = after_div2 & took_staged;
  assign eager_taken     = after_div2 & took_eager;
  assign staged_accepted = after_div2 & accepted & (holder == HOLDS_STAGED);
  assign eager_accepted  = after_div2 & accepted & (holder == HOLDS_EAGER);

endmodule
