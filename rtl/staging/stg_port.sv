// Core-side staging port of one requester with its table of outstanding requests.
module stg_port
  import nvt_pkg::*;
  import stg_pkg::*;
#(
  parameter int WORD_W = 64,
  parameter int DEPTH  = 16    // outstanding requests, one per tag
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      far_reset,

  // REQUESTER SIDE
  input  logic                      req_valid,
  output logic                      req_ready,
  input  stg_req_t                  req,
  input  logic                      wvalid,
  output logic                      wready,
  input  logic [WORD_W-1:0]         wdata,
  input  logic [WORD_W/8-1:0]       wstrb,
  output logic                      rsp_valid,
  input  logic                      rsp_ready,
  output logic [1:0]                rsp_kind,
  output logic [3:0]                rsp_tag,
  output logic [WORD_W-1:0]         rsp_data,
  output logic                      rsp_last,
  output logic                      rsp_abort,

  // FAR SIDE
  output logic                      fr_req_valid,
  input  logic                      fr_req_ready,
  output xreq_t                     fr_req,
  output logic                      fr_wvalid,
  input  logic                      fr_wready,
  output logic [WORD_W*9/8-1:0]     fr_wdata,
  input  logic                      fr_rsp_valid,
  output logic                      fr_rsp_ready,
  input  logic [WORD_W:0]           fr_rsp,      // write acknowledgment flag over read data

  output logic                      abort_event
);

  localparam int PW = $clog2(DEPTH);

  // OUTSTANDING TABLE
  logic          tbl_write   [DEPTH];
  logic [4:0]    tbl_words_m1[DEPTH];
  logic [3:0]    tbl_tag     [DEPTH];
  logic [PW:0]   wr_ptr, rd_ptr, count, abort_count;
  logic [4:0]    beat;

  // HELD REQUEST
  // A write is forwarded one cycle after its last word has entered the write data
  // FIFO, so the SDRAM side always finds a request's data complete.
  logic          hold_valid;
  xreq_t         hold;
  logic [5:0]    hold_owed;
  logic [5:0]    discard;

  logic          accept, word_take, fwd, rsp_take, head_done, aborting;
  logic          head_write;
  logic [4:0]    head_words_m1;

  assign aborting      = (abort_count != '0);
  assign req_ready     = !far_reset && !hold_valid && (discard == '0) &&
                         (count != (PW+1)'(DEPTH));
  assign accept        = req_valid && req_ready;

  assign fr_wvalid     = wvalid && hold_valid && (hold_owed != '0) && (discard == '0);
  assign fr_wdata      = {wstrb, wdata};
  assign wready        = (discard != '0) || (hold_valid && (hold_owed != '0) && fr_wready);
  assign word_take     = wvalid && wready;

  assign fr_req_valid  = hold_valid && (hold_owed == '0) && !far_reset;
  assign fr_req        = hold;
  assign fwd           = fr_req_valid && fr_req_ready;

  // RESPONSES
  assign head_write    = tbl_write[rd_ptr[PW-1:0]];
  assign head_words_m1 = tbl_words_m1[rd_ptr[PW-1:0]];

  // The far side's FIFOs learn of its reset through synchronizers of their own,
  // which may lag far_reset by a cycle, so no response is taken from them once
  // far_reset is up. Every request in the table then completes with an abort.
  assign rsp_valid     = (count != '0) && (aborting || (fr_rsp_valid && !far_reset));
  assign fr_rsp_ready  = rsp_ready && !aborting && !far_reset && (count != '0);
  assign rsp_kind      = (aborting ? head_write : fr_rsp[WORD_W]) ? STG_WACK : STG_RDATA;
  assign rsp_tag       = tbl_tag[rd_ptr[PW-1:0]];
  assign rsp_data      = aborting ? '0 : fr_rsp[WORD_W-1:0];
  assign rsp_last      = head_write || (beat == head_words_m1);
  assign rsp_abort     = aborting;
  assign rsp_take      = rsp_valid && rsp_ready;
  assign head_done     = rsp_take && rsp_last;
  assign abort_event   = head_done && aborting;

  always_ff @(posedge clk) begin
    if (accept) begin
      tbl_write[wr_ptr[PW-1:0]]    <= req.write;
      tbl_words_m1[wr_ptr[PW-1:0]] <= req.words_m1;
      tbl_tag[wr_ptr[PW-1:0]]      <= req.tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr      <= '0;
      rd_ptr      <= '0;
      count       <= '0;
      abort_count <= '0;
      beat        <= '0;
      hold_valid  <= 1'b0;
      hold        <= '0;
      hold_owed   <= '0;
      discard     <= '0;
    end else begin
      if (accept) wr_ptr <= wr_ptr + 1'b1;
      if (head_done) rd_ptr <= rd_ptr + 1'b1;
      count <= count + (PW+1)'(accept) - (PW+1)'(head_done);

      if (head_done) beat <= '0;
      else if (rsp_take) beat <= beat + 1'b1;

      // Every request in the table when the far side goes down completes with
      // an abort, including a head that has already returned some words. New
      // requests queue behind the aborted ones once the far side is back.
      if (far_reset) abort_count <= count - (PW+1)'(head_done);
      else if (abort_event) abort_count <= abort_count - 1'b1;

      if (far_reset && hold_valid) begin
        hold_valid <= 1'b0;
        discard    <= discard + hold_owed - 6'(word_take);
        hold_owed  <= '0;
      end else begin
        if (accept) begin
          hold_valid <= 1'b1;
          hold       <= {req.write, req.addr, req.words_m1, block_chan(req.addr[24:5])};
          hold_owed  <= req.write ? 6'(req.words_m1) + 6'd1 : 6'd0;
        end else if (fwd) begin
          hold_valid <= 1'b0;
        end
        if (word_take) begin
          if (discard != '0) discard <= discard - 1'b1;
          else hold_owed <= hold_owed - 1'b1;
        end
      end
    end
  end

endmodule
