// Reset handshake between the two sides of a dual-clock FIFO.
module cdc_reset_handshake (
  input  logic wr_clk,
  input  logic wr_rst_n,
  output logic wr_clear,        // write side holds itself empty
  output logic wr_side_rst_n,   // write-side logic out of reset
  output logic rd_seen_w,       // read side seen holding, in wr_clk

  input  logic rd_clk,
  input  logic rd_rst_n,
  output logic wr_clear_r,      // wr_clear in rd_clk
  output logic rd_side_rst_n    // read-side logic out of reset
);

  // Each side's flops are reset by its own domain's reset alone. A reset of the
  // other side reaches them only as a level through a two-flop synchronizer, so
  // no flop sees it change near its clock edge. The write side leads. It holds
  // itself empty (wr_clear) during its own reset and while the read side asks
  // for it after a read-side reset (rd_request). The read side holds itself
  // empty while it sees wr_clear (rd_seen), and the write side runs again once
  // it sees rd_seen without rd_request. The read side follows when wr_clear
  // falls. Either side's reset therefore empties both sides before either runs.
  // Each side's logic is held by a reset flop of its own clock that follows the
  // handshake (wr_side_rst_n, rd_side_rst_n), so it enters and leaves reset at
  // that clock's edges. Synthesis must keep every FIFO's flops apart, or one
  // merged copy would drive the resets of all the FIFOs of a clock across the die.
  logic rd_request;
  logic rd_seen;
  logic rd_request_w;
  logic wr_clear_next;

  // WRITE SIDE
  sync_bit #(.WIDTH(2)) u_rd_state_sync (
    .clk(wr_clk), .rst_n(wr_rst_n), .d({rd_request, rd_seen}), .q({rd_request_w, rd_seen_w})
  );

  assign wr_clear_next = wr_clear ? (!rd_seen_w || rd_request_w) : rd_request_w;

  (* keep *)
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_clear      <= 1'b1;
      wr_side_rst_n <= 1'b0;
    end else begin
      wr_clear      <= wr_clear_next;
      wr_side_rst_n <= !wr_clear_next;
    end
  end

  // READ SIDE
  sync_bit u_wr_clear_sync (
    .clk(rd_clk), .rst_n(rd_rst_n), .d(wr_clear), .q(wr_clear_r)
  );

  (* keep *)
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_request    <= 1'b1;
      rd_seen       <= 1'b0;
      rd_side_rst_n <= 1'b0;
    end else begin
      if (wr_clear_r) rd_request <= 1'b0;
      rd_seen       <= wr_clear_r;
      rd_side_rst_n <= !rd_request && !wr_clear_r;
    end
  end

endmodule
