// Lane core context layout, staging request kinds and event numbers.
// Each unit uses only some of the shared constants.
/* verilator lint_off UNUSEDPARAM */
package lane_pkg;

  // CONNECTION CONTEXT
  // Held in the context memory as CTX_WORDS words of CTX_WORD_W bits, word 0 first. Words
  // 0 and 1 hold the PDU walk and the settings, which stage 4 keeps and updates in place,
  // and word 2 the stream state that stage 3 keeps. A read shifts these three words in
  // through stage 3 into stage 4, and a write-back shifts them out at the far end of
  // stage 4. Words 3 to 6 hold one island each and are only compared as they are read.
  typedef struct packed {
    logic [63:0]      ch;         // common header bytes as received
    logic [13:0]      pdu_off;    // bytes of the current PDU walked
    logic [31:0]      crc;        // running header or data CRC register
    logic             dig_bad;    // a digest byte seen so far differs
    logic             hdr_ok;     // header checked and its entry reserved
    logic             hd_en;
    logic             dd_en;
    logic [5:0]       queue;
    logic [5:0]       rsv;        // reserve pointer, entries reserved modulo 64
  } walk_t;

  typedef struct packed {
    logic [31:0]      rcv_nxt;
    logic [31:0]      rcv_edge;
    logic [3:0]       isl_valid;
  } stream_t;

  // Islands sit in their four words in no particular order. Their bounds keep sequence
  // bits [16:0] only: every bound lies within 65,536 bytes above rcv_edge, so the full
  // number is rcv_edge plus the 17-bit distance.
  typedef struct packed {
    logic [16:0]      first;      // first byte
    logic [16:0]      limit;      // one past the last byte
  } island_t;

  localparam int CTX_WORD_W  = 72;
  localparam int WALK_WORDS  = ($bits(walk_t) + CTX_WORD_W - 1) / CTX_WORD_W;
  localparam int WALK_PAD    = WALK_WORDS * CTX_WORD_W;
  localparam int CHAIN_WORDS = WALK_WORDS + 1;
  localparam int ISLAND_WORD = CHAIN_WORDS;         // island i is word ISLAND_WORD + i
  localparam int CTX_WORDS   = CHAIN_WORDS + 4;

  // PDU LAYOUT
  localparam int HDR_LEN   = 72;   // common header and SQE
  localparam int DIG_LEN   = 4;
  localparam int MAX_DATA  = 8192;
  localparam logic [7:0] PDU_CAPSULE_CMD = 8'h04;

  // STAGING REQUESTS
  typedef enum logic [1:0] {
    KIND_WWRITE = 2'd0,   // window write
    KIND_SWRITE = 2'd1,   // slot write
    KIND_WREAD  = 2'd2    // window read for replay
  } req_kind_e;

  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  conn;
    logic [24:3] addr;       // byte address of a word
    logic [4:0]  words_m1;
  } lane_req_t;

  // EVENTS (bit n - 16 of the core's event vector)
  localparam int EV_IN_ORDER    = 0;
  localparam int EV_OUT_ORDER   = 1;
  localparam int EV_DUPLICATE   = 2;
  localparam int EV_BEYOND      = 3;
  localparam int EV_FIFTH       = 4;
  localparam int EV_REPLAY      = 5;
  localparam int EV_DEAD        = 6;
  localparam int EV_OVERLAP     = 7;
  localparam int EV_POSTED      = 8;
  localparam int EV_HDGST       = 9;
  localparam int EV_DDGST       = 10;
  localparam int EV_BAD_HEADER  = 11;
  localparam int EV_BAD_TYPE    = 12;
  localparam int EV_FAILED      = 13;
  localparam int EV_QUEUE_WAIT  = 14;
  localparam int EV_ABORTED     = 15;

  // Byte-lane rotation toward higher lanes, byte i moving to lane (i + amount) mod 8.
  // Written as three fixed rotations, which maps to three 2:1 selects per bit. The
  // shift-and-OR form maps to nearly twice as many LUTs.
  function automatic logic [63:0] rotate_bytes(input logic [63:0] data, input logic [2:0] amount);
    logic [63:0] r;
    r = amount[0] ? {data[55:0], data[63:56]} : data;
    r = amount[1] ? {r[47:0], r[63:48]} : r;
    r = amount[2] ? {r[31:0], r[63:32]} : r;
    return r;
  endfunction

  function automatic logic [7:0] rotate_mask(input logic [7:0] mask, input logic [2:0] amount);
    return (mask << amount) | (mask >> (8 - amount));
  endfunction

  // Lanes 0 to count - 1 (count 0 to 8), as a table rather than a subtraction, which
  // would be mapped to a carry chain.
  function automatic logic [7:0] low_lanes(input logic [3:0] count);
    logic [7:0] lanes;
    lanes = 8'hFF;
    for (int i = 0; i < 8; i++) if (4'(i) >= count) lanes[i] = 1'b0;
    return lanes;
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
