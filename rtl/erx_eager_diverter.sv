// Eager diverter: ring reservation per context, the eager buffer and the ring beats for the host port.
module erx_eager_diverter
  import erx_pkg::*;
#(
  parameter int NUM_CONTEXTS = 16,
  parameter int RESERVE      = 26,       // buffer entries and packet records kept for credited flits
  parameter int RECORDS      = 64
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           div2_rise_next,
  input  logic                           div2_rise_in2,
  input  logic                           steer_header,       // eager header on steer
  input  logic [CONTEXT_BITS-1:0]        steer_context,
  input  logic [15:0]                    steer_length,

  // ITEM AT PACK
  input  logic                           aligned_valid,
  input  logic                           aligned_sop,
  input  logic                           aligned_eop,
  input  route_t                         aligned_route,
  input  reason_t                        aligned_reason,
  input  logic                           aligned_length_error,
  input  logic [FLIT_BITS-1:0]           aligned_data,
  input  logic [8:0]                     aligned_index,
  input  logic [CONTEXT_BITS-1:0]        aligned_context,
  output logic                           eager_rejected,     // eop of a packet the ring could not take

  // RING REGISTERS
  input  logic [NUM_CONTEXTS-1:0][57:0]  ring_base,
  input  logic [NUM_CONTEXTS-1:0][3:0]   ring_log2,
  input  logic [NUM_CONTEXTS-1:0]        ring_enable,
  input  logic [NUM_CONTEXTS-1:0][15:0]  ring_read,
  output logic [NUM_CONTEXTS-1:0][15:0]  ring_write,

  // HOST PORT
  input  logic                           host_in_reset,
  input  logic                           eager_taken,
  input  logic                           eager_accepted,
  input  logic                           eager_pick,
  output logic                           eager_valid,
  output logic [FLIT_BITS-1:0]           eager_data,
  output logic [57:0]                    eager_line,
  output logic                           eager_upper,        // the slot is bytes 32 to 63 of its line

  // EVENTS
  output logic                           eager_event_valid,
  output logic [127:0]                   eager_event_data,
  input  logic                           eager_event_taken,

  output logic                           eager_short
);

  localparam int RECORD_BITS = $clog2(RECORDS);

  // CONTEXT SELECT AT STEER
  logic [15:0] select_read;
  logic [15:0] select_write;
  logic [3:0]  select_log2;
  logic        select_enable;
  logic [15:0] ring_size;
  logic [11:0] steer_needed;
  logic [15:0] steer_free;

  always_comb begin
    select_read   = '0;
    select_write  = '0;
    select_log2   = '0;
    select_enable = 1'b0;
    for (int context_index = 0; context_index < NUM_CONTEXTS; context_index++) begin
      if (steer_context == CONTEXT_BITS'(context_index)) begin
        select_read   = ring_read[context_index];
        select_write  = ring_write[context_index];
        select_log2   = ring_log2[context_index];
        select_enable = ring_enable[context_index];
      end
    end
  end

  assign ring_size    = 16'd1 << select_log2;
  assign steer_needed = 12'd1 + 12'((17'(steer_length) + 17'd31) >> 5);
  assign steer_free   = ring_size + select_read - select_write;

  // RESERVATION, FIRST STAGE
  // A header one cycle behind another of the same context reads ring_write
  // before that reservation lands, so both outcomes are prepared here.
  logic        first_header;
  logic        first_enable;
  logic [15:0] first_free;
  logic [15:0] first_free_after;
  logic        first_same;
  logic [11:0] first_needed;
  logic        last_reserved;

  always_ff @(posedge clk) begin
    if (!rst_n)
      first_header <= 1'b0;
    else
      first_header <= steer_header;
  end

  always_ff @(posedge clk) begin
    first_enable     <= select_enable & (select_log2 >= 4'd4);
    first_free       <= steer_free;
    first_free_after <= steer_free - 16'(first_needed);
    first_same       <= first_header & (aligned_context == steer_context);
    first_needed     <= steer_needed;
  end

  // RESERVATION, SECOND STAGE
  logic        eager_item;
  logic        header;
  logic [15:0] free_slots;
  logic        reserve_ok;
  logic        packet_ok;
  logic [11:0] packet_budget;
  logic        keep_payload;
  logic [15:0] header_slot;

  assign eager_item   = aligned_valid & (aligned_route == ROUTE_EAGER);
  assign header       = eager_item & aligned_sop;
  assign free_slots   = (first_same & last_reserved) ? first_free_after : first_free;
  assign reserve_ok   = header & first_enable & (free_slots >= 16'(first_needed));
  assign keep_payload = eager_item & ~aligned_sop & packet_ok & (12'(aligned_index) < packet_budget);

  always_comb begin
    header_slot = '0;
    for (int context_index = 0; context_index < NUM_CONTEXTS; context_index++)
      if (aligned_context == CONTEXT_BITS'(context_index))
        header_slot = ring_write[context_index];
  end

  assign eager_rejected = eager_item & aligned_eop & ~(aligned_sop ? reserve_ok : packet_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_reserved <= 1'b0;
      packet_ok     <= 1'b0;
    end else begin
      last_reserved <= reserve_ok;
      if (header)
        packet_ok <= reserve_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (header)
      packet_budget <= first_needed;
  end

  for (genvar context_index = 0; context_index < NUM_CONTEXTS; context_index++) begin : g_ring
    always_ff @(posedge clk) begin
      if (!rst_n)
        ring_write[context_index] <= '0;
      else if (reserve_ok && aligned_context == CONTEXT_BITS'(context_index))
        ring_write[context_index] <= ring_write[context_index] + 16'(first_needed);
    end
  end

  // PACKET RECORDS
  // One per packet in the ring path, freed when its event is posted. The
  // header's own fields for the event are taken from the header flit as it
  // is read out.
  logic [RECORD_BITS:0]        allocated_record;
  logic [RECORD_BITS:0]        posted_record;
  logic [RECORD_BITS-1:0]      open_record;
  logic [CONTEXT_BITS-1:0]     record_context  [RECORDS];
  logic [15:0]                 record_slot     [RECORDS];
  reason_t                     record_reason   [RECORDS];
  logic [7:0]                  record_count    [RECORDS];
  logic [RECORDS-1:0]          record_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated_record <= '0;
      open_record      <= '0;
    end else if (reserve_ok) begin
      allocated_record <= allocated_record + 1'b1;
      open_record      <= allocated_record[RECORD_BITS-1:0];
    end
  end

  for (genvar index = 0; index < RECORDS; index++) begin : g_record
    logic                    record_clock;
    logic [CONTEXT_BITS-1:0] stored_context;
    logic [15:0]             stored_slot;

    erx_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (reserve_ok & (allocated_record[RECORD_BITS-1:0] == RECORD_BITS'(index))),
      .test_enable (scan_en),
      .gated_clk   (record_clock)
    );

    always_ff @(posedge record_clock) begin
      stored_context <= aligned_context;
      stored_slot    <= header_slot;
    end

    assign record_context[index] = stored_context;
    assign record_slot[index]    = stored_slot;
  end

  always_ff @(posedge clk) begin
    if (reserve_ok) begin
      record_count[allocated_record[RECORD_BITS-1:0]]  <= 8'd1;
      record_reason[allocated_record[RECORD_BITS-1:0]] <= (aligned_eop & aligned_length_error) ? RS_LENGTH_MISMATCH
                                                                                                : aligned_reason;
    end else if (eager_item && !aligned_sop && packet_ok) begin
      if (keep_payload)
        record_count[open_record] <= record_count[open_record] + 8'd1;
      if (aligned_eop && aligned_length_error)
        record_reason[open_record] <= RS_LENGTH_MISMATCH;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      record_complete <= '0;
    else if (reserve_ok)
      record_complete[allocated_record[RECORD_BITS-1:0]] <= aligned_eop;
    else if (eager_item && aligned_eop && packet_ok)
      record_complete[open_record] <= 1'b1;
  end

  // BUFFER SLOTS
  // A read keeps its slot unless the write queue is full, so the host port
  // is fed at one beat per clk_div2 cycle while flits arrive in pairs. A
  // flit that meets a read waits in the queue. A header is written before
  // its reservation is known and only counted if it passes.
  logic                 at_div2;
  logic                 before_div2;
  logic [8:0]           written;
  logic [8:0]           read;
  logic [8:0]           freed;
  logic                 read_pending;
  logic [1:0]           queue_count;
  logic [FLIT_BITS-1:0] queue_data [2];
  logic                 incoming;
  logic                 incoming_kept;
  logic                 stage_free;
  logic                 walker_has_flit;
  logic                 read_wanted;
  logic                 read_now;
  logic                 write_queue;
  logic                 write_incoming;
  logic                 macro_write;
  logic                 push;
  logic                 capture;

  assign at_div2        = div2_rise_next;
  assign before_div2    = div2_rise_in2;
  assign incoming       = header | keep_payload;
  assign incoming_kept  = header ? reserve_ok : keep_payload;
  assign stage_free     = ~eager_valid | eager_taken;
  assign read_wanted    = ~before_div2 & ~read_pending & ~host_in_reset & (read != written) & walker_has_flit
                        & (stage_free | (at_div2 & eager_pick));
  assign read_now       = read_wanted & (queue_count != 2'd2);
  assign write_queue    = ~read_now & (queue_count != 2'd0);
  assign write_incoming = ~read_now & (queue_count == 2'd0) & incoming;
  assign macro_write    = write_queue | write_incoming;
  assign push           = incoming_kept & ~write_incoming;
  assign capture        = read_pending & stage_free & ~host_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= '0;
    else
      queue_count <= queue_count - {1'b0, write_queue} + {1'b0, push};
  end

  always_ff @(posedge clk) begin
    if (write_queue)
      queue_data[0] <= (queue_count == 2'd2) ? queue_data[1] : aligned_data;
    else if (queue_count == 2'd0)
      queue_data[0] <= aligned_data;
    if (write_queue || queue_count != 2'd0)
      queue_data[1] <= aligned_data;
  end

  // EAGER MACROS
  logic [7:0]           macro_address;
  logic [FLIT_BITS-1:0] macro_write_data;
  logic [FLIT_BITS-1:0] macro_read_data;

  assign macro_address    = read_now ? read[7:0] : written[7:0];
  assign macro_write_data = (queue_count != 2'd0) ? queue_data[0] : aligned_data;

  erx_sram_256x128 u_eager_low (
    .clk   (clk),
    .ce    (macro_write | read_now),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (macro_write_data[127:0]),
    .rdata (macro_read_data[127:0])
  );

  erx_sram_256x128 u_eager_high (
    .clk   (clk),
    .ce    (macro_write | read_now),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (macro_write_data[255:128]),
    .rdata (macro_read_data[255:128])
  );

  // READ WALKER
  // Follows the records in step with the read pointer. Its lookups and the
  // slot index are registered every cycle and used at the capture edge, one
  // edge after the read, by which time they match the flit being read.
  logic [RECORD_BITS:0]    walk_record;
  logic [7:0]              walk_index;
  logic [7:0]              walk_count;
  logic                    walk_complete;
  logic                    walk_allocated;
  logic                    walk_last;
  logic                    walk_skip;
  logic [CONTEXT_BITS-1:0] walk_context;
  logic [57:0]             walk_base;
  logic [13:0]             walk_mask;        // ring lines minus one
  logic [14:0]             walk_slot;
  logic [57:0]             lookup_base;
  logic [3:0]              lookup_log2;

  assign walk_count      = record_count[walk_record[RECORD_BITS-1:0]];
  assign walk_complete   = record_complete[walk_record[RECORD_BITS-1:0]];
  assign walk_allocated  = walk_record != allocated_record;
  assign walker_has_flit = walk_allocated & (walk_index < walk_count)
                         & ((walk_index != 8'd0) | ((walk_record - posted_record) < (RECORD_BITS+1)'(FIELD_ENTRIES)));
  assign walk_last       = walk_complete & ((walk_index + 8'd1) == walk_count);
  assign walk_skip       = walk_allocated & walk_complete & (walk_index == walk_count) & ~read_pending & ~read_now;
  assign walk_context    = record_context[walk_record[RECORD_BITS-1:0]];

  always_comb begin
    lookup_base = '0;
    lookup_log2 = '0;
    for (int context_index = 0; context_index < NUM_CONTEXTS; context_index++) begin
      if (walk_context == CONTEXT_BITS'(context_index)) begin
        lookup_base = ring_base[context_index];
        lookup_log2 = ring_log2[context_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    walk_base <= lookup_base;
    walk_mask <= 14'(((17'd1 << lookup_log2) - 17'd1) >> 1);
    walk_slot <= record_slot[walk_record[RECORD_BITS-1:0]][14:0] + {7'd0, walk_index};
  end

  // ACCEPT WALKER
  logic [RECORD_BITS:0] accept_record;
  logic [7:0]           accept_index;
  logic [RECORD_BITS:0] accept_record_next;
  logic [7:0]           accept_index_next;
  logic [7:0]           accept_count;
  logic                 accept_complete;

  assign accept_count    = record_count[accept_record[RECORD_BITS-1:0]];
  assign accept_complete = record_complete[accept_record[RECORD_BITS-1:0]];

  always_comb begin
    accept_record_next = accept_record;
    accept_index_next  = accept_index;
    if (eager_accepted) begin
      if (accept_complete && (accept_index + 8'd1) == accept_count) begin
        accept_record_next = accept_record + 1'b1;
        accept_index_next  = '0;
      end else begin
        accept_index_next  = accept_index + 8'd1;
      end
    end else if (accept_record != allocated_record && accept_complete && accept_index == accept_count) begin
      accept_record_next = accept_record + 1'b1;
      accept_index_next  = '0;
    end
  end

  // POINTER UPDATE
  logic [8:0] freed_next;

  assign freed_next = freed + {8'd0, eager_accepted};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written       <= '0;
      read          <= '0;
      freed         <= '0;
      read_pending  <= 1'b0;
      walk_record   <= '0;
      walk_index    <= '0;
      accept_record <= '0;
      accept_index  <= '0;
    end else begin
      written       <= written + {8'd0, write_queue | (write_incoming & incoming_kept)};
      freed         <= freed_next;
      read_pending  <= read_now;
      accept_record <= accept_record_next;
      accept_index  <= accept_index_next;
      if (host_in_reset) begin
        read        <= freed_next;
        walk_record <= accept_record_next;
        walk_index  <= accept_index_next;
      end else if (capture) begin
        read <= read + 9'd1;
        if (walk_last) begin
          walk_record <= walk_record + 1'b1;
          walk_index  <= '0;
        end else begin
          walk_index  <= walk_index + 8'd1;
        end
      end else if (walk_skip) begin
        walk_record <= walk_record + 1'b1;
        walk_index  <= '0;
      end
    end
  end

  // RING BEAT
  // Registered beside the macros and changed only where the next edge is not
  // a clk_div2 edge, like the staged beat.
  always_ff @(posedge clk) begin
    if (!rst_n || host_in_reset)
      eager_valid <= 1'b0;
    else if (capture)
      eager_valid <= 1'b1;
    else if (eager_taken)
      eager_valid <= 1'b0;
  end

  // HEADER FIELDS
  // Held by record number modulo FIELD_ENTRIES. The walker reads a header
  // only while fewer records than that wait for their events, and a header
  // read again after a host reset writes the same fields again.
  localparam int FIELD_ENTRIES = 8;
  localparam int FIELD_BITS    = $clog2(FIELD_ENTRIES);

  logic [7:0]  field_flow   [FIELD_ENTRIES];
  logic [7:0]  field_gen    [FIELD_ENTRIES];
  logic [15:0] field_seq    [FIELD_ENTRIES];
  logic [15:0] field_length [FIELD_ENTRIES];
  logic [10:0] field_token  [FIELD_ENTRIES];

  always_ff @(posedge clk) begin
    if (capture && walk_index == 8'd0) begin
      field_flow[walk_record[FIELD_BITS-1:0]]   <= macro_read_data[H_FLOW_LSB +: 8];
      field_gen[walk_record[FIELD_BITS-1:0]]    <= macro_read_data[H_GEN_LSB +: 8];
      field_seq[walk_record[FIELD_BITS-1:0]]    <= macro_read_data[H_SEQ_LSB +: 16];
      field_length[walk_record[FIELD_BITS-1:0]] <= macro_read_data[H_LENGTH_LSB +: 16];
      field_token[walk_record[FIELD_BITS-1:0]]  <= macro_read_data[H_TOKEN_LSB +: 11];
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      eager_data <= macro_read_data;
      eager_line  <= walk_base + {44'd0, walk_slot[14:1] & walk_mask};
      eager_upper <= walk_slot[0];
    end
  end

  // EAGER EVENTS
  // Posted in record order once every written slot of the packet is accepted.
  logic [RECORD_BITS-1:0] post_index;

  assign post_index        = posted_record[RECORD_BITS-1:0];
  assign eager_event_valid = posted_record != accept_record;

  always_comb begin
    eager_event_data          = '0;
    eager_event_data[3:0]     = EV_EAGER;
    eager_event_data[7:4]     = record_reason[post_index];
    eager_event_data[23:16]   = field_flow[post_index[FIELD_BITS-1:0]];
    eager_event_data[28:24]   = record_context[post_index];
    eager_event_data[39:32]   = field_gen[post_index[FIELD_BITS-1:0]];
    eager_event_data[55:40]   = field_seq[post_index[FIELD_BITS-1:0]];
    eager_event_data[79:64]   = field_length[post_index[FIELD_BITS-1:0]];
    eager_event_data[95:80]   = record_slot[post_index];
    eager_event_data[106:96]  = field_token[post_index[FIELD_BITS-1:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      posted_record <= '0;
    else if (eager_event_taken)
      posted_record <= posted_record + 1'b1;
  end

  // CREDIT HOLD
  // Beyond the reserve, credits are held on alternate cycles while flits wait
  // to be read out. The link then settles at one flit every second cycle,
  // which the macros take with one write and one read per clk_div2 cycle,
  // instead of arriving in bursts that would take the read slots.
  localparam int PACE_BACKLOG = 4;

  logic [8:0]           buffer_used;
  logic [8:0]           backlog;
  logic [RECORD_BITS:0] records_used;
  logic                 pace_phase;

  assign buffer_used  = written + {7'd0, queue_count} - freed;
  assign backlog      = written + {7'd0, queue_count} - read;
  assign records_used = allocated_record - posted_record;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pace_phase <= 1'b0;
    else
      pace_phase <= ~pace_phase;
  end

  assign eager_short = (10'(EAGER_DEPTH) - 10'(buffer_used) < 10'(RESERVE))
                     | ((RECORD_BITS+2)'(RECORDS) - (RECORD_BITS+2)'(records_used) < (RECORD_BITS+2)'(RESERVE))
                     | (pace_phase & (backlog >= 9'(PACE_BACKLOG)));

endmodule
