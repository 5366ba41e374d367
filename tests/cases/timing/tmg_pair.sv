// Two receive clocks crossing into the PLL core clock through the common synchronizers.
module tmg_pair #(
  parameter bit UNSYNCHRONIZED = 1'b0,  // adds three crossings that bypass the synchronizers
  parameter bit UNPLANNED_RESET = 1'b0  // adds three reset crossings that the plan does not name
) (
  input  logic       clk25,
  input  logic       rst_btn_n,
  input  logic [1:0] rgmii_rxc,
  input  logic [1:0] rgmii_rx_ctl,
  output logic [3:0] led
);

  // CLOCKS
  // The PLL's transmit clock has no logic in this design.
  /* verilator lint_off UNUSEDSIGNAL */
  logic tx_clk;
  /* verilator lint_on UNUSEDSIGNAL */
  logic core_clk;
  logic locked;

  pll_core u_pll_core (
    .clk_ref  (clk25),
    .rst      (1'b0),
    .clk_tx   (tx_clk),
    .clk_core (core_clk),
    .locked   (locked)
  );

  // RESETS
  // The core reset leaves on a global network, as in the full image.
  logic       por_n;
  logic       core_rst_n_sync;
  logic       core_rst_n;
  logic [1:0] present;
  logic [1:0] rx_rst_n;

  sync_bit u_button (.clk(clk25), .rst_n(rst_btn_n), .d(1'b1), .q(por_n));
  sync_bit u_core_rst (.clk(core_clk), .rst_n(por_n & locked), .d(1'b1), .q(core_rst_n_sync));
  reset_buf u_core_rst_buf (.rst_n_in(core_rst_n_sync), .rst_n_out(core_rst_n));

  // RECEIVE PORTS
  logic [1:0]      sample;
  logic [1:0][3:0] count;
  logic [1:0]      rd_valid;
  logic [1:0][3:0] rd_data;
  logic [1:0]      event_seen;
  logic [1:0]      event_rst_n;
  logic [1:0]      level;
  logic            far_seen;

  for (genvar k = 0; k < 2; k++) begin : g_port
    clock_monitor u_monitor (
      .mon_clk    (rgmii_rxc[k]),
      .core_clk   (core_clk),
      .por_n      (por_n),
      .present    (present[k]),
      .lost_pulse ()
    );

    sync_bit u_rx_rst (.clk(rgmii_rxc[k]), .rst_n(present[k]), .d(1'b1), .q(rx_rst_n[k]));

    io_in_reg u_ctl (.clk(rgmii_rxc[k]), .pad(rgmii_rx_ctl[k]), .q(sample[k]));

    logic [3:0] frames;

    always_ff @(posedge rgmii_rxc[k] or negedge rx_rst_n[k]) begin
      if (!rx_rst_n[k]) frames <= '0;
      else if (sample[k]) frames <= frames + 1'b1;
    end

    assign count[k] = frames ^ {3'b000, k == 1 && far_seen};

    // Port 0 keeps its words in distributed RAM, port 1 in a block RAM.
    async_fifo #(.WIDTH(4), .DEPTH(k == 0 ? 16 : 512)) u_fifo (
      .wr_clk   (rgmii_rxc[k]),
      .wr_rst_n (rx_rst_n[k]),
      .wr_valid (sample[k]),
      .wr_ready (),
      .wr_data  (count[k]),
      .wr_used  (),
      .rd_clk   (core_clk),
      .rd_rst_n (core_rst_n),
      .rd_valid (rd_valid[k]),
      .rd_ready (1'b1),
      .rd_data  (rd_data[k])
    );

    // The event toggles take the core reset, through its global buffer, beside the receive
    // reset, so their reset pins are reached from two clocks.
    sync_bit u_event_rst (.clk(rgmii_rxc[k]), .rst_n(core_rst_n & rx_rst_n[k]), .d(1'b1), .q(event_rst_n[k]));

    pulse_sync u_event (
      .src_clk   (rgmii_rxc[k]),
      .src_rst_n (event_rst_n[k]),
      .src_pulse (sample[k] && count[k] == 4'd15),
      .dst_clk   (core_clk),
      .dst_rst_n (core_rst_n),
      .dst_pulse (event_seen[k])
    );

    sync_bit u_level (.clk(core_clk), .rst_n(core_rst_n), .d(sample[k]), .q(level[k]));
  end

  // UNSYNCHRONIZED CROSSINGS
  logic [2:0] stray;

  if (UNSYNCHRONIZED) begin : g_stray
    logic mixed;
    logic copied;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        mixed  <= 1'b0;
        copied <= 1'b0;
      end else begin
        mixed  <= count[0][0] ^ count[1][0];
        copied <= count[0][1];
      end
    end

    sync_bit u_gated (.clk(core_clk), .rst_n(core_rst_n), .d(count[0][2] & sample[0]), .q(stray[2]));

    assign stray[1:0] = {copied, mixed};
  end else begin : g_clean
    assign stray = '0;
  end

  // UNPLANNED RESET CROSSINGS
  // The button straight into a core flop (a pair of clocks without a reset row), a plain
  // core flop reset by a receive reset, and a receive synchronizer of data reset by the
  // core reset behind its global buffer (pairs whose rows name other synchronizers).
  logic [1:0] foreign;

  if (UNPLANNED_RESET) begin : g_unplanned
    always_ff @(posedge core_clk or negedge rst_btn_n) begin
      if (!rst_btn_n) foreign[0] <= 1'b0;
      else foreign[0] <= !foreign[0];
    end

    always_ff @(posedge core_clk or negedge rx_rst_n[0]) begin
      if (!rx_rst_n[0]) foreign[1] <= 1'b0;
      else foreign[1] <= !foreign[1];
    end

    sync_bit u_far_sync (.clk(rgmii_rxc[1]), .rst_n(core_rst_n), .d(sample[1]), .q(far_seen));
  end else begin : g_planned
    assign foreign  = '0;
    assign far_seen = 1'b0;
  end

  // CORE DOMAIN
  logic [3:0] folded;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) folded <= '0;
    else folded <= folded ^ (rd_valid[0] ? rd_data[0] : 4'd0) ^ (rd_valid[1] ? rd_data[1] : 4'd0)
                          ^ {event_seen, level} ^ {1'b0, stray} ^ {2'b00, present} ^ {2'b00, foreign};
  end

  for (genvar i = 0; i < 4; i++) begin : g_led
    io_out_reg u_led (.clk(core_clk), .d(folded[i]), .pad(led[i]));
  end

endmodule
