// Lane core: stages 3 to 5, the connection state kept outside the context, staging and posting.
module lane_core
  import nvt_pkg::*;
  import lane_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  seg_desc_t        desc,
  input  logic             desc_valid,
  output logic             desc_ready,
  input  word_t            pay,
  input  logic             pay_valid,
  output logic             pay_ready,

  input  conn_cmd_t        conn_cmd,
  input  logic             conn_cmd_valid,
  output logic             conn_cmd_ready,
  input  logic             head_copy_we,    // head stream from the ring manager
  input  logic [5:0]       head_copy_queue,
  input  logic [5:0]       head_copy_value,
  output logic [63:0]      failed,
  input  logic             port_down,      // receive domain of the port in reset

  // staging requester
  output logic             req_valid,
  input  logic             req_ready,
  output stg_req_t         req,
  output logic             wvalid,
  input  logic             wready,
  output logic [63:0]      wdata,
  output logic [7:0]       wstrb,
  input  logic             rsp_valid,
  output logic             rsp_ready,
  input  logic [1:0]       rsp_kind,
  input  logic [3:0]       rsp_tag,
  input  logic [63:0]      rsp_data,
  input  logic             rsp_last,
  input  logic             rsp_abort,
  input  logic             stg_far_reset,

  // ring manager
  output logic             post_valid,
  input  logic             post_ready,
  output logic [63:0]      post_data,
  output logic             post_last,
  output post_meta_t       post_meta,

  output logic [15:0]      events          // lane events 16 to 31
);

  logic        post_busy;
  logic        wb_failed;       // failed bit of the connection in the stages
  logic        post_held;
  logic        cmd_hold;

  // COMMAND HANDSHAKE
  // Stage 3 takes a command in the cycle its conditions allow, and the connection
  // manager sees that handshake one cycle later from a flop, so the decision, which
  // reaches deep into stages 3 and 4 and the post FIFO, stays inside the lane. The
  // command is masked for that cycle because the manager still presents it.
  logic        cmd_valid;
  logic        cmd_ready;
  logic        cmd_taken;

  assign cmd_valid      = conn_cmd_valid && !cmd_taken;
  assign conn_cmd_ready = cmd_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) cmd_taken <= 1'b0;
    else cmd_taken <= cmd_valid && cmd_ready;
  end

  // FAR-SIDE RESET
  // Sampled once in every lane, so that nothing in the lane is reached combinationally
  // from the staging unit. The keep stops synthesis from sharing one flop between the
  // lanes, which would place it far from three of them.
  logic        far_reset;
  logic        far_work;        // the far-side rise fails the connection in the stages

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) far_reset <= 1'b1;
    else far_reset <= stg_far_reset;
  end

  // A command waits for every staging request to return and for a post in progress, and
  // no post starts once it is next in line, so a CLOSE is never overtaken by a post of its
  // connection. An OPEN also waits until the capsules that CLOSE discarded have left the
  // post FIFO, so none of them can fail the new connection.
  logic cmd_clear;

  // CONTEXT AND HEADER MEMORIES
  logic        ctx_rd_start, ctx_rd_done, ctx_wr_start, ctx_wr_done, ctx_busy;
  logic [5:0]  ctx_rd_conn, ctx_wr_conn;
  logic        ctx_rd_word_valid;
  logic [2:0]  ctx_rd_word;
  logic [CTX_WORD_W-1:0] ctx_rd_data;
  logic        ctx_wr_extra;
  logic [2:0]  ctx_wr_extra_word;
  logic [CTX_WORD_W-1:0] ctx_wr_data;
  logic [2:0]  ctx_wr_word;
  logic        hm_wr_en, hm_rd_en;
  logic [8:0]  hm_wr_addr, hm_rd_addr;
  logic [63:0] hm_wr_data, hm_rd_data;

  lane_ctx u_ctx (
    .clk       (clk),
    .rst_n     (rst_n),
    .rd_start  (ctx_rd_start),
    .rd_conn   (ctx_rd_conn),
    .rd_word_valid(ctx_rd_word_valid),
    .rd_word   (ctx_rd_word),
    .rd_data   (ctx_rd_data),
    .rd_done   (ctx_rd_done),
    .wr_start  (ctx_wr_start),
    .wr_conn   (ctx_wr_conn),
    .wr_extra  (ctx_wr_extra),
    .wr_extra_word(ctx_wr_extra_word),
    .wr_data   (ctx_wr_data),
    .wr_index  (ctx_wr_word),
    .wr_done   (ctx_wr_done),
    .busy      (ctx_busy),
    .hm_wr_en  (hm_wr_en),
    .hm_wr_addr(hm_wr_addr),
    .hm_wr_data(hm_wr_data),
    .hm_rd_en  (hm_rd_en),
    .hm_rd_addr(hm_rd_addr),
    .hm_rd_data(hm_rd_data)
  );

  // STAGE 3
  logic [63:0] conn_open;
  logic        rst_fail, rst_aborted, opened, closed;
  logic [5:0]  cmd_conn, work_conn;
  logic        s4_start, s4_valid, s4_ready, s4_last, s4_done, s4_idle;
  logic        chain_shift, walk_hdr_ok;
  logic [CTX_WORD_W-1:0] chain_down, chain_up;
  logic [63:0] s4_data;
  logic [2:0]  s4_lo;
  logic [3:0]  s4_hi;
  logic        s4_store;
  logic [24:0] s4_addr;
  logic        wrd_valid, wrd_ready;
  logic [24:3] wrd_addr;
  logic [4:0]  wrd_words_m1;
  logic        rd_valid, rd_ready;
  logic [63:0] rd_data;
  logic        stg_idle, wr_idle, wr_ready;
  logic        wb_valid, wb_risk, wb_held, work_active, work_staged;
  logic [7:0]  reasm_events;

  lane_reasm u_reasm (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc          (desc),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .pay           (pay),
    .pay_valid     (pay_valid),
    .pay_ready     (pay_ready),
    .conn_cmd      (conn_cmd),
    .conn_cmd_valid(cmd_valid),
    .conn_cmd_ready(cmd_ready),
    .cmd_hold      (cmd_hold),
    .work_failed   (wb_failed),
    .conn_open     (conn_open),
    .rst_fail      (rst_fail),
    .rst_aborted   (rst_aborted),
    .opened        (opened),
    .closed        (closed),
    .cmd_conn      (cmd_conn),
    .work_conn     (work_conn),
    .ctx_rd_start  (ctx_rd_start),
    .ctx_rd_conn   (ctx_rd_conn),
    .ctx_rd_word_valid(ctx_rd_word_valid),
    .ctx_rd_word   (ctx_rd_word),
    .ctx_rd_data   (ctx_rd_data),
    .ctx_rd_done   (ctx_rd_done),
    .ctx_wr_start  (ctx_wr_start),
    .ctx_wr_conn   (ctx_wr_conn),
    .ctx_wr_extra  (ctx_wr_extra),
    .ctx_wr_extra_word(ctx_wr_extra_word),
    .ctx_wr_data   (ctx_wr_data),
    .ctx_wr_word   (ctx_wr_word),
    .ctx_wr_done   (ctx_wr_done),
    .ctx_busy      (ctx_busy),
    .chain_shift   (chain_shift),
    .chain_out     (chain_down),
    .chain_in      (chain_up),
    .walk_hdr_ok   (walk_hdr_ok),
    .s4_start      (s4_start),
    .s4_store      (s4_store),
    .s4_addr       (s4_addr),
    .s4_valid      (s4_valid),
    .s4_ready      (s4_ready),
    .s4_data       (s4_data),
    .s4_lo         (s4_lo),
    .s4_hi         (s4_hi),
    .s4_last       (s4_last),
    .s4_done       (s4_done),
    .s4_idle       (s4_idle),
    .wrd_valid     (wrd_valid),
    .wrd_ready     (wrd_ready),
    .wrd_addr      (wrd_addr),
    .wrd_words_m1  (wrd_words_m1),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_data       (rd_data),
    .cmd_clear     (cmd_clear && stg_idle && !post_busy),
    .wr_idle       (wr_idle),
    .wb_valid      (wb_valid),
    .wb_risk       (wb_risk),
    .wb_held       (wb_held),
    .work_active   (work_active),
    .work_staged   (work_staged),
    .ev            (reasm_events)
  );

  // STAGE 3 TO STAGE 4 SLICE
  // The byte count of each word is formed ahead of the slice, off the stage 4 loop.
  logic        s4i_valid, s4i_ready, s4i_last;
  logic [63:0] s4i_data;
  logic [2:0]  s4i_lo;
  logic [3:0]  s4i_count;

  lane_skid #(.WIDTH(72)) u_s4_slice (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (s4_valid),
    .in_ready (s4_ready),
    .in_data  ({s4_data, s4_lo, s4_hi - 4'(s4_lo), s4_last}),
    .out_valid(s4i_valid),
    .out_ready(s4i_ready),
    .out_data ({s4i_data, s4i_lo, s4i_count, s4i_last}),
    .empty    ()
  );

  // STAGES 4 AND 5
  logic        pdu_fail;
  logic        pdu_reserved;
  logic        sw_valid, sw_first, sw_last;
  logic [24:0] sw_addr;
  logic [1:0]  sw_kind;
  logic [5:0]  sw_conn;
  logic [63:0] sw_data;
  logic [7:0]  sw_mask;
  logic [7:0]  req_seq, done_seq;
  logic        cap_valid, cap_ready, sqe_we;
  post_meta_t  cap_meta;
  logic [7:0]  cap_mark;
  logic [2:0]  cap_slot, sqe_slot, sqe_word;
  logic [63:0] sqe_data;
  logic        ev_hdgst, ev_ddgst, ev_bad_header, ev_bad_type, ev_queue_wait, ev_pdu_aborted;

  lane_pdu u_pdu (
    .clk          (clk),
    .rst_n        (rst_n),
    .chain_shift  (chain_shift),
    .chain_in     (chain_down),
    .chain_out    (chain_up),
    .walk_hdr_ok  (walk_hdr_ok),
    .start        (s4_start),
    .conn         (work_conn),
    .start_store  (s4_store),
    .start_addr   (s4_addr),
    .in_valid     (s4i_valid),
    .in_ready     (s4i_ready),
    .in_data      (s4i_data),
    .in_lo        (s4i_lo),
    .in_count     (s4i_count),
    .in_last      (s4i_last),
    .done         (s4_done),
    .idle         (s4_idle),
    .reserved     (pdu_reserved),
    .conn_failed  (wb_failed || far_work),
    .head_copy_we   (head_copy_we),
    .head_copy_queue(head_copy_queue),
    .head_copy_value(head_copy_value),
    .fail_valid   (pdu_fail),
    .wr_valid     (sw_valid),
    .wr_ready     (wr_ready),
    .wr_first     (sw_first),
    .wr_addr      (sw_addr),
    .wr_kind      (sw_kind),
    .wr_conn      (sw_conn),
    .wr_data      (sw_data),
    .wr_mask      (sw_mask),
    .wr_last      (sw_last),
    .wr_idle      (wr_idle),
    .req_seq      (req_seq),
    .hm_wr_en     (hm_wr_en),
    .hm_wr_addr   (hm_wr_addr),
    .hm_wr_data   (hm_wr_data),
    .hm_rd_en     (hm_rd_en),
    .hm_rd_addr   (hm_rd_addr),
    .hm_rd_data   (hm_rd_data),
    .cap_valid    (cap_valid),
    .cap_ready    (cap_ready),
    .cap_meta     (cap_meta),
    .cap_mark     (cap_mark),
    .cap_slot     (cap_slot),
    .sqe_we       (sqe_we),
    .sqe_slot     (sqe_slot),
    .sqe_word     (sqe_word),
    .sqe_data     (sqe_data),
    .ev_hdgst     (ev_hdgst),
    .ev_ddgst     (ev_ddgst),
    .ev_bad_header(ev_bad_header),
    .ev_bad_type  (ev_bad_type),
    .ev_queue_wait(ev_queue_wait),
    .ev_aborted   (ev_pdu_aborted)
  );

  // WRITE ASSEMBLER
  lane_req_t   q_req;
  logic        q_valid, q_ready;
  logic [71:0] w_word;
  logic        w_valid, w_ready;

  lane_wr u_wr (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (sw_valid),
    .in_ready   (wr_ready),
    .in_first   (sw_first),
    .in_addr    (sw_addr),
    .in_kind    (sw_kind),
    .in_conn    (sw_conn),
    .in_data    (sw_data),
    .in_mask    (sw_mask),
    .in_last    (sw_last),
    .rd_valid   (wrd_valid),
    .rd_ready   (wrd_ready),
    .rd_addr    (wrd_addr),
    .rd_words_m1(wrd_words_m1),
    .rd_conn    (work_conn),
    .q_req      (q_req),
    .q_valid    (q_valid),
    .q_ready    (q_ready),
    .w_word     (w_word),
    .w_valid    (w_valid),
    .w_ready    (w_ready),
    .idle       (wr_idle)
  );

  // STAGING CLIENT
  logic       abort_fail;
  logic [5:0] abort_conn;

  lane_stg u_stg (
    .clk       (clk),
    .rst_n     (rst_n),
    .q_req     (q_req),
    .q_valid   (q_valid),
    .q_ready   (q_ready),
    .w_word    (w_word),
    .w_valid   (w_valid),
    .w_ready   (w_ready),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req       (req),
    .wvalid    (wvalid),
    .wready    (wready),
    .wdata     (wdata),
    .wstrb     (wstrb),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_kind  (rsp_kind),
    .rsp_tag   (rsp_tag),
    .rsp_data  (rsp_data),
    .rsp_last  (rsp_last),
    .rsp_abort (rsp_abort),
    .rd_valid  (rd_valid),
    .rd_ready  (rd_ready),
    .rd_data   (rd_data),
    .rd_last   (),
    .rd_abort  (),
    .req_seq   (req_seq),
    .done_seq  (done_seq),
    .fail_valid(abort_fail),
    .fail_conn (abort_conn),
    .idle      (stg_idle)
  );

  // Registered: while a command waits no work item starts, so the conditions only settle.
  // It is dropped for a cycle after each command, as it was formed for that command.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) cmd_clear <= 1'b0;
    else cmd_clear <= stg_idle && !post_busy && !(conn_cmd.cmd == CONN_CMD_OPEN && post_held)
                      && !(cmd_valid && cmd_ready);
  end

  // POST FIFO
  logic        doom_valid, doom_all;
  logic [5:0]  doom_conn;
  logic        doom_quiet;
  logic        posted, discarded, discard_counted;
  logic [5:0]  discard_conn;

  lane_post u_post (
    .clk       (clk),
    .rst_n     (rst_n),
    .cap_valid (cap_valid),
    .cap_ready (cap_ready),
    .cap_meta  (cap_meta),
    .cap_mark  (cap_mark),
    .cap_slot  (cap_slot),
    .sqe_we    (sqe_we),
    .sqe_slot  (sqe_slot),
    .sqe_word  (sqe_word),
    .sqe_data  (sqe_data),
    .cap_doomed(wb_failed),     // a capsule completes in stage 4, whose connection is work_conn
    .done_seq  (done_seq),
    .doom_valid(doom_valid),
    .doom_conn (doom_conn),
    .doom_quiet(doom_quiet),
    .doom_all  (doom_all),
    .hold      (cmd_hold),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_data (post_data),
    .post_last (post_last),
    .post_meta (post_meta),
    .posted    (posted),
    .discarded (discarded),
    .discard_counted(discard_counted),
    .discard_conn(discard_conn),
    .empty     (),
    .busy      (post_busy),
    .probe_conn(conn_cmd.conn),
    .probe_held(post_held)
  );

  // FAILURES
  // Failures found in the stream leave the connection's complete capsules to be posted,
  // as they are in stream order ahead of the failure. An aborted staging request, CLOSE,
  // an SDRAM-domain reset and the port going down also discard unposted capsules. A
  // discarded capsule fails its connection, which is how a reset reaches the connections
  // whose only stake in the memory was a capsule in the post FIFO.
  logic        far_q;
  logic        down_q;
  logic [63:0] risk;            // islands, backlog or reserved capsule at the last write-back
  logic [63:0] held;            // reserved capsule in progress in the stored context
  logic [63:0] set_mask;
  logic [63:0] clear_mask;
  logic [63:0] newly_failed;
  logic [63:0] count_pending;   // failures still to be counted, one a cycle
  logic [63:0] count_next;      // count_pending without its lowest bit
  logic        discard_q;       // a discard, failing its connection a cycle later
  logic [5:0]  discard_conn_q;
  logic        work_counted;    // the work item's capsule in progress has been counted
  logic        work_ended;      // the work item's held bit has been written
  logic [6:0]  abort_owed;      // capsule aborted counts not yet pulsed

  wire far_edge  = far_reset && !far_q;
  wire down_edge = port_down && !down_q;

  // The staging port starts its aborts in the cycle in which this lane sees the rise, a
  // cycle after the port did. Stage 4 is therefore told of the failure of its own
  // connection in that cycle, as its failed bit would be a cycle late to stop the first
  // aborted word of a replay read.
  assign far_work = far_edge && (risk[work_conn] || (work_active && (work_staged || pdu_reserved)));

  assign doom_valid = abort_fail || closed;
  assign doom_conn  = abort_fail ? abort_conn : cmd_conn;
  assign doom_quiet = !abort_fail;
  assign doom_all   = far_edge || down_edge;

  always_comb begin
    set_mask = '0;
    if (far_edge) begin
      set_mask = risk;
      if (work_active && (work_staged || pdu_reserved)) set_mask[work_conn] = 1'b1;
    end
    if (down_edge) set_mask = set_mask | conn_open;
    // stages 3 and 4 hold the same connection
    if (rst_fail || pdu_fail) set_mask[work_conn] = 1'b1;
    if (abort_fail) set_mask[abort_conn] = 1'b1;
    if (discard_q && conn_open[discard_conn_q]) set_mask[discard_conn_q] = 1'b1;

    clear_mask = '0;
    if (opened) clear_mask[cmd_conn] = 1'b1;

    newly_failed = set_mask & ~failed & conn_open;
  end

  // A capsule in progress of an idle connection sits in its context, and is counted when
  // the connection's failure is counted. The work item's capsule is counted by the stage
  // that holds it, or at its write-back if the failure came after the stage, so the work
  // item is left out of that count.
  wire work_abort = ev_pdu_aborted || rst_aborted;
  assign wb_failed = failed[work_conn];
  wire wb_abort   = wb_valid && wb_held && !work_counted && wb_failed;

  logic [63:0] work_onehot;
  always_comb begin
    work_onehot = '0;
    work_onehot[work_conn] = work_active && !work_ended;
  end

  assign count_next = count_pending & (count_pending - 64'd1);
  wire idle_abort   = ((count_pending & ~count_next & held & ~work_onehot) != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failed        <= '0;
      risk          <= '0;
      held          <= '0;
      far_q         <= 1'b0;
      down_q        <= 1'b1;
      count_pending <= '0;
      discard_q     <= 1'b0;
      discard_conn_q <= '0;
      work_counted  <= 1'b0;
      work_ended    <= 1'b0;
      abort_owed    <= '0;
    end else begin
      discard_q      <= discarded;
      discard_conn_q <= discard_conn;
      far_q  <= far_reset;
      down_q <= port_down;
      failed <= (failed | set_mask) & ~clear_mask;
      if (wb_valid) begin
        risk[work_conn] <= wb_risk;
        held[work_conn] <= wb_held && !wb_failed && !rst_fail;
      end
      if (opened) begin
        risk[cmd_conn] <= 1'b0;
        held[cmd_conn] <= 1'b0;
      end
      if (!work_active) work_ended <= 1'b0;
      else if (wb_valid) work_ended <= 1'b1;
      if (!work_active) work_counted <= 1'b0;
      else if (work_abort) work_counted <= 1'b1;
      count_pending <= count_next | newly_failed;
      abort_owed <= abort_owed + 7'(discard_counted) + 7'(idle_abort) + 7'(work_abort)
                    + 7'(wb_abort) - 7'(abort_owed != '0);
    end
  end

  // EVENTS
  always_comb begin
    events                = '0;
    events[7:0]           = reasm_events;
    events[EV_POSTED]     = posted;
    events[EV_HDGST]      = ev_hdgst;
    events[EV_DDGST]      = ev_ddgst;
    events[EV_BAD_HEADER] = ev_bad_header;
    events[EV_BAD_TYPE]   = ev_bad_type;
    events[EV_FAILED]     = count_pending != '0;
    events[EV_QUEUE_WAIT] = ev_queue_wait;
    events[EV_ABORTED]    = abort_owed != '0;
  end

endmodule
