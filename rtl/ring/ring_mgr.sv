// Ring manager: 64 submission rings of 32 entries with SECDED, side table and consumer.
module ring_mgr
  import nvt_pkg::*;
  import ring_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // POST PORTS
  input  logic [3:0]           post_valid,
  output logic [3:0]           post_ready,
  input  logic [3:0][63:0]     post_data,
  input  logic [3:0]           post_last,
  input  post_meta_t [3:0]     post_meta,

  // QUEUE BINDING AND POINTERS
  input  logic                 bind_we,
  input  logic [5:0]           bind_queue,
  input  logic                 bind_bound,
  input  logic [1:0]           bind_lane,
  input  logic [5:0]           bind_conn,
  output logic                 head_copy_we,
  output logic [5:0]           head_copy_queue,
  output logic [5:0]           head_copy_value,
  output logic                 tail_copy_we,
  output logic [5:0]           tail_copy_queue,
  output logic [5:0]           tail_copy_value,

  // REGISTER SLAVE
  input  logic                 rb_req,
  input  logic                 rb_we,
  input  logic [23:0]          rb_addr,
  input  logic [31:0]          rb_wdata,
  output logic                 rb_ack,
  output logic [31:0]          rb_rdata,

  // STAGING REQUESTER 4
  output logic                 req_valid,
  input  logic                 req_ready,
  output stg_req_t             req,
  output logic                 wvalid,
  input  logic                 wready,
  output logic [127:0]         wdata,
  output logic [15:0]          wstrb,
  input  logic                 rsp_valid,
  output logic                 rsp_ready,
  input  logic [1:0]           rsp_kind,
  input  logic [3:0]           rsp_tag,
  input  logic [127:0]         rsp_data,
  input  logic                 rsp_last,
  input  logic                 rsp_abort,
  input  logic                 stg_far_reset,

  output logic [15:0]          events
);

  // The consumer never writes.
  assign wvalid = 1'b0;
  assign wdata  = '0;
  assign wstrb  = '0;

  // POST BUSES
  // Bus 0 carries lanes 0 and 1, bus 1 lanes 2 and 3. The array shares one write
  // port among the four pairs of a bank (pair number mod 8), so when both buses
  // have a word for one bank, bus 0 writes and bus 1 waits a cycle, and after such
  // a wait bus 1 goes first, so that a lane posting back to back cannot hold the
  // other bus for a whole entry.
  logic [1:0]        word_valid;
  logic [1:0][4:0]   word_pair;
  logic [1:0]        hold;
  logic              clash;
  logic              favour;
  logic [1:0][31:0]  wr_hit;
  logic [1:0][8:0]   wr_addr;
  logic [1:0][71:0]  wr_data;
  logic [1:0]        side_wr_req;
  logic [1:0][10:0]  side_wr_addr;
  side_t [1:0]       side_wr_data;
  logic [1:0]        side_wr_gnt;
  logic [1:0]        tail_inc;
  logic [1:0][5:0]   tail_queue;
  logic [1:0][4:0]   tail_entry;
  logic [7:0]        busy;
  logic [7:0][10:0]  busy_slot;
  logic              inj_arm;
  logic [5:0]        inj_queue;
  logic [2:0]        inj_word;
  logic [71:0]       inj_mask;
  logic [1:0]        inj_take;

  assign clash   = word_valid == 2'b11 && word_pair[0][2:0] == word_pair[1][2:0];
  assign hold[0] = clash && favour;
  assign hold[1] = clash && !favour;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) favour <= 1'b0;
    else favour <= clash && !favour;
  end

  for (genvar b = 0; b < 2; b++) begin : g_post
    ring_post u_post (
      .clk        (clk),
      .rst_n      (rst_n),
      .post_valid (post_valid[2*b +: 2]),
      .post_ready (post_ready[2*b +: 2]),
      .post_data  (post_data[2*b +: 2]),
      .post_last  (post_last[2*b +: 2]),
      .post_meta  (post_meta[2*b +: 2]),
      .inj_arm    (inj_arm),
      .inj_queue  (inj_queue),
      .inj_word   (inj_word),
      .inj_mask   (inj_mask),
      .inj_take   (inj_take[b]),
      .word_valid (word_valid[b]),
      .word_pair  (word_pair[b]),
      .hold       (hold[b]),
      .bus_hit    (wr_hit[b]),
      .bus_addr   (wr_addr[b]),
      .bus_data   (wr_data[b]),
      .side_req   (side_wr_req[b]),
      .side_addr  (side_wr_addr[b]),
      .side_data  (side_wr_data[b]),
      .side_gnt   (side_wr_gnt[b]),
      .tail_inc   (tail_inc[b]),
      .tail_queue (tail_queue[b]),
      .tail_entry (tail_entry[b]),
      .busy       (busy[4*b +: 4]),
      .busy_slot  (busy_slot[4*b +: 4])
    );
  end

  // QUEUE POINTERS
  // The tail, fetch and enable arrays have one write port each: a value shared by
  // all queues and a one-hot load, so that a queue holds flops and no adder or
  // multiplexer. The low tail bits come from the posted entry and the top bit
  // toggles in place. The head has no flops, as nothing needs all 64 at once.
  logic [63:0][5:0] queue_tail;
  logic [63:0][5:0] fetch;
  logic [63:0]      enable;
  logic             fetch_load;
  logic [63:0]      fetch_hit;
  logic [5:0]       fetch_queue;
  logic [5:0]       fetch_next;
  logic             free_valid;
  logic [63:0]      free_hit;
  logic [5:0]       free_queue;
  logic [5:0]       free_position;
  logic             head_write;
  logic             lost_clear;
  logic             enable_write;
  logic [5:0]       write_queue;
  logic [5:0]       write_value;
  logic [63:0]      look_hit;
  logic [5:0]       look_queue;

  function automatic logic [63:0] one_hot(input logic valid, input logic [5:0] queue);
    logic [7:0] high;
    logic [7:0] low;
    logic [63:0] hit;
    high = valid ? 8'd1 << queue[5:3] : 8'd0;
    low  = 8'd1 << queue[2:0];
    for (int q = 0; q < 64; q++) hit[q] = high[q / 8] && low[q % 8];
    return hit;
  endfunction

  // A host head write takes the head and fetch ports in the first cycle that a
  // free or a fetch load leaves free. Neither comes in two cycles running, so it
  // waits at most one cycle, while the register slave still names the queue.
  logic        head_host_wait;
  logic        fetch_host_wait;
  logic        head_host;
  logic        fetch_host;
  logic        clear_wait;
  logic [5:0]  head_queue;
  logic [5:0]  head_value;
  logic [63:0] fetch_port_hit;
  logic [5:0]  fetch_value;

  assign head_host      = (head_write || head_host_wait) && !free_valid;
  assign fetch_host     = (head_write || fetch_host_wait) && !fetch_load;
  assign head_queue     = free_valid ? free_queue : write_queue;
  assign head_value     = free_valid ? free_position + 6'd1 : write_value;
  assign fetch_port_hit = fetch_hit | (fetch_host ? look_hit : 64'd0);
  assign fetch_value    = fetch_load ? fetch_next : write_value;

  // Bus 1 waits a cycle when both buses move a tail together.
  logic        tail_wait;
  logic [5:0]  wait_queue;
  logic [4:0]  wait_entry;
  logic        tail_go;
  logic [5:0]  tail_pick_queue;
  logic [4:0]  tail_pick_entry;
  logic [63:0] tail_hit;
  logic [4:0]  tail_low;
  logic        tail_wrap;

  assign tail_go         = tail_inc != 2'b00 || tail_wait;
  assign tail_pick_queue = tail_inc[0] ? tail_queue[0] : tail_inc[1] ? tail_queue[1] : wait_queue;
  assign tail_pick_entry = tail_inc[0] ? tail_entry[0] : tail_inc[1] ? tail_entry[1] : wait_entry;
  assign tail_hit        = one_hot(tail_go, tail_pick_queue);
  assign tail_low        = tail_pick_entry + 5'd1;
  assign tail_wrap       = tail_pick_entry == 5'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_host_wait  <= 1'b0;
      fetch_host_wait <= 1'b0;
      clear_wait      <= 1'b0;
      tail_wait       <= 1'b0;
    end else begin
      head_host_wait  <= (head_write || head_host_wait) && free_valid;
      fetch_host_wait <= (head_write || fetch_host_wait) && fetch_load;
      if (head_write) clear_wait <= lost_clear;
      tail_wait       <= tail_inc == 2'b11;
    end
  end

  always_ff @(posedge clk) begin
    wait_queue <= tail_queue[1];
    wait_entry <= tail_entry[1];
  end

  for (genvar q = 0; q < 64; q++) begin : g_pointer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_tail[q] <= '0;
        fetch[q]      <= '0;
        enable[q]     <= 1'b0;
      end else begin
        if (tail_hit[q]) queue_tail[q] <= {queue_tail[q][5] ^ tail_wrap, tail_low};
        if (fetch_port_hit[q]) fetch[q] <= fetch_value;
        if (enable_write && look_hit[q]) enable[q] <= write_value[0];
      end
    end
  end

  // Queues with entries for the consumer
  logic [63:0] work;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) work <= '0;
    else for (int q = 0; q < 64; q++) work[q] <= enable[q] && fetch[q] != queue_tail[q];
  end

  // POINTER COPIES
  // Fetch, tail and enable are also written through the same ports into 64-word
  // RAMs, for the status lookup and the scheduler's fetch read. The head is kept
  // only in its RAM, and the binding arrives through its own write port into one
  // more. Distributed RAM in the FPGA and flops in the ASIC, not a macro. They are
  // cleared in the 64 cycles after reset, while no port can write: no queue has
  // work or entries, lookups wait, and the connection manager binds no queue
  // before its own 64-cycle clear is over.
  logic       init_active;
  logic [5:0] init_queue;
  logic       head_load;
  logic       fetch_port_load;
  logic [5:0] head_address;
  logic [5:0] fetch_address;
  logic [5:0] tail_address;
  logic [5:0] enable_address;
  logic [5:0] bind_address;
  logic [5:0] fetch_read_queue;
  logic [5:0] fetch_read;
  logic       tail_top;
  logic [5:0] tail_old;
  logic [5:0] tail_new;
  logic [5:0] head_ram   [64];
  logic [5:0] fetch_ram  [64];
  logic [5:0] tail_ram   [64];
  logic       top_ram    [64];      // tail bit 5, read by the tail port
  logic       enable_ram [64];
  logic [8:0] bind_ram   [64];      // bound, lane, connection

  assign head_load        = free_valid || head_host;
  assign fetch_port_load  = fetch_load || fetch_host;
  assign head_address     = init_active ? init_queue : head_queue;
  assign fetch_address    = init_active ? init_queue : fetch_load ? fetch_queue : write_queue;
  assign tail_address     = init_active ? init_queue : tail_pick_queue;
  assign enable_address   = init_active ? init_queue : write_queue;
  assign bind_address     = init_active ? init_queue : bind_queue;
  assign fetch_read_queue = fetch_load ? fetch_queue : look_queue;
  assign fetch_read       = fetch_ram[fetch_read_queue];

  // The tail port reads the top bit of the queue it moves, so that the RAM takes
  // the whole count without a 64:1 choice of the tail flops.
  assign tail_top = top_ram[tail_pick_queue];
  assign tail_old = {tail_top, tail_pick_entry};
  assign tail_new = {tail_top ^ tail_wrap, tail_low};

  clear_count u_clear (.clk(clk), .rst_n(rst_n), .active(init_active), .index(init_queue));

  always_ff @(posedge clk) begin
    if (init_active || head_load) head_ram[head_address] <= init_active ? 6'd0 : head_value;
    if (init_active || fetch_port_load) fetch_ram[fetch_address] <= init_active ? 6'd0 : fetch_value;
    if (init_active || tail_go) begin
      tail_ram[tail_address] <= init_active ? 6'd0 : tail_new;
      top_ram[tail_address]  <= init_active ? 1'b0 : tail_new[5];
    end
    if (init_active || enable_write)
      enable_ram[enable_address] <= init_active ? 1'b0 : write_value[0];
    if (init_active || bind_we)
      bind_ram[bind_address] <= init_active ? 9'd0 : {bind_bound, bind_lane, bind_conn};
  end

  // Head stream to the lanes' copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) head_copy_we <= 1'b0;
    else head_copy_we <= head_load;
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_copy_queue <= head_queue;
      head_copy_value <= head_value;
    end
  end

  // Tail stream to the connection manager's copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) tail_copy_we <= 1'b0;
    else tail_copy_we <= tail_go;
  end

  always_ff @(posedge clk) begin
    if (tail_go) begin
      tail_copy_queue <= tail_pick_queue;
      tail_copy_value <= tail_new;
    end
  end

  // LOST MARKS
  // When the far side of the staging port goes into reset, every entry from the
  // head up to the tail has lost its slot data. The consumer looks up the mark
  // of the queue it frees through the status lookup: the entry is lost if the
  // mark is set and the entry is not the mark itself, and the mark is cleared
  // when the head reaches it. A host head write past the mark clears it too.
  //
  // The mark is the tail at the rise, kept lazily. A rise clears every queue's
  // taken bit, and the first tail write after it stores the old tail in the mark
  // RAM and sets the bit, so a queue without one still has its mark in its tail.
  // A tail write in the rise cycle itself stores its old tail too, whatever the
  // bit held, because the bit is from an older rise.
  logic        far_reset_seen;
  logic        far_reset_rise;
  logic        far_reset_rose;
  logic [63:0] lost_set;
  logic [63:0] mark_taken;
  logic        mark_write;
  logic [5:0]  mark_ram [64];
  logic        lost_clear_now;
  logic        free_read;
  logic        free_look;
  logic        free_lost;
  logic        free_clear;
  logic [5:0]  mark;
  logic [5:0]  pick_head;
  logic [5:0]  pick_fetch;
  logic [5:0]  pick_tail;
  logic        pick_enable;
  logic [8:0]  pick_bind;
  logic        pick_lost;
  logic        pick_taken;
  logic [5:0]  pick_mark;

  assign far_reset_rise = stg_far_reset && !far_reset_seen;
  assign mark_write     = tail_go && (far_reset_rise || !mark_taken[tail_pick_queue]);
  assign lost_clear_now = head_host && (head_write ? lost_clear : clear_wait);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_reset_seen <= 1'b0;
      far_reset_rose <= 1'b0;
      lost_set       <= '0;
      mark_taken     <= '0;
    end else begin
      far_reset_seen <= stg_far_reset;
      far_reset_rose <= far_reset_rise;
      for (int q = 0; q < 64; q++) begin
        if (far_reset_rise) lost_set[q] <= 1'b1;
        else if ((free_clear && free_hit[q]) || (lost_clear_now && look_hit[q]))
          lost_set[q] <= 1'b0;
        if (far_reset_rise) mark_taken[q] <= tail_hit[q];
        else if (tail_hit[q]) mark_taken[q] <= 1'b1;
      end
    end
  end

  // Read only while the taken bit is set, so it needs no clearing.
  always_ff @(posedge clk) begin
    if (mark_write) mark_ram[tail_pick_queue] <= tail_old;
  end

  // STATUS LOOKUP
  // One queue's status, for the register slave three cycles after it names the
  // queue, and for the consumer in the cycle after it frees an entry. Every
  // field is read in the cycle that the lookup is granted (the consumer's
  // free_look) from the RAM copies and, for the lost and taken bits, from a 64:1
  // choice of the flops, then registered once. The consumer names its queue one
  // hot, so it is encoded here. The register slave starts a lookup only when
  // neither the consumer nor the scheduler takes the read address or the fetch
  // RAM's read port in the next cycle.
  logic         look_req;
  logic [2:0]   look_pipe;
  logic         look_valid;
  qstat_t       look_stat;
  logic         pick_soon;
  logic [5:0]   free_code;
  logic [5:0]   read_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) look_pipe <= '0;
    else look_pipe <= {look_pipe[1:0],
                       look_req && look_pipe == 3'd0 && !free_read && !pick_soon && !init_active};
  end

  assign look_valid = look_pipe[2];

  always_ff @(posedge clk) begin
    look_hit <= one_hot(1'b1, look_queue);
  end

  always_comb begin
    free_code = '0;
    for (int q = 0; q < 64; q++) if (free_hit[q]) free_code = free_code | 6'(q);
  end

  assign read_queue = free_look ? free_code : look_queue;
  assign mark       = pick_taken ? pick_mark : pick_tail;
  assign free_lost  = pick_lost && free_position != mark;

  // A rise in the previous cycle set a new mark after the lookup was taken.
  assign free_clear = free_valid && !far_reset_rose &&
                      (free_position == mark || free_position + 6'd1 == mark);

  always_ff @(posedge clk) begin
    pick_head   <= head_ram[look_queue];
    pick_fetch  <= fetch_read;
    pick_tail   <= tail_ram[read_queue];
    pick_enable <= enable_ram[look_queue];
    pick_bind   <= bind_ram[look_queue];
    pick_lost   <= lost_set[read_queue];
    pick_taken  <= mark_taken[read_queue];
    pick_mark   <= mark_ram[read_queue];

    look_stat.head   <= pick_head;
    look_stat.tail   <= pick_tail;
    look_stat.fetch  <= pick_fetch;
    look_stat.enable <= pick_enable;
    look_stat.bound  <= pick_bind[8];
    look_stat.lane   <= pick_bind[7:6];
    look_stat.conn   <= pick_bind[5:0];
    look_stat.lost   <= pick_lost;
    look_stat.mark   <= mark;
  end

  // BLOCK RAMS
  logic [1:0]        rd_valid;
  logic [1:0][31:0]  rd_hit;
  logic [1:0][8:0]   rd_addr;
  logic [1:0][14:0]  rd_tag;
  logic [1:0]        ret_valid;
  logic [1:0][14:0]  ret_tag;
  logic [1:0][71:0]  ret_data;

  ring_array #(.TAG_W(15)) u_array (
    .clk       (clk),
    .rst_n     (rst_n),
    .wr_hit    (wr_hit),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_valid  (rd_valid),
    .rd_hit    (rd_hit),
    .rd_addr   (rd_addr),
    .rd_tag    (rd_tag),
    .ret_valid (ret_valid),
    .ret_tag   (ret_tag),
    .ret_data  (ret_data)
  );

  // SIDE TABLE
  logic [1:0]       side_rd_req;
  logic [1:0][10:0] side_rd_addr;
  logic [1:0]       side_rd_gnt;
  logic [1:0]       side_rd_valid;
  side_t            side_rd_data;

  ring_side #(.READERS(2)) u_side (
    .clk      (clk),
    .rst_n    (rst_n),
    .wr_req   (side_wr_req),
    .wr_addr  (side_wr_addr),
    .wr_data  (side_wr_data),
    .wr_gnt   (side_wr_gnt),
    .rd_req   (side_rd_req),
    .rd_addr  (side_rd_addr),
    .rd_gnt   (side_rd_gnt),
    .rd_valid (side_rd_valid),
    .rd_data  (side_rd_data)
  );

  // READ CHANNELS
  logic              host_req;
  logic [10:0]       host_slot;
  logic [2:0]        host_word;
  logic              host_done;
  logic [63:0]       host_data;
  logic              entry_valid;
  logic              entry_ready;
  centry_t           entry;
  logic [1:0]        ecc_corrected;
  logic [1:0]        ecc_uncorrectable;
  logic [1:0][13:0]  ecc_location;
  logic [1:0][7:0]   ecc_syndrome;

  ring_reader u_reader (
    .clk               (clk),
    .rst_n             (rst_n),
    .work              (work),
    .pick_soon         (pick_soon),
    .fetch_queue       (fetch_queue),
    .fetch_read        (fetch_read),
    .fetch_load        (fetch_load),
    .fetch_hit         (fetch_hit),
    .fetch_next        (fetch_next),
    .rd_valid          (rd_valid),
    .rd_hit            (rd_hit),
    .rd_addr           (rd_addr),
    .rd_tag            (rd_tag),
    .ret_valid         (ret_valid),
    .ret_tag           (ret_tag),
    .ret_data          (ret_data),
    .side_req          (side_rd_req[0]),
    .side_addr         (side_rd_addr[0]),
    .side_gnt          (side_rd_gnt[0]),
    .side_valid        (side_rd_valid[0]),
    .side_data         (side_rd_data),
    .host_req          (host_req),
    .host_slot         (host_slot),
    .host_word         (host_word),
    .host_done         (host_done),
    .host_data         (host_data),
    .out_valid         (entry_valid),
    .out_ready         (entry_ready),
    .out_entry         (entry),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .ecc_location      (ecc_location),
    .ecc_syndrome      (ecc_syndrome)
  );

  // CONSUMER
  logic        stat_req;
  logic [5:0]  stat_queue;
  logic        stat_valid;
  logic [31:0] stat_signature;
  logic [31:0] stat_consumed;
  logic        ev_mismatch;
  logic        ev_consumed;
  logic        ev_lost;
  logic        ev_head_refused;

  ring_consumer u_consumer (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (entry_valid),
    .in_ready       (entry_ready),
    .in_entry       (entry),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req            (req),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_kind       (rsp_kind),
    .rsp_tag        (rsp_tag),
    .rsp_data       (rsp_data),
    .rsp_last       (rsp_last),
    .rsp_abort      (rsp_abort),
    .free_valid     (free_valid),
    .free_hit       (free_hit),
    .free_queue     (free_queue),
    .free_position  (free_position),
    .free_read      (free_read),
    .free_look      (free_look),
    .free_lost      (free_lost),
    .stat_req       (stat_req),
    .stat_queue     (stat_queue),
    .stat_valid     (stat_valid),
    .stat_signature (stat_signature),
    .stat_consumed  (stat_consumed),
    .ev_mismatch    (ev_mismatch),
    .ev_consumed    (ev_consumed),
    .ev_lost        (ev_lost)
  );

  // REGISTER SLAVE

  ring_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .rb_req            (rb_req),
    .rb_we             (rb_we),
    .rb_addr           (rb_addr),
    .rb_wdata          (rb_wdata),
    .rb_ack            (rb_ack),
    .rb_rdata          (rb_rdata),
    .look_req          (look_req),
    .look_queue        (look_queue),
    .look_gnt          (look_pipe[0]),
    .look_valid        (look_valid),
    .look_stat         (look_stat),
    .host_req          (host_req),
    .host_slot         (host_slot),
    .host_word         (host_word),
    .host_done         (host_done),
    .host_data         (host_data),
    .busy              (busy),
    .busy_slot         (busy_slot),
    .side_req          (side_rd_req[1]),
    .side_addr         (side_rd_addr[1]),
    .side_gnt          (side_rd_gnt[1]),
    .side_valid        (side_rd_valid[1]),
    .side_data         (side_rd_data),
    .stat_req          (stat_req),
    .stat_queue        (stat_queue),
    .stat_valid        (stat_valid),
    .stat_signature    (stat_signature),
    .stat_consumed     (stat_consumed),
    .head_write        (head_write),
    .lost_clear        (lost_clear),
    .enable_write      (enable_write),
    .write_queue       (write_queue),
    .write_value       (write_value),
    .ev_head_refused   (ev_head_refused),
    .inj_arm           (inj_arm),
    .inj_queue         (inj_queue),
    .inj_word          (inj_word),
    .inj_mask          (inj_mask),
    .inj_take          (inj_take),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .ecc_location      (ecc_location),
    .ecc_syndrome      (ecc_syndrome)
  );

  // EVENTS
  // Both read channels can report an ECC event in one cycle, so each kind is
  // counted into a pending total and issued one pulse a cycle.
  logic [7:0] pending_corrected;
  logic [7:0] pending_uncorrectable;
  logic [1:0] new_corrected;
  logic [1:0] new_uncorrectable;

  function automatic logic [7:0] sat_add(input logic [7:0] pending, input logic [1:0] add);
    logic [8:0] sum;
    sum = {1'b0, pending} + 9'(add) - ((pending != '0) ? 9'd1 : 9'd0);
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  assign new_corrected     = 2'(ecc_corrected[0]) + 2'(ecc_corrected[1]);
  assign new_uncorrectable = 2'(ecc_uncorrectable[0]) + 2'(ecc_uncorrectable[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_corrected     <= '0;
      pending_uncorrectable <= '0;
      events                <= '0;
    end else begin
      events <= '0;
      events[EV_CORRECTED]     <= pending_corrected != '0;
      events[EV_UNCORRECTABLE] <= pending_uncorrectable != '0;
      events[EV_CRC_MISMATCH]  <= ev_mismatch;
      events[EV_CONSUMED]      <= ev_consumed;
      events[EV_HEAD_REFUSED]  <= ev_head_refused;
      events[EV_LOST_CONSUMED] <= ev_lost;
      pending_corrected     <= sat_add(pending_corrected, new_corrected);
      pending_uncorrectable <= sat_add(pending_uncorrectable, new_uncorrectable);
    end
  end

`ifndef SYNTHESIS
  bit reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk or negedge rst_n) if (!rst_n) reset_seen <= 1'b1;

  for (genvar q = 0; q < 64; q++) begin : g_copy_check
    always_ff @(posedge clk or negedge rst_n) begin
      if (rst_n && reset_seen && !init_active &&
          (fetch_ram[q] != fetch[q] ||
           tail_ram[q] != queue_tail[q] || top_ram[q] != queue_tail[q][5] ||
           enable_ram[q] != enable[q]))
        $error("ring_mgr: RAM copy of queue %0d differs from its pointers", q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && reset_seen && head_copy_we && head_ram[head_copy_queue] != head_copy_value)
      $error("ring_mgr: head stream sends %0d for queue %0d, its head is %0d",
             head_copy_value, head_copy_queue, head_ram[head_copy_queue]);
  end

  // Cycle in which each queue's copy last read unbound for the first time
  longint cycle;
  longint unbound_at [64];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
      for (int q = 0; q < 64; q++) unbound_at[q] <= 0;
    end else begin
      cycle <= cycle + 1;
      if (bind_we && !bind_bound && bind_ram[bind_queue][8]) unbound_at[bind_queue] <= cycle + 1;
    end
  end

  // Each queue's tail at the last rise, against which the lazy mark is checked
  // whenever a lookup finds the lost bit set
  logic [63:0][5:0] lost_mark;
  logic [5:0]       mark_now;

  always_ff @(posedge clk) begin
    if (far_reset_rise) lost_mark <= queue_tail;
  end

  assign mark_now = mark_taken[read_queue] ? mark_ram[read_queue] : tail_ram[read_queue];

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && reset_seen && (look_pipe[0] || free_look) && lost_set[read_queue] &&
        mark_now != lost_mark[read_queue])
      $error("ring_mgr: lost mark of queue %0d is %0d, tail at the rise was %0d",
             read_queue, mark_now, lost_mark[read_queue]);
  end

  function automatic logic [5:0] head_of(input logic [63:0] hit);
    logic [5:0] value;
    value = '0;
    for (int q = 0; q < 64; q++) if (hit[q]) value = head_ram[q];
    return value;
  endfunction

  function automatic logic [5:0] fetch_of(input logic [63:0] hit);
    logic [5:0] value;
    value = '0;
    for (int q = 0; q < 64; q++) if (hit[q]) value = fetch[q];
    return value;
  endfunction

  // Queue written this cycle, and by which bus
  logic [63:0] written;
  logic [63:0] written_bus;
  logic [63:0] owner_bus;

  for (genvar q = 0; q < 64; q++) begin : g_written
    assign written[q]     = (wr_hit[0][q / 2] && wr_addr[0][8] == 1'(q % 2)) ||
                            (wr_hit[1][q / 2] && wr_addr[1][8] == 1'(q % 2));
    assign written_bus[q] = !(wr_hit[0][q / 2] && wr_addr[0][8] == 1'(q % 2));
    assign owner_bus[q]   = bind_ram[q][7];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && reset_seen) begin
      begin
        logic [5:0] tail;
        logic [5:0] head;
        tail = queue_tail[tail_pick_queue];
        head = head_ram[tail_pick_queue];
        if (tail_go && tail_pick_entry != tail[4:0])
          $error("ring_mgr: entry %0d of queue %0d posted, tail is %0d",
                 tail_pick_entry, tail_pick_queue, tail);
        if (tail_go && 6'(tail - head) >= 6'd32)
          $error("ring_mgr: post into full queue %0d", tail_pick_queue);
        if (tail_wait && tail_inc != 2'b00)
          $error("ring_mgr: a bus moves a tail while the other waits");
        if (free_valid && free_position != head_of(free_hit))
          $error("ring_mgr: a queue frees position %0d, its head is %0d",
                 free_position, head_of(free_hit));
        if (free_look && look_pipe[0])
          $error("ring_mgr: consumer and register slave take the lookup together");
        if (fetch_load && look_pipe[0])
          $error("ring_mgr: scheduler and register slave read the fetch RAM together");
        if (init_active && (head_load || fetch_port_load || tail_go || enable_write || bind_we))
          $error("ring_mgr: pointer or binding port written while the RAM copies are cleared");
        if (free_look && free_hit != one_hot(1'b1, free_code))
          $error("ring_mgr: consumer frees a queue that is not one hot");

        // A tail that moves 7 or more cycles after its queue was unbound could be
        // missed by an OPEN of the queue, which samples the tail through the copy.
        if (!init_active && tail_go && !bind_ram[tail_pick_queue][8] &&
            cycle - unbound_at[tail_pick_queue] >= 7)
          $error("ring_mgr: tail of queue %0d moves %0d cycles after it was unbound",
                 tail_pick_queue, cycle - unbound_at[tail_pick_queue]);

        if (fetch_load && fetch_next != 6'(fetch_of(fetch_hit) + 1))
          $error("ring_mgr: fetch load of %0d does not follow the pointer", fetch_next);
        if (head_write && look_hit != one_hot(1'b1, write_queue))
          $error("ring_mgr: head write to queue %0d, lookup names another", write_queue);
        if ((head_write && (head_host_wait || fetch_host_wait)) ||
            (head_host_wait && free_valid) || (fetch_host_wait && fetch_load))
          $error("ring_mgr: host head write waits more than a cycle");
      end
      if ((wr_hit[0] & wr_hit[1]) != '0) $error("ring_mgr: both buses write one pair");
      if ((written & (owner_bus ^ written_bus)) != '0)
          $error("ring_mgr: a queue is written by the bus of another lane");
    end
  end
`endif

  logic unused;
  assign unused = wready;

endmodule
