// Staging requester client of the lane: request queue, write data, tag table and responses.
module lane_stg
  import nvt_pkg::*;
  import lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // from the write assembler
  input  lane_req_t   q_req,
  input  logic        q_valid,
  output logic        q_ready,
  input  logic [71:0] w_word,
  input  logic        w_valid,
  output logic        w_ready,

  // staging port
  output logic        req_valid,
  input  logic        req_ready,
  output stg_req_t    req,
  output logic        wvalid,
  input  logic        wready,
  output logic [63:0] wdata,
  output logic [7:0]  wstrb,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [1:0]  rsp_kind,
  input  logic [3:0]  rsp_tag,
  input  logic [63:0] rsp_data,
  input  logic        rsp_last,
  input  logic        rsp_abort,

  // window read data for replay
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [63:0] rd_data,
  output logic        rd_last,
  output logic        rd_abort,

  // progress and failures
  output logic [7:0]  req_seq,      // requests queued
  output logic [7:0]  done_seq,     // requests completed, in request order
  output logic        fail_valid,   // a request of fail_conn completed aborted
  output logic [5:0]  fail_conn,
  output logic        idle
);

  // QUEUES
  lane_req_t   head;
  logic        head_valid;
  logic        head_ready;
  logic        queue_empty;
  logic [71:0] wb_word;
  logic        wb_valid;
  logic        wb_ready;
  logic        wb_empty;

  lane_fifo #(.WIDTH($bits(lane_req_t)), .DEPTH(4)) u_requests (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (q_valid),
    .in_ready (q_ready),
    .in_data  (q_req),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data (head),
    .empty    (queue_empty)
  );

  lane_fifo #(.WIDTH(72), .DEPTH(32)) u_write_data (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (w_valid),
    .in_ready (w_ready),
    .in_data  (w_word),
    .out_valid(wb_valid),
    .out_ready(wb_ready),
    .out_data (wb_word),
    .empty    (wb_empty)
  );

  // ISSUE
  // Responses return in request order, so tags are handed out round-robin and the
  // table needs no free list. Sixteen requests may be outstanding.
  logic [3:0] issue_tag;
  logic [4:0] outstanding;
  logic [9:0] owed;              // write words still to send
  logic [1:0] tag_kind [16];
  logic [5:0] tag_conn [16];

  wire is_write = (head.kind != KIND_WREAD);
  wire issue    = req_valid && req_ready;
  wire complete = rsp_valid && rsp_ready && (rsp_kind == STG_WACK || rsp_last);
  wire wsend    = wvalid && wready;

  assign req_valid    = head_valid && (outstanding != 5'd16);
  assign head_ready   = issue;
  assign req.write    = is_write;
  assign req.addr     = {head.addr, 3'd0};
  assign req.words_m1 = head.words_m1;
  assign req.tag      = issue_tag;

  assign wvalid   = (owed != 0) && wb_valid;
  assign wb_ready = wsend;
  assign wdata    = wb_word[63:0];
  assign wstrb    = wb_word[71:64];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_tag   <= '0;
      outstanding <= '0;
      owed        <= '0;
      req_seq     <= '0;
      done_seq    <= '0;
    end else begin
      if (issue) issue_tag <= issue_tag + 1'b1;
      outstanding <= outstanding + 5'(issue) - 5'(complete);
      owed <= owed + ((issue && is_write) ? 10'(head.words_m1) + 10'd1 : 10'd0) - 10'(wsend);
      if (q_valid && q_ready) req_seq <= req_seq + 1'b1;
      if (complete) done_seq <= done_seq + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tag_kind[issue_tag] <= head.kind;
      tag_conn[issue_tag] <= head.conn;
    end
  end

  // RESPONSES
  assign rsp_ready = (rsp_kind == STG_RDATA) ? rd_ready : 1'b1;
  assign rd_valid  = rsp_valid && rsp_kind == STG_RDATA;
  assign rd_data   = rsp_data;
  assign rd_last   = rsp_last;
  assign rd_abort  = rsp_abort;

  assign fail_valid = rsp_valid && rsp_ready && rsp_abort;
  assign fail_conn  = tag_conn[rsp_tag];

  assign idle = queue_empty && wb_empty && outstanding == 0 && owed == 0;

`ifndef SYNTHESIS
  // Checks start once reset has been seen, since simulated flops hold arbitrary values
  // until then.
  logic [3:0] expect_tag;
  bit         reset_seen;

  initial reset_seen = 1'b0;
  always @(posedge clk or negedge rst_n) if (!rst_n) reset_seen <= 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_tag <= '0;
    end else begin
      if (complete) expect_tag <= expect_tag + 1'b1;
      if (reset_seen && rsp_valid && rsp_ready) begin
        assert (outstanding != 0 && rsp_tag == expect_tag)
          else $error("lane_stg: response tag %0d, expected %0d", rsp_tag, expect_tag);
        assert ((rsp_kind == STG_RDATA) == (tag_kind[rsp_tag] == KIND_WREAD))
          else $error("lane_stg: response kind does not match the request of tag %0d", rsp_tag);
      end
    end
  end
`endif

endmodule
