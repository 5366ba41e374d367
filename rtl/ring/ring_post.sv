// Post bus of two lanes: SECDED encode, one 72-bit block RAM pair write a cycle, side entry, tail.
module ring_post
  import nvt_pkg::*;
  import ring_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        post_valid,
  output logic [1:0]        post_ready,
  input  logic [1:0][63:0]  post_data,
  input  logic [1:0]        post_last,
  input  post_meta_t [1:0]  post_meta,

  input  logic              inj_arm,
  input  logic [5:0]        inj_queue,
  input  logic [2:0]        inj_word,
  input  logic [71:0]       inj_mask,
  output logic              inj_take,

  output logic              word_valid,  // a word waits for its write
  output logic [4:0]        word_pair,
  input  logic              hold,        // the other bus writes that bank this cycle

  output logic [31:0]       bus_hit,     // one-hot pair of this cycle's write
  output logic [8:0]        bus_addr,
  output logic [71:0]       bus_data,

  output logic              side_req,
  output logic [10:0]       side_addr,
  output side_t             side_data,
  input  logic              side_gnt,

  output logic              tail_inc,
  output logic [5:0]        tail_queue,
  output logic [4:0]        tail_entry,

  output logic [3:0]        busy,        // entries this bus has not finished
  output logic [3:0][10:0]  busy_slot
);

  localparam int LANDING = 3;            // cycles from the bus register to the block RAM

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [5:0]  queue_id;
    logic [4:0]  entry;
    logic [2:0]  word;
  } beat_t;

  // LANE SELECTION
  // The bus serves one lane for a whole entry and passes to the other lane at the
  // last beat if that lane is waiting, so neither lane can starve the other.
  logic        owner;
  logic [2:0]  beat_count;
  logic        last_pending;               // last beat queued, not yet written
  logic        closing;                    // last beat written, tail not yet moved
  logic        fifo_full;
  logic        fifo_empty;
  logic [1:0]  unused_count;
  logic        accept;
  logic        issue;
  logic        last_wait;
  beat_t       beat_new;
  beat_t       head;
  post_meta_t  meta;

  // The eighth beat waits while the previous entry is still closing, so tails move in order.
  assign last_wait     = beat_count == 3'd7 && (last_pending || closing);
  assign post_ready[0] = !owner && !fifo_full && !last_wait;
  assign post_ready[1] = owner && !fifo_full && !last_wait;
  assign accept        = post_valid[owner] && post_ready[owner];
  assign meta          = post_meta[owner];

  assign beat_new.data     = post_data[owner];
  assign beat_new.last     = post_last[owner];
  assign beat_new.queue_id = meta.queue;
  assign beat_new.entry    = meta.entry;
  assign beat_new.word     = beat_count;

  ring_fifo #(.WIDTH($bits(beat_t)), .DEPTH(2)) u_beats (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (accept),
    .push_data (beat_new),
    .pop       (issue),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     (unused_count),
    .head      (head)
  );

  // Entry being accepted, and entry being closed
  logic [10:0] open_slot;
  logic [10:0] close_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner      <= 1'b0;
      beat_count <= 3'd0;
    end else begin
      if (accept) beat_count <= post_last[owner] ? 3'd0 : beat_count + 3'd1;
      if (accept && post_last[owner]) begin
        if (post_valid[!owner]) owner <= !owner;
      end else if (beat_count == 3'd0 && !post_valid[owner] && post_valid[!owner]) begin
        owner <= !owner;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) open_slot <= {meta.queue, meta.entry};
    if (accept && post_last[owner]) begin
      close_slot      <= {meta.queue, meta.entry};
      side_data.dlen  <= meta.dlen;
      side_data.conn  <= meta.conn;
      side_data.dcrc  <= meta.dcrc;
      side_data.hdgst <= meta.hdgst;
      side_data.ddgst <= meta.ddgst;
    end
  end

  // WORD ISSUE
  logic        inject_here;
  logic [71:0] codeword;

  assign word_valid  = !fifo_empty && !(head.last && closing);
  assign word_pair   = head.queue_id[5:1];
  assign issue       = word_valid && !hold;
  assign inject_here = inj_arm && head.queue_id == inj_queue && head.word == inj_word;
  assign codeword    = ecc_encode(head.data) ^ (inject_here ? inj_mask : 72'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_hit  <= '0;
      inj_take <= 1'b0;
    end else begin
      bus_hit  <= issue ? 32'd1 << head.queue_id[5:1] : 32'd0;
      inj_take <= issue && inject_here;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      bus_addr <= {head.queue_id[0], head.entry, head.word};
      bus_data <= codeword;
    end
  end

  // SIDE ENTRY AND TAIL
  logic [2:0] landing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pending <= 1'b0;
      closing      <= 1'b0;
      landing      <= 3'd0;
      side_req     <= 1'b0;
      tail_inc     <= 1'b0;
    end else begin
      tail_inc <= 1'b0;
      if (side_gnt) side_req <= 1'b0;
      if (accept && post_last[owner]) last_pending <= 1'b1;

      if (issue && head.last) begin
        last_pending <= 1'b0;
        closing      <= 1'b1;
        landing      <= 3'(LANDING);
        side_req     <= 1'b1;
      end else if (closing) begin
        if (landing != 3'd0) landing <= landing - 3'd1;
        if (landing == 3'd0 && !side_req) begin
          closing  <= 1'b0;
          tail_inc <= 1'b1;
        end
      end
    end
  end

  assign side_addr  = close_slot;
  assign tail_queue = close_slot[10:5];
  assign tail_entry = close_slot[4:0];

  // Lanes about to post, the entry being accepted and the entry being closed
  assign busy[0]      = post_valid[0];
  assign busy_slot[0] = {post_meta[0].queue, post_meta[0].entry};
  assign busy[1]      = post_valid[1];
  assign busy_slot[1] = {post_meta[1].queue, post_meta[1].entry};
  assign busy[2]      = beat_count != 3'd0;
  assign busy_slot[2] = open_slot;
  assign busy[3]      = last_pending || closing;
  assign busy_slot[3] = close_slot;

`ifndef SYNTHESIS
  bit reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk or negedge rst_n) if (!rst_n) reset_seen <= 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && reset_seen) begin
      if (accept && beat_count == 3'd7 && !post_last[owner])
        $error("ring_post: entry longer than eight beats");
      if (accept && post_last[owner] && beat_count != 3'd7)
        $error("ring_post: entry shorter than eight beats");
    end
  end
`endif

endmodule
