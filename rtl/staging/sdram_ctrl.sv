// Controller of one 16M x 32 SDR SDRAM channel with open-row scheduling.
module sdram_ctrl
  import stg_pkg::*;
#(
  parameter int CHAN         = 0,
  parameter int INIT_CYCLES  = 14300,  // 100 us of NOP after reset
  parameter int REF_INTERVAL = 1000,   // 7.0 us, leaves 114 cycles for a postponed refresh

  // READ CAPTURE
  // Edge 0 is the clk_sdram edge that loads READ into the command I/O registers.
  // Assumed figures: I/O register clock to pad 4.0 ns, board 0.7 ns each way,
  // forwarded clock 1.97 ns late (OUT_CPHASE 4, OUT_FPHASE 1 of pll_sdram), tAC
  // 5.4 ns, tOH 2.5 ns, input register setup 0.5 ns and hold 1.0 ns. The SDRAM
  // samples READ at 1.97 + 4.7 = 6.67 ns, and with CL 3 drives word 0 tAC after
  // its edge 2 (20.67 ns) until tOH after its edge 3 (27.67 ns). At the FPGA pin
  // word 0 is valid from 26.77 ns to 30.87 ns, so edge 4 (28 ns) captures it with
  // 0.73 ns of setup and 1.87 ns of hold margin. The same phase gives the SDRAM
  // 1.97 ns of command setup (tIS 1.5 ns) and 5.03 ns of hold (tIH 0.8 ns).
  parameter int CAPTURE_LATENCY = 4,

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
  output logic                              init_done,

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
  input  logic [31:0]                       dq_in
);

  localparam int CL         = 3;
  localparam int BL         = 8;
  localparam int CMD_STAGES = 7;                                // ahead of the command output register
  localparam int MARKS      = CAPTURE_LATENCY + CMD_STAGES + 2;  // from the registered command to rd_word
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
    ST_RUN, ST_RREF, ST_RWAIT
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

    cmd_ba = (state == ST_IMRS) ? 2'b00 : n_op.bank;
    if (state == ST_IMRS) cmd_a = MODE_WORD;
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
      n_words     <= '0;
      n_perm      <= 1'b0;
      n_sel       <= '0;
    end else begin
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

      // The epoch is compared every cycle, so an op that waits across a core-domain
      // reset of its owner never signals the new sequencer.
      if (go_n) n_issue <= (NUM_REQ'(1) << hs_op.owner) & ~(epoch_q ^ {NUM_REQ{hs_op.epoch}});
      else n_issue <= (NUM_REQ'(1) << n_op.owner) & ~(epoch_q ^ {NUM_REQ{n_op.epoch}});

      // The permission arrives four cycles after the issue pulse that changes
      // it. A stale copy still names the turn of the op that has just started,
      // so it never lets the next op go. n_perm is held low in the op's first
      // cycle, before n_sel names it.
      if (go_n) n_sel <= hs_sel;
      n_perm <= !go_n && |(n_sel & perm_q);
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
      accept    <= (state == ST_RUN) && !ref_pending && !in_granted && !ld_valid && !back_valid &&
                   !cmp_valid && (!hs_valid || go_n);
      accept_idle <= (state == ST_RUN) && !ref_pending && !in_granted && !ld_valid && !back_valid &&
                     !cmp_valid && !hs_valid && !go_back && !n_valid;
      pall_ready <= (state == ST_RUN) && !do_pall && ref_armed[2] && !in_granted && !ld_valid &&
                    !back_valid && !cmp_valid && !hs_valid && !n_valid && !lc_rd && !lc_wr && (&pre_ok);

      case (state)
        ST_POWER: if (power_zero) state <= ST_IPALL;
        ST_IPALL: state <= ST_IREF1;
        ST_IREF1: if (wait_zero) state <= ST_IREF2;
        ST_IREF2: if (wait_zero) state <= ST_IMRS;
        ST_IMRS:  if (wait_zero) state <= ST_IEND;
        ST_IEND:  if (wait_zero) begin
          state     <= ST_RUN;
          init_done <= 1'b1;
        end
        ST_RUN:   if (do_pall) state <= ST_RREF;
        ST_RREF:  if (wait_zero) state <= ST_RWAIT;
        default:  if (wait_zero) state <= ST_RUN;
      endcase

      // Refresh is requested every REF_INTERVAL cycles once running.
      if (init_done) begin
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
          n_bus_cnt <= (hs_op.write && lc_rd) ? 4'(CL + BL + 2 - 2) : 4'(BL - 2);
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
      // from read data to write data. Counted one cycle behind the command, like
      // the bank timers, and copied into n_bus_* for the next op.
      if (lc_rd || lc_wr) begin
        rd_cnt <= 4'(BL - 2);
        rd_ok  <= 1'b0;
      end else if (!rd_ok) begin
        rd_cnt <= rd_cnt - 1'b1;
        rd_ok  <= (rd_cnt == 4'd1);
      end
      if (lc_rd || lc_wr) begin
        wr_cnt <= lc_rd ? 4'(CL + BL + 2 - 2) : 4'(BL - 2);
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

  // COMMAND PIPELINE
  // Word 0 of a write reaches wr_data_q seven cycles after the decision: the
  // issue register, the sequencer's input register, shifter, hold and data
  // registers, the write data select and wr_data_q. Seven stages ahead of the
  // output register let the WRITE command leave with it.
  logic [CMD_STAGES-1:0][3:0]  c_cmd;
  logic [CMD_STAGES-1:0][1:0]  c_ba;
  logic [CMD_STAGES-1:0][12:0] c_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_cmd  <= {CMD_STAGES{4'b1111}};
      c_ba   <= '0;
      c_a    <= '0;
    end else begin
      c_cmd  <= {c_cmd[CMD_STAGES-2:0], cmd};
      c_ba   <= {c_ba[CMD_STAGES-2:0], cmd_ba};
      c_a    <= {c_a[CMD_STAGES-2:0], cmd_a};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {cs_n, ras_n, cas_n, we_n} <= 4'b1111;
      ba <= '0;
      a  <= '0;
    end else begin
      {cs_n, ras_n, cas_n, we_n} <= c_cmd[CMD_STAGES-1];
      ba <= c_ba[CMD_STAGES-1];
      a  <= c_a[CMD_STAGES-1];
    end
  end

  // WRITE DATA
  // The selected data is registered once more beside the pins, so the DQ output
  // register takes it from a neighbour. A burst whose owner is no longer there
  // gets no strobes and writes nothing.
  logic [3:0]            wr_burst;
  logic [CMD_STAGES-3:0] wr_stage;
  logic [31:0]           wr_data_q;
  logic [3:0]            wr_strb_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue     <= '0;
      wr_burst  <= '0;
      wr_stage  <= '0;
      wr_data_q <= '0;
      wr_strb_q <= '0;
    end else begin
      issue <= (do_rd || do_wr) ? n_issue : '0;
      if (lc_wr) wr_burst <= 4'(BL);
      else if (wr_burst != '0) wr_burst <= wr_burst - 1'b1;
      wr_stage  <= {wr_stage[CMD_STAGES-4:0], wr_burst != '0};
      wr_data_q <= wr_data;
      wr_strb_q <= wr_strb;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dq_out <= '0;
      dq_oe  <= 1'b0;
      dqm    <= 4'hF;
    end else begin
      dq_out <= wr_data_q;
      dq_oe  <= wr_stage[CMD_STAGES-3];
      dqm    <= wr_stage[CMD_STAGES-3] ? ~wr_strb_q : {4{!init_done}};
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
  } mark_t;

  localparam int HALF = MARKS / 2;

  mark_t              marks_a [HALF];
  mark_t              marks_b [MARKS-1-HALF];
  /* verilator lint_off UNUSEDSIGNAL */
  mark_t              mark_end;     // its epoch was matched one stage before
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]         walk_words;
  logic [NUM_REQ-1:0] walk_owner;
  logic               walk_wack;
  logic [2:0]         walk_idx;
  logic [31:0]        rd_word;


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < HALF; k++) marks_a[k] <= '0;
    end else begin
      mark_t first;
      first.valid = lc_rd || (lc_wr && lc_wack);
      first.wack  = lc_wr;
      first.words = lc_words;
      first.owner = lc_owner;
      first.epoch = lc_epoch;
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
      last       = marks_b[MARKS-2-HALF];
      last.owner = last.owner & ~(epoch_q ^ {NUM_REQ{last.epoch}});
      mark_end   <= last;
      rd_word <= dq_in;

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
