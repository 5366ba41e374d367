// Ring reads: entry scheduler, two 72-bit read channels, host word reads, SECDED correction, SQE CRC.
module ring_reader
  import ring_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [63:0]       work,          // queues with entries to fetch
  output logic              pick_soon,     // a pick this cycle, a fetch read in the next
  output logic [5:0]        fetch_queue,
  input  logic [5:0]        fetch_read,    // next position to fetch of fetch_queue
  output logic              fetch_load,
  output logic [63:0]       fetch_hit,     // one-hot queue of the load
  output logic [5:0]        fetch_next,

  output logic [1:0]        rd_valid,
  output logic [1:0][31:0]  rd_hit,
  output logic [1:0][8:0]   rd_addr,
  output logic [1:0][14:0]  rd_tag,
  input  logic [1:0]        ret_valid,
  input  logic [1:0][14:0]  ret_tag,
  input  logic [1:0][71:0]  ret_data,

  output logic              side_req,
  output logic [10:0]       side_addr,
  input  logic              side_gnt,
  input  logic              side_valid,
  input  side_t             side_data,

  input  logic              host_req,      // held until host_done
  input  logic [10:0]       host_slot,
  input  logic [2:0]        host_word,
  output logic              host_done,
  output logic [63:0]       host_data,

  output logic              out_valid,
  input  logic              out_ready,
  output centry_t           out_entry,

  output logic [1:0]        ecc_corrected,
  output logic [1:0]        ecc_uncorrectable,
  output logic [1:0][13:0]  ecc_location,  // queue, entry, word
  output logic [1:0][7:0]   ecc_syndrome
);

  localparam int PICKS    = 4;             // entries picked and not yet taken by a channel
  localparam int CAPACITY = 3;             // entries of one channel from take to hand-over
  localparam int T_HOST   = 14;            // tag: host flag, queue, entry, word

  typedef struct packed {
    logic [5:0]  queue_id;
    logic [5:0]  position;
  } pick_t;

  typedef struct packed {
    logic [13:0] dlen;
    logic [31:0] dcrc;
  } lengths_t;

  typedef struct packed {
    logic  channel;
    pick_t pick;
  } order_t;

  // SCHEDULER
  // Round robin over the pairs with work, starting after the pair of the previous
  // pick, so that the two channels, which take picks in turn, seldom meet in one
  // pair. Within a pair the lower queue goes first, except in the previous pick's
  // own pair, where the other queue goes first. This is the queue round robin
  // that skips the previous pick's pair while another pair has work, computed on
  // 32 pairs instead of 64 queues.
  (* fsm_encoding = "none" *) logic [5:0] last_queue;
  logic [4:0]  last_pair;
  logic [31:0] pair_work;
  logic [31:0] pair_above;
  logic [31:0] candidates;             // registered, from work and the previous pick
  logic [31:0] upper;                  // registered: the pair's upper queue goes first
  logic [31:0] lowest;
  logic [63:0] pick_hit;
  logic [5:0]  pick_index;
  logic [1:0]  gap;
  logic [2:0]  picks_open;             // picked, side entry not yet returned
  logic [2:0]  pick_count;
  logic        can_pick;
  logic        picked;
  logic [5:0]  picked_queue;
  logic        entry_valid;
  logic [5:0]  entry_position;

  // Pairs above the previous pick's pair, from two masks rather than 32 comparators
  logic [3:0] high_above;
  logic [3:0] high_equal;
  logic [7:0] low_above;

  assign last_pair  = last_queue[5:1];
  assign high_above = 4'hE << last_pair[4:3];
  assign high_equal = 4'h1 << last_pair[4:3];
  assign low_above  = 8'hFE << last_pair[2:0];

  for (genvar j = 0; j < 32; j++) begin : g_pair
    assign pair_work[j]    = work[2*j] || work[2*j + 1];
    assign pair_above[j]   = high_above[j / 8] || (high_equal[j / 8] && low_above[j % 8]);
    assign pick_hit[2*j]     = lowest[j] && !upper[j];
    assign pick_hit[2*j + 1] = lowest[j] && upper[j];
  end

  assign lowest = candidates & (~candidates + 32'd1);

  always_comb begin
    pick_index = {5'd0, (lowest & upper) != '0};
    for (int j = 0; j < 32; j++)
      if (lowest[j]) pick_index[5:1] |= 5'(j);
  end

  // The work vector follows a fetch load three cycles later, hence the gap.
  assign can_pick = gap == 2'd0 && candidates != '0 && !entry_valid &&
                    {1'b0, picks_open} + {1'b0, pick_count} < 4'(PICKS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_queue  <= 6'd63;
      candidates  <= '0;
      upper       <= '0;
      gap         <= 2'd0;
      picks_open  <= 3'd0;
      picked      <= 1'b0;
      fetch_hit   <= '0;
      entry_valid <= 1'b0;
    end else begin
      if ((pair_work & pair_above) != '0) candidates <= pair_work & pair_above;
      else candidates <= pair_work;
      for (int j = 0; j < 32; j++)
        upper[j] <= (5'(j) == last_pair && !last_queue[0]) ? work[2*j + 1] : !work[2*j];

      picked    <= can_pick;
      fetch_hit <= can_pick ? pick_hit : 64'd0;
      if (can_pick) begin
        last_queue <= pick_index;
        gap        <= 2'd3;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
      picks_open <= picks_open + (can_pick ? 3'd1 : 3'd0) - (side_valid ? 3'd1 : 3'd0);

      if (picked) entry_valid <= 1'b1;
      else if (side_gnt) entry_valid <= 1'b0;
    end
  end

  // The picked queue's fetch pointer is read in the next cycle and written back
  // one higher.
  always_ff @(posedge clk) begin
    if (can_pick) picked_queue <= pick_index;
    if (picked) entry_position <= fetch_read;
  end

  assign pick_soon   = can_pick;
  assign fetch_queue = picked_queue;
  assign fetch_load  = picked;
  assign fetch_next  = fetch_read + 6'd1;

  // SIDE ENTRIES
  logic [11:0] wait_slot;
  logic        unused_wait_empty;
  logic        unused_wait_full;
  logic [1:0]  unused_wait_count;

  assign side_req        = entry_valid;
  assign side_addr       = {picked_queue, entry_position[4:0]};

  ring_fifo #(.WIDTH(12), .DEPTH(2)) u_wait (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (side_req && side_gnt),
    .push_data ({picked_queue, entry_position}),
    .pop       (side_valid),
    .empty     (unused_wait_empty),
    .full      (unused_wait_full),
    .count     (unused_wait_count),
    .head      (wait_slot)
  );

  pick_t pick_new;
  pick_t pick_head;
  logic  pick_empty;
  logic  unused_pick_full;
  logic  pick_pop;

  assign pick_new.queue_id = wait_slot[11:6];
  assign pick_new.position = wait_slot[5:0];

  ring_fifo #(.WIDTH($bits(pick_t)), .DEPTH(PICKS)) u_picks (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (side_valid),
    .push_data (pick_new),
    .pop       (pick_pop),
    .empty     (pick_empty),
    .full      (unused_pick_full),
    .count     (pick_count),
    .head      (pick_head)
  );

  // CHANNEL TAKE
  // A free channel takes the next pick, channel 0 first. The order FIFO keeps
  // the pick order, which is ring order within each queue.
  logic [1:0]       active;
  logic [1:0][5:0]  cur_queue;
  logic [1:0][4:0]  cur_entry;
  logic [1:0][2:0]  cur_word;
  logic [1:0][1:0]  inflight;          // taken, SQE CRC not yet pushed
  logic [1:0][1:0]  result_count;
  logic [1:0]       result_push;
  logic [1:0]       can_take;
  logic [1:0]       take;
  logic             order_full;

  for (genvar c = 0; c < 2; c++) begin : g_can
    assign can_take[c] = !active[c] && {1'b0, inflight[c]} + {1'b0, result_count[c]} < 3'(CAPACITY);
  end

  assign take[0]  = !pick_empty && !order_full && can_take[0];
  assign take[1]  = !pick_empty && !order_full && can_take[1] && !can_take[0];
  assign pick_pop = take != 2'b00;

  order_t      order_new;
  order_t      order_head;
  logic        order_empty;
  logic [2:0]  unused_order_count;
  logic        order_pop;

  assign order_new.channel = take[1];
  assign order_new.pick    = pick_head;

  ring_fifo #(.WIDTH($bits(order_t)), .DEPTH(2 * CAPACITY)) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (pick_pop),
    .push_data (order_new),
    .pop       (order_pop),
    .empty     (order_empty),
    .full      (order_full),
    .count     (unused_order_count),
    .head      (order_head)
  );

  // Lengths and data CRCs go from the side entry straight to the hand-over, in
  // pick order like the two FIFOs above, which then hold only queue and position.
  lengths_t    lengths_new;
  lengths_t    lengths_head;
  logic        unused_lengths_empty;
  logic        unused_lengths_full;
  logic [3:0]  unused_lengths_count;

  assign lengths_new.dlen = side_data.dlen;
  assign lengths_new.dcrc = side_data.dcrc;

  ring_fifo #(.WIDTH($bits(lengths_t)), .DEPTH(PICKS + 2 * CAPACITY)) u_lengths (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (side_valid),
    .push_data (lengths_new),
    .pop       (order_pop),
    .empty     (unused_lengths_empty),
    .full      (unused_lengths_full),
    .count     (unused_lengths_count),
    .head      (lengths_head)
  );

  // READ ISSUE
  // Channel 1 also carries host reads, ahead of its own entry. The array has one
  // read port a bank (pair number mod 8), so when both channels want one bank,
  // channel 0 reads and channel 1 waits a cycle, and after a wait channel 1 goes
  // first, so that neither can be held for long.
  logic        host_pending;
  logic        host_issued;
  logic [1:0]  want;
  logic [1:0][4:0] want_pair;
  logic        clash;
  logic        favour;
  logic [1:0]  go;

  assign host_pending = host_req && !host_issued;
  assign want[0]      = active[0];
  assign want[1]      = host_pending || active[1];
  assign want_pair[0] = cur_queue[0][5:1];
  assign want_pair[1] = host_pending ? host_slot[10:6] : cur_queue[1][5:1];
  assign clash        = want == 2'b11 && want_pair[0][2:0] == want_pair[1][2:0];
  assign go[0]        = want[0] && !(clash && favour);
  assign go[1]        = want[1] && !(clash && !favour);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      favour      <= 1'b0;
      host_issued <= 1'b0;
    end else begin
      favour <= clash && !favour;
      if (go[1] && host_pending) host_issued <= 1'b1;
      if (!host_req) host_issued <= 1'b0;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_issue
    logic host_here;                   // this cycle's read is the host's

    assign host_here = c == 1 && host_pending;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active[c]   <= 1'b0;
        cur_word[c] <= 3'd0;
        inflight[c] <= 2'd0;
        rd_valid[c] <= 1'b0;
        rd_hit[c]   <= '0;
      end else begin
        rd_valid[c] <= go[c];
        rd_hit[c]   <= go[c] ? 32'd1 << want_pair[c] : 32'd0;
        inflight[c] <= inflight[c] + (take[c] ? 2'd1 : 2'd0) - (result_push[c] ? 2'd1 : 2'd0);
        if (go[c] && !host_here) begin
          cur_word[c] <= cur_word[c] + 3'd1;
          if (cur_word[c] == 3'd7) active[c] <= 1'b0;
        end
        if (take[c]) begin
          active[c]   <= 1'b1;
          cur_word[c] <= 3'd0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take[c]) begin
        cur_queue[c] <= pick_head.queue_id;
        cur_entry[c] <= pick_head.position[4:0];
      end
      if (host_here) begin
        rd_addr[c] <= {host_slot[5:0], host_word};
        rd_tag[c]  <= {1'b1, host_slot, host_word};
      end else begin
        rd_addr[c] <= {cur_queue[c][0], cur_entry[c], cur_word[c]};
        rd_tag[c]  <= {1'b0, cur_queue[c], cur_entry[c], cur_word[c]};
      end
    end
  end

  // SECDED DECODE, SQE CRC AND RESULTS
  logic [1:0]       syn_valid;
  logic [1:0][7:0]  syn;
  logic [1:0][63:0] syn_data;
  logic [1:0][14:0] syn_tag;
  logic [1:0]       word_valid;
  logic [1:0][63:0] word_data;
  logic [1:0][14:0] word_tag;
  logic [1:0][31:0] sqe_crc;
  logic [1:0][31:0] result_head;
  logic [1:0]       result_empty;
  logic [1:0]       result_pop;

  for (genvar c = 0; c < 2; c++) begin : g_decode
    logic [63:0] flip;
    logic        data_hit;
    logic        check_hit;
    logic        single;
    logic        consumer_word;
    logic        unused_result_full;

    always_comb begin
      for (int i = 0; i < 64; i++) flip[i] = syn[c] == ECC_COL[8*i +: 8];
    end

    assign data_hit      = flip != '0;
    assign check_hit     = syn[c] != 8'd0 && (syn[c] & (syn[c] - 8'd1)) == 8'd0;
    assign single        = ^syn[c] && (data_hit || check_hit);
    assign consumer_word = word_valid[c] && !word_tag[c][T_HOST];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        syn_valid[c]         <= 1'b0;
        word_valid[c]        <= 1'b0;
        ecc_corrected[c]     <= 1'b0;
        ecc_uncorrectable[c] <= 1'b0;
        result_push[c]       <= 1'b0;
      end else begin
        syn_valid[c]         <= ret_valid[c];
        word_valid[c]        <= syn_valid[c];
        ecc_corrected[c]     <= syn_valid[c] && syn[c] != 8'd0 && single;
        ecc_uncorrectable[c] <= syn_valid[c] && syn[c] != 8'd0 && !single;
        result_push[c]       <= consumer_word && word_tag[c][2:0] == 3'd7;
      end
    end

    always_ff @(posedge clk) begin
      syn[c]          <= ecc_check(ret_data[c][63:0]) ^ ret_data[c][71:64];
      syn_data[c]     <= ret_data[c][63:0];
      syn_tag[c]      <= ret_tag[c];
      word_data[c]    <= syn_data[c] ^ flip;
      word_tag[c]     <= syn_tag[c];
      ecc_location[c] <= syn_tag[c][13:0];
      ecc_syndrome[c] <= syn[c];
      if (consumer_word)
        sqe_crc[c] <= crc_update8((word_tag[c][2:0] == 3'd0) ? 32'd0 : sqe_crc[c], word_data[c]);
    end

    ring_fifo #(.WIDTH(32), .DEPTH(CAPACITY)) u_result (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (result_push[c]),
      .push_data (sqe_crc[c]),
      .pop       (result_pop[c]),
      .empty     (result_empty[c]),
      .full      (unused_result_full),
      .count     (result_count[c]),
      .head      (result_head[c])
    );
  end

  // HOST WORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) host_done <= 1'b0;
    else host_done <= word_valid[1] && word_tag[1][T_HOST];
  end

  always_ff @(posedge clk) begin
    if (word_valid[1] && word_tag[1][T_HOST]) host_data <= word_data[1];
  end

  // HAND-OVER IN PICK ORDER
  assign out_valid           = !order_empty && !result_empty[order_head.channel];
  assign order_pop           = out_valid && out_ready;
  assign result_pop[0]       = order_pop && !order_head.channel;
  assign result_pop[1]       = order_pop && order_head.channel;
  assign out_entry.queue_id  = order_head.pick.queue_id;
  assign out_entry.position  = order_head.pick.position;
  assign out_entry.dlen      = lengths_head.dlen;
  assign out_entry.dcrc      = lengths_head.dcrc;
  assign out_entry.sqe_crc   = result_head[order_head.channel];

  logic unused;
  assign unused = ^{side_data.conn, side_data.hdgst, side_data.ddgst};

`ifndef SYNTHESIS
  bit reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk or negedge rst_n) if (!rst_n) reset_seen <= 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && reset_seen) begin
      if ((result_push[0] && inflight[0] == 2'd0) || (result_push[1] && inflight[1] == 2'd0))
        $error("ring_reader: a channel finished an entry it did not take");
      if (word_valid[0] && word_tag[0][T_HOST])
        $error("ring_reader: host word on channel 0");
      if (go[0] && go[1] && want_pair[0][2:0] == want_pair[1][2:0])
        $error("ring_reader: both channels read bank %0d", want_pair[0][2:0]);
    end
  end
`endif

endmodule
