// Header CRC check and the length fields that framing and the page check use.
module erx_header_parser
  import erx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // HEADER IN THE PORT REGISTER
  input  logic                 header_valid,
  input  logic [FLIT_BITS-1:0] header_data,

  // ONE CYCLE LATER
  output logic                 length_ok,
  output logic [11:0]          payloads,       // ceil(length / 32)
  output logic [9:0]           beyond_page,    // bit p: offset + length above 4096 << p

  // CHECK
  output logic                 crc_ok,         // from two cycles after the header to the next header
  output logic                 cnt_crc
);

  localparam logic [31:0] CRC_POLY   = 32'hEDB88320;
  localparam int          CRC_BITS   = 224;
  localparam int          GROUP_BITS = 56;
  localparam int          GROUPS     = CRC_BITS / GROUP_BITS;

  // CRC MATRIX
  function automatic logic [31:0] crc_shift(input logic [31:0] state);
    if (state[0])
      return (state >> 1) ^ CRC_POLY;
    return state >> 1;
  endfunction

  // Data bit j enters the register at step j, so its column is the polynomial
  // shifted through the remaining zero steps.
  function automatic logic [CRC_BITS-1:0] crc_mask(input logic [4:0] crc_bit);
    logic [31:0]         column;
    logic [CRC_BITS-1:0] mask;
    column = CRC_POLY;
    for (int j = CRC_BITS - 1; j >= 0; j--) begin
      mask[j] = column[crc_bit];
      column = crc_shift(column);
    end
    return mask;
  endfunction

  // initial value and final inversion
  function automatic logic [31:0] crc_constant();
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int j = 0; j < CRC_BITS; j++)
      state = crc_shift(state);
    return ~state;
  endfunction

  localparam logic [31:0] CRC_CONSTANT = crc_constant();

  // FIRST FOLD
  // One partial word per seven-byte group. The received CRC and the constant
  // go into the last group, so the second fold leaves zero for a good header.
  logic [GROUPS-1:0][31:0] partial_next;
  logic [GROUPS-1:0][31:0] partial;
  logic [31:0]             received;

  assign received = header_data[H_CRC_LSB +: 32] ^ CRC_CONSTANT;

  for (genvar i = 0; i < 32; i++) begin : g_crc_bit
    localparam logic [CRC_BITS-1:0] MASK = crc_mask(5'(i));
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      if (g == GROUPS - 1) begin : g_last
        assign partial_next[g][i] = ^(header_data[g*GROUP_BITS +: GROUP_BITS] & MASK[g*GROUP_BITS +: GROUP_BITS]) ^ received[i];
      end else begin : g_other
        assign partial_next[g][i] = ^(header_data[g*GROUP_BITS +: GROUP_BITS] & MASK[g*GROUP_BITS +: GROUP_BITS]);
      end
    end
  end

  logic first_valid;
  logic second_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= header_valid;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid)
      partial <= partial_next;
  end

  // SECOND FOLD
  logic [31:0] syndrome;

  always_ff @(posedge clk) begin
    if (first_valid)
      syndrome <= partial[0] ^ partial[1] ^ partial[2] ^ partial[3];
  end

  assign crc_ok = (syndrome == 32'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      cnt_crc <= 1'b0;
    else
      cnt_crc <= second_valid & ~crc_ok;
  end

  // LENGTH FIELDS
  logic [15:0] length;
  logic [23:0] offset;
  logic [24:0] last_byte;

  assign length    = header_data[H_LENGTH_LSB +: 16];
  assign offset    = header_data[H_OFFSET_LSB +: 24];
  assign last_byte = {1'b0, offset} + {9'd0, length - 16'd1};

  always_ff @(posedge clk) begin
    if (header_valid) begin
      length_ok <= (length != 16'd0) & (length <= 16'(MAX_LENGTH));
      payloads  <= 12'((17'(length) + 17'd31) >> 5);
      for (int p = 0; p < 10; p++)
        beyond_page[p] <= (last_byte >> (12 + p)) != 25'd0;
    end
  end

endmodule
