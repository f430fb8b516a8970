// Placement unit group: aligner, line packing, staging, eager rings, host port and packet events.
module erx_place
  import erx_pkg::*;
#(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clk_div2,
  input  logic                          host_rst_n,
  input  logic                          scan_en,
  input  logic                          div2_rise_next,
  input  logic                          div2_rise_in2,

  input  steer_t                        steer,
  output logic                          near_full,
  output logic                          fence_done,

  // HOST WRITE
  output logic                          hw_valid,
  input  logic                          hw_ready,
  output logic [63:0]                   hw_addr,
  output logic [511:0]                  hw_data,
  output logic [63:0]                   hw_be,

  // RING REGISTERS
  input  logic [NUM_CONTEXTS-1:0][57:0] ring_base,
  input  logic [NUM_CONTEXTS-1:0][3:0]  ring_log2,
  input  logic [NUM_CONTEXTS-1:0]       ring_enable,
  input  logic [NUM_CONTEXTS-1:0][15:0] ring_read,
  output logic [NUM_CONTEXTS-1:0][15:0] ring_write,
  input  logic [15:0]                   flush_cycles,

  // EVENTS AND COUNTERS
  output logic                          evt_post,
  output logic [127:0]                  evt_post_data,
  output logic                          evt_release,
  output logic                          cnt_discard,
  output logic                          cnt_ring_discard,
  output logic                          cnt_direct,
  output logic                          cnt_eager
);

  // CREDIT RESERVE
  // Free units that every buffer keeps while credits flow: one unit for each
  // flit that can still arrive once the hold is seen at the link port.
  localparam int RECEIVE_FLITS   = 6;    // flits inside the receive pipeline, steer included
  localparam int PLACE_FLITS     = 2;    // steer and align registers ahead of allocation
  localparam int RESPONSE_CYCLES = 2;    // near_full register here, credit register in receive
  localparam int RESERVE         = CREDITS + RECEIVE_FLITS + PLACE_FLITS + RESPONSE_CYCLES;

  // ALIGN
  logic                    aligned_valid;
  logic                    aligned_sop;
  logic                    aligned_eop;
  route_t                  aligned_route;
  reason_t                 aligned_reason;
  logic                    aligned_length_error;
  logic [1:0]              aligned_fences;
  logic [FLIT_BITS-1:0]    aligned_data;
  logic [57:0]             aligned_line;
  logic [5:0]              aligned_start;
  logic [5:0]              aligned_end;
  logic [63:0]             aligned_mask;
  logic                    aligned_has_bytes;
  logic                    aligned_fills_line;
  logic                    aligned_spills;
  logic [5:0]              aligned_spill_end;
  logic                    aligned_last_bytes;
  logic [8:0]              aligned_index;
  logic [7:0]              aligned_flow;
  logic [CONTEXT_BITS-1:0] aligned_context;
  logic [10:0]             aligned_token;
  logic [7:0]              aligned_gen;
  logic [15:0]             aligned_seq;
  logic [15:0]             aligned_length;

  erx_payload_aligner u_aligner (
    .clk                  (clk),
    .rst_n                (rst_n),
    .steer                (steer),
    .aligned_valid        (aligned_valid),
    .aligned_sop          (aligned_sop),
    .aligned_eop          (aligned_eop),
    .aligned_route        (aligned_route),
    .aligned_reason       (aligned_reason),
    .aligned_length_error (aligned_length_error),
    .aligned_fences       (aligned_fences),
    .aligned_data         (aligned_data),
    .aligned_line         (aligned_line),
    .aligned_start        (aligned_start),
    .aligned_end          (aligned_end),
    .aligned_mask         (aligned_mask),
    .aligned_has_bytes    (aligned_has_bytes),
    .aligned_fills_line   (aligned_fills_line),
    .aligned_spills       (aligned_spills),
    .aligned_spill_end    (aligned_spill_end),
    .aligned_last_bytes   (aligned_last_bytes),
    .aligned_index        (aligned_index),
    .aligned_flow         (aligned_flow),
    .aligned_context      (aligned_context),
    .aligned_token        (aligned_token),
    .aligned_gen          (aligned_gen),
    .aligned_seq          (aligned_seq),
    .aligned_length       (aligned_length)
  );

  // PACK
  logic         line_valid;
  logic [57:0]  line_address;
  logic [5:0]   line_low;
  logic [5:0]   line_high;
  logic [511:0] line_data;
  logic         fence_lines_pending;
  logic         flush_room;

  erx_open_lines u_open_lines (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .aligned_valid       (aligned_valid),
    .aligned_sop         (aligned_sop),
    .aligned_eop         (aligned_eop),
    .aligned_route       (aligned_route),
    .aligned_fences      (aligned_fences),
    .aligned_data        (aligned_data),
    .aligned_line        (aligned_line),
    .aligned_start       (aligned_start),
    .aligned_end         (aligned_end),
    .aligned_mask        (aligned_mask),
    .aligned_has_bytes   (aligned_has_bytes),
    .aligned_fills_line  (aligned_fills_line),
    .aligned_spills      (aligned_spills),
    .aligned_spill_end   (aligned_spill_end),
    .aligned_last_bytes  (aligned_last_bytes),
    .aligned_flow        (aligned_flow),
    .flush_cycles        (flush_cycles),
    .flush_room          (flush_room),
    .line_valid          (line_valid),
    .line_address        (line_address),
    .line_low            (line_low),
    .line_high           (line_high),
    .line_data           (line_data),
    .fence_lines_pending (fence_lines_pending)
  );

  // STAGING
  logic         host_in_reset;
  logic         staged_valid;
  logic [57:0]  staged_line;
  logic [63:0]  staged_enable;
  logic [511:0] staged_data;
  logic         staged_taken;
  logic         staged_accepted;
  logic         staged_pick;
  logic         staging_short;

  erx_host_gearbox #(
    .RESERVE (RESERVE)
  ) u_gearbox (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .div2_rise_next      (div2_rise_next),
    .div2_rise_in2       (div2_rise_in2),
    .line_valid          (line_valid),
    .line_address        (line_address),
    .line_low            (line_low),
    .line_high           (line_high),
    .line_data           (line_data),
    .aligned_fences      (aligned_fences),
    .fence_lines_pending (fence_lines_pending),
    .fence_done          (fence_done),
    .host_in_reset       (host_in_reset),
    .staged_taken        (staged_taken),
    .staged_accepted     (staged_accepted),
    .staged_pick         (staged_pick),
    .staged_valid        (staged_valid),
    .staged_line         (staged_line),
    .staged_enable       (staged_enable),
    .staged_data         (staged_data),
    .staging_short       (staging_short),
    .flush_room          (flush_room)
  );

  // EAGER RINGS
  logic                 eager_rejected;
  logic                 eager_valid;
  logic [FLIT_BITS-1:0] eager_data;
  logic [57:0]          eager_line;
  logic                 eager_upper;
  logic                 eager_taken;
  logic                 eager_accepted;
  logic                 eager_pick;
  logic                 eager_event_valid;
  logic [127:0]         eager_event_data;
  logic                 eager_event_taken;
  logic                 eager_short;

  erx_eager_diverter #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .RESERVE      (RESERVE)
  ) u_diverter (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .div2_rise_next       (div2_rise_next),
    .div2_rise_in2        (div2_rise_in2),
    .steer_header         (steer.valid & steer.sop & (steer.route == ROUTE_EAGER)),
    .steer_context        (steer.context_id),
    .steer_length         (steer.length),
    .aligned_valid        (aligned_valid),
    .aligned_sop          (aligned_sop),
    .aligned_eop          (aligned_eop),
    .aligned_route        (aligned_route),
    .aligned_reason       (aligned_reason),
    .aligned_length_error (aligned_length_error),
    .aligned_data         (aligned_data),
    .aligned_index        (aligned_index),
    .aligned_context      (aligned_context),
    .eager_rejected       (eager_rejected),
    .ring_base            (ring_base),
    .ring_log2            (ring_log2),
    .ring_enable          (ring_enable),
    .ring_read            (ring_read),
    .ring_write           (ring_write),
    .host_in_reset        (host_in_reset),
    .eager_taken          (eager_taken),
    .eager_accepted       (eager_accepted),
    .eager_pick           (eager_pick),
    .eager_valid          (eager_valid),
    .eager_data           (eager_data),
    .eager_line           (eager_line),
    .eager_upper          (eager_upper),
    .eager_event_valid    (eager_event_valid),
    .eager_event_data     (eager_event_data),
    .eager_event_taken    (eager_event_taken),
    .eager_short          (eager_short)
  );

  // HOST PORT
  erx_host_port u_host_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .clk_div2        (clk_div2),
    .host_rst_n      (host_rst_n),
    .div2_rise_next  (div2_rise_next),
    .staged_valid    (staged_valid),
    .staged_line     (staged_line),
    .staged_enable   (staged_enable),
    .staged_data     (staged_data),
    .staged_taken    (staged_taken),
    .staged_accepted (staged_accepted),
    .staged_pick     (staged_pick),
    .eager_valid     (eager_valid),
    .eager_data      (eager_data),
    .eager_line      (eager_line),
    .eager_upper     (eager_upper),
    .eager_taken     (eager_taken),
    .eager_accepted  (eager_accepted),
    .eager_pick      (eager_pick),
    .host_in_reset   (host_in_reset),
    .hw_valid        (hw_valid),
    .hw_ready        (hw_ready),
    .hw_addr         (hw_addr),
    .hw_data         (hw_data),
    .hw_be           (hw_be)
  );

  // PACKET EVENTS
  // Discard events are posted at the last flit and take the cycle, so an
  // eager event waits for the next cycle without one.
  logic         packet_end;
  logic         direct_end;
  logic         discard_end;
  logic         discard_post;
  reason_t      discard_reason;
  logic         discard_bare;       // CRC failed: no field is trusted
  logic         discard_no_context;
  logic [127:0] discard_data;

  assign packet_end  = aligned_valid & aligned_eop;
  assign direct_end  = packet_end & (aligned_route == ROUTE_DIRECT);
  assign discard_end = packet_end & (aligned_route != ROUTE_DIRECT) & (aligned_route != ROUTE_EAGER);

  assign discard_post   = discard_end | eager_rejected | (direct_end & aligned_length_error);
  assign discard_reason = discard_end ? aligned_reason : (eager_rejected ? RS_RING_FULL : RS_LENGTH_MISMATCH);
  assign discard_bare   = discard_reason == RS_CRC;
  assign discard_no_context = (discard_reason == RS_CRC) | (discard_reason == RS_BAD_LENGTH)
                            | (discard_reason == RS_FLOW_DISABLED);

  always_comb begin
    discard_data         = '0;
    discard_data[3:0]    = EV_DISCARD;
    discard_data[7:4]    = discard_reason;
    if (!discard_bare) begin
      discard_data[23:16]  = aligned_flow;
      discard_data[39:32]  = aligned_gen;
      discard_data[55:40]  = aligned_seq;
      discard_data[79:64]  = aligned_length;
      discard_data[106:96] = aligned_token;
    end
    if (!discard_no_context)
      discard_data[28:24] = aligned_context;
  end

  assign eager_event_taken = eager_event_valid & ~discard_post;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_post    <= 1'b0;
      evt_release <= 1'b0;
      cnt_discard <= 1'b0;
      cnt_ring_discard <= 1'b0;
      cnt_direct  <= 1'b0;
      cnt_eager   <= 1'b0;
      near_full   <= 1'b0;
    end else begin
      evt_post    <= discard_post | eager_event_valid;
      evt_release <= direct_end & ~aligned_length_error;
      cnt_discard <= discard_post;
      cnt_ring_discard <= discard_post & (discard_reason == RS_RING_FULL);
      cnt_direct  <= direct_end;
      cnt_eager   <= eager_event_taken;
      near_full   <= staging_short | eager_short;
    end
  end

  always_ff @(posedge clk) begin
    evt_post_data <= discard_post ? discard_data : eager_event_data;
  end

endmodule
