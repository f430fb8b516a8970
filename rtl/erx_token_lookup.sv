// Token array in eight banks, SEC-DED correction of each read, and token writes.
module erx_token_lookup
  import erx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // HEADER IN THE PORT REGISTER
  input  logic         header_valid,
  input  logic [10:0]  header_token,
  input  logic         crc_ok,          // valid in the correction cycle

  // MEMORY CLEAR
  input  logic         clear_busy,
  input  logic [7:0]   clear_row,

  // TOKEN WRITE
  input  logic         cmd_start,
  input  command_t     cmd,             // held until the fence leaves
  output logic         cmd_done,
  output logic         fence_launch,

  // LOOKUP RESULT
  output token_t       token_entry,
  output logic         token_uncorrectable,
  output logic         cnt_ecc_corrected,
  output logic         cnt_ecc_uncorrectable
);

  // CHECK MATRIX
  // Row i holds the data bits whose Hsiao column has bit i set. The columns
  // are the weight-three bytes in increasing order.
  function automatic logic [55:0] check_row(input int row);
    logic [55:0] mask;
    int column;
    int weight;
    mask = '0;
    column = 0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int b = 0; b < 8; b++)
        weight = weight + ((value >> b) & 1);
      if (weight == 3) begin
        mask[column] = ((value >> row) & 1) != 0;
        column = column + 1;
      end
    end
    return mask;
  endfunction

  localparam logic [7:0][55:0] CHECK_ROWS = {
    check_row(7), check_row(6), check_row(5), check_row(4),
    check_row(3), check_row(2), check_row(1), check_row(0)
  };

  // TOKEN WRITE
  logic        write_pending;
  logic [2:0]  write_bank;
  logic [7:0]  write_row;
  logic [55:0] write_entry;
  logic [7:0]  write_check;
  logic [63:0] write_flip;
  logic [63:0] write_word;
  logic [63:0] write_word_q;
  logic        write_blocked;
  logic        write_issue;

  assign write_bank  = cmd.data[26:24];
  assign write_row   = cmd.data[23:16];
  assign write_entry = cmd.data[87:32];

  for (genvar i = 0; i < 8; i++) begin : g_encode
    assign write_check[i] = ^(write_entry & CHECK_ROWS[i]);
  end

  assign write_flip = ({63'd0, cmd.data[102]} << cmd.data[101:96]) ^ ({63'd0, cmd.data[110]} << cmd.data[109:104]);
  assign write_word = {write_check, write_entry} ^ write_flip;

  // The write waits while a header reads its bank.
  assign write_blocked = header_valid & (header_token[10:8] == write_bank);
  assign write_issue   = write_pending & ~write_blocked & ~clear_busy;
  assign fence_launch  = write_issue;

  always_ff @(posedge clk) begin
    if (cmd_start)
      write_word_q <= write_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pending <= 1'b0;
    else if (write_issue)
      write_pending <= 1'b0;
    else if (cmd_start)
      write_pending <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cmd_done <= 1'b0;
    else
      cmd_done <= write_issue;
  end

  // LOOKUP STAGE
  logic       lookup_valid;
  logic [2:0] lookup_bank;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= header_valid;
  end

  always_ff @(posedge clk) begin
    if (header_valid)
      lookup_bank <= header_token[10:8];
  end

  // BANKS
  // Each bank's read data is registered beside it after a lookup. The other
  // banks' registers are cleared in that cycle, so that the correction stage
  // starts with an OR of the banks rather than a multiplexer.
  logic [TOKEN_BANKS-1:0][63:0] bank_word;

  for (genvar b = 0; b < TOKEN_BANKS; b++) begin : g_bank
    logic        read;
    logic        write;
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wdata;
    logic [63:0] rdata;

    assign read  = header_valid & (header_token[10:8] == 3'(b));
    assign write = write_issue & (write_bank == 3'(b));
    assign ce    = clear_busy | read | write;
    assign we    = clear_busy | write;
    assign addr  = clear_busy ? clear_row : (write ? write_row : header_token[7:0]);
    assign wdata = clear_busy ? 64'd0 : write_word_q;

    erx_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata)
    );

    always_ff @(posedge clk) begin
      if (lookup_valid) begin
        if (lookup_bank == 3'(b))
          bank_word[b] <= rdata;
        else
          bank_word[b] <= 64'd0;
      end
    end
  end

  // READ STAGE
  logic correct_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      correct_valid <= 1'b0;
    else
      correct_valid <= lookup_valid;
  end

  // CORRECTION
  logic [63:0] word;
  logic [7:0]  syndrome;
  logic [55:0] data_error;

  always_comb begin
    word = 64'd0;
    for (int b = 0; b < TOKEN_BANKS; b++)
      word = word | bank_word[b];
  end

  for (genvar i = 0; i < 8; i++) begin : g_syndrome
    assign syndrome[i] = ^(word[55:0] & CHECK_ROWS[i]) ^ word[56+i];
  end

  for (genvar j = 0; j < 56; j++) begin : g_column
    localparam logic [7:0] COLUMN = {CHECK_ROWS[7][j], CHECK_ROWS[6][j], CHECK_ROWS[5][j], CHECK_ROWS[4][j],
                                     CHECK_ROWS[3][j], CHECK_ROWS[2][j], CHECK_ROWS[1][j], CHECK_ROWS[0][j]};
    assign data_error[j] = (syndrome == COLUMN);
  end

  // CHECK STAGE
  // The syndrome is registered with the corrected entry and the flags are
  // taken from it in this stage, because the correction stage starts with
  // long wires from the banks. These registers load every cycle without an
  // enable. The bank registers hold between reads, so they only change after
  // a read.
  logic [7:0] syndrome_q;
  logic       count_valid;

  always_ff @(posedge clk) begin
    token_entry <= word[55:0] ^ data_error;
    syndrome_q  <= syndrome;
  end

  // Reads of a header with a failed CRC have no trusted token index and are not counted.
  always_ff @(posedge clk) begin
    if (!rst_n)
      count_valid <= 1'b0;
    else
      count_valid <= correct_valid & crc_ok;
  end

  // SYNDROME WEIGHT
  // The data columns are all 56 weight-three bytes, so a syndrome of weight
  // one or three is a single error and any other nonzero syndrome is a double
  // error. An odd weight above three has at least three bits set in one
  // nibble and one in the other. This test is far shallower than the column
  // compares.
  logic [1:0] nibble_any;       // low, high nibble
  logic [1:0] nibble_three;
  logic       syndrome_odd;
  logic       single_error;
  logic       double_error;

  for (genvar n = 0; n < 2; n++) begin : g_nibble
    logic [3:0] bits;
    assign bits            = syndrome_q[4*n +: 4];
    assign nibble_any[n]   = |bits;
    assign nibble_three[n] = (bits[0] & bits[1] & bits[2]) | (bits[0] & bits[1] & bits[3]) |
                             (bits[0] & bits[2] & bits[3]) | (bits[1] & bits[2] & bits[3]);
  end

  assign syndrome_odd        = ^syndrome_q;
  assign single_error        = syndrome_odd & ~(nibble_three[0] & nibble_any[1]) & ~(nibble_three[1] & nibble_any[0]);
  assign double_error        = (|nibble_any) & ~single_error;
  assign token_uncorrectable = double_error;

  // COUNT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_ecc_corrected     <= 1'b0;
      cnt_ecc_uncorrectable <= 1'b0;
    end else begin
      cnt_ecc_corrected     <= count_valid & single_error;
      cnt_ecc_uncorrectable <= count_valid & double_error;
    end
  end

endmodule
