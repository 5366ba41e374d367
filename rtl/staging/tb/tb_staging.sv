// Unit testbench of the staging memory: six random requesters, scoreboard, core-domain and SDRAM-domain resets.
`timescale 1ns/1ps

module tb_staging #(
  parameter int INIT_CYCLES     = 14300
);
  import nvt_pkg::*;
  import stg_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk      = 1'b0;
  logic sdram_clk     = 1'b0;
  logic sdram_clk_out = 1'b0;
  logic core_rst_n    = 1'b1;
  logic sdram_rst_n   = 1'b1;
  logic sdram_por_n   = 1'b0;

  // The SDRAM clocks start after PLL lock, with the SDRAM domain already in reset.
  initial begin
    #1.0;
    core_rst_n = 1'b0;
    sdram_rst_n = 1'b0;
  end
  always #10.0 core_clk = ~core_clk;
  initial begin
    #50.0;
    forever #3.5 sdram_clk = ~sdram_clk;
  end
  initial begin
    #(50.0 + 1.96875);
    forever #3.5 sdram_clk_out = ~sdram_clk_out;
  end

  // The forwarded clock here does not follow the phase steps, so every step of the
  // training sees the same window, and the middle of the sweep is chosen.
  initial #60.0 sdram_por_n = 1'b1;

  // PLUSARGS
  string  inject;
  int     seed;
  int     run_requests;     // per requester and phase
  int     mix;              // efficiency traffic instead of random traffic
  int     mix_us;
  real    lane_mbps;        // lane write rate in the mix, 0 for as fast as possible
  realtime reset_at;
  realtime reset_len;
  int     core_resets;      // core-domain resets in mid-traffic before the SDRAM-domain reset

  initial begin
    inject = "";
    seed = 1;
    run_requests = 400;
    mix = 0;
    mix_us = 200;
    lane_mbps = 0;
    void'($value$plusargs("lane_mbps=%f", lane_mbps));
    reset_at = 0;
    reset_len = 1000.0;
    core_resets = 3;
    void'($value$plusargs("core_resets=%d", core_resets));
    void'($value$plusargs("inject=%s", inject));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("requests=%d", run_requests));
    void'($value$plusargs("mix=%d", mix));
    void'($value$plusargs("mix_us=%d", mix_us));
    void'($value$plusargs("reset_len=%f", reset_len));
    void'($urandom(seed));
  end

  // DUT
  logic [5:0]         req_valid, req_ready;
  stg_req_t [5:0]     req;
  logic [5:0]         wvalid, wready;
  logic [5:0][127:0]  wdata;
  logic [5:0][15:0]   wstrb;
  logic [5:0]         rsp_valid, rsp_ready;
  logic [5:0][1:0]    rsp_kind;
  logic [5:0][3:0]    rsp_tag;
  logic [5:0][127:0]  rsp_data;
  logic [5:0]         rsp_last, rsp_abort;
  logic               far_reset;
  logic [2:0]         init_done;
  logic [15:0]        events;
  logic [2:0]         sd_clk, sd_ras_n, sd_cas_n, sd_we_n, sd_cs_n;
  logic [38:0]        sd_a;
  logic [5:0]         sd_ba;
  wire  [95:0]        sd_dq;
  logic [11:0]        sd_dqm;

  logic [2:0][31:0] capture;
  logic [1:0]       phase_sel;
  logic             phase_dir;
  logic             phase_step;

  staging_mem #(
    .INIT_CYCLES     (INIT_CYCLES)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .sdram_clk     (sdram_clk),
    .sdram_clk_out ({3{sdram_clk_out}}),
    .sdram_rst_n   (sdram_rst_n),
    .sdram_por_n   (sdram_por_n),
    .capture       (capture),
    .phase_sel     (phase_sel),
    .phase_dir     (phase_dir),
    .phase_step    (phase_step),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req           (req),
    .wvalid        (wvalid),
    .wready        (wready),
    .wdata         (wdata),
    .wstrb         (wstrb),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_kind      (rsp_kind),
    .rsp_tag       (rsp_tag),
    .rsp_data      (rsp_data),
    .rsp_last      (rsp_last),
    .rsp_abort     (rsp_abort),
    .far_reset     (far_reset),
    .init_done     (init_done),
    .events        (events),
    .sd_clk        (sd_clk),
    .sd_a          (sd_a),
    .sd_ba         (sd_ba),
    .sd_dq         (sd_dq),
    .sd_dqm        (sd_dqm),
    .sd_ras_n      (sd_ras_n),
    .sd_cas_n      (sd_cas_n),
    .sd_we_n       (sd_we_n),
    .sd_cs_n       (sd_cs_n)
  );

  // ERRORS
  int errors = 0;
  bit injected = 1'b0;      // a fault planted in the expectations is planted once

  function automatic void fail(input string check, input string msg);
    errors++;
    if (errors <= 30) $display("%t ERROR [%s] %s", $realtime, check, msg);
  endfunction

`ifndef ASIC_VIEW
  // SDRAM MODELS
`ifdef PROJECT_SDRAM_MODEL
  localparam bit RESP_DRIVES = 1'b0;
`else
  localparam bit RESP_DRIVES = 1'b1;
`endif

  for (genvar c = 0; c < 3; c++) begin : g_sd
    sdram_resp #(.CHAN(c), .DRIVE(RESP_DRIVES)) u_sd (
      .clk          (sd_clk[c]),
      .cs_n         (sd_cs_n[c]),
      .ras_n        (sd_ras_n[c]),
      .cas_n        (sd_cas_n[c]),
      .we_n         (sd_we_n[c]),
      .ba           (sd_ba[2*c +: 2]),
      .a            (sd_a[13*c +: 13]),
      .dqm          (sd_dqm[4*c +: 4]),
      .dq           (sd_dq[32*c +: 32]),
      .powered_down (!sdram_rst_n)
    );
  end

`ifdef PROJECT_SDRAM_MODEL
  // The project's SDRAM model answers, with the read path delay of the capture
  // budget (I/O clock to pad 4.0 ns and 0.7 ns of board each way).
  for (genvar c = 0; c < 3; c++) begin : g_pm
    sdram_model #(.CHANNEL(c), .READ_PATH_DELAY(5.4)) u_model (
      .clk   (sd_clk[c]),
      .cs_n  (sd_cs_n[c]),
      .ras_n (sd_ras_n[c]),
      .cas_n (sd_cas_n[c]),
      .we_n  (sd_we_n[c]),
      .ba    (sd_ba[2*c +: 2]),
      .a     (sd_a[13*c +: 13]),
      .dqm   (sd_dqm[4*c +: 4]),
      .dq    (sd_dq[32*c +: 32])
    );
  end
`endif

  function automatic int seen_writes(input int c, input longint key);
    case (c)
      0: return g_sd[0].u_sd.wr_seen.exists(key) ? g_sd[0].u_sd.wr_seen[key] : 0;
      1: return g_sd[1].u_sd.wr_seen.exists(key) ? g_sd[1].u_sd.wr_seen[key] : 0;
      default: return g_sd[2].u_sd.wr_seen.exists(key) ? g_sd[2].u_sd.wr_seen[key] : 0;
    endcase
  endfunction

  function automatic int model_errors();
`ifdef PROJECT_SDRAM_MODEL
    return g_sd[0].u_sd.errors + g_sd[1].u_sd.errors + g_sd[2].u_sd.errors +
           g_pm[0].u_model.errors + g_pm[1].u_model.errors + g_pm[2].u_model.errors;
`else
    return g_sd[0].u_sd.errors + g_sd[1].u_sd.errors + g_sd[2].u_sd.errors;
`endif
  endfunction
`endif

  // TRANSACTIONS
  class txn;
    int          r;
    bit          write;
    int unsigned addr;
    int          words;
    int          bytes_per_word;
    int          tag;
    byte unsigned data[];     // write data, or expected read data
    bit          strobe[];    // write strobes, or bytes to check
    int          version[];   // shared-region version at request time
    bit          shared;
    bit          doomed;
    int          beat;
    longint      t_req;
    longint      keys[$];
    int          chans[$];
    int          expect_seen[$];
  endclass

  // Block b is at channel b mod 3; its burst key is bank, row and column as the
  // SDRAM model sees them.
  function automatic longint block_key(input int unsigned block);
    logic [19:0] b;
    b = block[19:0];
    return {block_bank(b[19:6]), 1'b0, b[19:8], b[5:0]};
  endfunction

  // SHARED REGION
  // Lanes publish into their own part of the window area, the consumer reads it.
  // A byte is checked only when no write to it was outstanding at the read
  // request and none was issued before the read returned.
  byte unsigned shared_value   [longint];
  bit           shared_known   [longint];
  int           shared_pending [longint];
  int           shared_version [longint];

  localparam int unsigned SHARED_BASE = 32'h100_0000;
  localparam int unsigned SHARED_SIZE = 32'h4000;      // per lane

  // PER REQUESTER AND CHANNEL ORDER
  // bit 32 is the write flag, the burst key below it
  // Keyed by requester * 3 + channel. This is an associative array of queues,
  // since a fixed array of queues indexed by a variable loses pushes in Verilator 5.046.
  longint     expect_ops [int][$];
  int         write_expect [longint];   // channel in bits 40 and up, then the burst key

  realtime t_mix_start = 1.0e12;

  // CYCLE AND RESET STATE
  longint core_cycle = 0;
  bit     traffic_on = 1'b0;
  bit     draining   = 1'b0;
  int     resets_seen = 0;
  longint far_low_cycle = -1;
  bit     post_reset = 1'b0;
  int     aborted_expected [6];
  int     aborted_events [6];
  int     completed [6];
  int     issued_requests [6];
  bit     far_reset_q = 1'b1;
  bit     invalidate_now;
  bit     core_reset_on = 1'b0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // Far-side reset: everything outstanding is doomed, contents are lost and the
  // SDRAM-side order queues start over.
  always @(posedge core_clk) begin
    far_reset_q <= far_reset;
    if (far_reset && !far_reset_q && traffic_on) begin
      foreach (shared_known[k]) shared_known[k] = 1'b0;
      if (core_reset_on) shared_pending.delete();
      for (int r = 0; r < 6; r++)
        for (int c = 0; c < 3; c++) if (expect_ops.exists(3 * r + c)) expect_ops[3 * r + c].delete();
`ifndef ASIC_VIEW
      foreach (write_expect[k]) write_expect[k] = seen_writes(int'(k >> 40), k & 64'hFF_FFFF_FFFF);
`endif
    end
    if (!far_reset && far_reset_q) far_low_cycle <= core_cycle + 1;
    for (int r = 0; r < 6; r++) if (events[r]) aborted_events[r]++;
  end

  // REQUESTERS
  for (genvar gr = 0; gr < 6; gr++) begin : g_req
    localparam int W  = (gr == REQ_CONSUMER) ? 128 : 64;
    localparam int NB = W / 8;

    txn            outq [$];
    txn            cur;
    byte unsigned  priv [longint];
    int            state;       // 0 idle, 1 request shown, 2 write words
    int            word;
    int            tag_next;
    int            count;
    int            phase_count;
    bit            force_write, force_read;
    int unsigned   force_addr;
    longint        last_progress;

    int unsigned   priv_base;
    int unsigned   mix_addr;
    real           next_due;
    longint        bytes_done;

    initial begin
      state = 0;
      tag_next = 0;
      count = 0;
      phase_count = 0;
      force_write = 1'b0;
      force_read = 1'b0;
      last_progress = 0;
      priv_base = 32'h20_0000 * gr + 32'h2000 * gr;
      next_due = 0;
      bytes_done = 0;
      mix_addr = (gr == REQ_CONSUMER) ? 32'h0 : 32'h40_0000 * gr;
      req_valid[gr] = 1'b0;
      req[gr] = '0;
      wvalid[gr] = 1'b0;
      wdata[gr] = '0;
      wstrb[gr] = '0;
      rsp_ready[gr] = 1'b0;
    end

    function automatic txn make_txn();
      txn t;
      int unsigned span;
      t = new;
      t.r = gr;
      t.bytes_per_word = NB;
      t.shared = 1'b0;
      if (mix != 0) begin
        // Lanes write 256-byte pieces of slots and a few window bytes, the
        // consumer reads slots in order.
        if (gr == REQ_CONSUMER) begin
          t.write = 1'b0;
          t.words = 256 / NB;
          t.addr = mix_addr;
          mix_addr = (mix_addr + 256) % 32'h100_0000;
        end else if (gr == REQ_HOST) begin
          t.write = ($urandom_range(1) == 0);
          t.words = 1;
          t.addr = priv_base + 8 * $urandom_range(255);
        end else if ($urandom_range(9) == 0) begin
          t.write = 1'b1;
          t.words = $urandom_range(32, 1);
          t.addr = SHARED_BASE + SHARED_SIZE * gr + 8 * $urandom_range(31 - (t.words - 1)) + 256 * $urandom_range(63);
        end else begin
          t.write = 1'b1;
          t.words = 32;
          t.addr = mix_addr;
          mix_addr = mix_addr + 256;
        end
      end else if (force_write || force_read) begin
        t.write = force_write;
        t.words = 256 / NB;
        t.addr = force_addr;
      end else begin
        t.write = ($urandom_range(1) == 0);
        t.words = $urandom_range(256 / NB, 1);
        if (gr == REQ_CONSUMER && !t.write && $urandom_range(1) == 0) begin
          // read back a lane's shared area
          t.shared = 1'b1;
          span = (256 / NB) - t.words;
          t.addr = SHARED_BASE + SHARED_SIZE * $urandom_range(3) + 256 * $urandom_range(63) +
                   NB * $urandom_range(span);
        end else if (gr < 4 && t.write && $urandom_range(2) == 0) begin
          t.shared = 1'b1;
          span = (256 / NB) - t.words;
          t.addr = SHARED_BASE + SHARED_SIZE * gr + 256 * $urandom_range(63) + NB * $urandom_range(span);
        end else begin
          span = (256 / NB) - t.words;
          t.addr = priv_base + 256 * $urandom_range(63) + NB * $urandom_range(span);
        end
      end
      t.tag = tag_next;
      tag_next = (tag_next + 1) % 16;
      t.data = new[t.words * NB];
      t.strobe = new[t.words * NB];
      t.version = new[t.words * NB];
      if (t.write) begin
        bit partial;
        partial = ($urandom_range(3) == 0);
        for (int i = 0; i < t.words * NB; i++) begin
          t.data[i] = 8'($urandom);
          t.strobe[i] = partial ? 1'($urandom) : 1'b1;
        end
      end
      return t;
    endfunction

    // bookkeeping at acceptance
    function automatic void accepted(input txn t);
      int unsigned first_block, last_block;
      t.t_req = core_cycle;
      t.beat = 0;
      t.doomed = 1'b0;
      first_block = t.addr >> 5;
      last_block = (t.addr + t.words * NB - 1) >> 5;
      for (int unsigned b = first_block; b <= last_block; b++) begin
        longint key;
        int     ch;
        int     qi;
        key = block_key(b);
        ch = int'(b % 32'd3);
        qi = 3 * gr + ch;
        if (inject == "chanorder" && issued_requests[gr] == 5 && b == first_block) key = key ^ 1;
        expect_ops[qi].push_back({31'd0, t.write, 32'(key)});
        if (t.write) begin
          int e;
          e = write_expect.exists(longint'(ch) << 40 | key) ? write_expect[longint'(ch) << 40 | key] + 1 : 1;
          write_expect[longint'(ch) << 40 | key] = e;
          if (inject == "ack" && issued_requests[gr] >= 3 && !injected) begin
            e++;
            injected = 1'b1;
          end
          t.keys.push_back(key);
          t.chans.push_back(ch);
          t.expect_seen.push_back(e);
        end
      end
      for (int i = 0; i < t.words * NB; i++) begin
        longint a;
        a = t.addr + i;
        if (t.write) begin
          if (t.strobe[i]) begin
            priv[a] = t.data[i];
            if (t.shared) begin
              shared_value[a] = t.data[i];
              shared_known[a] = 1'b1;
              shared_pending[a] = shared_pending.exists(a) ? shared_pending[a] + 1 : 1;
              shared_version[a] = shared_version.exists(a) ? shared_version[a] + 1 : 1;
            end
          end
        end else if (t.shared) begin
          t.strobe[i] = shared_known.exists(a) && shared_known[a] &&
                        (!shared_pending.exists(a) || shared_pending[a] == 0);
          t.data[i] = t.strobe[i] ? shared_value[a] : 8'h00;
          t.version[i] = shared_version.exists(a) ? shared_version[a] : 0;
        end else begin
          t.strobe[i] = priv.exists(a);
          t.data[i] = priv.exists(a) ? priv[a] : 8'h00;
        end
      end
      issued_requests[gr]++;
    endfunction

    function automatic void write_done(input txn t);
      if (!t.shared) return;
      for (int i = 0; i < t.words * NB; i++) begin
        longint a;
        a = t.addr + i;
        if (t.strobe[i]) begin
          shared_pending[a] = shared_pending[a] - 1;
          if (t.doomed) shared_known[a] = 1'b0;
        end
      end
    endfunction

    always @(posedge core_clk) begin
      // A core-domain reset drops every outstanding request without a response.
      if (core_reset_on) begin
        outq.delete();
        priv.delete();
        state <= 0;
        req_valid[gr] <= 1'b0;
        wvalid[gr] <= 1'b0;
        force_write = 1'b0;
        force_read = 1'b0;
        last_progress = core_cycle;
      end

      // abort marking comes first, so a beat in this cycle sees it
      if (far_reset && !core_reset_on) begin
        foreach (outq[i])
          if (!outq[i].doomed) begin
            if (inject == "abort" && gr == 0 && i == 0 && resets_seen == 0) continue;
            outq[i].doomed = 1'b1;
            aborted_expected[gr]++;
          end
        if (far_reset && !far_reset_q) priv.delete();
      end

      // RESPONSE CHECK
      if (rsp_valid[gr] && rsp_ready[gr]) begin
        last_progress = core_cycle;
        if (outq.size() == 0) begin
          fail("order", $sformatf("requester %0d: response with nothing outstanding", gr));
        end else begin
          txn t;
          int exp_tag;
          t = outq[0];
          exp_tag = t.tag;
          if (inject == "order" && gr == 1 && completed[gr] == 10) exp_tag = exp_tag ^ 1;
          if (rsp_tag[gr] != 4'(exp_tag))
            fail("order", $sformatf("requester %0d: tag %0d, expected %0d", gr, rsp_tag[gr], exp_tag));
          if (rsp_kind[gr] != (t.write ? STG_WACK : STG_RDATA))
            fail("order", $sformatf("requester %0d: kind %0d for tag %0d", gr, rsp_kind[gr], t.tag));
          if (rsp_last[gr] != (t.write || t.beat == t.words - 1))
            fail("order", $sformatf("requester %0d: last flag wrong on beat %0d", gr, t.beat));
          if (rsp_abort[gr] != t.doomed)
            fail("abort", $sformatf("requester %0d: abort %0d for tag %0d, expected %0d",
                                    gr, rsp_abort[gr], t.tag, t.doomed));
          if (!t.write && !t.doomed) begin
            for (int b = 0; b < NB; b++) begin
              int i;
              byte unsigned exp, got;
              i = t.beat * NB + b;
              exp = t.data[i];
              got = rsp_data[gr][8*b +: 8];
              if (inject == "data" && gr == 2 && t.strobe[i] && completed[gr] >= 20 && !injected) begin
                exp = exp ^ 8'h10;
                injected = 1'b1;
              end
              if (t.strobe[i] && (!t.shared || shared_version[t.addr + i] == t.version[i]) && got != exp)
                fail("data", $sformatf("requester %0d: byte %h read %h, expected %h",
                                       gr, t.addr + i, got, exp));
            end
          end
`ifndef ASIC_VIEW
          if (t.write && !t.doomed)
            foreach (t.keys[k])
              if (seen_writes(t.chans[k], t.keys[k]) < t.expect_seen[k])
                fail("ack", $sformatf("requester %0d: write acknowledged before its burst to channel %0d",
                                      gr, t.chans[k]));
`endif
          if (t.write || t.beat == t.words - 1) begin
            if (t.write) write_done(t);
            if (mix != 0 && $realtime > t_mix_start) bytes_done += t.words * NB;
            void'(outq.pop_front());
            completed[gr]++;
          end else begin
            t.beat++;
          end
        end
      end

      if (outq.size() == 0 || far_reset) begin
        last_progress = core_cycle;
      end else if (core_cycle - last_progress > 20000) begin
        begin
          fail("hang", $sformatf("requester %0d: no response for 20000 cycles", gr));
`ifndef ASIC_VIEW
          $display("  port count %0d hold %b owed %0d discard %0d x_req_valid %b; seq state %0d pend %0d perm %b credit %b reserved %0d used %0d op_valid %b chan %b; wvalid %b state %0d word %0d/%0d",
                   dut.g_req[gr].u_port.count, dut.g_req[gr].u_port.hold_valid, dut.g_req[gr].u_port.hold_owed,
                   dut.g_req[gr].u_port.discard, dut.x_req_valid[gr],
                   dut.u_sdram_side.g_seq[gr].u_seq.state, dut.u_sdram_side.g_seq[gr].u_seq.pend,
                   dut.u_sdram_side.g_seq[gr].u_seq.perm_ok, dut.u_sdram_side.g_seq[gr].u_seq.credit_ok,
                   dut.u_sdram_side.g_seq[gr].u_seq.reserved, dut.u_sdram_side.g_seq[gr].u_seq.rsp_used,
                   dut.u_sdram_side.g_seq[gr].u_seq.op_valid, dut.u_sdram_side.g_seq[gr].u_seq.op_chan,
                   wvalid[gr], state, word, (cur == null) ? 0 : cur.words);
          foreach (outq[i]) $display("  outstanding %s addr %h words %0d tag %0d", outq[i].write ? "wr" : "rd", outq[i].addr, outq[i].words, outq[i].tag);
          $display("  wd fifo used %0d", dut.g_req[gr].u_wd_fifo.wr_used);
`endif
          last_progress = core_cycle;
        end
      end

      // REQUEST AND WRITE DATA
      if (req_valid[gr] && req_ready[gr]) begin
        if (far_reset) fail("reset", $sformatf("requester %0d: request accepted during far-side reset", gr));
        if (post_reset && gr == 0) begin
          if (!far_reset_q)
            fail("reset", "first request after the far-side reset not accepted in the first cycle");
          else
            $display("%t requester 0 accepted in the first cycle after the far-side reset", $realtime);
          post_reset = 1'b0;
        end
        accepted(cur);
        outq.push_back(cur);
        req_valid[gr] <= 1'b0;
        if (cur.write) begin
          state <= 2;
          word = 0;
        end else begin
          state <= 0;
        end
        if (force_write) begin
          force_write = 1'b0;
          force_read = 1'b1;
        end else if (force_read) begin
          force_read = 1'b0;
        end
      end

      if (wvalid[gr] && wready[gr]) begin
        word++;
        if (word == cur.words) begin
          state <= 0;
        end
      end

      if (wvalid[gr] && !wready[gr]) begin
        // held until taken
      end else if (state == 2 && word < cur.words && (mix != 0 || $urandom_range(3) != 0)) begin
        logic [127:0] d;
        logic [15:0]  s;
        d = '0;
        s = '0;
        for (int b = 0; b < NB; b++) begin
          d[8*b +: 8] = cur.data[word * NB + b];
          s[b] = cur.strobe[word * NB + b];
        end
        wvalid[gr] <= 1'b1;
        wdata[gr] <= d;
        wstrb[gr] <= s;
      end else begin
        wvalid[gr] <= 1'b0;
      end

      if (state == 0 && !(req_valid[gr] && req_ready[gr]) && traffic_on && !draining && !core_reset_on &&
          outq.size() < 20 && (mix != 0 || $urandom_range(2) != 0) &&
          !(mix != 0 && gr < 4 && lane_mbps > 0 && $realtime < next_due)) begin
        cur = make_txn();
        if (mix != 0 && gr < 4 && lane_mbps > 0)
          next_due = (next_due == 0 ? $realtime : next_due) + 1000.0 * cur.words * NB / lane_mbps;
        req_valid[gr] <= 1'b1;
        req[gr] <= '{write: cur.write, addr: 25'(cur.addr), words_m1: 5'(cur.words - 1), tag: 4'(cur.tag)};
        state <= 1;
      end

      // fault: requester 0 holds its request back over the first cycle after the reset
      if (inject == "late" && gr == 0 && post_reset && state == 1)
        req_valid[gr] <= !(far_reset || far_reset_q);

      rsp_ready[gr] <= (mix != 0) || ($urandom_range(7) != 0) && !(inject == "hang" && gr == 3 && core_cycle > 9000);
    end
  end

`ifndef ASIC_VIEW
  // OPS OF THE EPOCH BEFORE A CORE-DOMAIN RESET
  // They still run on the SDRAM, with no owner, so the order and spacing checks skip
  // them. An SDRAM-domain reset ends them all.
  logic [5:0] old_epoch;
  bit         old_ops = 1'b0;

  function automatic bit is_old_op(input op_t op);
    return old_ops && op.epoch == old_epoch[op.owner];
  endfunction

  // ORDER OF BLOCKS PER REQUESTER AND CHANNEL
  // Each burst decision is matched against the next block that requester sent
  // to that channel.
  int    bursts [3];
  int    data_cycles [3];

  for (genvar c = 0; c < 3; c++) begin : g_order
    always @(posedge sdram_clk) begin
      op_t op;
      op = dut.u_sdram_side.g_chan[c].u_ctrl.n_op;
      if (sdram_rst_n && (dut.u_sdram_side.g_chan[c].u_ctrl.do_rd || dut.u_sdram_side.g_chan[c].u_ctrl.do_wr) &&
          !is_old_op(op)) begin
        bursts[c]++;
        if (!expect_ops.exists(3 * int'(op.owner) + c) || expect_ops[3 * int'(op.owner) + c].size() == 0) begin
          fail("chanorder", $sformatf("channel %0d: burst of requester %0d that was never requested", c, op.owner));
        end else begin
          longint rec;
          rec = expect_ops[3 * int'(op.owner) + c].pop_front();
          if (rec != {31'd0, op.write, 11'd0, op.bank, op.row, op.col})
            fail("chanorder", $sformatf("channel %0d requester %0d: burst %h out of order, expected %h",
                                        c, op.owner, {op.write, op.bank, op.row, op.col}, rec));
        end
      end
    end
  end

  // Write words must be waiting when the shifter takes them. A core-domain reset
  // empties the FIFO a cycle or two before it reaches the sequencer.
  for (genvar r = 0; r < 6; r++) begin : g_wcheck
    always @(posedge sdram_clk) begin
      if (sdram_rst_n && !core_reset_on && dut.u_sdram_side.g_seq[r].u_seq.wd_pop && !dut.g_req[r].wd_valid_unused)
        fail("wdata", $sformatf("requester %0d: write word missing at the burst", r));
    end
  end

  // Lane spacing: bursts of one requester are at least eight cycles apart.
  longint sd_cycle = 0;
  longint last_burst [6];
  initial for (int r = 0; r < 6; r++) last_burst[r] = -100;
  always @(posedge sdram_clk) begin
    sd_cycle <= sd_cycle + 1;
    for (int c = 0; c < 3; c++) begin
      logic dr, dw;
      op_t  op;
      case (c)
        0: begin dr = dut.u_sdram_side.g_chan[0].u_ctrl.do_rd; dw = dut.u_sdram_side.g_chan[0].u_ctrl.do_wr; op = dut.u_sdram_side.g_chan[0].u_ctrl.n_op; end
        1: begin dr = dut.u_sdram_side.g_chan[1].u_ctrl.do_rd; dw = dut.u_sdram_side.g_chan[1].u_ctrl.do_wr; op = dut.u_sdram_side.g_chan[1].u_ctrl.n_op; end
        default: begin dr = dut.u_sdram_side.g_chan[2].u_ctrl.do_rd; dw = dut.u_sdram_side.g_chan[2].u_ctrl.do_wr; op = dut.u_sdram_side.g_chan[2].u_ctrl.n_op; end
      endcase
      if (sdram_rst_n && (dr || dw) && !is_old_op(op)) begin
        if (sd_cycle - last_burst[op.owner] < 8)
          fail("lane", $sformatf("requester %0d: bursts %0d cycles apart", op.owner, sd_cycle - last_burst[op.owner]));
        last_burst[op.owner] = sd_cycle;
        if (traffic_on) data_cycles[c] += 8;
      end
    end
  end

  // RETURNS AFTER A SEQUENCER RESET
  // A sequencer takes no read word or acknowledgment before its first burst since its
  // reset, since every earlier burst belongs to the epoch before.
  bit fresh [6];

  for (genvar r = 0; r < 6; r++) begin : g_fresh
    initial fresh[r] = 1'b0;
    always @(posedge sdram_clk) begin
      if (!dut.u_sdram_side.seq_rst_n[r]) fresh[r] <= 1'b1;
      else if (dut.u_sdram_side.g_seq[r].u_seq.issue_in != '0) fresh[r] <= 1'b0;
      if (sdram_rst_n && fresh[r] && dut.u_sdram_side.g_seq[r].u_seq.sel_valid)
        fail("epoch", $sformatf("requester %0d: return before its first burst since the sequencer reset", r));
    end
  end

  initial begin
    if (inject == "trcd") begin
      wait (init_done == 3'b111);
      force dut.u_sdram_side.g_chan[0].u_ctrl.n_rw_ok = 1'b1;
    end
    if (inject == "refresh") begin
      wait (init_done == 3'b111);
      force dut.u_sdram_side.g_chan[1].u_ctrl.ref_pending = 1'b0;
    end
    if (inject == "ready") begin
      wait (traffic_on && far_reset);
      force dut.req_ready[3] = 1'b1;
    end
    if (inject == "perm") begin
      wait (traffic_on);
      force dut.u_sdram_side.g_chan[2].u_ctrl.n_perm = 1'b1;
    end
    if (inject == "wdata") begin
      wait (traffic_on);
      force dut.g_req[1].wd_valid_unused = 1'b0;
    end
    if (inject == "orphan") begin
      wait (traffic_on);
      force dut.u_sdram_side.g_chan[0].u_ctrl.n_orphan = 1'b0;
    end
    if (inject == "stray") begin
      wait (core_reset_on);
      wait (!dut.u_sdram_side.seq_rst_n[0]);
      wait (dut.u_sdram_side.seq_rst_n[0]);
      repeat (4) @(posedge sdram_clk);
      force dut.u_sdram_side.ret_valid_q = 18'h1;
      @(posedge sdram_clk);
      release dut.u_sdram_side.ret_valid_q;
    end

  end
`endif

  // SEQUENCE
  longint  sd_mix_start;
  task automatic wait_quiet();
    int guard;
    guard = 0;
    while (guard < 40000) begin
      int busy;
      busy = 0;
      for (int r = 0; r < 6; r++) busy += (req_valid[r] || wvalid[r]) ? 1 : 0;
      busy += g_req[0].outq.size() + g_req[1].outq.size() + g_req[2].outq.size() +
              g_req[3].outq.size() + g_req[4].outq.size() + g_req[5].outq.size();
      busy += (g_req[0].state != 0 || g_req[1].state != 0 || g_req[2].state != 0 ||
               g_req[3].state != 0 || g_req[4].state != 0 || g_req[5].state != 0) ? 1 : 0;
      if (busy == 0) break;
      @(posedge core_clk);
      guard++;
    end
    if (guard == 40000) fail("hang", "traffic did not drain");
  endtask

  initial begin
    #200.0;
    core_rst_n = 1'b1;
    #100.0;
    @(posedge sdram_clk);
    sdram_rst_n = 1'b1;
    wait (!far_reset);
    @(posedge core_clk);
    $display("%t far side ready", $realtime);
    traffic_on = 1'b1;

    if (mix != 0) begin
      t_mix_start = $realtime;
`ifndef ASIC_VIEW
      for (int c = 0; c < 3; c++) data_cycles[c] = 0;
      sd_mix_start = sd_cycle;
`endif
      #(mix_us * 1000.0);
`ifndef ASIC_VIEW
      begin
        real total;
        total = real'(sd_cycle - sd_mix_start);
        for (int c = 0; c < 3; c++)
          $display("channel %0d: %0d data cycles of %0.0f, efficiency %0.1f %%",
                   c, data_cycles[c], total, 100.0 * data_cycles[c] / total);
        $display("mix: %0.1f MB/s over the three channels",
                 4.0 * (data_cycles[0] + data_cycles[1] + data_cycles[2]) / (total * 7.0) * 1000.0);
        $display("mix: lanes %0.1f %0.1f %0.1f %0.1f MB/s, consumer %0.1f MB/s, host %0.1f MB/s",
                 1000.0 * g_req[0].bytes_done / ($realtime - t_mix_start),
                 1000.0 * g_req[1].bytes_done / ($realtime - t_mix_start),
                 1000.0 * g_req[2].bytes_done / ($realtime - t_mix_start),
                 1000.0 * g_req[3].bytes_done / ($realtime - t_mix_start),
                 1000.0 * g_req[4].bytes_done / ($realtime - t_mix_start),
                 1000.0 * g_req[5].bytes_done / ($realtime - t_mix_start));
      end
`endif
      draining = 1'b1;
      wait_quiet();
    end else begin
      // phase 1: random traffic
      wait (issued_requests[0] >= run_requests && issued_requests[4] >= run_requests);

      // Core-domain resets in mid-traffic, asserted at a random point and phase and held
      // for the 640 ns of a register reset. The last is held for 10 us, longer than the
      // SDRAM's refresh interval, as by an unlocked PLL. Traffic goes on after each.
      for (int k = 0; k < core_resets; k++) begin
        int base;
        repeat ($urandom_range(300)) @(posedge core_clk);
        #($urandom_range(199) * 0.1);
        core_reset_on = 1'b1;
`ifndef ASIC_VIEW
        old_epoch = dut.u_sdram_side.epoch;
        old_ops = 1'b1;
`endif
        core_rst_n = 1'b0;
        $display("%t core-domain reset asserted", $realtime);
        #((k == core_resets - 1) ? 10000.0 : 640.0 + $urandom_range(100));
        @(posedge core_clk);
        #1.0;
        core_rst_n = 1'b1;
        wait (!far_reset);
        core_reset_on = 1'b0;
        $display("%t far side ready after the core-domain reset", $realtime);
        base = issued_requests[0];
        wait (issued_requests[0] >= base + run_requests / 4);
      end

      // SDRAM-domain reset in mid-traffic, requester 0 then writes and reads back
      @(posedge sdram_clk);
      #1.3;
      sdram_rst_n = 1'b0;
`ifndef ASIC_VIEW
      old_ops = 1'b0;
`endif
      resets_seen = 0;
      $display("%t SDRAM-domain reset asserted", $realtime);

      // The port sees the reset through its synchronizer two core cycles later, and a
      // request that it takes before then completes with an abort.
      wait (far_reset);
      g_req[0].force_addr = g_req[0].priv_base + 32'h1000;
      g_req[0].force_write = 1'b1;
      post_reset = 1'b1;
      #(reset_len);
      @(posedge sdram_clk);
      sdram_rst_n = 1'b1;
      resets_seen = 1;
      wait (!far_reset);
      $display("%t far side ready again", $realtime);

      // phase 2: random traffic after the reset
      begin
        int base;
        base = issued_requests[0];
        wait (issued_requests[0] >= base + run_requests);
      end
      draining = 1'b1;
      wait_quiet();
    end

    for (int r = 0; r < 6; r++) begin
      if (aborted_events[r] != aborted_expected[r])
        fail("abort", $sformatf("requester %0d: %0d abort events, %0d aborted requests",
                                r, aborted_events[r], aborted_expected[r]));
      $display("requester %0d: %0d requests, %0d completed, %0d aborted",
               r, issued_requests[r], completed[r], aborted_expected[r]);
    end
`ifndef ASIC_VIEW
    $display("channel 0: %0d reads, %0d writes, %0d activates, %0d refreshes",
             g_sd[0].u_sd.reads, g_sd[0].u_sd.writes, g_sd[0].u_sd.acts, g_sd[0].u_sd.refs);
    $display("channel 1: %0d reads, %0d writes, %0d activates, %0d refreshes",
             g_sd[1].u_sd.reads, g_sd[1].u_sd.writes, g_sd[1].u_sd.acts, g_sd[1].u_sd.refs);
    $display("channel 2: %0d reads, %0d writes, %0d activates, %0d refreshes",
             g_sd[2].u_sd.reads, g_sd[2].u_sd.writes, g_sd[2].u_sd.acts, g_sd[2].u_sd.refs);
    if (model_errors() != 0) begin
      errors += model_errors();
      $display("ERROR [sdram] %0d protocol or timing errors in the SDRAM models", model_errors());
    end
    for (int r = 0; r < 6; r++)
      for (int c = 0; c < 3; c++)
        if (expect_ops.exists(3 * r + c) && expect_ops[3 * r + c].size() != 0)
          fail("chanorder", $sformatf("requester %0d channel %0d: %0d blocks never issued", r, c, expect_ops[3 * r + c].size()));
`endif
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    if ($test$plusargs("verbose"))
      forever begin
        #20us;
        $display("%t issued %p completed %p", $realtime, issued_requests, completed);
      end
  end

  initial begin
    #20ms;
    $display("FAIL: time limit");
    $finish;
  end

endmodule
