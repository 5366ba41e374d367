// Controller of one 16M x 32 SDR SDRAM channel with open-row scheduling.
module sdram_ctrl
  import stg_pkg::*;
#(
  parameter int CHAN         = 0,
  parameter int INIT_CYCLES  = 14300,  // 100 us of NOP after reset
  parameter int REF_INTERVAL = 1000,   // 7.0 us, leaves 114 cycles for a postponed refresh

  // TIMING IN CLOCKS OF 7 ns
  parameter int T_RCD = 3,
  parameter int T_RP  = 3,
  parameter int T_RAS = 6,
  parameter int T_RC  = 9,
  parameter int T_WR  = 2,
  parameter int T_RRD = 2,
  parameter int T_MRD = 2,
  parameter int T_RFC = 9
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [NUM_REQ-1:0]                epoch,

  // OPS FROM THE ARBITER
  input  logic                              granted,
  input  logic                              gop_valid,
  input  op_t                               gop,
  output logic                              accept,
  output logic                              accept_idle,  // no op under way either
  output logic                              init_done,    // initialized and read capture trained

  // READ-CAPTURE TRAINING
  input  logic                              phase_ready,  // forwarded clock at the static step
  input  logic [4:0]                        train_step,   // step of the trial
  input  logic                              train_go,
  input  logic                              choose_go,
  input  logic                              confirm_go,
  input  logic                              end_go,
  output logic                              train_wait,   // waiting for the trainer
  output logic [4:0]                        chosen_step,
  output logic [31:0]                       capture,      // SDRAM_CAPTURE layout
  output logic                              check_mismatch,

  // REQUESTER DATA
  output logic [NUM_REQ-1:0]                issue,
  input  logic [NUM_REQ-1:0][TURNS-1:0]     perm,         // per requester and op turn
  input  logic [31:0]                       wr_data,      // of the requester writing this channel
  input  logic [3:0]                        wr_strb,
  output logic [NUM_REQ-1:0]                ret_valid,
  output logic                              ret_wack,
  output logic [2:0]                        ret_idx,
  output logic [31:0]                       ret_data,

  // TO THE I/O REGISTERS
  output logic                              cs_n,
  output logic                              ras_n,
  output logic                              cas_n,
  output logic                              we_n,
  output logic [1:0]                        ba,
  output logic [12:0]                       a,
  output logic [3:0]                        dqm,
  output logic [31:0]                       dq_out,
  output logic                              dq_oe,
  input  logic [31:0]                       dq_rise,      // IDDRX1F samples of a cycle
  input  logic [31:0]                       dq_fall
);

  localparam int CL         = 3;
  localparam int BL         = 8;
  localparam int CMD_STAGES = 7;                                // ahead of the command output register
  localparam int MARKS      = 6 + CMD_STAGES + 2;                // from the registered command to rd_word
  localparam logic [4:0] FIRST_STEP  = 5'd8;
  localparam logic [4:0] STATIC_STEP = 5'd18;
  localparam int         MIN_RUN     = 5;   // two passing steps on either side of the middle
  localparam logic [12:0] MODE_WORD = 13'b000_0_00_011_0_011;  // burst write, CL 3, sequential, BL 8

  typedef enum logic [3:0] {
    CMD_NOP = 4'b0111,
    CMD_ACT = 4'b0011,
    CMD_RD  = 4'b0101,
    CMD_WR  = 4'b0100,
    CMD_PRE = 4'b0010,
    CMD_REF = 4'b0001,
    CMD_MRS = 4'b0000
  } cmd_e;

  typedef enum logic [3:0] {
    ST_POWER, ST_IPALL, ST_IREF1, ST_IREF2, ST_IMRS, ST_IEND,
    ST_TWAIT, ST_TRIAL, ST_CHOOSE, ST_CONFIRM,
    ST_RUN, ST_RREF, ST_RWAIT, ST_CHECK
  } state_e;

  state_e state;

  // TIMERS
  // Each constraint is a down-counter with a registered zero flag. A later command
  // always sets a later or equal deadline than the one pending, so loads need no
  // comparison.
  logic [3:0]  pre_cnt [4];
  logic [3:0]  act_cnt [4];
  logic [3:0]  pre_ok, act_ok;
  logic [3:0]  n_pre_cnt, n_act_cnt, n_bus_cnt;
  logic [1:0]  n_rw_cnt;
  logic        n_pre_ok, n_act_ok, n_rw_ok, n_bus_ok;
  logic        rrd_cnt, rrd_ok;
  logic [3:0]  rd_cnt, wr_cnt;
  logic        rd_ok, wr_ok;
  logic [14:0] power_cnt;      // 100 us after reset
  logic        power_zero;
  logic [3:0]  wait_cnt;       // tRP, tRFC and tMRD of the sequences
  logic        wait_zero;
  logic [10:0] ref_cnt;
  logic        ref_zero;

  // INPUT REGISTERS
  // Everything from the arbiter and the sequencers is registered on arrival, with
  // no logic in front, so the long paths across the die end in a register. The
  // granted op lands in ld_op the same way. The epoch copy is kept apart from the
  // other channels' copies by synthesis.
  logic               in_granted;
  logic [NUM_REQ-1:0] epoch_q;
  logic [NUM_REQ-1:0][TURNS-1:0] perm_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_granted <= 1'b0;
      perm_q     <= '0;
    end else begin
      in_granted <= granted;
      perm_q     <= perm;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) epoch_q <= '0;
    else epoch_q <= epoch;
  end

  // OP LOAD
  // The granted op is registered, compared with the open rows, and then becomes the op
  // under way (n_*) with its own copies of the bank timers, so the command
  // decision reads only registers of that op.
  op_t                ld_op;
  logic               ld_valid;
  op_t                back_op;      // stale op sent back from the wait stage
  logic               back_valid;
  op_t                src_op;
  logic               n_prev_valid;
  logic [1:0]         n_prev_bank;
  op_t                cmp_op;
  logic               cmp_valid;
  logic [3:0]         cmp_row_lo, cmp_row_hi;
  logic [3:0]         cmp_pre_cnt, cmp_act_cnt;
  logic               cmp_pre_ok, cmp_act_ok;
  logic [3:0]         cmp_bank_oh;
  logic               cmp_open, cmp_hit;
  op_t                hs_op;
  logic               hs_valid;
  logic [3:0]         hs_bank_oh;
  logic               hs_open, hs_hit;
  logic [7:0]         hs_words;
  logic [3:0]         hs_pre_cnt, hs_act_cnt;
  logic               hs_pre_ok, hs_act_ok;
  logic               cmp_stale, hs_stale;   // the op under way used the same bank
  logic               go_n, go_back;
  /* verilator lint_off UNUSEDSIGNAL */
  op_t                n_op;         // first and last are used as the word mask n_words
  /* verilator lint_on UNUSEDSIGNAL */
  logic               n_valid;
  logic               n_want_pre, n_want_act, n_want_rw;
  logic [3:0]         n_bank_oh;
  logic [NUM_REQ-1:0] n_issue;      // owner, if its epoch still matches
  logic               n_orphan;     // owner reset since the grant, n_issue empty
  logic [7:0]         n_words;      // words of the burst the owner takes
  logic               n_perm;       // the owner lets this op start its burst
  logic [NUM_REQ-1:0][TURNS-1:0] hs_sel;   // owner and turn, one-hot
  logic [NUM_REQ-1:0][TURNS-1:0] n_sel;

  // The bank state and the bank timers follow the last command one cycle
  // late. They are read only when the next op loads, some cycles later.
  logic               lc_act, lc_pre, lc_rd, lc_wr, lc_pall;
  logic [3:0]         lc_bank_oh;
  logic [12:0]        lc_row;
  logic               lc_wack, lc_epoch;
  logic [7:0]         lc_words;
  logic [NUM_REQ-1:0] lc_owner;
  logic [3:0]         bank_open;
  logic [12:0]        bank_row [4];
  logic               ref_pending;
  logic [2:0]         ref_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_op        <= '0;
      ld_valid     <= 1'b0;
      back_op      <= '0;
      back_valid   <= 1'b0;
      n_prev_valid <= 1'b0;
      n_prev_bank  <= '0;
    end else begin
      // The granted op crosses from the arbiter into ld_op before the row
      // compare. An op whose bank state went stale while it waited comes back
      // through back_op for a fresh compare. Only one op is ever on its way
      // between the arbiter and the wait stage, so the two never meet.
      ld_valid   <= gop_valid;
      ld_op      <= gop;
      back_valid <= go_back;
      if (go_back) back_op <= hs_op;
      n_prev_valid <= n_valid;
      n_prev_bank  <= n_op.bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_op      <= '0;
      cmp_valid   <= 1'b0;
      cmp_row_lo  <= '0;
      cmp_row_hi  <= '0;
      cmp_bank_oh <= '0;
      cmp_pre_cnt <= '0;
      cmp_act_cnt <= '0;
      cmp_pre_ok  <= 1'b1;
      cmp_act_ok  <= 1'b1;
      cmp_stale   <= 1'b0;
    end else begin
      // The bank state follows a command two cycles later, so the compare
      // misses what the op under way did in this cycle and the one before.
      cmp_stale    <= (n_valid && src_op.bank == n_op.bank) ||
                      (n_prev_valid && src_op.bank == n_prev_bank);

      cmp_valid <= ld_valid || back_valid;
      if (ld_valid || back_valid) begin
        for (int b = 0; b < 4; b++) begin
          cmp_row_lo[b] <= (bank_row[b][6:0] == src_op.row[6:0]);
          cmp_row_hi[b] <= (bank_row[b][12:7] == src_op.row[12:7]);
        end
        cmp_op      <= src_op;
        cmp_bank_oh <= 4'b0001 << src_op.bank;
        cmp_pre_cnt <= pre_cnt[src_op.bank];
        cmp_act_cnt <= act_cnt[src_op.bank];
        cmp_pre_ok  <= pre_ok[src_op.bank];
        cmp_act_ok  <= act_ok[src_op.bank];
      end
    end
  end

  assign src_op = back_valid ? back_op : ld_op;

  // The op under way may issue commands while the next op loads. An op that
  // shares its bank is marked stale and compared again once the bank is free,
  // so the bank state read here is steady for every op that goes on.
  assign cmp_open = |(cmp_bank_oh & bank_open);
  assign cmp_hit  = |(cmp_bank_oh & bank_open & cmp_row_lo & cmp_row_hi);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_op      <= '0;
      hs_sel     <= '0;
      hs_valid   <= 1'b0;
      hs_bank_oh <= '0;
      hs_open    <= 1'b0;
      hs_hit     <= 1'b0;
      hs_words   <= '0;
      hs_pre_cnt <= '0;
      hs_act_cnt <= '0;
      hs_pre_ok  <= 1'b1;
      hs_act_ok  <= 1'b1;
      hs_stale   <= 1'b0;
    end else begin
      // The next op waits here while the op under way has not started its
      // burst, and its bank timers run down as they would in the bank.
      if (cmp_valid) hs_valid <= 1'b1;
      else if (go_n || go_back) hs_valid <= 1'b0;
      if (cmp_valid) hs_stale <= cmp_stale || (n_valid && cmp_op.bank == n_op.bank);
      else if (n_valid && hs_op.bank == n_op.bank) hs_stale <= 1'b1;
      if (cmp_valid) begin
        hs_sel     <= (NUM_REQ * TURNS)'(1) << {cmp_op.owner, cmp_op.turn};
        hs_op      <= cmp_op;
        hs_bank_oh <= cmp_bank_oh;
        hs_open    <= cmp_open;
        hs_hit     <= cmp_hit;
        // a write returns only its acknowledgment, in the slot of word 0
        for (int w = 0; w < 8; w++)
          hs_words[w] <= cmp_op.write ? (w == 0) : (3'(w) >= cmp_op.first && 3'(w) <= cmp_op.last);
        hs_pre_cnt <= cmp_pre_cnt;
        hs_act_cnt <= cmp_act_cnt;
        hs_pre_ok  <= cmp_pre_ok;
        hs_act_ok  <= cmp_act_ok;
      end else if (hs_valid) begin
        if (!hs_pre_ok) begin
          hs_pre_cnt <= hs_pre_cnt - 1'b1;
          hs_pre_ok  <= (hs_pre_cnt == 4'd1);
        end
        if (!hs_act_ok) begin
          hs_act_cnt <= hs_act_cnt - 1'b1;
          hs_act_ok  <= (hs_act_cnt == 4'd1);
        end
      end
    end
  end

  // The waiting op goes on once the op under way has started its burst, or
  // goes back for a fresh compare if that op used its bank.
  assign go_n    = hs_valid && !n_valid && !hs_stale;
  assign go_back = hs_valid && !n_valid && hs_stale;

  // DECISION
  logic        do_pre, do_act, do_rw, do_rd, do_wr, do_pall, do_ref, do_mrs;
  logic        pall_ready;
  cmd_e        cmd;
  logic [1:0]  cmd_ba;
  logic [12:0] cmd_a;

  // accept is registered, and the arbiter registers it again, so a grant can
  // still be made in the cycle after accept drops for ref_pending. Refresh waits
  // until such a grant shows in in_granted. The precharge-all condition is
  // registered too, which is safe because nothing is issued while the channel
  // sits idle.

  assign do_pre  = n_want_pre && n_pre_ok;
  assign do_act  = n_want_act && n_act_ok && rrd_ok;
  assign do_rw   = n_want_rw && n_rw_ok && n_bus_ok && n_perm;
  assign do_rd   = do_rw && !n_op.write;
  assign do_wr   = do_rw && n_op.write;
  assign do_pall = (state == ST_IPALL) || ((state == ST_RUN) && pall_ready);
  assign do_ref  = (state == ST_IREF1 || state == ST_IREF2 || state == ST_RREF) && wait_zero;
  assign do_mrs  = (state == ST_IMRS) && wait_zero;

  // TRAINING AND CHECK COMMANDS
  // Trials, the confirming trial and the periodic check use row 8191 of bank 0, above
  // the staging map, at fixed times. A trial starts with PRECHARGE ALL and a REFRESH,
  // so refresh goes on through the training, then comes the ACTIVE after tRFC, the
  // WRITE after tRCD, the READ after the write burst, WRITE B at the channel's
  // read-to-write spacing and PRECHARGE after the last burst and its tWR. No op is under
  // way in these states, so the op decisions above are all low.
  logic [5:0] tr_cnt;
  logic       tr_pall, tr_ref, tr_act, tr_wr, tr_rd, tr_pre, tr_b;     // registered
  logic       at_pall, at_ref, at_act, at_wr, at_rd, at_pre, at_b;     // from tr_cnt
  logic       tr_state;       // in a trial, the confirming trial or a check, registered
  logic       lat5;           // trained at latency 5, one more cycle from READ to WRITE

  logic [3:0][19:0] pass_map;
  logic             sel_failed;
  logic [1:0]       lat_code;       // 0 to 3 for latencies 3.5 to 5
  logic [4:0]       cap_step;
  logic [4:0]       cap_first;
  logic [4:0]       cap_last;
  logic [3:0]       cap_latency;    // in half cycles, 0 for none
  logic             cap_done;
  logic             cap_failed;
  logic             running;        // refreshing, trained or not
  logic             trained;
  logic [3:0]       check_count;    // refreshes since the last check
  logic [4:0]       pat_step;       // step of the pattern written and compared
  logic             wr_b;           // burst B being written
  logic             conf_seen;      // first read of the confirming trial compared
  logic             conf_ok;
  logic [2:0]       scan_phase;     // 0 fetch, 1 last run, 2 and 3 results, 4 done
  logic             choose_q;       // in ST_CHOOSE, a cycle late and beside the scan
  logic             scan_fetch;
  logic [1:0]       scan_l;
  logic [4:0]       scan_k;
  logic             scan_valid;
  logic             scan_bit;
  logic             scan_row_end;
  logic [4:0]       scan_pos;
  logic [1:0]       scan_map;
  logic [4:0]       run_len;
  logic [4:0]       run_first;
  logic [4:0]       best_len;
  logic [4:0]       best_first;
  logic [1:0]       best_l;
  logic [4:0]       run_end;        // last and middle of the best run, from its start
  logic [4:0]       run_middle;
  logic             cmp_done;
  logic [1:0]       cmp_kind;
  logic [3:0]       cmp_ok;
  logic             cmp_done_q;     // a cycle later, with the result at the chosen latency
  logic [1:0]       cmp_kind_q;
  logic             cmp_chosen_ok;

  // The decode is registered on its way to the command, which only delays the whole
  // sequence by a cycle. WRITE B comes 12 cycles after READ A, 13 at latency 5.
  always_comb begin
    at_pall = 1'b0;
    at_ref  = 1'b0;
    at_act  = 1'b0;
    at_wr   = 1'b0;
    at_rd   = 1'b0;
    at_pre  = 1'b0;
    at_b    = 1'b0;
    case (state)
      ST_TRIAL: begin
        at_pall = (tr_cnt == 6'd0);
        at_ref  = (tr_cnt == 6'd3);
        at_act  = (tr_cnt == 6'd12);
        at_wr   = (tr_cnt == 6'd15);
        at_rd   = (tr_cnt == 6'd24);
        at_pre  = (tr_cnt == 6'd32);
      end
      ST_CONFIRM: begin
        at_pall = (tr_cnt == 6'd0);
        at_ref  = (tr_cnt == 6'd3);
        at_act  = (tr_cnt == 6'd12);
        at_wr   = (tr_cnt == 6'd15) || (tr_cnt == (lat5 ? 6'd37 : 6'd36));
        at_rd   = (tr_cnt == 6'd24) || (tr_cnt == (lat5 ? 6'd46 : 6'd45));
        at_pre  = (tr_cnt == (lat5 ? 6'd54 : 6'd53));
        at_b    = (tr_cnt >= (lat5 ? 6'd37 : 6'd36));
      end
      ST_CHECK: begin
        at_act = (tr_cnt == 6'd0);
        at_rd  = (tr_cnt == 6'd3);
        at_pre = (tr_cnt == 6'd11);
        at_b   = 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {tr_pall, tr_ref, tr_act, tr_wr, tr_rd, tr_pre, tr_b} <= '0;
      tr_state <= 1'b0;
    end else begin
      {tr_pall, tr_ref, tr_act, tr_wr, tr_rd, tr_pre, tr_b} <=
        {at_pall, at_ref, at_act, at_wr, at_rd, at_pre, at_b};
      tr_state <= (state == ST_TRIAL || state == ST_CONFIRM || state == ST_CHECK);
    end
  end

  // The address follows the command the channel is waiting to give, not the
  // decision, since it does not matter with a NOP.
  always_comb begin
    cmd = CMD_NOP;
    if (do_pall || do_pre) cmd = CMD_PRE;
    if (do_ref) cmd = CMD_REF;
    if (do_mrs) cmd = CMD_MRS;
    if (do_act) cmd = CMD_ACT;
    if (do_rd) cmd = CMD_RD;
    if (do_wr) cmd = CMD_WR;
    if (tr_pall || tr_pre) cmd = CMD_PRE;
    if (tr_ref) cmd = CMD_REF;
    if (tr_act) cmd = CMD_ACT;
    if (tr_wr) cmd = CMD_WR;
    if (tr_rd) cmd = CMD_RD;

    cmd_ba = (state == ST_IMRS || tr_state) ? 2'b00 : n_op.bank;
    if (state == ST_IMRS) cmd_a = MODE_WORD;
    else if (tr_act) cmd_a = 13'h1FFF;
    else if (tr_pall) cmd_a = 13'h0400;
    else if (tr_state) cmd_a = '0;
    else if (n_want_act) cmd_a = n_op.row;
    else if (n_want_rw) cmd_a = {4'b0000, n_op.col, 3'b000};
    else if (n_want_pre) cmd_a = '0;
    else cmd_a = 13'b0_0100_0000_0000;   // A10 selects all banks for PRECHARGE
  end

  // THE OP UNDER WAY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_op        <= '0;
      n_valid     <= 1'b0;
      n_want_pre  <= 1'b0;
      n_want_act  <= 1'b0;
      n_want_rw   <= 1'b0;
      n_bank_oh   <= '0;
      n_issue     <= '0;
      n_orphan    <= 1'b0;
      n_words     <= '0;
      n_perm      <= 1'b0;
      n_sel       <= '0;
    end else begin
      logic [NUM_REQ-1:0] issue_next;

      if (go_n) begin
        n_op       <= hs_op;
        n_valid    <= 1'b1;
        n_bank_oh  <= hs_bank_oh;
        n_want_pre <= hs_open && !hs_hit;
        n_want_act <= !hs_open;
        n_want_rw  <= hs_hit;
        n_words    <= hs_words;
      end else begin
        if (do_pre) begin
          n_want_pre <= 1'b0;
          n_want_act <= 1'b1;
        end
        if (do_act) begin
          n_want_act <= 1'b0;
          n_want_rw  <= 1'b1;
        end
        if (do_rw) begin
          n_valid   <= 1'b0;
          n_want_rw <= 1'b0;
        end
      end

      // The epoch is compared every cycle. An op whose owner has been reset since
      // its grant signals nothing to the sequencer, and it starts without a
      // permission, because the sequencer counts its turns from 0 again and may
      // never give the op's turn.
      if (go_n) issue_next = (NUM_REQ'(1) << hs_op.owner) & ~(epoch_q ^ {NUM_REQ{hs_op.epoch}});
      else issue_next = (NUM_REQ'(1) << n_op.owner) & ~(epoch_q ^ {NUM_REQ{n_op.epoch}});
      n_issue  <= issue_next;
      n_orphan <= (issue_next == '0);

      // The permission arrives four cycles after the issue pulse that changes
      // it. A stale copy still names the turn of the op that has just started,
      // so it never lets the next op go. n_perm is held low in the op's first
      // cycle, before n_sel and n_orphan name it.
      if (go_n) n_sel <= hs_sel;
      n_perm <= !go_n && (|(n_sel & perm_q) || n_orphan);
    end
  end

  // STATE AND BANKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= ST_POWER;
      init_done   <= 1'b0;
      bank_open   <= '0;
      for (int b = 0; b < 4; b++) bank_row[b] <= '0;
      ref_pending <= 1'b0;
      ref_armed   <= '0;
      lc_act      <= 1'b0;
      lc_pre      <= 1'b0;
      lc_rd       <= 1'b0;
      lc_wr       <= 1'b0;
      lc_pall     <= 1'b0;
      lc_bank_oh  <= '0;
      lc_row      <= '0;
      lc_wack     <= 1'b0;
      lc_epoch    <= 1'b0;
      lc_words    <= '0;
      lc_owner    <= '0;
      accept      <= 1'b0;
      accept_idle <= 1'b0;
      pall_ready  <= 1'b0;
      ref_cnt     <= 11'(REF_INTERVAL - 1 - CHAN * REF_INTERVAL / 3);
      ref_zero    <= 1'b0;
    end else begin
      ref_armed <= {ref_armed[1:0], ref_pending};
      lc_act     <= do_act;
      lc_pre     <= do_pre;
      lc_rd      <= do_rd;
      lc_wr      <= do_wr;
      lc_pall    <= do_pall;
      lc_bank_oh <= n_bank_oh;
      lc_row     <= n_op.row;
      lc_wack    <= n_op.wack;
      lc_epoch   <= n_op.epoch;
      lc_words   <= n_words;
      lc_owner   <= NUM_REQ'(1) << n_op.owner;
      accept    <= (state == ST_RUN) && trained && !ref_pending && !in_granted && !ld_valid &&
                   !back_valid && !cmp_valid && (!hs_valid || go_n);
      accept_idle <= (state == ST_RUN) && trained && !ref_pending && !in_granted && !ld_valid &&
                     !back_valid && !cmp_valid && !hs_valid && !go_back && !n_valid;
      pall_ready <= (state == ST_RUN) && !do_pall && ref_armed[2] && !in_granted && !ld_valid &&
                    !back_valid && !cmp_valid && !hs_valid && !n_valid && !lc_rd && !lc_wr && (&pre_ok);

      // The initialization waits for the forwarded clock to reach the static step, then
      // the trainer leads the channel through its trials, the choice and the confirming
      // trial. A channel that failed runs on with refresh only.
      case (state)
        ST_POWER:   if (power_zero && phase_ready) state <= ST_IPALL;
        ST_IPALL:   state <= ST_IREF1;
        ST_IREF1:   if (wait_zero) state <= ST_IREF2;
        ST_IREF2:   if (wait_zero) state <= ST_IMRS;
        ST_IMRS:    if (wait_zero) state <= ST_IEND;
        ST_IEND:    if (wait_zero) state <= ST_TWAIT;
        ST_TWAIT: begin
          if (train_go) state <= ST_TRIAL;
          else if (choose_go) state <= ST_CHOOSE;
          else if (confirm_go && !sel_failed) state <= ST_CONFIRM;
          else if (end_go) begin
            state       <= ST_RUN;
            init_done   <= !sel_failed;
            ref_pending <= 1'b1;
          end
        end
        ST_TRIAL:   if (cmp_done) state <= ST_TWAIT;
        ST_CHOOSE:  if (scan_phase == 3'd4) state <= ST_TWAIT;
        ST_CONFIRM: if (cmp_done_q && conf_seen) state <= ST_TWAIT;
        ST_RUN:     if (do_pall) state <= ST_RREF;
        ST_RREF:    if (wait_zero) state <= ST_RWAIT;
        ST_RWAIT:   if (wait_zero) state <= state_e'((trained && check_count == 4'hF) ? ST_CHECK : ST_RUN);
        ST_CHECK:   if (tr_cnt == 6'd15) state <= ST_RUN;
        default:    state <= ST_POWER;
      endcase

      // Refresh is requested every REF_INTERVAL cycles once running.
      if (running) begin
        if (ref_zero) begin
          ref_cnt  <= 11'(REF_INTERVAL - 1);
          ref_zero <= 1'b0;
        end else begin
          ref_cnt  <= ref_cnt - 1'b1;
          ref_zero <= (ref_cnt == 11'd1);
        end
      end
      if (ref_zero) ref_pending <= 1'b1;
      if (do_ref && state == ST_RREF) ref_pending <= 1'b0;

      if (lc_pall) bank_open <= '0;
      for (int b = 0; b < 4; b++) begin
        if (lc_pre && lc_bank_oh[b]) bank_open[b] <= 1'b0;
        if (lc_act && lc_bank_oh[b]) begin
          bank_open[b] <= 1'b1;
          bank_row[b]  <= lc_row;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        pre_cnt[b] <= '0;
        act_cnt[b] <= '0;
      end
      pre_ok    <= '1;
      act_ok    <= '1;
      n_pre_cnt <= '0;
      n_act_cnt <= '0;
      n_rw_cnt  <= '0;
      n_pre_ok  <= 1'b1;
      n_act_ok  <= 1'b1;
      n_rw_ok   <= 1'b1;
      n_bus_cnt <= '0;
      n_bus_ok  <= 1'b1;
      rrd_cnt   <= 1'b0;
      rrd_ok    <= 1'b1;
      rd_cnt    <= '0;
      rd_ok     <= 1'b1;
      wr_cnt    <= '0;
      wr_ok     <= 1'b1;
      // The channels start and refresh a few cycles apart. This spreads the
      // refresh stalls, and keeps synthesis from merging the three sequencers
      // into one that spans the die.
      power_cnt  <= 15'(INIT_CYCLES - 1 + CHAN);
      power_zero <= 1'b0;
      wait_cnt   <= '0;
      wait_zero  <= 1'b1;
    end else begin
      // Per bank, one cycle behind the command, so the loads are one less.
      for (int b = 0; b < 4; b++) begin
        logic sel;
        sel = lc_bank_oh[b];
        if ((lc_act || lc_rd || lc_wr) && sel) begin
          pre_cnt[b] <= lc_act ? 4'(T_RAS - 2) : lc_rd ? 4'(BL - 2) : 4'(BL - 1 + T_WR - 2);
          pre_ok[b]  <= 1'b0;
        end else if (!pre_ok[b]) begin
          pre_cnt[b] <= pre_cnt[b] - 1'b1;
          pre_ok[b]  <= (pre_cnt[b] == 4'd1);
        end
        if (((lc_act || lc_pre) && sel) || lc_pall) begin
          act_cnt[b] <= lc_act ? 4'(T_RC - 2) : 4'(T_RP - 2);
          act_ok[b]  <= 1'b0;
        end else if (!act_ok[b]) begin
          act_cnt[b] <= act_cnt[b] - 1'b1;
          act_ok[b]  <= (act_cnt[b] == 4'd1);
        end
      end

      // Copies for the op under way, taken from its bank while the op loads.
      // The copies run down while the op waits, so they are three cycles behind
      // the bank counters when the op goes on.
      if (go_n) begin
        n_pre_cnt <= (hs_pre_ok || hs_pre_cnt <= 4'd3) ? 4'd0 : hs_pre_cnt - 4'd3;
        n_pre_ok  <= hs_pre_ok || (hs_pre_cnt <= 4'd3);
        n_act_cnt <= (hs_act_ok || hs_act_cnt <= 4'd3) ? 4'd0 : hs_act_cnt - 4'd3;
        n_act_ok  <= hs_act_ok || (hs_act_cnt <= 4'd3);
        // Every earlier ACTIVATE was followed by its burst before this op was
        // granted, so tRCD only runs from the op's own ACTIVATE.
        n_rw_cnt  <= '0;
        n_rw_ok   <= 1'b1;
        // The bus counters lag the command by a cycle, so a burst started in
        // the cycle before is taken from the command itself.
        if (lc_rd || lc_wr) begin
          n_bus_cnt <= (hs_op.write && lc_rd) ? 4'(CL + BL + 2 - 2) + 4'(lat5) : 4'(BL - 2);
          n_bus_ok  <= 1'b0;
        end else if (hs_op.write) begin
          n_bus_cnt <= (wr_ok || wr_cnt <= 4'd1) ? 4'd0 : wr_cnt - 4'd1;
          n_bus_ok  <= wr_ok || (wr_cnt <= 4'd1);
        end else begin
          n_bus_cnt <= (rd_ok || rd_cnt <= 4'd1) ? 4'd0 : rd_cnt - 4'd1;
          n_bus_ok  <= rd_ok || (rd_cnt <= 4'd1);
        end
      end else begin
        // The op's own burst ends it, so the bus count only runs down here.
        if (!n_bus_ok) begin
          n_bus_cnt <= n_bus_cnt - 1'b1;
          n_bus_ok  <= (n_bus_cnt == 4'd1);
        end
        if (do_act) begin
          n_pre_cnt <= 4'(T_RAS - 1);
          n_pre_ok  <= 1'b0;
        end else if (!n_pre_ok) begin
          n_pre_cnt <= n_pre_cnt - 1'b1;
          n_pre_ok  <= (n_pre_cnt == 4'd1);
        end
        if (do_act || do_pre) begin
          n_act_cnt <= do_act ? 4'(T_RC - 1) : 4'(T_RP - 1);
          n_act_ok  <= 1'b0;
        end else if (!n_act_ok) begin
          n_act_cnt <= n_act_cnt - 1'b1;
          n_act_ok  <= (n_act_cnt == 4'd1);
        end
        if (do_act) begin
          n_rw_cnt <= 2'(T_RCD - 1);
          n_rw_ok  <= 1'b0;
        end else if (!n_rw_ok) begin
          n_rw_cnt <= n_rw_cnt - 1'b1;
          n_rw_ok  <= (n_rw_cnt == 2'd1);
        end
      end

      if (do_act) begin
        rrd_cnt <= 1'(T_RRD - 1);
        rrd_ok  <= (T_RRD <= 1);
      end else if (!rrd_ok) begin
        rrd_cnt <= rrd_cnt - 1'b1;
        rrd_ok  <= (rrd_cnt == 1'b1);
      end

      // Data bus: bursts back to back, and two idle clocks for the turnaround
      // from read data to write data, three at capture latency 5. Counted one cycle behind the command, like
      // the bank timers, and copied into n_bus_* for the next op.
      if (lc_rd || lc_wr) begin
        rd_cnt <= 4'(BL - 2);
        rd_ok  <= 1'b0;
      end else if (!rd_ok) begin
        rd_cnt <= rd_cnt - 1'b1;
        rd_ok  <= (rd_cnt == 4'd1);
      end
      if (lc_rd || lc_wr) begin
        wr_cnt <= lc_rd ? 4'(CL + BL + 2 - 2) + 4'(lat5) : 4'(BL - 2);
        wr_ok  <= 1'b0;
      end else if (!wr_ok) begin
        wr_cnt <= wr_cnt - 1'b1;
        wr_ok  <= (wr_cnt == 4'd1);
      end

      // sequence waits
      if (do_pall || do_ref || do_mrs) begin
        wait_cnt  <= do_pall ? 4'(T_RP - 1) : do_ref ? 4'(T_RFC - 1) : 4'(T_MRD - 1);
        wait_zero <= 1'b0;
      end else if (!wait_zero) begin
        wait_cnt  <= wait_cnt - 1'b1;
        wait_zero <= (wait_cnt == 4'd1);
      end
      if (!power_zero) begin
        power_cnt  <= power_cnt - 1'b1;
        power_zero <= (power_cnt == 15'd1);
      end
    end
  end

  // TRAINING STATE
  // One pass bit per capture latency (3.5, 4, 4.5, 5 cycles) and step, a serial scan
  // for the longest run, and the fields of SDRAM_CAPTURE. The fields are fixed in the
  // choice and the confirming trial, long before done rises at end_go.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_map       <= '0;
      sel_failed     <= 1'b0;
      lat_code       <= '0;
      lat5           <= 1'b0;
      cap_step       <= STATIC_STEP;
      cap_first      <= '0;
      cap_last       <= '0;
      cap_latency    <= '0;
      cap_done       <= 1'b0;
      cap_failed     <= 1'b0;
      running        <= 1'b0;
      trained        <= 1'b0;
      check_count    <= '0;
      pat_step       <= FIRST_STEP;
      wr_b           <= 1'b0;
      conf_seen      <= 1'b0;
      conf_ok        <= 1'b0;
      tr_cnt         <= '0;
      check_mismatch <= 1'b0;
    end else begin
      if (state == ST_TRIAL || state == ST_CONFIRM || state == ST_CHECK) begin
        if (tr_cnt != 6'd63) tr_cnt <= tr_cnt + 1'b1;
      end else begin
        tr_cnt <= '0;
      end
      if (tr_wr) wr_b <= tr_b;

      if (state == ST_TWAIT) begin
        if (train_go) pat_step <= train_step;
        if (confirm_go) pat_step <= cap_step;
        conf_seen <= 1'b0;
        conf_ok   <= 1'b1;
        if (end_go) begin
          running    <= 1'b1;
          trained    <= !sel_failed;
          cap_done   <= 1'b1;
          cap_failed <= sel_failed;
        end
      end

      if (state == ST_TRIAL && cmp_done)
        for (int l = 0; l < 4; l++)
          pass_map[l] <= (pass_map[l] & ~(20'd1 << (pat_step - FIRST_STEP))) |
                         (20'(cmp_ok[l]) << (pat_step - FIRST_STEP));

      // The scan below takes the maps bit 0 first, latency by latency.
      if (scan_fetch) pass_map <= pass_map >> 1;

      if (state == ST_CHOOSE && scan_phase == 3'd3) begin
        lat_code    <= best_l;
        lat5        <= (best_l == 2'd3);
        sel_failed  <= (best_len < 5'(MIN_RUN));
        cap_first   <= (best_len != '0) ? FIRST_STEP + best_first : '0;
        cap_last    <= (best_len != '0) ? FIRST_STEP + run_end : '0;
        cap_latency <= (best_len != '0) ? 4'd7 + 4'(best_l) : '0;
        cap_step    <= (best_len >= 5'(MIN_RUN)) ? FIRST_STEP + run_middle : STATIC_STEP;
      end

      // Both reads of the confirming trial must compare at the chosen latency.
      if (state == ST_CONFIRM && cmp_done_q) begin
        conf_seen <= 1'b1;
        conf_ok   <= conf_ok && cmp_chosen_ok;
        if (conf_seen && !(conf_ok && cmp_chosen_ok)) begin
          sel_failed <= 1'b1;
          cap_step   <= STATIC_STEP;
        end
      end

      if (state == ST_RREF && do_ref) check_count <= check_count + 1'b1;
      check_mismatch <= cmp_done_q && cmp_kind_q == 2'd2 && !cmp_chosen_ok;
    end
  end

  // LONGEST RUN
  // Over the four maps in turn, the lower latency and the earlier run first, one pass bit
  // a cycle: the maps shift by one each cycle, and the bit is counted in the next. The
  // channels run this in lockstep, so their copies are kept apart by synthesis, and the
  // scan starts from its own copy of the state, a cycle late.
  assign scan_fetch = choose_q && scan_phase == 3'd0;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) choose_q <= 1'b0;
    else choose_q <= (state == ST_CHOOSE) && scan_phase != 3'd4;
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_phase   <= '0;
      scan_l       <= '0;
      scan_k       <= '0;
      scan_valid   <= 1'b0;
      scan_bit     <= 1'b0;
      scan_row_end <= 1'b0;
      scan_pos     <= '0;
      scan_map     <= '0;
      run_len      <= '0;
      run_first    <= '0;
      best_len     <= '0;
      best_first   <= '0;
      best_l       <= '0;
      run_end      <= '0;
      run_middle   <= '0;
    end else if (!choose_q) begin
      if (state != ST_CHOOSE) scan_phase <= '0;
      scan_l     <= '0;
      scan_k     <= '0;
      scan_valid <= 1'b0;
      run_len    <= '0;
      best_len   <= '0;
      best_first <= '0;
      best_l     <= '0;
    end else begin
      scan_valid <= scan_fetch;
      if (scan_fetch) begin
        scan_bit     <= pass_map[0][0];
        scan_row_end <= (scan_k == 5'd19);
        scan_pos     <= scan_k;
        scan_map     <= scan_l;
        if (scan_k == 5'd19) begin
          scan_k <= '0;
          scan_l <= scan_l + 1'b1;
          if (scan_l == 2'd3) scan_phase <= 3'd1;
        end else begin
          scan_k <= scan_k + 1'b1;
        end
      end else if (scan_phase != 3'd4) begin
        scan_phase <= scan_phase + 1'b1;
      end

      if (scan_valid) begin
        if (scan_bit && run_len >= best_len) begin
          best_len   <= run_len + 1'b1;
          best_first <= (run_len == '0) ? scan_pos : run_first;
          best_l     <= scan_map;
        end
        if (scan_bit && run_len == '0) run_first <= scan_pos;
        run_len <= (scan_bit && !scan_row_end) ? run_len + 1'b1 : '0;
      end

      run_end    <= best_first + best_len - 1'b1;
      run_middle <= best_first + ((best_len - 1'b1) >> 1);
    end
  end

  assign train_wait  = (state == ST_TWAIT);
  assign chosen_step = cap_step;
  assign capture     = {cap_failed, cap_done, 1'b0, cap_last, 3'b000, cap_first, 4'b0000, cap_latency,
                        3'b000, cap_step};

  // COMMAND PIPELINE
  // Word 0 of a write reaches wr_data_q seven cycles after the decision: the
  // issue register, the sequencer's input register, shifter, hold and data
  // registers, the write data select and wr_data_q. Seven stages ahead of the
  // output register let the WRITE command leave with it.
  // The pins reset to what they hold between trials (NOP, A10 high, DQM low), and DQM
  // rises for the initialization only once the clock stands at the static step. A
  // reset in the middle of a move, and the power-up wait after it, then change no pin
  // while the forwarded clock may stand outside the valid range.
  logic [CMD_STAGES-1:0][3:0]  c_cmd;
  logic [CMD_STAGES-1:0][1:0]  c_ba;
  logic [CMD_STAGES-1:0][12:0] c_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_cmd  <= {CMD_STAGES{CMD_NOP}};
      c_ba   <= '0;
      c_a    <= {CMD_STAGES{13'h0400}};
    end else begin
      c_cmd  <= {c_cmd[CMD_STAGES-2:0], cmd};
      c_ba   <= {c_ba[CMD_STAGES-2:0], cmd_ba};
      c_a    <= {c_a[CMD_STAGES-2:0], cmd_a};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {cs_n, ras_n, cas_n, we_n} <= CMD_NOP;
      ba <= '0;
      a  <= 13'h0400;
    end else begin
      {cs_n, ras_n, cas_n, we_n} <= c_cmd[CMD_STAGES-1];
      ba <= c_ba[CMD_STAGES-1];
      a  <= c_a[CMD_STAGES-1];
    end
  end

  // TRAINING PATTERN
  // Word i of burst A at step k is P[i] xor k in every byte, burst B has the byte
  // inverted. Neighbouring words are complements, and no two words are equal.
  function automatic logic [31:0] pattern(input logic b, input logic [4:0] k, input logic [2:0] i);
    logic [31:0] base;
    logic [7:0]  tag;
    case (i)
      3'd0:    base = 32'hA55A_C33C;
      3'd1:    base = 32'h5AA5_3CC3;
      3'd2:    base = 32'h0FF0_9669;
      3'd3:    base = 32'hF00F_6996;
      3'd4:    base = 32'h33CC_F00F;
      3'd5:    base = 32'hCC33_0FF0;
      3'd6:    base = 32'h6996_A55A;
      default: base = 32'h9669_5AA5;
    endcase
    tag = {3'b000, k} ^ {8{b}};
    return base ^ {4{tag}};
  endfunction

  // WRITE DATA
  // The selected data is registered once more beside the pins, so the DQ output
  // register takes it from a neighbour. A burst whose owner is no longer there
  // gets no strobes and writes nothing. Training writes carry the pattern.
  logic [3:0]            wr_burst;
  logic [CMD_STAGES-3:0] wr_stage;
  logic [31:0]           wr_data_q;
  logic [3:0]            wr_strb_q;
  logic                  tr_lc_wr;
  logic [2:0]            tr_word;
  logic                  tr_data;
  logic                  init_seq;

  assign tr_data  = (state == ST_TRIAL || state == ST_CONFIRM);
  assign init_seq = (state == ST_POWER || state == ST_IPALL || state == ST_IREF1 ||
                     state == ST_IREF2 || state == ST_IMRS || state == ST_IEND);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue     <= '0;
      wr_burst  <= '0;
      wr_stage  <= '0;
      wr_data_q <= '0;
      wr_strb_q <= '0;
      tr_lc_wr  <= 1'b0;
      tr_word   <= '0;
    end else begin
      issue <= (do_rd || do_wr) ? n_issue : '0;
      tr_lc_wr <= tr_wr;
      if (lc_wr || tr_lc_wr) wr_burst <= 4'(BL);
      else if (wr_burst != '0) wr_burst <= wr_burst - 1'b1;
      wr_stage  <= {wr_stage[CMD_STAGES-4:0], wr_burst != '0};
      tr_word   <= wr_stage[CMD_STAGES-4] ? tr_word + 1'b1 : '0;
      wr_data_q <= tr_data ? pattern(wr_b, pat_step, tr_word) : wr_data;
      wr_strb_q <= tr_data ? 4'hF : wr_strb;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dq_out <= '0;
      dq_oe  <= 1'b0;
      dqm    <= 4'h0;
    end else begin
      dq_out <= wr_data_q;
      dq_oe  <= wr_stage[CMD_STAGES-3];
      dqm    <= wr_stage[CMD_STAGES-3] ? ~wr_strb_q : {4{init_seq && phase_ready}};
    end
  end

  // READ RETURN
  // Burst marks travel from the registered command so that they meet word 0
  // in rd_word.
  // Each mark carries the words its owner takes, and the owner is matched to
  // its epoch one stage before the end.
  typedef struct packed {
    logic               valid;
    logic               wack;
    logic [7:0]         words;
    logic [NUM_REQ-1:0] owner;
    logic               epoch;
    logic [1:0]         kind;     // 1 trial or confirming read, 2 periodic check
    logic               burst_b;
  } mark_t;

  localparam int HALF = MARKS / 2;

  mark_t              marks_a [HALF];
  mark_t              marks_b [MARKS-1-HALF];
  mark_t              mark_last;    // the last stage of marks_b
  /* verilator lint_off UNUSEDSIGNAL */
  mark_t              mark_end;     // its epoch was matched one stage before
  /* verilator lint_on UNUSEDSIGNAL */
  assign mark_last = marks_b[MARKS-2-HALF];

  logic [7:0]         walk_words;
  logic [NUM_REQ-1:0] walk_owner;
  logic               walk_wack;
  logic [2:0]         walk_idx;
  logic [31:0]        rd_word;
  logic               tr_lc_rd;
  logic [1:0]         tr_lc_kind;
  logic               tr_lc_b;


  // CAPTURE LATENCY
  // The IDDRX1F cells present the samples of edge n and of the falling edge after it
  // together after edge n + 1. Word 0 of a READ that left its I/O register at edge 0
  // reaches rd_word at edge 7 at every latency: taken at edge 5 it is the rising
  // sample of that cycle, at 4.5 and 4 the falling and rising samples one cycle
  // older, at 3.5 the falling sample two cycles older.
  logic [31:0] rise_q, rise_qq;
  logic [31:0] fall_q, fall_qq, fall_qqq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_q   <= '0;
      rise_qq  <= '0;
      fall_q   <= '0;
      fall_qq  <= '0;
      fall_qqq <= '0;
    end else begin
      rise_q   <= dq_rise;
      rise_qq  <= rise_q;
      fall_q   <= dq_fall;
      fall_qq  <= fall_q;
      fall_qqq <= fall_qq;
    end
  end

  // TRAINING COMPARE
  // A training or check read is compared at all four latencies, one cycle after its
  // words pass rd_word, against the pattern its mark names. The expected word is
  // registered a cycle ahead, from the mark one stage before the end.
  logic [2:0]  cmp_word;
  logic        cmp_run;
  logic [3:0]  word_hit;
  logic [31:0] expect_word;
  logic [2:0]  expect_index;
  logic        expect_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_word  <= '0;
      expect_index <= '0;
      expect_b     <= 1'b0;
    end else if (mark_last.kind != 2'd0) begin
      expect_word  <= pattern(mark_last.burst_b, pat_step, 3'd0);
      expect_index <= 3'd1;
      expect_b     <= mark_last.burst_b;
    end else begin
      expect_word  <= pattern(expect_b, pat_step, expect_index);
      expect_index <= expect_index + 1'b1;
    end
  end

  assign word_hit[3] = (rise_q == expect_word);
  assign word_hit[2] = (fall_qq == expect_word);
  assign word_hit[1] = (rise_qq == expect_word);
  assign word_hit[0] = (fall_qqq == expect_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_word <= '0;
      cmp_run  <= 1'b0;
      cmp_kind      <= '0;
      cmp_ok        <= '0;
      cmp_done      <= 1'b0;
      cmp_done_q    <= 1'b0;
      cmp_kind_q    <= '0;
      cmp_chosen_ok <= 1'b0;
    end else begin
      cmp_done      <= cmp_run && cmp_word == 3'd7;
      cmp_done_q    <= cmp_done;
      cmp_kind_q    <= cmp_kind;
      cmp_chosen_ok <= cmp_ok[lat_code];
      if (mark_end.kind != 2'd0) begin
        cmp_run  <= 1'b1;
        cmp_word <= 3'd1;
        cmp_kind <= mark_end.kind;
        cmp_ok   <= word_hit;
      end else if (cmp_run) begin
        cmp_ok   <= cmp_ok & word_hit;
        cmp_word <= cmp_word + 1'b1;
        if (cmp_word == 3'd7) cmp_run <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tr_lc_rd   <= 1'b0;
      tr_lc_kind <= '0;
      tr_lc_b    <= 1'b0;
    end else begin
      tr_lc_rd   <= tr_rd;
      tr_lc_kind <= (state == ST_CHECK) ? 2'd2 : 2'd1;
      tr_lc_b    <= tr_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < HALF; k++) marks_a[k] <= '0;
    end else begin
      mark_t first;
      first.valid   = lc_rd || (lc_wr && lc_wack);
      first.wack    = lc_wr;
      first.words   = lc_words;
      first.owner   = lc_owner;
      first.epoch   = lc_epoch;
      first.kind    = tr_lc_rd ? tr_lc_kind : 2'd0;
      first.burst_b = tr_lc_b;
      marks_a[0] <= first;
      for (int k = 1; k < HALF; k++) marks_a[k] <= marks_a[k-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < MARKS - 1 - HALF; k++) marks_b[k] <= '0;
    end else begin
      marks_b[0] <= marks_a[HALF-1];
      for (int k = 1; k < MARKS - 1 - HALF; k++) marks_b[k] <= marks_b[k-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_end   <= '0;
      walk_words <= '0;
      walk_owner <= '0;
      walk_wack  <= 1'b0;
      walk_idx   <= '0;
      rd_word    <= '0;
      ret_valid  <= '0;
      ret_wack   <= 1'b0;
      ret_idx    <= '0;
      ret_data   <= '0;
    end else begin
      mark_t last;
      last       = mark_last;
      last.owner = last.owner & ~(epoch_q ^ {NUM_REQ{last.epoch}});
      mark_end   <= last;
      case (lat_code)
        2'd3:    rd_word <= dq_rise;
        2'd2:    rd_word <= fall_q;
        2'd1:    rd_word <= rise_q;
        default: rd_word <= fall_qq;
      endcase

      if (mark_end.valid) begin
        walk_words <= mark_end.words >> 1;
        walk_owner <= mark_end.owner;
        walk_wack  <= mark_end.wack;
        walk_idx   <= 3'd1;
        ret_valid  <= mark_end.words[0] ? mark_end.owner : '0;
        ret_wack   <= mark_end.wack;
        ret_idx    <= 3'd0;
      end else begin
        walk_words <= walk_words >> 1;
        walk_idx   <= walk_idx + 1'b1;
        ret_valid  <= walk_words[0] ? walk_owner : '0;
        ret_wack   <= walk_wack;
        ret_idx    <= walk_idx;
      end
      ret_data <= rd_word;
    end
  end

endmodule
