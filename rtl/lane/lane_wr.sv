// Write assembler: packs byte runs into staging words and 256-byte requests, and queues window reads.
module lane_wr
  import lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // bytes of one region, contiguous from its first byte address
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_first,
  input  logic [24:0] in_addr,    // with in_first
  input  logic [1:0]  in_kind,    // with in_first
  input  logic [5:0]  in_conn,    // with in_first
  input  logic [63:0] in_data,    // at destination byte lanes
  input  logic [7:0]  in_mask,    // lanes carrying bytes, contiguous modulo 8
  input  logic        in_last,

  // window reads
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [24:3] rd_addr,    // word address
  input  logic [4:0]  rd_words_m1,
  input  logic [5:0]  rd_conn,

  // to the staging client
  output lane_req_t   q_req,
  output logic        q_valid,
  input  logic        q_ready,
  output logic [71:0] w_word,     // {strobes, data}
  output logic        w_valid,
  input  logic        w_ready,

  output logic        idle
);

  // INPUT SLICE
  // Region bytes are registered here, so the stages' run logic ends at this register.
  typedef struct packed {
    logic        first;
    logic [24:0] addr;
    logic [1:0]  kind;
    logic [5:0]  conn;
    logic [63:0] data;
    logic [7:0]  mask;
    logic        last;
  } slice_t;

  slice_t s;
  logic   s_valid;
  logic   s_ready;
  logic   slice_empty;

  lane_skid #(.WIDTH($bits(slice_t))) u_slice (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  ({in_first, in_addr, in_kind, in_conn, in_data, in_mask, in_last}),
    .out_valid(s_valid),
    .out_ready(s_ready),
    .out_data (s),
    .empty    (slice_empty)
  );

  // slice fields as plain vectors, for byte selects inside loops
  wire [63:0] s_data = s.data;
  wire [7:0]  s_mask = s.mask;

  // REGION STATE
  logic        open;
  logic        flush_pending;
  logic [1:0]  kind_q;
  logic [5:0]  conn_q;
  logic [21:0] cur_word;       // byte address bits [24:3]
  logic [2:0]  cur_lane;
  logic [63:0] acc_data;
  logic [7:0]  acc_strb;
  logic        blk_open;
  logic [21:0] blk_start;
  logic [4:0]  blk_words_m1;

  // INPUT SPLIT
  // Bytes at or above the next lane finish the current word, and bytes that wrapped
  // below it start the following one. A byte under a clear strobe carries no data, so
  // every input byte is kept in the accumulator at its lane, and the word sent takes the
  // input only where it finishes the current word.
  logic [2:0]  lane0;
  logic [21:0] word0;
  logic [7:0]  at_or_above;
  logic [7:0]  lo_mask;
  logic [7:0]  hi_mask;
  logic [7:0]  merged_strb;
  logic        completes;
  logic [3:0]  in_count;

  always_comb begin
    lane0       = s.first ? s.addr[2:0] : cur_lane;
    word0       = s.first ? s.addr[24:3] : cur_word;
    at_or_above = ~8'((9'd1 << lane0) - 9'd1);
    lo_mask     = s_mask & at_or_above;
    hi_mask     = s_mask & ~at_or_above;
    merged_strb = lo_mask | (s.first ? 8'd0 : acc_strb);
    completes   = lo_mask[7];
    in_count    = '0;
    for (int i = 0; i < 8; i++) in_count = in_count + 4'(s_mask[i]);
  end

  // Window bytes wrap at the end of the connection's 128 KB window memory.
  wire [1:0]  kind_now  = s.first ? s.kind : kind_q;
  wire [21:0] word_next = (kind_now == KIND_WWRITE) ? {word0[21:14], word0[13:0] + 14'd1} : word0 + 22'd1;

  // EMISSION
  logic        emit;
  logic [21:0] emit_word;
  logic [63:0] emit_data;
  logic [7:0]  emit_strb;
  logic        emit_close;     // region ends with this word

  wire take = s_valid && s_ready;

  assign s_ready = !flush_pending && w_ready && q_ready;

  always_comb begin
    emit       = 1'b0;
    emit_word  = word0;
    emit_strb  = merged_strb;
    emit_close = 1'b0;
    for (int i = 0; i < 8; i++)
      emit_data[8*i +: 8] = (!flush_pending && lo_mask[i]) ? s_data[8*i +: 8] : acc_data[8*i +: 8];
    if (flush_pending) begin
      emit       = w_ready && q_ready;
      emit_word  = cur_word;
      emit_strb  = acc_strb;
      emit_close = 1'b1;
    end else if (take) begin
      emit       = completes || s.last;
      emit_close = s.last && (hi_mask == 8'd0);
    end
  end

  wire last_in_block = (emit_word[4:0] == 5'd31);
  wire blk_close     = emit && (emit_close || last_in_block);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open          <= 1'b0;
      flush_pending <= 1'b0;
      kind_q        <= '0;
      conn_q        <= '0;
      cur_word      <= '0;
      cur_lane      <= '0;
      acc_data      <= '0;
      acc_strb      <= '0;
      blk_open      <= 1'b0;
      blk_start     <= '0;
      blk_words_m1  <= '0;
    end else begin
      if (flush_pending) begin
        if (emit) begin
          flush_pending <= 1'b0;
          open          <= 1'b0;
          acc_strb      <= '0;
        end
      end else if (take) begin
        if (s.first) begin
          kind_q <= s.kind;
          conn_q <= s.conn;
        end
        cur_lane <= lane0 + in_count[2:0];
        for (int i = 0; i < 8; i++) if (s_mask[i]) acc_data[8*i +: 8] <= s_data[8*i +: 8];
        if (completes) begin
          cur_word <= word_next;
          acc_strb <= hi_mask;
        end else begin
          cur_word <= word0;
          acc_strb <= merged_strb;
        end
        if (s.last && completes && hi_mask != 8'd0) begin
          flush_pending <= 1'b1;
          open          <= 1'b1;
        end else if (s.last) begin
          open     <= 1'b0;
          acc_strb <= '0;
        end else begin
          open <= 1'b1;
        end
      end

      if (emit) begin
        if (blk_close) blk_open <= 1'b0;
        else blk_open <= 1'b1;
        if (!blk_open) begin
          blk_start    <= emit_word;
          blk_words_m1 <= '0;
        end else begin
          blk_words_m1 <= blk_words_m1 + 1'b1;
        end
      end
    end
  end

  // OUTPUT QUEUES
  wire [1:0] emit_kind = (take && s.first) ? s.kind : kind_q;
  wire [5:0] emit_conn = (take && s.first) ? s.conn : conn_q;

  assign w_valid = emit;
  assign w_word  = {emit_strb, emit_data};

  assign rd_ready = !open && !flush_pending && slice_empty && !in_valid && q_ready;

  always_comb begin
    q_valid = 1'b0;
    q_req   = '0;
    if (blk_close) begin
      q_valid        = 1'b1;
      q_req.kind     = emit_kind;
      q_req.conn     = emit_conn;
      q_req.addr     = blk_open ? blk_start : emit_word;
      q_req.words_m1 = blk_open ? blk_words_m1 + 1'b1 : 5'd0;
    end else if (rd_valid && rd_ready) begin
      q_valid        = 1'b1;
      q_req.kind     = KIND_WREAD;
      q_req.conn     = rd_conn;
      q_req.addr     = rd_addr;
      q_req.words_m1 = rd_words_m1;
    end
  end

  assign idle = !open && !flush_pending && slice_empty;

endmodule
