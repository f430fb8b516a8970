// Register unit against its write-error mutant, each behind its own AXI4-Lite slave.
// Release 1.1: the ring-discard count pulse is a seventh free input.
module write_error_miter (
  input  logic        clk,
  input  logic        clk_align,
  input  logic        core_rst_n,
  input  logic        host_rst_n,
  input  logic        scan_en,

  input  logic        axil_awvalid,
  input  logic [15:0] axil_awaddr,
  input  logic        axil_wvalid,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_bready,
  input  logic        axil_arvalid,
  input  logic [15:0] axil_araddr,
  input  logic        axil_rready,

  input  logic        link_up,
  input  logic        clear_busy,
  input  logic [6:0]  count_pulses,
  input  logic [7:0][15:0] ring_write
);

  localparam int NUM_CONTEXTS = 8;

  // CLOCKS AND RESETS
  // The block's own divider and synchronizers in functional mode, so that
  // clk_div2 edges fall on clk edges and may be stretched by alignment pulses.
  logic core_clk;
  logic clk_div2;
  logic core_rst_sync_n;
  logic host_rst_sync_n;
  logic div2_rise_next;

  erx_clock_reset u_clock_reset (
    .clk             (clk),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .clk_align       (clk_align),
    .core_rst_n      (core_rst_n),
    .host_rst_n      (host_rst_n),
    .cmd_rst_n       (1'b1),
    .core_clk        (core_clk),
    .clk_div2        (clk_div2),
    .clk_div4        (),
    .core_rst_sync_n (core_rst_sync_n),
    .host_rst_sync_n (host_rst_sync_n),
    .cmd_rst_sync_n  (),
    .div2_rise_next  (div2_rise_next),
    .div2_rise_in2   (),
    .div4_rise_next  (),
    .div4_rise_in2   ()
  );

  // BOTH COPIES
  typedef struct packed {
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic [NUM_CONTEXTS-1:0][57:0] ring_base;
    logic [NUM_CONTEXTS-1:0][3:0]  ring_log2;
    logic [NUM_CONTEXTS-1:0]       ring_enable;
    logic [NUM_CONTEXTS-1:0][15:0] ring_read;
    logic [15:0] flush_cycles;
  } outputs_t;

  outputs_t    result        [2];  // reference, then mutant
  logic        write_request [2];
  logic [13:0] write_address [2];
  logic [31:0] write_data    [2];
  logic [3:0]  write_strobe  [2];
  logic        write_done    [2];
  logic        write_error   [2];
  logic        read_request  [2];
  logic [13:0] read_address  [2];
  logic        read_done     [2];
  logic [31:0] read_data     [2];
  logic        read_error    [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    erx_axil_slave u_axil_slave (
      .clk_div2      (clk_div2),
      .host_rst_n    (host_rst_sync_n),
      .rst_n         (core_rst_sync_n),
      .axil_awvalid  (axil_awvalid),
      .axil_awready  (result[copy].awready),
      .axil_awaddr   (axil_awaddr),
      .axil_wvalid   (axil_wvalid),
      .axil_wready   (result[copy].wready),
      .axil_wdata    (axil_wdata),
      .axil_wstrb    (axil_wstrb),
      .axil_bvalid   (result[copy].bvalid),
      .axil_bready   (axil_bready),
      .axil_bresp    (result[copy].bresp),
      .axil_arvalid  (axil_arvalid),
      .axil_arready  (result[copy].arready),
      .axil_araddr   (axil_araddr),
      .axil_rvalid   (result[copy].rvalid),
      .axil_rready   (axil_rready),
      .axil_rdata    (result[copy].rdata),
      .axil_rresp    (result[copy].rresp),
      .write_request (write_request[copy]),
      .write_address (write_address[copy]),
      .write_data    (write_data[copy]),
      .write_strobe  (write_strobe[copy]),
      .write_done    (write_done[copy]),
      .write_error   (write_error[copy]),
      .read_request  (read_request[copy]),
      .read_address  (read_address[copy]),
      .read_done     (read_done[copy]),
      .read_data     (read_data[copy]),
      .read_error    (read_error[copy])
    );

    if (copy == 0) begin : g_reference
      erx_registers #(
        .NUM_CONTEXTS (NUM_CONTEXTS)
      ) u_registers (
        .clk                   (core_clk),
        .rst_n                 (core_rst_sync_n),
        .scan_en               (scan_en),
        .div2_rise_next        (div2_rise_next),
        .write_request         (write_request[copy]),
        .write_address         (write_address[copy]),
        .write_data            (write_data[copy]),
        .write_strobe          (write_strobe[copy]),
        .write_done            (write_done[copy]),
        .write_error           (write_error[copy]),
        .read_request          (read_request[copy]),
        .read_address          (read_address[copy]),
        .read_done             (read_done[copy]),
        .read_data             (read_data[copy]),
        .read_error            (read_error[copy]),
        .link_up               (link_up),
        .clear_busy            (clear_busy),
        .cnt_crc               (count_pulses[0]),
        .cnt_ecc_corrected     (count_pulses[1]),
        .cnt_ecc_uncorrectable (count_pulses[2]),
        .cnt_discard           (count_pulses[3]),
        .cnt_ring_discard      (count_pulses[6]),
        .cnt_direct            (count_pulses[4]),
        .cnt_eager             (count_pulses[5]),
        .ring_base             (result[copy].ring_base),
        .ring_log2             (result[copy].ring_log2),
        .ring_enable           (result[copy].ring_enable),
        .ring_read             (result[copy].ring_read),
        .ring_write            (ring_write),
        .flush_cycles          (result[copy].flush_cycles)
      );
    end else begin : g_mutant
      erx_registers_mutant #(
        .NUM_CONTEXTS (NUM_CONTEXTS)
      ) u_registers (
        .clk                   (core_clk),
        .rst_n                 (core_rst_sync_n),
        .scan_en               (scan_en),
        .div2_rise_next        (div2_rise_next),
        .write_request         (write_request[copy]),
        .write_address         (write_address[copy]),
        .write_data            (write_data[copy]),
        .write_strobe          (write_strobe[copy]),
        .write_done            (write_done[copy]),
        .write_error           (write_error[copy]),
        .read_request          (read_request[copy]),
        .read_address          (read_address[copy]),
        .read_done             (read_done[copy]),
        .read_data             (read_data[copy]),
        .read_error            (read_error[copy]),
        .link_up               (link_up),
        .clear_busy            (clear_busy),
        .cnt_crc               (count_pulses[0]),
        .cnt_ecc_corrected     (count_pulses[1]),
        .cnt_ecc_uncorrectable (count_pulses[2]),
        .cnt_discard           (count_pulses[3]),
        .cnt_ring_discard      (count_pulses[6]),
        .cnt_direct            (count_pulses[4]),
        .cnt_eager             (count_pulses[5]),
        .ring_base             (result[copy].ring_base),
        .ring_log2             (result[copy].ring_log2),
        .ring_enable           (result[copy].ring_enable),
        .ring_read             (result[copy].ring_read),
        .ring_write            (ring_write),
        .flush_cycles          (result[copy].flush_cycles)
      );
    end
  end

  // EQUAL IN EVERY STEP
  always_comb begin
    assert (result[1] == result[0]);
  end

endmodule
