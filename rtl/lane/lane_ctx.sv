// Context memory of 64 connections and the header memory that holds their SQE bytes.
module lane_ctx
  import lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // context read, one word a cycle, the last with rd_done; rd_conn is held until then
  input  logic        rd_start,
  input  logic [5:0]  rd_conn,
  output logic        rd_word_valid,
  output logic [2:0]  rd_word,
  output logic [CTX_WORD_W-1:0] rd_data,
  output logic        rd_done,

  // context write-back of words 0 to CHAIN_WORDS - 1 from wr_start, one a cycle, and then
  // of word wr_extra_word if wr_extra is set with wr_start; wr_done comes with the last
  input  logic        wr_start,
  input  logic [5:0]  wr_conn,    // held until wr_done
  input  logic        wr_extra,
  input  logic [2:0]  wr_extra_word,
  input  logic [CTX_WORD_W-1:0] wr_data,
  output logic [2:0]  wr_index,   // word being written
  output logic        wr_done,

  output logic        busy,

  // header memory, eight SQE words per connection
  input  logic        hm_wr_en,
  input  logic [8:0]  hm_wr_addr,
  input  logic [63:0] hm_wr_data,
  input  logic        hm_rd_en,
  input  logic [8:0]  hm_rd_addr,
  output logic [63:0] hm_rd_data
);

  localparam int CW = $clog2(CTX_WORDS + 1);

  // READ SEQUENCE
  logic [CW-1:0] rd_count;
  logic          rd_active;

  wire [CW-1:0] rd_next = rd_start ? '0 : rd_count;
  wire          mem_rd  = rd_start || rd_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_count      <= '0;
      rd_active     <= 1'b0;
      rd_word_valid <= 1'b0;
      rd_word       <= '0;
    end else begin
      rd_word_valid <= mem_rd;
      rd_word       <= 3'(rd_next);
      if (mem_rd) begin
        rd_count  <= rd_next + 1'b1;
        rd_active <= (rd_next != CW'(CTX_WORDS - 1));
      end
    end
  end

  assign rd_done = rd_word_valid && rd_word == 3'(CTX_WORDS - 1);

  // WRITE SEQUENCE
  logic [1:0] wr_count;
  logic       wr_active;
  logic       extra_q;
  logic [2:0] extra_word_q;

  wire [1:0] wr_step  = wr_start ? '0 : wr_count;
  wire       mem_wr   = wr_start || wr_active;
  wire       extra    = wr_start ? wr_extra : extra_q;
  wire       wr_last  = wr_step == (extra ? 2'(CHAIN_WORDS) : 2'(CHAIN_WORDS - 1));

  assign wr_index = (wr_step == 2'(CHAIN_WORDS)) ? extra_word_q : 3'(wr_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_count     <= '0;
      wr_active    <= 1'b0;
      extra_q      <= 1'b0;
      extra_word_q <= '0;
    end else begin
      if (wr_start) begin
        extra_q      <= wr_extra;
        extra_word_q <= wr_extra_word;
      end
      if (mem_wr) begin
        wr_count  <= wr_step + 1'b1;
        wr_active <= !wr_last;
      end
    end
  end

  assign wr_done = mem_wr && wr_last;
  assign busy    = rd_active || rd_word_valid || wr_active;

  // MEMORIES
  sram_dp #(.WIDTH(CTX_WORD_W), .DEPTH(64 * 8)) u_context (
    .clk    (clk),
    .wr_en  (mem_wr),
    .wr_addr({wr_conn, wr_index}),
    .wr_data(wr_data),
    .rd_en  (mem_rd),
    .rd_addr({rd_conn, 3'(rd_next)}),
    .rd_data(rd_data)
  );

  sram_dp #(.WIDTH(64), .DEPTH(64 * 8)) u_header (
    .clk    (clk),
    .wr_en  (hm_wr_en),
    .wr_addr(hm_wr_addr),
    .wr_data(hm_wr_data),
    .rd_en  (hm_rd_en),
    .rd_addr(hm_rd_addr),
    .rd_data(hm_rd_data)
  );

endmodule
