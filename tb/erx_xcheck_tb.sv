`timescale 1ns/1ps

module erx_xcheck_tb;

  logic         clk = 1'b0;
  logic         clk_align = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         host_rst_n = 1'b1;
  logic         cmd_rst_n = 1'b1;
  logic         scan_clk = 1'b0;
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
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  real    period_ns = 1.0;
  string  skip = "";
  string  phase = "start";
  bit     checking = 1'b0;
  longint cycle = 0;
  longint checked = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  function automatic string control_outputs();
    return $sformatf("rx_credit %b rx_link_up %b hw_valid %b cmd_ready %b evt_valid %b awready %b wready %b bvalid %b arready %b rvalid %b",
                     rx_credit, rx_link_up, hw_valid, cmd_ready, evt_valid, axil_awready, axil_wready,
                     axil_bvalid, axil_arready, axil_rvalid);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      checked <= checked + 1;
      if ($isunknown({rx_credit, rx_link_up, hw_valid, cmd_ready, evt_valid, axil_awready, axil_wready,
                      axil_bvalid, axil_arready, axil_rvalid})) begin
        $display("XCHECK FAIL %s: unknown control output at cycle %0d: %s", phase, cycle, control_outputs());
        $fatal(1, "XCHECK FAIL");
      end
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #(period_ns / 10.0);
  endtask

  // A reset has acted once its synchronizer and the slowest divided clock have
  // passed, so checking starts a few clk_div4 periods after assertion.
  task automatic domain_reset(input string name);
    phase = {name, " reset"};
    case (name)
      "core": core_rst_n = 1'b0;
      "host": host_rst_n = 1'b0;
      default: cmd_rst_n = 1'b0;
    endcase
    cycles(16);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    cmd_rst_n = 1'b1;
    phase = {"after ", name, " reset"};
    cycles(name == "core" ? 400 : 40);
  endtask

  initial begin
    void'($value$plusargs("skip_reset=%s", skip));
    cycles(2);

    // ALL RESETS FROM AN UNKNOWN STATE
    phase = "first reset";
    core_rst_n = skip == "core";
    host_rst_n = skip == "host";
    cmd_rst_n = skip == "cmd";
    cycles(2);
    clk_align = 1'b1;
    cycles(1);
    clk_align = 1'b0;
    cycles(24);
    checking = 1'b1;
    cycles(8);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    cmd_rst_n = 1'b1;
    phase = "memory clear";
    cycles(400);
    if (rx_link_up !== 1'b1) begin
      $display("XCHECK FAIL memory clear: rx_link_up is %b 400 cycles after reset", rx_link_up);
      $fatal(1, "XCHECK FAIL");
    end

    // EACH DOMAIN RESET ALONE
    domain_reset("core");
    domain_reset("host");
    domain_reset("cmd");
    $display("xcheck: %0d cycles checked", checked);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
