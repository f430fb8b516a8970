`timescale 1ns/1ps

module erx_align_tb;

  import erx_tb_pkg::*;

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
  logic         hw_ready = 1'b1;
  logic [63:0]  hw_addr;
  logic [511:0] hw_data;
  logic [63:0]  hw_be;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         evt_valid;
  logic         evt_ready = 1'b1;
  logic [127:0] evt_data;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [15:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [15:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b1;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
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
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // OBSERVED CLOCK PINS
  // Points 0 and 1 are the clock mux outputs, which the netlist keeps under their flat,
  // escaped names. The leaf register clock pins that follow are picked from the netlist
  // by scripts/check_alignment.py, which writes align_netlist.svh with them, with TIMED,
  // the latency limits, the plan register tasks and the delay annotation of a timed run.
`include "align_netlist.svh"

  localparam int POINT_COUNT = 2 + LEAF_COUNT;

  wire div2 = dut.\u_clock_reset/u_div2_mux/u_mux .Y;
  wire div4 = dut.\u_clock_reset/u_div4_mux/u_mux .Y;
  wire [POINT_COUNT-1:0] point = {leaf_clock, div4, div2};

  function automatic int point_divide(input int index);
    if (index == 0)
      return 2;
    if (index == 1)
      return 4;
    return LEAF_DIVIDE[index - 2];
  endfunction

  function automatic string point_name(input int index);
    if (index < 2)
      return index == 0 ? "clk_div2" : "clk_div4";
    return $sformatf("%s at %s", LEAF_DIVIDE[index - 2] == 1 ? "clk" :
                     $sformatf("clk_div%0d", LEAF_DIVIDE[index - 2]), LEAF_NAME[index - 2]);
  endfunction

  // CLOCK
  // The time of the last clk rise is kept here, ahead of the edge itself, so that a monitor
  // that runs in the same time step as the edge never sees the one before.
  real period_ns = 1.0;
  real last_rise_ns = 0.0;
  int  random_pulses = 60;
  int  unsigned random_state = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clk)
        last_rise_ns = $realtime;
      clk = ~clk;
    end
  end

  function automatic int next_random(input int range);
    random_state = random_state * 1103515245 + 12345;
    return (random_state >> 16) % range;
  endfunction

  // PULSE AND RESET SCHEDULE
  // A gap of g edges between settled pulses puts the new rise g mod 4 edges away from the
  // running phase, so gaps of every residue give the agreeing pulse and pulses that disagree
  // by one, two and three edges. A pulse 1 to 8 edges after another lands while the first
  // is still being taken up, and held pulses are sampled on several edges in a row.
  localparam int FIRST_PULSE   = 20;
  localparam int FIRST_RELEASE = 32;
  localparam int SETTLED_GAP   = 9;     // the first rise after a pulse comes before the next pulse
  localparam int DRAIN_EDGES   = 800;   // open lines flush and the last events come back
  localparam int LAST_EDGE     = 20000;

  int pulse_edges[$];
  int reset_from[3][$];                 // core, host, command
  int reset_to[3][$];
  int traffic_from = LAST_EDGE;   // traffic runs in a timed run only

  task automatic add_reset(input int domain, input int from_edge, input int to_edge);
    reset_from[domain].push_back(from_edge);
    reset_to[domain].push_back(to_edge);
  endtask

  task automatic schedule();
    int edge_index;
    edge_index = FIRST_PULSE;
    pulse_edges.push_back(edge_index);
    for (int gap = SETTLED_GAP; gap < SETTLED_GAP + 12; gap++) begin
      edge_index += gap;
      pulse_edges.push_back(edge_index);
    end

    // Second pulses while the first is taken up.
    for (int gap = 1; gap <= 8; gap++) begin
      edge_index += 13;
      pulse_edges.push_back(edge_index);
      edge_index += gap;
      pulse_edges.push_back(edge_index);
    end

    // Pulses held for three and four edges.
    for (int length = 3; length <= 4; length++) begin
      edge_index += 15;
      for (int step = 0; step < length; step++)
        pulse_edges.push_back(edge_index + step);
      edge_index += length - 1;
    end

    // Each domain in reset alone, then all three, with a pulse during and one after.
    for (int domain = 0; domain < 4; domain++) begin
      edge_index += 20;
      for (int reset_domain = 0; reset_domain < 3; reset_domain++)
        if (domain == 3 || domain == reset_domain)
          add_reset(reset_domain, edge_index, edge_index + 24);
      pulse_edges.push_back(edge_index + 10);
      edge_index += 35;
      pulse_edges.push_back(edge_index);
    end

    // Traffic, and pulses at random gaps while it runs.
    edge_index += 20;
    if (TIMED)
      traffic_from = edge_index;
    for (int i = 0; i < random_pulses; i++) begin
      edge_index += 1 + next_random(40);
      pulse_edges.push_back(edge_index);
    end
  endtask

  function automatic logic in_reset(input int domain, input int edge_index);
    if (edge_index < FIRST_RELEASE)
      return 1'b1;
    for (int index = 0; index < reset_from[domain].size(); index++)
      if (edge_index >= reset_from[domain][index] && edge_index < reset_to[domain][index])
        return 1'b1;
    return 1'b0;
  endfunction

  // CHECKS
  int   edge_count = 0;
  int   errors = 0;
  int   last_pulse = -1;
  int   first_rise = -1;    // from here on the observed clocks must be known
  int   anchor = -1;         // first rise due after the last pulse
  int   cadence_from = -1;   // first edge held to that rise's cadence
  int   settled_offsets[4] = '{0, 0, 0, 0};
  int   pending_offsets[4] = '{0, 0, 0, 0};
  int   traffic_offsets[4] = '{0, 0, 0, 0};
  int   edges_checked = 0;
  int   rises_checked[3] = '{0, 0, 0};    // clk, clk_div2, clk_div4 pins

  logic previous_level[POINT_COUNT];
  int   level_start[POINT_COUNT];
  int   rises[POINT_COUNT];
  int   changes[POINT_COUNT];
  real  earliest_ns[POINT_COUNT];
  real  latest_ns[POINT_COUNT];

  // Failures are shown by kind, at most ten of each, so that one kind never hides another.
  typedef enum int {UNKNOWN, CHANGES, LEVEL, CADENCE, ORDER, LATE, TRAFFIC, FINAL} fault_kind;
  int shown[FINAL + 1];

  task automatic fail(input fault_kind kind, input string message);
    errors++;
    shown[kind]++;
    if (shown[kind] <= 10 || kind == FINAL)
      $display("ALIGN FAIL edge %0d: %s", edge_count, message);
  endtask

  function automatic int tree(input int index);
    return point_divide(index) == 4 ? 2 : point_divide(index) - 1;
  endfunction

  // Earliest and latest rise after the clk edge over the mux outputs or the leaves of a clock.
  function automatic string rise_span(input int divide, input bit leaves);
    real earliest;
    real latest;
    earliest = 1.0e9;
    latest = 0.0;
    for (int index = 0; index < POINT_COUNT; index++) begin
      if (point_divide(index) != divide || (index >= 2) != leaves)
        continue;
      if (earliest_ns[index] < earliest)
        earliest = earliest_ns[index];
      if (latest_ns[index] > latest)
        latest = latest_ns[index];
    end
    return $sformatf("%0.3f to %0.3f", earliest, latest);
  endfunction

  // Every change of an observed pin is counted between samples and timed from the clk rise.
  for (genvar index = 0; index < POINT_COUNT; index++) begin : monitor
    logic last_value = 1'bx;
    real  limit_ns = point_divide(index) == 1 ? CLK_LATENCY_NS : DIVIDED_LATENCY_NS;
    always @(point[index]) begin
      real latency;
      latency = $realtime - last_rise_ns;
      if (last_value === 1'b0 && point[index] === 1'b1) begin
        rises[index]++;
        if (latency > latest_ns[index])
          latest_ns[index] = latency;
        if (latency < earliest_ns[index])
          earliest_ns[index] = latency;
      end
      if (last_value !== 1'bx && point[index] !== 1'bx)
        changes[index]++;
      if (first_rise >= 0 && edge_count >= first_rise && latency > limit_ns + 0.001
          && (point_divide(index) != 1 || point[index] === 1'b1))
        fail(LATE, $sformatf("%s changes %0.3f ns after the clk rise", point_name(index), latency));
      last_value = point[index];
    end
  end

  function automatic string rise_word(input int count);
    if (count == 0)
      return "does not rise";
    if (count == 1)
      return "rises";
    return $sformatf("rises %0d times", count);
  endfunction

  task automatic check_edge();
    int  divide;
    int  expected;
    bit  held;
    held = cadence_from >= 0 && edge_count >= cadence_from;
    if (held)
      edges_checked++;
    for (int index = 0; index < POINT_COUNT; index++) begin
      divide = point_divide(index);
      if ($isunknown(point[index])) begin
        if (first_rise >= 0 && edge_count >= first_rise)
          fail(UNKNOWN, $sformatf("%s unknown", point_name(index)));
      end else if (last_pulse >= 0) begin
        if (divide == 1) begin
          if (rises[index] != 1 || changes[index] != 2)
            fail(CHANGES, $sformatf("%s %s and changes %0d times in a clk cycle", point_name(index),
                           rise_word(rises[index]), changes[index]));
        end else begin
          if (changes[index] > 1)
            fail(CHANGES, $sformatf("%s changes %0d times in a clk cycle", point_name(index), changes[index]));
          if (point[index] !== previous_level[index] && level_start[index] > FIRST_PULSE
              && edge_count - level_start[index] < divide / 2)
            fail(LEVEL, $sformatf("%s level of %0d cycles", point_name(index), edge_count - level_start[index]));
        end
        if (held) begin
          expected = divide == 1 || (edge_count - anchor) % divide == 0;
          if (rises[index] != expected)
            fail(CADENCE, $sformatf("%s %s, last pulse sampled at edge %0d", point_name(index), rise_word(rises[index]),
                           last_pulse));
          else if (expected)
            rises_checked[tree(index)]++;
        end
      end
      if (point[index] !== previous_level[index])
        level_start[index] = edge_count;
      previous_level[index] = point[index];
    end
    if (last_pulse >= 0 && rises[1] > 0 && rises[0] == 0)
      fail(ORDER, "clk_div4 rises without clk_div2");
    for (int index = 0; index < POINT_COUNT; index++) begin
      rises[index] = 0;
      changes[index] = 0;
    end
  endtask

  // The edge that samples a pulse is still held to the cadence before it. A pulse that agrees
  // leaves the cadence as it is, also one that is still to start.
  task automatic take_pulse();
    int offset;
    if (anchor >= 0) begin
      offset = (edge_count + 8 - anchor) % 4;
      if (offset < 0)
        offset += 4;
      if (cadence_from > edge_count)
        pending_offsets[offset]++;
      else
        settled_offsets[offset]++;
      if (edge_count >= traffic_from)
        traffic_offsets[offset]++;
      if (offset != 0)
        cadence_from = edge_count + 8;
    end else begin
      cadence_from = edge_count + 8;
      first_rise = edge_count + 8;
    end
    last_pulse = edge_count;
    anchor = edge_count + 8;
  endtask

  // With delays annotated every register starts unknown, and the plan register compares
  // itself with the reference, so it stays unknown in four-state simulation although any
  // value is legal before the first pulse. Its input is held low across the edge after the
  // reference has loaded, and the plan then takes the first pulse like any other.
  initial begin : plan_start
    wait (TIMED && first_rise >= 0);
    @(posedge clk);
    #(period_ns * 0.6);
    start_plan();
    @(posedge clk);
    #(period_ns * 0.6);
    free_plan();
  end

  // TRAFFIC
  // One flow and one token take direct packets at contiguous offsets of one page, the
  // registers are written and read back over AXI4-Lite, and a second flow is written and
  // read back by commands. Each payload byte is a function of its host address, so every
  // host write can be checked by itself. Traffic runs only with delays annotated: at zero
  // delay a register or macro deeper in its tree samples data that a shallower register
  // of another clock has already changed in the same time step.
  localparam logic [7:0]  FLOW        = 8'd3;
  localparam logic [7:0]  OTHER_FLOW  = 8'd9;
  localparam logic [10:0] TOKEN       = 11'd5;
  localparam logic [7:0]  GENERATION  = 8'h21;
  localparam logic [35:0] PAGE_FRAME  = 36'h0_1234_5;
  localparam logic [31:0] ID_VALUE    = 32'h4552_5803;

  bit      traffic_started = 0;
  bit      traffic_stop = 0;
  bit      configured = 0;
  bit      link_done = 0;
  bit      host_done = 0;
  bit      command_done = 0;
  bit      traffic_finished = 0;
  longint  bytes_sent = 0;
  longint  bytes_written = 0;
  int      packets_sent = 0;
  int      flits_sent = 0;
  int      beats_checked = 0;
  int      register_checks = 0;
  int      commands_checked = 0;
  logic [127:0] events[$];

  function automatic logic [7:0] payload_byte(input logic [63:0] address);
    return address[7:0] ^ address[15:8] ^ address[23:16] ^ 8'hA5;
  endfunction

  // A port clock step: the first sample point after the next rise of the port's clock.
  task automatic step(input int divide);
    if (divide == 1)
      @(posedge clk);
    else if (divide == 2)
      @(posedge div2);
    else
      @(posedge div4);
    #(period_ns * 0.6);
  endtask

  // Inputs change at the sample point, and one clk cycle later, still ahead of the next
  // divided edge, the handshake that this edge takes can be read.
  task automatic settle();
    #(period_ns);
  endtask

  // LINK
  // Credits are counted in every cycle from the start, because the block returns them as
  // soon as the link is up, which can be before the flow is set up.
  initial begin : link
    int           credits;
    int           length;
    int           offset;
    int           flit_index;
    logic [15:0]  sequence_number;
    logic [63:0]  base;
    logic [255:0] value;
    logic [255:0] flits[$];
    credits = 0;
    offset = 0;
    flit_index = 0;
    sequence_number = 0;
    forever begin
      step(1);
      credits = rx_link_up === 1'b1 ? credits + (rx_credit === 1'b1) : 0;
      rx_valid = 1'b0;
      if (flits.size() == 0 && configured && !traffic_stop) begin
        length = 1 + next_random(200);
        if (offset + length > 4096)
          offset = 0;
        base = {PAGE_FRAME, 12'd0} + offset;
        flits.push_back(make_header(FLOW, TOKEN, GENERATION, sequence_number, offset, length, '0));
        for (int flit = 0; flit * 32 < length; flit++) begin
          for (int index = 0; index < 32; index++)
            value[8*index +: 8] = payload_byte(base + 32 * flit + index);
          flits.push_back(value);
        end
        flit_index = 0;
        packets_sent++;
        bytes_sent += length;
        offset += length;
        sequence_number++;
      end
      if (flits.size() > 0 && credits > 0 && rx_link_up === 1'b1 && next_random(8) != 0) begin
        credits--;
        rx_valid = 1'b1;
        rx_sop = flit_index == 0;
        rx_eop = flits.size() == 1;
        rx_data = flits.pop_front();
        flit_index++;
        flits_sent++;
      end
      if (traffic_stop && flits.size() == 0)
        link_done = 1;
    end
  end

  // HOST WRITES
  // The ready for the next clk_div2 edge is set at the sample point, and the beat that this
  // edge takes is checked a moment later.
  initial begin : host_writes
    logic [63:0] address;
    forever begin
      step(2);
      hw_ready = !traffic_started || next_random(4) != 0;
      settle();
      if (traffic_started && hw_valid === 1'b1 && hw_ready) begin
        beats_checked++;
        if (hw_addr[5:0] !== 6'd0)
          fail(TRAFFIC, $sformatf("host write to 0x%016h, not a line address", hw_addr));
        for (int index = 0; index < 64; index++) begin
          address = hw_addr + index;
          if (hw_be[index] === 1'b1) begin
            bytes_written++;
            if (address[63:12] !== {16'd0, PAGE_FRAME})
              fail(TRAFFIC, $sformatf("host write of byte 0x%016h outside the page", address));
            else if (hw_data[8*index +: 8] !== payload_byte(address))
              fail(TRAFFIC, $sformatf("host write of byte 0x%016h gives 0x%02h, not 0x%02h", address,
                             hw_data[8*index +: 8], payload_byte(address)));
          end
        end
      end
    end
  end

  // REGISTERS
  task automatic register_write(input logic [15:0] address, input logic [31:0] value);
    bit address_taken;
    bit data_taken;
    bit response_taken;
    logic [1:0] response;
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = value;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    forever begin
      settle();
      address_taken = axil_awvalid && axil_awready === 1'b1;
      data_taken = axil_wvalid && axil_wready === 1'b1;
      response_taken = axil_bvalid === 1'b1;
      response = axil_bresp;
      step(2);
      if (address_taken)
        axil_awvalid = 1'b0;
      if (data_taken)
        axil_wvalid = 1'b0;
      if (response_taken)
        break;
    end
    if (response !== 2'b00)
      fail(TRAFFIC, $sformatf("register write to 0x%04h answered %b", address, response));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    bit address_taken;
    bit data_taken;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    forever begin
      settle();
      address_taken = axil_arvalid && axil_arready === 1'b1;
      data_taken = axil_rvalid === 1'b1;
      value = axil_rdata;
      if (data_taken && axil_rresp !== 2'b00)
        fail(TRAFFIC, $sformatf("register read of 0x%04h answered %b", address, axil_rresp));
      step(2);
      if (address_taken)
        axil_arvalid = 1'b0;
      if (data_taken)
        break;
    end
  endtask

  initial begin : registers
    logic [31:0] value;
    logic [31:0] written;
    wait (configured);
    step(2);
    while (!traffic_stop) begin
      written = next_random(200);
      register_write(16'h0004, written);
      register_read(16'h0004, value);
      register_checks++;
      if (value[15:0] !== written[15:0])
        fail(TRAFFIC, $sformatf("CONTROL reads 0x%08h after a write of 0x%08h", value, written));
      written = (next_random(65536) << 16) | next_random(65536);
      register_write(16'h1024, written);
      register_read(16'h1024, value);
      register_checks++;
      if (value !== written)
        fail(TRAFFIC, $sformatf("RING_BASE_HI of context 1 reads 0x%08h after a write of 0x%08h", value, written));
      register_read(16'h0000, value);
      register_checks++;
      if (value !== ID_VALUE)
        fail(TRAFFIC, $sformatf("ID reads 0x%08h", value));
    end
    host_done = 1;
  end

  // COMMANDS AND EVENTS
  initial begin : events_taken
    forever begin
      step(4);
      evt_ready = !traffic_started || next_random(3) != 0;
      settle();
      if (traffic_started && evt_valid === 1'b1 && evt_ready)
        events.push_back(evt_data);
    end
  end

  task automatic command(input logic [127:0] value, output logic [127:0] completion);
    int waited;
    cmd_data = value;
    cmd_valid = 1'b1;
    forever begin
      settle();
      if (cmd_ready === 1'b1) begin
        step(4);
        break;
      end
      step(4);
    end
    cmd_valid = 1'b0;
    waited = 0;
    while (events.size() == 0 && waited < 400) begin
      step(4);
      waited++;
    end
    if (events.size() == 0) begin
      fail(TRAFFIC, $sformatf("no completion for command 0x%032h", value));
      completion = '0;
      return;
    end
    completion = events.pop_front();
    commands_checked++;
    if (completion[3:0] != KIND_COMMAND || completion[7:4] != 0 || completion[11:8] != value[3:0]
        || completion[23:16] != value[15:8])
      fail(TRAFFIC, $sformatf("command 0x%032h completes with %s", value, describe_event(completion)));
  endtask

  function automatic logic [127:0] flow_write(input logic [7:0] tag, input logic [7:0] flow,
                                              input logic [15:0] sequence_number, input logic [7:0] generation,
                                              input logic [4:0] context_id);
    logic [127:0] value;
    value = '0;
    value[3:0] = 4'd2;
    value[15:8] = tag;
    value[23:16] = flow;
    value[28:24] = 5'b11111;
    value[47:32] = sequence_number;
    value[55:48] = generation;
    value[60:56] = context_id;
    value[61] = 1'b1;
    return value;
  endfunction

  initial begin : commands
    logic [127:0] value;
    logic [127:0] completion;
    logic [7:0]   tag;
    logic [15:0]  sequence_number;
    logic [7:0]   generation;
    logic [4:0]   context_id;
    wait (TIMED && edge_count >= traffic_from);
    traffic_started = 1;
    step(4);

    // The token entry and the flow of the direct packets.
    value = '0;
    value[3:0] = 4'd1;
    value[15:8] = 8'd1;
    value[26:16] = TOKEN;
    value[67:32] = PAGE_FRAME;
    value[79:72] = GENERATION;
    value[85] = 1'b1;
    command(value, completion);
    command(flow_write(8'd2, FLOW, 16'd0, GENERATION, 5'd0), completion);
    configured = 1;

    tag = 8'd3;
    while (!traffic_stop) begin
      value = '0;
      value[3:0] = 4'd3;
      value[15:8] = tag;
      value[23:16] = FLOW;
      command(value, completion);
      if (completion[55:48] !== GENERATION || completion[60:56] !== 5'd0 || completion[62:61] !== 2'b01
          || completion[127:96] !== 32'd0)
        fail(TRAFFIC, $sformatf("flow read of the traffic flow gives %s", describe_event(completion)));
      tag++;

      sequence_number = next_random(65536);
      generation = next_random(256);
      context_id = next_random(8);
      command(flow_write(tag, OTHER_FLOW, sequence_number, generation, context_id), completion);
      tag++;
      value = '0;
      value[3:0] = 4'd3;
      value[15:8] = tag;
      value[23:16] = OTHER_FLOW;
      command(value, completion);
      if (completion[47:32] !== sequence_number || completion[55:48] !== generation
          || completion[60:56] !== context_id || completion[62:61] !== 2'b01 || completion[127:64] !== 64'd0)
        fail(TRAFFIC, $sformatf("flow read after a write of sequence %0d, generation %0d, context %0d gives %s",
                       sequence_number, generation, context_id, describe_event(completion)));
      tag++;
    end
    command_done = 1;
  end

  // Once the pulses have ended the ports go quiet, and every payload byte must have been
  // written and no event be left over.
  initial begin : drain
    wait (!TIMED || traffic_stop && link_done && host_done && command_done);
    traffic_finished = !TIMED;
    repeat (TIMED ? DRAIN_EDGES : 0)
      step(1);
    if (bytes_written != bytes_sent)
      fail(TRAFFIC, $sformatf("%0d payload bytes sent and %0d written", bytes_sent, bytes_written));
    foreach (events[index])
      fail(TRAFFIC, $sformatf("event without a command: %s", describe_event(events[index])));
    traffic_finished = 1;
  end

  // MAIN LOOP
  // Every observed pin is read once in each clk cycle, 0.6 cycles after the edge, and the
  // inputs for the next edge change there.
  initial begin
    void'($value$plusargs("random_pulses=%d", random_pulses));
    void'($value$plusargs("seed=%d", random_state));
    schedule();
    foreach (previous_level[index]) begin
      previous_level[index] = 1'bx;
      earliest_ns[index] = 1.0e9;
      latest_ns[index] = 0.0;
      level_start[index] = 0;
      rises[index] = 0;
      changes[index] = 0;
    end

    forever begin
      @(posedge clk);
      #(period_ns * 0.6);
      edge_count++;
      check_edge();
      if (clk_align)
        take_pulse();

      // Inputs for the next edge.
      clk_align = pulse_edges.size() > 0 && pulse_edges[0] == edge_count + 1;
      if (clk_align)
        void'(pulse_edges.pop_front());
      core_rst_n = !in_reset(0, edge_count + 1);
      host_rst_n = !in_reset(1, edge_count + 1);
      cmd_rst_n = !in_reset(2, edge_count + 1);
      if (pulse_edges.size() == 0 && edge_count > anchor)
        traffic_stop = 1;

      if (pulse_edges.size() == 0 && traffic_finished && edge_count > anchor + 40 || edge_count >= LAST_EDGE) begin
        if (!traffic_finished)
          fail(FINAL, "the traffic did not finish");
        $display("align: %0d edges, %0d held to a cadence, rises checked clk/clk_div2/clk_div4 at %0d/%0d/%0d pins: %0d/%0d/%0d",
                 edge_count, edges_checked, count_pins(1), count_pins(2), count_pins(4),
                 rises_checked[0], rises_checked[1], rises_checked[2]);
        $display("align: pulses at offset 0/1/2/3, settled %0d/%0d/%0d/%0d, while one is taken up %0d/%0d/%0d/%0d, during traffic %0d/%0d/%0d/%0d",
                 settled_offsets[0], settled_offsets[1], settled_offsets[2], settled_offsets[3],
                 pending_offsets[0], pending_offsets[1], pending_offsets[2], pending_offsets[3],
                 traffic_offsets[0], traffic_offsets[1], traffic_offsets[2], traffic_offsets[3]);
        $display("align: rise after the clk edge, ns: clk leaves %s, clk_div2 mux %s and leaves %s, clk_div4 mux %s and leaves %s",
                 rise_span(1, 1), rise_span(2, 0), rise_span(2, 1), rise_span(4, 0), rise_span(4, 1));
        $display("align: traffic %s%0d packets in %0d flits, %0d of %0d payload bytes written in %0d beats, %0d register reads, %0d commands",
                 TIMED ? "" : "not run at zero delay, ", packets_sent, flits_sent, bytes_written, bytes_sent, beats_checked, register_checks,
                 commands_checked);
        foreach (settled_offsets[offset]) begin
          if (settled_offsets[offset] < 3)
            fail(FINAL, $sformatf("only %0d settled pulses at offset %0d", settled_offsets[offset], offset));
          if (pending_offsets[offset] < 1)
            fail(FINAL, $sformatf("no pulse at offset %0d while another is taken up", offset));
          if (TIMED && traffic_offsets[offset] < 2)
            fail(FINAL, $sformatf("only %0d pulses at offset %0d during traffic", traffic_offsets[offset], offset));
        end
        if (count_pins(1) < 1 || count_pins(2) < 3 || count_pins(4) < 3)
          fail(FINAL, "too few leaf clock pins observed");
        if (TIMED && (packets_sent < 50 || beats_checked < 50 || register_checks < 30 || commands_checked < 10))
          fail(FINAL, "too little traffic");
        if (errors == 0) begin
          $display("ALIGN PASS");
          $finish;
        end
        $display("ALIGN FAIL: %0d errors", errors);
        $fatal(1, "ALIGN FAIL");
      end
    end
  end

  function automatic int count_pins(input int divide);
    int count;
    count = 0;
    for (int index = 0; index < POINT_COUNT; index++)
      if (point_divide(index) == divide)
        count++;
    return count;
  endfunction

endmodule
