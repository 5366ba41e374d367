// SDRAM clock domain of the staging memory: six sequencers, the arbiter and three channels.
module stg_sdram_side
  import stg_pkg::*;
#(
  parameter int INIT_CYCLES     = 14300,
  parameter int REF_INTERVAL    = 1000,
  parameter int RSP_DEPTH       = 32,
  parameter int LANE_GAP        = 2
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                por_rst_n,    // power-on only, for the phase stepper
  input  logic                                core_alive,   // core domain out of reset, synchronized

  // REQUESTER FIFOS
  input  logic [NUM_REQ-1:0]                  req_valid,
  output logic [NUM_REQ-1:0]                  req_pop,
  input  xreq_t [NUM_REQ-1:0]                 req,
  output logic [NUM_REQ-1:0]                  wd_pop,
  input  logic [NUM_REQ-1:0][143:0]           wd,           // strobes over data, 64-bit requesters in [71:0]
  output logic [NUM_REQ-1:0]                  rsp_push,
  output logic [NUM_REQ-1:0][128:0]           rsp,          // acknowledgment flag over data
  input  logic [NUM_REQ-1:0][$clog2(RSP_DEPTH):0] rsp_used,

  output logic [NUM_CHAN-1:0]                 init_done,
  output logic [NUM_CHAN-1:0][31:0]           capture,      // SDRAM_CAPTURE of each channel
  output logic [NUM_CHAN-1:0]                 check_mismatch,

  // TO PLL B
  output logic [1:0]                          phase_sel,
  output logic                                phase_dir,
  output logic                                phase_step,

  // TO THE I/O REGISTERS
  output logic [NUM_CHAN-1:0]                 cs_n,
  output logic [NUM_CHAN-1:0]                 ras_n,
  output logic [NUM_CHAN-1:0]                 cas_n,
  output logic [NUM_CHAN-1:0]                 we_n,
  output logic [NUM_CHAN-1:0][1:0]            ba,
  output logic [NUM_CHAN-1:0][12:0]           a,
  output logic [NUM_CHAN-1:0][3:0]            dqm,
  output logic [NUM_CHAN-1:0][31:0]           dq_out,
  output logic [NUM_CHAN-1:0]                 dq_oe,
  input  logic [NUM_CHAN-1:0][31:0]           dq_rise,
  input  logic [NUM_CHAN-1:0][31:0]           dq_fall
);

  // REQUESTER RESET AND EPOCH
  // A core-domain reset resets the sequencers only. Ops already handed to a channel
  // still run on the SDRAM, and the epoch bit keeps their data and returns away
  // from the requester's next requests. The epoch changes in the cycle in which the
  // sequencers enter reset. From then on the channels start the old ops at once,
  // without a permission, and refresh goes on however long the reset lasts. The
  // channels compare against their own copies of the epoch, which follow it a cycle
  // late, and the last word of a burst that passed their check reaches its sequencer
  // eleven cycles after the epoch changed, well before the sequencer leaves reset
  // eight cycles after the core domain. Each sequencer has its own reset register,
  // since one net to all of them is too long to reach in a cycle.
  logic                core_alive_q;
  logic [NUM_REQ-1:0]  epoch;
  logic [2:0]          release_count;
  logic                seq_release;
  logic [NUM_REQ-1:0]  seq_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive_q  <= 1'b0;
      epoch         <= '0;
      release_count <= '0;
      seq_release   <= 1'b0;
    end else begin
      core_alive_q <= core_alive;
      if (!core_alive && core_alive_q) epoch <= ~epoch;
      if (!core_alive) release_count <= '0;
      else if (release_count != '1) release_count <= release_count + 1'b1;
      seq_release <= core_alive && (release_count == '1);
    end
  end

  for (genvar r = 0; r < NUM_REQ; r++) begin : g_seq_rst
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) seq_rst_n[r] <= 1'b0;
      else seq_rst_n[r] <= seq_release && core_alive;
    end
  end

  // An op takes its epoch on its way to the arbiter. A grant already under way when
  // the sequencer enters reset picks up the sequencer's reset op, so the epoch is held
  // through the reset and marks that op as an old one too.
  logic [NUM_REQ-1:0] op_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) op_epoch <= '0;
    else
      for (int r = 0; r < NUM_REQ; r++)
        if (seq_rst_n[r]) op_epoch[r] <= epoch[r];
  end

  function automatic op_t with_epoch(input op_t op, input logic op_ep);
    op_t stamped;
    stamped       = op;
    stamped.epoch = op_ep;
    return stamped;
  endfunction

  // SEQUENCERS
  logic [NUM_REQ-1:0][NUM_CHAN-1:0]   op_cand;
  op_t  [NUM_REQ-1:0]                 seq_ops;      // before the epoch is set
  op_t  [NUM_REQ-1:0]                 ops;
  logic [NUM_REQ-1:0]                 req_grant;
  logic [NUM_CHAN-1:0]                accept;
  logic [NUM_CHAN-1:0]                accept_idle;
  logic [NUM_CHAN-1:0]                gop_valid;
  logic [NUM_CHAN-1:0]                granted;
  op_t  [NUM_CHAN-1:0]                gop;
  logic [NUM_CHAN-1:0][NUM_REQ-1:0]   ch_issue;
  logic [NUM_CHAN-1:0][NUM_REQ-1:0]   ch_ret_valid;
  logic [NUM_CHAN-1:0]                ch_ret_wack;
  logic [NUM_CHAN-1:0][2:0]           ch_ret_idx;
  logic [NUM_CHAN-1:0][31:0]          ch_ret_data;
  logic [NUM_CHAN-1:0][NUM_REQ-1:0]   ret_valid_q;
  logic [NUM_CHAN-1:0]                ret_wack_q;
  logic [NUM_CHAN-1:0][2:0]           ret_idx_q;
  logic [NUM_CHAN-1:0][31:0]          ret_data_q;
  logic [NUM_REQ-1:0][31:0]           wr_data;
  logic [NUM_REQ-1:0][3:0]            wr_strb;
  logic [NUM_REQ-1:0][NUM_CHAN-1:0]   wr_chan;
  logic [NUM_CHAN-1:0][31:0]          ch_wdata;
  logic [NUM_CHAN-1:0][3:0]           ch_wstrb;
  logic [NUM_REQ-1:0][NUM_CHAN-1:0][TURNS-1:0] seq_perm;
  logic [NUM_CHAN-1:0][NUM_REQ-1:0][TURNS-1:0] ch_perm;

  for (genvar r = 0; r < NUM_REQ; r++) begin : g_seq
    localparam int W = (r == nvt_pkg::REQ_CONSUMER) ? 128 : 64;
    logic [NUM_CHAN-1:0] ret_valid;
    logic [NUM_CHAN-1:0] issue;
    logic [W:0]          rsp_word;

    for (genvar c = 0; c < NUM_CHAN; c++) begin : g_ret
      assign ret_valid[c]   = ret_valid_q[c][r];
      assign issue[c]       = ch_issue[c][r];
      assign ch_perm[c][r]  = seq_perm[r][c];
    end

    stg_seq #(
      .WORD_W    (W),
      .RSP_DEPTH (RSP_DEPTH),
      .LANE_GAP  (LANE_GAP),
      .MAX_PEND  ((r == nvt_pkg::REQ_CONSUMER) ? 5 : 3),
      .TURN_W    ((r == nvt_pkg::REQ_CONSUMER) ? 3 : 2),
      .OWNER     (3'(r))
    ) u_seq (
      .clk        (clk),
      .rst_n      (seq_rst_n[r]),
      .req_valid  (req_valid[r]),
      .req_pop    (req_pop[r]),
      .req        (req[r]),
      .wd_pop     (wd_pop[r]),
      .wd         (wd[r][W*9/8-1:0]),
      .rsp_push   (rsp_push[r]),
      .rsp        (rsp_word),
      .rsp_used   (rsp_used[r]),
      .op_cand    (op_cand[r]),
      .op         (seq_ops[r]),
      .grant      (req_grant[r]),
      .issue      (issue),
      .perm       (seq_perm[r]),
      .wr_data    (wr_data[r]),
      .wr_strb    (wr_strb[r]),
      .wr_chan    (wr_chan[r]),
      .ret_valid  (ret_valid),
      .ret_wack   (ret_wack_q),
      .ret_idx    (ret_idx_q),
      .ret_data   (ret_data_q)
    );

    assign rsp[r] = 129'({rsp_word[W], 128'(rsp_word[W-1:0])});
    assign ops[r] = with_epoch(seq_ops[r], op_epoch[r]);
  end

  // ARBITER
  stg_arbiter u_arbiter (
    .clk       (clk),
    .rst_n     (rst_n),
    .cand      (op_cand),
    .accept    (accept),
    .accept_idle (accept_idle),
    .ops       (ops),
    .req_grant (req_grant),
    .granted   (granted),
    .gop_valid (gop_valid),
    .gop       (gop)
  );

  // BETWEEN THE SEQUENCERS AND THE CHANNELS
  // Write data is selected per channel here, next to the sequencers, and read
  // returns are registered here before they fan out to the six packers. The
  // channels sit beside their own pins, so every path between them and this
  // logic runs from register to register.
  logic [NUM_REQ*NUM_CHAN-1:0] wr_chan_flat;
  assign wr_chan_flat = wr_chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_wdata <= '0;
      ch_wstrb <= '0;
    end else begin
      for (int c = 0; c < NUM_CHAN; c++) begin
        logic [31:0] data;
        logic [3:0]  strb;
        data = '0;
        strb = '0;
        for (int r = 0; r < NUM_REQ; r++)
          if (wr_chan_flat[r * NUM_CHAN + c]) begin
            data = data | wr_data[r];
            strb = strb | wr_strb[r];
          end
        ch_wdata[c] <= data;
        ch_wstrb[c] <= strb;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid_q <= '0;
      ret_wack_q  <= '0;
      ret_idx_q   <= '0;
      ret_data_q  <= '0;
    end else begin
      ret_valid_q <= ch_ret_valid;
      ret_wack_q  <= ch_ret_wack;
      ret_idx_q   <= ch_ret_idx;
      ret_data_q  <= ch_ret_data;
    end
  end

  // READ-CAPTURE TRAINING
  logic [NUM_CHAN-1:0][4:0] phase_target;
  logic                     phase_settled;
  logic                     phase_ready;
  logic [4:0]               train_step;
  logic                     train_go, choose_go, confirm_go, end_go;
  logic [NUM_CHAN-1:0]      ch_wait;
  logic [NUM_CHAN-1:0][4:0] ch_chosen;

  /* verilator lint_off PINCONNECTEMPTY */
  stg_phase u_phase (
    .clk        (clk),
    .rst_n      (por_rst_n),
    .target     (phase_target),
    .step       (),
    .settled    (phase_settled),
    .phase_sel  (phase_sel),
    .phase_dir  (phase_dir),
    .phase_step (phase_step)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  stg_train u_train (
    .clk         (clk),
    .rst_n       (rst_n),
    .settled     (phase_settled),
    .ch_wait     (ch_wait),
    .ch_chosen   (ch_chosen),
    .target      (phase_target),
    .phase_ready (phase_ready),
    .train_step  (train_step),
    .train_go    (train_go),
    .choose_go   (choose_go),
    .confirm_go  (confirm_go),
    .end_go      (end_go)
  );

  // CHANNELS
  for (genvar c = 0; c < NUM_CHAN; c++) begin : g_chan
    sdram_ctrl #(
      .CHAN            (c),
      .INIT_CYCLES     (INIT_CYCLES),
      .REF_INTERVAL    (REF_INTERVAL)
    ) u_ctrl (
      .clk       (clk),
      .rst_n     (rst_n),
      .epoch     (epoch),
      .granted   (granted[c]),
      .gop_valid (gop_valid[c]),
      .gop       (gop[c]),
      .accept    (accept[c]),
      .accept_idle (accept_idle[c]),
      .init_done (init_done[c]),
      .phase_ready    (phase_ready),
      .train_step     (train_step),
      .train_go       (train_go),
      .choose_go      (choose_go),
      .confirm_go     (confirm_go),
      .end_go         (end_go),
      .train_wait     (ch_wait[c]),
      .chosen_step    (ch_chosen[c]),
      .capture        (capture[c]),
      .check_mismatch (check_mismatch[c]),
      .issue     (ch_issue[c]),
      .perm      (ch_perm[c]),
      .wr_data   (ch_wdata[c]),
      .wr_strb   (ch_wstrb[c]),
      .ret_valid (ch_ret_valid[c]),
      .ret_wack  (ch_ret_wack[c]),
      .ret_idx   (ch_ret_idx[c]),
      .ret_data  (ch_ret_data[c]),
      .cs_n      (cs_n[c]),
      .ras_n     (ras_n[c]),
      .cas_n     (cas_n[c]),
      .we_n      (we_n[c]),
      .ba        (ba[c]),
      .a         (a[c]),
      .dqm       (dqm[c]),
      .dq_out    (dq_out[c]),
      .dq_oe     (dq_oe[c]),
      .dq_rise   (dq_rise[c]),
      .dq_fall   (dq_fall[c])
    );
  end

endmodule
