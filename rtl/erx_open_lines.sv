// Line assembly of direct packets and the table of open lines waiting for a contiguous packet.
module erx_open_lines
  import erx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 aligned_valid,
  input  logic                 aligned_sop,
  input  logic                 aligned_eop,
  input  route_t               aligned_route,
  input  logic [1:0]           aligned_fences,
  input  logic [FLIT_BITS-1:0] aligned_data,
  input  logic [57:0]          aligned_line,
  input  logic [5:0]           aligned_start,
  input  logic [5:0]           aligned_end,
  input  logic [63:0]          aligned_mask,
  input  logic                 aligned_has_bytes,
  input  logic                 aligned_fills_line,
  input  logic                 aligned_spills,
  input  logic [5:0]           aligned_spill_end,
  input  logic                 aligned_last_bytes,
  input  logic [7:0]           aligned_flow,

  input  logic [15:0]          flush_cycles,
  input  logic                 flush_room,          // staging can take a line that no flit pays for

  output logic                 line_valid,
  output logic [57:0]          line_address,
  output logic [5:0]           line_low,
  output logic [5:0]           line_high,
  output logic [511:0]         line_data,
  output logic                 fence_lines_pending
);

  localparam int ENTRIES = OPEN_LINES;

  // CURRENT LINE
  // The line of the packet in progress, and between packets the last line of
  // the previous direct packet while it waits for a contiguous successor.
  logic         current_valid;
  logic [7:0]   current_flow;
  logic [57:0]  current_line;
  logic [5:0]   current_low;
  logic [5:0]   current_high;
  logic [511:0] current_data;
  logic [15:0]  current_age;
  logic         current_fenced;
  logic         in_packet;
  logic         packet_first;      // the next line written is the packet's first
  logic         shared_line;       // the line still holds an earlier packet's bytes

  // OPEN-LINE TABLE
  // Entries always start at byte 0, since only a packet's last line is kept.
  logic [ENTRIES-1:0]        entry_valid;
  logic [7:0]                entry_flow   [ENTRIES];
  logic [57:0]               entry_line   [ENTRIES];
  logic [5:0]                entry_high   [ENTRIES];
  logic [511:0]              entry_data   [ENTRIES];
  logic [15:0]               entry_age    [ENTRIES];
  logic [ENTRIES-1:0]        entry_fenced;
  logic [$clog2(ENTRIES)-1:0] victim;

  // ITEM AT PACK
  logic direct_item;
  logic header;
  logic payload;
  logic packet_end;
  logic fence_mark;

  assign direct_item = aligned_valid & (aligned_route == ROUTE_DIRECT);
  assign header      = direct_item & aligned_sop & ~aligned_eop;
  assign payload     = aligned_has_bytes;
  assign packet_end  = direct_item & aligned_eop;
  assign fence_mark  = aligned_fences != 2'd0;

  // LOOKUP BY FLOW
  logic                       current_hit;
  logic                       current_joins;
  logic [ENTRIES-1:0]         entry_hit;
  logic [ENTRIES-1:0]         entry_joins;
  logic                       hit_any;
  logic [$clog2(ENTRIES)-1:0] hit_index;
  logic                       free_any;
  logic [$clog2(ENTRIES)-1:0] free_index;

  assign current_hit   = current_valid & (current_flow == aligned_flow);
  assign current_joins = current_hit & (current_line == aligned_line) & ((current_high + 6'd1) == aligned_start);

  always_comb begin
    hit_index  = '0;
    free_index = '0;
    free_any   = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      entry_hit[index]   = entry_valid[index] & (entry_flow[index] == aligned_flow);
      entry_joins[index] = entry_hit[index] & (entry_line[index] == aligned_line)
                         & ((entry_high[index] + 6'd1) == aligned_start);
      if (entry_hit[index])
        hit_index = index[$clog2(ENTRIES)-1:0];
    end
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (!entry_valid[index]) begin
        free_any   = 1'b1;
        free_index = index[$clog2(ENTRIES)-1:0];
      end
    end
  end

  assign hit_any = |entry_hit;

  // HEADER ACTIONS
  // A header writes at most one line: the non-contiguous open line of its own
  // flow, or the entry evicted to park the current line.
  logic                       header_flush_current;
  logic                       header_take_entry;
  logic                       header_flush_entry;
  logic                       header_load_entry;
  logic                       header_park_current;
  logic                       header_evict;
  logic [$clog2(ENTRIES)-1:0] park_index;

  assign header_flush_current = header & current_hit & ~current_joins;
  assign header_take_entry    = header & ~current_hit & hit_any;
  assign header_flush_entry   = header_take_entry & ~entry_joins[hit_index];
  assign header_load_entry    = header_take_entry & entry_joins[hit_index];
  assign header_park_current  = header & ~current_hit & current_valid;
  assign header_evict         = header_park_current & ~hit_any & ~free_any;
  assign park_index           = hit_any ? hit_index : (free_any ? free_index : victim);

  // PAYLOAD MERGE
  logic [511:0] merged_data;
  logic [5:0]   merged_low;
  logic         emit;

  always_comb begin
    for (int position = 0; position < 64; position++)
      merged_data[8*position +: 8] = aligned_mask[position] ? aligned_data[8*(position % 32) +: 8]
                                                            : current_data[8*position +: 8];
  end

  assign merged_low = current_valid ? current_low : aligned_start;
  assign emit = payload & (aligned_fills_line | (packet_first & (aligned_last_bytes | aligned_eop)));

  // FLUSHES
  // Timed and fenced flushes use cycles in which the item at PACK writes
  // nothing and touches neither the line nor the table they take from.
  logic                       pack_write;
  logic                       current_due;
  logic [ENTRIES-1:0]         entry_due;
  logic                       flush_current;
  logic                       flush_entry;
  logic [$clog2(ENTRIES)-1:0] flush_index;

  assign pack_write  = header_flush_current | header_flush_entry | header_evict | emit;
  // A line taken by the next packet's header keeps its timed flush, because that
  // packet's flits can stop with the link idle while steer holds its last one.
  assign current_due = current_valid & (~in_packet | shared_line) & (current_fenced | (current_age >= flush_cycles));

  always_comb begin
    flush_index = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      entry_due[index] = entry_valid[index] & (entry_fenced[index] | (entry_age[index] >= flush_cycles));
      if (entry_due[index])
        flush_index = index[$clog2(ENTRIES)-1:0];
    end
  end

  assign flush_current = flush_room & ~pack_write & ~direct_item & current_due;
  assign flush_entry   = flush_room & ~pack_write & ~header & ~flush_current & (|entry_due);

  // LINE TO STAGING
  logic                       from_current;
  logic [$clog2(ENTRIES)-1:0] out_index;

  assign from_current = header_flush_current | flush_current;
  assign out_index    = header_flush_entry ? hit_index : (header_evict ? victim : flush_index);
  assign line_valid   = pack_write | flush_current | flush_entry;

  always_comb begin
    if (emit) begin
      line_address = aligned_line;
      line_low     = merged_low;
      line_high    = aligned_end;
      line_data    = merged_data;
    end else if (from_current) begin
      line_address = current_line;
      line_low     = current_low;
      line_high    = current_high;
      line_data    = current_data;
    end else begin
      line_address = entry_line[out_index];
      line_low     = 6'd0;
      line_high    = entry_high[out_index];
      line_data    = entry_data[out_index];
    end
  end

  // CURRENT LINE UPDATE
  logic current_valid_next;

  always_comb begin
    current_valid_next = current_valid;
    if (header)
      current_valid_next = current_joins | header_load_entry;
    else if (payload)
      current_valid_next = ~emit | aligned_spills;
    else if (flush_current)
      current_valid_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid  <= 1'b0;
      current_fenced <= 1'b0;
      current_age    <= '0;
      in_packet      <= 1'b0;
      packet_first   <= 1'b0;
      shared_line    <= 1'b0;
    end else begin
      current_valid <= current_valid_next;

      if (header) begin
        in_packet    <= 1'b1;
        packet_first <= 1'b1;
      end else if (packet_end) begin
        in_packet    <= 1'b0;
      end
      if (payload && emit)
        packet_first <= 1'b0;

      if (header)
        shared_line <= current_joins | header_load_entry;
      else if ((payload && emit) || flush_current)
        shared_line <= 1'b0;

      if (packet_end)
        current_age <= '0;
      else if (header_load_entry)
        current_age <= entry_age[hit_index];
      else if (current_age != 16'hFFFF)
        current_age <= current_age + 16'd1;

      if (header && !current_joins)
        current_fenced <= header_load_entry & entry_fenced[hit_index];
      else if ((payload && emit) || flush_current)
        current_fenced <= 1'b0;
      if (fence_mark && current_valid_next)
        current_fenced <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      current_flow <= aligned_flow;
      if (header_load_entry) begin
        current_line <= entry_line[hit_index];
        current_low  <= 6'd0;
        current_high <= entry_high[hit_index];
        current_data <= entry_data[hit_index];
      end
    end else if (payload) begin
      if (emit) begin
        current_line <= aligned_line + 58'd1;
        current_low  <= 6'd0;
        current_high <= aligned_spill_end;
        current_data <= {aligned_data, aligned_data};
      end else begin
        current_line <= aligned_line;
        current_low  <= merged_low;
        current_high <= aligned_end;
        current_data <= merged_data;
      end
    end
  end

  // TABLE UPDATE
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic parked;
    logic taken;
    logic valid_next;

    assign parked     = header_park_current & (park_index == index);
    assign taken      = (header_take_entry & (hit_index == index)) | (flush_entry & (flush_index == index));
    assign valid_next = parked | (entry_valid[index] & ~taken);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[index]  <= 1'b0;
        entry_fenced[index] <= 1'b0;
        entry_age[index]    <= '0;
      end else begin
        entry_valid[index] <= valid_next;
        if (parked) begin
          entry_age[index]    <= current_age;
          entry_fenced[index] <= current_fenced | fence_mark;
        end else begin
          if (entry_age[index] != 16'hFFFF)
            entry_age[index] <= entry_age[index] + 16'd1;
          entry_fenced[index] <= valid_next & (entry_fenced[index] | fence_mark);
        end
      end
    end

    logic entry_clock;

    erx_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (parked),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [7:0]   stored_flow;
    logic [57:0]  stored_line;
    logic [5:0]   stored_high;
    logic [511:0] stored_data;

    always_ff @(posedge entry_clock) begin
      stored_flow <= current_flow;
      stored_line <= current_line;
      stored_high <= current_high;
      stored_data <= current_data;
    end

    assign entry_flow[index] = stored_flow;
    assign entry_line[index] = stored_line;
    assign entry_high[index] = stored_high;
    assign entry_data[index] = stored_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      victim <= '0;
    else if (header_evict)
      victim <= victim + 1'b1;
  end

  assign fence_lines_pending = current_fenced | (|entry_fenced);

endmodule
