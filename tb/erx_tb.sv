`timescale 1ns/1ps

module erx_tb;
  import erx_tb_pkg::*;

  localparam int ALL_CONTEXTS    = 32;  // the context field is five bits wide
  localparam int FEWEST_CONTEXTS = 8;
  localparam int MOST_CONTEXTS   = 20;
  localparam int CREDITS         = 16;
  localparam int EVENT_SLOTS     = 64;
  localparam int SETTLE          = 16;  // cycles for a register write or a packet to reach the core
  localparam logic [31:0] BLOCK_ID = 32'h4552_5803;

  // Resets act synchronously, so a divided-clock output may stay high until the
  // second edge of its clock after the reset is asserted.
  localparam int DIV2_GRACE  = 5;
  localparam int DIV4_GRACE  = 9;

  // PORTS
  logic         clk = 1'b0;
  logic         clk_align = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         host_rst_n = 1'b0;
  logic         cmd_rst_n = 1'b0;
  logic         rx_valid = 1'b0;
  logic         rx_sop = 1'b0;
  logic         rx_eop = 1'b0;
  logic [255:0] rx_data = '0;
  logic         rx_credit;
  logic         rx_link_up;
  logic         hw_valid;
  logic         hw_ready = 1'b0;
  logic [63:0]  hw_addr;
  logic [511:0] hw_data;
  logic [63:0]  hw_be;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         evt_valid;
  logic         evt_ready = 1'b0;
  logic [127:0] evt_data;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [15:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [15:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;

  erx dut (
    .clk          (clk),
    .clk_align    (clk_align),
    .core_rst_n   (core_rst_n),
    .host_rst_n   (host_rst_n),
    .cmd_rst_n    (cmd_rst_n),
    .rx_valid     (rx_valid),
    .rx_sop       (rx_sop),
    .rx_eop       (rx_eop),
    .rx_data      (rx_data),
    .rx_credit    (rx_credit),
    .rx_link_up   (rx_link_up),
    .hw_valid     (hw_valid),
    .hw_ready     (hw_ready),
    .hw_addr      (hw_addr),
    .hw_data      (hw_data),
    .hw_be        (hw_be),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN SETTINGS
  string  test_name = "workload";
  string  cases = "tests/cases";  // folder of the reference model's scenario
  int     seed = 1;
  real    period_ns = 1.0;
  real    drive_ns = 0.1;
  longint cycle = 0;            // bench clock rising edges since time zero
  longint watchdog_cycles = 40000;
  longint section_start = 0;    // first edge of the current run when one simulation runs several
  int     section_packets = 0;
  int     section_beats = 0;
  longint section_events = 0;
  int     section_commands = 0;
  string  sections [$];         // runs still to come in this simulation
  bit     checks_on = 1'b0;
  bit     trace = 1'b0;
  event   tick;
  bit     clock_hold = 1'b0;    // clk stopped high for shift mode
  bit     shift_request = 1'b0;
  longint shift_first = -1;     // bench edges from shift_first to shift_last come from scan_clk
  longint shift_last = -1;
  realtime clk_rise_ns = -1.0;
  realtime scan_rise_ns = -1.0;

  // BENCH STATE SHARED BY THE AGENTS
  logic         s_rx_credit, s_rx_link_up, s_hw_valid, s_cmd_ready, s_evt_valid;
  logic [63:0]  s_hw_addr, s_hw_be;
  logic [511:0] s_hw_data;
  logic [127:0] s_evt_data;
  logic         s_awready, s_wready, s_bvalid, s_arready, s_rvalid;
  logic [1:0]   s_bresp, s_rresp;
  logic [31:0]  s_rdata;
  int           core_held = 0;          // edges for which core_rst_n has been sampled low
  int           host_held = 0;
  int           cmd_held = 0;
  bit           hold_request = 1'b0;
  longint       hold_edge = -1;         // clk_div4 edge after which every bench handshake input is low
  longint       first_credit_edge = -1;

  // Results that a loop sets ahead of a function call live here, because a bug
  // in Verilator 5.046 keeps such a local at its value from before the loop.
  bit           beat_of_dropped = 1'b0;
  int           beat_flows [$];
  int           beat_packets [$];
  int           first_write_latency = 0;
  int           model_missing = 0;
  int           headers_after_write = 0;

  int           flow_beat_packet [256];    // latest packet of each flow seen in a direct beat
  logic [7:0]   model_memory [longint];
  bit           collect_writes = 1'b0;
  longint       model_bytes = 0;
  bit           traffic_running = 1'b0;
  bit           releaser_running = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    drive_ns = period_ns / 10.0;
    forever begin
      #(period_ns / 2.0);
      while (clk && clock_hold)
        #(period_ns / 2.0);
      if (!clk)
        clk_rise_ns = $realtime;
      clk = ~clk;
    end
  end

  initial begin
    forever begin
      #5.0;
      if (!scan_clk)
        scan_rise_ns = $realtime;
      scan_clk = ~scan_clk;
    end
  end

  // SHIFT MODE
  // scan_mode rises while scan_clk is low and falls while it is high, with clk
  // held high, so that no clock net of the block sees an extra rising edge.
  initial begin
    forever begin
      @(scan_clk);
      #2.5;
      if (!scan_clk && !scan_mode && shift_request && clock_hold && clk)
        scan_mode = 1'b1;
      if (scan_clk && scan_mode && !shift_request) begin
        scan_mode = 1'b0;
        clock_hold = 1'b0;
      end
    end
  end

  // DIVIDED CLOCK PHASE
  // Both divided clocks rise at the anchor edge, eight edges after the edge that
  // sampled clk_align. The edges from that sample up to the anchor are unknown.
  longint anchor = 0;
  bit     anchor_valid = 1'b0;
  longint anchor_before = 0;
  bit     anchor_before_valid = 1'b0;
  longint window_start = 0;
  longint align_at = -1;        // edge at which the next pulse is sampled
  logic   next_clk_align = 1'b0;

  // MODEL STATE
  logic [15:0] flow_seq [256];
  logic [7:0]  flow_gen [256];
  logic [4:0]  flow_context [256];
  bit          flow_enabled [256];
  bit          flow_diverting [256];
  logic [31:0] flow_packets [256];
  logic [31:0] flow_failed [256];
  bit          flow_counts_known [256];
  logic [15:0] shadow_seq [256];
  logic [7:0]  shadow_gen [256];
  bit          shadow_diverting [256];
  logic [63:0] token_word [2048];
  logic [63:0] token_old_word [2048];
  bit          token_window [2048];
  bit          token_window_armed [2048];
  logic [63:0] ring_base [ALL_CONTEXTS];
  logic [31:0] ring_config [ALL_CONTEXTS];
  logic [15:0] ring_read [ALL_CONTEXTS];
  logic [15:0] ring_write [ALL_CONTEXTS];
  bit          ring_read_changing [ALL_CONTEXTS];
  logic [63:0] region_base [ALL_CONTEXTS];
  longint      region_bytes [ALL_CONTEXTS];
  logic [15:0] last_slot [ALL_CONTEXTS];
  bit          last_slot_valid [ALL_CONTEXTS];
  int          eager_order [ALL_CONTEXTS][$];
  int          count_low [COUNTERS];
  int          count_high [COUNTERS];
  int          context_count;           // CONTEXTS register, read after reset

  // EXPECTATIONS
  typedef struct {
    logic [7:0] value;
    int         packet;
    int         which;
  } byte_expect_t;

  typedef struct {
    logic [255:0] data;
    int           packet;
    logic [15:0]  index;
  } slot_expect_t;

  typedef struct {
    logic [127:0] value;
    int           packet;
    bit           optional;
    longint       expire;
  } event_expect_t;

  Packet         packets [$];
  int            open_packets [$];
  byte_expect_t  expect_byte [longint];
  bit            written_byte [longint];
  slot_expect_t  expect_slot [longint];
  event_expect_t expect_event [$];
  logic [127:0]  events_seen [$];
  bit            collect_events = 1'b0;
  int            beats_accepted = 0;
  longint        core_reset_edge = -1;
  int            late_reset_beats = 0;

  // PREDICTION
  // Every packet is predicted when its header leaves the link model, which is the
  // order in which the block checks packets.
  int     deferred [$];
  int     defer_flow = -1;

  // LINK MODEL
  typedef struct {
    logic [255:0] data;
    bit           sop;
    bit           eop;
    int           packet;
  } flit_t;

  flit_t  link_queue [$];
  int     credits = 0;             // credits the link model may spend now
  int     credit_delay = 0;        // edges a returned credit waits before the link model spends it
  longint credit_ready [$];        // edges at which returned credits become spendable
  int     link_gap_percent = 0;
  bit     link_stop = 1'b0;
  Command link_gate = null;     // flits wait until this command is accepted
  longint link_gate_delay = 0;  // header edge after the accepting edge
  longint flits_taken = 0;
  longint link_up_edge = -1;
  bit     link_was_up = 1'b0;
  int     credits_since_up = 0;
  int     flits_since_up = 0;
  longint zero_credit_cycles = 0;
  logic         next_rx_valid = 1'b0;
  logic         next_rx_sop = 1'b0;
  logic         next_rx_eop = 1'b0;
  logic [255:0] next_rx_data = '0;

  // HOST WRITE PORT
  int     hw_ready_percent = 100;
  logic   next_hw_ready = 1'b0;
  bit     hw_pending = 1'b0;          // presented at the last clk_div2 edge and not taken
  logic [63:0]  hw_last_addr;
  logic [511:0] hw_last_data;
  logic [63:0]  hw_last_be;
  bit     host_reset_seen = 1'b0;

  // EVENT PORT
  int     evt_ready_percent = 100;
  logic   next_evt_ready = 1'b0;
  bit     evt_pending = 1'b0;
  logic [127:0] evt_last;
  bit     event_reset_seen = 1'b0;
  longint events_received = 0;

  // COMMAND PORT
  Command command_queue [$];
  Command command_current;
  Command command_pending [$];
  logic   next_cmd_valid = 1'b0;
  logic [127:0] next_cmd_data = '0;
  logic [7:0]   next_tag = 8'd1;
  int     commands_done = 0;

  // AXI4-LITE MASTER
  bit           write_busy = 1'b0;
  bit           write_address_done = 1'b0;
  bit           write_data_done = 1'b0;
  bit           write_finished = 1'b0;
  logic [15:0]  write_address = '0;
  logic [31:0]  write_value = '0;
  logic [3:0]   write_strobe = '0;
  logic [1:0]   write_response = '0;
  bit           read_busy = 1'b0;
  bit           read_address_done = 1'b0;
  bit           read_finished = 1'b0;
  logic [15:0]  read_address = '0;
  logic [31:0]  read_value = '0;
  logic [1:0]   read_response = '0;
  bit           read_hold_ready = 1'b0;
  bit           write_data_hold = 1'b0;    // W withheld after AW
  bit           write_hold_ready = 1'b0;   // bready withheld
  bit           axil_reset_seen = 1'b0;
  bit           b_pending = 1'b0;          // response presented at the last clk_div2 edge and not taken
  bit           r_pending = 1'b0;
  logic [1:0]   b_last;
  logic [33:0]  r_last;
  bit           axil_aborted = 1'b0;
  logic         next_awvalid = 1'b0;
  logic         next_wvalid = 1'b0;
  logic         next_bready = 1'b0;
  logic         next_arvalid = 1'b0;
  logic         next_rready = 1'b0;
  logic [15:0]  next_awaddr = '0;
  logic [31:0]  next_wdata = '0;
  logic [3:0]   next_wstrb = '0;
  logic [15:0]  next_araddr = '0;
  bit           write_request = 1'b0;
  bit           read_request = 1'b0;
  longint       write_address_edge = 0;
  longint       write_data_edge = 0;
  longint       read_address_edge = 0;

  // SAMPLED OUTPUTS
  logic [681:0] host_group;
  logic [681:0] host_group_before = '0;
  logic [129:0] command_group;
  logic [129:0] command_group_before = '0;
  bit           groups_valid = 1'b0;
  int           link_low_run = 0;
  longint       host_changes = 0;
  longint       command_changes = 0;

  // REVIEW RUNS
  Packet        stream_packets [$];
  Packet        burst_packets [$];
  Packet        burst_last;
  int           burst_kind = 0;
  longint       burst_sent_edge = 0;
  int           stream_before = 0;
  int           stream_after = 0;
  int           stream_gaps = 0;
  int           flush_setting = 64;
  bit           held_write_done = 1'b0;
  bit           held_read_done = 1'b0;
  logic [1:0]   held_write_response;
  logic [1:0]   held_read_response;
  logic [31:0]  held_read_value;

  // LATENCY PROBE
  int     probe_packet = -1;
  longint probe_line = 0;
  int     probe_cycles = -1;

  // CORE RESET WATCH
  bit           watch_on = 1'b0;
  longint       watch_assert = -1;      // core_rst_n falls between this clk edge and the next
  longint       watch_div2 [2];         // first and second clk_div2 edges after the assertion
  longint       watch_div4 [2];
  bit           watch_ready_before = 1'b0;
  bit           watch_held = 1'b0;      // beat of the first clk_div2 edge, not yet accepted
  logic [63:0]  watch_addr;
  logic [511:0] watch_data;
  logic [63:0]  watch_be;
  bit           watch_reported [4];     // event, command, AXI4-Lite and host port, once each
  string        watch_faults [$];
  longint       mid_reset_cycle = -1;   // core_rst_n falls half a clk cycle after this edge

  // SHAPE RATES
  string        shape_misses [$];

  // RESETS
  logic   next_core_rst_n = 1'b0;
  logic   next_host_rst_n = 1'b0;
  logic   next_cmd_rst_n = 1'b0;

  // TEST STATE
  longint next_frame = 36'h0_0010_0;
  longint next_ring_base = 64'h0000_0012_4000_0000;
  int     token_cursor [2048];
  int     events_owed_max = 0;
  bit     owed_watch = 1'b0;
  logic [263:0] model_stimulus [0:4095];
  logic [127:0] model_events [0:1023];
  logic [639:0] model_image [0:2047];

  // Every function and task is a static method of this class, because Verilator
  // inlines a module task at each call, which took minutes to build.
  class Bench;

    static function void fail(input string reason);
      $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, reason, cycle, $time);
      $fatal(1, "BENCH FAIL");
    endfunction

    static task wait_cycles(input int count);
      repeat (count) @(tick);
    endtask

    static function bit shift_edge(input longint edge_number);
      return shift_first >= 0 && edge_number >= shift_first && (shift_last < 0 || edge_number <= shift_last);
    endfunction

    static function bit phase_base(input longint edge_number, output longint base);
      base = 0;
      if (anchor_valid && edge_number >= anchor) begin
        base = anchor;
        return 1'b1;
      end
      if (anchor_before_valid && edge_number < window_start) begin
        base = anchor_before;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    static function bit is_div_edge(input longint edge_number, input int ratio);
      longint base;
      longint distance;
      if (shift_edge(edge_number))
        return 1'b1;
      if (!phase_base(edge_number, base))
        return 1'b0;
      distance = edge_number - base;
      return ((distance % ratio) + ratio) % ratio == 0;
    endfunction

    static function bit phase_known(input longint edge_number);
      longint base;
      return shift_edge(edge_number) || phase_base(edge_number, base);
    endfunction

    static function void model_clear();
      for (int flow = 0; flow < 256; flow++) begin
        flow_seq[flow] = '0;
        flow_gen[flow] = '0;
        flow_context[flow] = '0;
        flow_enabled[flow] = 1'b0;
        flow_diverting[flow] = 1'b0;
        flow_packets[flow] = '0;
        flow_failed[flow] = '0;
        flow_counts_known[flow] = 1'b1;
        shadow_seq[flow] = '0;
        shadow_gen[flow] = '0;
        shadow_diverting[flow] = 1'b0;
      end
      for (int token = 0; token < 2048; token++) begin
        token_word[token] = '0;
        token_old_word[token] = '0;
        token_window[token] = 1'b0;
        token_window_armed[token] = 1'b0;
      end
      for (int context_id = 0; context_id < ALL_CONTEXTS; context_id++) begin
        ring_base[context_id] = '0;
        ring_config[context_id] = '0;
        ring_read[context_id] = '0;
        ring_write[context_id] = '0;
        ring_read_changing[context_id] = 1'b0;
        eager_order[context_id].delete();
      end
      for (int index = 0; index < COUNTERS; index++) begin
        count_low[index] = 0;
        count_high[index] = 0;
      end
    endfunction

    static function void tally(input int index, input bit certain);
      count_high[index]++;
      if (certain)
        count_low[index]++;
    endfunction

    static function int ring_size(input int context_id);
      if (context_id >= context_count)
        return 0;
      if (!ring_config[context_id][31] || ring_config[context_id][3:0] < 4)
        return 0;
      return 1 << ring_config[context_id][3:0];
    endfunction

    static function int ring_free(input int context_id);
      logic [15:0] used;
      used = ring_write[context_id] - ring_read[context_id];
      return ring_size(context_id) - int'(used);
    endfunction

    static function logic [63:0] slot_address(input int context_id, input logic [15:0] index);
      return ring_base[context_id] + 64'(32 * (int'(index) % ring_size(context_id)));
    endfunction

    static function int flow_rule(inout logic [15:0] seq, inout logic [7:0] gen, inout bit diverting,
                                  input logic [7:0] packet_gen, input logic [15:0] packet_seq);
      if (packet_gen == gen + 8'd1 && packet_seq == 16'd0) begin
        gen = packet_gen;
        seq = 16'd1;
        diverting = 1'b0;
        return 0;
      end
      if (!diverting && packet_gen == gen && packet_seq == seq) begin
        seq = seq + 16'd1;
        return 0;
      end
      if (diverting)
        return REASON_DIVERTING;
      diverting = 1'b1;
      return REASON_SEQUENCE;
    endfunction

    static function logic [127:0] flow_state(input int flow);
      logic [127:0] state;
      state = '0;
      state[15:0] = flow_seq[flow];
      state[23:16] = flow_gen[flow];
      state[28:24] = flow_context[flow];
      state[29] = flow_enabled[flow];
      state[30] = flow_diverting[flow];
      state[95:64] = flow_packets[flow];
      state[127:96] = flow_failed[flow];
      return state;
    endfunction

    static function void expect_packet_event(input Packet packet, input logic [127:0] value);
      event_expect_t entry;
      entry.value = value;
      entry.packet = packet.id;
      entry.optional = packet.optional;
      entry.expire = -1;
      packet.event_expected = 1'b1;
      packet.event_value = value;
      expect_event.push_back(entry);
    endfunction

    static function void expect_direct_bytes(input Packet packet, input logic [63:0] address,
                                             input int which, input int count);
      byte_expect_t entry;
      logic [255:0] flit;
      for (int index = 0; index < count; index++) begin
        flit = packet.flits[1 + index / 32];
        entry.value = flit[8 * (index % 32) +: 8];
        entry.packet = packet.id;
        entry.which = which;
        if (expect_byte.exists(longint'(address + 64'(index))) || written_byte.exists(longint'(address + 64'(index))))
          fail($sformatf("bench: packet %0d would write byte 0x%0h a second time", packet.id, address + 64'(index)));
        expect_byte[longint'(address + 64'(index))] = entry;
      end
    endfunction

    static function void drop_direct_bytes(input Packet packet, input logic [63:0] address, input int count);
      for (int index = 0; index < count; index++)
        if (expect_byte.exists(longint'(address + 64'(index))))
          expect_byte.delete(longint'(address + 64'(index)));
    endfunction

    static function void expect_slot_write(input Packet packet, input int context_id,
                                           input logic [15:0] index, input logic [255:0] data);
      slot_expect_t entry;
      longint address;
      address = longint'(slot_address(context_id, index));
      if (expect_slot.exists(address))
        fail($sformatf("bench: ring %0d slot %0d reused before it was written", context_id, index));
      entry.data = data;
      entry.packet = packet.id;
      entry.index = index;
      expect_slot[address] = entry;
    endfunction

    static function void token_read(input logic [10:0] token, input bit certain);
      logic [55:0] data;
      int status;
      status = secded_decode(token_word[token], data);
      if (status == 1)
        tally(COUNT_CORRECTED, certain);
      if (status == 2)
        tally(COUNT_UNCORRECTABLE, certain);
    endfunction

    static function void discard_packet(input Packet packet, input int reason);
      packet.route = ROUTE_DISCARD;
      packet.reason = reason;
      tally(COUNT_DISCARDS, 1'b1);
      if (reason == REASON_RING)
        tally(COUNT_RING_DISCARDS, 1'b1);
      if (reason == REASON_CRC)
        expect_packet_event(packet, packet_event(KIND_DISCARD, reason, 0, 0, 0, 0, 0, 0, 0));
      else
        expect_packet_event(packet, packet_event(KIND_DISCARD, reason, packet.flow,
                                                 reason >= REASON_RING ? packet.context_id : 5'd0,
                                                 packet.gen, packet.seq, packet.length, packet.token, 0));
    endfunction

    static function void eager_packet(input Packet packet, input int reason, input int received, input bit mismatch);
      int context_id;
      int needed;
      context_id = packet.context_id;
      needed = 1 + (int'(packet.length) + 31) / 32;
      if (ring_size(context_id) == 0 || ring_free(context_id) < needed) begin
        if (ring_read_changing[context_id])
          fail($sformatf("bench: ring %0d space depends on a RING_READ write in flight", context_id));
        discard_packet(packet, REASON_RING);
        return;
      end
      packet.route = ROUTE_EAGER;
      packet.reason = reason;
      packet.slot = ring_write[context_id];
      if (trace)
        $display("%0d: packet %0d to ring %0d slot %0d at 0x%0h", cycle, packet.id, context_id, packet.slot,
                 slot_address(context_id, packet.slot));
      ring_write[context_id] = ring_write[context_id] + 16'(needed);
      for (int index = 0; index <= received; index++)
        expect_slot_write(packet, context_id, packet.slot + 16'(index), packet.flits[index]);
      packet.slots_left = received + 1;
      tally(COUNT_EAGER, !mismatch);
      eager_order[context_id].push_back(packet.id);
      expect_packet_event(packet, packet_event(KIND_EAGER, mismatch ? REASON_MISMATCH : reason, packet.flow,
                                               packet.context_id, packet.gen, packet.seq, packet.length,
                                               packet.token, packet.slot));
    endfunction

    // reason 0 with the host address, or an eager reason
    static function int token_route(input logic [63:0] word, input Packet packet, input bit certain,
                                    output logic [63:0] address);
      logic [55:0] data;
      int status;
      address = '0;
      status = secded_decode(word, data);
      if (status == 1)
        tally(COUNT_CORRECTED, certain);
      if (status == 2) begin
        tally(COUNT_UNCORRECTABLE, certain);
        return REASON_ECC;
      end
      if (!data[53])
        return REASON_INVALID;
      if (data[47:40] != packet.gen)
        return REASON_TOKEN_GEN;
      if (data[52:48] != flow_context[packet.flow])
        return REASON_CONTEXT;
      if (data[39:36] > 9 || longint'(packet.offset) + longint'(packet.length) > (longint'(4096) << data[39:36]))
        return REASON_BOUNDS;
      address = {28'd0, data[35:0]} << 12;
      address = address + 64'(packet.offset);
      return 0;
    endfunction

    static function void predict(input Packet packet, input longint edge_number);
      logic [255:0] header;
      int needed;
      int received;
      bit mismatch;
      int reason;
      logic [63:0] address;
      logic [63:0] other;
      int other_reason;
      header = packet.flits[0];
      if (trace)
        $display("%0d: header 0x%064h", edge_number, header);
      packet.sent = 1'b1;
      packet.header_edge = edge_number;
      packet.flow = header[7:0];
      packet.token = header[18:8];
      packet.gen = header[31:24];
      packet.seq = header[47:32];
      packet.offset = header[71:48];
      packet.length = header[87:72];
      needed = (int'(packet.length) + 31) / 32;
      received = packet.payload_count() < needed ? packet.payload_count() : needed;
      mismatch = packet.payload_count() != needed || !packet.last_eop;
      open_packets.push_back(packet.id);
      if (crc32_header(header) != header[255:224]) begin
        tally(COUNT_CRC, 1'b1);
        discard_packet(packet, REASON_CRC);
        return;
      end
      if (packet.length == 0 || packet.length > 4096) begin
        token_read(packet.token, 1'b1);
        discard_packet(packet, REASON_LENGTH);
        return;
      end
      packet.context_id = flow_context[packet.flow];
      if (!flow_enabled[packet.flow]) begin
        token_read(packet.token, 1'b1);
        discard_packet(packet, REASON_DISABLED);
        return;
      end

      // The middle of three headers in consecutive cycles gets no flow slot.
      if (packet.squeezed) begin
        token_read(packet.token, 1'b0);
        packet.route = ROUTE_DISCARD;
        packet.reason = REASON_MISMATCH;
        tally(COUNT_DISCARDS, 1'b1);
        expect_packet_event(packet, packet_event(KIND_DISCARD, REASON_MISMATCH, packet.flow, 5'd0, packet.gen,
                                                 packet.seq, packet.length, packet.token, 0));
        return;
      end
      if (int'(packet.flow) == defer_flow) begin
        packet.route = ROUTE_DEFERRED;
        deferred.push_back(packet.id);
        return;
      end
      flow_packets[packet.flow]++;
      reason = flow_rule(flow_seq[packet.flow], flow_gen[packet.flow], flow_diverting[packet.flow],
                         packet.gen, packet.seq);
      if (reason != 0) begin
        flow_failed[packet.flow]++;
        token_read(packet.token, 1'b1);
        eager_packet(packet, reason, received, mismatch);
        return;
      end
      reason = token_route(token_word[packet.token], packet, 1'b1, address);
      if (token_window[packet.token]) begin
        other_reason = token_route(token_old_word[packet.token], packet, 1'b0, other);
        if (reason != 0 || other_reason != 0)
          fail("bench: a token write in flight must leave both entries direct");
        packet.has_other = 1'b1;
        packet.other_address = other;
      end
      if (reason != 0) begin
        eager_packet(packet, reason, received, mismatch);
        return;
      end
      packet.route = ROUTE_DIRECT;
      packet.address = address;
      packet.bytes_left = received * 32 < int'(packet.length) ? received * 32 : int'(packet.length);
      expect_direct_bytes(packet, address, 0, packet.bytes_left);
      if (packet.has_other)
        expect_direct_bytes(packet, packet.other_address, 1, packet.bytes_left);
      tally(COUNT_DIRECT, !mismatch);
      if (mismatch) begin
        tally(COUNT_DISCARDS, 1'b0);
        expect_packet_event(packet, packet_event(KIND_DISCARD, REASON_MISMATCH, packet.flow, packet.context_id,
                                                 packet.gen, packet.seq, packet.length, packet.token, 0));
      end
    endfunction

    // Deferred packets of one flow are predicted once the test knows how many
    // were checked before a flow write.
    static function void resolve_deferred(input int early, input logic [4:0] old_context,
                                          input logic [4:0] new_context);
      Packet packet;
      int flow;
      defer_flow = -1;
      if (deferred.size() == 0)
        return;
      flow = packets[deferred[0]].flow;
      for (int index = 0; index < deferred.size(); index++) begin
        packet = packets[deferred[index]];
        flow_context[flow] = index < early ? old_context : new_context;
        packet.context_id = flow_context[flow];
        predict(packet, packet.header_edge);
      end
      flow_context[flow] = new_context;
      deferred.delete();
    endfunction

    static function logic [255:0] random_flit();
      logic [255:0] flit;
      for (int word = 0; word < 8; word++)
        flit[32*word +: 32] = $urandom;
      return flit;
    endfunction

    static function logic [127:0] random_word();
      logic [255:0] flit;
      flit = random_flit();
      return flit[127:0];
    endfunction

    static function void link_edge();
      flit_t flit;
      if (rx_valid)
        flits_taken++;
      if (s_rx_link_up !== 1'b1) begin
        credits = 0;
        credit_ready.delete();
        if (link_was_up) begin
          while (link_queue.size() > 0 && !link_queue[0].sop)
            void'(link_queue.pop_front());
        end
        link_was_up = 1'b0;
      end else begin
        if (!link_was_up) begin
          link_up_edge = cycle;
          credits_since_up = 0;
          flits_since_up = 0;
        end
        link_was_up = 1'b1;
        if (s_rx_credit === 1'b1) begin
          credit_ready.push_back(cycle + credit_delay);
          credits_since_up++;
          if (credits_since_up == 1)
            first_credit_edge = cycle;
        end
      end
      while (credit_ready.size() > 0 && credit_ready[0] <= cycle) begin
        void'(credit_ready.pop_front());
        credits++;
      end
      if (credits + credit_ready.size() > CREDITS)
        fail($sformatf("the link model holds %0d credits, more than the %0d the block may grant",
                       credits + credit_ready.size(), CREDITS));
      if (credits_since_up > CREDITS + flits_since_up)
        fail($sformatf("%0d credits returned after %0d flits since rx_link_up rose", credits_since_up, flits_since_up));
      if (credits == 0 && link_queue.size() > 0)
        zero_credit_cycles++;
      next_rx_valid = 1'b0;
      next_rx_sop = $urandom_range(1);
      next_rx_eop = $urandom_range(1);
      if (link_was_up && credits > 0 && link_queue.size() > 0 && !link_stop && link_gate_open() &&
          (link_gap_percent == 0 || $urandom_range(99) >= link_gap_percent)) begin
        flit = link_queue.pop_front();
        if (flit.sop && flit.packet >= 0)
          predict(packets[flit.packet], cycle + 1);
        next_rx_valid = 1'b1;
        next_rx_sop = flit.sop;
        next_rx_eop = flit.eop;
        next_rx_data = flit.data;
        credits--;
        flits_since_up++;
      end
    endfunction

    // A flit sent at this edge is taken at the next one.
    static function bit link_gate_open();
      if (link_gate == null)
        return 1'b1;
      return link_gate.accepted && cycle >= link_gate.accept_edge + link_gate_delay - 1;
    endfunction

    static function int ring_of(input logic [63:0] address);
      for (int context_id = 0; context_id < ALL_CONTEXTS; context_id++)
        if (region_bytes[context_id] > 0 && address >= region_base[context_id] &&
            address < region_base[context_id] + 64'(region_bytes[context_id]))
          return context_id;
      return -1;
    endfunction

    static function void packet_progress(input Packet packet);
      if (packet.complete() && packet.done_edge == 0)
        packet.done_edge = cycle;
    endfunction

    static function void accept_beat(input logic [63:0] address, input logic [511:0] data, input logic [63:0] enables);
      int context_id;
      longint slot;
      slot_expect_t entry;
      byte_expect_t byte_entry;
      Packet packet;
      beats_accepted++;
      beat_of_dropped = 1'b0;
      if (trace)
        $display("%0d: beat 0x%0h enables 0x%016h", cycle, address, enables);
      if (address[5:0] != 6'd0 || $isunknown(address) || $isunknown(enables))
        fail($sformatf("host beat address 0x%0h enables 0x%0h", address, enables));
      if (collect_writes) begin
        for (int index = 0; index < 64; index++) begin
          if (enables[index]) begin
            model_memory[longint'(address) + index] = data[8*index +: 8];
            model_bytes++;
          end
        end
        return;
      end
      context_id = ring_of(address);
      if (context_id >= 0) begin
        if (enables == 64'h0000_0000_FFFF_FFFF)
          slot = longint'(address);
        else if (enables == 64'hFFFF_FFFF_0000_0000)
          slot = longint'(address) + 32;
        else
          fail($sformatf("ring beat at 0x%0h has enables 0x%016h, not one whole slot", address, enables));
        if (!expect_slot.exists(slot))
          fail($sformatf("ring %0d slot at 0x%0h written with no slot reserved there", context_id, slot));
        entry = expect_slot[slot];
        if (data[(enables[0] ? 0 : 256) +: 256] !== entry.data)
          fail($sformatf("ring %0d slot %0d of packet %0d: wrote 0x%064h, expected 0x%064h", context_id,
                         entry.index, entry.packet, data[(enables[0] ? 0 : 256) +: 256], entry.data));
        if (last_slot_valid[context_id] && (entry.index - last_slot[context_id] == 16'd0 ||
                                            entry.index - last_slot[context_id] > 16'h7FFF))
          fail($sformatf("ring %0d slot %0d written after slot %0d", context_id, entry.index, last_slot[context_id]));
        last_slot[context_id] = entry.index;
        last_slot_valid[context_id] = 1'b1;
        expect_slot.delete(slot);
        packet = packets[entry.packet];
        packet.slots_left--;
        beat_of_dropped = packet.optional;
        packet_progress(packet);
      end else begin
        for (int index = 0; index < 64; index++) begin
          if (enables[index]) begin
            slot = longint'(address) + index;
            if (!expect_byte.exists(slot)) begin
              if (written_byte.exists(slot))
                fail($sformatf("host byte 0x%0h written a second time", slot));
              fail($sformatf("host byte 0x%0h written, which no packet places", slot));
            end
            byte_entry = expect_byte[slot];
            packet = packets[byte_entry.packet];
            if (data[8*index +: 8] !== byte_entry.value)
              fail($sformatf("host byte 0x%0h of packet %0d is 0x%02h, expected 0x%02h", slot, packet.id,
                             data[8*index +: 8], byte_entry.value));
            if (packet.chosen < 0) begin
              packet.chosen = byte_entry.which;
              if (packet.has_other)
                drop_direct_bytes(packet, byte_entry.which == 0 ? packet.other_address : packet.address,
                                  packet.bytes_left + 0);
            end else if (packet.chosen != byte_entry.which) begin
              fail($sformatf("packet %0d placed partly through the old and partly through the new token entry",
                             packet.id));
            end
            if (packet.id < flow_beat_packet[packet.flow])
              fail($sformatf("beat with bytes of packet %0d of flow %0d after a beat of its later packet %0d",
                             packet.id, packet.flow, flow_beat_packet[packet.flow]));
            beat_flows.push_back(packet.flow);
            beat_packets.push_back(packet.id);
            expect_byte.delete(slot);
            written_byte[slot] = 1'b1;
            packet.bytes_left--;
            beat_of_dropped = beat_of_dropped | packet.optional;
            packet_progress(packet);
          end
        end
      end
      while (beat_flows.size() > 0) begin
        if (beat_packets[0] > flow_beat_packet[beat_flows[0]])
          flow_beat_packet[beat_flows[0]] = beat_packets[0];
        void'(beat_flows.pop_front());
        void'(beat_packets.pop_front());
      end
      if (beat_of_dropped && core_reset_edge >= 0 && cycle > core_reset_edge) begin
        late_reset_beats++;
        if (late_reset_beats > 1)
          fail("more than the one beat held at the host port was written for packets dropped by the core reset");
      end
    endfunction

    static function void host_edge();
      bit taken;
      taken = hw_ready && s_hw_valid === 1'b1;
      if (host_reset_seen) begin
        hw_pending = 1'b0;
        host_reset_seen = 1'b0;
      end
      if (hw_pending && (s_hw_valid !== 1'b1 || s_hw_addr !== hw_last_addr || s_hw_data !== hw_last_data ||
                         s_hw_be !== hw_last_be))
        fail("hw_valid fell or the beat changed before it was accepted");
      if (taken)
        accept_beat(s_hw_addr, s_hw_data, s_hw_be);
      hw_pending = s_hw_valid === 1'b1 && !taken;
      hw_last_addr = s_hw_addr;
      hw_last_data = s_hw_data;
      hw_last_be = s_hw_be;
      next_hw_ready = hold_request ? 1'b0 : ($urandom_range(99) < hw_ready_percent);
    endfunction

    static function int optional_match(input logic [127:0] value);
      int found;
      found = -1;
      for (int index = 0; index < expect_event.size(); index++) begin
        if (expect_event[index].value === value) begin
          if (!expect_event[index].optional)
            return -1;
          if (found < 0)
            found = index;
        end
      end
      return found;
    endfunction

    static function void receive_event(input logic [127:0] value);
      Packet packet;
      events_received++;
      purge_expired();
      if (trace)
        $display("%0d: event %s", cycle, describe_event(value));
      if ($isunknown(value))
        fail($sformatf("event with unknown bits 0x%032h", value));
      if (collect_events) begin
        events_seen.push_back(value);
        if (value[3:0] == KIND_COMMAND)
          command_done(value);
        return;
      end
      if (value[3:0] == KIND_COMMAND) begin
        command_done(value);
        return;
      end
      // A required entry is matched before an optional one with the same value.
      for (int index = 0; index < expect_event.size(); index++) begin
        if (expect_event[index].value === value && (!expect_event[index].optional || index == optional_match(value))) begin
          packet = packets[expect_event[index].packet];
          if (packet.route == ROUTE_EAGER && packet.slots_left != 0 && !packet.optional)
            fail($sformatf("eager event posted before the last of its slots was accepted: %s", describe_event(value)));
          packet.event_seen = 1'b1;
          packet_progress(packet);
          expect_event.delete(index);
          return;
        end
      end
      fail($sformatf("unexpected event %s", describe_event(value)));
    endfunction

    static function void event_edge();
      bit taken;
      taken = evt_ready && s_evt_valid === 1'b1;
      if (event_reset_seen) begin
        evt_pending = 1'b0;
        event_reset_seen = 1'b0;
      end
      if (evt_pending && (s_evt_valid !== 1'b1 || s_evt_data !== evt_last))
        fail("evt_valid fell or evt_data changed before the event was taken");
      if (taken)
        receive_event(s_evt_data);
      evt_pending = s_evt_valid === 1'b1 && !taken;
      evt_last = s_evt_data;
      next_evt_ready = hold_request ? 1'b0 : ($urandom_range(99) < evt_ready_percent);
    endfunction

    static function void apply_command(input Command command);
      logic [127:0] data;
      logic [55:0] entry;
      logic [63:0] word;
      int target;
      Packet packet;
      data = command.data;
      command.expected = '0;
      command.expected[3:0] = KIND_COMMAND;
      command.expected[11:8] = data[3:0];
      command.expected[23:16] = data[15:8];
      case (data[3:0])
        4'd1: begin
          target = data[26:16];
          entry = data[87:32];
          word = {secded_check(entry), entry};
          if (data[102])
            word[data[101:96]] = ~word[data[101:96]];
          if (data[110])
            word[data[109:104]] = ~word[data[109:104]];
          command.expected[63:32] = 32'(target);
          if (token_window_armed[target]) begin
            token_old_word[target] = token_word[target];
            token_window[target] = 1'b1;
            token_window_armed[target] = 1'b0;
          end
          token_word[target] = word;

          // A header taken at the accepting edge itself may see either entry.
          foreach (open_packets[index]) begin
            packet = packets[open_packets[index]];
            if (token_window[target] && packet.token == 11'(target) && packet.header_edge == cycle &&
                packet.route == ROUTE_DIRECT && !packet.has_other)
              retro_window(packet);
            if (packet.token == 11'(target) && packet.route == ROUTE_DIRECT && packet.bytes_left > 0 &&
                !packet.optional && !packet.has_other)
              command.fence.push_back(packet.id);
          end
        end
        4'd2: begin
          target = data[23:16];
          if (data[24]) begin
            flow_seq[target] = data[47:32];
            shadow_seq[target] = data[47:32];
          end
          if (data[25]) begin
            flow_gen[target] = data[55:48];
            shadow_gen[target] = data[55:48];
          end
          if (data[26] && defer_flow != target)
            flow_context[target] = data[60:56];
          if (data[27]) begin
            flow_enabled[target] = data[61];
            flow_diverting[target] = data[62];
            shadow_diverting[target] = data[62];
          end
          if (data[28]) begin
            flow_packets[target] = '0;
            flow_failed[target] = '0;
          end
        end
        4'd3: begin
          target = data[23:16];
          command.expected[63:32] = flow_state(target) >> 0;
          command.expected[127:64] = flow_state(target) >> 64;
          command.check_payload = flow_counts_known[target];
        end
        default: command.expected[7:4] = 4'd1;
      endcase
    endfunction

    static function void retro_window(input Packet packet);
      logic [63:0] address;
      if (token_route(token_word[packet.token], packet, 1'b0, address) != 0)
        fail("bench: a token write in flight must leave both entries direct");
      packet.has_other = 1'b1;
      packet.other_address = address;
      packet.old_which = 0;
      expect_direct_bytes(packet, address, 1, packet.bytes_left);
    endfunction

    static function void command_done(input logic [127:0] value);
      Command command;
      Packet packet;
      if (trace)
        $display("%0d: completion 0x%032h", cycle, value);
      for (int index = 0; index < command_pending.size(); index++) begin
        command = command_pending[index];
        if (command.tag === value[23:16]) begin
          if (!collect_events && !command.own_check &&
              (command.check_payload ? value !== command.expected : value[63:0] !== command.expected[63:0]))
            fail($sformatf("command completion 0x%032h, expected 0x%032h", value, command.expected));
          if (command.data[3:0] == 4'd1) begin
            foreach (command.fence[fence_index]) begin
              packet = packets[command.fence[fence_index]];
              if (packet.bytes_left > 0)
                fail($sformatf("token %0d write completed before packet %0d (%0d bytes left) was written",
                               command.data[26:16], packet.id, packet.bytes_left));
            end
            for (int token = 0; token < 2048; token++) begin
              if (token_window[token] && token == int'(command.data[26:16])) begin
                token_window[token] = 1'b0;
                foreach (open_packets[open_index]) begin
                  packet = packets[open_packets[open_index]];
                  if (packet.has_other && packet.token == 11'(token)) begin
                    if (packet.chosen == packet.old_which && packet.bytes_left > 0)
                      fail($sformatf("token write completed before packet %0d finished with the old entry", packet.id));
                    if (packet.chosen < 0) begin
                      packet.chosen = 1 - packet.old_which;
                      drop_direct_bytes(packet, packet.old_which == 1 ? packet.other_address : packet.address,
                                        packet.bytes_left);
                    end
                  end
                end
              end
            end
          end
          command.done = 1'b1;
          command.result = value;
          command.done_edge = cycle;
          commands_done++;
          command_pending.delete(index);
          return;
        end
      end
      fail($sformatf("completion event for no outstanding command: 0x%032h", value));
    endfunction

    static function void command_edge();
      if (cmd_valid && s_cmd_ready === 1'b1) begin
        command_current.accepted = 1'b1;
        command_current.accept_edge = cycle;
        if (trace)
          $display("%0d: command 0x%032h accepted", cycle, command_current.data);
        apply_command(command_current);
        command_pending.push_back(command_current);
        command_current = null;
      end
      if (command_current == null && command_queue.size() > 0 && !hold_request)
        command_current = command_queue.pop_front();
      next_cmd_valid = 1'b0;
      next_cmd_data = random_word();
      if (command_current != null) begin
        next_cmd_valid = cmd_rst_n;
        next_cmd_data = command_current.data;
      end
    endfunction

    static function void axil_edge();
      // A presented response stays until it is taken, also through a core reset.
      if (axil_reset_seen) begin
        b_pending = 1'b0;
        r_pending = 1'b0;
        axil_reset_seen = 1'b0;
      end
      if (b_pending && (s_bvalid !== 1'b1 || s_bresp !== b_last))
        fail("axil_bvalid fell or axil_bresp changed before the write response was taken");
      if (r_pending && (s_rvalid !== 1'b1 || {s_rdata, s_rresp} !== r_last))
        fail("axil_rvalid fell or axil_rdata changed before the read response was taken");
      b_pending = s_bvalid === 1'b1 && !axil_bready;
      r_pending = s_rvalid === 1'b1 && !axil_rready;
      b_last = s_bresp;
      r_last = {s_rdata, s_rresp};
      if (!host_rst_n) begin
        if (write_busy || read_busy)
          axil_aborted = 1'b1;
        write_busy = 1'b0;
        read_busy = 1'b0;
      end
      if (write_busy) begin
        if (axil_awvalid && s_awready === 1'b1) begin
          write_address_done = 1'b1;
          write_address_edge = cycle;
        end
        if (axil_wvalid && s_wready === 1'b1) begin
          write_data_done = 1'b1;
          write_data_edge = cycle;
        end
        if (axil_bready && s_bvalid === 1'b1) begin
          write_response = s_bresp;
          write_busy = 1'b0;
          write_finished = 1'b1;
        end
      end
      if (s_bvalid === 1'b1 && !(write_busy && write_address_done && write_data_done) && !write_finished && host_held == 0)
        fail("axil_bvalid with no write outstanding");
      if (read_busy) begin
        if (axil_arvalid && s_arready === 1'b1) begin
          read_address_done = 1'b1;
          read_address_edge = cycle;
        end
        if (axil_rready && s_rvalid === 1'b1) begin
          read_value = s_rdata;
          read_response = s_rresp;
          read_busy = 1'b0;
          read_finished = 1'b1;
        end
      end
      if (s_rvalid === 1'b1 && !(read_busy && read_address_done) && !read_finished && host_held == 0)
        fail("axil_rvalid with no read outstanding");
      if ((axil_awvalid && s_awready === 1'b1 || axil_wvalid && s_wready === 1'b1 || axil_arvalid && s_arready === 1'b1) &&
          (core_held > DIV2_GRACE || host_held > DIV2_GRACE))
        fail("AXI4-Lite transfer taken while the core or host domain is in reset");
      if (write_request && !write_busy && !hold_request && host_rst_n) begin
        write_request = 1'b0;
        write_busy = 1'b1;
        write_finished = 1'b0;
        write_address_done = 1'b0;
        write_data_done = 1'b0;
      end
      if (read_request && !read_busy && !hold_request && host_rst_n) begin
        read_request = 1'b0;
        read_busy = 1'b1;
        read_finished = 1'b0;
        read_address_done = 1'b0;
      end
      next_awvalid = write_busy && !write_address_done;
      next_wvalid = write_busy && !write_data_done && !write_data_hold;
      next_bready = write_busy && write_address_done && write_data_done && !write_hold_ready;
      next_awaddr = write_address;
      next_wdata = write_value;
      next_wstrb = write_strobe;
      next_arvalid = read_busy && !read_address_done;
      next_araddr = read_address;
      next_rready = read_busy && read_address_done && !read_hold_ready;
    endfunction

    static function void sample_outputs();
      s_rx_credit = rx_credit;
      s_rx_link_up = rx_link_up;
      s_hw_valid = hw_valid;
      s_hw_addr = hw_addr;
      s_hw_data = hw_data;
      s_hw_be = hw_be;
      s_cmd_ready = cmd_ready;
      s_evt_valid = evt_valid;
      s_evt_data = evt_data;
      s_awready = axil_awready;
      s_wready = axil_wready;
      s_bvalid = axil_bvalid;
      s_bresp = axil_bresp;
      s_arready = axil_arready;
      s_rvalid = axil_rvalid;
      s_rdata = axil_rdata;
      s_rresp = axil_rresp;
      host_group = {s_hw_valid, s_hw_addr, s_hw_data, s_hw_be, s_awready, s_wready, s_bvalid, s_bresp,
                    s_arready, s_rvalid, s_rdata, s_rresp};
      command_group = {s_cmd_ready, s_evt_valid, s_evt_data};
    endfunction

    // Outputs of the divided-clock ports may change only just after a rising edge
    // of their own clock, which the bench knows from the last alignment pulse.
    static function void check_ports();
      core_held = core_rst_n ? 0 : core_held + 1;
      host_held = host_rst_n ? 0 : host_held + 1;
      cmd_held = cmd_rst_n ? 0 : cmd_held + 1;
      link_low_run = s_rx_link_up === 1'b1 ? 0 : link_low_run + 1;
      if (!host_rst_n) begin
        host_reset_seen = 1'b1;
        axil_reset_seen = 1'b1;
      end
      if (!cmd_rst_n || !core_rst_n)
        event_reset_seen = 1'b1;
      if (!checks_on)
        return;
      if ($isunknown({s_rx_credit, s_rx_link_up, s_hw_valid, s_cmd_ready, s_evt_valid, s_awready, s_wready,
                      s_bvalid, s_arready, s_rvalid}))
        fail($sformatf("unknown control output: rx_credit %b rx_link_up %b hw_valid %b cmd_ready %b evt_valid %b axil ready %b%b%b valid %b%b",
                       s_rx_credit, s_rx_link_up, s_hw_valid, s_cmd_ready, s_evt_valid, s_awready, s_wready,
                       s_arready, s_bvalid, s_rvalid));
      if (s_hw_valid && $isunknown({s_hw_addr, s_hw_be}))
        fail("hw_addr or hw_be unknown while hw_valid is high");
      if (s_rx_link_up === 1'b0 && s_rx_credit === 1'b1)
        fail("rx_credit is high while rx_link_up is low");
      if (core_held > 3 && s_rx_link_up)
        fail("rx_link_up still high three cycles after core_rst_n was asserted");
      if (host_held > DIV2_GRACE && {s_hw_valid, s_awready, s_wready, s_bvalid, s_arready, s_rvalid} != 6'd0)
        fail("hw_valid or an AXI4-Lite ready or valid output is high while host_rst_n is asserted");
      if (core_held > DIV2_GRACE && {s_awready, s_wready, s_arready} != 3'd0)
        fail($sformatf("AXI4-Lite ready high while core_rst_n is asserted: awready %b wready %b arready %b",
                       s_awready, s_wready, s_arready));
      if (cmd_held > DIV4_GRACE && {s_cmd_ready, s_evt_valid} != 2'd0)
        fail("cmd_ready or evt_valid is high while cmd_rst_n is asserted");
      if (s_cmd_ready && (core_held > DIV4_GRACE || link_low_run > DIV4_GRACE))
        fail("cmd_ready is high while the core is in reset or clearing");
      if (groups_valid) begin
        if (host_group !== host_group_before && host_held == 0 && core_held == 0 && phase_known(cycle - 1)) begin
          if (!is_div_edge(cycle - 1, 2))
            fail($sformatf("a clk_div2 port output changed after clk edge %0d, which is not a clk_div2 rising edge",
                           cycle - 1));
          host_changes++;
        end
        if (command_group !== command_group_before && cmd_held == 0 && core_held == 0 && phase_known(cycle - 1)) begin
          if (!is_div_edge(cycle - 1, 4))
            fail($sformatf("a clk_div4 port output changed after clk edge %0d, which is not a clk_div4 rising edge",
                           cycle - 1));
          command_changes++;
        end
      end
    endfunction

    static function void probe_edge();
      Packet packet;
      if (probe_packet < 0 || probe_cycles >= 0)
        return;
      packet = packets[probe_packet];
      if (packet.sent && cycle > packet.header_edge && s_hw_valid === 1'b1 && s_hw_addr == 64'(probe_line))
        probe_cycles = int'(cycle - packet.header_edge);
    endfunction

    // Under core_rst_n every ready and valid output of a divided-clock port
    // must be low from the second edge of its clock after the assertion, and
    // hw_* may only go on showing the beat it held at the first. Findings are
    // kept and not fatal, so that the run tries every assertion point.
    static function void watch_fault(input int group, input string what);
      if (watch_reported[group])
        return;
      watch_reported[group] = 1'b1;
      watch_faults.push_back(what);
      $display("reset_phases: %s", what);
    endfunction

    static function void reset_watch();
      if (!watch_on)
        return;
      if (cycle == watch_assert)
        watch_ready_before = {s_evt_valid, s_cmd_ready, s_awready, s_wready, s_arready, s_hw_valid} === 6'b111111 &&
                             credits == 0 && link_queue.size() > 0;
      if (cycle <= watch_assert || core_held == 0)
        return;

      // EVENT AND COMMAND PORTS
      // evt_ready rises for the second clk_div4 edge, so that an event still
      // shown there is taken.
      if (cycle == watch_div4[0])
        evt_ready_percent = 100;
      if (cycle == watch_div4[1] && evt_ready !== 1'b1)
        fail("bench: evt_ready is not high at the second clk_div4 edge after the assertion");
      if (cycle >= watch_div4[1] && s_evt_valid !== 1'b0)
        watch_fault(0, $sformatf("evt_valid high at clk edge +%0d after the assertion, the second clk_div4 edge is +%0d%s",
                                 cycle - watch_assert, watch_div4[1] - watch_assert,
                                 is_div_edge(cycle, 4) && evt_ready ? ", and evt_ready takes the event" : ""));
      if (cycle >= watch_div4[1] && s_cmd_ready !== 1'b0)
        watch_fault(1, $sformatf("cmd_ready high at clk edge +%0d after the assertion, the second clk_div4 edge is +%0d",
                                 cycle - watch_assert, watch_div4[1] - watch_assert));

      // AXI4-LITE
      if (cycle >= watch_div2[1] && {s_awready, s_wready, s_arready} !== 3'b000)
        watch_fault(2, $sformatf("AXI4-Lite ready high at clk edge +%0d after the assertion (awready %b wready %b arready %b), the second clk_div2 edge is +%0d",
                                 cycle - watch_assert, s_awready, s_wready, s_arready, watch_div2[1] - watch_assert));

      // HOST PORT
      if (cycle == watch_div2[0]) begin
        watch_held = s_hw_valid === 1'b1 && !hw_ready;
        watch_addr = s_hw_addr;
        watch_data = s_hw_data;
        watch_be = s_hw_be;
      end
      if (cycle >= watch_div2[1]) begin
        if (s_hw_valid !== 1'b0 && (!watch_held || s_hw_addr !== watch_addr || s_hw_data !== watch_data ||
                                    s_hw_be !== watch_be))
          watch_fault(3, $sformatf("hw_* shows a beat for 0x%0h at clk edge +%0d after the assertion, not one held at the first clk_div2 edge (+%0d)",
                                   s_hw_addr, cycle - watch_assert, watch_div2[0] - watch_assert));
        if (is_div_edge(cycle, 2) && hw_ready && s_hw_valid === 1'b1)
          watch_held = 1'b0;
      end
    endfunction

    static function void align_edge();
      if (cycle == align_at) begin
        anchor_before = anchor;
        anchor_before_valid = anchor_valid;
        window_start = align_at;
        anchor = align_at + 8;
        anchor_valid = 1'b1;
      end
      next_clk_align = cycle + 1 == align_at;
      if (anchor_valid && cycle == anchor && hold_request && hold_edge >= 0 && align_at >= 0 && anchor == align_at + 8) begin
        hold_request = 1'b0;
        hold_edge = -1;
      end
    endfunction

    static function void on_edge();
      cycle++;
      sample_outputs();
      align_edge();
      check_ports();
      reset_watch();
      if (is_div_edge(cycle, 4))
        command_edge();
      link_edge();
      if (is_div_edge(cycle, 2)) begin
        host_edge();
        axil_edge();
      end
      if (is_div_edge(cycle, 4)) begin
        event_edge();
        if (hold_request && hold_edge < 0 && command_current == null && !write_busy && !read_busy)
          hold_edge = cycle;
      end
      probe_edge();
      host_group_before = host_group;
      command_group_before = command_group;
      groups_valid = 1'b1;
      if (cycle - section_start > watchdog_cycles)
        fail($sformatf("watchdog: the run did not finish in %0d cycles", watchdog_cycles));
    endfunction

    // Everything in flight becomes optional, because a reset may lose it.
    static function void mark_in_flight(input longint expire);
      Packet packet;
      foreach (open_packets[index]) begin
        packet = packets[open_packets[index]];
        if (!packet.complete())
          packet.optional = 1'b1;
      end
      foreach (expect_event[index]) begin
        expect_event[index].optional = 1'b1;
        if (expire >= 0)
          expect_event[index].expire = expire;
      end
    endfunction

    static function void purge_expired();
      for (int index = expect_event.size() - 1; index >= 0; index--)
        if (expect_event[index].expire >= 0 && cycle > expect_event[index].expire)
          expect_event.delete(index);
    endfunction

    // REGISTER ACCESS
    static task axil_write(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobe,
                           output logic [1:0] response);
      int waited;
      while (write_busy || write_request)
        @(tick);
      axil_aborted = 1'b0;
      write_address = address;
      write_value = value;
      write_strobe = strobe;
      write_finished = 1'b0;
      write_request = 1'b1;
      waited = 0;
      while (!write_finished) begin
        @(tick);
        waited++;
        if (axil_aborted && !write_busy && !write_request) begin
          response = 2'bxx;
          return;
        end
        if (waited > 2000)
          fail($sformatf("AXI4-Lite write to 0x%04h not answered", address));
      end
      write_finished = 1'b0;
      response = write_response;
    endtask

    static task axil_read(input logic [15:0] address, output logic [31:0] value, output logic [1:0] response);
      int waited;
      while (read_busy || read_request)
        @(tick);
      axil_aborted = 1'b0;
      read_address = address;
      read_finished = 1'b0;
      read_request = 1'b1;
      waited = 0;
      while (!read_finished) begin
        @(tick);
        waited++;
        if (axil_aborted && !read_busy && !read_request) begin
          value = 'x;
          response = 2'bxx;
          return;
        end
        if (waited > 2000)
          fail($sformatf("AXI4-Lite read of 0x%04h not answered", address));
      end
      read_finished = 1'b0;
      value = read_value;
      response = read_response;
    endtask

    static task write_register(input logic [15:0] address, input logic [31:0] value);
      logic [1:0] response;
      axil_write(address, value, 4'hF, response);
      if (response !== 2'b00)
        fail($sformatf("write of 0x%08h to 0x%04h answered 0x%0h", value, address, response));
    endtask

    static task check_register(input logic [15:0] address, input logic [31:0] expected,
                               input logic [31:0] check_mask = 32'hFFFF_FFFF, input logic [1:0] expected_response = 2'b00);
      logic [31:0] value;
      logic [1:0] response;
      axil_read(address, value, response);
      if (response !== expected_response || (value & check_mask) !== (expected & check_mask))
        fail($sformatf("register 0x%04h read 0x%08h response %0d, expected 0x%08h response %0d", address, value,
                       response, expected, expected_response));
    endtask

    static function logic [15:0] ring_register(input int context_id, input int offset);
      return 16'h1000 + 16'(32 * context_id + offset);
    endfunction

    static task ring_setup(input int context_id, input logic [63:0] base, input int log2, input bit enable);
      write_register(ring_register(context_id, 8), 32'd0);
      write_register(ring_register(context_id, 0), base[31:0]);
      write_register(ring_register(context_id, 4), base[63:32]);
      write_register(ring_register(context_id, 12), 32'(ring_write[context_id]));
      ring_read[context_id] = ring_write[context_id];
      ring_base[context_id] = {base[63:6], 6'd0};
      region_base[context_id] = {base[63:6], 6'd0};
      region_bytes[context_id] = longint'(32) << log2;
      last_slot_valid[context_id] = 1'b0;
      write_register(ring_register(context_id, 8), {enable, 27'd0, 4'(log2)});
      ring_config[context_id] = {enable, 27'd0, 4'(log2)};
    endtask

    // Advance RING_READ past every eager packet whose event has been taken.
    static task ring_release(input int context_id);
      logic [15:0] index;
      Packet packet;
      while (eager_order[context_id].size() > 0 && packets[eager_order[context_id][0]].event_seen)
        void'(eager_order[context_id].pop_front());
      if (eager_order[context_id].size() > 0) begin
        packet = packets[eager_order[context_id][0]];
        index = packet.slot;
      end else begin
        index = ring_write[context_id];
      end
      if (index == ring_read[context_id])
        return;
      // The old index stays in the model until the write has surely reached the core.
      ring_read_changing[context_id] = 1'b1;
      write_register(ring_register(context_id, 12), 32'(index));
      wait_cycles(2 * SETTLE);
      ring_read[context_id] = index;
      ring_read_changing[context_id] = 1'b0;
    endtask

    static task check_counters();
      logic [31:0] value;
      logic [1:0] response;
      for (int index = 0; index < COUNTERS; index++) begin
        axil_read(16'h0010 + 16'(4 * index), value, response);
        if (response !== 2'b00 || $isunknown(value) || int'(value) < count_low[index] || int'(value) > count_high[index])
          fail($sformatf("counter at 0x%04h reads %0d, expected %0d to %0d", 16'h0010 + 16'(4 * index), value,
                         count_low[index], count_high[index]));
      end
    endtask

    // RING_DISCARDS against the count of reason 11 discards since the last reset.
    static task check_ring_discards(input string what);
      logic [31:0] value;
      logic [1:0] response;
      axil_read(16'h0028, value, response);
      if (response !== 2'b00 || $isunknown(value) || int'(value) < count_low[COUNT_RING_DISCARDS] ||
          int'(value) > count_high[COUNT_RING_DISCARDS])
        fail($sformatf("%s: RING_DISCARDS reads %0d response %0d, expected %0d to %0d", what, value, response,
                       count_low[COUNT_RING_DISCARDS], count_high[COUNT_RING_DISCARDS]));
    endtask

    // Discards for other reasons leave RING_DISCARDS alone.
    static task read_discards(output logic [31:0] discards, output logic [31:0] ring_discards);
      logic [1:0] response;
      axil_read(16'h001C, discards, response);
      if (response !== 2'b00)
        fail("DISCARDS read failed");
      axil_read(16'h0028, ring_discards, response);
      if (response !== 2'b00)
        fail("RING_DISCARDS read failed");
    endtask

    static task check_other_discards(input logic [31:0] discards_before, input logic [31:0] ring_before,
                                     input string what);
      logic [31:0] discards;
      logic [31:0] ring_discards;
      read_discards(discards, ring_discards);
      if (discards == discards_before)
        fail($sformatf("bench: %s discarded nothing", what));
      if (ring_discards !== ring_before)
        fail($sformatf("%s: RING_DISCARDS moved from %0d to %0d while DISCARDS moved from %0d to %0d", what,
                       ring_before, ring_discards, discards_before, discards));
    endtask

    // COMMANDS
    static task run_command(input logic [127:0] data, output Command command, input bit wait_done = 1'b1);
      int waited;
      data[15:8] = next_tag;
      next_tag = next_tag + 8'd1;
      command = new(data);
      command_queue.push_back(command);
      if (!wait_done)
        return;
      waited = 0;
      while (!command.done) begin
        @(tick);
        waited++;
        if (waited > 4000)
          fail($sformatf("command 0x%032h not completed", data));
      end
    endtask

    static task token_setup(input int token, input logic [35:0] frame, input int page_code, input logic [7:0] gen,
                            input int context_id, input bit valid, input int flip_first = -1, input int flip_second = -1);
      logic [127:0] data;
      Command command;
      data = '0;
      data[3:0] = 4'd1;
      data[26:16] = 11'(token);
      data[67:32] = frame;
      data[71:68] = 4'(page_code);
      data[79:72] = gen;
      data[84:80] = 5'(context_id);
      data[85] = valid;
      if (flip_first >= 0) begin
        data[101:96] = 6'(flip_first);
        data[102] = 1'b1;
      end
      if (flip_second >= 0) begin
        data[109:104] = 6'(flip_second);
        data[110] = 1'b1;
      end
      run_command(data, command);
    endtask

    static function logic [127:0] flow_command(input int flow, input logic [4:0] fields, input logic [15:0] seq,
                                               input logic [7:0] gen, input int context_id, input bit enabled,
                                               input bit diverting);
      logic [127:0] data;
      data = '0;
      data[3:0] = 4'd2;
      data[23:16] = 8'(flow);
      data[28:24] = fields;
      data[47:32] = seq;
      data[55:48] = gen;
      data[60:56] = 5'(context_id);
      data[61] = enabled;
      data[62] = diverting;
      return data;
    endfunction

    static task flow_setup(input int flow, input int context_id, input logic [7:0] gen, input logic [15:0] seq,
                           input bit enabled = 1'b1, input bit diverting = 1'b0);
      Command command;
      run_command(flow_command(flow, 5'h1F, seq, gen, context_id, enabled, diverting), command);
      flow_counts_known[flow] = 1'b1;
    endtask

    static task flow_read(input int flow, output Command command);
      logic [127:0] data;
      data = '0;
      data[3:0] = 4'd3;
      data[23:16] = 8'(flow);
      run_command(data, command);
    endtask

    // PACKETS

    static function logic [35:0] page_alloc(input int page_code);
      logic [35:0] frame;
      frame = 36'(next_frame);
      next_frame = next_frame + (longint'(1) << page_code) + 1;
      return frame;
    endfunction

    static function Packet packet_new(input int flow, input int token, input logic [7:0] gen, input logic [15:0] seq,
                                      input logic [23:0] offset, input logic [15:0] length);
      Packet packet;
      logic [135:0] software;
      logic [255:0] header;
      int count;
      packet = new(packets.size());
      software = {random_word(), random_word()};
      header = make_header(8'(flow), 11'(token), gen, seq, offset, length, software);
      header[23:19] = 5'($urandom);
      header[255:224] = crc32_header(header);
      packet.flits.push_back(header);
      count = (length == 0 || length > 4096) ? 2 : (int'(length) + 31) / 32;
      for (int index = 0; index < count; index++)
        packet.flits.push_back(random_flit());
      packets.push_back(packet);
      return packet;
    endfunction

    static function void packet_queue(input Packet packet);
      flit_t flit;
      for (int index = 0; index < packet.flits.size(); index++) begin
        flit.data = packet.flits[index];
        flit.sop = index == 0;
        flit.eop = index == packet.flits.size() - 1 && packet.last_eop;
        flit.packet = index == 0 ? packet.id : -1;
        link_queue.push_back(flit);
      end
    endfunction

    static function Packet send(input int flow, input int token, input logic [7:0] gen, input logic [15:0] seq,
                                input logic [23:0] offset, input logic [15:0] length);
      Packet packet;
      packet = packet_new(flow, token, gen, seq, offset, length);
      packet_queue(packet);
      return packet;
    endfunction

    // The next packet of a flow in order, with the shadow state kept by the generator.
    static function Packet send_next(input int flow, input int token, input logic [23:0] offset,
                                     input logic [15:0] length);
      Packet packet;
      packet = send(flow, token, shadow_gen[flow], shadow_seq[flow], offset, length);
      void'(flow_rule(shadow_seq[flow], shadow_gen[flow], shadow_diverting[flow], shadow_gen[flow], shadow_seq[flow]));
      return packet;
    endfunction

    static function void send_stray();
      flit_t flit;
      flit.data = random_flit();
      flit.sop = 1'b0;
      flit.eop = $urandom_range(1);
      flit.packet = -1;
      link_queue.push_back(flit);
    endfunction

    static task wait_sent(input int limit = 20000);
      int waited;
      waited = 0;
      while (link_queue.size() > 0 || rx_valid) begin
        @(tick);
        waited++;
        if (waited > limit)
          fail($sformatf("link model could not send its flits (%0d left, %0d credits, %0d returned and not yet spendable)",
                         link_queue.size(), credits, credit_ready.size()));
      end
    endtask

    static function string packet_state(input Packet packet);
      return $sformatf("packet %0d flow %0d token %0d route %0d reason %0d: %0d bytes, %0d slots left, event %0d/%0d",
                       packet.id, packet.flow, packet.token, packet.route, packet.reason, packet.bytes_left,
                       packet.slots_left, packet.event_expected, packet.event_seen);
    endfunction

    static task wait_idle(input int limit = 5000);
      int waited;
      bit busy;
      Packet packet;
      waited = 0;
      wait_sent(limit);
      forever begin
        busy = command_queue.size() > 0 || command_current != null;
        foreach (command_pending[index])
          busy = busy | !command_pending[index].optional;
        for (int index = open_packets.size() - 1; index >= 0; index--) begin
          packet = packets[open_packets[index]];
          if (packet.complete() || packet.optional)
            open_packets.delete(index);
        end
        busy = busy | open_packets.size() > 0;
        if (!busy)
          break;
        wait_cycles(8);
        waited += 8;
        if (waited > limit) begin
          if (open_packets.size() > 0)
            fail($sformatf("not finished: %s", packet_state(packets[open_packets[0]])));
          fail("not finished: a command has no completion event");
        end
      end
    endtask

    // Leftover expectations at the end of a run.
    static task check_nothing_left();
      Packet packet;
      foreach (expect_event[index])
        if (!expect_event[index].optional && !packets[expect_event[index].packet].optional)
          fail($sformatf("event never posted: %s", describe_event(expect_event[index].value)));
      foreach (expect_slot[address]) begin
        packet = packets[expect_slot[address].packet];
        if (!packet.optional)
          fail($sformatf("ring slot 0x%0h never written (%s)", address, packet_state(packet)));
      end
      foreach (expect_byte[address]) begin
        packet = packets[expect_byte[address].packet];
        if (!packet.optional && !(packet.has_other && packet.chosen != expect_byte[address].which))
          fail($sformatf("host byte 0x%0h never written (%s)", address, packet_state(packet)));
      end
    endtask

    static task finish_run();
      wait_idle();
      wait_cycles(40);
      check_nothing_left();
      if (rx_link_up && credits != CREDITS)
        fail($sformatf("the link model holds %0d credits when idle, expected exactly %0d", credits, CREDITS));
      check_counters();
      $display("run %s: %0d contexts, %0d packets, %0d beats, %0d events, %0d commands, %0d cycles", test_name,
               context_count, packets.size() - section_packets, beats_accepted - section_beats,
               events_received - section_events, commands_done - section_commands, cycle - section_start);
      end_section();
    endtask

    // The last run of the simulation passes the bench; any other resets the
    // block for the next, which starts again with start_block.
    static task end_section();
      if (sections.size() == 0) begin
        $display("BENCH PASS");
        $finish;
      end
      next_core_rst_n = 1'b0;
      next_host_rst_n = 1'b0;
      next_cmd_rst_n = 1'b0;
      wait_cycles(DIV4_GRACE + 2);
      hw_ready_percent = 100;
      evt_ready_percent = 100;
      link_gap_percent = 0;
      credit_delay = 0;
      link_stop = 1'b0;
      collect_events = 1'b0;
      collect_writes = 1'b0;
      defer_flow = -1;
      read_hold_ready = 1'b0;
      write_data_hold = 1'b0;
      write_hold_ready = 1'b0;
      axil_aborted = 1'b0;
      probe_packet = -1;
      owed_watch = 1'b0;
      core_reset_edge = -1;
    endtask

    // RESETS
    static task start_block();
      longint release_edge;
      int waited;
      logic [31:0] value;
      logic [1:0] response;
      context_count = 0;
      model_clear();
      for (int flow = 0; flow < 256; flow++)
        flow_beat_packet[flow] = -1;
      for (int context_id = 0; context_id < ALL_CONTEXTS; context_id++) begin
        region_base[context_id] = '0;
        region_bytes[context_id] = 0;
        last_slot[context_id] = '0;
        last_slot_valid[context_id] = 1'b0;
      end
      wait_cycles(4);
      align_at = cycle + 3;
      wait_cycles(16);
      next_core_rst_n = 1'b1;
      next_host_rst_n = 1'b1;
      next_cmd_rst_n = 1'b1;
      release_edge = cycle + 1;
      waited = 0;
      while (rx_link_up !== 1'b1) begin
        @(tick);
        waited++;
        if (waited > 2000)
          fail("rx_link_up did not rise after reset");
      end
      if (cycle - release_edge < 256)
        fail($sformatf("rx_link_up rose %0d cycles after core reset release, before the 256-cycle memory clear",
                       cycle - release_edge));
      checks_on = 1'b1;
      check_register(16'h0000, BLOCK_ID);

      // The runs use contexts below the count and treat the rest as missing.
      axil_read(16'h000C, value, response);
      if (response !== 2'b00 || $isunknown(value) || value < FEWEST_CONTEXTS || value > MOST_CONTEXTS)
        fail($sformatf("CONTEXTS reads 0x%08h response %0d, expected %0d to %0d", value, response,
                       FEWEST_CONTEXTS, MOST_CONTEXTS));
      context_count = int'(value);
      check_register(16'h0004, 32'h0000_0040);
      check_register(16'h0008, 32'h0000_0001, 32'h0000_0003);
      check_register(16'h0028, 32'd0);
    endtask

    // ALIGNMENT IN MID-TRAFFIC
    // The bench's own handshake inputs on the divided-clock ports are held low
    // from a clk_div4 edge until the new phase starts, because the divided edges
    // inside the alignment window are not known.
    static task align_shift(input int shift);
      longint target;
      int waited;
      hold_request = 1'b1;
      hold_edge = -1;
      waited = 0;
      while (hold_edge < 0) begin
        @(tick);
        waited++;
        if (waited > 4000)
          fail("alignment could not quiesce the divided-clock ports");
      end
      target = cycle + 2;
      while ((((target + 8 - anchor) % 4) + 4) % 4 != longint'(shift))
        target++;
      align_at = target;
      while (cycle < align_at + 8)
        @(tick);
      if (hold_request)
        fail("bench: hold not released at the new anchor");
    endtask

    // SHARED SET-UP

    static function logic [63:0] ring_alloc(input int log2);
      logic [63:0] base;
      base = 64'(next_ring_base);
      next_ring_base = next_ring_base + (longint'(32) << log2) + 4096;
      return base;
    endfunction

    // A flow with its own token and page, placed directly.
    static task direct_flow(input int flow, input int token, input int context_id, input int page_code,
                            input logic [7:0] gen = 8'h11);
      token_setup(token, page_alloc(page_code), page_code, gen, context_id, 1'b1);
      flow_setup(flow, context_id, gen, 16'($urandom_range(65535)));
      token_cursor[token] = 0;
    endtask

    // A flow whose every packet goes to its context ring.
    static task eager_flow(input int flow, input int context_id);
      flow_setup(flow, context_id, 8'h5A, 16'd0, 1'b1, 1'b1);
    endtask

    static function Packet send_direct(input int flow, input int token, input int length, input int gap = 0);
      Packet packet;
      packet = send_next(flow, token, 24'(token_cursor[token]), 16'(length));
      token_cursor[token] += length + gap;
      return packet;
    endfunction

    static function Packet send_eager(input int flow, input int length);
      return send(flow, 0, 8'h5A, 16'($urandom_range(65535)), 24'd0, 16'(length));
    endfunction

    static function int rate_percent(input Packet first, input Packet last, input int flits_per_packet);
      longint flits;
      longint cycles;
      flits = longint'(flits_per_packet) * (last.id - first.id);
      cycles = last.header_edge - first.header_edge;
      return int'((100 * flits) / cycles);
    endfunction

    static task wait_command(input Command command);
      int waited;
      waited = 0;
      while (!command.done) begin
        @(tick);
        waited++;
        if (waited > 4000)
          fail($sformatf("command 0x%032h not completed", command.data));
      end
    endtask

    static task wait_header(input Packet packet);
      int waited;
      waited = 0;
      while (!packet.sent) begin
        @(tick);
        waited++;
        if (waited > 20000)
          fail($sformatf("packet %0d never sent", packet.id));
      end
    endtask

    // WORKLOAD
    static task mixed_traffic(input int count);
      Packet packet;
      int choice;
      for (int index = 0; index < count; index++) begin
        choice = $urandom_range(9);
        if (choice < 6)
          packet = send_direct(22 + choice % 3, 12 + choice % 3, $urandom_range(1, 300), $urandom_range(0, 40));
        else
          packet = send_eager(21, $urandom_range(1, 96));
        if (link_queue.size() > 64)
          wait_sent();
      end
      wait_idle();
    endtask

    static task ring_releaser(input int context_id);
      while (releaser_running) begin
        wait_cycles(150);
        ring_release(context_id);
      end
    endtask

    static task test_workload();
      Packet packet;
      Packet first;
      Packet last;
      int direct_rate;
      int eager_rate;
      longint address;
      watchdog_cycles = 30000;
      start_block();
      direct_flow(20, 10, 1, 5);
      direct_flow(22, 12, 1, 6);
      direct_flow(23, 13, 1, 6);
      direct_flow(24, 14, 1, 6);
      ring_setup(2, ring_alloc(12), 12, 1'b1);
      eager_flow(21, 2);

      // DIRECT RATE
      token_cursor[10] = 48;
      for (int index = 0; index < 1000; index++) begin
        packet = send_direct(20, 10, 32);
        if (index == 200)
          first = packet;
        if (index == 800)
          last = packet;
      end
      wait_idle();
      direct_rate = rate_percent(first, last, 2);

      // EAGER RATE
      releaser_running = 1'b1;
      fork
        ring_releaser(2);
      join_none
      for (int index = 0; index < 600; index++) begin
        packet = send_eager(21, 32);
        if (index == 100)
          first = packet;
        if (index == 500)
          last = packet;
      end
      wait_idle();
      releaser_running = 1'b0;
      eager_rate = rate_percent(first, last, 2);

      // FIRST WRITE LATENCY
      // A 64-byte payload at line offset 16 needs the second payload flit for its
      // first line. Both header phases are tried against clk_div2, and again after
      // a one-cycle phase move, which also moves clk_div2 against the flow slots.
      first_write_latency = 0;
      for (int shift = 0; shift < 2; shift++) begin
        for (int trial = 0; trial < 4; trial++) begin
          wait_idle();
          wait_cycles(20);
          while ((((cycle + 2 - anchor) % 2) + 2) % 2 != longint'(trial % 2))
            @(tick);
          token_cursor[13] = ((token_cursor[13] + 127) / 64) * 64 + 16;
          probe_cycles = -1;
          packet = send_direct(23, 13, 64);
          probe_packet = packet.id;
          wait_header(packet);
          address = longint'(packet.address);
          probe_line = address - (address % 64);
          wait_idle();
          if (probe_cycles < 0)
            fail("first line of the latency probe not seen at the host port");
          if (probe_cycles > first_write_latency)
            first_write_latency = probe_cycles;
          probe_packet = -1;
        end
        if (shift == 0)
          align_shift(1);
      end

      // ACTIVITY
      mixed_traffic(400);

      $display("FIGURE direct_rate_pct %0d", direct_rate);
      $display("FIGURE eager_rate_pct %0d", eager_rate);
      $display("FIGURE first_write_cycles %0d", first_write_latency);
      if (direct_rate < 100)
        fail($sformatf("direct rate %0d%%, below 100%%", direct_rate));
      if (eager_rate < 50)
        fail($sformatf("eager rate %0d%%, below 50%%", eager_rate));
      if (first_write_latency > 14)
        fail($sformatf("first write after %0d cycles, more than 14", first_write_latency));
      finish_run();
    endtask

    // MODEL SCENARIO

    static task test_model();
      logic [263:0] record;
      logic [7:0] kind;
      logic [31:0] value;
      logic [1:0] response;
      logic [63:0] line;
      logic [63:0] enables;
      logic [511:0] data;
      logic [127:0] expected;
      flit_t flit;
      Command command;
      bit found;
      int cycles;
      bit in_image [longint];
      watchdog_cycles = 30000;
      for (int index = 0; index < 4096; index++)
        model_stimulus[index] = '0;
      for (int index = 0; index < 1024; index++)
        model_events[index] = '0;
      for (int index = 0; index < 2048; index++)
        model_image[index] = '0;
      $readmemh({cases, "/model_stimulus.hex"}, model_stimulus);
      $readmemh({cases, "/model_events.hex"}, model_events);
      $readmemh({cases, "/model_image.hex"}, model_image);
      if (model_stimulus[0][263:256] === 8'h00 || model_image[0] === '0)
        fail($sformatf("the model scenario files in %s could not be read", cases));
      start_block();
      collect_events = 1'b1;
      collect_writes = 1'b1;
      hw_ready_percent = 90;
      evt_ready_percent = 90;

      for (int index = 0; index < 4096; index++) begin
        record = model_stimulus[index];
        kind = record[263:256];
        if (kind == 8'h00)
          break;
        case (kind)
          8'h10, 8'h11, 8'h12, 8'h13: begin
            flit.data = record[255:0];
            flit.sop = kind[0];
            flit.eop = kind[1];
            flit.packet = -1;
            link_queue.push_back(flit);
          end
          8'h20: begin
            wait_sent();
            command = new(record[127:0]);
            command_queue.push_back(command);
            wait_command(command);
          end
          8'h30: begin
            axil_write(record[47:32], record[31:0], 4'hF, response);
            if (response !== record[49:48])
              fail($sformatf("write of 0x%08h to 0x%04h answered %0d, the model answers %0d", record[31:0],
                             record[47:32], response, record[49:48]));
          end
          8'h31: check_register(record[47:32], record[31:0], 32'hFFFF_FFFF, record[49:48]);
          8'h32: begin
            axil_read(record[47:32], value, response);
            if (response !== 2'b00 || value < record[31:0] || value > record[95:64])
              fail($sformatf("counter at 0x%04h reads %0d, the model allows %0d to %0d", record[47:32], value,
                             record[31:0], record[95:64]));
          end
          8'h40: begin
            wait_sent();
            cycles = int'(record[15:0]);
            wait_cycles(cycles);
          end
          default: fail($sformatf("unknown record type 0x%02h at line %0d of the model stimulus", kind, index));
        endcase
        if (link_queue.size() > 256)
          wait_sent();
      end
      wait_sent();
      wait_cycles(400);

      // EVENTS
      model_missing = 0;
      for (int index = 0; index < 1024; index++) begin
        expected = model_events[index];
        if (expected === '0)
          break;
        found = 1'b0;
        for (int seen = 0; seen < events_seen.size(); seen++) begin
          if (events_seen[seen] === expected) begin
            events_seen.delete(seen);
            found = 1'b1;
            break;
          end
        end
        if (!found) begin
          $display("model event never posted: %s", describe_event(expected));
          model_missing++;
        end
      end
      foreach (events_seen[index])
        $display("event the model does not post: %s", describe_event(events_seen[index]));
      if (model_missing > 0 || events_seen.size() > 0)
        fail($sformatf("%0d model events never posted, %0d events the model does not post", model_missing,
                       events_seen.size()));

      // MEMORY IMAGE
      for (int index = 0; index < 2048; index++) begin
        line = model_image[index][639:576];
        enables = model_image[index][575:512];
        data = model_image[index][511:0];
        if (enables === '0) begin
          if (model_bytes != longint'(model_image[index + 1][575:512]))
            fail($sformatf("%0d bytes written at the host port, the model writes %0d", model_bytes,
                           model_image[index + 1][575:512]));
          break;
        end
        for (int byte_index = 0; byte_index < 64; byte_index++) begin
          if (enables[byte_index]) begin
            in_image[longint'(line) + byte_index] = 1'b1;
            if (!model_memory.exists(longint'(line) + byte_index))
              fail($sformatf("host byte 0x%0h never written", longint'(line) + byte_index));
            if (model_memory[longint'(line) + byte_index] !== data[8*byte_index +: 8])
              fail($sformatf("host byte 0x%0h is 0x%02h, the model has 0x%02h", longint'(line) + byte_index,
                             model_memory[longint'(line) + byte_index], data[8*byte_index +: 8]));
          end
        end
      end
      foreach (model_memory[address])
        if (!in_image.exists(address))
          fail($sformatf("host byte 0x%0h written, which the model never writes", address));
      if (credits != CREDITS)
        fail($sformatf("the link model holds %0d credits when idle, expected %0d", credits, CREDITS));
      $display("run %s: %0d contexts, %0d beats, %0d events, %0d bytes, %0d cycles", test_name, context_count,
               beats_accepted, events_received, model_bytes, cycle - section_start);
      end_section();
    endtask

    // RANDOM TRAFFIC
    static task test_random();
      Packet packet;
      int choice;
      int flow;
      int token;
      int length;
      logic [7:0] gen;
      Command command;
      watchdog_cycles = 36000;
      start_block();
      // Context 0 has a ring of 32 slots, so that its eager packets wrap and
      // bit 3 of its size field is clear.
      ring_setup(0, ring_alloc(5), 5, 1'b1);
      for (int context_id = 1; context_id < 4; context_id++)
        ring_setup(context_id, ring_alloc(11), 11, 1'b1);
      ring_setup(4, ring_alloc(4), 3, 1'b1);
      ring_setup(5, ring_alloc(4), 4, 1'b1);
      for (int index = 0; index < 6; index++)
        direct_flow(30 + index, 200 + index, index % 4, 2, 8'(16 + index));
      eager_flow(36, 4);
      eager_flow(37, 5);
      token_setup(250, page_alloc(0), 0, 8'h10, 0, 1'b0);
      token_setup(251, page_alloc(0), 0, 8'h99, 0, 1'b1);
      token_setup(252, page_alloc(0), 0, 8'h10, 9, 1'b1);
      token_setup(253, page_alloc(0), 10, 8'h10, 0, 1'b1);
      token_setup(254, page_alloc(0), 0, 8'h10, 0, 1'b1, 3, 44);
      token_setup(255, page_alloc(2), 2, 8'h10, 0, 1'b1, 20);
      token_setup(256, page_alloc(2), 2, 8'h10, 0, 1'b1, 61);
      token_cursor[255] = 0;
      token_cursor[256] = 0;
      hw_ready_percent = 70;
      evt_ready_percent = 70;
      link_gap_percent = 10;

      for (int batch = 0; batch < 10; batch++) begin
        for (int index = 0; index < 60; index++) begin
          flow = 30 + $urandom_range(5);
          token = 200 + flow - 30;
          choice = $urandom_range(99);
          length = $urandom_range(9) == 0 ? $urandom_range(1, 1500) : $urandom_range(1, 300);
          if ($urandom_range(199) == 0)
            length = 4096;
          if (choice < 50) begin
            packet = send_direct(flow, token, length, $urandom_range(0, 90));
          end else if (choice < 55) begin
            packet = send(flow, token, shadow_gen[flow], shadow_seq[flow] + 16'd7, 24'(token_cursor[token]), 16'(length));
            void'(flow_rule(shadow_seq[flow], shadow_gen[flow], shadow_diverting[flow], shadow_gen[flow],
                            shadow_seq[flow] + 16'd7));
          end else if (choice < 62) begin
            gen = shadow_gen[flow] + 8'd1;
            packet = send(flow, token, gen, 16'd0, 24'(token_cursor[token]), 16'(length));
            void'(flow_rule(shadow_seq[flow], shadow_gen[flow], shadow_diverting[flow], gen, 16'd0));
          end else if (choice < 65) begin
            packet = packet_new(flow, token, shadow_gen[flow], shadow_seq[flow], 24'(token_cursor[token]), 16'(length));
            choice = $urandom_range(255);
            packet.flits[0][choice] = ~packet.flits[0][choice];
            packet_queue(packet);
          end else if (choice < 68) begin
            packet = send(flow, token, shadow_gen[flow], shadow_seq[flow], 24'd0, $urandom_range(1) ? 16'd0 : 16'd4097 + 16'($urandom_range(60000)));
          end else if (choice < 71) begin
            packet = send(38, token, 8'd0, 16'd0, 24'd0, 16'(length));
          end else if (choice < 80) begin
            token = 250 + $urandom_range(6);
            if (token >= 255)
              token = 255 + (flow & 1);
            packet = send_next(flow, token, 24'(token >= 255 ? token_cursor[token] : 0), 16'(length));
            if (token >= 255)
              token_cursor[token] += length;
          end else if (choice < 83) begin
            packet = packet_new(flow, token, shadow_gen[flow], shadow_seq[flow], 24'(token_cursor[token]), 16'(length));
            void'(flow_rule(shadow_seq[flow], shadow_gen[flow], shadow_diverting[flow], shadow_gen[flow], shadow_seq[flow]));
            token_cursor[token] += length + 16;
            void'(packet.flits.pop_back());
            packet_queue(packet);
            if (packet.flits.size() == 1)
              packet = send_direct(flow, token, $urandom_range(33, 200), 8);
          end else if (choice < 86) begin
            packet = packet_new(flow, token, shadow_gen[flow], shadow_seq[flow], 24'(token_cursor[token]), 16'(length));
            void'(flow_rule(shadow_seq[flow], shadow_gen[flow], shadow_diverting[flow], shadow_gen[flow], shadow_seq[flow]));
            token_cursor[token] += length + 16;
            packet.flits.push_back(random_flit());
            packet_queue(packet);
          end else if (choice < 89) begin
            packet = packet_new(flow, token, shadow_gen[flow], shadow_seq[flow], 24'(token_cursor[token]), 16'(length));
            void'(flow_rule(shadow_seq[flow], shadow_gen[flow], shadow_diverting[flow], shadow_gen[flow], shadow_seq[flow]));
            token_cursor[token] += length + 16;
            packet.last_eop = 1'b0;
            packet_queue(packet);
            packet = send_direct(flow, token, $urandom_range(1, 200), 8);
          end else if (choice < 91) begin
            send_stray();
          end else if (choice < 95) begin
            packet = send_eager(36 + $urandom_range(1), length);
          end else begin
            packet = send(flow, token, shadow_gen[flow], shadow_seq[flow],
                          24'((16384 - length / 2) & 24'hFFFFFF), 16'(length));
            void'(flow_rule(shadow_seq[flow], shadow_gen[flow], shadow_diverting[flow], shadow_gen[flow], shadow_seq[flow]));
          end
          if (link_queue.size() > 48)
            wait_sent();
        end

        // COMMANDS BETWEEN BATCHES
        // Packets of every flow have passed the check before a command changes it.
        wait_sent();
        wait_cycles(2 * SETTLE);
        for (int context_id = 0; context_id < 4; context_id++)
          ring_release(context_id);
        for (int index = 0; index < 6; index++) begin
          flow = 30 + index;
          token = 200 + index;
          if (shadow_diverting[flow] || $urandom_range(3) == 0) begin
            run_command(flow_command(flow, 5'h0F, 16'($urandom_range(65535)), shadow_gen[flow] + 8'd2, index % 4, 1'b1, 1'b0),
                        command);
          end
          if (token_cursor[token] > 8192 || token_word[token][47:40] != shadow_gen[flow] || $urandom_range(2) == 0) begin
            token_setup(token, page_alloc(2), 2, shadow_gen[flow], index % 4, 1'b1,
                        $urandom_range(1) ? int'($urandom_range(63)) : -1);
            token_cursor[token] = 0;
          end
        end
        flow_read(30 + $urandom_range(7), command);
      end

      // TOKEN WRITES FLIPPING BIT 6
      // One flip is corrected and the packet placed, while bits 6 and 50 together
      // are uncorrectable and send the packet to the ring with reason 7.
      wait_idle();
      ring_release(0);
      token_setup(257, page_alloc(0), 0, shadow_gen[30], 0, 1'b1, 6);
      token_setup(258, page_alloc(0), 0, shadow_gen[30], 0, 1'b1, 6, 50);
      token_cursor[257] = 0;
      token_cursor[258] = 0;
      packet = send_direct(30, 257, 64);
      wait_idle();
      if (packet.route != ROUTE_DIRECT)
        fail($sformatf("bench: a token with bit 6 flipped sent packet %0d on route %0d", packet.id, packet.route));
      packet = send_direct(30, 258, 64);
      wait_idle();
      if (packet.route != ROUTE_EAGER || packet.reason != REASON_ECC)
        fail($sformatf("bench: a token with bits 6 and 50 flipped sent packet %0d on route %0d with reason %0d",
                       packet.id, packet.route, packet.reason));
      finish_run();
    endtask

    // COMMANDS AMONG PACKETS
    static function logic [127:0] token_command(input int token, input logic [35:0] frame, input int page_code,
                                                input logic [7:0] gen, input int context_id, input bit valid);
      logic [127:0] data;
      data = '0;
      data[3:0] = 4'd1;
      data[26:16] = 11'(token);
      data[67:32] = frame;
      data[71:68] = 4'(page_code);
      data[79:72] = gen;
      data[84:80] = 5'(context_id);
      data[85] = valid;
      return data;
    endfunction

    // REGISTER RULES
    static task register_rules();
      logic [31:0] value;
      logic [1:0] response;
      axil_write(16'h002C, 32'h1234_5678, 4'hF, response);
      if (response !== 2'b10)
        fail($sformatf("write to unmapped address 0x002C answered %0d, expected SLVERR", response));
      check_register(16'h002C, 32'd0, 32'hFFFF_FFFF, 2'b10);
      check_register(16'h1014, 32'd0, 32'hFFFF_FFFF, 2'b10);

      // contexts without ring registers
      for (int context_id = context_count; context_id < ALL_CONTEXTS; context_id++) begin
        axil_write(ring_register(context_id, 0), 32'hFFFF_FFC0, 4'hF, response);
        if (response !== 2'b10)
          fail($sformatf("write to RING_BASE_LO of context %0d answered %0d, expected SLVERR", context_id, response));
        axil_write(ring_register(context_id, 8), 32'h8000_0004, 4'hF, response);
        if (response !== 2'b10)
          fail($sformatf("write to RING_CONFIG of context %0d answered %0d, expected SLVERR", context_id, response));
        for (int offset = 0; offset <= 16; offset += 4)
          check_register(ring_register(context_id, offset), 32'd0, 32'hFFFF_FFFF, 2'b10);
      end

      // rings that exist are untouched by those writes
      for (int context_id = 0; context_id < context_count; context_id++) begin
        check_register(ring_register(context_id, 0), ring_base[context_id][31:0]);
        check_register(ring_register(context_id, 4), ring_base[context_id][63:32]);
        check_register(ring_register(context_id, 8), ring_config[context_id]);
        check_register(ring_register(context_id, 12), 32'(ring_read[context_id]));
        check_register(ring_register(context_id, 16), 32'(ring_write[context_id]));
      end

      // read-only registers keep their value
      write_register(16'h0000, 32'hFFFF_FFFF);
      write_register(16'h000C, 32'h0000_0000);
      write_register(16'h0028, 32'hFFFF_FFFF);
      check_register(16'h0000, BLOCK_ID);
      check_register(16'h000C, 32'(context_count));
      check_ring_discards("after a write to RING_DISCARDS");

      // byte strobes and the ring base low bits
      axil_write(16'h0004, 32'h0000_1234, 4'b0010, response);
      check_register(16'h0004, 32'h0000_1240, 32'h0000_FFFF);
      write_register(16'h0004, 32'h0000_0040);
      write_register(ring_register(7, 0), 32'hFFFF_FFFF);
      axil_write(ring_register(7, 4), 32'h1234_5678, 4'b0101, response);
      check_register(ring_register(7, 0), 32'hFFFF_FFC0);
      check_register(ring_register(7, 4), 32'h0034_0078);
      write_register(ring_register(7, 0), 32'd0);
      write_register(ring_register(7, 4), 32'd0);

      // RING_READ keeps all 16 bits, and a byte strobe writes its byte alone
      write_register(ring_register(7, 12), 32'h0000_FFFF);
      check_register(ring_register(7, 12), 32'h0000_FFFF);
      write_register(ring_register(7, 12), 32'h0000_8000);
      check_register(ring_register(7, 12), 32'h0000_8000);
      write_register(ring_register(7, 12), 32'h0000_0000);
      axil_write(ring_register(7, 12), 32'h0000_A5C3, 4'b0010, response);
      check_register(ring_register(7, 12), 32'h0000_A500);
      axil_write(ring_register(7, 12), 32'h0000_5AC3, 4'b0001, response);
      check_register(ring_register(7, 12), 32'h0000_A5C3);
      write_register(ring_register(7, 12), 32'(ring_read[7]));

      // a read in the same cycle as a write to the same register sees the old value
      fork
        write_register(16'h0004, 32'h0000_0077);
        axil_read(16'h0004, value, response);
      join
      if (read_address_edge == write_data_edge && read_address_edge >= write_address_edge && value[15:0] !== 16'h0040)
        fail($sformatf("CONTROL read in the cycle of its write returned 0x%08h, not the old value", value));
      if (value[15:0] !== 16'h0040 && value[15:0] !== 16'h0077)
        fail($sformatf("CONTROL read during a write returned 0x%08h", value));
      write_register(16'h0004, 32'h0000_0040);
    endtask

    static task test_commands();
      Packet stream [$];
      Packet packet;
      Command command;
      Command read;
      logic [127:0] data;
      logic [31:0] first_write;
      logic [31:0] second_write;
      logic [1:0] response;
      logic [15:0] first_start;
      logic [15:0] second_start;
      int early;
      int late;
      int checked;
      int moved;
      watchdog_cycles = 30000;
      start_block();
      ring_setup(1, ring_alloc(10), 10, 1'b1);
      ring_setup(2, ring_alloc(10), 10, 1'b1);

      // FLOW WRITE BETWEEN BACK-TO-BACK PACKETS
      // Clearing the counts changes no route, so the count read back afterwards
      // shows that the write landed, and between which packets.
      direct_flow(40, 300, 1, 4, 8'h05);
      flow_counts_known[40] = 1'b0;
      for (int index = 0; index < 40; index++)
        stream.push_back(send_direct(40, 300, 32));
      wait_header(stream[12]);
      run_command(flow_command(40, 5'b10000, 16'd0, 8'd0, 0, 1'b0, 1'b0), command, 1'b0);
      wait_command(command);
      wait_idle();
      early = 0;
      late = 0;
      foreach (stream[index]) begin
        if (stream[index].header_edge < command.accept_edge)
          early++;
        if (stream[index].header_edge > command.done_edge)
          late++;
      end
      if (early == 0)
        fail("bench: the flow write did not land inside the packet stream");
      flow_read(40, read);
      checked = int'(read.result[95:64]);
      if (checked < late || checked > 40 - early || read.result[127:96] != 32'd0)
        fail($sformatf("flow 40 counts %0d checked, %0d failed after a clear among 40 packets (%0d before it, %0d after)",
                       checked, read.result[127:96], early, late));
      flow_packets[40] = 32'(checked);
      flow_counts_known[40] = 1'b1;

      // FLOW WRITE ON AN EAGER STREAM
      // The write moves the flow to another context while its packets stream in.
      // With both host and event ports stalled, the ring write indexes tell how
      // many packets were checked before the write.
      eager_flow(41, 1);
      hw_ready_percent = 0;
      evt_ready_percent = 0;
      first_start = ring_write[1];
      second_start = ring_write[2];
      stream.delete();
      defer_flow = 41;
      for (int index = 0; index < 12; index++)
        stream.push_back(send(41, 0, 8'h5A, 16'(index), 24'd0, 16'd32));
      wait_header(stream[4]);
      run_command(flow_command(41, 5'b00100, 16'd0, 8'd0, 2, 1'b0, 1'b0), command, 1'b0);
      wait_sent();
      while (!command.accepted)
        @(tick);
      wait_cycles(60);
      axil_read(ring_register(1, 16), first_write, response);
      if (response !== 2'b00)
        fail("RING_WRITE read failed");
      axil_read(ring_register(2, 16), second_write, response);
      if (response !== 2'b00)
        fail("RING_WRITE read failed");
      moved = int'(16'(first_write[15:0] - first_start));
      if (moved % 2 != 0 || 16'(second_write[15:0] - second_start) != 16'(24 - moved))
        fail($sformatf("after a context change among 12 eager packets RING_WRITE moved by %0d and %0d",
                       moved, second_write[15:0] - second_start));
      early = 0;
      foreach (stream[index])
        if (stream[index].header_edge < command.accept_edge)
          early++;
      if (moved / 2 < early)
        fail($sformatf("context change took effect ahead of %0d packets checked before it", early - moved / 2));
      resolve_deferred(moved / 2, 5'd1, 5'd2);
      hw_ready_percent = 100;
      evt_ready_percent = 100;
      wait_command(command);
      wait_idle();
      for (int index = 0; index < 4; index++)
        packet = send_eager(41, 40);
      wait_idle();
      flow_read(41, read);

      // TOKEN WRITE BETWEEN PACKETS OF A STREAM
      // Each packet in the window is placed whole through the old or the new page.
      direct_flow(42, 301, 1, 4, 8'h05);
      stream.delete();
      for (int index = 0; index < 30; index++)
        stream.push_back(send_direct(42, 301, 64));
      wait_header(stream[12]);
      token_window_armed[301] = 1'b1;
      run_command(token_command(301, page_alloc(4), 4, 8'h05, 1, 1'b1), command, 1'b0);
      wait_command(command);
      wait_idle();
      for (int index = 0; index < 4; index++)
        packet = send_direct(42, 301, 64);
      wait_idle();

      // TOKEN INVALIDATE WITH THE HOST PORT STALLED
      direct_flow(43, 302, 1, 4, 8'h05);
      hw_ready_percent = 0;
      for (int index = 0; index < 8; index++)
        packet = send_direct(43, 302, 100, 20);
      wait_sent();
      wait_cycles(50);
      run_command(token_command(302, page_alloc(0), 0, 8'h05, 1, 1'b0), command, 1'b0);
      wait_cycles(300);
      if (!command.accepted)
        fail("token write not accepted while the host port was stalled");
      if (command.done)
        fail("token invalidate completed while writes of its packets were still held at the host port");
      hw_ready_percent = 100;
      wait_command(command);
      wait_idle();
      packet = send_direct(43, 302, 40);
      wait_idle();
      if (packet.route != ROUTE_EAGER || packet.reason != REASON_INVALID)
        fail("bench: expected the packet after the invalidate to go eager");

      // SEQUENCE AND GENERATION WRAP
      direct_flow(44, 303, 1, 4, 8'hFF);
      flow_setup(44, 1, 8'hFF, 16'hFFFE);
      for (int index = 0; index < 3; index++)
        packet = send_direct(44, 303, 48);
      packet = send(44, 303, 8'h00, 16'd0, 24'd0, 16'd48);
      wait_idle();
      if (packet.route != ROUTE_EAGER || packet.reason != REASON_TOKEN_GEN)
        fail("bench: expected the rollover to generation 0 to pass the flow check");
      flow_read(44, read);

      // PAGE SIZE LIMITS
      direct_flow(45, 304, 1, 9);
      direct_flow(46, 305, 1, 0);
      packet = send_next(45, 304, 24'h20_0000 - 24'd40, 16'd40);
      packet = send_next(45, 304, 24'h20_0000 - 24'd39, 16'd40);
      packet = send_next(46, 305, 24'd4095, 16'd1);
      packet = send_next(46, 305, 24'd4095, 16'd2);
      wait_idle();

      // FLOW WRITE DURING A STREAM OF ANOTHER FLOW
      // Two-flit packets use every flow slot, so the write gets one only if the
      // block holds back credits for it. Its event must come while the stream runs.
      direct_flow(47, 306, 1, 4, 8'h05);
      stream.delete();
      for (int index = 0; index < 300; index++)
        stream.push_back(send_direct(47, 306, 32));
      wait_header(stream[20]);
      run_command(flow_command(48, 5'h1F, 16'd7, 8'h33, 1, 1'b1, 1'b0), command, 1'b0);
      wait_command(command);
      flow_counts_known[48] = 1'b1;
      wait_idle();
      if (command.done_edge >= stream[stream.size() - 1].header_edge)
        fail($sformatf("flow write accepted at edge %0d during a stream of two-flit packets completed at edge %0d, not before the last header at edge %0d",
                       command.accept_edge, command.done_edge, stream[stream.size() - 1].header_edge));
      $display("flow write during a two-flit stream completed %0d cycles after acceptance, %0d before the last header",
               command.done_edge - command.accept_edge, stream[stream.size() - 1].header_edge - command.done_edge);
      flow_read(48, read);

      // FLOW WRITE JUST AHEAD OF A HEADER OF ITS FLOW
      // The header delays cover the command's way into the core, so that some
      // headers come one to three cycles after the core takes the write.
      headers_after_write = 0;
      for (int delay = 1; delay <= 12; delay++)
        write_then_header(50 + delay, 310 + delay, delay);
      if (headers_after_write == 0)
        fail("bench: no header was checked after the flow write, so the delays missed the core's acceptance");

      register_rules();

      // OTHER OPCODES
      for (int opcode = 0; opcode < 16; opcode += 5) begin
        data = random_word();
        data[3:0] = 4'(opcode == 0 ? 0 : opcode + 3);
        run_command(data, command);
      end
      flow_read(99, read);
      flow_read(40, read);
      finish_run();
    endtask

    // The write moves the flow to context 2 while its token stays in context 1.
    // Both orders are allowed for a header taken this close after the accepting
    // edge, and the ring write index shows which one the block took.
    static task write_then_header(input int flow, input int token, input int delay);
      Packet packet;
      Command command;
      Command read;
      logic [31:0] ring_index;
      logic [15:0] start;
      logic [1:0] response;
      int moved;
      direct_flow(flow, token, 1, 4, 8'h05);
      wait_idle();
      hw_ready_percent = 0;
      start = ring_write[2];
      defer_flow = flow;
      packet = send_direct(flow, token, 32);
      run_command(flow_command(flow, 5'b00100, 16'd0, 8'd0, 2, 1'b0, 1'b0), command, 1'b0);
      link_gate = command;
      link_gate_delay = delay;
      wait_sent();
      link_gate = null;
      if (packet.header_edge != command.accept_edge + longint'(delay))
        fail($sformatf("bench: header taken at edge %0d for a command accepted at edge %0d, expected %0d later",
                       packet.header_edge, command.accept_edge, delay));
      wait_cycles(60);
      axil_read(ring_register(2, 16), ring_index, response);
      if (response !== 2'b00)
        fail("RING_WRITE read failed");
      moved = int'(16'(ring_index[15:0] - start));
      if (moved != 0 && moved != 2)
        fail($sformatf("a packet taken %0d cycles after a context write moved RING_WRITE by %0d", delay, moved));
      if (moved == 0) begin
        $display("header %0d cycles after a flow write was checked before it", delay);
      end else begin
        $display("header %0d cycles after a flow write was checked after it", delay);
        headers_after_write++;
      end
      resolve_deferred(moved == 0 ? 1 : 0, 5'd1, 5'd2);
      hw_ready_percent = 100;
      wait_command(command);
      wait_idle();
      packet = send_direct(flow, token, 32);
      packet = send_direct(flow, token, 32);
      wait_idle();
      if (packet.route != ROUTE_EAGER || packet.reason != REASON_CONTEXT)
        fail("bench: expected packets after the context write to go eager");
      flow_read(flow, read);
    endtask

    // EVENT QUEUE FULL

    static task owed_monitor();
      int owed;
      forever begin
        @(tick);
        if (owed_watch) begin
          owed = command_pending.size();
          foreach (expect_event[index])
            if (!expect_event[index].optional)
              owed++;
          if (owed > events_owed_max)
            events_owed_max = owed;
        end
      end
    endtask

    static task error_traffic(input int count);
      Packet packet;
      int choice;
      for (int index = 0; index < count; index++) begin
        choice = $urandom_range(2);
        if (choice == 0) begin
          packet = packet_new(50, 310, 8'h01, 16'd0, 24'd0, 16'd0);
          while (packet.flits.size() > 1)
            void'(packet.flits.pop_back());
          packet_queue(packet);
        end else if (choice == 1) begin
          packet = send(51, 310, 8'h01, 16'(index), 24'd0, 16'd40);
        end else begin
          packet = send_next(50, 310, 24'd0, 16'd32);
        end
      end
    endtask

    static task test_events_full();
      Command command;
      longint stalled;
      logic [31:0] discards_before;
      logic [31:0] ring_before;
      watchdog_cycles = 20000;
      start_block();
      fork
        owed_monitor();
      join_none
      ring_setup(3, ring_alloc(10), 10, 1'b1);
      token_setup(310, page_alloc(0), 0, 8'h01, 3, 1'b1, 7, 30);
      flow_setup(50, 3, 8'h01, 16'd0);
      read_discards(discards_before, ring_before);
      evt_ready_percent = 0;
      owed_watch = 1'b1;
      stalled = zero_credit_cycles;
      error_traffic(200);
      wait_cycles(1500);
      if (zero_credit_cycles - stalled < 500)
        fail("link credits were not held back while the event queue was full");
      run_command(flow_command(52, 5'h1F, 16'd9, 8'd9, 0, 1'b1, 1'b0), command, 1'b0);
      wait_cycles(300);
      $display("events owed at most %0d with evt_ready low", events_owed_max);
      if (events_owed_max > EVENT_SLOTS + 1)
        fail($sformatf("%0d events owed while the queue holds %0d", events_owed_max, EVENT_SLOTS));
      evt_ready_percent = 100;
      owed_watch = 1'b0;
      wait_command(command);
      wait_idle();
      evt_ready_percent = 20;
      owed_watch = 1'b1;
      error_traffic(150);
      wait_sent();
      evt_ready_percent = 100;
      wait_idle();
      if (events_owed_max > EVENT_SLOTS + 1)
        fail($sformatf("%0d events owed while the queue holds %0d", events_owed_max, EVENT_SLOTS));
      check_other_discards(discards_before, ring_before, "error traffic with evt_ready low");
      finish_run();
    endtask

    // CORE RESET
    static task core_reset_pulse(input int length);
      core_reset_begin();
      wait_cycles(length - DIV4_GRACE - 1);
      core_reset_end();
    endtask

    // Asserts core_rst_n at the next edge and returns DIV4_GRACE + 1 edges later.
    static task core_reset_begin();
      next_core_rst_n = 1'b0;
      @(tick);
      link_stop = 1'b1;
      core_reset_edge = cycle + 1;
      late_reset_beats = 0;
      mark_in_flight(cycle + DIV4_GRACE);
      foreach (command_pending[index])
        command_pending[index].optional = 1'b1;
      model_clear();
      for (int context_id = 0; context_id < ALL_CONTEXTS; context_id++)
        last_slot_valid[context_id] = 1'b0;
      wait_cycles(DIV4_GRACE);
      for (int index = command_pending.size() - 1; index >= 0; index--)
        if (command_pending[index].optional)
          command_pending.delete(index);
      purge_expired();
    endtask

    static task core_reset_end();
      next_core_rst_n = 1'b1;
      @(tick);
    endtask

    static task wait_link_up(input longint release_edge);
      int waited;
      waited = 0;
      while (!link_was_up || link_up_edge <= release_edge) begin
        @(tick);
        waited++;
        if (waited > 2000)
          fail("rx_link_up did not rise after the core reset");
      end
      if (link_up_edge - release_edge < 256)
        fail($sformatf("rx_link_up rose %0d cycles after release, before the 256-cycle memory clear",
                       link_up_edge - release_edge));
    endtask

    // SHIFT MODE WITH SCAN_EN LOW
    // clk is stopped high one edge after a common rising edge of the divided
    // clocks, where clk and clk_div4 are high, so a clock select that failed to
    // switch would hold its net high instead of passing scan_clk. Note that the
    // block's register reads and commands fail in shift mode if clk stops at any
    // other phase.
    static task shift_section();
      Command command;
      Packet packet;
      longint start;
      int read_cycles;
      int command_cycles;
      int packet_cycles;
      int credits_before;
      wait_idle();
      wait_cycles(8);
      while (!is_div_edge(cycle - 1, 4))
        @(tick);
      clock_hold = 1'b1;
      shift_first = cycle + 1;
      shift_last = -1;
      shift_request = 1'b1;

      // REGISTERS ON CLK_DIV2
      start = cycle;
      check_register(16'h0000, BLOCK_ID);
      read_cycles = int'(cycle - start);
      write_register(16'h0004, 32'h0000_0123);
      check_register(16'h0004, 32'h0000_0123);

      // COMMANDS ON CLK_DIV4
      start = cycle;
      flow_setup(40, 3, 8'h21, 16'd7);
      command_cycles = int'(cycle - start);
      flow_read(40, command);

      // LINK CREDITS AND EVENTS
      credits_before = credits_since_up;
      start = cycle;
      packet = send(40, 5, 8'h21, 16'd7, 24'd0, 16'd40);
      wait_idle();
      packet_cycles = int'(cycle - start);
      if (packet.route != ROUTE_DISCARD || packet.reason != REASON_RING)
        fail("bench: expected the shift-mode packet to be discarded for its disabled ring");
      wait_cycles(8);
      if (credits_since_up - credits_before != packet.flits.size())
        fail($sformatf("%0d credits returned in shift mode for a packet of %0d flits", credits_since_up - credits_before,
                       packet.flits.size()));
      if (credits != CREDITS)
        fail($sformatf("the link model holds %0d credits after the shift-mode packet", credits));
      check_counters();
      if (clk !== 1'b1 || !scan_mode)
        fail("bench: clk did not stay stopped in shift mode");
      $display("shift mode: register read in %0d, flow write in %0d, packet to its event in %0d scan_clk cycles",
               read_cycles, command_cycles, packet_cycles);
      if (read_cycles > 16 || command_cycles > 40 || packet_cycles > 80)
        fail("shift mode: transfers slower than the scan_clk domains allow");

      // BACK TO FUNCTIONAL MODE
      // The block is reset and the divided clocks aligned again before
      // functional traffic resumes, as after a scan test.
      next_core_rst_n = 1'b0;
      next_host_rst_n = 1'b0;
      next_cmd_rst_n = 1'b0;
      wait_cycles(DIV4_GRACE + 2);
      shift_last = cycle + 1;
      shift_request = 1'b0;
      anchor_valid = 1'b0;
      anchor_before_valid = 1'b0;
      @(tick);
      @(tick);
      if (scan_mode || clock_hold)
        fail("bench: shift mode not left");
      start_block();
    endtask

    static task test_core_reset();
      Packet packet;
      Packet stream [$];
      Command command;
      logic [31:0] value;
      logic [1:0] response;
      longint release_edge;
      int waited;
      watchdog_cycles = 30000;
      start_block();
      shift_section();
      ring_setup(1, ring_alloc(10), 10, 1'b1);
      direct_flow(60, 320, 1, 4, 8'h03);
      eager_flow(61, 1);
      write_register(16'h0004, 32'h0000_0100);
      eager_flow(63, 7);
      packet = send_eager(63, 40);
      wait_idle();
      check_ring_discards("before the core reset");

      // RESET IN MID-TRAFFIC WITH A BEAT HELD AT THE HOST PORT
      for (int index = 0; index < 160; index++)
        stream.push_back(index % 2 == 0 ? send_direct(60, 320, 96) : send_eager(61, 32));
      wait_header(stream[80]);
      hw_ready_percent = 0;
      waited = 0;
      while (s_hw_valid !== 1'b1) begin
        @(tick);
        if (++waited > 200)
          fail("no beat presented at the host port before the core reset");
      end
      flow_read(60, command);
      core_reset_pulse(30);
      release_edge = cycle;
      axil_read(16'h0008, value, response);
      if (response !== 2'b00 || value[1:0] !== 2'b10)
        fail($sformatf("STATUS reads 0x%08h during the memory clear, expected link down and clear in progress", value));
      wait_link_up(release_edge);
      hw_ready_percent = 100;
      wait_cycles(60);
      if (credits != CREDITS)
        fail($sformatf("%0d credits returned after rx_link_up rose, expected exactly %0d", credits, CREDITS));
      check_register(16'h0028, 32'd0);
      check_register(16'h0004, 32'h0000_0040);
      check_register(16'h000C, 32'(context_count));
      check_register(ring_register(1, 8), 32'h0000_0000);
      check_register(16'h0008, 32'h0000_0001, 32'h0000_0003);
      flow_read(60, command);
      link_stop = 1'b0;
      wait_idle();
      check_counters();

      // MEMORY CLEAR
      // The token written before the reset must read back invalid, with clean check bits.
      ring_setup(1, ring_alloc(10), 10, 1'b1);
      flow_setup(60, 1, 8'h03, 16'd0);
      packet = send(60, 320, 8'h03, 16'd0, 24'd0, 16'd64);
      wait_idle();
      if (packet.route != ROUTE_EAGER || packet.reason != REASON_INVALID)
        fail("bench: expected the cleared token to send the packet eager");
      check_counters();

      // SECOND RESET AND A HEADER IN THE FIRST CYCLE
      direct_flow(60, 321, 1, 4, 8'h03);
      for (int index = 0; index < 60; index++)
        packet = index % 3 == 0 ? send_eager(61, 64) : send_direct(60, 321, 64);
      wait_header(packet);
      core_reset_pulse(12);
      release_edge = cycle;
      packet = send(62, 0, 8'd0, 16'd0, 24'd0, 16'd32);
      link_stop = 1'b0;
      wait_link_up(release_edge);
      wait_header(packet);
      if (packet.header_edge != first_credit_edge + 1)
        fail($sformatf("header sampled at edge %0d, the first credit came at edge %0d", packet.header_edge,
                       first_credit_edge));
      wait_idle();
      finish_run();
    endtask

    // HOST RESET
    static task test_host_reset();
      Packet packet;
      Packet stream [$];
      logic [31:0] value;
      logic [1:0] response;
      longint stalled;
      int waited;
      watchdog_cycles = 30000;
      start_block();
      ring_setup(1, ring_alloc(10), 10, 1'b1);
      direct_flow(62, 321, 1, 5);
      direct_flow(63, 322, 1, 5);
      eager_flow(64, 1);
      hw_ready_percent = 80;
      for (int index = 0; index < 360; index++) begin
        case (index % 3)
          0: stream.push_back(send_direct(62, 321, $urandom_range(1, 200), $urandom_range(0, 3) * 16));
          1: stream.push_back(send_direct(63, 322, 32));
          default: stream.push_back(send_eager(64, $urandom_range(1, 64)));
        endcase
      end
      wait_header(stream[100]);

      // A read waits for its response when the reset comes.
      read_hold_ready = 1'b1;
      fork
        axil_read(16'h0000, value, response);
      join_none
      waited = 0;
      while (s_rvalid !== 1'b1) begin
        @(tick);
        if (++waited > 100)
          fail("the held AXI4-Lite read was not answered");
      end
      next_host_rst_n = 1'b0;
      stalled = zero_credit_cycles;
      wait_cycles(1000);
      if (zero_credit_cycles - stalled < 300)
        fail("link credits were not held back while the host port was in reset");
      read_hold_ready = 1'b0;
      next_host_rst_n = 1'b1;
      @(tick);
      axil_aborted = 1'b0;
      check_register(16'h000C, 32'(context_count));
      write_register(16'h0004, 32'h0000_0080);
      check_register(16'h0004, 32'h0000_0080);
      write_register(16'h0004, 32'h0000_0040);
      wait_idle();
      finish_run();
    endtask

    // COMMAND RESET
    static task test_cmd_reset();
      Packet packet;
      Packet queued [$];
      Command command;
      Command read;
      watchdog_cycles = 20000;
      start_block();
      ring_setup(1, ring_alloc(10), 10, 1'b1);
      eager_flow(72, 1);
      direct_flow(71, 323, 1, 4);

      // EVENTS QUEUED BEFORE THE RESET
      evt_ready_percent = 0;
      for (int index = 0; index < 20; index++)
        queued.push_back(send(70, 0, 8'd0, 16'(index), 24'd0, 16'd40));
      wait_sent();
      wait_cycles(200);
      foreach (queued[index]) begin
        queued[index].optional = 1'b1;
        for (int entry = expect_event.size() - 1; entry >= 0; entry--)
          if (expect_event[entry].packet == queued[index].id)
            expect_event.delete(entry);
      end

      // A COMMAND ACCEPTED BEFORE THE RESET
      run_command(flow_command(71, 5'b00001, 16'd500, 8'd0, 0, 1'b0, 1'b0), command, 1'b0);
      while (!command.accepted)
        @(tick);
      next_cmd_rst_n = 1'b0;
      @(tick);
      command.optional = 1'b1;
      for (int index = 0; index < 20; index++) begin
        packet = index % 2 == 0 ? packet_new(70, 0, 8'd0, 16'(index), 24'd0, 16'd40)
                                : packet_new(72, 0, 8'h5A, 16'(index), 24'd0, 16'd40);
        packet.optional = 1'b1;
        packet_queue(packet);
      end
      wait_cycles(40);
      next_cmd_rst_n = 1'b1;
      evt_ready_percent = 100;
      run_command({104'd0, 8'd71, 8'd0, 4'd0, 4'd3}, read, 1'b0);
      wait_cycles(2 * SETTLE);
      foreach (open_packets[index])
        if (packets[open_packets[index]].header_edge <= cycle)
          packets[open_packets[index]].optional = 1'b1;
      foreach (expect_event[index])
        expect_event[index].optional = expect_event[index].optional | packets[expect_event[index].packet].optional;
      wait_command(read);

      // EVENTS AFTER THE RESET
      for (int index = 0; index < 30; index++)
        packet = index % 3 == 0 ? send(70, 0, 8'd0, 16'(1000 + index), 24'd0, 16'd40)
                                : (index % 3 == 1 ? send_eager(72, 40) : send_direct(71, 323, 80));
      wait_idle();
      finish_run();
    endtask

    // ALIGNMENT IN MID-TRAFFIC

    static task traffic_loop();
      Packet packet;
      int choice;
      while (traffic_running) begin
        if (link_queue.size() < 24) begin
          choice = $urandom_range(3);
          if (choice < 3)
            packet = send_direct(80 + choice, 330 + choice, $urandom_range(1, 200), $urandom_range(1) * $urandom_range(0, 80));
          else
            packet = send_eager(83, $urandom_range(1, 100));
        end
        @(tick);
      end
    endtask

    static task test_align();
      Command command;
      longint host_before;
      longint command_before;
      int shifts [8];
      watchdog_cycles = 20000;
      shifts = '{1, 2, 3, 0, 3, 2, 1, 0};
      start_block();
      ring_setup(2, ring_alloc(12), 12, 1'b1);
      for (int index = 0; index < 3; index++)
        direct_flow(80 + index, 330 + index, 1, 6);
      eager_flow(83, 2);
      flow_setup(84, 3, 8'h44, 16'd1234);
      traffic_running = 1'b1;
      releaser_running = 1'b1;
      fork
        traffic_loop();
        ring_releaser(2);
      join_none
      for (int pulse = 0; pulse < 8; pulse++) begin
        wait_cycles(150);
        host_before = host_changes;
        command_before = command_changes;
        align_shift(shifts[pulse]);
        flow_read(84, command);
        wait_cycles(100);
        if (host_changes == host_before || command_changes == command_before)
          fail($sformatf("no port output changed after pulse %0d, so its phase went unchecked", pulse));
      end
      traffic_running = 1'b0;
      wait_idle();
      releaser_running = 1'b0;
      finish_run();
    endtask

    // LINE STRADDLING
    static function int next_line(input int offset, input int line_offset);
      return ((offset + 255) / 256) * 256 + line_offset;
    endfunction

    static task test_straddle();
      Packet packet;
      Packet first;
      Packet last;
      Packet trailing;
      Packet waiting [$];
      int open_flows [5] = '{85, 86, 88, 89, 91};
      int open_tokens [5] = '{340, 341, 343, 344, 345};
      int rate;
      int flow;
      int elapsed;
      watchdog_cycles = 30000;
      start_block();
      direct_flow(85, 340, 1, 6);
      direct_flow(86, 341, 1, 6);
      direct_flow(87, 342, 1, 4);

      // ALTERNATING FLOWS, EVERY PAYLOAD STRADDLING A LINE
      for (int length = 64; length <= 96; length += 32) begin
        for (int index = 0; index < 150; index++) begin
          flow = index % 2;
          token_cursor[340 + flow] = next_line(token_cursor[340 + flow], 48);
          packet = send_direct(85 + flow, 340 + flow, length);
        end
        wait_idle();
      end

      // TWO INTERLEAVED CONTIGUOUS FLOWS
      token_cursor[340] = next_line(token_cursor[340], 48);
      token_cursor[341] = next_line(token_cursor[341], 16);
      for (int index = 0; index < 600; index++) begin
        packet = send_direct(85 + index % 2, 340 + index % 2, 32);
        if (index == 100)
          first = packet;
        if (index == 500)
          last = packet;
      end
      wait_idle();
      rate = rate_percent(first, last, 2);
      $display("FIGURE interleaved_rate_pct %0d", rate);
      if (rate < 50)
        fail($sformatf("two interleaved contiguous flows ran at %0d%%, below the 50%% of two beats per packet", rate));

      // RANDOM OFFSETS AND LENGTHS
      hw_ready_percent = 60;
      for (int index = 0; index < 300; index++) begin
        flow = $urandom_range(2);
        packet = send_direct(85 + flow, 340 + flow, $urandom_range(1, 400), $urandom_range(1) * $urandom_range(0, 100));
        if (link_queue.size() > 64)
          wait_sent();
      end
      wait_idle();
      hw_ready_percent = 100;

      // OPEN LINE FLUSH
      write_register(16'h0004, 32'd300);
      check_register(16'h0004, 32'd300);
      wait_cycles(20);
      token_cursor[342] = next_line(token_cursor[342], 0);
      packet = send_direct(87, 342, 100);
      wait_idle();
      elapsed = int'(packet.done_edge - (packet.header_edge + 4));
      if (elapsed < 280 || elapsed > 360)
        fail($sformatf("an open line was written %0d cycles after its packet ended, with flush_cycles at 300", elapsed));
      write_register(16'h0004, 32'd0);
      wait_cycles(20);
      token_cursor[342] = next_line(token_cursor[342], 0);
      packet = send_direct(87, 342, 100);
      wait_idle();
      elapsed = int'(packet.done_edge - (packet.header_edge + 4));
      if (elapsed > 40)
        fail($sformatf("an open line was written %0d cycles after its packet ended, with flush_cycles at 0", elapsed));

      // EAGER PACKET BEHIND AN OPEN LINE
      // The eager packet is out of sequence but its offset continues the open
      // line, and no direct packet follows, so only the timer can write the line.
      ring_setup(1, ring_alloc(6), 6, 1'b1);
      write_register(16'h0004, 32'd300);
      wait_cycles(20);
      token_cursor[342] = next_line(token_cursor[342], 0);
      packet = send_direct(87, 342, 100);
      trailing = send(87, 342, shadow_gen[87], shadow_seq[87] + 16'd7, 24'(token_cursor[342]), 16'd40);
      void'(flow_rule(shadow_seq[87], shadow_gen[87], shadow_diverting[87], shadow_gen[87], shadow_seq[87] + 16'd7));
      wait_idle();
      if (trailing.route != ROUTE_EAGER)
        fail($sformatf("bench: the packet behind the open line took route %0d, not eager", trailing.route));
      elapsed = int'(packet.done_edge - (packet.header_edge + 4));
      if (elapsed < 280 || elapsed > 360)
        fail($sformatf("an open line with an eager packet of its flow behind it was written %0d cycles %s",
                       elapsed, "after its packet ended, with flush_cycles at 300"));

      // EAGER PACKET WITH THE OPEN-LINE TABLE FULL
      // Five direct flows fill the line under assembly and the four entries. The
      // eager packet of another flow needs no entry, so each line must wait for
      // its flow's next packet. Flow 87 diverts after the packet above.
      direct_flow(88, 343, 1, 4);
      direct_flow(89, 344, 1, 4);
      direct_flow(91, 345, 1, 4);
      eager_flow(90, 1);
      write_register(16'h0004, 32'd2000);
      wait_cycles(20);
      waiting.delete();
      foreach (open_flows[index]) begin
        token_cursor[open_tokens[index]] = next_line(token_cursor[open_tokens[index]], 0);
        waiting.push_back(send_direct(open_flows[index], open_tokens[index], 100));
      end
      trailing = send_eager(90, 100);
      wait_sent();
      wait_cycles(200);
      foreach (waiting[index]) begin
        if (waiting[index].route != ROUTE_DIRECT)
          fail($sformatf("bench: expected a direct packet: %s", packet_state(waiting[index])));
        if (waiting[index].complete())
          fail($sformatf("the open line of flow %0d was written %0d cycles after its packet's header, %s",
                         open_flows[index], waiting[index].done_edge - waiting[index].header_edge,
                         "with flush_cycles at 2000, four other open lines and only an eager packet behind them"));
      end
      foreach (open_flows[index])
        packet = send_direct(open_flows[index], open_tokens[index], 64);
      wait_idle();
      if (trailing.route != ROUTE_EAGER)
        fail($sformatf("bench: the eager packet behind the open lines took route %0d", trailing.route));
      write_register(16'h0004, 32'h0000_0040);
      finish_run();
    endtask

    // RING FULL AND BAD CRC
    // A one-flit packet of flow 85, then two-flit packets of flows 86 and 87,
    // one of them with a wrong CRC, all back to back.
    static task crc_behind_short(input int bad, input bit shift);
      Packet short_packet;
      Packet middle;
      Packet last;
      Packet packet;
      Command read;
      wait_idle();
      wait_cycles(4);
      while (cycle % 2 != 0)
        @(tick);
      if (shift)
        send_stray();
      short_packet = packet_new(85, 360, shadow_gen[85], shadow_seq[85], 24'(token_cursor[360]), 16'd32);
      void'(short_packet.flits.pop_back());
      void'(flow_rule(shadow_seq[85], shadow_gen[85], shadow_diverting[85], shadow_gen[85], shadow_seq[85]));
      token_cursor[360] += 32;
      middle = packet_new(86, 361, shadow_gen[86], shadow_seq[86], 24'(token_cursor[361]), 16'd32);
      last = packet_new(87, 362, shadow_gen[87], shadow_seq[87], 24'(token_cursor[362]), 16'd32);
      if (bad == 0)
        middle.flits[0][230] = ~middle.flits[0][230];
      else
        last.flits[0][230] = ~last.flits[0][230];
      if (bad != 0) begin
        void'(flow_rule(shadow_seq[86], shadow_gen[86], shadow_diverting[86], shadow_gen[86], shadow_seq[86]));
        token_cursor[361] += 32;
      end
      if (bad == 0) begin
        void'(flow_rule(shadow_seq[87], shadow_gen[87], shadow_diverting[87], shadow_gen[87], shadow_seq[87]));
        token_cursor[362] += 32;
      end
      packet_queue(short_packet);
      packet_queue(middle);
      packet_queue(last);
      wait_idle();
      if (middle.header_edge != short_packet.header_edge + 1 || last.header_edge != short_packet.header_edge + 3)
        fail($sformatf("bench: headers at edges %0d, %0d and %0d are not back to back",
                       short_packet.header_edge, middle.header_edge, last.header_edge));
      if ((bad == 0 ? middle.route : last.route) != ROUTE_DISCARD || (bad == 0 ? last.route : middle.route) != ROUTE_DIRECT)
        fail("bench: expected the bad-CRC packet discarded and the other placed");
      flow_read(86, read);
      flow_read(87, read);
      packet = send_direct(86, 361, 64);
      packet = send_direct(87, 362, 64);
      wait_idle();
      if (packet.route != ROUTE_DIRECT)
        fail("bench: expected the packets after the bad CRC to be placed");
    endtask

    static task test_ring_full();
      Packet stream [$];
      Packet packet;
      Packet first;
      Packet last;
      Command command;
      int rate;
      int context_id;
      logic [1:0] response;
      logic [31:0] discards_before;
      logic [31:0] ring_before;
      watchdog_cycles = 20000;
      start_block();
      ring_setup(3, ring_alloc(4), 4, 1'b1);
      ring_setup(4, ring_alloc(10), 10, 1'b1);
      eager_flow(90, 3);
      eager_flow(92, 4);
      direct_flow(91, 350, 1, 5);

      // FILL ONE RING
      for (int index = 0; index < 12; index++)
        packet = send_eager(90, 32);
      wait_idle();
      if (packet.route != ROUTE_DISCARD)
        fail("bench: expected the ring to be full");
      check_ring_discards("after a ring filled");

      // DIRECT TRAFFIC BESIDE THE FULL RING
      token_cursor[350] = 48;
      for (int index = 0; index < 300; index++) begin
        stream.push_back(send_direct(91, 350, 32));
        stream.push_back(send_direct(91, 350, 32));
        stream.push_back(send_eager(90, 32));
      end
      first = stream[150];
      last = stream[750];
      wait_idle();
      rate = rate_percent(first, last, 2);
      $display("link rate %0d%% with one ring full", rate);
      if (rate < 90)
        fail($sformatf("direct traffic beside a full ring ran at %0d%%", rate));

      // EAGER TRAFFIC OF ANOTHER CONTEXT
      for (int index = 0; index < 150; index++) begin
        packet = send_eager(92, 32);
        packet = send_eager(90, 32);
      end
      wait_idle();

      // SPACE RETURNS
      ring_release(3);
      for (int index = 0; index < 6; index++)
        packet = send_eager(90, 32);
      wait_idle();
      if (packet.route != ROUTE_EAGER)
        fail("bench: expected the ring to have space again");

      // CONTEXTS WITHOUT RING REGISTERS
      // The first and the last missing context are tried, each after a refused
      // attempt to set up its ring.
      for (int flow = 96; flow < 98; flow++) begin
        context_id = flow == 96 ? context_count : ALL_CONTEXTS - 1;
        axil_write(ring_register(context_id, 0), 32'(ring_alloc(10)), 4'hF, response);
        if (response !== 2'b10)
          fail($sformatf("write to RING_BASE_LO of context %0d answered %0d, expected SLVERR", context_id, response));
        axil_write(ring_register(context_id, 8), 32'h8000_000A, 4'hF, response);
        if (response !== 2'b10)
          fail($sformatf("write to RING_CONFIG of context %0d answered %0d, expected SLVERR", context_id, response));
        eager_flow(flow, context_id);
        for (int index = 0; index < 3; index++)
          packet = send_eager(flow, 40);
        wait_idle();
        if (packet.route != ROUTE_DISCARD || packet.reason != REASON_RING || packet.context_id != 5'(context_id))
          fail("bench: expected a context without a ring to discard");
        check_ring_discards($sformatf("after packets of context %0d, which has no ring", context_id));
      end
      read_discards(discards_before, ring_before);

      // THREE HEADERS IN CONSECUTIVE CYCLES
      direct_flow(95, 353, 1, 4);
      for (int index = 0; index < 3; index++) begin
        packet = packet_new(95, 353, shadow_gen[95], shadow_seq[95], 24'(token_cursor[353]), 16'd32);
        token_cursor[353] += 32;
        if (index < 2)
          void'(packet.flits.pop_back());
        if (index == 1)
          packet.squeezed = 1'b1;
        else
          void'(flow_rule(shadow_seq[95], shadow_gen[95], shadow_diverting[95], shadow_gen[95], shadow_seq[95]));
        packet_queue(packet);
      end
      wait_idle();
      if (packet.route != ROUTE_DIRECT)
        fail("bench: expected the third header to pass its flow check");
      flow_read(95, command);

      // BAD CRC BEHIND A ONE-FLIT PACKET
      // The stray flit shifts the stream by one cycle against the flow slot.
      direct_flow(85, 360, 1, 4);
      direct_flow(86, 361, 1, 4);
      direct_flow(87, 362, 1, 4);
      crc_behind_short(0, 1'b0);
      crc_behind_short(1, 1'b0);
      crc_behind_short(0, 1'b1);
      crc_behind_short(1, 1'b1);

      // BAD CRC CHANGES NO FLOW
      direct_flow(93, 351, 1, 4);
      direct_flow(94, 352, 1, 4);
      for (int index = 0; index < 40; index++) begin
        packet = send_direct(93, 351, 64);
        if (index % 5 == 2) begin
          packet = packet_new(93, 351, shadow_gen[93], shadow_seq[93], 24'(token_cursor[351]), 16'd64);
          packet.flits[0][7:0] = 8'd94;
          packet_queue(packet);
        end
        packet = send_direct(94, 352, 64);
        if (index % 5 == 4) begin
          packet = packet_new(94, 352, shadow_gen[94], shadow_seq[94], 24'(token_cursor[352]), 16'd64);
          packet.flits[0][87:72] = 16'd1000;
          packet_queue(packet);
        end
        if (index % 7 == 0) begin
          packet = packet_new(93, 351, shadow_gen[93], shadow_seq[93], 24'(token_cursor[351]), 16'd32);
          packet.flits[0][230] = ~packet.flits[0][230];
          packet_queue(packet);
        end
      end
      wait_idle();
      flow_read(93, command);
      flow_read(94, command);
      check_other_discards(discards_before, ring_before, "short, bad-CRC and bad-length packets");
      finish_run();
    endtask

    // RESTART
    // Software's order for a setup or a restart at generation gen: the token
    // first, then the flow at gen - 1, enabled and diverting, each waited for.
    static task restart_flow(input int flow, input int token, input int context_id, input logic [7:0] gen,
                             input int page_code);
      Command token_write;
      Command flow_write;
      run_command(token_command(token, page_alloc(page_code), page_code, gen, context_id, 1'b1), token_write);
      run_command(flow_command(flow, 5'b01110, 16'd0, gen - 8'd1, context_id, 1'b1, 1'b1), flow_write);
      if (flow_write.accept_edge <= token_write.done_edge)
        fail("bench: the flow write of a restart was accepted before the token write completed");
      token_cursor[token] = 0;
    endtask

    // The sender's first packet of a generation, a rollover.
    static function Packet send_rollover(input int flow, input int token, input logic [7:0] gen, input int length);
      Packet packet;
      packet = send(flow, token, gen, 16'd0, 24'(token_cursor[token]), 16'(length));
      token_cursor[token] += length;
      void'(flow_rule(shadow_seq[flow], shadow_gen[flow], shadow_diverting[flow], gen, 16'd0));
      return packet;
    endfunction

    static function logic [63:0] token_page(input int token);
      return 64'(token_word[token][35:0]) << 12;
    endfunction

    static function void check_placed(input Packet packet, input logic [63:0] page, input string what);
      if (packet.route != ROUTE_DIRECT || packet.event_expected)
        fail($sformatf("%s: route %0d reason %0d, expected direct placement with no event", what, packet.route,
                       packet.reason));
      if (packet.address != page + 64'(packet.offset))
        fail($sformatf("%s: placed at 0x%0h, not in the page at 0x%0h", what, packet.address, page));
      if (packet.bytes_left != 0 || packet.done_edge == 0)
        fail($sformatf("%s: %0d of %0d bytes never written", what, packet.bytes_left, packet.length));
    endfunction

    static function void check_ring_discard(input Packet packet, input logic [7:0] gen, input string what);
      logic [127:0] value;
      value = packet.event_value;
      if (packet.route != ROUTE_DISCARD || packet.reason != REASON_RING || !packet.event_seen)
        fail($sformatf("%s: route %0d reason %0d event seen %0d, expected a discard with reason 11", what,
                       packet.route, packet.reason, packet.event_seen));
      if (value[3:0] != 4'(KIND_DISCARD) || value[7:4] != 4'(REASON_RING) || value[23:16] != packet.flow ||
          value[28:24] != packet.context_id || value[39:32] != gen || value[55:40] != packet.seq)
        fail($sformatf("%s: event %s", what, describe_event(value)));
    endfunction

    static function void check_flow_result(input Command read, input logic [7:0] gen, input bit diverting,
                                           input string what);
      if (!read.result[61] || read.result[62] != diverting || read.result[55:48] != gen)
        fail($sformatf("%s: flow reads enabled %0d diverting %0d generation 0x%02h, expected 1, %0d, 0x%02h", what,
                       read.result[61], read.result[62], read.result[55:48], diverting, gen));
    endfunction

    static task test_restart();
      Packet packet;
      Packet trigger;
      Packet stale;
      Packet first;
      Command read;
      logic [7:0] gen;
      logic [63:0] page;
      watchdog_cycles = 20000;
      start_block();
      ring_setup(3, ring_alloc(4), 4, 1'b1);
      eager_flow(101, 3);

      // SETUP IN THE RESTART ORDER
      gen = 8'hFE;
      restart_flow(100, 400, 3, gen, 4);
      page = token_page(400);
      first = send_rollover(100, 400, gen, 64);
      for (int index = 0; index < 12; index++)
        packet = send_direct(100, 400, $urandom_range(1, 200));
      wait_idle();
      check_placed(first, page, "first packet after setup");
      check_placed(packet, page, "last packet after setup");

      // REASON 11 FROM A FULL RING
      // The out-of-sequence packet fails its check and finds the ring full, and
      // the packets behind it fail as diverting.
      for (int index = 0; index < 8; index++)
        packet = send_eager(101, 32);
      wait_idle();
      if (ring_free(3) != 0)
        fail("bench: ring 3 is not full");
      trigger = send(100, 400, gen, shadow_seq[100] + 16'd5, 24'(token_cursor[400]), 16'd40);
      void'(flow_rule(shadow_seq[100], shadow_gen[100], shadow_diverting[100], gen, shadow_seq[100] + 16'd5));
      for (int index = 0; index < 3; index++)
        packet = send_next(100, 400, 24'(token_cursor[400]), 16'd40);
      wait_idle();
      check_ring_discard(trigger, gen, "out-of-sequence packet with its ring full");
      check_ring_discard(packet, gen, "in-order packet of the diverting flow with its ring full");
      check_ring_discards("after reason 11 with the ring full");
      flow_read(100, read);
      check_flow_result(read, gen, 1'b1, "after reason 11");

      // RESTART ON REASON 11
      // The event is of the flow's current generation, so software restarts it.
      // A stale packet of the old generation arrives just ahead of the rollover.
      if (trigger.event_value[39:32] != gen)
        fail("bench: the reason 11 event is not of the current generation");
      gen = gen + 8'd1;
      restart_flow(100, 400, 3, gen, 4);
      page = token_page(400);
      stale = send(100, 400, gen - 8'd1, 16'd3, 24'(token_cursor[400]), 16'd40);
      first = send_rollover(100, 400, gen, 100);
      for (int index = 0; index < 10; index++)
        packet = send_direct(100, 400, $urandom_range(1, 200));
      wait_idle();
      if (stale.header_edge + longint'(stale.flits.size()) != first.header_edge)
        fail("bench: the stale packet and the rollover are not back to back");
      check_ring_discard(stale, gen - 8'd1, "stale packet of the old generation");
      check_placed(first, page, "first packet of the new generation");
      check_placed(packet, page, "last packet of the new generation");
      check_ring_discards("after the restart");
      flow_read(100, read);
      check_flow_result(read, gen, 1'b0, "after the restart");
      if (read.result[47:32] != 16'd11)
        fail($sformatf("after the restart the flow expects sequence %0d, not 11", read.result[47:32]));

      // RESTART ON REASON 11 FROM A DISABLED RING
      // The generation wraps from 0xFF to 0x00, so the flow is written at 0xFF.
      write_register(ring_register(3, 8), 32'h0000_0004);
      ring_config[3] = 32'h0000_0004;
      wait_cycles(2 * SETTLE);
      trigger = send(100, 400, gen, shadow_seq[100] + 16'd9, 24'(token_cursor[400]), 16'd64);
      void'(flow_rule(shadow_seq[100], shadow_gen[100], shadow_diverting[100], gen, shadow_seq[100] + 16'd9));
      packet = send_next(100, 400, 24'(token_cursor[400]), 16'd64);
      wait_idle();
      check_ring_discard(trigger, gen, "out-of-sequence packet with its ring disabled");
      check_ring_discard(packet, gen, "in-order packet of the diverting flow with its ring disabled");
      check_ring_discards("after reason 11 with the ring disabled");
      gen = gen + 8'd1;
      restart_flow(100, 400, 3, gen, 4);
      page = token_page(400);
      first = send_rollover(100, 400, gen, 32);
      for (int index = 0; index < 10; index++)
        packet = send_direct(100, 400, $urandom_range(1, 200));
      wait_idle();
      check_placed(first, page, "first packet after the restart at generation 0");
      check_placed(packet, page, "last packet after the restart at generation 0");
      flow_read(100, read);
      check_flow_result(read, gen, 1'b0, "after the restart at generation 0");
      finish_run();
    endtask

    // FLOW COMMANDS AMONG MINIMUM-SIZE PACKETS OF THEIR FLOW
    // Back-to-back two-flit packets give a header to every read slot, so a
    // command gets one only because credits are held back once it has lost one.
    static task stream_command(input logic [127:0] data, input int start, input bit own_check, output Command command);
      wait_header(stream_packets[start]);
      run_command(data, command, 1'b0);
      command.own_check = own_check;
      wait_command(command);
    endtask

    // The wait for a read slot is at most the credits plus three cycles, on top
    // of the command's latency on an idle link and up to three cycles for the
    // completion event to meet a clk_div4 edge.
    static function void check_stream_command(input Command command, input int idle, input string what);
      int bound;
      stream_before = 0;
      stream_after = 0;
      stream_gaps = 0;
      foreach (stream_packets[index]) begin
        if (stream_packets[index].header_edge < command.accept_edge)
          stream_before++;
        if (stream_packets[index].header_edge > command.done_edge)
          stream_after++;
        if (index > 0 && stream_packets[index].header_edge <= command.accept_edge &&
            stream_packets[index].header_edge > command.accept_edge - 24 &&
            stream_packets[index].header_edge != stream_packets[index - 1].header_edge + 2)
          stream_gaps++;
      end
      bound = idle + CREDITS + 3 + 3;
      $display("%s: accepted at edge %0d after %0d headers, completed %0d cycles later with %0d headers still to come (idle %0d, bound %0d)",
               what, command.accept_edge, stream_before, command.done_edge - command.accept_edge, stream_after, idle,
               bound);
      if (stream_before < 20 || stream_gaps != 0)
        fail($sformatf("bench: %s was not accepted among back-to-back headers (%0d before, %0d gaps)", what,
                       stream_before, stream_gaps));
      if (stream_after == 0)
        fail($sformatf("%s completed at edge %0d, only after the stream of its flow ended at edge %0d", what,
                       command.done_edge, stream_packets[stream_packets.size() - 1].header_edge));
      if (command.done_edge - command.accept_edge > longint'(bound))
        fail($sformatf("%s completed %0d cycles after acceptance among back-to-back packets, more than %0d",
                       what, command.done_edge - command.accept_edge, bound));
    endfunction

    // A flow read in the stream returns the state after exactly the packets
    // checked before it, k of them, with before <= k <= all - after.
    static function int stream_read_count(input Command read, input logic [15:0] start_seq, input string what);
      int checked;
      check_flow_result(read, 8'h05, 1'b0, what);
      checked = int'(16'(read.result[47:32] - start_seq));
      if (checked < stream_before || checked > stream_packets.size() - stream_after || read.result[127:96] != 32'd0 ||
          read.result[60:56] != 5'd1)
        fail($sformatf("%s: sequence %0d is %0d packets into the stream, %0d failed, context %0d, with %0d headers before and %0d after it",
                       what, read.result[47:32], checked, read.result[127:96], read.result[60:56], stream_before,
                       stream_after));
      return checked;
    endfunction

    static task test_command_stream();
      Command command;
      Command clear;
      Command read;
      logic [15:0] start_seq;
      int idle_write;
      int idle_read;
      int cleared_before;
      int checked;
      int total;
      watchdog_cycles = 20000;
      start_block();
      direct_flow(110, 410, 1, 6, 8'h05);

      // LATENCY ON AN IDLE LINK
      run_command(flow_command(110, 5'b10000, 16'd0, 8'd0, 0, 1'b0, 1'b0), command);
      idle_write = int'(command.done_edge - command.accept_edge);
      flow_read(110, read);
      idle_read = int'(read.done_edge - read.accept_edge);
      start_seq = flow_seq[110];

      // STREAM
      // The clear lands somewhere in the stream, so counts are checked here.
      flow_counts_known[110] = 1'b0;
      stream_packets.delete();
      total = 600;
      for (int index = 0; index < total; index++)
        stream_packets.push_back(send_direct(110, 410, 32));
      stream_command(flow_command(110, 5'b10000, 16'd0, 8'd0, 0, 1'b0, 1'b0), 40, 1'b0, clear);
      stream_command({104'd0, 8'd110, 8'd0, 4'd0, 4'd3}, 100, 1'b1, read);
      stream_command(flow_command(110, 5'b01000, 16'd0, 8'd0, 0, 1'b1, 1'b0), 160, 1'b0, command);
      wait_idle();

      check_stream_command(clear, idle_write, "flow write clearing the counts");
      cleared_before = stream_before;
      check_stream_command(read, idle_read, "flow read");
      checked = stream_read_count(read, start_seq, "flow read in the stream");
      if (checked - int'(read.result[95:64]) < cleared_before)
        fail($sformatf("the flow read counts %0d packets since the clear, but only %0d were checked after it",
                       read.result[95:64], checked - cleared_before));
      cleared_before = checked - int'(read.result[95:64]);
      check_stream_command(command, idle_write, "flow write of enabled and diverting");

      // A second stream for a read that is checked against the clear above.
      stream_packets.delete();
      for (int index = 0; index < 200; index++)
        stream_packets.push_back(send_direct(110, 410, $urandom_range(1, 32)));
      stream_command({104'd0, 8'd110, 8'd0, 4'd0, 4'd3}, 60, 1'b1, read);
      wait_idle();
      check_stream_command(read, idle_read, "flow read in a stream of 1- to 32-byte packets");
      checked = stream_read_count(read, start_seq + 16'(total), "flow read in the second stream");
      if (int'(read.result[95:64]) != total - cleared_before + checked)
        fail($sformatf("the second flow read counts %0d packets, expected %0d", read.result[95:64],
                       total - cleared_before + checked));
      flow_packets[110] = 32'(total - cleared_before + stream_packets.size());
      flow_counts_known[110] = 1'b1;
      flow_read(110, read);
      finish_run();
    endtask

    // BURSTS THAT END WITHOUT THEIR RX_EOP
    // kind 0: every payload flit, no rx_eop; 1: payload cut by two flits, no
    // rx_eop; 2: payload cut by two flits with rx_eop on the last one sent.
    static task burst_case(input int kind, input int length, input int flow, input int token, input int next_flow,
                           input int next_token, input int idle_cycles);
      burst_held(kind, length, flow, token, -1);
      burst_resume(next_flow, next_token, idle_cycles);
    endtask

    // The burst of six packets and the packet that ends it, with the held
    // packet's first byte at line offset line_offset when that is not -1, and
    // a packet of other_flow ahead of the held one when that is not -1.
    static task burst_held(input int kind, input int length, input int flow, input int token, input int line_offset,
                           input int other_flow = -1, input int other_token = 0);
      burst_ahead(flow, token, line_offset);
      if (other_flow >= 0)
        void'(send_direct(other_flow, other_token, $urandom_range(1, 120)));
      burst_end(kind, length, flow, token);
    endtask

    // The six packets of the burst, the last one ending at line offset
    // line_offset when that is not -1.
    static task burst_ahead(input int flow, input int token, input int line_offset);
      int last_length;
      bit eager;
      eager = token == 0;
      wait_idle();
      burst_packets.delete();
      for (int index = 0; index < 6; index++) begin
        last_length = $urandom_range(1, 120);
        if (index == 5 && line_offset >= 0)
          last_length = 64 + ((line_offset - token_cursor[token] % 64) + 64) % 64;
        burst_packets.push_back(eager ? send_eager(flow, last_length) : send_direct(flow, token, last_length));
      end
    endtask

    // The packet that ends the burst without its rx_eop.
    static task burst_end(input int kind, input int length, input int flow, input int token);
      int cut;
      bit eager;
      eager = token == 0;
      if (eager) begin
        burst_last = packet_new(flow, 0, 8'h5A, 16'($urandom_range(65535)), 24'd0, 16'(length));
      end else begin
        burst_last = packet_new(flow, token, shadow_gen[flow], shadow_seq[flow], 24'(token_cursor[token]), 16'(length));
        void'(flow_rule(shadow_seq[flow], shadow_gen[flow], shadow_diverting[flow], shadow_gen[flow], shadow_seq[flow]));
        token_cursor[token] += length;
      end
      cut = kind == 0 ? 0 : (burst_last.flits.size() > 2 ? 2 : 1);
      for (int index = 0; index < cut; index++)
        void'(burst_last.flits.pop_back());
      burst_last.last_eop = kind == 2;
      burst_kind = kind;
      packet_queue(burst_last);
      wait_sent();
      burst_sent_edge = cycle;
    endtask

    // The idle link, then the next packet.
    static task burst_resume(input int next_flow, input int next_token, input int idle_cycles);
      Packet held;
      Packet next;
      bit eager;
      bit done_in_idle;
      int kind;
      string route_name;
      held = burst_last;
      kind = burst_kind;
      eager = held.route == ROUTE_EAGER;
      wait_cycles(idle_cycles);
      done_in_idle = held.complete();

      if (next_token == 0)
        next = send_eager(next_flow, 40);
      else
        next = send_direct(next_flow, next_token, 64);
      wait_idle();
      if (held.route != (eager ? ROUTE_EAGER : ROUTE_DIRECT) || !held.event_seen ||
          held.event_value[7:4] != 4'(REASON_MISMATCH) || held.event_value[3:0] != 4'(eager ? KIND_EAGER : KIND_DISCARD))
        fail($sformatf("packet ending a burst without rx_eop (case %0d): %s, event %s", kind, packet_state(held),
                       describe_event(held.event_value)));
      if (!held.complete() || (!done_in_idle && held.done_edge > next.header_edge + longint'(flush_setting) + 40))
        fail($sformatf("packet ending a burst without rx_eop (case %0d) finished at edge %0d, %0d cycles after the link sent again",
                       kind, held.done_edge, held.done_edge - next.header_edge));
      if (next.route != (next_token == 0 ? ROUTE_EAGER : ROUTE_DIRECT) || !next.complete() ||
          (next_token != 0 && next.event_expected))
        fail($sformatf("packet after the idle link: %s", packet_state(next)));
      route_name = eager ? "eager" : "direct";
      if (done_in_idle)
        $display("burst ending on case %0d, %0d bytes in %0d flits, %s: finished during the idle link, %0d cycles after its last flit",
                 kind, held.length, held.flits.size(), route_name, held.done_edge - burst_sent_edge);
      else
        $display("burst ending on case %0d, %0d bytes in %0d flits, %s: held until the link sent again, finished %0d cycles after that",
                 kind, held.length, held.flits.size(), route_name, held.done_edge - next.header_edge);
    endtask

    // LONGEST EAGER PACKET WITH THE HOST PORT STALLED
    // The host port takes the header slot, then stalls until all 129 slots of a
    // 4096-byte packet are in the buffer. The block holds the first payload flit
    // until the next one comes, so exactly one slot can go before the stall.
    static task stalled_long_eager(input int flow);
      Packet packet;
      flit_t rest [$];
      int waited;
      wait_idle();
      packet = packet_new(flow, 0, 8'h5A, 16'($urandom_range(65535)), 24'd0, 16'd4096);
      packet_queue(packet);
      while (link_queue.size() > 2)
        rest.push_front(link_queue.pop_back());
      waited = 0;
      while (packet.route != ROUTE_EAGER || packet.slots_left != 128) begin
        @(tick);
        if (++waited > 2000)
          fail($sformatf("bench: the header slot of a 4096-byte eager packet was not taken alone: %s", packet_state(packet)));
      end
      hw_ready_percent = 0;
      foreach (rest[index])
        link_queue.push_back(rest[index]);
      wait_sent();
      wait_cycles(100);
      if (packet.slots_left != 128)
        fail($sformatf("bench: slots of a 4096-byte eager packet taken with the host port stalled: %s", packet_state(packet)));
      hw_ready_percent = 100;
      wait_idle();
      if (!packet.complete())
        fail($sformatf("4096-byte eager packet behind a stalled host port: %s", packet_state(packet)));
      $display("eager packet of 4096 bytes in 129 ring slots: the header slot taken, then all held behind a stalled host port");
    endtask

    static task test_burst_no_eop();
      watchdog_cycles = 20000;
      start_block();
      flush_setting = 100;
      write_register(16'h0004, 32'(flush_setting));
      ring_setup(1, ring_alloc(10), 10, 1'b1);
      direct_flow(120, 420, 1, 6);
      direct_flow(121, 421, 1, 6);
      eager_flow(122, 1);

      // NEXT PACKET OF THE SAME FLOW
      burst_case(0, 100, 120, 420, 120, 420, 300);
      burst_case(1, 100, 120, 420, 120, 420, 300);
      burst_case(2, 100, 120, 420, 120, 420, 300);
      burst_case(0, 20, 120, 420, 120, 420, 300);
      burst_case(1, 20, 120, 420, 120, 420, 300);

      // NEXT PACKET OF ANOTHER FLOW
      burst_case(0, 100, 120, 420, 121, 421, 300);
      burst_case(1, 100, 120, 420, 121, 421, 300);
      burst_case(2, 70, 121, 421, 120, 420, 300);

      // EAGER PACKETS
      burst_case(0, 100, 122, 0, 122, 0, 300);
      burst_case(1, 100, 122, 0, 120, 420, 300);

      // LONGEST EAGER PACKET
      stalled_long_eager(122);
      write_register(16'h0004, 32'h0000_0040);
      finish_run();
    endtask

    // OPEN LINE AHEAD OF A HELD PACKET
    // The packet before the held one ends with its rx_eop, and its last partial
    // line waits for the held packet's first line. That line needs the held flit
    // when it starts below line offset 32, and the open line must still be
    // written within flush_cycles. A packet of other_flow in between moves the
    // open line to a table entry, and the held packet's header loads it back.
    static task open_line_case(input int line_offset, input int idle_cycles, input int other_flow = -1,
                               input int other_token = 0);
      Packet previous;
      longint ended;
      string between;
      string loaded;
      between = "";
      loaded = "";
      if (other_flow >= 0) begin
        between = $sformatf(" behind a packet of flow %0d", other_flow);
        loaded = ", loaded from the open-line table,";
      end

      burst_held(1, 100, 126, 426, line_offset, other_flow, other_token);
      previous = burst_packets[burst_packets.size() - 1];
      ended = previous.header_edge + longint'(previous.flits.size()) - 1;
      wait_cycles(idle_cycles);
      if (previous.complete())
        $display("held packet at line offset %0d%s: the packet ahead of it finished %0d cycles after its rx_eop",
                 line_offset, between, previous.done_edge - ended);
      else
        $display("held packet at line offset %0d%s: the packet ahead of it not finished after %0d cycles of idle link",
                 line_offset, between, idle_cycles);
      if (!previous.complete())
        fail($sformatf("packet %0d ended with its rx_eop %0d cycles before, but %0d bytes of its last line are unwritten, past flush_cycles %0d, while the next packet's first line%s waits for a held flit",
                       previous.id, cycle - ended, previous.bytes_left, flush_setting, loaded));
      if (previous.done_edge > ended + longint'(flush_setting) + 40)
        fail($sformatf("packet %0d had its last line written %0d cycles after its rx_eop, past flush_cycles %0d",
                       previous.id, previous.done_edge - ended, flush_setting));
      burst_resume(126, 426, 0);
    endtask

    static task test_burst_open_line();
      watchdog_cycles = 20000;
      start_block();
      flush_setting = 100;
      write_register(16'h0004, 32'(flush_setting));
      direct_flow(126, 426, 1, 6);
      open_line_case(40, 300);
      open_line_case(48, 300);
      open_line_case(16, 300);

      // OPEN LINE IN A TABLE ENTRY
      direct_flow(127, 427, 1, 6);
      open_line_case(40, 300, 127, 427);
      open_line_case(48, 300, 127, 427);
      open_line_case(16, 300, 127, 427);
      write_register(16'h0004, 32'h0000_0040);
      finish_run();
    endtask

    // AXI4-LITE ACCESSES ACROSS A CORE RESET
    static task held_write(input logic [15:0] address, input logic [31:0] value);
      axil_write(address, value, 4'hF, held_write_response);
      held_write_done = 1'b1;
    endtask

    static task held_read(input logic [15:0] address);
      axil_read(address, held_read_value, held_read_response);
      held_read_done = 1'b1;
    endtask

    static function bit flag_value(input int which);
      case (which)
        0: return s_bvalid === 1'b1;
        1: return s_rvalid === 1'b1;
        2: return write_address_done;
        3: return read_address_done;
        4: return held_write_done;
        5: return held_read_done;
        default: return write_address_done && write_data_done;
      endcase
    endfunction

    static task wait_flag(input int which, input string what);
      int waited;
      waited = 0;
      while (!flag_value(which)) begin
        @(tick);
        if (++waited > 1000)
          fail($sformatf("%s: not seen in 1000 cycles", what));
      end
    endtask

    // Returns so that core_rst_n, set now, is first sampled at a clk_div2 edge
    // (phase 0) or at the edge between two (phase 1).
    static task reset_phase(input int phase);
      while (is_div_edge(cycle + 2, 2) != (phase == 0))
        @(tick);
      if (phase == 0)
        $display("core_rst_n first sampled at edge %0d, a clk_div2 edge", cycle + 2);
      else
        $display("core_rst_n first sampled at edge %0d, between two clk_div2 edges", cycle + 2);
    endtask

    static task link_back(input longint release_edge);
      wait_link_up(release_edge);
      link_stop = 1'b0;
      wait_cycles(20);
    endtask

    static task test_axil_reset();
      Packet packet;
      longint release_edge;
      logic [31:0] value;
      logic [1:0] response;
      watchdog_cycles = 30000;
      start_block();
      for (int phase = 0; phase < 2; phase++) begin
        // RESPONSES PRESENTED BEFORE THE RESET, TAKEN AFTER IT
        write_hold_ready = 1'b1;
        read_hold_ready = 1'b1;
        held_write_done = 1'b0;
        held_read_done = 1'b0;
        fork
          held_write(16'h0004, 32'h0000_0110 + 32'(phase));
          held_read(16'h0000);
        join_none
        wait_flag(0, "write response before the reset");
        wait_flag(1, "read response before the reset");
        wait_cycles(4);
        reset_phase(phase);
        core_reset_begin();
        wait_cycles(24);
        core_reset_end();
        release_edge = cycle;
        wait_cycles(12);
        write_hold_ready = 1'b0;
        read_hold_ready = 1'b0;
        wait_flag(4, "write response held across the reset");
        wait_flag(5, "read response held across the reset");
        if (held_write_response !== 2'b00 || held_read_response !== 2'b00 || held_read_value !== BLOCK_ID)
          fail($sformatf("responses held across a core reset (phase %0d): write %0d, read 0x%08h response %0d",
                         phase, held_write_response, held_read_value, held_read_response));
        check_register(16'h0004, 32'h0000_0040);
        link_back(release_edge);

        // WRITE ADDRESS BEFORE THE RESET, DATA DURING AND AFTER IT
        write_data_hold = 1'b1;
        held_write_done = 1'b0;
        fork
          held_write(16'h0004, 32'h0000_0120 + 32'(phase));
        join_none
        wait_flag(2, "write address before the reset");
        wait_cycles(4);
        reset_phase(phase);
        core_reset_begin();
        write_data_hold = 1'b0;
        wait_cycles(24);
        if (write_data_done)
          fail("AXI4-Lite write data taken while core_rst_n is asserted");
        core_reset_end();
        release_edge = cycle;
        wait_flag(4, "write whose data came after the reset");
        if (held_write_response !== 2'b00)
          fail($sformatf("write with its address taken before a core reset answered %0d", held_write_response));
        check_register(16'h0004, 32'h0000_0120 + 32'(phase));
        write_register(16'h0004, 32'h0000_0040);
        link_back(release_edge);

        // ACCESSES TAKEN JUST BEFORE THE RESET
        // The reset is sampled one or two edges after the edge that took the
        // access, before or as the core makes it.
        held_read_done = 1'b0;
        fork
          held_read(16'h000C);
        join_none
        wait_flag(3, "read address before the reset");
        if (phase == 1)
          @(tick);
        core_reset_begin();
        wait_cycles(24);
        core_reset_end();
        release_edge = cycle;
        wait_flag(5, "read taken just before the reset");
        if (held_read_response !== 2'b00 || held_read_value !== 32'(context_count))
          fail($sformatf("CONTEXTS read taken just before a core reset returned 0x%08h response %0d",
                         held_read_value, held_read_response));
        link_back(release_edge);
        held_write_done = 1'b0;
        fork
          held_write(16'h0004, 32'h0000_0130 + 32'(phase));
        join_none
        wait_flag(6, "write address and data before the reset");
        if (phase == 1)
          @(tick);
        core_reset_begin();
        wait_cycles(24);
        core_reset_end();
        release_edge = cycle;
        wait_flag(4, "write taken just before the reset");
        if (held_write_response !== 2'b00)
          fail($sformatf("write taken just before a core reset answered %0d", held_write_response));
        axil_read(16'h0004, value, response);
        if (response !== 2'b00 || (value !== 32'h0000_0040 && value !== 32'h0000_0130 + 32'(phase)))
          fail($sformatf("CONTROL reads 0x%08h after a write taken just before a core reset", value));
        $display("write taken just before a core reset (phase %0d): CONTROL reads 0x%08h", phase, value);
        write_register(16'h0004, 32'h0000_0040);
        link_back(release_edge);

        // ACCESSES PRESENTED DURING THE RESET
        reset_phase(phase);
        core_reset_begin();
        held_write_done = 1'b0;
        held_read_done = 1'b0;
        fork
          held_write(16'h0004, 32'h0000_0140 + 32'(phase));
          held_read(16'h0000);
        join_none
        wait_cycles(24);
        if (write_address_done || write_data_done || read_address_done)
          fail("AXI4-Lite access taken while core_rst_n is asserted");
        core_reset_end();
        release_edge = cycle;
        wait_flag(4, "write presented during the reset");
        wait_flag(5, "read presented during the reset");
        if (held_write_response !== 2'b00 || held_read_response !== 2'b00 || held_read_value !== BLOCK_ID)
          fail($sformatf("accesses presented during a core reset: write %0d, read 0x%08h response %0d",
                         held_write_response, held_read_value, held_read_response));
        if (write_address_edge <= release_edge || read_address_edge <= release_edge)
          fail("bench: accesses presented during the reset were taken before its release");
        check_register(16'h0004, 32'h0000_0140 + 32'(phase));
        write_register(16'h0004, 32'h0000_0040);
        link_back(release_edge);
      end

      // TRAFFIC AFTERWARDS
      direct_flow(125, 425, 1, 6);
      for (int index = 0; index < 20; index++)
        packet = send_direct(125, 425, $urandom_range(1, 200));
      wait_idle();
      finish_run();
    endtask

    // STRADDLE RATES
    // Two flows alternate, each packet at a fresh offset with no contiguous
    // successor. A packet costs one beat for every line it touches, so the
    // host port holds the link to F / 2B of its rate.
    static task straddle_pattern(input int first_offset, input int second_offset, input int length, input string name);
      Packet packet;
      Packet first;
      Packet last;
      int flow;
      int flits;
      int lines;
      int beats_before;
      int beats;
      int rate;
      int bound;
      wait_idle();
      beats_before = beats_accepted;
      for (int index = 0; index < 600; index++) begin
        flow = index % 2;
        token_cursor[430 + flow] = next_line(token_cursor[430 + flow], flow == 0 ? first_offset : second_offset);
        packet = send_direct(130 + flow, 430 + flow, length);
        if (index == 100)
          first = packet;
        if (index == 500)
          last = packet;
      end
      wait_idle();
      beats = beats_accepted - beats_before;
      flits = 1 + (length + 31) / 32;
      lines = (first_offset + length + 63) / 64 + (second_offset + length + 63) / 64;
      rate = rate_percent(first, last, flits);
      bound = (100 * flits) / lines;
      $display("%0d-byte payloads at line offsets %0d and %0d: %0d beats for 600 packets, expected %0d, link rate %0d%%, bound %0d%%",
               length, first_offset, second_offset, beats, 300 * lines, rate, bound);
      $display("FIGURE %s %0d", name, rate);
      if (beats != 300 * lines)
        fail($sformatf("%0d-byte payloads at line offsets %0d and %0d took %0d beats for 600 packets, not one per line (%0d)",
                       length, first_offset, second_offset, beats, 300 * lines));
      if (rate < bound)
        fail($sformatf("%0d-byte payloads at line offsets %0d and %0d ran at %0d%%, below the %0d%% of the host port",
                       length, first_offset, second_offset, rate, bound));
    endtask

    static task test_straddle_rate();
      watchdog_cycles = 20000;
      start_block();
      direct_flow(130, 430, 1, 8);
      direct_flow(131, 431, 1, 8);
      straddle_pattern(48, 48, 32, "straddle_rate_pct");
      straddle_pattern(48, 16, 32, "straddle_mixed_rate_pct");
      straddle_pattern(48, 48, 96, "straddle_long_rate_pct");
      finish_run();
    endtask

    // INTERLEAVED FLOW RATES
    // Beats for one payload at the host port. The last partial line goes out
    // with the first line of a contiguous successor.
    static function int payload_beats(input int offset, input int length, input bit successor);
      int lines;
      lines = (offset % 64 + length + 63) / 64;
      if (successor && lines >= 2 && (offset + length) % 64 != 0)
        return lines - 1;
      return lines;
    endfunction

    // Flows from 140 take turns, each with 64-byte packets at contiguous offsets
    // from its own start. The fewest beats come with every open line merged into
    // its successor, the most with none merged.
    static task flows_pattern(input int starts [$], output int rate, output int beats, output int fewest,
                              output int most);
      Packet packet;
      Packet first;
      Packet last;
      int flow;
      int offset;
      int beats_before;
      wait_idle();
      fewest = 0;
      most = 0;
      foreach (starts[index])
        token_cursor[440 + index] = next_line(token_cursor[440 + index], starts[index]);
      beats_before = beats_accepted;
      for (int index = 0; index < 600; index++) begin
        flow = index % starts.size();
        offset = token_cursor[440 + flow] % 64;
        fewest += payload_beats(offset, 32, index + starts.size() < 600);
        most += payload_beats(offset, 32, 1'b0);
        packet = send_direct(140 + flow, 440 + flow, 32);
        if (index == 100)
          first = packet;
        if (index == 500)
          last = packet;
      end
      wait_idle();
      beats = beats_accepted - beats_before;
      rate = rate_percent(first, last, 2);
    endtask

    // With more flows than the table holds, any entry may be evicted, so the
    // beats are only held between every open line merged and none merged.
    static task evicting_flows(input int starts [$], input string name);
      int rate;
      int beats;
      int fewest;
      int most;
      int bound;
      flows_pattern(starts, rate, beats, fewest, most);
      bound = (100 * 600) / most;
      if (bound > 100)
        bound = 100;
      $display("%0d contiguous flows: %0d beats for 600 packets (%0d.%02d per packet), %0d to %0d allowed, link rate %0d%%, bound %0d%%",
               starts.size(), beats, beats / 600, (100 * beats / 600) % 100, fewest, most, rate, bound);
      $display("FIGURE %s %0d", name, rate);
      if (beats < fewest || beats > most)
        fail($sformatf("%0d contiguous flows took %0d beats for 600 packets, outside %0d to %0d", starts.size(), beats,
                       fewest, most));
      if (rate < bound)
        fail($sformatf("%0d interleaved contiguous flows ran at %0d%%, below the %0d%% of the host port", starts.size(),
                       rate, bound));
    endtask

    static task test_flows_rate();
      Packet packet;
      Packet first;
      Packet last;
      int rate;
      int beats;
      int fewest;
      int most;
      int bound;
      int beats_before;
      watchdog_cycles = 20000;
      start_block();
      for (int flow = 0; flow < 6; flow++)
        direct_flow(140 + flow, 440 + flow, 1, 8);
      direct_flow(146, 446, 1, 4);

      // FOUR FLOWS
      // Every flow starts in the straddling half of a line, so on every second
      // turn each of them leaves an open line and the four entries are full.
      flows_pattern('{48, 40, 56, 36}, rate, beats, fewest, most);
      $display("4 contiguous flows from line offsets 48, 40, 56 and 36: %0d beats for 600 packets, expected %0d, link rate %0d%%",
               beats, fewest, rate);
      $display("FIGURE flows4_rate_pct %0d", rate);
      if (beats != fewest)
        fail($sformatf("4 contiguous flows took %0d beats for 600 packets, not %0d with every open line merged",
                       beats, fewest));
      if (rate < 100)
        fail($sformatf("4 interleaved contiguous flows ran at %0d%%, below full rate", rate));

      // ONE FLOW AT OFFSET 16
      flows_pattern('{16}, rate, beats, fewest, most);
      $display("1 contiguous flow from line offset 16: %0d beats for 600 packets, expected %0d, link rate %0d%%",
               beats, fewest, rate);
      $display("FIGURE offset16_rate_pct %0d", rate);
      if (beats != fewest)
        fail($sformatf("1 contiguous flow from offset 16 took %0d beats for 600 packets, not %0d", beats, fewest));
      if (rate < 100)
        fail($sformatf("1 contiguous flow from offset 16 ran at %0d%%, below full rate", rate));

      // FIVE AND SIX FLOWS
      // Six flows are run as well, because the line under assembly can keep a
      // fifth open line and the table may then evict nothing.
      evicting_flows('{48, 40, 56, 36, 60}, "flows5_rate_pct");
      evicting_flows('{48, 40, 56, 36, 60, 44}, "flows6_rate_pct");

      // LONG PAYLOADS AT OFFSET 16
      // Each packet starts on a fresh line, so none has a contiguous successor.
      wait_idle();
      beats_before = beats_accepted;
      for (int index = 0; index < 10; index++) begin
        token_cursor[446] = next_line(token_cursor[446], 16);
        packet = send_direct(146, 446, 4096);
        if (index == 1)
          first = packet;
        if (index == 9)
          last = packet;
      end
      wait_idle();
      beats = beats_accepted - beats_before;
      rate = rate_percent(first, last, 129);
      bound = (100 * 129) / (2 * 65);
      $display("4096-byte payloads at line offset 16: %0d beats for 10 packets, expected %0d, link rate %0d%%, bound %0d%%",
               beats, 10 * 65, rate, bound);
      $display("FIGURE long16_rate_pct %0d", rate);
      if (beats != 10 * 65)
        fail($sformatf("4096-byte payloads at line offset 16 took %0d beats for 10 packets, not 65 each", beats));
      if (rate < bound)
        fail($sformatf("4096-byte payloads at line offset 16 ran at %0d%%, below the %0d%% of the host port", rate, bound));
      finish_run();
    endtask

    // OPEN LINE AHEAD OF A HELD PACKET, SEVERAL FLOWS IN BETWEEN
    // One packet for each of count flows from 151, 32 bytes from line offset 48,
    // so that each leaves an open line of 16 bytes.
    static function void open_line_flows(input int count);
      for (int index = 0; index < count; index++) begin
        token_cursor[451 + index] = next_line(token_cursor[451 + index], 48);
        void'(send_direct(151 + index, 451 + index, 32));
      end
    endfunction

    // The burst of flow 150 ends with its rx_eop, packets of other flows follow,
    // and then the held packet at line offset line_offset. The link idles for
    // idle_before cycles ahead of the other flows and idle_after cycles behind
    // them. evicts and loads say how the case must have gone for it to count,
    // and longest keeps the most cycles from rx_eop to the line's write.
    static task evict_case(input int line_offset, input int flows, input int idle_before, input int idle_after,
                           input bit evicts, input bit loads, inout int longest);
      Packet previous;
      Packet held;
      longint ended;
      longint limit;
      int written;
      string how;
      string flow_word;
      flow_word = flows == 1 ? "flow" : "flows";

      burst_ahead(150, 450, line_offset);
      previous = burst_packets[burst_packets.size() - 1];
      if (idle_before > 0) begin
        wait_sent();
        wait_cycles(idle_before);
      end
      open_line_flows(flows);
      if (idle_after > 0) begin
        wait_sent();
        wait_cycles(idle_after);
      end
      burst_end(1, 100, 150, 450);
      held = burst_last;

      // A timed flush takes the path of a first line that waits for payload
      // flit 1, with flush_cycles of age in place of that wait, so the 14-cycle
      // first-write limit bounds the rest. Two cycles more allow for the moves
      // into and out of a table entry, each of which may cost a cycle of age.
      ended = previous.header_edge + longint'(previous.flits.size()) - 1;
      limit = ended + longint'(flush_setting) + 14 + 2;
      if (cycle < limit)
        wait_cycles(int'(limit - cycle));
      wait_cycles(1);

      if (!previous.complete())
        fail($sformatf("packet %0d ended with its rx_eop %0d cycles before, but %0d bytes of its last line are unwritten, past flush_cycles %0d, with %0d %s between it and the held packet",
                       previous.id, cycle - ended, previous.bytes_left, flush_setting, flows, flow_word));
      written = int'(previous.done_edge - ended);
      if (written > longest)
        longest = written;
      how = written < flush_setting ? "ahead of its timer" : "on its timer";
      $display("held packet at line offset %0d behind %0d %s, idle %0d and %0d: the packet ahead of it finished %0d cycles after its rx_eop, %s",
               line_offset, flows, flow_word, idle_before, idle_after, written, how);
      if (previous.done_edge > limit)
        fail($sformatf("packet %0d had its last line written %0d cycles after its rx_eop, more than the %0d allowed with flush_cycles %0d, with %0d %s between it and the held packet",
                       previous.id, written, limit - ended, flush_setting, flows, flow_word));
      if (evicts && written >= flush_setting)
        fail($sformatf("bench: %0d flows in between did not evict the open line of packet %0d", flows, previous.id));
      if (loads && previous.done_edge <= held.header_edge)
        fail($sformatf("bench: the open line of packet %0d was written before the held packet came", previous.id));
      burst_resume(150, 450, 0);
    endtask

    static task test_open_line_evict();
      int longest;
      watchdog_cycles = 20000;
      start_block();
      flush_setting = 100;
      write_register(16'h0004, 32'(flush_setting));
      for (int flow = 150; flow < 159; flow++)
        direct_flow(flow, flow + 300, 1, 6);
      longest = 0;

      // EVICTION
      // Five flows take the four entries and the line under assembly. Eight
      // give four evictions after that, which reach every entry when victims
      // are taken in turn.
      evict_case(16, 8, 0, 0, 1'b1, 1'b0, longest);
      evict_case(16, 5, 0, 0, 1'b0, 1'b0, longest);

      // SEVERAL FLOWS, NO EVICTION
      evict_case(16, 2, 0, 0, 1'b0, 1'b1, longest);
      evict_case(16, 4, 0, 0, 1'b0, 1'b1, longest);
      evict_case(40, 4, 0, 0, 1'b0, 1'b1, longest);

      // LATE LOAD
      // A line whose age started again when it was parked or loaded would be
      // written at least 30 cycles past the limit.
      evict_case(16, 1, 0, 60, 1'b0, 1'b1, longest);
      evict_case(16, 4, 30, 30, 1'b0, 1'b1, longest);

      $display("FIGURE open_line_wait_cycles %0d", longest);
      write_register(16'h0004, 32'h0000_0040);
      finish_run();
    endtask

    // CORE RESET PHASES
    // core_rst_n falls at eight points over two clk_div4 periods, a whole or a
    // half clk cycle after an edge, so that each of the four clk_div4 phases is
    // tried at both. Flow 181 is never enabled, and its packet leaves a discard
    // event waiting on evt_* while evt_ready is low. Flow 180 sends 32-byte
    // payloads at line offset 48, two beats for two flits, so the host port
    // runs behind the link and staging holds a beat at the assertion.
    static function longint div_edge_after(input longint edge_number, input int ratio);
      longint found;
      found = edge_number + 1;
      while (!is_div_edge(found, ratio))
        found++;
      return found;
    endfunction

    static task reset_point(input int point, output string result);
      Packet packet;
      Packet stream [$];
      longint release_edge;
      longint stall_count;
      int stalled;
      int waited;
      int phase;
      bit half;
      string first_edge;
      half = point >= 4;
      phase = point % 4;
      first_edge = phase == 3 ? "a clk_div4 edge" : (phase == 1 ? "a clk_div2 edge" : "no divided-clock edge");

      // SET-UP
      evt_ready_percent = 100;
      direct_flow(180, 480 + point, 1, 4);
      evt_ready_percent = 0;
      wait_cycles(8);
      packet = send(181, 0, 8'd0, 16'(point), 24'd0, 16'd32);
      waited = 0;
      while (s_evt_valid !== 1'b1) begin
        @(tick);
        if (++waited > 200)
          fail("bench: the discard event of the disabled flow did not reach evt_*");
      end
      for (int index = 0; index < 100; index++) begin
        token_cursor[480 + point] = next_line(token_cursor[480 + point], 48);
        stream.push_back(send_direct(180, 480 + point, 32));
      end
      wait_header(stream[20]);

      // The block holds credits back only while staging is nearly full, so
      // the assertion comes four cycles or more into such a stall.
      stalled = 0;
      waited = 0;
      while (stalled < 4) begin
        stall_count = zero_credit_cycles;
        @(tick);
        stalled = zero_credit_cycles > stall_count ? stalled + 1 : 0;
        if (++waited > 400)
          fail("bench: the link did not stall for credits behind the host port");
      end

      // ASSERTION
      // The assertion is armed one edge ahead: a drive lands a tenth of a
      // cycle after the next edge, and the mid-cycle process acts just after
      // that edge's falling edge.
      while (!is_div_edge(cycle + 1 - phase, 4))
        @(tick);
      watch_assert = cycle + 1;
      watch_div2[0] = div_edge_after(watch_assert, 2);
      watch_div2[1] = watch_div2[0] + 2;
      watch_div4[0] = div_edge_after(watch_assert, 4);
      watch_div4[1] = watch_div4[0] + 4;
      watch_ready_before = 1'b0;
      watch_held = 1'b0;
      foreach (watch_reported[group])
        watch_reported[group] = 1'b0;
      watch_faults.delete();
      watch_on = 1'b1;
      link_stop = 1'b1;
      if (half)
        mid_reset_cycle = watch_assert;
      else
        next_core_rst_n = 1'b0;
      $display("reset_phases: core_rst_n falls %0d.%0d clk cycles after a clk_div4 edge, after clk edge %0d; the first clk edge after it is %s",
               point, half ? 5 : 0, watch_assert, first_edge);
      while (cycle < watch_div4[1] + 8)
        @(tick);
      if (!watch_ready_before)
        fail("bench: evt_valid, cmd_ready, the AXI4-Lite readies and hw_valid were not all high, with credits held back, at the assertion");
      if (core_rst_n)
        fail("bench: core_rst_n was not asserted");

      // DROPPED STATE
      link_queue.delete();
      mark_in_flight(cycle);
      model_clear();
      for (int context_id = 0; context_id < ALL_CONTEXTS; context_id++)
        last_slot_valid[context_id] = 1'b0;
      @(tick);
      purge_expired();

      // RELEASE AND BRING-UP
      while (cycle < watch_assert + 24)
        @(tick);
      next_core_rst_n = 1'b1;
      @(tick);
      release_edge = cycle;
      watch_on = 1'b0;
      link_back(release_edge);
      result = "";
      foreach (watch_faults[index])
        result = {result, index == 0 ? "" : "; ", watch_faults[index]};
    endtask

    static task test_reset_phases();
      Packet packet;
      string result;
      string failed;
      int failures;
      watchdog_cycles = 20000;
      start_block();
      failed = "";
      failures = 0;
      for (int point = 0; point < 8; point++) begin
        reset_point(point, result);
        if (result == "") begin
          $display("reset_phases: point %0d.%0d passes", point, point >= 4 ? 5 : 0);
        end else begin
          $display("reset_phases: point %0d.%0d FAILS: %s", point, point >= 4 ? 5 : 0, result);
          failed = {failed, failures == 0 ? "" : ", ", $sformatf("%0d.%0d", point, point >= 4 ? 5 : 0)};
          failures++;
        end
      end

      // TRAFFIC AFTERWARDS
      evt_ready_percent = 100;
      direct_flow(180, 490, 1, 4);
      for (int index = 0; index < 40; index++)
        packet = send_direct(180, 490, $urandom_range(1, 200));
      wait_idle();
      if (failures > 0)
        fail($sformatf("outputs still high under core_rst_n from the second edge of their clock at %0d of 8 assertion points (%s clk cycles after a clk_div4 edge)",
                       failures, failed));
      finish_run();
    endtask

    // SHAPE RATES
    // One flow sends 600 packets of one shape, each at a fresh line with no
    // contiguous successor, so a packet costs one beat for every line it
    // touches and the link is due min(1, F / 2B) flits a cycle. The rate is
    // taken between the headers of packets 100 and 500, after staging has
    // filled and before the link runs dry.
    static task shape_pattern(input int flow, input int token, input int offset, input int length);
      Packet packet;
      Packet first;
      Packet last;
      int flits;
      int lines;
      int beats_before;
      int beats;
      real rate;
      real due;
      wait_idle();
      beats_before = beats_accepted;
      for (int index = 0; index < 600; index++) begin
        token_cursor[token] = next_line(token_cursor[token], offset);
        packet = send_direct(flow, token, length);
        if (index == 100)
          first = packet;
        if (index == 500)
          last = packet;
      end
      wait_idle();
      beats = beats_accepted - beats_before;
      flits = 1 + (length + 31) / 32;
      lines = (offset + length + 63) / 64;
      due = real'(flits) / real'(2 * lines);
      if (due > 1.0)
        due = 1.0;
      rate = real'(flits * (last.id - first.id)) / real'(last.header_edge - first.header_edge);
      $display("%0d-byte payloads at line offset %0d: F %0d, B %0d, %0d beats for 600 packets, expected %0d, link rate %0.3f flits a cycle, due %0.3f",
               length, offset, flits, lines, beats, 600 * lines, rate, due);
      if (beats != 600 * lines)
        shape_misses.push_back($sformatf("%0d bytes at %0d took %0d beats, not %0d", length, offset, beats, 600 * lines));

      // Pass at 99% of due: a block at the bound loses a cycle or two at the window's ends, and one idle port cycle in six leaves 83%.
      if (rate < 0.99 * due)
        shape_misses.push_back($sformatf("%0d bytes at %0d ran at %0.3f of %0.3f", length, offset, rate, due));
    endtask

    static task test_shape_rate();
      int offsets [13] = '{48, 8, 16, 56, 32, 24, 56, 40, 48, 0, 0, 16, 40};
      int lengths [13] = '{64, 64, 64, 64, 64, 48, 48, 40, 96, 32, 64, 128, 200};
      string missed;
      watchdog_cycles = 80000;
      start_block();
      shape_misses.delete();
      for (int index = 0; index < 13; index++) begin
        direct_flow(160 + index, 460 + index, 1, 8);
        shape_pattern(160 + index, 460 + index, offsets[index], lengths[index]);
      end
      if (shape_misses.size() > 0) begin
        missed = "";
        foreach (shape_misses[index])
          missed = {missed, index == 0 ? "" : "; ", shape_misses[index]};
        fail($sformatf("%0d of 13 shapes below min(1, F / 2B): %s", shape_misses.size(), missed));
      end
      finish_run();
    endtask

    // LATE CREDITS
    // The link model spends each returned credit d edges late, a credit seen
    // at edge e paying for a flit taken at edge e + 1 + d at the earliest.
    // Back-to-back 64-byte packets (a header and a 32-byte payload) of one
    // flow at contiguous offsets run at one flit a cycle up to d = 12, so the
    // credit loop stays within the 16 cycles of the specification, Credits,
    // and at each such d the shapes of shape_rate are due min(1, F / 2B). A
    // pattern sends enough packets to keep the link busy for 7,000 cycles at
    // its due rate, and the rate is the flits taken in the 6,000 cycles that
    // follow 600 cycles of warm-up. The pass mark is 99.5% of due: staging
    // may hold a few lines more at one end of the window than at the other.
    static task late_pattern(input int flow, input int token, input int offset, input int length, input int delay,
                             input bit contiguous = 1'b0);
      Packet packet;
      int flits;
      int lines;
      int count;
      int beats_before;
      int beats;
      longint flits_start;
      real rate;
      real due;
      wait_idle();
      flits = 1 + (length + 31) / 32;
      lines = (offset + length + 63) / 64;
      due = contiguous ? 1.0 : real'(flits) / real'(2 * lines);
      if (due > 1.0)
        due = 1.0;
      count = int'($ceil(7000.0 * due / real'(flits)));
      beats_before = beats_accepted;
      token_cursor[token] = next_line(token_cursor[token], offset);
      for (int index = 0; index < count; index++) begin
        if (!contiguous)
          token_cursor[token] = next_line(token_cursor[token], offset);
        packet = send_direct(flow, token, length);
      end
      wait_cycles(600);
      flits_start = flits_taken;
      wait_cycles(6000);
      rate = real'(flits_taken - flits_start) / 6000.0;
      wait_idle(20000);
      beats = beats_accepted - beats_before;
      $display("credits spent %0d edges late: %0d-byte payloads at line offset %0d%s, F %0d: link rate %0.3f flits a cycle, due %0.3f",
               delay, length, offset, contiguous ? " and on, contiguous" : "", flits, rate, due);
      // Contiguous 64-byte packets cost one beat each (specification, Direct placement).
      if (contiguous) begin
        if (beats != count)
          shape_misses.push_back($sformatf("contiguous 64-byte packets took %0d beats, not %0d, with credits %0d edges late",
                                           beats, count, delay));
      end else if (beats != count * lines)
        shape_misses.push_back($sformatf("%0d bytes at %0d took %0d beats, not %0d, with credits %0d edges late",
                                         length, offset, beats, count * lines, delay));
      if (rate < 0.995 * due)
        shape_misses.push_back($sformatf("%0d bytes at %0d ran at %0.3f of %0.3f with credits %0d edges late",
                                         length, offset, rate, due, delay));
    endtask

    // The short form, for the sign-off bench, takes d = 4, 8 and 12 and the
    // three shapes that release 1.3 ran below due there first: 64-byte
    // payloads at offsets 48 and 8 and 128-byte payloads at offset 16.
    static task test_late_credit_rate(input bit short_form = 1'b0);
      int offsets [13] = '{48, 8, 16, 56, 32, 24, 56, 40, 48, 0, 0, 16, 40};
      int lengths [13] = '{64, 64, 64, 64, 64, 48, 48, 40, 96, 32, 64, 128, 200};
      int patterns;
      int last_delay;
      string missed;
      last_delay = 12;
      void'($value$plusargs("late_max=%d", last_delay));
      watchdog_cycles = 110000 * (last_delay + 1);
      start_block();
      shape_misses.delete();
      patterns = 0;
      for (int delay = 0; delay <= last_delay; delay++) begin
        if (short_form && delay % 4 != 0 || short_form && delay == 0)
          continue;
        wait_idle();
        credit_delay = delay;
        // Contiguous 64-byte packets first: the credit loop's own test.
        if (!short_form) begin
          direct_flow(100 + 14 * delay, 500 + 14 * delay, 1, 8);
          late_pattern(100 + 14 * delay, 500 + 14 * delay, 0, 32, delay, 1'b1);
          patterns++;
        end
        for (int index = 0; index < 13; index++) begin
          if (short_form && index != 0 && index != 1 && index != 11)
            continue;
          direct_flow(101 + 14 * delay + index, 501 + 14 * delay + index, 1, 8);
          late_pattern(101 + 14 * delay + index, 501 + 14 * delay + index, offsets[index], lengths[index], delay);
          patterns++;
        end
      end
      if (shape_misses.size() > 0) begin
        missed = "";
        foreach (shape_misses[index])
          missed = {missed, index == 0 ? "" : "; ", shape_misses[index]};
        fail($sformatf("%0d of %0d patterns below due with credits spent late: %s", shape_misses.size(),
                       patterns, missed));
      end
      finish_run();
    endtask

    // MIXED SHAPE RATES
    // Two flows take turns, each packet at a fresh line, so the link is due the
    // sum of F over twice the sum of B of a pair.
    static task mix_pattern(input int offsets [2], input int lengths [2]);
      Packet packet;
      Packet first;
      Packet last;
      int flits;
      int lines;
      int beats_before;
      int beats;
      real rate;
      real due;
      wait_idle();
      beats_before = beats_accepted;
      flits = 0;
      lines = 0;
      for (int index = 0; index < 600; index++) begin
        int flow;
        flow = index % 2;
        token_cursor[480 + flow] = next_line(token_cursor[480 + flow], offsets[flow]);
        packet = send_direct(180 + flow, 480 + flow, lengths[flow]);
        if (index == 100)
          first = packet;
        if (index == 500)
          last = packet;
      end
      wait_idle();
      beats = beats_accepted - beats_before;
      for (int flow = 0; flow < 2; flow++) begin
        flits += 1 + (lengths[flow] + 31) / 32;
        lines += (offsets[flow] + lengths[flow] + 63) / 64;
      end
      due = real'(flits) / real'(2 * lines);
      if (due > 1.0)
        due = 1.0;
      rate = real'(flits * (last.id - first.id)) / real'(2 * (last.header_edge - first.header_edge));
      $display("%0d bytes at %0d and %0d bytes at %0d in turn: %0d beats for 600 packets, expected %0d, link rate %0.4f flits a cycle, due %0.4f",
               lengths[0], offsets[0], lengths[1], offsets[1], beats, 300 * lines, rate, due);
      if (beats != 300 * lines)
        shape_misses.push_back($sformatf("%0d at %0d with %0d at %0d took %0d beats, not %0d", lengths[0], offsets[0],
                                         lengths[1], offsets[1], beats, 300 * lines));
      if (rate < 0.99 * due)
        shape_misses.push_back($sformatf("%0d at %0d with %0d at %0d ran at %0.4f of %0.4f", lengths[0], offsets[0],
                                         lengths[1], offsets[1], rate, due));
    endtask

    static task test_mix_rate();
      int offsets [4][2] = '{'{48, 48}, '{16, 16}, '{16, 48}, '{16, 48}};
      int lengths [4][2] = '{'{64, 128}, '{64, 128}, '{128, 128}, '{64, 64}};
      string missed;
      watchdog_cycles = 80000;
      start_block();
      shape_misses.delete();
      direct_flow(180, 480, 1, 8);
      direct_flow(181, 481, 1, 8);
      for (int index = 0; index < 4; index++)
        mix_pattern(offsets[index], lengths[index]);
      if (shape_misses.size() > 0) begin
        missed = "";
        foreach (shape_misses[index])
          missed = {missed, index == 0 ? "" : "; ", shape_misses[index]};
        fail($sformatf("%0d of 4 pairs below the sum of F over twice the sum of B: %s", shape_misses.size(), missed));
      end
      finish_run();
    endtask

    // TOKEN WRITES BACK TO BACK
    // Two token writes rewrite their entries unchanged with the host port
    // stalled. The second waits in the command port behind the first, whose
    // fence waits for a 64-byte packet of its token; the packet of the second
    // token comes eight cycles after the first write was accepted, so that
    // the first fence does not cover it. When the host port opens
    // the first fence is done, and the second write is accepted a few cycles
    // later, while the 16 lines of a 1,024-byte packet of its own token are
    // still being taken at the host port, one in two cycles. Its completion
    // must wait for all of them (the specification, Commands and ordering):
    // the fence of the first write is done once, not again for the second.
    // The port opens 0 to 19 cycles after the second write was queued, so
    // that the first fence ends at every point of a 16-cycle span after it
    // was queued.
    static function logic [127:0] token_rewrite(input int token);
      logic [127:0] data;
      data = '0;
      data[3:0] = 4'd1;
      data[26:16] = 11'(token);
      data[87:32] = token_word[token][55:0];
      return data;
    endfunction

    static task test_fence_queue();
      Packet ahead_packet;
      Packet behind_packet;
      Command ahead;
      Command behind;
      longint opened;
      watchdog_cycles = 60000;
      start_block();
      direct_flow(60, 320, 1, 4, 8'h05);
      direct_flow(61, 321, 1, 4, 8'h05);
      for (int delay = 0; delay < 20; delay++) begin
        hw_ready_percent = 0;
        ahead_packet = send_direct(60, 320, 64);
        wait_sent();
        run_command(token_rewrite(320), ahead, 1'b0);
        while (!ahead.accepted)
          @(tick);
        wait_cycles(8);
        behind_packet = send_direct(61, 321, 1024);
        wait_sent();
        run_command(token_rewrite(321), behind, 1'b0);
        wait_cycles(delay);
        if (ahead.done)
          fail("token write completed while the write of its packet was held at the host port");
        if (behind.accepted)
          fail("token write accepted while the one ahead of it waited for its fence");
        if (ahead.fence.size() != 1)
          fail("bench: the first token write was accepted without its packet in flight");
        hw_ready_percent = 100;
        opened = cycle;
        wait_command(behind);
        if (behind.fence.size() != 1)
          fail("bench: the second token write was accepted after its packet was written");
        $display("fence_queue: host port opened %0d cycles after the second token write was queued; counted from the opening, the first write's event came at %0d, the second write was accepted at %0d and its event came at %0d",
                 delay, ahead.done_edge - opened, behind.accept_edge - opened, behind.done_edge - opened);
        wait_idle();
      end
      finish_run();
    endtask

    // RESERVE WITH THE HOST PORT STALLED
    // With hw_ready low nothing leaves the eager buffer, the packet records or
    // the staging lines, so traffic fills them until the block holds credits
    // back. The link model spends each credit it holds as soon as it may, so
    // up to 16 flits still come after the hold, behind those already in the
    // block's pipeline, and each must find room (the specification, Credits).
    // Three shapes each fill one store: 1,024-byte eager packets take a buffer
    // entry for each flit, 32-byte eager packets a record for every two flits,
    // and 32-byte direct payloads at line offset 48 a staging line for each
    // flit. The host port opens after 100 cycles of hold, and every byte, ring
    // slot and event is then checked as in every run.
    //
    // In one stream the hold comes while the link is paced and the link model
    // holds few credits. So each shape is also sent in two bursts: the first
    // stops short of the hold or just past it, the link model gets back all
    // 16 credits while the link is idle, and the second burst brings them at
    // once. The first burst takes each size in a span around the hold.
    localparam int RESERVE_EAGER_FLOW  = 200;
    localparam int RESERVE_DIRECT_FLOW = 201;
    localparam int RESERVE_TOKEN       = 500;

    static function void reserve_send(input int kind, input int count, input int length);
      Packet packet;
      for (int index = 0; index < count; index++) begin
        if (kind == 2) begin
          token_cursor[RESERVE_TOKEN] = next_line(token_cursor[RESERVE_TOKEN], 48);
          packet = send_direct(RESERVE_DIRECT_FLOW, RESERVE_TOKEN, length);
        end else begin
          packet = send_eager(RESERVE_EAGER_FLOW, length);
        end
      end
    endfunction

    static function string reserve_shape(input int kind);
      return kind == 0 ? "1,024-byte eager packets" :
             (kind == 1 ? "32-byte eager packets" : "32-byte direct payloads at line offset 48");
    endfunction

    // Waits for 100 cycles in a row in which the link model has flits and no
    // credit, then opens the host port and waits until everything is written.
    static task reserve_drain(input string what);
      longint stall_count;
      int stalled;
      int waited;
      stalled = 0;
      waited = 0;
      while (stalled < 100) begin
        stall_count = zero_credit_cycles;
        @(tick);
        stalled = zero_credit_cycles > stall_count ? stalled + 1 : 0;
        if (++waited > 4000)
          fail($sformatf("credits still flowed after %0d cycles with the host port stalled (%s)", waited, what));
      end
      $display("reserve_full: %s: %0d flits still to send when the host port opened", what, link_queue.size());
      hw_ready_percent = 100;
      wait_idle(20000);
    endtask

    static task reserve_stream(input int kind, input int delay);
      credit_delay = delay;
      hw_ready_percent = 0;
      reserve_send(kind, kind == 0 ? 12 : 100, kind == 0 ? 1024 : 32);
      reserve_drain($sformatf("%s in one stream, credits spent %0d cycles late", reserve_shape(kind), delay));
      credit_delay = 0;
    endtask

    // The first burst brings "first" buffer entries, records or staging lines.
    // Where it reaches the hold itself, the second waits behind it.
    static task reserve_burst(input int kind, input int first);
      longint stall_count;
      int stalled;
      int waited;
      string what;
      what = $sformatf("%s, %0d %s in the first burst", reserve_shape(kind), first,
                       kind == 0 ? "buffer entries" : (kind == 1 ? "records" : "staging lines"));
      hw_ready_percent = 0;
      if (kind == 0) begin
        reserve_send(kind, 6, 1024);
        reserve_send(kind, 1, 32 * (first - 6 * 33 - 1));
      end else begin
        reserve_send(kind, kind == 1 ? first : first / 2, 32);
      end
      stalled = 0;
      waited = 0;
      while ((link_queue.size() > 0 || rx_valid) && stalled < 30) begin
        stall_count = zero_credit_cycles;
        @(tick);
        stalled = zero_credit_cycles > stall_count ? stalled + 1 : 0;
        if (++waited > 4000)
          fail($sformatf("bench: the first burst neither went out nor stalled (%s)", what));
      end
      if (stalled < 30)
        wait_cycles(60);
      $display("reserve_full: %s: the link model holds %0d credits before the second", what, credits);
      reserve_send(kind, kind == 0 ? 4 : 40, kind == 0 ? 1024 : 32);
      reserve_drain(what);
    endtask

    static task test_reserve_full();
      watchdog_cycles = 200000;
      start_block();
      ring_setup(1, ring_alloc(14), 14, 1'b1);
      eager_flow(RESERVE_EAGER_FLOW, 1);
      direct_flow(RESERVE_DIRECT_FLOW, RESERVE_TOKEN, 1, 8);
      for (int kind = 0; kind < 3; kind++) begin
        reserve_stream(kind, 0);
        reserve_stream(kind, 12);
      end
      for (int first = 214; first <= 246; first += 4)
        reserve_burst(0, first);
      for (int first = 30; first <= 54; first += 2)
        reserve_burst(1, first);
      for (int first = 30; first <= 54; first += 2)
        reserve_burst(2, first);
      finish_run();
    endtask

  endclass

  // PORT DRIVE
  // Inputs are driven from module code, because Verilator does not settle
  // logic behind a signal that only class code writes. The bench steps on the
  // clock that scan_mode selects, told apart by the time of its rising edge
  // and not through a derived net, so that outputs are sampled before any
  // register of the block updates.
  initial begin
    forever begin
      @(posedge clk or posedge scan_clk);
      if ($realtime != (scan_mode ? scan_rise_ns : clk_rise_ns))
        continue;
      Bench::on_edge();
      #(drive_ns);
      clk_align = next_clk_align;
      core_rst_n = next_core_rst_n;
      host_rst_n = next_host_rst_n;
      cmd_rst_n = next_cmd_rst_n;
      rx_valid = next_rx_valid;
      rx_sop = next_rx_sop;
      rx_eop = next_rx_eop;
      rx_data = next_rx_data;
      hw_ready = next_hw_ready;
      cmd_valid = next_cmd_valid;
      cmd_data = next_cmd_data;
      evt_ready = next_evt_ready;
      axil_awvalid = next_awvalid;
      axil_awaddr = next_awaddr;
      axil_wvalid = next_wvalid;
      axil_wdata = next_wdata;
      axil_wstrb = next_wstrb;
      axil_bready = next_bready;
      axil_arvalid = next_arvalid;
      axil_araddr = next_araddr;
      axil_rready = next_rready;
      -> tick;
    end
  end

  // MID-CYCLE CORE RESET
  // core_rst_n falls just after the falling edge of clk, and the next drive
  // keeps it low.
  initial begin
    forever begin
      @(negedge clk);
      #(drive_ns);
      if (cycle == mid_reset_cycle) begin
        core_rst_n = 1'b0;
        next_core_rst_n = 1'b0;
        mid_reset_cycle = -1;
      end
    end
  end

  // A run list such as +test=restart,axil_reset runs each in turn in one simulation.
  initial begin
    string names;
    int    start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    command_current = null;
    names = test_name;
    start = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == ",") begin
        sections.push_back(names.substr(start, index - 1));
        start = index + 1;
      end
    end
    while (sections.size() > 0) begin
      test_name = sections.pop_front();
      section_start = cycle;
      section_packets = packets.size();
      section_beats = beats_accepted;
      section_events = events_received;
      section_commands = commands_done;
      case (test_name)
        "workload":       Bench::test_workload();
        "model":          Bench::test_model();
        "random":         Bench::test_random();
        "commands":       Bench::test_commands();
        "events_full":    Bench::test_events_full();
        "core_reset":     Bench::test_core_reset();
        "host_reset":     Bench::test_host_reset();
        "cmd_reset":      Bench::test_cmd_reset();
        "align":          Bench::test_align();
        "straddle":       Bench::test_straddle();
        "ring_full":      Bench::test_ring_full();
        "restart":        Bench::test_restart();
        "command_stream": Bench::test_command_stream();
        "burst_no_eop":   Bench::test_burst_no_eop();
        "burst_open_line": Bench::test_burst_open_line();
        "axil_reset":     Bench::test_axil_reset();
        "straddle_rate":  Bench::test_straddle_rate();
        "flows_rate":     Bench::test_flows_rate();
        "open_line_evict": Bench::test_open_line_evict();
        "reset_phases":   Bench::test_reset_phases();
        "mix_rate":       Bench::test_mix_rate();
        "shape_rate":     Bench::test_shape_rate();
        "late_credit_rate": Bench::test_late_credit_rate();
        "late_credit_short": Bench::test_late_credit_rate(1'b1);
        "fence_queue":    Bench::test_fence_queue();
        "reserve_full":   Bench::test_reserve_full();
        default:          Bench::fail($sformatf("no run named %s", test_name));
      endcase
    end
  end

endmodule
