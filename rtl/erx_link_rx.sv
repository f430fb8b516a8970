// Link port register, link credits and the memory clear that follows a reset.
module erx_link_rx
  import erx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // LINK
  input  logic                 rx_valid,
  input  logic                 rx_sop,
  input  logic                 rx_eop,
  input  logic [FLIT_BITS-1:0] rx_data,
  output logic                 rx_credit,
  output logic                 rx_link_up,
  input  logic                 hold_credits,

  // PORT REGISTER
  output logic                 flit_valid,
  output logic                 flit_sop,
  output logic                 flit_eop,
  output logic [FLIT_BITS-1:0] flit_data,
  output logic                 evt_reserve,

  // MEMORY CLEAR
  output logic                 clear_busy,
  output logic [7:0]           clear_row
);

  // PORT REGISTER
  logic taken;

  assign taken = rx_valid & rx_link_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
      flit_sop   <= 1'b0;
      flit_eop   <= 1'b0;
    end else begin
      flit_valid <= taken;
      flit_sop   <= taken & rx_sop;
      flit_eop   <= taken & rx_eop;
    end
  end

  always_ff @(posedge clk) begin
    flit_data <= rx_data;
  end

  // Every header taken sets an event entry aside.
  assign evt_reserve = flit_sop;

  // MEMORY CLEAR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_row  <= 8'd0;
    end else if (clear_busy) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'hFF)
        clear_busy <= 1'b0;
    end
  end

  // LINK UP
  always_ff @(posedge clk) begin
    if (!rst_n)
      rx_link_up <= 1'b0;
    else
      rx_link_up <= ~clear_busy;
  end

  // CREDITS
  // The count starts at the full credit count when the link comes up, gains
  // one for each flit taken and loses one for each credit returned.
  logic [4:0] credits_owed;
  logic       credit_issue;

  assign credit_issue = rx_link_up & (credits_owed != 5'd0) & ~hold_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 5'd0;
      rx_credit    <= 1'b0;
    end else begin
      rx_credit <= credit_issue;
      if (~rx_link_up & ~clear_busy)
        credits_owed <= 5'(CREDITS);
      else
        credits_owed <= credits_owed + 5'(flit_valid) - 5'(credit_issue);
    end
  end

endmodule
