// Staging memory, ASIC view: behavioral 32 MB SRAM model behind the staging port.
module staging_mem
  import nvt_pkg::*;
  import stg_pkg::*;
#(
  // The parameters of the FPGA view are accepted and unused, so that both views
  // take one parameter list.
  /* verilator lint_off UNUSEDPARAM */
  parameter int INIT_CYCLES     = 14300,
  parameter int REF_INTERVAL    = 1000
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        sdram_clk,       // the model runs on core_clk
  input  logic [2:0]                  sdram_clk_out,
  input  logic                        sdram_por_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        sdram_rst_n,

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
  output logic [2:0][31:0]            capture,

  // PHASE OF THE FORWARDED CLOCKS, NOT USED
  output logic [1:0]                  phase_sel,
  output logic                        phase_dir,
  output logic                        phase_step,

  // SDRAM PINS, IDLE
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

  assign sd_clk   = '0;
  assign sd_a     = '0;
  assign sd_ba    = '0;
  assign sd_dqm   = '1;
  assign sd_ras_n = '1;
  assign sd_cas_n = '1;
  assign sd_we_n  = '1;
  assign sd_cs_n  = '1;

  // There is no read capture to train: done, every other field 0.
  assign capture    = {3{32'h4000_0000}};
  assign phase_sel  = '0;
  assign phase_dir  = 1'b0;
  assign phase_step = 1'b0;

  // LATENCY
  int unsigned latency;
  int unsigned jitter;

  initial begin
    latency = 8;
    jitter  = 0;
    void'($value$plusargs("stg_latency=%d", latency));
    void'($value$plusargs("stg_jitter=%d", jitter));
  end

  // MEMORY AND ITS RESET
  // The memory, the queues and far_ready stand for the SDRAM domain. Its reset
  // loses the contents and drops every request that arrives while far_ready is
  // low. The core side learns of the reset only through the synchronizer, as in
  // the FPGA view, and far_ready stays low until it has, so a reset shorter than
  // a core cycle is not missed. The model comes up a few cycles later, as the
  // channels do after initialization.
  logic [127:0] mem [2**21];
  logic         far_ready;
  logic         model_up;
  logic [3:0]   up_count;
  logic         far_reset_q;
  longint unsigned cycle;

  always_ff @(posedge core_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) far_ready <= 1'b0;
    else if (!model_up) far_ready <= 1'b1;
  end

  sync_bit u_up_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (far_ready),
    .q     (model_up)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) up_count <= '0;
    else if (!model_up) up_count <= '0;
    else if (up_count != 4'hF) up_count <= up_count + 1'b1;
  end

  assign init_done = {3{model_up && up_count == 4'hF}};
  assign far_reset = !(&init_done);

  // The memory is written by blocking assignment from several processes, as a
  // behavioral model only.
  /* verilator lint_off BLKSEQ */
  always @(negedge sdram_rst_n) begin
    for (int i = 0; i < 2**21; i++) mem[i] = {4{32'hDEAD_BEEF}};
  end

  always @(posedge core_clk) cycle <= cycle + 1;
  initial cycle = 0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) far_reset_q <= 1'b1;
    else far_reset_q <= far_reset;
  end

  logic [5:0] abort_event;
  assign events = {9'd0, far_reset && !far_reset_q, abort_event};

  // REQUESTERS
  for (genvar r = 0; r < 6; r++) begin : g_req
    localparam int W  = (r == REQ_CONSUMER) ? 128 : 64;
    localparam int NB = W / 8;

    logic             fr_req_valid, fr_req_ready;
    xreq_t            fr_req;
    logic             fr_wvalid, fr_wready;
    logic [W*9/8-1:0] fr_wdata;
    logic             fr_rsp_valid, fr_rsp_ready;
    logic [W:0]       fr_rsp;
    logic [W-1:0]     rsp_word;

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
      .rsp_data     (rsp_word),
      .rsp_last     (rsp_last[r]),
      .rsp_abort    (rsp_abort[r]),
      .fr_req_valid (fr_req_valid),
      .fr_req_ready (fr_req_ready),
      .fr_req       (fr_req),
      .fr_wvalid    (fr_wvalid),
      .fr_wready    (fr_wready),
      .fr_wdata     (fr_wdata),
      .fr_rsp_valid (fr_rsp_valid),
      .fr_rsp_ready (fr_rsp_ready),
      .fr_rsp       (fr_rsp),
      .abort_event  (abort_event[r])
    );

    assign rsp_data[r] = 128'(rsp_word);

    // FAR SIDE
    // Requests wait in order; each one is answered latency plus up to jitter
    // cycles after its arrival, and never before the one ahead of it.
    logic [W*9/8-1:0] words [$];
    logic [W-1:0]     rdata [$];
    logic [$bits(xreq_t)-1:0] preq [$];   // plain vectors, for Icarus
    longint unsigned  pdue [$];
    logic [4:0]       beat;

    assign fr_req_ready = model_up;
    assign fr_wready    = model_up;

    always @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n || !model_up) begin
        words.delete();
        rdata.delete();
        preq.delete();
        pdue.delete();
        beat         <= '0;
        fr_rsp_valid <= 1'b0;
        fr_rsp       <= '0;
      end else begin
        logic [24:0]     addr;
        logic [4:0]      next_beat;
        longint unsigned due;
        /* verilator lint_off UNUSEDSIGNAL */
        xreq_t           head;            // only write and words_m1 are read
        /* verilator lint_on UNUSEDSIGNAL */

        // beat taken
        next_beat = beat;
        if (fr_rsp_valid && fr_rsp_ready) begin
          head = preq[0];
          if (!head.write) void'(rdata.pop_front());
          if (head.write || beat == head.words_m1) begin
            void'(preq.pop_front());
            void'(pdue.pop_front());
            next_beat = '0;
          end else begin
            next_beat = beat + 1'b1;
          end
        end
        beat <= next_beat;

        // arrivals
        if (fr_wvalid && fr_wready && far_ready) words.push_back(fr_wdata);
        if (fr_req_valid && fr_req_ready && far_ready) begin
          due = cycle + 64'(latency) + ((jitter != 0) ? 64'($urandom_range(jitter)) : 64'd0);
          if (pdue.size() != 0 && due < pdue[pdue.size()-1]) due = pdue[pdue.size()-1];
          preq.push_back(fr_req);
          pdue.push_back(due);
          // Both take effect at arrival, so reads see exactly the writes of
          // their own requester that came before them.
          if (!fr_req.write) begin
            for (int i = 0; i <= int'(fr_req.words_m1); i++) begin
              addr = fr_req.addr + 25'(i * NB);
              rdata.push_back(W'(mem[addr[24:4]] >> (8 * int'(addr[3:0]))));
            end
          end else begin
            for (int i = 0; i <= int'(fr_req.words_m1); i++) begin
              logic [W*9/8-1:0] w;
              w = words.pop_front();
              addr = fr_req.addr + 25'(i * NB);
              for (int b = 0; b < NB; b++)
                if (w[W + b]) mem[addr[24:4]][8*(int'(addr[3:0]) + b) +: 8] = w[8*b +: 8];
            end
          end
        end

        // next beat presented
        if (preq.size() != 0 && pdue[0] <= cycle + 1) begin
          head = preq[0];
          fr_rsp_valid <= 1'b1;
          fr_rsp <= head.write ? {1'b1, W'(0)} : {1'b0, rdata[0]};
        end else begin
          fr_rsp_valid <= 1'b0;
        end
      end
    end
  end
  /* verilator lint_on BLKSEQ */

endmodule
