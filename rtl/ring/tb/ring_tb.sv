// Unit testbench of the ring manager with lane drivers, a staging responder and a host.
`timescale 1ns/1ps

module ring_tb;

  import nvt_pkg::*;
  import crc32c_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic [3:0]        post_valid = '0;
  logic [3:0]        post_ready;
  logic [3:0][63:0]  post_data = '0;
  logic [3:0]        post_last = '0;
  post_meta_t [3:0]  post_meta = '0;
  logic              bind_we = 1'b0;
  logic [5:0]        bind_queue = '0;
  logic              bind_bound = 1'b0;
  logic [1:0]        bind_lane = '0;
  logic [5:0]        bind_conn = '0;
  logic              head_copy_we;
  logic [5:0]        head_copy_queue;
  logic [5:0]        head_copy_value;
  logic              tail_copy_we;
  logic [5:0]        tail_copy_queue;
  logic [5:0]        tail_copy_value;
  logic              rb_req = 1'b0;
  logic              rb_we = 1'b0;
  logic [23:0]       rb_addr = '0;
  logic [31:0]       rb_wdata = '0;
  logic              rb_ack;
  logic [31:0]       rb_rdata;
  logic              req_valid;
  logic              req_ready = 1'b0;
  stg_req_t          req;
  logic              wvalid;
  logic [127:0]      wdata;
  logic [15:0]       wstrb;
  logic              rsp_valid = 1'b0;
  logic              rsp_ready;
  logic [1:0]        rsp_kind = STG_RDATA;
  logic [3:0]        rsp_tag = '0;
  logic [127:0]      rsp_data = '0;
  logic              rsp_last = 1'b0;
  logic              rsp_abort = 1'b0;
  logic [15:0]       events;
  logic              far_reset = 1'b0;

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
    .bind_bound      (bind_bound),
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
    .rsp_kind        (rsp_kind),
    .rsp_tag         (rsp_tag),
    .rsp_data        (rsp_data),
    .rsp_last        (rsp_last),
    .rsp_abort       (rsp_abort),
    .stg_far_reset   (far_reset),
    .events          (events)
  );

  // POINTER COPIES
  // Kept from the head and tail streams as a lane and the connection manager keep
  // them. Each lags the ring manager's own pointer by a cycle, so the lane drivers
  // wait on heads that are at most that old.
  logic [63:0][5:0] queue_head = '0;
  logic [63:0][5:0] queue_tail = '0;

  always @(posedge clk) if (head_copy_we) queue_head[head_copy_queue] <= head_copy_value;
  always @(posedge clk) if (tail_copy_we) queue_tail[tail_copy_queue] <= tail_copy_value;

  // FAULT SELECTION
  // +break=NAME feeds one check a bad input, to show that the check can fail.
  string break_name = "";
  initial void'($value$plusargs("break=%s", break_name));

  function automatic bit broken(input string name);
    return break_name == name;
  endfunction

  // CHECK BOOKKEEPING
  int failures = 0;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) begin
      $display("CHECK %-12s PASS %s", name, detail);
    end else begin
      $display("CHECK %-12s FAIL %s", name, detail);
      failures++;
    end
  endtask

  // STAGED DATA MODEL
  function automatic logic [7:0] stage_byte(input logic [24:0] address);
    logic [31:0] x;
    x = {7'd0, address} * 32'h9E3779B1;
    return x[31:24] ^ x[12:5];
  endfunction

  function automatic logic [31:0] slot_crc(input int queue, input int entry, input int dlen);
    logic [31:0] c;
    logic [24:0] base;
    c = 32'hFFFFFFFF;
    base = slot_addr(6'(queue), 5'(entry));
    for (int i = 0; i < dlen; i++) c = crc32c_byte(c, stage_byte(base + 25'(i)));
    return ~c;
  endfunction

  // RING MODEL
  typedef struct {
    logic [511:0] sqe;
    int           dlen;
    logic [31:0]  dcrc;
    int           conn;
    bit           hdgst;
    bit           ddgst;
    bit           skipped;     // freed by a host head write, never consumed
    bit           mismatch;    // dcrc deliberately wrong
    bit           lost;        // posted before a far-side reset
  } model_entry_t;

  model_entry_t ring [64][$];
  int           reserve [64];
  int           abort_queue = -1;
  bit           abort_enable = 1'b0;

  // Pairs 2 and 3 (queues 4 to 7), among others, hold queues of both post buses.
  function automatic logic [1:0] lane_of(input int queue);
    return 2'((queue + (queue >> 2)) & 3);
  endfunction

  function automatic int pick_dlen(input int mode);
    int r;
    r = $urandom_range(0, 99);
    if (mode == 1) return 0;
    if (mode == 2) return 8192;
    if (r < 20) return 0;
    if (r < 40) return $urandom_range(1, 15);
    if (r < 50) return 16 * $urandom_range(1, 4);
    if (r < 80) return $urandom_range(17, 700);
    if (r < 90) return 8192;
    return $urandom_range(701, 8191);
  endfunction

  // LANE DRIVERS
  // Signals are driven and sampled on the falling edge. post_ready depends only on
  // registered state, so its value there is the one the next rising edge sees.
  task automatic post_entry(input int lane, input int queue, input model_entry_t e);
    int entry;
    bit ok;
    while (6'(reserve[queue] - int'(queue_head[queue])) >= 6'd32) @(negedge clk);
    entry = reserve[queue] % 32;
    reserve[queue]++;
    ring[queue].push_back(e);
    post_meta[lane].queue = 6'(queue);
    post_meta[lane].entry = 5'(entry);
    post_meta[lane].conn  = 6'(e.conn);
    post_meta[lane].dlen  = 14'(e.dlen);
    post_meta[lane].dcrc  = e.dcrc;
    post_meta[lane].hdgst = e.hdgst;
    post_meta[lane].ddgst = e.ddgst;
    for (int beat = 0; beat < 8; beat++) begin
      post_valid[lane] = 1'b1;
      post_data[lane]  = e.sqe[64*beat +: 64];
      post_last[lane]  = beat == 7;
      do begin
        ok = post_ready[lane];
        @(negedge clk);
      end while (!ok);
    end
    post_valid[lane] = 1'b0;
    post_last[lane]  = 1'b0;
  endtask

  function automatic model_entry_t make_entry(input int queue, input int mode, input bit bad);
    model_entry_t e;
    int entry;
    entry = reserve[queue] % 32;
    for (int i = 0; i < 16; i++) e.sqe[32*i +: 32] = $urandom;
    e.dlen     = pick_dlen(mode);
    e.dcrc     = slot_crc(queue, entry, e.dlen) ^ (bad ? 32'h0000_0100 : 32'd0);
    e.conn     = queue;
    e.hdgst    = 1'($urandom);
    e.ddgst    = 1'($urandom);
    e.skipped  = 1'b0;
    e.mismatch = bad;
    e.lost     = 1'b0;
    return e;
  endfunction

  // Lane k posts count entries into its own queues, round robin.
  task automatic lane_run(input int lane, input int count, input int mode, input int bad_every);
    int queues [$];
    int n;
    for (int q = 0; q < 64; q++) if (lane_of(q) == 2'(lane)) queues.push_back(q);
    n = 0;
    for (int i = 0; i < count; i++) begin
      int q;
      model_entry_t e;
      q = queues[i % queues.size()];
      e = make_entry(q, mode, bad_every != 0 && (n % bad_every) == bad_every - 1);
      n++;
      post_entry(lane, q, e);
    end
  endtask

  // Lane posts count entries without data into one queue.
  task automatic lane_run_queue(input int lane, input int queue, input int count);
    for (int i = 0; i < count; i++) post_entry(lane, queue, make_entry(queue, 1, 1'b0));
  endtask

  // One process per lane, started together by all_lanes.
  bit [3:0] lane_go = '0;
  int       lane_count;
  int       lane_mode;
  int       lane_bad_every;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    initial begin
      forever begin
        @(negedge clk);
        if (lane_go[k]) begin
          lane_run(k, lane_count, lane_mode, lane_bad_every);
          lane_go[k] = 1'b0;
        end
      end
    end
  end

  task automatic all_lanes(input int count, input int mode, input int bad_every);
    lane_count     = count;
    lane_mode      = mode;
    lane_bad_every = bad_every;
    lane_go        = 4'hF;
    while (lane_go != '0) @(negedge clk);
  endtask

  // BINDING PORT
  task automatic bind_write(input int queue, input bit bound, input logic [1:0] lane,
                            input int conn);
    bind_we    = 1'b1;
    bind_queue = 6'(queue);
    bind_bound = bound;
    bind_lane  = lane;
    bind_conn  = 6'(conn);
    @(negedge clk);
    bind_we = 1'b0;
  endtask

  // REGISTER BUS
  task automatic rb_access(input bit we, input logic [23:0] address, input logic [31:0] value,
                           output logic [31:0] result);
    int wait_cycles;
    rb_req   = 1'b1;
    rb_we    = we;
    rb_addr  = address;
    rb_wdata = value;
    @(negedge clk);
    rb_req = 1'b0;
    wait_cycles = 0;
    while (!rb_ack) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 2000) begin
        $display("register access to %h timed out", address);
        $fatal(1, "register bus hang");
      end
    end
    result = rb_rdata;
    @(negedge clk);
  endtask

  task automatic rb_write(input logic [23:0] address, input logic [31:0] value);
    logic [31:0] unused_result;
    rb_access(1'b1, address, value, unused_result);
  endtask

  task automatic rb_read(input logic [23:0] address, output logic [31:0] value);
    rb_access(1'b0, address, 32'd0, value);
  endtask

  function automatic logic [23:0] queue_reg(input int queue, input int offset);
    return RB_QUEUE + 24'(queue * 32 + offset);
  endfunction

  function automatic logic [23:0] sqe_reg(input int queue, input int entry, input int word);
    return RB_SQE + 24'((queue * 32 + entry) * 64 + 4 * word);
  endfunction

  function automatic logic [23:0] side_reg(input int queue, input int entry, input int field);
    return RB_SIDE + 24'((queue * 32 + entry) * 16 + 4 * field);
  endfunction

  // Cycles in which both post buses have a word for one block RAM pair
  int clash_cycles = 0;
  int bank_cycles  = 0;
  int read_bank_cycles = 0;
  always @(negedge clk) if (dut.clash) clash_cycles++;
  always @(negedge clk) if (dut.clash && dut.word_pair[0] != dut.word_pair[1]) bank_cycles++;
  always @(negedge clk)
    if (dut.u_reader.clash && dut.u_reader.want_pair[0] != dut.u_reader.want_pair[1])
      read_bank_cycles++;

  // EVENT COUNTS
  int event_count [16];
  initial for (int i = 0; i < 16; i++) event_count[i] = 0;
  always @(negedge clk) for (int i = 0; i < 16; i++) if (events[i]) event_count[i]++;

  // STAGING RESPONDER
  // In-order responses after a variable latency. Requests to the abort queue's
  // slots come back aborted while abort_enable is set.
  typedef struct {
    stg_req_t request;
    longint   due;
    bit       abort;
  } pending_t;

  pending_t pending [$];
  int       latency_min = 8;
  int       latency_max = 40;
  int       ready_percent = 80;
  int       beat;
  bit       req_fire = 1'b0;
  stg_req_t req_taken;
  bit       rsp_fire = 1'b0;
  longint   staged_words = 0;

  always @(negedge clk) begin
    if (req_fire) begin
      pending_t p;
      p.request = req_taken;
      p.due     = cycle + longint'($urandom_range(latency_min, latency_max));
      p.abort   = abort_enable && (int'(req_taken.addr[23:18]) == abort_queue ||
                                   (broken("abort") && req_taken.addr[23:18] == 6'd0));
      pending.push_back(p);
    end
    req_ready = $urandom_range(0, 99) < ready_percent;
    req_fire  = req_valid && req_ready;
    req_taken = req;

    if (rsp_fire) begin
      staged_words++;
      if (rsp_last) begin
        void'(pending.pop_front());
        beat = 0;
      end else begin
        beat++;
      end
    end
    rsp_valid = 1'b0;
    if (pending.size() != 0 && pending[0].due <= cycle) begin
      logic [24:0] base;
      rsp_valid = 1'b1;
      rsp_kind  = STG_RDATA;
      rsp_tag   = pending[0].request.tag;
      rsp_last  = beat == int'(pending[0].request.words_m1);
      rsp_abort = pending[0].abort;
      base      = pending[0].request.addr + 25'(16 * beat);
      for (int b = 0; b < 16; b++)
        rsp_data[8*b +: 8] = rsp_abort ? 8'($urandom) : stage_byte(base + 25'(b));
    end
    rsp_fire = rsp_valid && rsp_ready;
  end

  // SIGNATURE MODEL
  function automatic logic [31:0] fold(input logic [31:0] signature, input model_entry_t e);
    logic [31:0] c;
    c = ~signature;
    for (int i = 0; i < 64; i++) c = crc32c_byte(c, e.sqe[8*i +: 8]);
    c = crc32c_byte(c, 8'(e.dlen));
    c = crc32c_byte(c, 8'(e.dlen >> 8));
    for (int i = 0; i < 4; i++) c = crc32c_byte(c, e.dcrc[8*i +: 8]);
    return ~c;
  endfunction

  // HELPERS
  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_drained(input int limit);
    int n;
    bit drained;
    // The last post's tail moves a few cycles after its last beat.
    wait_cycles(10);
    n = 0;
    do begin
      drained = 1'b1;
      for (int q = 0; q < 64; q++) if (queue_head[q] != queue_tail[q]) drained = 1'b0;
      @(negedge clk);
      n++;
    end while (!drained && n < limit);
    if (!drained) begin
      $display("rings not drained after %0d cycles", limit);
      failures++;
    end
  endtask

  // Reads every posted entry back through the SQE and side windows.
  task automatic host_readback(input string tag);
    int bad_sqe;
    int bad_side;
    int words;
    logic [31:0] value;
    bad_sqe  = 0;
    bad_side = 0;
    words    = 0;
    for (int q = 0; q < 64; q++) begin
      for (int i = 0; i < ring[q].size(); i++) begin
        model_entry_t e;
        logic [511:0] expected;
        e = ring[q][i];
        expected = e.sqe;
        if (broken("sqe") && q == 7 && i == 1) expected[37] = !expected[37];
        for (int w = 0; w < 16; w++) begin
          rb_read(sqe_reg(q, i % 32, w), value);
          words++;
          if (value != expected[32*w +: 32]) begin
            if (bad_sqe < 5) $display("  SQE q%0d e%0d w%0d read %h expected %h",
                                      q, i, w, value, expected[32*w +: 32]);
            bad_sqe++;
          end
        end
        rb_read(side_reg(q, i % 32, 0), value);
        if (value != 32'(e.dlen) + (broken("side") && q == 9 ? 32'd1 : 32'd0)) bad_side++;
        rb_read(side_reg(q, i % 32, 1), value);
        if (value != {21'd0, 1'b0, e.ddgst, e.hdgst, 2'b00, 6'(e.conn)}) bad_side++;
        rb_read(side_reg(q, i % 32, 2), value);
        if (value != e.dcrc) bad_side++;
      end
    end
    check({tag, "-sqe"}, bad_sqe == 0, $sformatf("%0d words read, %0d wrong", words, bad_sqe));
    check({tag, "-side"}, bad_side == 0, $sformatf("%0d side fields wrong", bad_side));
  endtask

  task automatic check_tails(input string tag);
    int bad;
    logic [31:0] value;
    bad = 0;
    for (int q = 0; q < 64; q++) begin
      int expected;
      expected = reserve[q] % 64 + ((broken("tail") && q == 3) ? 1 : 0);
      rb_read(queue_reg(q, 4), value);
      if (value != 32'(expected) || int'(queue_tail[q]) != reserve[q] % 64) bad++;
    end
    check({tag, "-tail"}, bad == 0, $sformatf("%0d queues with a wrong tail", bad));
  endtask

  task automatic check_heads(input string tag);
    int bad;
    logic [31:0] value;
    bad = 0;
    for (int q = 0; q < 64; q++) begin
      int copy;
      copy = (int'(queue_head[q]) + ((broken("head-copy") && q == 3) ? 1 : 0)) % 64;
      rb_read(queue_reg(q, 0), value);
      if (value != 32'(copy)) bad++;
    end
    check({tag, "-head"}, bad == 0, $sformatf("%0d queues whose streamed head differs from HEAD", bad));
  endtask

  // MAIN SEQUENCE
  localparam int QUEUE_SINGLE = 5;
  localparam int QUEUE_DOUBLE = 22;
  localparam int QUEUE_HEAD   = 40;
  localparam int QUEUE_ABORT  = 13;
  localparam int QUEUE_LOST   = 20;
  localparam int QUEUE_FREE   = 33;
  localparam int QUEUE_EMPTY  = 50;   // empty with its consumer on at the far-side reset
  localparam int QUEUE_PAIR   = 4;    // lane 1; queue 5 of the same pair is lane 2

  initial begin
    logic [31:0] value;
    int          expected_corrected;
    int          expected_uncorrectable;
    int          expected_refused;
    longint      start;
    real         rate;

    for (int q = 0; q < 64; q++) reserve[q] = 0;

    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(80);

    // The copy is cleared in the 64 cycles after reset, so binding starts later.
    for (int q = 0; q < 64; q++)
      bind_write(q, 1'b1, lane_of(q), (broken("owner") && q == 17) ? 0 : 63 - q);


    // OWNER
    begin
      int bad;
      bad = 0;
      for (int q = 0; q < 64; q++) begin
        rb_read(queue_reg(q, 20), value);
        if (value != {22'd0, lane_of(q), 1'b0, 1'b1, 6'(63 - q)}) bad++;
      end
      check("owner", bad == 0, $sformatf("%0d owner registers wrong", bad));

      // Unbinding keeps the lane and connection, as after a CLOSE.
      bad = 0;
      bind_write(60, 1'b0, lane_of(60), 3);
      rb_read(queue_reg(60, 20), value);
      if (value != {22'd0, lane_of(60), 1'b0, 1'b0, 6'd3}) bad++;
      bind_write(60, 1'b1, lane_of(60), 3);
      rb_read(queue_reg(60, 20), value);
      if (value != {22'd0, lane_of(60), 1'b0, broken("owner-unbind") ? 1'b0 : 1'b1, 6'd3}) bad++;
      bind_write(60, 1'b1, lane_of(60), 63 - 60);
      check("owner-unbind", bad == 0, $sformatf("%0d owner reads wrong", bad));
    end

    // Two lanes posting into one queue trips the assertion in the array.
    if (broken("owner-lane")) bind_write(0, 1'b1, 2'd3, 63);

    // POSTING, FOUR LANES AT ONCE
    start = cycle;
    all_lanes(32, 0, 0);
    wait_cycles(20);
    $display("posted 128 entries in %0d cycles", cycle - start);

    // TWO BUSES ON ONE PAIR
    // Lanes 1 and 2 post back to back into the two queues of one pair, so the
    // buses meet on it in most cycles; the readback below checks every word.
    clash_cycles = 0;
    fork
      lane_run_queue(1, QUEUE_PAIR, 12);
      lane_run_queue(2, broken("clash") ? 2 : QUEUE_PAIR + 1, 12);
    join
    check("pair-clash", clash_cycles >= 40, $sformatf("%0d cycles with both buses on one pair",
                                                       clash_cycles));
    check_tails("post");
    host_readback("post");

    // TWO BUSES ON ONE BANK
    // Queues 4 and 21 are in pairs 2 and 10, which share the write port of bank 2.
    bank_cycles = 0;
    fork
      lane_run_queue(1, QUEUE_PAIR, 12);
      lane_run_queue(2, broken("bank") ? 8 : QUEUE_PAIR + 17, 12);
    join
    check("bank-clash", bank_cycles >= 40, $sformatf("%0d cycles with both buses on one bank",
                                                      bank_cycles));
    check_tails("bank");
    host_readback("bank");

    // ECC INJECTION
    // A single-bit error in SQE word 2 of the next entry of one queue, then a
    // double-bit error in word 4 of another. Each 32-bit host read decodes the
    // whole 72-bit word.
    rb_write(RB_ECC, {1'b0, 7'd40, 1'b0, broken("ecc") ? 7'd72 : 7'd7, 2'b00,
                      broken("ecc-take") ? 6'(QUEUE_SINGLE + 1) : 6'(QUEUE_SINGLE), 3'd0, 3'd2,
                      broken("ecc-double"), !broken("ecc-arm")});
    rb_read(RB_ECC, value);
    check("ecc-arm", value[0] == 1'b1 && value[13:8] == 6'(QUEUE_SINGLE), $sformatf("INJECT %h", value));
    begin
      model_entry_t e;
      int entry;
      entry = reserve[QUEUE_SINGLE] % 32;
      e = make_entry(QUEUE_SINGLE, 0, 1'b0);
      post_entry(int'(lane_of(QUEUE_SINGLE)), QUEUE_SINGLE, e);
      wait_cycles(10);
      rb_read(RB_ECC, value);
      check("ecc-take", value[0] == 1'b0, "injection disarmed after its word");
      rb_read(sqe_reg(QUEUE_SINGLE, entry, 4), value);
      check("ecc-fix-lo", value == e.sqe[128 +: 32], $sformatf("%h", value));
      rb_read(sqe_reg(QUEUE_SINGLE, entry, 5), value);
      check("ecc-fix-hi", value == e.sqe[160 +: 32], $sformatf("%h", value));
      rb_read(RB_ECC + 24'h4, value);
      check("ecc-last", value[0] && !value[1] && value[15:10] == 6'(QUEUE_SINGLE) &&
                        value[9:5] == 5'(entry) && value[4:2] == 3'd2,
            $sformatf("LAST_ERROR %h", value));
    end
    rb_write(RB_ECC, {1'b0, 7'd40, 1'b0, 7'd3, 2'b00, 6'(QUEUE_DOUBLE), 3'd0, 3'd4, 1'b1,
                      !broken("ecc-double-off")});
    begin
      model_entry_t e;
      int entry;
      entry = reserve[QUEUE_DOUBLE] % 32;
      e = make_entry(QUEUE_DOUBLE, 0, 1'b0);
      post_entry(int'(lane_of(QUEUE_DOUBLE)), QUEUE_DOUBLE, e);
      // The consumer later folds the word as stored, with both bits flipped.
      begin
        int last;
        last = ring[QUEUE_DOUBLE].size() - 1;
        e = ring[QUEUE_DOUBLE][last];
        e.sqe[4 * 64 + 3]  = !e.sqe[4 * 64 + 3];
        e.sqe[4 * 64 + 40] = !e.sqe[4 * 64 + 40];
        ring[QUEUE_DOUBLE][last] = e;
      end
      wait_cycles(10);
      rb_read(sqe_reg(QUEUE_DOUBLE, entry, 8), value);
      rb_read(RB_ECC + 24'h4, value);
      check("ecc-last2", value[0] && value[1] && value[15:10] == 6'(QUEUE_DOUBLE),
            $sformatf("LAST_ERROR %h", value));
    end
    wait_cycles(10);
    expected_corrected     = 2;
    expected_uncorrectable = 1;
    check("ecc-count", event_count[0] == expected_corrected &&
                       event_count[1] == expected_uncorrectable,
          $sformatf("corrected %0d uncorrectable %0d", event_count[0], event_count[1]));

    // HEAD WRITES
    expected_refused = 0;
    rb_write(queue_reg(QUEUE_HEAD, 0), broken("refuse") ? 32'd1 : 32'd3);
    expected_refused++;
    rb_read(queue_reg(QUEUE_HEAD, 0), value);
    check("head-pass", value == 32'd0 && event_count[4] == expected_refused,
          $sformatf("HEAD %0d refused %0d", value, event_count[4]));
    rb_write(queue_reg(QUEUE_HEAD, 0), broken("head-move") ? 32'd5 : 32'd1);
    ring[QUEUE_HEAD][0].skipped = 1'b1;
    rb_read(queue_reg(QUEUE_HEAD, 0), value);
    check("head-move", value == 32'd1 && int'(queue_head[QUEUE_HEAD]) == 1,
          $sformatf("HEAD %0d", value));
    if (!broken("head-busy")) rb_write(queue_reg(QUEUE_HEAD, 8), 32'd1);
    rb_write(queue_reg(QUEUE_HEAD, 0), 32'd2);
    expected_refused++;
    wait_cycles(5);
    check("head-busy", event_count[4] == expected_refused,
          $sformatf("refused %0d of %0d", event_count[4], expected_refused));

    // CONSUMER
    abort_queue  = QUEUE_ABORT;
    abort_enable = 1'b1;
    for (int q = 0; q < 64; q++) rb_write(queue_reg(q, 8), 32'd1);
    all_lanes(48, 0, 7);
    if (broken("mismatch")) begin
      model_entry_t e;
      e = make_entry(2, 0, 1'b0);
      e.dlen = 100;
      e.dcrc = 32'h1234_5678;
      post_entry(int'(lane_of(2)), 2, e);
    end
    wait_drained(200000);
    wait_cycles(50);

    begin
      int bad_signature;
      int bad_consumed;
      int consumed;
      int mismatches;
      int aborted;
      consumed   = 0;
      mismatches = 0;
      aborted    = 0;
      bad_signature = 0;
      bad_consumed  = 0;
      for (int q = 0; q < 64; q++) begin
        logic [31:0] signature;
        int count;
        signature = 32'd0;
        count     = 0;
        for (int i = 0; i < ring[q].size(); i++) begin
          model_entry_t e;
          e = ring[q][i];
          if (e.skipped) continue;
          if (broken("signature") && q == 11 && i == 0) e.sqe[0] = !e.sqe[0];
          signature = fold(signature, e);
          count++;
          if (q == QUEUE_ABORT && e.dlen > 0) aborted++;
          else if (e.mismatch) mismatches++;
        end
        consumed += count;
        rb_read(queue_reg(q, 12), value);
        if (value != signature) begin
          if (bad_signature < 4) $display("  queue %0d signature %h expected %h", q, value, signature);
          bad_signature++;
        end
        rb_read(queue_reg(q, 16), value);
        if (value != 32'(count) + ((broken("consumed") && q == 30) ? 32'd1 : 32'd0)) bad_consumed++;
      end
      check("signature", bad_signature == 0, $sformatf("%0d queues wrong", bad_signature));
      check("consumed", bad_consumed == 0, $sformatf("%0d queues wrong, %0d entries", bad_consumed, consumed));
      check("ev-consumed", event_count[3] == consumed,
            $sformatf("%0d counted, %0d expected", event_count[3], consumed));
      check("ev-mismatch", event_count[2] == mismatches,
            $sformatf("%0d counted, %0d expected", event_count[2], mismatches));
      check("ev-lost", event_count[5] == aborted,
            $sformatf("%0d counted, %0d expected", event_count[5], aborted));
      expected_corrected++;
      expected_uncorrectable++;
      check("ev-ecc", event_count[0] == expected_corrected &&
                      event_count[1] == expected_uncorrectable,
            $sformatf("corrected %0d uncorrectable %0d", event_count[0], event_count[1]));
      check_heads("consumer");
    end
    abort_enable = 1'b0;

    // RATES
    // Four lanes of back-to-back entries without data, then of 8 KB entries.
    begin
      int consumed_before;
      consumed_before = event_count[3];
      start  = cycle;
      all_lanes(broken("rate") ? 4 : 400, 1, 0);
      wait_drained(200000);
      rate = real'(event_count[3] - consumed_before) / (real'(cycle - start) * 20.0e-9) / 1.0e6;
      check("rate-entries", rate >= 7.8, $sformatf("%.2f M entries/s (need 6.6 with margin)", rate));

      // Consumer alone: rings filled while it is off, then drained. One queue shows
      // the rate for one queue, all 64 queues the rate of both channels.
      for (int q = 0; q < 64; q++) rb_write(queue_reg(q, 8), 32'd0);
      lane_run_queue(int'(lane_of(9)), 9, 32);
      consumed_before = event_count[3];
      rb_write(queue_reg(9, 8), 32'd1);
      start = cycle;
      wait_drained(20000);
      rate = real'(event_count[3] - consumed_before) / (real'(cycle - start) * 20.0e-9) / 1.0e6;
      check("rate-channel", rate >= (broken("rate") ? 100.0 : 1.95),
            $sformatf("%.2f M entries/s from one queue (need 1.65 with margin)", rate));

      all_lanes(512, 1, 0);
      consumed_before = event_count[3];
      start = cycle;
      for (int q = 0; q < 64; q++) rb_write(queue_reg(q, 8), 32'd1);
      wait_drained(20000);
      rate = real'(event_count[3] - consumed_before) / (real'(cycle - start) * 20.0e-9) / 1.0e6;
      check("rate-drain", rate >= (broken("rate") ? 100.0 : 7.8),
            $sformatf("%.2f M entries/s draining 64 full rings (need 6.6 with margin)", rate));
      check("read-bank", read_bank_cycles >= (broken("read-bank") ? 1000000 : 20),
            $sformatf("%0d cycles with both channels on one bank", read_bank_cycles));

      latency_min   = broken("rate") ? 600 : 30;
      latency_max   = broken("rate") ? 600 : 60;
      ready_percent = 100;
      consumed_before = event_count[3];
      staged_words = 0;
      start  = cycle;
      all_lanes(broken("rate") ? 2 : 64, 2, 0);
      wait_drained(400000);
      rate = real'(staged_words) * 16.0 / (real'(cycle - start) * 20.0e-9) / 1.0e6;
      check("rate-data", rate >= 590.0, $sformatf("%.1f MB/s of staged data (need 470 with margin)", rate));
    end

    // LOST DATA
    // Entries posted before a far-side reset lose their data; those posted after
    // it do not. The lost ones carry a wrong dcrc, which must not be compared.
    begin
      int first_lost;
      int first_free;
      int bad;
      int lost_before;
      int mismatch_before;
      int head;
      lost_before     = event_count[5];
      mismatch_before = event_count[2];
      rb_write(queue_reg(QUEUE_LOST, 8), 32'd0);
      rb_write(queue_reg(QUEUE_FREE, 8), 32'd0);
      first_lost = ring[QUEUE_LOST].size();
      first_free = ring[QUEUE_FREE].size();
      for (int i = 0; i < 5; i++) begin
        model_entry_t e;
        e = make_entry(QUEUE_LOST, 0, 1'b1);
        e.lost = 1'b1;
        post_entry(int'(lane_of(QUEUE_LOST)), QUEUE_LOST, e);
      end
      for (int i = 0; i < 4; i++) begin
        model_entry_t e;
        e = make_entry(QUEUE_FREE, 0, 1'b0);
        e.lost = 1'b1;
        post_entry(int'(lane_of(QUEUE_FREE)), QUEUE_FREE, e);
      end
      wait_cycles(20);
      if (!broken("lost-mark")) begin
        far_reset = 1'b1;
        wait_cycles(20);
        far_reset = 1'b0;
      end
      for (int i = 0; i < 2; i++) post_entry(int'(lane_of(QUEUE_LOST)), QUEUE_LOST,
                                             make_entry(QUEUE_LOST, 0, 1'b0));

      // Entries posted after the reset to a queue that was empty keep their data,
      // so their wrong dcrc must count as mismatches.
      for (int i = 0; i < 3; i++) post_entry(int'(lane_of(QUEUE_EMPTY)), QUEUE_EMPTY,
                                             make_entry(QUEUE_EMPTY, 0, 1'b1));
      wait_cycles(20);

      // Host frees two lost entries of one queue: the other two stay lost.
      head = int'(queue_head[QUEUE_FREE]);
      rb_write(queue_reg(QUEUE_FREE, 0), 32'(6'(head + 2)));
      ring[QUEUE_FREE][first_free].skipped     = 1'b1;
      ring[QUEUE_FREE][first_free + 1].skipped = 1'b1;

      bad = 0;
      for (int i = first_lost; i < ring[QUEUE_LOST].size(); i++) begin
        rb_read(side_reg(QUEUE_LOST, i % 32, 1), value);
        if (value[10] != ring[QUEUE_LOST][i].lost) bad++;
      end
      for (int i = first_free + 2; i < ring[QUEUE_FREE].size(); i++) begin
        rb_read(side_reg(QUEUE_FREE, i % 32, 1), value);
        if (value[10] != ring[QUEUE_FREE][i].lost) bad++;
      end

      // Host frees the rest, past the mark: an entry posted then is not lost.
      rb_write(queue_reg(QUEUE_FREE, 0), 32'(6'(reserve[QUEUE_FREE])));
      ring[QUEUE_FREE][first_free + 2].skipped = 1'b1;
      ring[QUEUE_FREE][first_free + 3].skipped = 1'b1;
      post_entry(int'(lane_of(QUEUE_FREE)), QUEUE_FREE, make_entry(QUEUE_FREE, 0, 1'b0));
      wait_cycles(20);
      rb_read(side_reg(QUEUE_FREE, (ring[QUEUE_FREE].size() - 1) % 32, 1), value);
      if (value[10] != 1'b0) bad++;
      check("lost-side", bad == 0, $sformatf("%0d lost-data bits wrong", bad));

      rb_write(queue_reg(QUEUE_LOST, 8), 32'd1);
      rb_write(queue_reg(QUEUE_FREE, 8), 32'd1);
      wait_drained(20000);
      wait_cycles(20);
      check("lost-count", event_count[5] - lost_before == (broken("lost-count") ? 4 : 5) &&
                          event_count[2] - mismatch_before == 3,
            $sformatf("%0d lost entries consumed, %0d mismatches", event_count[5] - lost_before,
                      event_count[2] - mismatch_before));

      bad = 0;
      foreach (ring[q]) begin
        logic [31:0] signature;
        if (q != QUEUE_LOST && q != QUEUE_FREE && q != QUEUE_EMPTY) continue;
        signature = 32'd0;
        for (int i = 0; i < ring[q].size(); i++) begin
          model_entry_t e;
          e = ring[q][i];
          if (broken("lost-signature") && q == QUEUE_LOST && i == first_lost) e.sqe[1] = !e.sqe[1];
          if (!e.skipped) signature = fold(signature, e);
        end
        rb_read(queue_reg(q, 12), value);
        if (value != signature) bad++;
      end
      check("lost-signature", bad == 0, $sformatf("%0d queues wrong", bad));
    end

    // LOST MARKS AGAINST TAIL WRITES, FREES AND LOOKUPS
    // The mark is taken lazily at a queue's first tail write after the rise, so
    // the cases where a rise meets a tail write, a free or a lookup in the same
    // cycle are forced here. QUEUE_LOST had tail writes after the last rise, so
    // its mark RAM holds an older mark.
    begin
      int lost_before;
      int mismatch_before;
      int first;
      int frees;
      int bad;
      bit lookup_seen;

      // Rise in the cycle of a tail write: the entry being written is not lost.
      lost_before     = event_count[5];
      mismatch_before = event_count[2];
      rb_write(queue_reg(QUEUE_LOST, 8), 32'd0);
      first = ring[QUEUE_LOST].size();
      for (int i = 0; i < 3; i++) begin
        model_entry_t e;
        e = make_entry(QUEUE_LOST, 0, 1'b1);
        e.lost = 1'b1;
        post_entry(int'(lane_of(QUEUE_LOST)), QUEUE_LOST, e);
      end
      wait_cycles(20);
      fork
        post_entry(int'(lane_of(QUEUE_LOST)), QUEUE_LOST, make_entry(QUEUE_LOST, 0, 1'b0));
        begin
          while (!(dut.tail_go && int'(dut.tail_pick_queue) == QUEUE_LOST)) @(negedge clk);
          far_reset = 1'b1;
        end
      join
      wait_cycles(20);
      far_reset = 1'b0;
      bad = 0;
      for (int i = first; i < ring[QUEUE_LOST].size(); i++) begin
        rb_read(side_reg(QUEUE_LOST, i % 32, 1), value);
        if (value[10] != ring[QUEUE_LOST][i].lost) bad++;
      end
      rb_write(queue_reg(QUEUE_LOST, 8), 32'd1);
      wait_drained(20000);
      wait_cycles(20);
      check("lost-same", bad == 0 && event_count[5] - lost_before == 3 &&
                         event_count[2] - mismatch_before == 0,
            $sformatf("%0d side bits wrong, %0d lost consumed, %0d mismatches", bad,
                      event_count[5] - lost_before, event_count[2] - mismatch_before));

      // Rise in the cycle that the consumer looks up the third of six entries:
      // that entry takes the status from before the rise and is not lost, the
      // three behind it are.
      lost_before     = event_count[5];
      mismatch_before = event_count[2];
      rb_write(queue_reg(QUEUE_FREE, 8), 32'd0);
      for (int i = 0; i < 6; i++) begin
        model_entry_t e;
        e = make_entry(QUEUE_FREE, 0, i >= 3);
        e.lost = i >= 3;
        post_entry(int'(lane_of(QUEUE_FREE)), QUEUE_FREE, e);
      end
      wait_cycles(20);
      frees = 0;
      rb_write(queue_reg(QUEUE_FREE, 8), 32'd1);
      while (frees < 3) begin
        @(negedge clk);
        if (dut.free_look && dut.free_hit[QUEUE_FREE]) frees++;
      end
      far_reset = 1'b1;
      wait_cycles(20);
      far_reset = 1'b0;
      wait_drained(20000);
      wait_cycles(20);
      check("lost-free", event_count[5] - lost_before == 3 && event_count[2] - mismatch_before == 0,
            $sformatf("%0d lost consumed, %0d mismatches", event_count[5] - lost_before,
                      event_count[2] - mismatch_before));

      // Two rises with no tail write between them: the second mark is the tail,
      // not the mark RAM's word from the first.
      lost_before     = event_count[5];
      mismatch_before = event_count[2];
      rb_write(queue_reg(QUEUE_LOST, 8), 32'd0);
      for (int i = 0; i < 2; i++) begin
        model_entry_t e;
        e = make_entry(QUEUE_LOST, 0, 1'b1);
        e.lost = 1'b1;
        post_entry(int'(lane_of(QUEUE_LOST)), QUEUE_LOST, e);
      end
      wait_cycles(20);
      repeat (2) begin
        far_reset = 1'b1;
        wait_cycles(10);
        far_reset = 1'b0;
        wait_cycles(10);
      end
      post_entry(int'(lane_of(QUEUE_LOST)), QUEUE_LOST, make_entry(QUEUE_LOST, 0, 1'b0));
      wait_cycles(20);

      rb_write(queue_reg(QUEUE_LOST, 8), 32'd1);
      wait_drained(20000);
      wait_cycles(20);
      check("lost-again", event_count[5] - lost_before == 2 && event_count[2] - mismatch_before == 0,
            $sformatf("%0d lost consumed, %0d mismatches", event_count[5] - lost_before,
                      event_count[2] - mismatch_before));

      // Rise in the cycle that a side read takes its lookup: the read shows the
      // status from before the rise, and the next read the new mark.
      lost_before     = event_count[5];
      mismatch_before = event_count[2];
      lookup_seen = 1'b0;
      rb_write(queue_reg(QUEUE_EMPTY, 8), 32'd0);
      post_entry(int'(lane_of(QUEUE_EMPTY)), QUEUE_EMPTY, make_entry(QUEUE_EMPTY, 0, 1'b0));
      wait_cycles(20);
      bad = 0;
      fork
        rb_read(side_reg(QUEUE_EMPTY, (ring[QUEUE_EMPTY].size() - 1) % 32, 1), value);
        begin
          while (!dut.look_pipe[0]) @(negedge clk);
          far_reset = 1'b1;
          lookup_seen = 1'b1;
        end
      join
      if (value[10] != 1'b0 || !lookup_seen) bad++;
      wait_cycles(10);
      far_reset = 1'b0;
      rb_read(side_reg(QUEUE_EMPTY, (ring[QUEUE_EMPTY].size() - 1) % 32, 1), value);
      if (value[10] != 1'b1) bad++;
      rb_write(queue_reg(QUEUE_EMPTY, 8), 32'd1);
      wait_drained(20000);
      wait_cycles(20);
      check("lost-lookup", bad == 0 && event_count[5] - lost_before == 1 &&
                           event_count[2] - mismatch_before == 0,
            $sformatf("%0d side reads wrong, %0d lost consumed, %0d mismatches", bad,
                      event_count[5] - lost_before, event_count[2] - mismatch_before));
    end
    check_heads("end");

    if (failures == 0) $display("RESULT PASS");
    else $display("RESULT FAIL (%0d checks)", failures);
    if (failures != 0) $fatal(1, "ring_tb failed");
    $finish;
  end

  // A lazy mark that skips the tail write of the rise cycle keeps an older mark.
  always @(negedge clk) begin
    if (broken("lost-lazy")) begin
      #1;
      if (dut.far_reset_rise && dut.tail_go) force dut.mark_write = 1'b0;
      else release dut.mark_write;
    end
  end

  initial begin
    wait_cycles(3_000_000);
    $fatal(1, "ring_tb timed out");
  end

endmodule
