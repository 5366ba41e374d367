// Four-state smoke run of the ring manager: no unknown control output after reset.
`timescale 1ns/1ps

module ring_x_tb;

  import nvt_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;

  logic [3:0]        post_valid;
  logic [3:0]        post_ready;
  logic [3:0][63:0]  post_data;
  logic [3:0]        post_last;
  post_meta_t [3:0]  post_meta;
  logic              bind_we;
  logic [5:0]        bind_queue;
  logic [1:0]        bind_lane;
  logic [5:0]        bind_conn;
  logic              head_copy_we;
  logic [5:0]        head_copy_queue;
  logic [5:0]        head_copy_value;
  logic              tail_copy_we;
  logic [5:0]        tail_copy_queue;
  logic [5:0]        tail_copy_value;
  logic              rb_req;
  logic              rb_we;
  logic [23:0]       rb_addr;
  logic [31:0]       rb_wdata;
  logic              rb_ack;
  logic [31:0]       rb_rdata;
  logic              req_valid;
  logic              req_ready;
  stg_req_t          req;
  logic              wvalid;
  logic [127:0]      wdata;
  logic [15:0]       wstrb;
  logic              rsp_valid;
  logic              rsp_ready;
  logic [127:0]      rsp_data;
  logic              rsp_last;
  logic [3:0]        rsp_tag;
  logic [15:0]       events;

  ring_mgr dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .post_valid      (post_valid),
    .post_ready      (post_ready),
    .post_data       (post_data),
    .post_last       (post_last),
    .post_meta       (post_meta),
    .bind_we         (bind_we),
    .bind_queue      (bind_queue),
    .bind_bound      (1'b1),
    .bind_lane       (bind_lane),
    .bind_conn       (bind_conn),
    .head_copy_we    (head_copy_we),
    .head_copy_queue (head_copy_queue),
    .head_copy_value (head_copy_value),
    .tail_copy_we    (tail_copy_we),
    .tail_copy_queue (tail_copy_queue),
    .tail_copy_value (tail_copy_value),
    .rb_req          (rb_req),
    .rb_we           (rb_we),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack),
    .rb_rdata        (rb_rdata),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req             (req),
    .wvalid          (wvalid),
    .wready          (1'b1),
    .wdata           (wdata),
    .wstrb           (wstrb),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_kind        (2'd0),
    .rsp_tag         (rsp_tag),
    .rsp_data        (rsp_data),
    .rsp_last        (rsp_last),
    .rsp_abort       (1'b0),
    .stg_far_reset   (1'b0),
    .events          (events)
  );

  // Heads and tails as the streams give them
  logic [63:0][5:0]  queue_head = '0;
  logic [63:0][5:0]  queue_tail = '0;

  always @(posedge clk) if (head_copy_we) queue_head[head_copy_queue] <= head_copy_value;
  always @(posedge clk) if (tail_copy_we) queue_tail[tail_copy_queue] <= tail_copy_value;

  // UNKNOWN CONTROL OUTPUTS
  int unknown = 0;
  int checked = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      checked++;
      if ($isunknown({post_ready, rb_ack, req_valid, wvalid, rsp_ready, events,
                      head_copy_we, tail_copy_we}) ||
          (rb_ack && $isunknown(rb_rdata)) || (req_valid && $isunknown(req)) ||
          (head_copy_we && $isunknown({head_copy_queue, head_copy_value})) ||
          (tail_copy_we && $isunknown({tail_copy_queue, tail_copy_value}))) begin
        if (unknown < 5) $display("unknown control output at %0t", $time);
        unknown++;
      end
    end
  end

  // STAGING RESPONDER
  // One request at a time, answered after a fixed delay with a constant pattern.
  logic [4:0] words_left;
  logic [3:0] delay;

  always @(negedge clk) begin
    if (!rst_n) begin
      req_ready  = 1'b0;
      rsp_valid  = 1'b0;
      words_left = 5'd0;
      delay      = 4'd0;
    end else begin
      if (rsp_valid && rsp_ready) begin
        words_left = words_left - 5'd1;
        rsp_valid  = 1'b0;
      end
      if (req_valid && req_ready) begin
        words_left = {1'b0, req.words_m1} + 5'd1;
        rsp_tag    = req.tag;
        delay      = 4'd6;
      end
      req_ready = words_left == 5'd0;
      if (words_left != 5'd0) begin
        if (delay != 4'd0) delay = delay - 4'd1;
        else begin
          rsp_valid = 1'b1;
          rsp_data  = {4{32'hA5A5_0F0F}};
          rsp_last  = words_left == 5'd1;
        end
      end
    end
  end

  function automatic post_meta_t lane_meta(input int lane);
    post_meta_t m;
    m       = '0;
    m.queue = 6'(lane);
    m.conn  = 6'(lane);
    m.dlen  = 14'd40;
    return m;
  endfunction

  task automatic rb_access(input bit we, input logic [23:0] address, input logic [31:0] value);
    rb_req   = 1'b1;
    rb_we    = we;
    rb_addr  = address;
    rb_wdata = value;
    @(negedge clk);
    rb_req = 1'b0;
    while (!rb_ack) @(negedge clk);
    @(negedge clk);
  endtask

  initial begin
    post_valid  = '0;
    post_data   = '0;
    post_last   = '0;
    post_meta   = '0;
    rb_req      = 1'b0;
    rb_we       = 1'b0;
    rb_addr     = '0;
    rb_wdata    = '0;
    rsp_tag     = '0;
    rsp_data    = '0;
    rsp_last    = 1'b0;
    bind_we     = 1'b0;
    bind_queue  = '0;
    bind_lane   = '0;
    bind_conn   = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (70) @(negedge clk);

    // Binding after the 64-cycle clear of the copies
    for (int q = 0; q < 64; q++) begin
      bind_we    = 1'b1;
      bind_queue = 6'(q);
      bind_lane  = 2'(q % 4);
      bind_conn  = 6'(q);
      @(negedge clk);
    end
    bind_we = 1'b0;

    // One entry per lane into queues 0 to 3, 40 bytes of data each
    // Two lanes share a post bus, so each lane waits for its own ready.
    post_meta = {lane_meta(3), lane_meta(2), lane_meta(1), lane_meta(0)};
    for (int k = 0; k < 4; k++) begin
      for (int beat = 0; beat < 8; beat++) begin
        bit ok;
        post_valid[k] = 1'b1;
        post_last[k]  = beat == 7;
        post_data[k]  = {32'(beat), 32'(k)};
        do begin
          ok = post_ready[k];
          @(negedge clk);
        end while (!ok);
      end
      post_valid[k] = 1'b0;
      post_last[k]  = 1'b0;
    end
    repeat (20) @(negedge clk);

    for (int w = 0; w < 4; w++) rb_access(1'b0, RB_SQE + 24'(4 * w), 32'd0);
    rb_access(1'b0, RB_SIDE, 32'd0);
    for (int q = 0; q < 4; q++) rb_access(1'b1, RB_QUEUE + 24'(32 * q + 8), 32'd1);
    repeat (300) @(negedge clk);
    for (int q = 0; q < 4; q++) rb_access(1'b0, RB_QUEUE + 24'(32 * q + 12), 32'd0);

    if (queue_head[3:0] != queue_tail[3:0] || queue_tail[0] != 6'd1) begin
      $display("entries not consumed");
      unknown++;
    end
    if (unknown == 0 && checked > 0) $display("RESULT PASS %0d cycles without unknown outputs", checked);
    else $display("RESULT FAIL %0d cycles with unknown outputs", unknown);
    $finish;
  end

  // A control output left undriven must be seen as unknown.
  initial begin
    if ($test$plusargs("break")) begin
      wait (rst_n);
      repeat (10) @(negedge clk);
      force dut.events[9] = 1'bx;
    end
  end

endmodule
