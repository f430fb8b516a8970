`timescale 1ns/1ps

module erx_align_tb;

  logic         clk = 1'b0;
  logic         clk_align = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         host_rst_n = 1'b0;
  logic         cmd_rst_n = 1'b0;
  logic         rx_credit;
  logic         rx_link_up;
  logic         hw_valid;
  logic [63:0]  hw_addr;
  logic [511:0] hw_data;
  logic [63:0]  hw_be;
  logic         cmd_ready;
  logic         evt_valid;
  logic [127:0] evt_data;
  logic         axil_awready;
  logic         axil_wready;
  logic         axil_bvalid;
  logic [1:0]   axil_bresp;
  logic         axil_arready;
  logic         axil_rvalid;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic [7:0]   scan_out;

  erx dut (
    .clk          (clk),
    .clk_align    (clk_align),
    .core_rst_n   (core_rst_n),
    .host_rst_n   (host_rst_n),
    .cmd_rst_n    (cmd_rst_n),
    .rx_valid     (1'b0),
    .rx_sop       (1'b0),
    .rx_eop       (1'b0),
    .rx_data      (256'd0),
    .rx_credit    (rx_credit),
    .rx_link_up   (rx_link_up),
    .hw_valid     (hw_valid),
    .hw_ready     (1'b1),
    .hw_addr      (hw_addr),
    .hw_data      (hw_data),
    .hw_be        (hw_be),
    .cmd_valid    (1'b0),
    .cmd_ready    (cmd_ready),
    .cmd_data     (128'd0),
    .evt_valid    (evt_valid),
    .evt_ready    (1'b1),
    .evt_data     (evt_data),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_awaddr  (16'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b1),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_araddr  (16'd0),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b1),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // DIVIDED CLOCKS AT THE CLOCK MUX OUTPUTS
  // The netlist keeps the mux instances under their flat, escaped names.
  logic div2;
  logic div4;
`ifdef ERX_ALIGN_RTL
  assign div2 = dut.u_clock_reset.u_div2_mux.u_mux.Y;
  assign div4 = dut.u_clock_reset.u_div4_mux.u_mux.Y;
`else
  assign div2 = dut.\u_clock_reset/u_div2_mux/u_mux .Y;
  assign div4 = dut.\u_clock_reset/u_div4_mux/u_mux .Y;
`endif

  real period_ns = 1.0;
  int  random_pulses = 60;
  int  unsigned random_state = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  function automatic int next_random(input int range);
    random_state = random_state * 1103515245 + 12345;
    return (random_state >> 16) % range;
  endfunction

  // PULSE AND RESET SCHEDULE
  // A gap of g edges between pulses puts the new rise g mod 4 edges away from
  // the running phase, so gaps of every residue cover the agreeing pulse and
  // pulses that disagree by one, two and three edges.
  localparam int FIRST_PULSE   = 20;
  localparam int FIRST_RELEASE = 32;
  localparam int SHORTEST_GAP  = 9;    // the first rise after a pulse comes before the next pulse

  int pulse_edges[$];
  int reset_from;
  int reset_to;

  task automatic schedule();
    int edge_index;
    edge_index = FIRST_PULSE;
    pulse_edges.push_back(edge_index);
    for (int gap = SHORTEST_GAP; gap < SHORTEST_GAP + 12; gap++) begin
      edge_index += gap;
      pulse_edges.push_back(edge_index);
    end

    // Every domain in reset again, with a pulse in the middle.
    edge_index += 25;
    reset_from = edge_index - 10;
    reset_to = edge_index + 20;
    pulse_edges.push_back(edge_index);
    edge_index += 30;
    pulse_edges.push_back(edge_index);

    for (int i = 0; i < random_pulses; i++) begin
      edge_index += SHORTEST_GAP + next_random(32);
      pulse_edges.push_back(edge_index);
    end
  endtask

  function automatic logic in_reset(input int edge_index);
    return edge_index < FIRST_RELEASE || edge_index >= reset_from && edge_index < reset_to;
  endfunction

  // CHECKS
  int   edge_count = 0;
  int   errors = 0;
  int   edges_checked = 0;
  int   offset_count[4] = '{0, 0, 0, 0};
  int   last_pulse = -1;
  int   first_rise = -1;    // from here on the divided clocks must be known
  int   anchor = -1;         // first rise due after the last pulse
  int   cadence_from = -1;   // first edge held to that rise's cadence
  logic previous_div2;
  logic previous_div4;
  int   div2_level_start = 0;
  int   div4_level_start = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ALIGN FAIL edge %0d: %s", edge_count, message);
  endtask

  function automatic string rise_word(input logic rise);
    string word;
    if (rise)
      word = "rises";
    else
      word = "does not rise";
    return word;
  endfunction

  task automatic check_edge();
    logic div2_rise;
    logic div4_rise;
    if ($isunknown({div2, div4})) begin
      if (first_rise >= 0 && edge_count >= first_rise)
        fail($sformatf("divided clocks unknown (clk_div2 %b, clk_div4 %b)", div2, div4));
      previous_div2 = div2;
      previous_div4 = div4;
      return;
    end
    div2_rise = previous_div2 === 1'b0 && div2;
    div4_rise = previous_div4 === 1'b0 && div4;

    if (last_pulse >= 0) begin
      if (div4_rise && !div2_rise)
        fail("clk_div4 rises without clk_div2");

      if (div2 !== previous_div2 && div2_level_start > FIRST_PULSE && edge_count - div2_level_start < 1)
        fail($sformatf("clk_div2 level of %0d cycles", edge_count - div2_level_start));
      if (div4 !== previous_div4 && div4_level_start > FIRST_PULSE && edge_count - div4_level_start < 2)
        fail($sformatf("clk_div4 level of %0d cycles", edge_count - div4_level_start));

      if (cadence_from >= 0 && edge_count >= cadence_from) begin
        edges_checked++;
        if (div2_rise != ((edge_count - anchor) % 2 == 0))
          fail($sformatf("clk_div2 %s, last pulse sampled at edge %0d", rise_word(div2_rise), last_pulse));
        if (div4_rise != ((edge_count - anchor) % 4 == 0))
          fail($sformatf("clk_div4 %s, last pulse sampled at edge %0d", rise_word(div4_rise), last_pulse));
      end
    end

    if (div2 !== previous_div2)
      div2_level_start = edge_count;
    if (div4 !== previous_div4)
      div4_level_start = edge_count;
    previous_div2 = div2;
    previous_div4 = div4;
  endtask

  // The edge that samples a pulse is still held to the cadence before it.
  task automatic take_pulse();
    int offset;
    if (anchor >= 0) begin
      offset = (edge_count + 8 - anchor) % 4;
      offset_count[offset]++;
      // An agreeing pulse must leave the running cadence as it is.
      cadence_from = offset == 0 ? edge_count + 1 : edge_count + 8;
    end else begin
      cadence_from = edge_count + 8;
      first_rise = edge_count + 8;
    end
    last_pulse = edge_count;
    anchor = edge_count + 8;
  endtask

  // MAIN LOOP
  // Levels are read a quarter cycle after each clk edge and again before the
  // next one, so that a change away from a rising clk edge is caught too.
  initial begin
    void'($value$plusargs("random_pulses=%d", random_pulses));
    void'($value$plusargs("seed=%d", random_state));
    schedule();

    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      edge_count++;
      check_edge();
      if (clk_align)
        take_pulse();

      // Inputs for the next edge.
      clk_align = pulse_edges.size() > 0 && pulse_edges[0] == edge_count + 1;
      if (clk_align)
        void'(pulse_edges.pop_front());
      core_rst_n = !in_reset(edge_count + 1);
      host_rst_n = core_rst_n;
      cmd_rst_n = core_rst_n;

      #(period_ns / 2.0);
      if (last_pulse >= 0 && (div2 !== previous_div2 || div4 !== previous_div4))
        fail("a divided clock changes between clk edges");

      if (pulse_edges.size() == 0 && edge_count > anchor + 40) begin
        $display("align: %0d edges, %0d held to a cadence, pulses at offset 0/1/2/3: %0d/%0d/%0d/%0d",
                 edge_count, edges_checked, offset_count[0], offset_count[1], offset_count[2], offset_count[3]);
        foreach (offset_count[i])
          if (offset_count[i] < 3)
            fail($sformatf("only %0d pulses at offset %0d", offset_count[i], i));
        if (errors == 0) begin
          $display("ALIGN PASS");
          $finish;
        end
        $display("ALIGN FAIL: %0d errors", errors);
        $fatal(1, "ALIGN FAIL");
      end
    end
  end

endmodule
