// Dual-clock FIFO with Gray-coded pointers.
module async_fifo #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 512   // power of two
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [$clog2(DEPTH):0] wr_used,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int AW = $clog2(DEPTH);

  function automatic logic [AW:0] gray_to_bin(input logic [AW:0] gray);
    logic [AW:0] bin;
    bin[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--) bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

  // RESET HANDSHAKE
  // A Gray pointer has no reset and changes only while the other side ignores it, so
  // it is never sampled in its jump to zero.
  logic wr_clear;
  logic wr_side_rst_n;
  logic rd_seen_w;
  logic wr_clear_r;
  logic rd_side_rst_n;

  cdc_reset_handshake u_handshake (
    .wr_clk, .wr_rst_n, .wr_clear, .wr_side_rst_n, .rd_seen_w,
    .rd_clk, .rd_rst_n, .wr_clear_r, .rd_side_rst_n
  );

  // WRITE SIDE
  logic [AW:0] wr_ptr_bin, wr_ptr_gray;
  logic [AW:0] rd_ptr_bin, rd_ptr_gray;
  logic [AW:0] rd_ptr_gray_w, rd_ptr_bin_w;
  logic [AW:0] wr_next;
  logic        do_write;

  assign wr_used      = wr_ptr_bin - rd_ptr_bin_w;
  assign wr_ready     = wr_side_rst_n && (wr_used != (AW+1)'(DEPTH));
  assign do_write     = wr_valid && wr_ready;
  assign wr_next      = wr_ptr_bin + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) wr_ptr_bin <= '0;
    else if (do_write) wr_ptr_bin <= wr_next;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      if (rd_seen_w) wr_ptr_gray <= '0;
    end else if (do_write) begin
      wr_ptr_gray <= wr_next ^ (wr_next >> 1);
    end
  end

  sync_bit #(.WIDTH(AW+1)) u_rd_ptr_sync (
    .clk(wr_clk), .rst_n(wr_side_rst_n), .d(rd_ptr_gray), .q(rd_ptr_gray_w)
  );

  // The Gray decode is registered, so the fill count, ready and the memory write start
  // from flops. Seeing reads a cycle later only makes full more cautious.
  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) rd_ptr_bin_w <= '0;
    else rd_ptr_bin_w <= gray_to_bin(rd_ptr_gray_w);
  end

  // READ SIDE
  logic [AW:0] wr_ptr_gray_r, wr_ptr_bin_r;
  logic [AW:0] rd_next;
  logic        mem_valid;
  logic        fetch;

  sync_bit #(.WIDTH(AW+1)) u_wr_ptr_sync (
    .clk(rd_clk), .rst_n(rd_side_rst_n), .d(wr_ptr_gray), .q(wr_ptr_gray_r)
  );

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) wr_ptr_bin_r <= '0;
    else wr_ptr_bin_r <= gray_to_bin(wr_ptr_gray_r);
  end

  // The memory read is registered, so one word is prefetched into the output
  // stage whenever it is empty or being taken.
  assign fetch   = (rd_ptr_bin != wr_ptr_bin_r) && (!mem_valid || rd_ready);
  assign rd_next = rd_ptr_bin + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      rd_ptr_bin <= '0;
      mem_valid  <= 1'b0;
    end else begin
      if (fetch) rd_ptr_bin <= rd_next;
      if (fetch) mem_valid <= 1'b1;
      else if (rd_ready) mem_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (wr_clear_r) rd_ptr_gray <= '0;
    else if (fetch) rd_ptr_gray <= rd_next ^ (rd_next >> 1);
  end

  assign rd_valid = mem_valid;

  sram_dc #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_mem (
    .wr_clk  (wr_clk),
    .wr_en   (do_write),
    .wr_addr (wr_ptr_bin[AW-1:0]),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (fetch),
    .rd_addr (rd_ptr_bin[AW-1:0]),
    .rd_data (rd_data)
  );

endmodule
