package erx_tb_pkg;

  // EVENT KINDS AND REASONS
  localparam int KIND_COMMAND = 1;
  localparam int KIND_EAGER   = 2;
  localparam int KIND_DISCARD = 3;

  localparam int REASON_SEQUENCE  = 1;
  localparam int REASON_DIVERTING = 2;
  localparam int REASON_INVALID   = 3;
  localparam int REASON_TOKEN_GEN = 4;
  localparam int REASON_CONTEXT   = 5;
  localparam int REASON_BOUNDS    = 6;
  localparam int REASON_ECC       = 7;
  localparam int REASON_CRC       = 8;
  localparam int REASON_LENGTH    = 9;
  localparam int REASON_DISABLED  = 10;
  localparam int REASON_RING      = 11;
  localparam int REASON_MISMATCH  = 12;

  localparam int ROUTE_NONE    = 0;
  localparam int ROUTE_DIRECT  = 1;
  localparam int ROUTE_EAGER   = 2;
  localparam int ROUTE_DISCARD = 3;
  localparam int ROUTE_DEFERRED = 4;

  // COUNTERS, IN REGISTER ORDER FROM 0x10
  localparam int COUNT_CRC           = 0;
  localparam int COUNT_CORRECTED     = 1;
  localparam int COUNT_UNCORRECTABLE = 2;
  localparam int COUNT_DISCARDS      = 3;
  localparam int COUNT_DIRECT        = 4;
  localparam int COUNT_EAGER         = 5;
  localparam int COUNT_RING_DISCARDS = 6;
  localparam int COUNTERS            = 7;

  // CRC-32 OF IEEE 802.3
  function automatic logic [31:0] crc32_header(input logic [255:0] flit);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < 28; index++) begin
      crc = crc ^ {24'd0, flit[8*index +: 8]};
      for (int step = 0; step < 8; step++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [255:0] make_header(input logic [7:0] flow, input logic [10:0] token,
                                               input logic [7:0] gen, input logic [15:0] seq,
                                               input logic [23:0] offset, input logic [15:0] length,
                                               input logic [135:0] software);
    logic [255:0] flit;
    flit = '0;
    flit[7:0] = flow;
    flit[18:8] = token;
    flit[31:24] = gen;
    flit[47:32] = seq;
    flit[71:48] = offset;
    flit[87:72] = length;
    flit[223:88] = software;
    flit[255:224] = crc32_header(flit);
    return flit;
  endfunction

  // HSIAO (64,56) CODE
  function automatic logic [7:0] secded_column(input int bit_index);
    int found;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 3) begin
        if (found == bit_index)
          return value[7:0];
        found++;
      end
    end
    return 8'h00;
  endfunction

  function automatic logic [7:0] secded_check(input logic [55:0] data);
    logic [7:0] check;
    check = 8'h00;
    for (int bit_index = 0; bit_index < 56; bit_index++)
      if (data[bit_index])
        check = check ^ secded_column(bit_index);
    return check;
  endfunction

  // status 0 clean, 1 corrected, 2 uncorrectable
  function automatic int secded_decode(input logic [63:0] word, output logic [55:0] data);
    logic [7:0] syndrome;
    data = word[55:0];
    syndrome = word[63:56] ^ secded_check(word[55:0]);
    if (syndrome == 8'h00)
      return 0;
    if ($countones(syndrome) == 1)
      return 1;
    for (int bit_index = 0; bit_index < 56; bit_index++) begin
      if (secded_column(bit_index) == syndrome) begin
        data[bit_index] = ~data[bit_index];
        return 1;
      end
    end
    return 2;
  endfunction

  // EVENTS
  function automatic logic [127:0] packet_event(input int kind, input int reason, input logic [7:0] flow,
                                                input logic [4:0] context_id, input logic [7:0] gen,
                                                input logic [15:0] seq, input logic [15:0] length,
                                                input logic [10:0] token, input logic [15:0] slot);
    logic [127:0] value;
    value = '0;
    value[3:0] = kind[3:0];
    value[7:4] = reason[3:0];
    value[23:16] = flow;
    value[28:24] = context_id;
    value[39:32] = gen;
    value[55:40] = seq;
    value[79:64] = length;
    value[95:80] = slot;
    value[106:96] = token;
    return value;
  endfunction

  function automatic string describe_event(input logic [127:0] value);
    return $sformatf("kind %0d reason %0d flow %0d context %0d gen %0d seq %0d length %0d slot %0d token %0d (0x%032h)",
                     value[3:0], value[7:4], value[23:16], value[28:24], value[39:32], value[55:40],
                     value[79:64], value[95:80], value[106:96], value);
  endfunction

  // PACKET RECORD
  class Packet;
    int           id;
    logic [255:0] flits[$];          // header first, then every payload flit as sent
    bit           last_eop;          // the last flit carries rx_eop
    bit           sent;
    longint       header_edge;       // clk edge that samples the header
    bit           optional;          // outcome may be lost to a reset
    int           route;
    int           reason;
    logic [7:0]   flow;
    logic [10:0]  token;
    logic [7:0]   gen;
    logic [15:0]  seq;
    logic [23:0]  offset;
    logic [15:0]  length;
    logic [4:0]   context_id;
    logic [63:0]  address;
    logic [63:0]  other_address;    // second candidate while a token write is in flight
    bit           has_other;
    int           chosen;            // -1 undecided, 0 address, 1 other_address
    int           old_which;         // which of the two is the old entry's page
    bit           squeezed;          // middle of three headers in consecutive cycles
    logic [15:0]  slot;
    int           bytes_left;
    int           slots_left;
    bit           event_expected;
    bit           event_seen;
    logic [127:0] event_value;
    longint       done_edge;

    function new(int id);
      this.id = id;
      last_eop = 1;
      sent = 0;
      header_edge = 0;
      optional = 0;
      route = ROUTE_NONE;
      reason = 0;
      has_other = 0;
      chosen = -1;
      old_which = 1;
      squeezed = 0;
      bytes_left = 0;
      slots_left = 0;
      event_expected = 0;
      event_seen = 0;
      done_edge = 0;
    endfunction

    function int payload_count();
      return flits.size() - 1;
    endfunction

    function bit complete();
      return bytes_left == 0 && slots_left == 0 && (!event_expected || event_seen);
    endfunction
  endclass

  // COMMAND RECORD
  class Command;
    logic [127:0] data;
    logic [7:0]   tag;
    bit           accepted;
    bit           done;
    bit           optional;          // completion may be lost to a command reset
    longint       accept_edge;
    longint       done_edge;
    logic [127:0] expected;
    bit           check_payload;
    bit           own_check;         // the run checks the result itself
    int           fence[$];          // direct packets that must finish before a token write completes
    logic [127:0] result;

    function new(logic [127:0] data);
      this.data = data;
      tag = data[15:8];
      accepted = 0;
      done = 0;
      optional = 0;
      accept_edge = 0;
      done_edge = 0;
      expected = '0;
      check_payload = 1;
      own_check = 0;
      result = '0;
    endfunction
  endclass

endpackage
