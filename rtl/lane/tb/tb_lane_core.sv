// Lane core testbench: segments and commands from a case file, staging model and ring sink.
`timescale 1ns/1ps
module tb_lane_core;
  import nvt_pkg::*;

  logic clk = 0;
  logic rst_n = 0;
  always #10 clk = ~clk;

  // DUT
  seg_desc_t        desc = '0;
  logic             desc_valid = 0, desc_ready;
  word_t            pay = '0;
  logic             pay_valid = 0, pay_ready;
  conn_cmd_t        conn_cmd = '0;
  logic             conn_cmd_valid = 0, conn_cmd_ready;
  logic             head_copy_we = 0;
  logic [5:0]       head_copy_queue = '0;
  logic [5:0]       head_copy_value = '0;
  logic [63:0]      failed;
  logic             port_down = 0;
  logic             req_valid, req_ready, wvalid, wready, rsp_valid, rsp_ready, rsp_last, rsp_abort;
  stg_req_t         req;
  logic [63:0]      wdata, rsp_data;
  logic [7:0]       wstrb;
  logic [1:0]       rsp_kind;
  logic [3:0]       rsp_tag;
  logic             far_reset = 0;
  logic             post_valid, post_last;
  logic             post_ready = 0;
  logic [63:0]      post_data;
  post_meta_t       post_meta;
  logic [15:0]      events;

  lane_core u_dut (
    .clk, .rst_n, .desc, .desc_valid, .desc_ready, .pay, .pay_valid, .pay_ready,
    .conn_cmd, .conn_cmd_valid, .conn_cmd_ready, .head_copy_we, .head_copy_queue, .head_copy_value, .failed, .port_down,
    .req_valid, .req_ready, .req, .wvalid, .wready, .wdata, .wstrb,
    .rsp_valid, .rsp_ready, .rsp_kind, .rsp_tag, .rsp_data, .rsp_last, .rsp_abort,
    .stg_far_reset(far_reset), .post_valid, .post_ready, .post_data, .post_last, .post_meta, .events
  );

  stg_model #(.LATENCY(10), .JITTER(40), .STALL(15)) u_mem (
    .clk, .rst_n, .far_reset, .req_valid, .req_ready, .req, .wvalid, .wready, .wdata, .wstrb,
    .rsp_valid, .rsp_ready, .rsp_kind, .rsp_tag, .rsp_data, .rsp_last, .rsp_abort
  );

  // EXPECTED RESULTS
  typedef struct {
    int          queue, entry, conn, dlen, hd, dd;
    bit          optional;      // may be discarded by a CLOSE that races it
    logic [31:0] dcrc;
    logic [7:0]  sqe [64];
    logic [7:0]  data [$];
  } entry_t;

  entry_t     expect_q [64][$];
  int         expect_events [32];
  logic       have_event [32];
  logic [63:0] expect_failed;
  logic [63:0] must_fail = '0;   // failed whatever the timing
  bit         far_reset_seen = 0;
  bit         exact;
  int         errors = 0;
  int         posted_total = 0;
  int         event_count [16];
  int         cycle = 0;
  int         segments = 0;
  bit         fast = 0;          // no input gaps and no ring stalls
  int         last_take = -1;
  int         gap_sum = 0;
  int         gap_count = 0;
  int         gap_min = 1 << 30;

  function automatic void error(input string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t after segment %0d: %s", $time, segments, text);
  endfunction

  function automatic void hex_bytes(input string hex, ref logic [7:0] out [$]);
    out.delete();
    if (hex == "-") return;
    for (int i = 0; i + 1 < hex.len(); i += 2) out.push_back(8'(hex.substr(i, i + 1).atohex()));
  endfunction

  task automatic read_expect(input string path);
    int fd;
    string line, tag, sqe_hex, data_hex;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "FAIL tb_lane_core: cannot open %s", path);
    foreach (have_event[n]) have_event[n] = 0;
    while ($fgets(line, fd) > 0) begin
      void'($sscanf(line, "%s", tag));
      if (tag == "X") void'($sscanf(line, "X %d", exact));
      else if (tag == "P" || tag == "p") begin
        entry_t e;
        logic [7:0] raw [$];
        int q;
        void'($sscanf(line.substr(2, line.len() - 1), "%d %d %d %d %h %d %d %s %s", e.queue, e.entry, e.conn,
                      e.dlen, e.dcrc, e.hd, e.dd, sqe_hex, data_hex));
        e.optional = (tag == "p");
        hex_bytes(sqe_hex, raw);
        foreach (raw[i]) e.sqe[i] = raw[i];
        hex_bytes(data_hex, e.data);
        q = e.queue;
        expect_q[q].push_back(e);
      end else if (tag == "V") begin
        int n, v;
        void'($sscanf(line, "V %d %d", n, v));
        expect_events[n] = v;
        have_event[n] = 1;
      end else if (tag == "D") void'($sscanf(line, "D %h", expect_failed));
      else if (tag == "M") void'($sscanf(line, "M %h", must_fail));
    end
    $fclose(fd);
  endtask

  // RING SINK
  // Queue heads follow the posted entries after a random delay, except while held, and
  // reach the lane on a head stream of one word a cycle, as from the ring manager.
  int  tail [64];
  int  head [64];
  int  hold_until [64];
  logic [7:0] sqe_got [64];
  int  beat = 0;
  bit  unbound [64];      // queue whose connection was closed and not opened again
  int  skipped = 0;       // optional entries that were discarded

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (post_valid && post_ready) begin
      for (int i = 0; i < 8; i++) sqe_got[8 * beat + i] = post_data[8*i +: 8];
      if (post_last != (beat == 7)) error("post_last out of place");
      if (beat == 7) begin
        int q;
        q = int'(post_meta.queue);
        posted_total++;
        if (unbound[q]) error($sformatf("queue %0d: entry posted after its connection was closed", q));
        if ((tail[q] - head[q] + 64) % 64 >= 32) error($sformatf("queue %0d: entry posted into a full ring", q));
        while (expect_q[q].size() > 1 && expect_q[q][0].optional && int'(post_meta.entry) != expect_q[q][0].entry) begin
          void'(expect_q[q].pop_front());
          skipped++;
        end
        if (expect_q[q].size() == 0) begin
          error($sformatf("queue %0d: unexpected entry %0d of connection %0d", q, post_meta.entry, post_meta.conn));
        end else begin
          entry_t e;
          e = expect_q[q].pop_front();
          if (int'(post_meta.entry) != e.entry || int'(post_meta.conn) != e.conn || int'(post_meta.dlen) != e.dlen
              || post_meta.dcrc != e.dcrc || int'(post_meta.hdgst) != e.hd || int'(post_meta.ddgst) != e.dd)
            error($sformatf("queue %0d: entry %0d conn %0d dlen %0d dcrc %h hd %0d dd %0d, expected %0d %0d %0d %h %0d %0d",
                            q, post_meta.entry, post_meta.conn, post_meta.dlen, post_meta.dcrc, post_meta.hdgst,
                            post_meta.ddgst, e.entry, e.conn, e.dlen, e.dcrc, e.hd, e.dd));
          for (int i = 0; i < 64; i++)
            if (sqe_got[i] !== e.sqe[i]) begin
              error($sformatf("queue %0d entry %0d: SQE byte %0d is %h, expected %h", q, e.entry, i, sqe_got[i], e.sqe[i]));
              break;
            end
          for (int i = 0; i < e.dlen; i++) begin
            logic [7:0] b;
            b = u_mem.peek(int'(slot_addr(6'(q), 5'(e.entry))) + i);
            if (b !== e.data[i]) begin
              error($sformatf("queue %0d entry %0d: slot byte %0d is %h, expected %h", q, e.entry, i, b, e.data[i]));
              break;
            end
          end
        end
        tail[q] = (tail[q] + 1) % 64;
        beat = 0;
      end else beat++;
    end
    head_copy_we <= 1'b0;
    if ($urandom_range(0, 99) < 30) begin
      int first;
      first = $urandom_range(0, 63);
      for (int i = 0; i < 64; i++) begin
        int q;
        q = (first + i) % 64;
        if (head[q] != tail[q] && cycle >= hold_until[q]) begin
          head[q] = (head[q] + 1) % 64;
          head_copy_we    <= 1'b1;
          head_copy_queue <= 6'(q);
          head_copy_value <= 6'(head[q]);
          break;
        end
      end
    end
  end

  always @(negedge clk) post_ready <= fast || ($urandom_range(0, 99) < 70);

  // cycles from one segment's descriptor to the next, while segments wait back to back
  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      if (last_take >= 0) begin
        gap_sum += cycle - last_take;
        gap_count++;
        if (cycle - last_take < gap_min) gap_min = cycle - last_take;
      end
      last_take = cycle;
    end
  end

  // WATCHDOG
  // A lane that stops taking segments, payload and posts for this long has hung, for
  // example at a queue whose head never comes back.
  int last_progress = 0;

  always @(posedge clk) begin
    if ((desc_valid && desc_ready) || (pay_valid && pay_ready) || (post_valid && post_ready) || quiet())
      last_progress <= cycle;
    else if (cycle - last_progress > 200000)
      $fatal(1, "FAIL tb_lane_core: no progress for 200000 cycles after segment %0d", segments);
  end

  // EVENTS
  always @(posedge clk) begin
    for (int n = 0; n < 16; n++) if (events[n]) event_count[n]++;
  end

  // DRIVERS
  // Inputs change on the falling edge and a transfer is seen on the rising edge.
  task automatic send_segment(input int c, input logic [31:0] seq, input bit rst, input int len,
                              ref logic [7:0] bytes [$]);
    @(negedge clk);
    desc.conn  = 6'(c);
    desc.seq   = seq;
    desc.len   = 11'(len);
    desc.rst   = rst;
    desc.fin   = 0;
    desc.psh   = 1;
    desc_valid = 1;
    #1 while (!desc_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    desc_valid = 0;
    for (int w = 0; w * 8 < len; w++) begin
      while (!fast && $urandom_range(0, 99) < 20) @(negedge clk);
      pay.data  = '0;
      pay.bytes = 4'((len - 8 * w) >= 8 ? 8 : len - 8 * w);
      pay.last  = (8 * w + 8 >= len);
      for (int i = 0; i < 8; i++) if (8 * w + i < len) pay.data[8*i +: 8] = bytes[8 * w + i];
      pay_valid = 1;
      #1 while (!pay_ready) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
      pay_valid = 0;
    end
    segments++;
  endtask

  task automatic send_command(input int cmd, input int c, input logic [31:0] isn, input int queue,
                              input int hd, input int dd, input int tail_value);
    @(negedge clk);
    conn_cmd.cmd   = 2'(cmd);
    conn_cmd.conn  = 6'(c);
    conn_cmd.isn   = isn;
    conn_cmd.queue = 6'(queue);
    conn_cmd.hdgst = hd[0];
    conn_cmd.ddgst = dd[0];
    conn_cmd.tail  = 6'(tail_value);
    conn_cmd_valid = 1;
    #1 while (!conn_cmd_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    conn_cmd_valid = 0;
  endtask

  function automatic bit quiet();
    return u_dut.u_reasm.st == 0 && u_dut.u_stg.idle && u_dut.u_wr.idle && u_dut.u_post.used == 0
           && u_dut.u_pdu.idle && !desc_valid;
  endfunction

  task automatic wait_quiet(input int limit);
    int calm, waited;
    calm = 0;
    waited = 0;
    while (calm < 100 && waited < limit) begin
      @(posedge clk);
      waited++;
      calm = quiet() ? calm + 1 : 0;
    end
    if (waited >= limit) error("lane did not go quiet");
  endtask

  // RUN
  initial begin
    string ops, exp, line, tag, hex;
    int fd;
    if (!$value$plusargs("ops=%s", ops) || !$value$plusargs("exp=%s", exp))
      $fatal(1, "FAIL tb_lane_core: +ops= and +exp= are required");
    read_expect(exp);
    fast = $test$plusargs("fast");
    foreach (tail[q]) begin
      tail[q] = 0;
      head[q] = 0;
      hold_until[q] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1;
    fd = $fopen(ops, "r");
    if (fd == 0) $fatal(1, "FAIL tb_lane_core: cannot open %s", ops);
    while ($fgets(line, fd) > 0) begin
      void'($sscanf(line, "%s", tag));
      if (tag == "S") begin
        int c, rst, len;
        logic [31:0] seq;
        logic [7:0] bytes [$];
        void'($sscanf(line, "S %d %h %d %d %s", c, seq, rst, len, hex));
        hex_bytes(hex, bytes);
        send_segment(c, seq, rst[0], len, bytes);
      end else if (tag == "O") begin
        int c, q, hd, dd, t;
        logic [31:0] isn;
        void'($sscanf(line, "O %d %h %d %d %d %d", c, isn, q, hd, dd, t));
        if (t != tail[q]) error($sformatf("OPEN of %0d: tail %0d, ring says %0d", c, t, tail[q]));
        unbound[q] = 0;
        send_command(1, c, isn, q, hd, dd, t);
      end else if (tag == "C") begin
        int c;
        void'($sscanf(line, "C %d", c));
        send_command(2, c, 0, 0, 0, 0, 0);
        for (int q = 0; q < 64; q++)
          if (expect_q[q].size() != 0 && expect_q[q][$].conn == c) unbound[q] = 1;
      end else if (tag == "H") begin
        int q, n;
        void'($sscanf(line, "H %d %d", q, n));
        hold_until[q] = cycle + n;
      end else if (tag == "P") begin
        int delay;
        void'($sscanf(line, "P %d", delay));
        fork
          begin
            repeat (delay) @(negedge clk);
            port_down = 1;
            repeat (50) @(negedge clk);
            port_down = 0;
          end
        join_none
      end else if (tag == "F") begin
        int delay;
        far_reset_seen = 1;
        void'($sscanf(line, "F %d", delay));
        fork
          begin
            // the reset lands while requests are outstanding
            repeat (delay) @(negedge clk);
            while (u_mem.pending.size() < 2 && !quiet()) @(negedge clk);
            far_reset = 1;
            repeat (40) @(negedge clk);
            far_reset = 0;
          end
        join_none
      end else if (tag == "I") begin
        wait_quiet(200000);
      end else if (tag == "E") begin
        break;
      end
    end
    $fclose(fd);
    wait_quiet(200000);

    // CHECKS
    for (int q = 0; q < 64; q++) begin
      while (expect_q[q].size() != 0 && expect_q[q][0].optional) begin
        void'(expect_q[q].pop_front());
        skipped++;
      end
      if (exact && expect_q[q].size() != 0)
        error($sformatf("queue %0d: %0d expected entries never posted", q, expect_q[q].size()));
    end
    expect_events[24] -= skipped;
    if (exact) begin
      for (int n = 16; n < 32; n++)
        if (have_event[n] && event_count[n - 16] != expect_events[n])
          error($sformatf("event %0d counted %0d, expected %0d", n, event_count[n - 16], expect_events[n]));
      if (failed != expect_failed) error($sformatf("failed %h, expected %h", failed, expect_failed));
    end else if (far_reset_seen && u_mem.aborted == 0) begin
      error("the SDRAM-domain reset aborted no request");
    end
    if ((failed & must_fail) != must_fail)
      error($sformatf("failed %h, expected at least %h", failed, must_fail));
    $display("%0d segments, %0d entries posted, %0d discarded by a racing CLOSE, %0d cycles, %0d staging requests, %0d aborted",
             segments, posted_total, skipped, cycle, u_mem.requests, u_mem.aborted);
    if (gap_count != 0)
      $display("segment interval: minimum %0d cycles, mean %0d.%02d", gap_min, gap_sum / gap_count,
               (100 * gap_sum / gap_count) % 100);
    for (int n = 0; n < 16; n++) $write("%0d:%0d ", n + 16, event_count[n]);
    $display("");
    if (errors == 0) $display("PASS tb_lane_core %s", ops);
    else $fatal(1, "FAIL tb_lane_core %s: %0d errors", ops, errors);
    $finish;
  end

endmodule
