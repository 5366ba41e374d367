// SDRAM-side sequencer of one requester: block split, write data and response packing.
module stg_seq
  import stg_pkg::*;
#(
  parameter int         WORD_W    = 64,
  parameter int         RSP_DEPTH = 32,
  parameter int         LANE_GAP  = 2,     // cycles from the registered issue to the next permission
  parameter int         MAX_PEND  = 3,     // granted ops waiting for their bursts
  parameter int         TURN_W    = 2,     // turns in use, 2**TURN_W above MAX_PEND and at most TURNS
  parameter logic [2:0] OWNER     = 3'd0
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // REQUEST AND WRITE DATA FIFOS
  input  logic                          req_valid,
  output logic                          req_pop,
  input  xreq_t                         req,
  output logic                          wd_pop,
  input  logic [WORD_W*9/8-1:0]         wd,

  // RESPONSE FIFO
  output logic                          rsp_push,
  output logic [WORD_W:0]               rsp,
  input  logic [$clog2(RSP_DEPTH):0]    rsp_used,

  // BLOCK OPERATIONS
  output logic [NUM_CHAN-1:0]           op_cand,    // op waiting for this channel
  output op_t                           op,
  input  logic                          grant,
  input  logic [NUM_CHAN-1:0]           issue,      // one cycle after a channel's burst decision
  output logic [NUM_CHAN-1:0][TURNS-1:0] perm,      // the waiting op of this turn may start its burst
  output logic [31:0]                   wr_data,
  output logic [3:0]                    wr_strb,
  output logic [NUM_CHAN-1:0]           wr_chan,    // channel whose write burst wr_data belongs to

  // RETURN FROM THE CHANNELS
  input  logic [NUM_CHAN-1:0]           ret_valid,  // already matched to owner and epoch
  input  logic [NUM_CHAN-1:0]           ret_wack,
  input  logic [NUM_CHAN-1:0][2:0]      ret_idx,
  input  logic [NUM_CHAN-1:0][31:0]     ret_data
);

  localparam int RATIO     = WORD_W / 32;
  localparam int LOG_RATIO = $clog2(RATIO);
  localparam int CW        = $clog2(RSP_DEPTH) + 1;

  typedef enum logic [1:0] {S_IDLE, S_CALC, S_FILL, S_OP} state_e;
  state_e state;

  // LOCAL RESETS
  // Each register group takes the reset through a copy of its own, kept apart by
  // synthesis, so no reset net reaches more than about a hundred flops.
  localparam int R_SPLIT = 0, R_CREDIT = 1, R_TURN = 2, R_SHIFT = 3, R_HOLD = 4, R_SEL = 5, R_RSP = 6;
  localparam int PARTS = 7;

  logic [PARTS-1:0] part_rst_n;

  for (genvar g = 0; g < PARTS; g++) begin : g_rst
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) part_rst_n[g] <= 1'b0;
      else part_rst_n[g] <= 1'b1;
    end
  end

  // BLOCK SPLIT
  logic                cur_write;
  logic [19:0]         cur_block;
  logic [NUM_CHAN-1:0] cur_chan;
  logic [NUM_CHAN-1:0] op_chan;
  logic                op_valid;
  logic [2:0]          cur_first;
  logic [6:0]          remaining;
  logic [6:0]          op_used;
  logic                op_final;
  logic [CW-1:0]       op_words;
  logic [3:0]          span;
  logic                c_final;
  logic [3:0]          c_used;

  logic [2:0]          pend;          // granted ops whose burst has not started
  logic [NUM_CHAN-1:0] issue_in;
  logic                issued;
  logic [TURN_W-1:0]   grant_turn;
  logic [2:0]          perm_timer;
  logic                perm_ok;
  logic [TURN_W-1:0]   perm_turn;
  logic [CW-1:0]       reserved;
  logic [CW-1:0]       used_q, free_q;
  logic [2:0]          push_q;
  logic                credit_ok;

  // A request that arrives while the sequencer is in reset waits for it.
  assign req_pop  = (state == S_IDLE) && req_valid && part_rst_n[R_SPLIT];
  assign issued   = |issue_in;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] op_turn;     // only the turns in use are kept
  /* verilator lint_on UNUSEDSIGNAL */
  assign op_turn = op.turn;
  assign op_valid = (state == S_OP) && (pend != 3'(MAX_PEND)) && credit_ok;

  always_ff @(posedge clk or negedge part_rst_n[R_SPLIT]) begin
    if (!part_rst_n[R_SPLIT]) begin
      state      <= S_IDLE;
      cur_write  <= 1'b0;
      cur_block  <= '0;
      cur_chan   <= '0;
      cur_first  <= '0;
      span       <= 4'd8;
      remaining  <= '0;
      op         <= '0;
      op.owner   <= OWNER;
      op_chan    <= '0;
      op_used    <= '0;
      op_final   <= 1'b0;
      op_words   <= '0;
      c_final    <= 1'b0;
      c_used     <= '0;
    end else begin
      case (state)
        S_IDLE: if (req_valid) begin
          cur_write <= req.write;
          cur_block <= req.addr[24:5];
          cur_chan  <= NUM_CHAN'(1) << req.chan;
          cur_first <= req.addr[4:2];
          span      <= 4'd8 - 4'(req.addr[4:2]);
          remaining <= 7'({2'b00, req.words_m1} + 7'd1) << LOG_RATIO;
          state     <= S_CALC;
        end
        S_CALC: begin
          c_final <= (remaining[6:4] == '0) && (remaining[3:0] <= span);
          c_used  <= ((remaining[6:4] == '0) && (remaining[3:0] <= span)) ? remaining[3:0] : span;
          state   <= S_FILL;
        end
        S_FILL: begin
          op.write <= cur_write;
          op.wack  <= cur_write && c_final;
          op.bank  <= block_bank(cur_block[19:6]);
          op.row   <= {1'b0, cur_block[19:8]};
          op.col   <= cur_block[5:0];
          op.first <= cur_first;
          op.last  <= 3'(4'(cur_first) + c_used - 4'd1);
          op.owner <= OWNER;
          op.turn  <= 3'(grant_turn);
          op_chan  <= cur_chan;
          op_used  <= 7'(c_used);
          op_final <= c_final;
          op_words <= cur_write ? CW'(c_final) : CW'(c_used >> LOG_RATIO);
          state    <= S_OP;
        end
        default: if (grant) begin
          remaining <= remaining - op_used;
          cur_block <= cur_block + 1'b1;
          cur_chan  <= {cur_chan[NUM_CHAN-2:0], cur_chan[NUM_CHAN-1]};
          cur_first <= '0;
          span      <= 4'd8;
          if (op_final) state <= S_IDLE;
          else state <= S_CALC;
        end
      endcase
    end
  end

  // LANE ORDER, SPACING AND RESPONSE CREDIT
  // Up to MAX_PEND ops of a requester may wait in the channels at once. Only
  // the op whose turn matches perm_turn may start its burst, and only once
  // perm_ok is back, so bursts start in op order and at least eight cycles
  // apart, and read data and acknowledgments of all three channels reach the
  // packer one at a time and in order. The issue pulses of the channels are
  // registered on arrival, and the permission leaves in one registered copy
  // per channel, so both long paths run from register to register.
  always_ff @(posedge clk or negedge part_rst_n[R_CREDIT]) begin
    if (!part_rst_n[R_CREDIT]) begin
      issue_in     <= '0;
      pend         <= '0;
      grant_turn   <= '0;
      perm_turn    <= '0;
      perm_ok      <= 1'b1;
      perm_timer   <= '0;
      reserved   <= '0;
      used_q     <= '0;
      free_q     <= '0;
      push_q     <= '0;
      credit_ok  <= 1'b0;
      op_cand    <= '0;
    end else begin
      issue_in <= issue;
      op_cand  <= (op_valid && !grant) ? op_chan : '0;
      pend     <= pend + 3'(grant) - 3'(issued);
      if (grant) grant_turn <= grant_turn + 1'b1;

      if (issued) begin
        perm_turn   <= perm_turn + 1'b1;
        perm_timer  <= 3'(LANE_GAP);
        perm_ok     <= 1'b0;
      end else if (!perm_ok) begin
        perm_timer <= perm_timer - 1'b1;
        perm_ok    <= (perm_timer == 3'd1);
      end

      // The FIFO registers the pushed word and its count, and the count is
      // registered once more here, so a pushed word leaves the reservation in
      // the same cycle as it shows in used_q.
      push_q    <= {push_q[1:0], rsp_push};
      used_q    <= rsp_used;
      reserved  <= reserved + (grant ? op_words : '0) - CW'(push_q[2]);
      free_q    <= CW'(RSP_DEPTH) - used_q - reserved;
      credit_ok <= free_q >= CW'(8 / RATIO);
    end
  end

  // Synthesis must keep the three copies apart, since each one is placed next to
  // its own channel's decision logic.
  for (genvar c = 0; c < NUM_CHAN; c++) begin : g_perm
    (* keep *)
    always_ff @(posedge clk or negedge part_rst_n[R_CREDIT]) begin
      if (!part_rst_n[R_CREDIT]) perm[c] <= TURNS'(1);
      else perm[c] <= perm_ok ? (TURNS'(1) << perm_turn) : '0;
    end
  end

  // WRITE DATA SHIFTER
  // The word masks of the granted op are ready before its burst, and those of
  // the turn allowed next wait in registers, so the shifter runs from registers
  // only. Each requester word is taken from the FIFO into wd_hold in the cycle
  // of its first 32-bit word, so the path from the FIFO's output register is a
  // plain one, and the FIFO has two cycles to show the next word. Word 0 leaves
  // wr_data three cycles after the registered issue, in step with the command
  // pipeline of the channel, and wr_chan names the channel for all eight words
  // of a write burst.
  logic [7:0]           g_mask [2**TURN_W];     // by op turn
  logic [7:0]           g_pop  [2**TURN_W];
  logic                 g_write [2**TURN_W];
  logic [7:0]           next_mask, next_pop;
  logic                 next_write;
  logic [7:0]           sh_mask, sh_pop;
  logic [LOG_RATIO-1:0] sh_sub;
  logic [NUM_CHAN-1:0]  sh_chan;
  logic [3:0]           sh_left;
  logic [WORD_W*9/8-1:0] wd_hold;
  logic                 hold_mask;
  logic [LOG_RATIO-1:0] hold_sub;
  logic                 hold_left;
  logic [NUM_CHAN-1:0]  hold_chan;

  always_ff @(posedge clk or negedge part_rst_n[R_TURN]) begin
    if (!part_rst_n[R_TURN]) begin
      for (int i = 0; i < 2**TURN_W; i++) begin
        g_mask[i]  <= '0;
        g_pop[i]   <= '0;
        g_write[i] <= 1'b0;
      end
      next_mask  <= '0;
      next_pop   <= '0;
      next_write <= 1'b0;
    end else begin
      if (grant) begin
        g_write[op_turn[TURN_W-1:0]] <= op.write;
        for (int p = 0; p < 8; p++) begin
          g_mask[op_turn[TURN_W-1:0]][p] <= op.write && (3'(p) >= op.first) && (3'(p) <= op.last);
          g_pop[op_turn[TURN_W-1:0]][p]  <= op.write && (3'(p) >= op.first) && (3'(p) <= op.last) &&
                                  ((p % RATIO) == 0);
        end
      end
      // perm_turn moves only at an issue, and an op is granted several cycles
      // before its burst, so these are current whenever the next issue comes.
      next_mask  <= g_mask[perm_turn];
      next_pop   <= g_pop[perm_turn];
      next_write <= g_write[perm_turn];
    end
  end

  always_ff @(posedge clk or negedge part_rst_n[R_SHIFT]) begin
    if (!part_rst_n[R_SHIFT]) begin
      sh_mask <= '0;
      sh_pop  <= '0;
      sh_sub  <= '0;
      sh_chan <= '0;
      sh_left <= '0;
    end else begin
      if (issued) begin
        sh_mask <= next_mask;
        sh_pop  <= next_pop;
        sh_sub  <= '0;
        sh_chan <= issue_in;
        sh_left <= next_write ? 4'd8 : 4'd0;
      end else begin
        sh_mask <= sh_mask >> 1;
        sh_pop  <= sh_pop >> 1;
        sh_sub  <= sh_sub + 1'b1;
        if (sh_left != '0) sh_left <= sh_left - 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge part_rst_n[R_HOLD]) begin
    if (!part_rst_n[R_HOLD]) begin
      wd_hold   <= '0;
      hold_mask <= 1'b0;
      hold_sub  <= '0;
      hold_left <= 1'b0;
      hold_chan <= '0;
    end else begin
      if (sh_pop[0]) wd_hold <= wd;
      hold_mask <= sh_mask[0];
      hold_sub  <= sh_sub;
      hold_left <= (sh_left != '0);
      hold_chan <= sh_chan;
    end
  end

  always_ff @(posedge clk or negedge part_rst_n[R_SHIFT]) begin
    if (!part_rst_n[R_SHIFT]) begin
      wr_data <= '0;
      wr_strb <= '0;
      wr_chan <= '0;
    end else begin
      wr_data <= hold_mask ? wd_hold[32*hold_sub +: 32] : 32'd0;
      wr_strb <= hold_mask ? wd_hold[WORD_W + 4*hold_sub +: 4] : 4'h0;
      wr_chan <= hold_left ? hold_chan : '0;
    end
  end

  assign wd_pop = sh_pop[0];

  // RESPONSE PACKER
  // The channel that returns data for this requester is picked into registers
  // first, then the words are packed.
  logic              sel_valid, sel_wack, sel_end;
  logic [31:0]       sel_data;
  logic [WORD_W-33:0] pack;

  always_ff @(posedge clk or negedge part_rst_n[R_SEL]) begin
    if (!part_rst_n[R_SEL]) begin
      sel_valid <= 1'b0;
      sel_wack  <= 1'b0;
      sel_end   <= 1'b0;
      sel_data  <= '0;
      pack      <= '0;
    end else begin
      logic [31:0] data;
      logic        word_end;
      data     = '0;
      word_end = 1'b0;
      for (int c = 0; c < NUM_CHAN; c++) begin
        logic [LOG_RATIO-1:0] idx;
        idx = LOG_RATIO'(ret_idx[c]);
        if (ret_valid[c]) data = data | ret_data[c];
        if (ret_valid[c] && idx == LOG_RATIO'(RATIO - 1)) word_end = 1'b1;
      end
      sel_valid <= |ret_valid;
      sel_wack  <= |(ret_valid & ret_wack);
      sel_end   <= word_end;
      sel_data  <= data;

      if (sel_valid && !sel_wack) pack <= (WORD_W-32)'({sel_data, pack} >> 32);
    end
  end

  always_ff @(posedge clk or negedge part_rst_n[R_RSP]) begin
    if (!part_rst_n[R_RSP]) begin
      rsp_push <= 1'b0;
      rsp      <= '0;
    end else begin
      rsp_push <= sel_valid && (sel_wack || sel_end);
      rsp      <= sel_wack ? {1'b1, WORD_W'(0)} : {1'b0, sel_data, pack};
    end
  end

endmodule
