// Post FIFO: complete capsules in stream order, each posted once its staging writes are acknowledged.
module lane_post
  import nvt_pkg::*;
#(
  parameter int DEPTH = 8   // capsules, power of two
) (
  input  logic               clk,
  input  logic               rst_n,

  // capsule entry, followed by its eight SQE words
  input  logic               cap_valid,
  output logic               cap_ready,
  input  post_meta_t         cap_meta,
  input  logic [7:0]         cap_mark,     // requests queued before the capsule completed
  output logic [$clog2(DEPTH)-1:0] cap_slot,
  input  logic               sqe_we,
  input  logic [$clog2(DEPTH)-1:0] sqe_slot,
  input  logic [2:0]         sqe_word,
  input  logic [63:0]        sqe_data,

  input  logic               cap_doomed,   // the capsule's connection has already failed
  input  logic [7:0]         done_seq,     // requests completed
  input  logic               doom_valid,   // discard the unposted capsules of doom_conn
  input  logic [5:0]         doom_conn,
  input  logic               doom_quiet,   // the discard is a CLOSE's and is not counted
  input  logic               doom_all,     // discard every unposted capsule
  input  logic               hold,         // start no post (a command is waiting)

  output logic               post_valid,
  input  logic               post_ready,
  output logic [63:0]        post_data,
  output logic               post_last,
  output post_meta_t         post_meta,

  output logic               posted,
  output logic               discarded,
  output logic               discard_counted,
  output logic [5:0]         discard_conn,
  output logic               empty,
  output logic               busy,         // an entry is being posted
  input  logic [5:0]         probe_conn,
  output logic               probe_held    // an entry of probe_conn is here
);

  localparam int AW = $clog2(DEPTH);

  logic [5:0]    owner  [DEPTH];   // connection of each entry, for the discard compare
  logic [1:0]    head_age;         // cycles the head entry has been readable
  logic [DEPTH-1:0] sqe_ok;
  logic [DEPTH-1:0] doomed;
  logic [DEPTH-1:0] quiet;          // doomed by a CLOSE first, discarded without a count
  logic [DEPTH-1:0] doom_hit;
  logic [DEPTH-1:0] used;
  logic [AW-1:0] wr_idx;
  logic [AW-1:0] rd_idx;

  // META STORE
  // The meta and mark of the head are read every cycle. A head is used only once it has
  // been readable for two cycles, so a read of a slot being written is never used.
  wire        push = cap_valid && cap_ready;
  post_meta_t head_meta;
  logic [7:0] head_mark;

  sram_dp #(.WIDTH($bits(post_meta_t) + 8), .DEPTH(DEPTH)) u_meta (
    .clk    (clk),
    .wr_en  (push),
    .wr_addr(wr_idx),
    .wr_data({cap_meta, cap_mark}),
    .rd_en  (1'b1),
    .rd_addr(rd_idx),
    .rd_data({head_meta, head_mark})
  );

  // HEAD
  logic       beating;
  logic [2:0] beat;
  logic       rd_en;
  logic [2:0] rd_word;

  wire acked      = 8'(done_seq - head_mark) < 8'h80;
  wire head_ready = used[rd_idx] && sqe_ok[rd_idx] && head_age == 2'd2;
  always_comb begin
    probe_held = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      doom_hit[i] = doom_all || (doom_valid && owner[i] == doom_conn);
      if (used[i] && owner[i] == probe_conn) probe_held = 1'b1;
    end
  end

  wire start      = !beating && head_ready && !doomed[rd_idx] && acked && !hold;
  wire discard    = !beating && head_ready && doomed[rd_idx];
  wire beat_take  = beating && post_ready;
  wire finish     = beat_take && beat == 3'd7;
  wire pop        = finish || discard;

  assign cap_ready = !used[wr_idx];
  assign cap_slot  = wr_idx;
  assign empty     = (used == '0);

  assign rd_en   = start || (beat_take && beat != 3'd7);
  assign rd_word = start ? 3'd0 : beat + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used    <= '0;
      sqe_ok  <= '0;
      doomed  <= '0;
      quiet   <= '0;
      wr_idx  <= '0;
      rd_idx  <= '0;
      beating  <= 1'b0;
      beat     <= '0;
      head_age <= '0;
    end else begin
      if (pop || !used[rd_idx] || (push && wr_idx == rd_idx)) head_age <= '0;
      else if (head_age != 2'd2) head_age <= head_age + 1'b1;
      if (push) wr_idx <= wr_idx + 1'b1;
      if (pop) rd_idx <= rd_idx + 1'b1;
      for (int i = 0; i < DEPTH; i++) begin
        if (push && wr_idx == AW'(i)) begin
          used[i]   <= 1'b1;
          sqe_ok[i] <= 1'b0;
          doomed[i] <= cap_doomed || doom_all || (doom_valid && cap_meta.conn == doom_conn);
          quiet[i]  <= !cap_doomed && !doom_all && doom_valid && doom_quiet &&
                       cap_meta.conn == doom_conn;
        end else if (pop && rd_idx == AW'(i)) begin
          used[i] <= 1'b0;
        end else if (used[i] && doom_hit[i] && !(beating && rd_idx == AW'(i))) begin
          doomed[i] <= 1'b1;
          if (!doomed[i]) quiet[i] <= doom_quiet && !doom_all;
        end
        if (sqe_we && sqe_slot == AW'(i) && sqe_word == 3'd7) sqe_ok[i] <= 1'b1;
      end
      if (start) begin
        beating <= 1'b1;
        beat    <= '0;
      end else if (beat_take) begin
        beat <= beat + 1'b1;
        if (beat == 3'd7) beating <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) owner[wr_idx] <= cap_meta.conn;
  end

  // SQE STORE
  sram_dp #(.WIDTH(64), .DEPTH(DEPTH * 8)) u_sqe (
    .clk    (clk),
    .wr_en  (sqe_we),
    .wr_addr({sqe_slot, sqe_word}),
    .wr_data(sqe_data),
    .rd_en  (rd_en),
    .rd_addr({rd_idx, rd_word}),
    .rd_data(post_data)
  );

  assign post_valid = beating;
  assign post_last  = beating && beat == 3'd7;
  assign post_meta  = head_meta;
  assign posted     = finish;
  assign busy       = beating;
  assign discarded    = discard;
  assign discard_counted = discard && !quiet[rd_idx];
  assign discard_conn = head_meta.conn;

endmodule
