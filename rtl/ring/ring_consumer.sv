// Ring consumer: staged data reads, data CRC check, queue signature and entry release.
module ring_consumer
  import nvt_pkg::*;
  import ring_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  output logic              in_ready,
  input  centry_t           in_entry,

  output logic              req_valid,
  input  logic              req_ready,
  output stg_req_t          req,

  input  logic              rsp_valid,
  output logic              rsp_ready,
  input  logic [1:0]        rsp_kind,
  input  logic [3:0]        rsp_tag,
  input  logic [127:0]      rsp_data,
  input  logic              rsp_last,
  input  logic              rsp_abort,

  output logic              free_valid,
  output logic [63:0]       free_hit,      // one-hot queue of the entry being freed
  output logic [5:0]        free_queue,
  output logic [5:0]        free_position,
  output logic              free_read,     // the freed queue's status is copied next cycle
  output logic              free_look,     // and this cycle
  input  logic              free_lost,     // with free_valid: the entry lies before its lost mark

  input  logic              stat_req,      // held until stat_valid
  input  logic [5:0]        stat_queue,
  output logic              stat_valid,
  output logic [31:0]       stat_signature,
  output logic [31:0]       stat_consumed,

  output logic              ev_mismatch,
  output logic              ev_consumed,
  output logic              ev_lost
);

  localparam int MAX_OUTSTANDING = 8;      // staging reads of 256 bytes in flight
  localparam int INFLIGHT_DEPTH  = 8;      // entries between request and completion
  localparam int DONE_DEPTH      = 8;

  typedef struct packed {
    centry_t    entry;
    logic [9:0] words;
  } flight_t;

  typedef struct packed {
    logic [5:0]  queue_id;
    logic [5:0]  position;
    logic [13:0] dlen;
    logic [31:0] dcrc;
    logic [31:0] sqe_crc;
    logic        crc_bad;
    logic        aborted;
  } done_t;

  // ENTRY INTAKE
  logic        flight_full;
  logic        flight_empty;
  flight_t     flight_head;
  flight_t     flight_new;
  logic        flight_pop;
  logic [3:0]  unused_flight_count;

  logic        cur_valid;
  logic [5:0]  cur_queue;
  logic [4:0]  cur_entry;
  logic [9:0]  cur_words;
  logic [4:0]  cur_chunk;
  logic [4:0]  outstanding;
  logic [3:0]  next_tag;
  logic        req_load;
  logic        rsp_take;
  logic [9:0]  in_words;
  logic        in_take;

  // A data entry stays here until all its reads are issued.
  assign in_ready         = !cur_valid && !flight_full;
  assign in_take          = in_valid && in_ready;
  assign in_words         = 10'((15 + int'(in_entry.dlen)) >> 4);
  assign flight_new.entry = in_entry;
  assign flight_new.words = in_words;

  ring_fifo #(.WIDTH($bits(flight_t)), .DEPTH(INFLIGHT_DEPTH)) u_flight (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (in_take),
    .push_data (flight_new),
    .pop       (flight_pop),
    .empty     (flight_empty),
    .full      (flight_full),
    .count     (unused_flight_count),
    .head      (flight_head)
  );

  // STAGING REQUESTS
  assign req_load = cur_valid && (!req_valid || req_ready) &&
                    outstanding < 5'(MAX_OUTSTANDING);
  assign rsp_take = rsp_valid && rsp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid   <= 1'b0;
      req_valid   <= 1'b0;
      outstanding <= '0;
      next_tag    <= '0;
    end else begin
      outstanding <= outstanding + (req_load ? 5'd1 : 5'd0) -
                     ((rsp_take && rsp_last) ? 5'd1 : 5'd0);
      if (in_take) cur_valid <= in_words != '0;
      if (req_load) begin
        req_valid <= 1'b1;
        next_tag  <= next_tag + 4'd1;
        if (cur_words <= 10'd16) cur_valid <= 1'b0;
      end else if (req_ready) begin
        req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      cur_queue <= in_entry.queue_id;
      cur_entry <= in_entry.position[4:0];
      cur_words <= in_words;
      cur_chunk <= '0;
    end
    if (req_load) begin
      req.write    <= 1'b0;
      req.addr     <= slot_addr(cur_queue, cur_entry) | {12'd0, cur_chunk, 8'd0};
      req.words_m1 <= (cur_words >= 10'd16) ? 5'd15 : 5'(cur_words - 10'd1);
      req.tag      <= next_tag;
      cur_words    <= (cur_words >= 10'd16) ? cur_words - 10'd16 : 10'd0;
      cur_chunk    <= cur_chunk + 5'd1;
    end
  end

  // RESPONSE ITEMS
  // Every data word, and a marker for each entry without data, flows through the
  // realignment and CRC stages in entry order.
  logic        act;
  logic        act_first;
  logic [9:0]  act_words;
  logic [3:0]  act_pad;
  centry_t     act_entry;
  logic [3:0]  done_count;
  logic        room;
  logic        emit_zero;
  logic        emit_data;

  assign room       = done_count <= 4'(DONE_DEPTH - 5);
  assign flight_pop = !act && !flight_empty && room;
  assign rsp_ready  = act && act_words != '0 && room;
  assign emit_zero  = act && act_words == '0 && room;
  assign emit_data  = rsp_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act <= 1'b0;
    end else begin
      if (flight_pop) act <= 1'b1;
      else if (emit_zero || (emit_data && act_words == 10'd1)) act <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (flight_pop) begin
      act_entry <= flight_head.entry;
      act_words <= flight_head.words;
      act_pad   <= 4'(5'd16 - {1'b0, flight_head.entry.dlen[3:0]});
      act_first <= 1'b1;
    end else if (emit_data) begin
      act_words <= act_words - 10'd1;
      act_first <= 1'b0;
    end
  end

  // Stage 1: captured item
  logic          s1_valid;
  logic          s1_first;
  logic          s1_last;
  logic          s1_zero;
  logic          s1_abort;
  logic [127:0]  s1_data;
  logic [3:0]    s1_pad;
  centry_t       s1_entry;

  // Stage 2: coarse realignment
  logic          s2_valid;
  logic          s2_first;
  logic          s2_last;
  logic          s2_zero;
  logic          s2_abort;
  logic [18:0][7:0] s2_bytes;
  logic [3:0]    s2_pad;
  centry_t       s2_entry;
  logic [119:0]  previous;       // bytes 1 to 15 of the previous word

  // Stage 3: fine realignment
  logic          s3_valid;
  logic          s3_first;
  logic          s3_last;
  logic          s3_zero;
  logic          s3_abort;
  logic [127:0]  s3_data;
  logic [3:0]    s3_pad;
  centry_t       s3_entry;

  // Stage 4: CRC register
  logic          s4_done;
  logic          s4_zero;
  centry_t       s4_entry;
  logic [31:0]   data_crc;
  logic          abort_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_done  <= 1'b0;
    end else begin
      s1_valid <= emit_zero || emit_data;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_done  <= s3_valid && s3_last;
    end
  end

  // The pad count z puts z zero bytes ahead of the data, so the last byte of the
  // entry ends a 16-byte word and the CRC starts from PAD_INIT[z] instead. Each
  // bit of z is a level of 2:1 byte choices, which maps to about 600 LUTs where
  // two levels of 4:1 choices took about 990.
  logic [30:0][7:0] joined;
  logic [22:0][7:0] by_eight;
  logic [16:0][7:0] by_two;

  assign joined = {s1_data, s1_first ? 120'd0 : previous};

  for (genvar i = 0; i < 23; i++) begin : g_by_eight
    assign by_eight[i] = s1_pad[3] ? joined[i] : joined[i + 8];
  end

  for (genvar i = 0; i < 17; i++) begin : g_by_two
    assign by_two[i] = s2_pad[1] ? s2_bytes[i] : s2_bytes[i + 2];
  end

  always_ff @(posedge clk) begin
    s1_first <= act_first;
    s1_last  <= emit_zero || act_words == 10'd1;
    s1_zero  <= emit_zero;
    s1_abort <= emit_data && rsp_abort;
    s1_data  <= rsp_data;
    s1_pad   <= act_pad;
    s1_entry <= act_entry;

    if (s1_valid && !s1_zero) previous <= s1_data[127:8];
    for (int m = 0; m < 19; m++) s2_bytes[m] <= s1_pad[2] ? by_eight[m] : by_eight[m + 4];
    s2_first <= s1_first;
    s2_last  <= s1_last;
    s2_zero  <= s1_zero;
    s2_abort <= s1_abort;
    s2_pad   <= s1_pad;
    s2_entry <= s1_entry;

    for (int k = 0; k < 16; k++) s3_data[8*k +: 8] <= s2_pad[0] ? by_two[k] : by_two[k + 1];
    s3_first <= s2_first;
    s3_last  <= s2_last;
    s3_zero  <= s2_zero;
    s3_abort <= s2_abort;
    s3_pad   <= s2_pad;
    s3_entry <= s2_entry;

    if (s3_valid && !s3_zero)
      data_crc <= crc_update16(s3_first ? PAD_INIT[32*s3_pad +: 32] : data_crc, s3_data);
    if (s3_valid) abort_seen <= (s3_first ? 1'b0 : abort_seen) | s3_abort;
    s4_zero  <= s3_zero;
    s4_entry <= s3_entry;
  end

  // COMPLETION
  done_t  done_new;
  done_t  done_head;
  logic   done_empty;
  logic   done_pop;
  logic [31:0] computed;
  logic        unused_done_full;

  assign computed          = s4_zero ? 32'd0 : ~data_crc;
  assign done_new.queue_id = s4_entry.queue_id;
  assign done_new.position = s4_entry.position;
  assign done_new.dlen     = s4_entry.dlen;
  assign done_new.dcrc     = s4_entry.dcrc;
  assign done_new.sqe_crc  = s4_entry.sqe_crc;
  assign done_new.aborted  = !s4_zero && abort_seen;
  assign done_new.crc_bad  = computed != s4_entry.dcrc;

  ring_fifo #(.WIDTH($bits(done_t)), .DEPTH(DONE_DEPTH)) u_done (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (s4_done),
    .push_data (done_new),
    .pop       (done_pop),
    .empty     (done_empty),
    .full      (unused_done_full),
    .count     (done_count),
    .head      (done_head)
  );

  // SIGNATURE AND CONSUMED COUNT
  // Each queue's signature continues from its previous value: the SQE's CRC from a
  // zero register plus the previous value advanced over 64 zero bytes.
  typedef enum logic [1:0] {
    ACC_IDLE,
    ACC_READ,
    ACC_CALC,
    ACC_HOST
  } acc_state_e;

  acc_state_e  acc_state;
  logic        init_active;
  logic [5:0]  init_queue;
  logic        stats_we;
  logic [5:0]  stats_waddr;
  logic [63:0] stats_wdata;
  logic        stats_re;
  logic [5:0]  stats_raddr;
  logic [63:0] stats_rdata;
  logic [31:0] partial;
  logic [31:0] count_next;
  logic [31:0] signature_next;

  // The entry being freed is the head of its queue, since each queue is freed in
  // ring order. Its queue's lost mark is looked up at the free itself, because a
  // far-side reset may come while the entry's reads run.
  logic free_aborted;
  logic free_crc_bad;
  logic entry_lost;

  assign entry_lost     = free_aborted || free_lost;
  assign free_read      = acc_state == ACC_READ;
  assign free_look      = acc_state == ACC_CALC;
  assign signature_next = ~crc_update6(partial, {done_head.dcrc, 2'b00, done_head.dlen});

  always_comb begin
    stats_we    = 1'b0;
    stats_waddr = done_head.queue_id;
    stats_wdata = {count_next, signature_next};
    stats_re    = 1'b0;
    stats_raddr = done_head.queue_id;
    if (init_active) begin
      stats_we    = 1'b1;
      stats_waddr = init_queue;
      stats_wdata = '0;
    end else if (acc_state == ACC_IDLE && stat_req) begin
      stats_re    = 1'b1;
      stats_raddr = stat_queue;
    end else if (acc_state == ACC_IDLE && !done_empty) begin
      stats_re    = 1'b1;
    end else if (acc_state == ACC_CALC) begin
      stats_we    = 1'b1;
    end
  end

  assign done_pop = acc_state == ACC_CALC;

  sram_dp #(.WIDTH(64), .DEPTH(64)) u_stats (
    .clk     (clk),
    .wr_en   (stats_we),
    .wr_addr (stats_waddr),
    .wr_data (stats_wdata),
    .rd_en   (stats_re),
    .rd_addr (stats_raddr),
    .rd_data (stats_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_state   <= ACC_IDLE;
      init_active <= 1'b1;
      init_queue  <= '0;
      free_valid  <= 1'b0;
      ev_consumed <= 1'b0;
      ev_mismatch <= 1'b0;
      ev_lost     <= 1'b0;
    end else begin
      free_valid  <= 1'b0;
      ev_consumed <= 1'b0;
      ev_mismatch <= 1'b0;
      ev_lost     <= 1'b0;
      if (init_active) begin
        init_queue <= init_queue + 6'd1;
        if (init_queue == 6'd63) init_active <= 1'b0;
      end
      case (acc_state)
        ACC_IDLE: begin
          if (!init_active && stat_req) acc_state <= ACC_HOST;
          else if (!init_active && !done_empty) acc_state <= ACC_READ;
        end
        ACC_READ: acc_state <= ACC_CALC;
        ACC_CALC: begin
          acc_state   <= ACC_IDLE;
          free_valid  <= 1'b1;
          ev_consumed <= 1'b1;
        end
        default: acc_state <= ACC_IDLE;
      endcase
      if (free_valid) begin
        ev_mismatch <= !entry_lost && free_crc_bad;
        ev_lost     <= entry_lost;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (acc_state == ACC_READ) begin
      partial    <= crc_advance_sqe(~stats_rdata[31:0]) ^ done_head.sqe_crc;
      count_next <= stats_rdata[63:32] + 32'd1;
    end
    if (acc_state == ACC_READ) free_hit <= 64'd1 << done_head.queue_id;
    if (acc_state == ACC_CALC) begin
      free_queue    <= done_head.queue_id;
      free_position <= done_head.position;
      free_aborted  <= done_head.aborted;
      free_crc_bad  <= done_head.crc_bad;
    end
  end

  assign stat_valid     = acc_state == ACC_HOST;
  assign stat_signature = stats_rdata[31:0];
  assign stat_consumed  = stats_rdata[63:32];

`ifndef SYNTHESIS
  bit reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk or negedge rst_n) if (!rst_n) reset_seen <= 1'b1;

  logic [3:0] expect_tag;
  logic [3:0] request_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_tag   <= '0;
      request_word <= '0;
    end else begin
      if (rsp_take && rsp_last) expect_tag <= expect_tag + 4'd1;
      if (flight_pop) request_word <= '0;
      else if (rsp_take) request_word <= request_word + 4'd1;
      if (reset_seen && rsp_take && rsp_kind != STG_RDATA)
        $error("ring_consumer: response that is not read data");
      if (reset_seen && rsp_take && rsp_tag != expect_tag)
        $error("ring_consumer: response tag %0d, expected %0d", rsp_tag, expect_tag);
      if (reset_seen && rsp_take && rsp_last != (act_words == 10'd1 || request_word == 4'd15))
        $error("ring_consumer: response last flag out of place");
    end
  end
`endif

endmodule
