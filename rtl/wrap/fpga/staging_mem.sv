// Staging memory, FPGA view: three SDR SDRAM channels behind the staging port.
module staging_mem
  import nvt_pkg::*;
  import stg_pkg::*;
#(
  parameter int INIT_CYCLES     = 14300,
  parameter int REF_INTERVAL    = 1000
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        sdram_clk,
  input  logic [2:0]                  sdram_clk_out,   // forwarded clock of each channel
  input  logic                        sdram_rst_n,
  input  logic                        sdram_por_n,     // power-on only, for the phase stepper

  // STAGING PORT
  input  logic [5:0]                  req_valid,
  output logic [5:0]                  req_ready,
  input  stg_req_t [5:0]              req,
  input  logic [5:0]                  wvalid,
  output logic [5:0]                  wready,
  input  logic [5:0][127:0]           wdata,
  input  logic [5:0][15:0]            wstrb,
  output logic [5:0]                  rsp_valid,
  input  logic [5:0]                  rsp_ready,
  output logic [5:0][1:0]             rsp_kind,
  output logic [5:0][3:0]             rsp_tag,
  output logic [5:0][127:0]           rsp_data,
  output logic [5:0]                  rsp_last,
  output logic [5:0]                  rsp_abort,

  output logic                        far_reset,
  output logic [2:0]                  init_done,
  output logic [15:0]                 events,
  output logic [2:0][31:0]            capture,         // SDRAM_CAPTURE0 to 2

  // PHASE OF THE FORWARDED CLOCKS
  output logic [1:0]                  phase_sel,
  output logic                        phase_dir,
  output logic                        phase_step,

  // SDRAM PINS
  output logic [2:0]                  sd_clk,
  output logic [38:0]                 sd_a,
  output logic [5:0]                  sd_ba,
  inout  wire  [95:0]                 sd_dq,
  output logic [11:0]                 sd_dqm,
  output logic [2:0]                  sd_ras_n,
  output logic [2:0]                  sd_cas_n,
  output logic [2:0]                  sd_we_n,
  output logic [2:0]                  sd_cs_n
);

  localparam int RSP_DEPTH = 32;
  localparam int UW        = $clog2(RSP_DEPTH) + 1;

  // FAR-SIDE STATE IN THE CORE DOMAIN
  // The SDRAM-domain reset clears the channels' initialized flops, and far_reset
  // follows them through the synchronizer alone, so it changes only at core_clk
  // edges. It stays up until every channel has run its initialization again.
  logic [2:0] sd_init_done;
  logic       far_reset_q;

  sync_bit #(.WIDTH(3)) u_init_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (sd_init_done),
    .q     (init_done)
  );

  assign far_reset = !(&init_done);

  // TRAINING RESULT IN THE CORE DOMAIN
  // Quasi-static fields, fixed before their done bit rises (crossing 18), and the
  // check mismatches as pulses. A training failure counts where its failed bit rises.
  // A core reset leaves the SDRAM side's failed bit set, so no rise is taken until
  // the synchronizer and failed_q hold samples of it, three cycles after the reset.
  logic [2:0][31:0] sd_capture;
  logic [2:0]       sd_check_mismatch;
  logic [2:0]       check_event;
  logic [2:0]       failed_q;
  logic [2:0]       failed_settle;   // shifts in ones after the core reset

  for (genvar c = 0; c < 3; c++) begin : g_capture
    sync_bit #(.WIDTH(21)) u_capture_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     ({sd_capture[c][31:30], sd_capture[c][28:24], sd_capture[c][20:16], sd_capture[c][11:8],
               sd_capture[c][4:0]}),
      .q     ({capture[c][31:30], capture[c][28:24], capture[c][20:16], capture[c][11:8],
               capture[c][4:0]})
    );
    assign capture[c][29]    = 1'b0;
    assign capture[c][23:21] = '0;
    assign capture[c][15:12] = '0;
    assign capture[c][7:5]   = '0;

    // The toggle keeps its value through an SDRAM-domain reset, as the core side
    // keeps running and would take its return to 0 as a mismatch.
    pulse_sync u_check_sync (
      .src_clk   (sdram_clk),
      .src_rst_n (sdram_por_n),
      .src_pulse (sd_check_mismatch[c]),
      .dst_clk   (core_clk),
      .dst_rst_n (core_rst_n),
      .dst_pulse (check_event[c])
    );
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      failed_q      <= '0;
      failed_settle <= '0;
    end else begin
      failed_q      <= {capture[2][31], capture[1][31], capture[0][31]};
      failed_settle <= {failed_settle[1:0], 1'b1};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) far_reset_q <= 1'b1;
    else far_reset_q <= far_reset;
  end

  // CORE-SIDE PORTS AND CROSSINGS
  logic [5:0]            x_req_valid, x_req_ready, s_req_valid, s_req_pop;
  xreq_t [5:0]           x_req, s_req;
  logic [5:0]            x_wvalid, x_wready, s_wd_pop;
  logic [5:0][143:0]     s_wd;
  logic [5:0]            x_rsp_valid, x_rsp_ready, s_rsp_push;
  logic [5:0][128:0]     x_rsp, s_rsp;
  logic [5:0][UW-1:0]    s_rsp_used;
  logic [5:0]            s_rsp_up;
  logic [5:0]            abort_event;

  for (genvar r = 0; r < 6; r++) begin : g_req
    localparam int W  = (r == REQ_CONSUMER) ? 128 : 64;
    localparam int WD = (r == REQ_CONSUMER) ? 16 : (r == REQ_HOST) ? 32 : 64;   // whole requests of write data

    // The lanes' and the consumer's response FIFOs are made block RAM deep,
    // since wide distributed RAM costs more logic than anything else in the
    // unit. The sequencers still reserve only RSP_DEPTH words, so the fill
    // count never needs more bits. The host's slow FIFOs stay in distributed RAM.
    localparam int RD = (r == REQ_HOST) ? RSP_DEPTH : 512;

    logic [W*9/8-1:0] wd_word;
    logic [W-1:0]     rsp_word;
    logic             wd_valid_unused;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [$clog2(RD):0] rsp_used;     // the reservation keeps it at RSP_DEPTH or below
    /* verilator lint_on UNUSEDSIGNAL */

    stg_port #(.WORD_W(W)) u_port (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .far_reset    (far_reset),
      .req_valid    (req_valid[r]),
      .req_ready    (req_ready[r]),
      .req          (req[r]),
      .wvalid       (wvalid[r]),
      .wready       (wready[r]),
      .wdata        (wdata[r][W-1:0]),
      .wstrb        (wstrb[r][W/8-1:0]),
      .rsp_valid    (rsp_valid[r]),
      .rsp_ready    (rsp_ready[r]),
      .rsp_kind     (rsp_kind[r]),
      .rsp_tag      (rsp_tag[r]),
      .rsp_data     (rsp_word[W-1:0]),
      .rsp_last     (rsp_last[r]),
      .rsp_abort    (rsp_abort[r]),
      .fr_req_valid (x_req_valid[r]),
      .fr_req_ready (x_req_ready[r]),
      .fr_req       (x_req[r]),
      .fr_wvalid    (x_wvalid[r]),
      .fr_wready    (x_wready[r]),
      .fr_wdata     (wd_word),
      .fr_rsp_valid (x_rsp_valid[r]),
      .fr_rsp_ready (x_rsp_ready[r]),
      .fr_rsp       (x_rsp[r][W:0]),
      .abort_event  (abort_event[r])
    );

    assign rsp_data[r] = 128'(rsp_word[W-1:0]);

    /* verilator lint_off PINCONNECTEMPTY */
    // request, core to SDRAM
    stg_cdc_fifo #(.WIDTH($bits(xreq_t)), .DEPTH(4)) u_req_fifo (
      .wr_clk   (core_clk),
      .wr_rst_n (core_rst_n),
      .wr_up    (),
      .wr_valid (x_req_valid[r]),
      .wr_ready (x_req_ready[r]),
      .wr_data  (x_req[r]),
      .wr_used  (),
      .rd_clk   (sdram_clk),
      .rd_rst_n (sdram_rst_n),
      .rd_valid (s_req_valid[r]),
      .rd_ready (s_req_pop[r]),
      .rd_data  (s_req[r])
    );

    // write data, core to SDRAM
    // A request is forwarded only once its words are in this FIFO, so the SDRAM
    // side pops words without looking at the valid flag.
    stg_cdc_fifo #(.WIDTH(W*9/8), .DEPTH(WD), .OUT_STAGE(1'b1)) u_wd_fifo (
      .wr_clk   (core_clk),
      .wr_rst_n (core_rst_n),
      .wr_up    (),
      .wr_valid (x_wvalid[r]),
      .wr_ready (x_wready[r]),
      .wr_data  (wd_word),
      .wr_used  (),
      .rd_clk   (sdram_clk),
      .rd_rst_n (sdram_rst_n),
      .rd_valid (wd_valid_unused),
      .rd_ready (s_wd_pop[r]),
      .rd_data  (s_wd[r][W*9/8-1:0])
    );

    if (W < 128) begin : g_pad
      assign s_wd[r][143:W*9/8] = '0;
    end

    // responses, SDRAM to core
    // The sequencer reserves space for every response before it issues the
    // burst, so the write side never meets a full FIFO and ignores wr_ready.
    stg_cdc_fifo #(.WIDTH(W + 1), .DEPTH(RD), .IN_STAGE(1'b1)) u_rsp_fifo (
      .wr_clk   (sdram_clk),
      .wr_rst_n (sdram_rst_n),
      .wr_up    (s_rsp_up[r]),
      .wr_valid (s_rsp_push[r]),
      .wr_ready (),
      .wr_data  ({s_rsp[r][128], s_rsp[r][W-1:0]}),
      .wr_used  (rsp_used),
      .rd_clk   (core_clk),
      .rd_rst_n (core_rst_n),
      .rd_valid (x_rsp_valid[r]),
      .rd_ready (x_rsp_ready[r]),
      .rd_data  (x_rsp[r][W:0])
    );

    /* verilator lint_on PINCONNECTEMPTY */

    assign s_rsp_used[r] = UW'(rsp_used);

    if (W < 128) begin : g_rsp_pad
      assign x_rsp[r][128:W+1] = '0;
    end
  end

  assign events = {3'd0, check_event,
                   {3{failed_settle[2]}} & {capture[2][31], capture[1][31], capture[0][31]} & ~failed_q,
                   far_reset && !far_reset_q, abort_event};

  // SDRAM DOMAIN
  // The sequencers run only while every response FIFO takes words, which its
  // reset handshake allows only once the core side is out of reset.
  logic             core_alive;
  logic [2:0]       c_cs_n, c_ras_n, c_cas_n, c_we_n, c_dq_oe;
  logic [2:0][1:0]  c_ba;
  logic [2:0][12:0] c_a;
  logic [2:0][3:0]  c_dqm;
  logic [2:0][31:0] c_dq_out, c_dq_rise, c_dq_fall;

  assign core_alive = &s_rsp_up;

  stg_sdram_side #(
    .INIT_CYCLES     (INIT_CYCLES),
    .REF_INTERVAL    (REF_INTERVAL),
    .RSP_DEPTH       (RSP_DEPTH)
  ) u_sdram_side (
    .clk        (sdram_clk),
    .rst_n      (sdram_rst_n),
    .por_rst_n  (sdram_por_n),
    .core_alive (core_alive),
    .req_valid  (s_req_valid),
    .req_pop    (s_req_pop),
    .req        (s_req),
    .wd_pop     (s_wd_pop),
    .wd         (s_wd),
    .rsp_push   (s_rsp_push),
    .rsp        (s_rsp),
    .rsp_used   (s_rsp_used),
    .init_done  (sd_init_done),
    .capture        (sd_capture),
    .check_mismatch (sd_check_mismatch),
    .phase_sel  (phase_sel),
    .phase_dir  (phase_dir),
    .phase_step (phase_step),
    .cs_n       (c_cs_n),
    .ras_n      (c_ras_n),
    .cas_n      (c_cas_n),
    .we_n       (c_we_n),
    .ba         (c_ba),
    .a          (c_a),
    .dqm        (c_dqm),
    .dq_out     (c_dq_out),
    .dq_oe      (c_dq_oe),
    .dq_rise    (c_dq_rise),
    .dq_fall    (c_dq_fall)
  );

  // I/O CELLS
  for (genvar c = 0; c < 3; c++) begin : g_pins
    io_oddr u_clk (.clk(sdram_clk_out[c]), .d_rise(1'b1), .d_fall(1'b0), .pad(sd_clk[c]));

    io_out_reg #(.IDLE_HIGH(1'b1)) u_cs  (.clk(sdram_clk), .d(c_cs_n[c]),  .pad(sd_cs_n[c]));
    io_out_reg #(.IDLE_HIGH(1'b1)) u_ras (.clk(sdram_clk), .d(c_ras_n[c]), .pad(sd_ras_n[c]));
    io_out_reg #(.IDLE_HIGH(1'b1)) u_cas (.clk(sdram_clk), .d(c_cas_n[c]), .pad(sd_cas_n[c]));
    io_out_reg #(.IDLE_HIGH(1'b1)) u_we  (.clk(sdram_clk), .d(c_we_n[c]),  .pad(sd_we_n[c]));

    for (genvar i = 0; i < 13; i++) begin : g_a
      io_out_reg u_a (.clk(sdram_clk), .d(c_a[c][i]), .pad(sd_a[13*c+i]));
    end
    for (genvar i = 0; i < 2; i++) begin : g_ba
      io_out_reg u_ba (.clk(sdram_clk), .d(c_ba[c][i]), .pad(sd_ba[2*c+i]));
    end
    for (genvar i = 0; i < 4; i++) begin : g_dqm
      io_out_reg u_dqm (.clk(sdram_clk), .d(c_dqm[c][i]), .pad(sd_dqm[4*c+i]));
    end
    for (genvar i = 0; i < 32; i++) begin : g_dq
      io_bidir_ddr_in u_dq (
        .clk    (sdram_clk),
        .pad    (sd_dq[32*c+i]),
        .d      (c_dq_out[c][i]),
        .oe     (c_dq_oe[c]),
        .q_rise (c_dq_rise[c][i]),
        .q_fall (c_dq_fall[c][i])
      );
    end
  end

endmodule

// Dual-clock FIFO of the staging memory, with every flag and count registered.
module stg_cdc_fifo #(
  parameter int WIDTH     = 72,
  parameter int DEPTH     = 512,    // power of two, 4 or more
  parameter bit IN_STAGE  = 1'b0,   // write port registered, space reserved by the writer
  parameter bit OUT_STAGE = 1'b0    // memory output and pop registered
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  output logic             wr_up,           // write side out of the reset handshake
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [$clog2(DEPTH):0] wr_used,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int AW = $clog2(DEPTH);

  function automatic logic [AW:0] to_gray(input logic [AW:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  // Gray to binary in two register stages. Synthesis turns a one-stage
  // conversion into a chain through every bit, whatever form it is written in.
  // The first stage takes each bit's part of its group of four, the second adds
  // the parity of every higher group.
  function automatic logic [AW:0] group_part(input logic [AW:0] gray);
    logic [AW:0] part;
    for (int i = 0; i <= AW; i++) begin
      part[i] = 1'b0;
      for (int j = i; j <= AW && j < (i / 4) * 4 + 4; j++) part[i] = part[i] ^ gray[j];
    end
    return part;
  endfunction

  function automatic logic [AW:0] group_total(input logic [AW:0] part);
    logic [AW:0] bin;
    for (int i = 0; i <= AW; i++) begin
      bin[i] = part[i];
      for (int k = (i / 4 + 1) * 4; k <= AW; k += 4) bin[i] = bin[i] ^ part[k];
    end
    return bin;
  endfunction

  // RESET HANDSHAKE
  // A Gray pointer has no reset and changes only while the other side ignores
  // it, so it is never sampled in its jump to zero: the read side zeroes its
  // pointer while it sees wr_clear, the write side while it sees rd_seen.
  logic wr_clear;
  logic wr_side_rst_n;
  logic rd_seen_w;
  logic wr_clear_r;
  logic rd_side_rst_n;

  cdc_reset_handshake u_handshake (
    .wr_clk, .wr_rst_n, .wr_clear, .wr_side_rst_n, .rd_seen_w,
    .rd_clk, .rd_rst_n, .wr_clear_r, .rd_side_rst_n
  );

  assign wr_up = !wr_clear;

  // WRITE PORT
  // With IN_STAGE the word is registered before it reaches the memory. The
  // writer must then have reserved the space, since wr_ready cannot stop a word
  // already in the stage, and the count lags a cycle more. The data registers
  // of the two optional stages have reset copies of their own, since they are
  // as wide as the word. Synthesis must keep every FIFO's copies apart, or one
  // merged copy would drive the data resets of all the FIFOs of a clock across
  // the die.
  logic             in_valid;
  logic [WIDTH-1:0] in_data;

  if (IN_STAGE) begin : g_in
    logic wr_data_rst_n;

    (* keep *)
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) wr_data_rst_n <= 1'b0;
      else wr_data_rst_n <= 1'b1;
    end

    always_ff @(posedge wr_clk or negedge wr_data_rst_n) begin
      if (!wr_data_rst_n) begin
        in_valid <= 1'b0;
        in_data  <= '0;
      end else begin
        in_valid <= wr_valid;
        in_data  <= wr_data;
      end
    end
  end else begin : g_in_direct
    assign in_valid = wr_valid;
    assign in_data  = wr_data;
  end

  // WRITE SIDE
  // The full flag compares Gray pointers for both outcomes of this cycle's
  // write, and the pointer's successor is kept in a register, so neither a carry
  // chain nor a conversion lies in front of it. Only the count needs the read
  // pointer in binary, and its conversion lags, which only understates the
  // free space. The count covers the writes up to two cycles before, three with
  // IN_STAGE.
  logic [AW:0] wr_ptr_bin, wr_ptr_next, wr_ptr_gray, wr_next_gray;
  logic [AW:0] rd_ptr_gray_w, rd_ptr_part_w, rd_ptr_bin_w, wr_limit;
  logic [AW:0] rd_ptr_next, rd_ptr_gray, rd_next_gray;
  logic        full;
  logic        do_write;

  assign wr_ready = wr_side_rst_n && !full;
  assign do_write = in_valid && wr_ready;
  assign wr_limit = {~rd_ptr_gray_w[AW:AW-1], rd_ptr_gray_w[AW-2:0]};

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_ptr_bin    <= '0;
      wr_ptr_next   <= (AW+1)'(1);
      wr_next_gray  <= to_gray((AW+1)'(1));
      rd_ptr_part_w <= '0;
      rd_ptr_bin_w  <= '0;
      wr_used       <= '0;
      full          <= 1'b0;
    end else begin
      if (do_write) begin
        wr_ptr_bin   <= wr_ptr_next;
        wr_ptr_next  <= wr_ptr_next + 1'b1;
        wr_next_gray <= to_gray(wr_ptr_next + 1'b1);
      end
      full          <= do_write ? (wr_next_gray == wr_limit) : (wr_ptr_gray == wr_limit);
      rd_ptr_part_w <= group_part(rd_ptr_gray_w);
      rd_ptr_bin_w  <= group_total(rd_ptr_part_w);
      wr_used       <= wr_ptr_bin - rd_ptr_bin_w;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      if (rd_seen_w) wr_ptr_gray <= '0;
    end else if (do_write) begin
      wr_ptr_gray <= wr_next_gray;
    end
  end

  sync_bit #(.WIDTH(AW+1)) u_rd_ptr_sync (
    .clk(wr_clk), .rst_n(wr_side_rst_n), .d(rd_ptr_gray), .q(rd_ptr_gray_w)
  );

  // READ SIDE
  // Whether a word waits in the memory is a registered flag, again worked out
  // from Gray pointers for both outcomes of the fetch.
  logic [AW:0]      wr_ptr_gray_r;
  logic [AW-1:0]    rd_addr;
  logic             waiting;
  logic             mem_valid;
  logic             mem_take;     // the word read from the memory moves on
  logic             fetch;
  logic [WIDTH-1:0] mem_data;

  sync_bit #(.WIDTH(AW+1)) u_wr_ptr_sync (
    .clk(rd_clk), .rst_n(rd_side_rst_n), .d(wr_ptr_gray), .q(wr_ptr_gray_r)
  );

  assign fetch = waiting && (!mem_valid || mem_take);

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      rd_addr      <= '0;
      rd_ptr_next  <= (AW+1)'(1);
      rd_next_gray <= to_gray((AW+1)'(1));
      waiting      <= 1'b0;
      mem_valid    <= 1'b0;
    end else begin
      if (fetch) begin
        rd_addr      <= rd_ptr_next[AW-1:0];
        rd_ptr_next  <= rd_ptr_next + 1'b1;
        rd_next_gray <= to_gray(rd_ptr_next + 1'b1);
      end
      waiting <= fetch ? (rd_next_gray != wr_ptr_gray_r) : (rd_ptr_gray != wr_ptr_gray_r);
      if (fetch) mem_valid <= 1'b1;
      else if (mem_take) mem_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (wr_clear_r) rd_ptr_gray <= '0;
    else if (fetch) rd_ptr_gray <= rd_next_gray;
  end

  // READ PORT
  // A block RAM read takes about 4 ns from the clock, too long to go on into
  // logic or far across the die at the SDRAM clock. With OUT_STAGE the memory
  // output goes first into mem_copy, which loads every cycle and has nothing
  // else on its input, so it can sit beside the memory, and from there into the
  // output register. A word is taken from mem_copy only once it has been there
  // for a cycle (ripe), and the memory keeps its output until then. rd_ready is
  // registered too, so nothing from the reader reaches the memory in the same
  // cycle. The word shown with rd_ready is taken and the next one shows two
  // cycles later, so the reader takes at most every other cycle and must not
  // take in the cycle after a take.
  if (OUT_STAGE) begin : g_out
    logic             out_valid;
    logic             pop_q;
    logic             ripe;
    logic [WIDTH-1:0] mem_copy;
    logic             rd_data_rst_n;

    (* keep *)
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) rd_data_rst_n <= 1'b0;
      else rd_data_rst_n <= 1'b1;
    end

    assign mem_take = ripe && (!out_valid || pop_q);
    assign rd_valid = out_valid;

    always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
      if (!rd_side_rst_n) begin
        out_valid <= 1'b0;
        pop_q     <= 1'b0;
        ripe      <= 1'b0;
      end else begin
        pop_q <= rd_ready && out_valid && !pop_q;
        ripe  <= mem_valid && !mem_take && !fetch;
        if (mem_take) out_valid <= 1'b1;
        else if (pop_q) out_valid <= 1'b0;
      end
    end

    always_ff @(posedge rd_clk or negedge rd_data_rst_n) begin
      if (!rd_data_rst_n) begin
        mem_copy <= '0;
        rd_data  <= '0;
      end else begin
        mem_copy <= mem_data;
        if (mem_take) rd_data <= mem_copy;
      end
    end
  end else begin : g_out_direct
    assign mem_take = rd_ready;
    assign rd_valid = mem_valid;
    assign rd_data  = mem_data;
  end

  sram_dc #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_mem (
    .wr_clk  (wr_clk),
    .wr_en   (do_write),
    .wr_addr (wr_ptr_bin[AW-1:0]),
    .wr_data (in_data),
    .rd_clk  (rd_clk),
    .rd_en   (fetch),
    .rd_addr (rd_addr),
    .rd_data (mem_data)
  );

endmodule
