// SECDED code, CRC32C matrices and register offsets of the ring manager.
package ring_pkg;

  import crc32c_pkg::*;

  // SECDED(72,64)
  // Hsiao code: every data column has odd weight (the 56 columns of weight 3, then
  // the first 8 of weight 5) and the check bits are the unit columns, so a single
  // error gives an odd syndrome and a double error an even, nonzero one.
  // Tables are flat vectors rather than packed arrays so that Icarus takes them.
  function automatic logic [511:0] ecc_columns();
    logic [511:0] col;
    int n;
    int weight;
    col = '0;
    n = 0;
    for (int w = 3; w <= 5; w += 2)
      for (int v = 0; v < 256; v++) begin
        weight = 0;
        for (int b = 0; b < 8; b++) weight += (v >> b) & 1;
        if (weight == w && n < 64) begin
          col[8*n +: 8] = 8'(v);
          n++;
        end
      end
    return col;
  endfunction

  localparam logic [511:0] ECC_COL = ecc_columns();

  // Row b selects the data bits whose column has bit b set.
  function automatic logic [511:0] ecc_rows();
    logic [511:0] row;
    for (int b = 0; b < 8; b++)
      for (int i = 0; i < 64; i++) row[64*b + i] = ECC_COL[8*i + b];
    return row;
  endfunction

  localparam logic [511:0] ECC_ROW = ecc_rows();

  // Reduction XORs map to balanced trees, where accumulating in a loop leaves a
  // 64-deep chain for synthesis to undo.
  function automatic logic [7:0] ecc_check(input logic [63:0] data);
    logic [7:0] c;
    for (int b = 0; b < 8; b++) c[b] = ^(data & ECC_ROW[64*b +: 64]);
    return c;
  endfunction

  // Codeword layout: data in [63:0], check bits in [71:64]. Half 0 is [35:0].
  function automatic logic [71:0] ecc_encode(input logic [63:0] data);
    return {ecc_check(data), data};
  endfunction

  // CRC32C MATRICES
  // Raw register advanced over nbytes zero bytes.
  function automatic logic [31:0] crc_advance(input logic [31:0] c, input int nbytes);
    logic [31:0] r;
    r = c;
    for (int i = 0; i < nbytes; i++) r = crc32c_byte(r, 8'h00);
    return r;
  endfunction

  // Raw register taken back over nbytes zero bytes (inverse of crc_advance).
  function automatic logic [31:0] crc_retreat(input logic [31:0] c, input int nbytes);
    logic [31:0] r;
    r = c;
    for (int i = 0; i < 8 * nbytes; i++)
      r = r[31] ? (((r ^ CRC32C_POLY_REFLECTED) << 1) | 32'd1) : (r << 1);
    return r;
  endfunction

  // One mask per result bit over {data, state}, data zero-extended to 128 bits.
  // Each result bit is then a single reduction XOR.
  localparam int MASK_W = 160;

  function automatic logic [32*MASK_W-1:0] crc_masks(input int nbytes);
    logic [32*MASK_W-1:0] m;
    logic [31:0]          col;
    m = '0;
    for (int j = 0; j < 32; j++) begin
      col = crc_advance(32'd1 << j, nbytes);
      for (int i = 0; i < 32; i++) m[MASK_W*i + j] = col[i];
    end
    for (int b = 0; b < 8 * nbytes && b < 128; b++) begin
      col = '0;
      for (int k = 0; k < nbytes; k++)
        col = crc32c_byte(col, (k == b / 8) ? 8'(1 << (b % 8)) : 8'h00);
      for (int i = 0; i < 32; i++) m[MASK_W*i + 32 + b] = col[i];
    end
    return m;
  endfunction

  function automatic logic [31:0] crc_apply(input logic [32*MASK_W-1:0] masks,
                                            input logic [127:0] data, input logic [31:0] c);
    logic [31:0] r;
    for (int i = 0; i < 32; i++) r[i] = ^({data, c} & masks[MASK_W*i +: MASK_W]);
    return r;
  endfunction

  // Start values for a stream that is led by z zero bytes: after the zeros the
  // register holds the standard initial value, so a data length that is not a
  // multiple of 16 can be right-aligned into whole 16-byte words.
  function automatic logic [511:0] pad_init_table();
    logic [511:0] t;
    for (int z = 0; z < 16; z++) t[32*z +: 32] = crc_retreat(CRC32C_INIT, z);
    return t;
  endfunction

  localparam logic [511:0]          PAD_INIT   = pad_init_table();
  localparam logic [32*MASK_W-1:0]  MASK_SQE   = crc_masks(64);
  localparam logic [32*MASK_W-1:0]  MASK_8     = crc_masks(8);
  localparam logic [32*MASK_W-1:0]  MASK_6     = crc_masks(6);
  localparam logic [32*MASK_W-1:0]  MASK_16    = crc_masks(16);

  // FIXED-COUNT UPDATES
  // Register advanced over the 64 SQE bytes as zeros
  function automatic logic [31:0] crc_advance_sqe(input logic [31:0] c);
    return crc_apply(MASK_SQE, 128'd0, c);
  endfunction

  function automatic logic [31:0] crc_update8(input logic [31:0] c, input logic [63:0] d);
    return crc_apply(MASK_8, {64'd0, d}, c);
  endfunction

  function automatic logic [31:0] crc_update6(input logic [31:0] c, input logic [47:0] d);
    return crc_apply(MASK_6, {80'd0, d}, c);
  endfunction

  function automatic logic [31:0] crc_update16(input logic [31:0] c, input logic [127:0] d);
    return crc_apply(MASK_16, d, c);
  endfunction

  // REGISTER OFFSETS
  localparam logic [2:0] QREG_HEAD      = 3'd0;
  localparam logic [2:0] QREG_TAIL      = 3'd1;
  localparam logic [2:0] QREG_CONSUMER  = 3'd2;
  localparam logic [2:0] QREG_SIGNATURE = 3'd3;
  localparam logic [2:0] QREG_CONSUMED  = 3'd4;
  localparam logic [2:0] QREG_OWNER     = 3'd5;
  localparam logic [2:0] QREG_FETCH     = 3'd6;

  localparam logic [3:0] EREG_INJECT     = 4'h0;
  localparam logic [3:0] EREG_LAST_ERROR = 4'h1;

  // EVENTS
  localparam int EV_CORRECTED     = 0;
  localparam int EV_UNCORRECTABLE = 1;
  localparam int EV_CRC_MISMATCH  = 2;
  localparam int EV_CONSUMED      = 3;
  localparam int EV_HEAD_REFUSED  = 4;
  localparam int EV_LOST_CONSUMED = 5;

  // Queue status word returned by the status lookup
  typedef struct packed {
    logic [5:0] head;
    logic [5:0] tail;
    logic [5:0] fetch;
    logic       enable;
    logic [1:0] lane;
    logic       bound;
    logic [5:0] conn;
    logic       lost;      // a lost mark is set
    logic [5:0] mark;      // tail when stg_far_reset last rose
  } qstat_t;

  // Entry handed from the read channels to the consumer
  typedef struct packed {
    logic [5:0]  queue_id;
    logic [5:0]  position; // count mod 64 of the entry, entry in [4:0]
    logic [13:0] dlen;
    logic [31:0] dcrc;
    logic [31:0] sqe_crc;  // CRC32C of the SQE from a zero register
  } centry_t;

  // Side table entry
  typedef struct packed {
    logic [13:0] dlen;
    logic [5:0]  conn;
    logic [31:0] dcrc;
    logic        hdgst;
    logic        ddgst;
  } side_t;

endpackage
