// Command and event unit with the AXI4-Lite registers.
module erx_cmd_event
  import erx_pkg::*;
#(
  parameter int NUM_CONTEXTS = 16
) (
  // CLOCKS AND RESETS
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clk_div2,
  input  logic                          host_rst_n,
  input  logic                          clk_div4,
  input  logic                          cmd_rst_n,
  input  logic                          scan_en,
  input  logic                          div2_rise_next,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                          div2_rise_in2,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          div4_rise_next,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                          div4_rise_in2,
  // verilator lint_on UNUSEDSIGNAL

  // COMMAND AND EVENT PORTS
  input  logic                          cmd_valid,
  output logic                          cmd_ready,
  input  logic [127:0]                  cmd_data,
  output logic                          evt_valid,
  input  logic                          evt_ready,
  output logic [127:0]                  evt_data,

  // AXI4-LITE
  input  logic                          axil_awvalid,
  output logic                          axil_awready,
  input  logic [15:0]                   axil_awaddr,
  input  logic                          axil_wvalid,
  output logic                          axil_wready,
  input  logic [31:0]                   axil_wdata,
  input  logic [3:0]                    axil_wstrb,
  output logic                          axil_bvalid,
  input  logic                          axil_bready,
  output logic [1:0]                    axil_bresp,
  input  logic                          axil_arvalid,
  output logic                          axil_arready,
  input  logic [15:0]                   axil_araddr,
  output logic                          axil_rvalid,
  input  logic                          axil_rready,
  output logic [31:0]                   axil_rdata,
  output logic [1:0]                    axil_rresp,

  // COMMANDS TO THE CORE
  output logic                          core_cmd_valid,
  output command_t                      core_cmd,
  input  logic                          core_cmd_accept,
  input  logic                          core_cmd_done,
  input  logic [127:0]                  core_cmd_result,
  input  logic                          fence_done,

  // EVENTS FROM THE CORE
  input  logic                          evt_reserve,
  input  logic                          evt_post,
  input  logic [127:0]                  evt_post_data,
  input  logic                          evt_release,
  output logic                          events_low,

  // STATUS AND COUNTS
  input  logic                          clear_busy,
  input  logic                          link_up,
  input  logic                          cnt_crc,
  input  logic                          cnt_ecc_corrected,
  input  logic                          cnt_ecc_uncorrectable,
  input  logic                          cnt_discard,
  input  logic                          cnt_ring_discard,
  input  logic                          cnt_direct,
  input  logic                          cnt_eager,

  // RING CONFIGURATION
  output logic [NUM_CONTEXTS-1:0][57:0] ring_base,
  output logic [NUM_CONTEXTS-1:0][3:0]  ring_log2,
  output logic [NUM_CONTEXTS-1:0]       ring_enable,
  output logic [NUM_CONTEXTS-1:0][15:0] ring_read,
  input  logic [NUM_CONTEXTS-1:0][15:0] ring_write,
  output logic [15:0]                   flush_cycles
);

  logic         command_room;
  logic         entry_set_aside;
  logic         post_request;
  logic [127:0] post_event;
  logic         post_grant;
  logic         write_request;
  logic [13:0]  write_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic         write_done;
  logic         write_error;
  logic         read_request;
  logic [13:0]  read_address;
  logic         read_done;
  logic [31:0]  read_data;
  logic         read_error;

  // COMMANDS
  erx_command_port u_command_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .clk_div4        (clk_div4),
    .cmd_rst_n       (cmd_rst_n),
    .div4_rise_next  (div4_rise_next),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .core_cmd_valid  (core_cmd_valid),
    .core_cmd        (core_cmd),
    .core_cmd_accept (core_cmd_accept),
    .core_cmd_done   (core_cmd_done),
    .core_cmd_result (core_cmd_result),
    .fence_done      (fence_done),
    .clear_busy      (clear_busy),
    .command_room    (command_room),
    .entry_set_aside (entry_set_aside),
    .post_request    (post_request),
    .post_event      (post_event),
    .post_grant      (post_grant)
  );

  // EVENTS
  erx_event_queue u_event_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .clk_div4        (clk_div4),
    .cmd_rst_n       (cmd_rst_n),
    .div4_rise_next  (div4_rise_next),
    .evt_valid       (evt_valid),
    .evt_ready       (evt_ready),
    .evt_data        (evt_data),
    .evt_reserve     (evt_reserve),
    .evt_post        (evt_post),
    .evt_post_data   (evt_post_data),
    .evt_release     (evt_release),
    .events_low      (events_low),
    .command_room    (command_room),
    .entry_set_aside (entry_set_aside),
    .post_request    (post_request),
    .post_event      (post_event),
    .post_grant      (post_grant)
  );

  // REGISTERS
  erx_axil_slave u_axil_slave (
    .clk_div2      (clk_div2),
    .host_rst_n    (host_rst_n),
    .rst_n         (rst_n),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_done    (write_done),
    .write_error   (write_error),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_done     (read_done),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  erx_registers #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_registers (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .div2_rise_next        (div2_rise_next),
    .write_request         (write_request),
    .write_address         (write_address),
    .write_data            (write_data),
    .write_strobe          (write_strobe),
    .write_done            (write_done),
    .write_error           (write_error),
    .read_request          (read_request),
    .read_address          (read_address),
    .read_done             (read_done),
    .read_data             (read_data),
    .read_error            (read_error),
    .link_up               (link_up),
    .clear_busy            (clear_busy),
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

endmodule
