// Clock selects, aligned clock dividers and reset synchronizers.
module erx_clock_reset (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic clk_align,
  input  logic core_rst_n,
  input  logic host_rst_n,
  input  logic cmd_rst_n,
  output logic core_clk,
  output logic clk_div2,
  output logic clk_div4,
  output logic core_rst_sync_n,
  output logic host_rst_sync_n,
  output logic cmd_rst_sync_n,
  output logic div2_rise_next,
  output logic div2_rise_in2,
  output logic div4_rise_next,
  output logic div4_rise_in2
);

  // A phase is the pair {clk_div4, clk_div2} and counts down, so 2'b11 follows
  // the common rising edge and 2'b00 precedes it.
  localparam logic [1:0] ALIGN_LOAD = 2'b00;

  logic       align_sample;
  logic [1:0] reference_phase;
  logic [1:0] plan_phase;      // divider phase two edges ahead
  logic [1:0] plan_next;
  logic [1:0] pipe_phase;      // divider phase one edge ahead
  logic [1:0] divider_level;   // {clk_div4, clk_div2} ahead of the muxes

  // ALIGNMENT REFERENCE
  // A pulse sampled at edge k loads 2'b00 at k + 1, so the reference passes
  // 2'b11 at k + 6 and the divider, two edges behind the plan, rises at k + 8.
  always_ff @(posedge clk) begin
    align_sample <= clk_align;
  end

  always_ff @(posedge clk) begin
    if (align_sample)
      reference_phase <= ALIGN_LOAD;
    else
      reference_phase <= reference_phase - 2'd1;
  end

  // PLAN
  // The plan holds while it differs from the reference, which can only stretch
  // the current levels. The hold is the if branch so that an unknown plan in
  // four-state simulation takes the reference once the first pulse is in.
  always_comb begin
    if (plan_phase != reference_phase)
      plan_next = plan_phase;
    else
      plan_next = reference_phase - 2'd1;
  end

  always_ff @(posedge clk) begin
    plan_phase <= plan_next;
    pipe_phase <= plan_phase;
  end

  // DIVIDER
  // Blocking on purpose: the divided clocks must change in the same simulation
  // step as clk, before any register update of that edge, or registers on them
  // would sample the new values of core registers.
  // verilator lint_off BLKSEQ
  always_ff @(posedge clk) begin
    divider_level = pipe_phase;
  end
  // verilator lint_on BLKSEQ

  // CLOCK SELECT
  erx_clock_mux u_core_mux (
    .clk_func    (clk),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (core_clk)
  );

  erx_clock_mux u_div2_mux (
    .clk_func    (divider_level[0]),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (clk_div2)
  );

  erx_clock_mux u_div4_mux (
    .clk_func    (divider_level[1]),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (clk_div4)
  );

  // ANNOUNCE
  // A rise of the plan at edge n is a rise of the divided clock at n + 2.
  always_ff @(posedge core_clk) begin
    div2_rise_in2  <= plan_next[0] & ~plan_phase[0];
    div4_rise_in2  <= plan_next[1] & ~plan_phase[1];
    div2_rise_next <= div2_rise_in2;
    div4_rise_next <= div4_rise_in2;
  end

  // RESET SYNCHRONIZERS
  erx_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (core_rst_sync_n)
  );

  erx_reset_sync u_host_reset_sync (
    .clk         (clk_div2),
    .rst_n_async (host_rst_n),
    .rst_n_sync  (host_rst_sync_n)
  );

  erx_reset_sync u_cmd_reset_sync (
    .clk         (clk_div4),
    .rst_n_async (cmd_rst_n),
    .rst_n_sync  (cmd_rst_sync_n)
  );

endmodule
