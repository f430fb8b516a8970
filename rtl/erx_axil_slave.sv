// AXI4-Lite slave that hands register accesses to the core domain.
module erx_axil_slave (
  input  logic        clk_div2,
  input  logic        host_rst_n,
  input  logic        rst_n,

  // AXI4-LITE
  input  logic        axil_awvalid,
  output logic        axil_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] axil_awaddr,    // bits [1:0] select a byte within the word
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // REGISTER ACCESS
  output logic        write_request,
  output logic [13:0] write_address,  // word address
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_done,
  input  logic        write_error,
  output logic        read_request,
  output logic [13:0] read_address,   // word address
  input  logic        read_done,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  logic address_held;
  logic data_held;
  logic read_held;
  logic address_take;
  logic data_take;
  logic read_take;
  logic response_take;
  logic read_response_take;
  logic address_held_next;
  logic data_held_next;
  logic read_held_next;
  logic write_failed;
  logic read_failed;

  assign address_take       = axil_awvalid & axil_awready;
  assign data_take          = axil_wvalid & axil_wready;
  assign read_take          = axil_arvalid & axil_arready;
  assign response_take      = axil_bvalid & axil_bready;
  assign read_response_take = axil_rvalid & axil_rready;

  assign address_held_next = (address_held | address_take) & ~response_take;
  assign data_held_next    = (data_held | data_take) & ~response_take;
  assign read_held_next    = (read_held | read_take) & ~read_response_take;

  // REQUESTS
  // A request stays up until the core has answered it. The core answers once,
  // because its done flag stays up until this clock has seen it.
  assign write_request = address_held & data_held & ~axil_bvalid;
  assign read_request  = read_held & ~axil_rvalid;

  // RESPONSES
  assign axil_bresp = {write_failed, 1'b0};
  assign axil_rresp = {read_failed, 1'b0};

  // WRITE CHANNELS
  // Readies are low while the core is in reset, and an access already taken
  // waits for the core to come out of it.
  always_ff @(posedge clk_div2) begin
    if (!host_rst_n) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready  <= 1'b0;
      axil_bvalid  <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held    <= data_held_next;
      axil_awready <= ~address_held_next & rst_n;
      axil_wready  <= ~data_held_next & rst_n;
      axil_bvalid  <= (axil_bvalid & ~axil_bready) | (write_request & write_done);
    end
  end

  always_ff @(posedge clk_div2) begin
    if (address_take)
      write_address <= axil_awaddr[15:2];
    if (data_take) begin
      write_data   <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
    if (write_request && write_done)
      write_failed <= write_error;
  end

  // READ CHANNELS
  always_ff @(posedge clk_div2) begin
    if (!host_rst_n) begin
      read_held    <= 1'b0;
      axil_arready <= 1'b0;
      axil_rvalid  <= 1'b0;
    end else begin
      read_held    <= read_held_next;
      axil_arready <= ~read_held_next & rst_n;
      axil_rvalid  <= (axil_rvalid & ~axil_rready) | (read_request & read_done);
    end
  end

  always_ff @(posedge clk_div2) begin
    if (read_take)
      read_address <= axil_araddr[15:2];
    if (read_request && read_done) begin
      axil_rdata  <= read_data;
      read_failed <= read_error;
    end
  end

endmodule
