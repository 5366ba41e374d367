// Post FIFO: order, waiting for acknowledgments, discards and output stalls.
`timescale 1ns/1ps
module tb_lane_post;
  import nvt_pkg::*;

  logic clk = 0;
  logic rst_n = 0;
  always #10 clk = ~clk;

  logic       cap_valid = 0, cap_ready;
  post_meta_t cap_meta = '0;
  logic [7:0] cap_mark = 0;
  logic [2:0] cap_slot;
  logic       sqe_we = 0;
  logic [2:0] sqe_slot = 0, sqe_word = 0;
  logic [63:0] sqe_data = 0;
  logic [7:0] done_seq = 0;
  logic       doom_valid = 0;
  logic [5:0] doom_conn = 0;
  logic [5:0] discard_conn;
  logic       post_valid, post_last, posted, discarded, empty;
  logic       post_ready = 0;
  logic [63:0] post_data;
  post_meta_t post_meta;

  lane_post u_post (
    .clk, .rst_n, .cap_valid, .cap_ready, .cap_meta, .cap_mark, .cap_slot, .sqe_we, .sqe_slot,
    .sqe_word, .sqe_data, .cap_doomed(1'b0), .done_seq, .doom_valid, .doom_conn, .doom_quiet(1'b0),
    .doom_all(1'b0), .hold(1'b0),
    .post_valid, .post_ready, .post_data, .post_last, .post_meta, .posted, .discarded,
    .discard_counted(), .discard_conn,
    .empty, .busy(), .probe_conn(6'd0), .probe_held()
  );

  int errors = 0;
  int expect_entry [$];
  int beat = 0;
  int discards = 0;

  // capsule k carries entry k mod 32, connection k mod 4 and SQE words {k, w}
  always @(posedge clk) begin
    post_ready <= ($urandom_range(0, 99) < 60);
    if (discarded) begin
      discards++;
      if (discard_conn != 6'd2) begin
        errors++;
        $display("ERROR discarded a capsule of connection %0d", discard_conn);
      end
    end
    if (post_valid && post_ready) begin
      int k;
      k = expect_entry[0];
      if (post_meta.entry != 5'(k) || post_meta.conn != 6'(k % 4) || post_data != {32'(k), 32'(beat)}
          || post_last != (beat == 7)) begin
        errors++;
        $display("ERROR beat %0d of capsule %0d: entry %0d data %h", beat, k, post_meta.entry, post_data);
      end
      if (beat == 7) begin
        void'(expect_entry.pop_front());
        beat = 0;
      end else beat++;
    end
  end

  // Inputs change on the falling edge, away from the sampling edge.
  task automatic push(input int k, input int mark);
    int slot;
    @(negedge clk);
    cap_valid      = 1;
    cap_meta       = '0;
    cap_meta.entry = 5'(k);
    cap_meta.conn  = 6'(k % 4);
    cap_mark       = 8'(mark);
    while (!cap_ready) @(negedge clk);
    slot = int'(cap_slot);
    @(negedge clk);
    cap_valid = 0;
    for (int w = 0; w < 8; w++) begin
      sqe_we   = 1;
      sqe_slot = 3'(slot);
      sqe_word = 3'(w);
      sqe_data = {32'(k), 32'(w)};
      @(negedge clk);
    end
    sqe_we = 0;
  endtask

  initial begin
    #1ms $fatal(1, "FAIL tb_lane_post: time-out");
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1;

    // capsules wait for their acknowledgments and leave in order
    for (int k = 0; k < 6; k++) begin
      push(k, 10 * (k + 1));
      expect_entry.push_back(k);
    end
    repeat (20) @(posedge clk);
    if (posted || expect_entry.size() != 6) begin
      errors++;
      $display("ERROR a capsule was posted before its acknowledgments");
    end
    for (int s = 0; s <= 60; s++) begin
      done_seq = 8'(s);
      repeat (3) @(posedge clk);
    end
    repeat (200) @(posedge clk);
    if (expect_entry.size() != 0) begin
      errors++;
      $display("ERROR %0d capsules not posted", expect_entry.size());
    end

    // a doomed connection's capsules are discarded, the others still post
    for (int k = 8; k < 16; k++) begin
      push(k, 70);
      if (k % 4 != 2) expect_entry.push_back(k);
    end
    @(negedge clk);
    doom_valid = 1;
    doom_conn  = 2;
    @(negedge clk);
    doom_valid = 0;
    done_seq = 8'd80;
    repeat (300) @(posedge clk);
    if (expect_entry.size() != 0 || discards != 2 || !empty) begin
      errors++;
      $display("ERROR after discard: %0d left, %0d discarded", expect_entry.size(), discards);
    end

    if (errors == 0) $display("PASS tb_lane_post");
    else $fatal(1, "FAIL tb_lane_post: %0d errors", errors);
    $finish;
  end

endmodule
