`timescale 1ns/1ps

module erx_scan_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;

  logic         scan_clk = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;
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

  // Shift mode: the clock muxes give every tree the scan clock, and the root
  // clock port stays low.
  erx dut (
    .clk          (1'b0),
    .clk_align    (1'b0),
    .core_rst_n   (1'b1),
    .host_rst_n   (1'b1),
    .cmd_rst_n    (1'b1),
    .rx_valid     (1'b0),
    .rx_sop       (1'b0),
    .rx_eop       (1'b0),
    .rx_data      (256'd0),
    .rx_credit    (rx_credit),
    .rx_link_up   (rx_link_up),
    .hw_valid     (hw_valid),
    .hw_ready     (1'b0),
    .hw_addr      (hw_addr),
    .hw_data      (hw_data),
    .hw_be        (hw_be),
    .cmd_valid    (1'b0),
    .cmd_ready    (cmd_ready),
    .cmd_data     (128'd0),
    .evt_valid    (evt_valid),
    .evt_ready    (1'b0),
    .evt_data     (evt_data),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_awaddr  (16'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b0),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_araddr  (16'd0),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b0),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_clk     (scan_clk),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CHAIN LENGTHS AND POLARITY
  // +length<c>=N gives the flops of chain c, and +invert<c>=1 says that the
  // chain delivers its input inverted.
  int   length[CHAINS];
  logic invert[CHAINS];
  int   longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $fatal(1, "SCAN FAIL");
      end
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value != 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // PATTERN
  // Each chain gets its own pseudo-random bits, so that a short, a swap or a
  // stuck stage shows as a mismatch.
  logic pattern[CHAINS][PATTERN_BITS];
  int unsigned random_state = 7;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        random_state = random_state * 1103515245 + 12345;
        pattern[chain][bit_index] = random_state[20];
      end
  end

  // SHIFT
  // Bit j enters at rising edge j, and leaves the last flop after edge
  // j + length - 1, where it is read before the next edge.
  int errors[CHAINS];
  int checked[CHAINS];
  int first_error[CHAINS];

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
    end
    for (int shift_edge = 0; shift_edge < longest + PATTERN_BITS; shift_edge++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = shift_edge < PATTERN_BITS ? pattern[chain][shift_edge] : 1'b0;
      #4 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      #0.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = shift_edge - length[chain] + 1;
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][bit_index] ^ invert[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = bit_index;
          end
        end
      end
      #0.5;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan chain %0d: %0d flops, %0d bits checked, %0d wrong, first wrong bit %0d",
               chain, length[chain], checked[chain], errors[chain], first_error[chain]);
    for (int chain = 0; chain < CHAINS; chain++)
      if (errors[chain] != 0 || checked[chain] != PATTERN_BITS) begin
        $display("SCAN FAIL");
        $fatal(1, "SCAN FAIL");
      end
    $display("SCAN PASS");
    $finish;
  end

endmodule
