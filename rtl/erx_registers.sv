// Configuration, status and counter registers.
module erx_registers
  import erx_pkg::*;
#(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          div2_rise_next,

  // ACCESS FROM THE SLAVE
  input  logic                          write_request,
  input  logic [13:0]                   write_address,
  input  logic [31:0]                   write_data,
  input  logic [3:0]                    write_strobe,
  output logic                          write_done,
  output logic                          write_error,
  input  logic                          read_request,
  input  logic [13:0]                   read_address,
  output logic                          read_done,
  output logic [31:0]                   read_data,
  output logic                          read_error,

  // STATUS AND COUNTS
  input  logic                          link_up,
  input  logic                          clear_busy,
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

  localparam logic [31:0] BLOCK_ID       = 32'h45525803;  // [7:0] revision
  localparam int          COUNTERS       = 7;
  localparam int          GLOBAL_WORDS   = 4 + COUNTERS;
  localparam int          CONTEXT_WORDS  = 5;
  localparam logic [3:0]  CONTEXT_REGION = 4'h1;

  // word offsets within a context
  localparam logic [2:0] RING_BASE_LO = 3'd0;
  localparam logic [2:0] RING_BASE_HI = 3'd1;
  localparam logic [2:0] RING_CONFIG  = 3'd2;
  localparam logic [2:0] RING_READ    = 3'd3;
  localparam logic [2:0] RING_WRITE   = 3'd4;

  // global word addresses
  localparam logic [13:0] CONTROL = 14'd1;

  logic                          write_perform;  // access made at the next edge
  logic                          read_perform;
  logic [NUM_CONTEXTS-1:0]       write_select;   // context written, one-hot
  logic                          write_control;
  logic [2:0]                    write_word;
  logic [NUM_CONTEXTS-1:0]       read_select;    // context read, one-hot
  logic                          read_global;
  logic [3:0]                    global_index;
  logic [2:0]                    read_word;
  logic [31:0]                   write_mask;
  logic [31:0]                   global_word;
  logic [31:0]                   context_word;
  logic [COUNTERS-1:0]           count_pulse;
  logic [COUNTERS-1:0][15:0]     count_low;
  logic [COUNTERS-1:0][15:0]     count_high;
  logic [COUNTERS-1:0]           low_full;       // count_low is 16'hFFFF
  logic [NUM_CONTEXTS-1:0][31:0] context_value;

  // HANDSHAKE WITH THE SLAVE
  // A request is a level from clk_div2. Its address is decoded into registers
  // in the first core cycle and the access is made in the second. Reads and
  // writes take the same steps, so a read that comes with a write to the same
  // register returns the old value. Each done flag stays up until the next
  // clk_div2 edge has seen it, and blocks a second access for the same request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_perform <= 1'b0;
      read_perform  <= 1'b0;
      write_done    <= 1'b0;
      read_done     <= 1'b0;
    end else begin
      write_perform <= write_request & ~write_done & ~write_perform;
      read_perform  <= read_request & ~read_done & ~read_perform;
      if (write_perform)
        write_done <= 1'b1;
      else if (div2_rise_next)
        write_done <= 1'b0;
      if (read_perform)
        read_done <= 1'b1;
      else if (div2_rise_next)
        read_done <= 1'b0;
    end
  end

  // DECODE
  function automatic logic global_address(input logic [13:0] address);
    return (address[13:10] == 4'd0) && (address[9:0] < 10'(GLOBAL_WORDS));
  endfunction

  function automatic logic context_address(input logic [13:0] address);
    return (address[13:10] == CONTEXT_REGION) && (address[9:3] < 7'(NUM_CONTEXTS)) && (address[2:0] < 3'(CONTEXT_WORDS));
  endfunction

  always_ff @(posedge clk) begin
    if (write_request && !write_done && !write_perform) begin
      for (int c = 0; c < NUM_CONTEXTS; c++)
        write_select[c] <= (write_address[13:10] == CONTEXT_REGION) && (write_address[9:3] == 7'(c)) && (write_address[2:0] < 3'(CONTEXT_WORDS));
      write_control <= (write_address == CONTROL);
      write_word    <= write_address[2:0];
      write_error   <= ~(global_address(write_address) | context_address(write_address));
    end
  end

  always_ff @(posedge clk) begin
    if (read_request && !read_done && !read_perform) begin
      for (int c = 0; c < NUM_CONTEXTS; c++)
        read_select[c] <= (read_address[13:10] == CONTEXT_REGION) && (read_address[9:3] == 7'(c)) && (read_address[2:0] < 3'(CONTEXT_WORDS));
      read_global  <= global_address(read_address);
      global_index <= read_address[3:0];
      read_word    <= read_address[2:0];
      read_error   <= ~(global_address(read_address) | context_address(read_address));
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++)
      write_mask[8*i +: 8] = {8{write_strobe[i]}};
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n)
      flush_cycles <= 16'h0040;
    else if (write_perform && write_control)
      flush_cycles <= (flush_cycles & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
  end

  // CONTEXT REGISTERS
  // Each context has its own clock gate, opened by a write to it and by reset.
  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_context
    logic        context_enable;
    logic        context_clock;
    logic [25:0] base_low;      // ring address bits [31:6]
    logic [31:0] base_high;     // ring address bits [63:32]
    logic [3:0]  ring_size;
    logic        ring_on;
    logic [15:0] read_index;
    logic [31:0] base_low_word;
    logic [31:0] config_word;
    logic [31:0] read_word_value;

    assign context_enable = (write_perform & write_select[c]) | ~rst_n;

    erx_clock_gate u_gate (
      .clk         (clk),
      .enable      (context_enable),
      .test_enable (scan_en),
      .gated_clk   (context_clock)
    );

    assign base_low_word   = {base_low, 6'd0};
    assign config_word     = {ring_on, 27'd0, ring_size};
    assign read_word_value = {16'd0, read_index};

    always_ff @(posedge context_clock) begin
      if (!rst_n) begin
        base_low   <= 26'd0;
        base_high  <= 32'd0;
        ring_size  <= 4'd0;
        ring_on    <= 1'b0;
        read_index <= 16'd0;
      end else begin
        case (write_word)
          RING_BASE_LO: base_low <= (base_low & ~write_mask[31:6]) | (write_data[31:6] & write_mask[31:6]);
          RING_BASE_HI: base_high <= (base_high & ~write_mask) | (write_data & write_mask);
          RING_CONFIG: begin
            ring_size <= (ring_size & ~write_mask[3:0]) | (write_data[3:0] & write_mask[3:0]);
            ring_on   <= write_strobe[3] ? write_data[31] : ring_on;
          end
          RING_READ: read_index <= (read_index & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
          default: ;
        endcase
      end
    end

    always_comb begin
      case (read_word)
        RING_BASE_LO: context_value[c] = base_low_word;
        RING_BASE_HI: context_value[c] = base_high;
        RING_CONFIG:  context_value[c] = config_word;
        RING_READ:    context_value[c] = read_word_value;
        RING_WRITE:   context_value[c] = {16'd0, ring_write[c]};
        default:      context_value[c] = 32'd0;
      endcase
    end

    assign ring_base[c]   = {base_high, base_low};
    assign ring_log2[c]   = ring_size;
    assign ring_enable[c] = ring_on & (ring_size >= 4'd4);
    assign ring_read[c]   = read_index;
  end

  // COUNTERS
  // The pulses are registered first, and each counter is two halves whose
  // carry comes from a flag kept beside the low half, so no increment runs
  // over 32 bits in one cycle. The two halves never disagree when read.
  always_ff @(posedge clk) begin
    if (!rst_n)
      count_pulse <= '0;
    else
      count_pulse <= {cnt_ring_discard, cnt_eager, cnt_direct, cnt_discard, cnt_ecc_uncorrectable, cnt_ecc_corrected, cnt_crc};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        count_low[i]  <= 16'd0;
        count_high[i] <= 16'd0;
        low_full[i]   <= 1'b0;
      end else if (count_pulse[i]) begin
        count_low[i] <= count_low[i] + 16'd1;
        low_full[i]  <= (count_low[i] == 16'hFFFE);
        if (low_full[i])
          count_high[i] <= count_high[i] + 16'd1;
      end
    end
  end

  // READ
  always_comb begin
    case (global_index)
      4'd0:    global_word = BLOCK_ID;
      4'd1:    global_word = {16'd0, flush_cycles};
      4'd2:    global_word = {30'd0, clear_busy, link_up};
      4'd3:    global_word = 32'(NUM_CONTEXTS);
      4'd4:    global_word = {count_high[0], count_low[0]};
      4'd5:    global_word = {count_high[1], count_low[1]};
      4'd6:    global_word = {count_high[2], count_low[2]};
      4'd7:    global_word = {count_high[3], count_low[3]};
      4'd8:    global_word = {count_high[4], count_low[4]};
      4'd9:    global_word = {count_high[5], count_low[5]};
      4'd10:   global_word = {count_high[6], count_low[6]};
      default: global_word = 32'd0;
    endcase
  end

  always_comb begin
    context_word = 32'd0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (read_select[c])
        context_word = context_word | context_value[c];
    end
  end

  always_ff @(posedge clk) begin
    if (read_perform)
      read_data <= read_global ? global_word : context_word;
  end

endmodule
