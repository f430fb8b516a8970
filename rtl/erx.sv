// Expected-receive placement engine of one adapter port.
module erx
  import erx_pkg::*;
#(
  parameter int NUM_CONTEXTS = 8
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         clk_align,
  input  logic         core_rst_n,
  input  logic         host_rst_n,
  input  logic         cmd_rst_n,

  // LINK RECEIVE
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [255:0] rx_data,
  output logic         rx_credit,
  output logic         rx_link_up,

  // HOST WRITE
  output logic         hw_valid,
  input  logic         hw_ready,
  output logic [63:0]  hw_addr,
  output logic [511:0] hw_data,
  output logic [63:0]  hw_be,

  // COMMAND AND EVENT
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data,

  // AXI4-LITE
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [15:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [15:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // SCAN
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // CLOCKS AND RESETS
  logic core_clk;
  logic clk_div2;
  logic clk_div4;
  logic core_rst_sync_n;
  logic host_rst_sync_n;
  logic cmd_rst_sync_n;
  logic div2_rise_next;
  logic div2_rise_in2;
  logic div4_rise_next;
  logic div4_rise_in2;

  erx_clock_reset u_clock_reset (
    .clk             (clk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .clk_align       (clk_align),
    .core_rst_n      (core_rst_n),
    .host_rst_n      (host_rst_n),
    .cmd_rst_n       (cmd_rst_n),
    .core_clk        (core_clk),
    .clk_div2        (clk_div2),
    .clk_div4        (clk_div4),
    .core_rst_sync_n (core_rst_sync_n),
    .host_rst_sync_n (host_rst_sync_n),
    .cmd_rst_sync_n  (cmd_rst_sync_n),
    .div2_rise_next  (div2_rise_next),
    .div2_rise_in2   (div2_rise_in2),
    .div4_rise_next  (div4_rise_next),
    .div4_rise_in2   (div4_rise_in2)
  );

  // RECEIVE PIPELINE: LINK PORT TO STEER
  steer_t       steer;
  logic         hold_credits;
  logic         place_near_full;
  logic         events_low;
  logic         clear_busy;
  logic         core_cmd_valid;
  command_t     core_cmd;
  logic         core_cmd_accept;
  logic         core_cmd_done;
  logic [127:0] core_cmd_result;
  logic         evt_reserve;
  logic         cnt_crc;
  logic         cnt_ecc_corrected;
  logic         cnt_ecc_uncorrectable;

  assign hold_credits = place_near_full | events_low;

  erx_receive #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_receive (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .rx_valid              (rx_valid),
    .rx_sop                (rx_sop),
    .rx_eop                (rx_eop),
    .rx_data               (rx_data),
    .rx_credit             (rx_credit),
    .rx_link_up            (rx_link_up),
    .hold_credits          (hold_credits),
    .clear_busy            (clear_busy),
    .steer                 (steer),
    .cmd_valid             (core_cmd_valid),
    .cmd                   (core_cmd),
    .cmd_accept            (core_cmd_accept),
    .cmd_done              (core_cmd_done),
    .cmd_result            (core_cmd_result),
    .evt_reserve           (evt_reserve),
    .cnt_crc               (cnt_crc),
    .cnt_ecc_corrected     (cnt_ecc_corrected),
    .cnt_ecc_uncorrectable (cnt_ecc_uncorrectable)
  );

  // PLACEMENT: ALIGNER, GEARBOX, EAGER DIVERTER, HOST PORT
  logic [NUM_CONTEXTS-1:0][57:0] ring_base;
  logic [NUM_CONTEXTS-1:0][3:0]  ring_log2;
  logic [NUM_CONTEXTS-1:0]       ring_enable;
  logic [NUM_CONTEXTS-1:0][15:0] ring_read;
  logic [NUM_CONTEXTS-1:0][15:0] ring_write;
  logic [15:0]                   flush_cycles;
  logic                          fence_done;
  logic                          evt_post;
  logic [127:0]                  evt_post_data;
  logic                          evt_release;
  logic                          cnt_discard;
  logic                          cnt_ring_discard;
  logic                          cnt_direct;
  logic                          cnt_eager;

  erx_place #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_place (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .clk_div2       (clk_div2),
    .host_rst_n     (host_rst_sync_n),
    .scan_en        (scan_en),
    .div2_rise_next (div2_rise_next),
    .div2_rise_in2  (div2_rise_in2),
    .steer          (steer),
    .near_full      (place_near_full),
    .fence_done     (fence_done),
    .hw_valid       (hw_valid),
    .hw_ready       (hw_ready),
    .hw_addr        (hw_addr),
    .hw_data        (hw_data),
    .hw_be          (hw_be),
    .ring_base      (ring_base),
    .ring_log2      (ring_log2),
    .ring_enable    (ring_enable),
    .ring_read      (ring_read),
    .ring_write     (ring_write),
    .flush_cycles   (flush_cycles),
    .evt_post       (evt_post),
    .evt_post_data  (evt_post_data),
    .evt_release    (evt_release),
    .cnt_discard    (cnt_discard),
    .cnt_ring_discard (cnt_ring_discard),
    .cnt_direct     (cnt_direct),
    .cnt_eager      (cnt_eager)
  );

  // COMMANDS, EVENTS AND REGISTERS
  erx_cmd_event #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_cmd_event (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .clk_div2              (clk_div2),
    .host_rst_n            (host_rst_sync_n),
    .clk_div4              (clk_div4),
    .cmd_rst_n             (cmd_rst_sync_n),
    .scan_en               (scan_en),
    .div2_rise_next        (div2_rise_next),
    .div2_rise_in2         (div2_rise_in2),
    .div4_rise_next        (div4_rise_next),
    .div4_rise_in2         (div4_rise_in2),
    .cmd_valid             (cmd_valid),
    .cmd_ready             (cmd_ready),
    .cmd_data              (cmd_data),
    .evt_valid             (evt_valid),
    .evt_ready             (evt_ready),
    .evt_data              (evt_data),
    .axil_awvalid          (axil_awvalid),
    .axil_awready          (axil_awready),
    .axil_awaddr           (axil_awaddr),
    .axil_wvalid           (axil_wvalid),
    .axil_wready           (axil_wready),
    .axil_wdata            (axil_wdata),
    .axil_wstrb            (axil_wstrb),
    .axil_bvalid           (axil_bvalid),
    .axil_bready           (axil_bready),
    .axil_bresp            (axil_bresp),
    .axil_arvalid          (axil_arvalid),
    .axil_arready          (axil_arready),
    .axil_araddr           (axil_araddr),
    .axil_rvalid           (axil_rvalid),
    .axil_rready           (axil_rready),
    .axil_rdata            (axil_rdata),
    .axil_rresp            (axil_rresp),
    .core_cmd_valid        (core_cmd_valid),
    .core_cmd              (core_cmd),
    .core_cmd_accept       (core_cmd_accept),
    .core_cmd_done         (core_cmd_done),
    .core_cmd_result       (core_cmd_result),
    .fence_done            (fence_done),
    .evt_reserve           (evt_reserve),
    .evt_post              (evt_post),
    .evt_post_data         (evt_post_data),
    .evt_release           (evt_release),
    .events_low            (events_low),
    .clear_busy            (clear_busy),
    .link_up               (rx_link_up),
    .cnt_crc               (cnt_crc),
    .cnt_ecc_corrected     (cnt_ecc_corrected),
    .cnt_ecc_uncorrectable (cnt_ecc_uncorrectable),
    .cnt_discard           (cnt_discard),
    .cnt_ring_discard      (cnt_ring_discard),
    .cnt_direct            (cnt_direct),
    .cnt_eager             (cnt_eager),
    .ring_base             (ring_base),
    .ring_log2             (ring_log2),
    .ring_enable           (ring_enable),
    .ring_read             (ring_read),
    .ring_write            (ring_write),
    .flush_cycles          (flush_cycles)
  );

  // SCAN
  // Chains are stitched after placement; the RTL holds the ports only.
  assign scan_out = 8'h00;

endmodule
