// Formats, codes and unit-to-unit bundles of the expected-receive engine.
package erx_pkg;

  // SIZES
  localparam int FLIT_BITS      = 256;
  localparam int FLIT_BYTES     = 32;
  localparam int LINE_BYTES     = 64;
  localparam int CREDITS        = 16;   // link credits returned after each link-up
  localparam int MAX_LENGTH     = 4096; // payload bytes
  localparam int NUM_FLOWS      = 256;
  localparam int NUM_TOKENS     = 2048;
  localparam int TOKEN_BANKS    = 8;
  localparam int EVENT_DEPTH    = 64;
  localparam int EAGER_DEPTH    = 256;
  localparam int STAGE_LINES    = 64;
  localparam int OPEN_LINES     = 4;
  localparam int CONTEXT_BITS   = 5;

  // HEADER FLIT
  localparam int H_FLOW_LSB     = 0;    // [7:0]
  localparam int H_TOKEN_LSB    = 8;    // [18:8]
  localparam int H_GEN_LSB      = 24;   // [31:24]
  localparam int H_SEQ_LSB      = 32;   // [47:32]
  localparam int H_OFFSET_LSB   = 48;   // [71:48]
  localparam int H_LENGTH_LSB   = 72;   // [87:72]
  localparam int H_CRC_LSB      = 224;  // [255:224], CRC-32 of bytes 0 to 27

  typedef struct packed {
    logic [7:0]  flow;
    logic [10:0] token;
    logic [7:0]  gen;
    logic [15:0] seq_num;
    logic [23:0] offset;
    logic [15:0] length;
  } header_t;

  function automatic header_t header_fields(input logic [FLIT_BITS-1:0] flit);
    header_t h;
    h.flow       = flit[H_FLOW_LSB +: 8];
    h.token      = flit[H_TOKEN_LSB +: 11];
    h.gen        = flit[H_GEN_LSB +: 8];
    h.seq_num    = flit[H_SEQ_LSB +: 16];
    h.offset     = flit[H_OFFSET_LSB +: 24];
    h.length     = flit[H_LENGTH_LSB +: 16];
    return h;
  endfunction

  // TOKEN ENTRY (56 data bits, 8 check bits)
  typedef struct packed {
    logic [1:0]  reserved;              // [55:54]
    logic        valid;                 // [53]
    logic [4:0]  context_id;            // [52:48]
    logic [7:0]  gen;                   // [47:40]
    logic [3:0]  page_size;             // [39:36], page bytes = 4096 << page_size, 0 to 9
    logic [35:0] page_frame;            // [35:0], page address bits [47:12]
  } token_t;

  // FLOW STATE (128 bits, bits [63:0] in macro 0, [127:64] in macro 1)
  typedef struct packed {
    logic [31:0] diverted;              // [127:96]
    logic [31:0] packets;               // [95:64]
    logic [32:0] reserved;              // [63:31], zero
    logic        diverting;             // [30]
    logic        enabled;               // [29]
    logic [4:0]  context_id;            // [28:24]
    logic [7:0]  gen;                   // [23:16]
    logic [15:0] seq_num;               // [15:0] next expected sequence
  } flow_t;

  // COMMANDS
  typedef enum logic [3:0] {
    OP_TOKEN_WRITE = 4'd1,
    OP_FLOW_WRITE  = 4'd2,
    OP_FLOW_READ   = 4'd3
  } opcode_t;

  // EVENTS
  typedef enum logic [3:0] {
    EV_COMMAND = 4'd1,
    EV_EAGER   = 4'd2,
    EV_DISCARD = 4'd3
  } event_kind_t;

  // packet reason codes, event bits [7:4]
  typedef enum logic [3:0] {
    RS_NONE            = 4'd0,
    RS_FLOW_SEQUENCE   = 4'd1,  // eager: sequence or generation mismatch
    RS_FLOW_DIVERTING  = 4'd2,  // eager: flow waits for a rollover
    RS_TOKEN_INVALID   = 4'd3,  // eager
    RS_TOKEN_GEN       = 4'd4,  // eager
    RS_TOKEN_CONTEXT   = 4'd5,  // eager
    RS_PAGE_BOUNDS     = 4'd6,  // eager
    RS_TOKEN_ECC       = 4'd7,  // eager: uncorrectable token entry
    RS_CRC             = 4'd8,  // discard
    RS_BAD_LENGTH      = 4'd9,  // discard
    RS_FLOW_DISABLED   = 4'd10, // discard
    RS_RING_FULL       = 4'd11, // discard: ring disabled or short of slots
    RS_LENGTH_MISMATCH = 4'd12  // eager or direct packet whose rx_eop disagreed with its length
  } reason_t;

  typedef enum logic [1:0] {
    ROUTE_DIRECT  = 2'd0,
    ROUTE_EAGER   = 2'd1,
    ROUTE_DISCARD = 2'd2
  } route_t;

  // FRONT TO BACK: one flit a cycle after STEER
  // Packet fields are valid on every flit of the packet, and every packet has
  // exactly one sop and one eop flit. length_error is valid on the eop flit.
  // fence may come with or without a flit. It covers every packet whose sop
  // flit came before it, or with it, and each of those read its token before
  // the token write that launched the fence.
  typedef struct packed {
    logic                    valid;
    logic                    sop;
    logic                    eop;
    logic [FLIT_BITS-1:0]    data;
    route_t                  route;
    reason_t                 reason;
    logic [63:0]             host_addr;  // direct: page address plus offset
    logic [15:0]             length;
    logic [7:0]              flow;
    logic [CONTEXT_BITS-1:0] context_id;
    logic [10:0]             token;
    logic [7:0]              gen;
    logic [15:0]             seq_num;
    logic                    length_error;
    logic                    fence;
  } steer_t;

  // CONTROL TO FRONT: one command at a time
  typedef struct packed {
    opcode_t      opcode;
    logic [7:0]   tag;
    logic [127:0] data;
  } command_t;

  // SEC-DED: Hsiao (64,56); data bit j checks into the j-th weight-3 byte
  function automatic logic [7:0] secded_column(input int j);
    int count;
    int weight;
    logic [7:0] value;
    count = 0;
    for (int v = 0; v < 256; v++) begin
      value = v[7:0];
      weight = 0;
      for (int b = 0; b < 8; b++)
        weight = weight + int'(value[b]);
      if (weight == 3) begin
        if (count == j)
          return value;
        count++;
      end
    end
    return 8'h00;
  endfunction

  function automatic logic [7:0] secded_check(input logic [55:0] data);
    logic [7:0] check;
    check = 8'h00;
    for (int j = 0; j < 56; j++)
      if (data[j])
        check = check ^ secded_column(j);
    return check;
  endfunction

endpackage
