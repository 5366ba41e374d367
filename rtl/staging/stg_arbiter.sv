// Round-robin arbiter that hands each channel the next block of one requester.
module stg_arbiter
  import stg_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [NUM_REQ-1:0][NUM_CHAN-1:0]     cand,      // registered in the sequencers
  input  logic [NUM_CHAN-1:0]                  accept,    // channel can load an op
  input  logic [NUM_CHAN-1:0]                  accept_idle, // and has no op under way
  input  op_t  [NUM_REQ-1:0]                   ops,
  output logic [NUM_REQ-1:0]                   req_grant, // to the sequencers, a cycle after grant
  output logic [NUM_CHAN-1:0]                  granted,   // grant is not zero
  output logic [NUM_CHAN-1:0]                  gop_valid, // granted op, one cycle after grant
  output op_t  [NUM_CHAN-1:0]                  gop
);

  // The pick is split over two cycles. A candidate stays one until it is
  // granted, and a channel takes no op for three cycles after a grant, so the
  // one-cycle-old first stage never grants twice.
  // accept is registered here on arrival from the channel, and the channel
  // registers granted on arrival too, so accept_q still shows an accept for
  // three cycles after a grant. Those cycles are blocked by the grant history.
  logic [NUM_CHAN-1:0]              accept_q, accept_idle_q;
  logic [NUM_CHAN-1:0]              granted_1, granted_2;   // granted one and two cycles before
  logic [NUM_CHAN-1:0][NUM_REQ-1:0] grant;     // one-hot per channel
  logic [NUM_CHAN-1:0][NUM_REQ-1:0] above;     // requesters after the last winner
  logic [NUM_CHAN-1:0][NUM_REQ-1:0] rot_grant;
  logic [NUM_CHAN-1:0][NUM_REQ-1:0] prop;      // proposed winner
  logic [NUM_CHAN-1:0]              prop_any;
  logic [NUM_CHAN-1:0][NUM_REQ-1:0] prop_early;  // winner while the channel has an op under way
  logic [NUM_CHAN-1:0]              early_any;

  logic [NUM_REQ*NUM_CHAN-1:0] cand_flat;
  assign cand_flat = cand;

  function automatic logic [NUM_REQ-1:0] lowest(input logic [NUM_REQ-1:0] v);
    logic [NUM_REQ-1:0] below;
    below = '0;
    for (int r = 1; r < NUM_REQ; r++) below[r] = below[r-1] | v[r-1];
    return v & ~below;
  endfunction

  // FIRST STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prop       <= '0;
      prop_any   <= '0;
      prop_early <= '0;
      early_any  <= '0;
    end else begin
      for (int c = 0; c < NUM_CHAN; c++) begin
        logic [NUM_REQ-1:0] v, v_early;
        for (int r = 0; r < NUM_REQ; r++) v[r] = cand_flat[r * NUM_CHAN + c];
        // The ring consumer goes first. It needs the most bandwidth, and its own
        // lane spacing leaves each channel at least 16 of every 24 cycles.
        if (v[nvt_pkg::REQ_CONSUMER]) prop[c] <= NUM_REQ'(1) << nvt_pkg::REQ_CONSUMER;
        else prop[c] <= ((v & above[c]) != '0) ? lowest(v & above[c]) : lowest(v);
        prop_any[c] <= (v != '0);
        // The host's single words would take a whole burst each, so the host
        // is not granted ahead of time.
        v_early = v & ~(NUM_REQ'(1) << nvt_pkg::REQ_HOST);
        if (v[nvt_pkg::REQ_CONSUMER]) prop_early[c] <= NUM_REQ'(1) << nvt_pkg::REQ_CONSUMER;
        else prop_early[c] <= ((v_early & above[c]) != '0) ? lowest(v_early & above[c]) : lowest(v_early);
        early_any[c] <= (v_early != '0);
      end
    end
  end

  // SECOND STAGE
  logic [NUM_CHAN-1:0][NUM_REQ-1:0] pick;
  logic [NUM_CHAN-1:0]              take;

  always_comb begin
    for (int c = 0; c < NUM_CHAN; c++) begin
      take[c] = accept_q[c] && !granted[c] && !granted_1[c] && !granted_2[c];
      pick[c] = !take[c] ? '0 : accept_idle_q[c] ? prop[c] : prop_early[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_q      <= '0;
      accept_idle_q <= '0;
      granted_1     <= '0;
      granted_2     <= '0;
      grant         <= '0;
      granted       <= '0;
      above         <= '0;
      rot_grant     <= '0;
      req_grant     <= '0;
    end else begin
      accept_q      <= accept;
      accept_idle_q <= accept_idle;
      for (int c = 0; c < NUM_CHAN; c++) begin
        granted[c] <= take[c] && (accept_idle_q[c] ? prop_any[c] : early_any[c]);
        // The rotation moves a cycle after the grant, and the consumer's grants
        // leave it alone.
        rot_grant[c] <= grant[c] & ~(NUM_REQ'(1) << nvt_pkg::REQ_CONSUMER);
        if (rot_grant[c] != '0) begin
          logic [NUM_REQ-1:0] after;
          for (int r = 0; r < NUM_REQ; r++) after[r] = (rot_grant[c] & ((NUM_REQ'(1) << r) - 1'b1)) != '0;
          above[c] <= after;
        end
      end
      granted_1 <= granted;
      granted_2 <= granted_1;
      grant     <= pick;
      req_grant <= grant[0] | grant[1] | grant[2];
    end
  end

  // GRANTED OP
  // A sequencer holds its op for two cycles after the grant, so the op is muxed
  // here, next to the sequencers, and travels to its channel as one register.
  // Each half of the op has its own copy of the grant, kept apart by synthesis,
  // since one grant bit to all 36 multiplexers is too long a net.
  localparam int OP_W   = $bits(op_t);
  localparam int HALF_W = OP_W / 2;

  logic [NUM_CHAN-1:0][NUM_REQ-1:0] grant_lo, grant_hi;
  logic [NUM_REQ*OP_W-1:0]          ops_flat;

  assign ops_flat = ops;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) grant_lo <= '0;
    else grant_lo <= pick;
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) grant_hi <= '0;
    else grant_hi <= pick;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gop_valid <= '0;
      gop       <= '0;
    end else begin
      for (int c = 0; c < NUM_CHAN; c++) begin
        logic [OP_W-1:0]    sel;
        logic [NUM_REQ-1:0] low, high;
        sel  = '0;
        low  = grant_lo[c];
        high = grant_hi[c];
        for (int r = 0; r < NUM_REQ; r++) begin
          if (low[r]) sel[HALF_W-1:0] = sel[HALF_W-1:0] | ops_flat[r * OP_W +: HALF_W];
          if (high[r]) sel[OP_W-1:HALF_W] = sel[OP_W-1:HALF_W] | ops_flat[r * OP_W + HALF_W +: OP_W - HALF_W];
        end
        gop_valid[c] <= (grant[c] != '0);
        gop[c]       <= sel;
      end
    end
  end

endmodule
