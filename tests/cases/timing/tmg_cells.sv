// Every I/O cell, block RAM width and flop mode of the full image around two receive ports.
module tmg_cells (
  input  logic       clk25,
  input  logic       rst_btn_n,
  input  logic [1:0] rgmii_rxc,
  input  logic [1:0] rgmii_rx_ctl,
  input  logic       rgmii_rxd0,
  output logic       rgmii_txd0,
  output logic       sd2_clk,
  output logic       sd2_cas_n,
  output logic       sd2_dqm0,
  inout  wire  [1:0] sd2_dq,
  input  logic       usb_rxf_n,
  output logic       usb_rst_n,
  output logic [3:0] led
);

  // CLOCKS
  logic tx_clk;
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
  logic por_n;
  logic core_rst_n;
  logic tx_rst_n;
  logic lock_seen;

  sync_bit u_button (.clk(clk25), .rst_n(rst_btn_n), .d(1'b1), .q(por_n));
  sync_bit u_core_rst (.clk(core_clk), .rst_n(por_n), .d(1'b1), .q(core_rst_n));
  sync_bit u_tx_rst (.clk(tx_clk), .rst_n(por_n), .d(1'b1), .q(tx_rst_n));

  // The lock output goes straight into a synchronizer, as in the full image.
  sync_bit u_lock_sync (.clk(core_clk), .rst_n(core_rst_n), .d(locked), .q(lock_seen));

  // RECEIVE PORTS
  logic sampled;

  io_in_reg u_rxd0 (.clk(rgmii_rxc[0]), .pad(rgmii_rxd0), .q(sampled));

  logic [1:0] rx_rst_n;
  logic [1:0] rise;
  logic [1:0] fall;
  logic [1:0] rd_valid;
  logic [1:0][3:0] rd_data;

  for (genvar k = 0; k < 2; k++) begin : g_port
    sync_bit u_rx_rst (.clk(rgmii_rxc[k]), .rst_n(core_rst_n), .d(1'b1), .q(rx_rst_n[k]));

    io_iddr u_ctl (.clk(rgmii_rxc[k]), .pad(rgmii_rx_ctl[k]), .q_rise(rise[k]), .q_fall(fall[k]));

    logic [3:0] frames;

    always_ff @(posedge rgmii_rxc[k] or negedge rx_rst_n[k]) begin
      if (!rx_rst_n[k]) frames <= '0;
      else if (rise[k] ^ fall[k] ^ (k == 0 && sampled)) frames <= frames + 1'b1;
    end

    async_fifo #(.WIDTH(4), .DEPTH(16)) u_fifo (
      .wr_clk   (rgmii_rxc[k]),
      .wr_rst_n (rx_rst_n[k]),
      .wr_valid (rise[k]),
      .wr_ready (),
      .wr_data  (frames),
      .wr_used  (),
      .rd_clk   (core_clk),
      .rd_rst_n (core_rst_n),
      .rd_valid (rd_valid[k]),
      .rd_ready (1'b1),
      .rd_data  (rd_data[k])
    );
  end

  // CORE FLOPS
  // One flop of each reset style: asynchronous clear, asynchronous preset, synchronous
  // clear and none.
  logic [3:0] folded;
  logic       preset;
  logic [7:0] step;
  logic [7:0] plain;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      folded <= '0;
      preset <= 1'b1;
    end else begin
      folded <= folded ^ (rd_valid[0] ? rd_data[0] : 4'd0) ^ (rd_valid[1] ? rd_data[1] : 4'd0);
      preset <= ~preset & lock_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) step <= '0;
    else step <= step + {7'd0, preset};
    plain <= {plain[6:0], folded[0] ^ step[7]};
  end

  // BLOCK RAMS
  // One memory at each block RAM width of the full image.
  logic [35:0] word36;
  logic [17:0] word18;
  logic [8:0]  word9;

  sram_dp #(.WIDTH(36), .DEPTH(512)) u_ram36 (
    .clk(core_clk), .wr_en(plain[0]), .wr_addr({step, 1'b0}), .wr_data({4{plain, folded[0]}}),
    .rd_en(~plain[5]), .rd_addr({1'b1, step}), .rd_data(word36)
  );
  sram_dp #(.WIDTH(18), .DEPTH(1024)) u_ram18 (
    .clk(core_clk), .wr_en(plain[1]), .wr_addr({step, 2'b01}), .wr_data({2{plain, folded[1]}}),
    .rd_en(~plain[6]), .rd_addr({2'b10, step}), .rd_data(word18)
  );
  sram_dp #(.WIDTH(9), .DEPTH(2048)) u_ram9 (
    .clk(core_clk), .wr_en(plain[2]), .wr_addr({step, 3'b011}), .wr_data({plain, folded[2]}),
    .rd_en(~plain[7]), .rd_addr({3'b100, step}), .rd_data(word9)
  );

  logic ram_parity;

  always_ff @(posedge core_clk) ram_parity <= ^word36 ^ ^word18 ^ ^word9;

  // OUTPUT AND BIDIRECTIONAL PINS
  // Left and right banks have DDR-capable IOLOGIC cells, top and bottom banks SIOLOGIC.
  logic [1:0] dq_in;
  logic [1:0] tx_pair;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) tx_pair <= '0;
    else tx_pair <= tx_pair + 1'b1;
  end

  io_oddr u_txd0 (.clk(tx_clk), .d_rise(tx_pair[0]), .d_fall(tx_pair[1]), .pad(rgmii_txd0));
  io_oddr u_sd_clk (.clk(core_clk), .d_rise(1'b1), .d_fall(1'b0), .pad(sd2_clk));
  io_out_reg #(.IDLE_HIGH(1'b1)) u_cas (.clk(core_clk), .d(step[0]), .pad(sd2_cas_n));
  io_out_reg u_dqm (.clk(core_clk), .d(step[1]), .pad(sd2_dqm0));

  for (genvar i = 0; i < 2; i++) begin : g_dq
    io_bidir_reg u_dq (.clk(core_clk), .pad(sd2_dq[i]), .d(plain[i + 3]), .oe(step[i + 2]), .q(dq_in[i]));
  end

  logic rxf;

  io_in_reg u_rxf (.clk(core_clk), .pad(usb_rxf_n), .q(rxf));

  assign usb_rst_n = core_rst_n & lock_seen;

  for (genvar i = 0; i < 4; i++) begin : g_led
    io_out_reg u_led (.clk(core_clk), .d(folded[i] ^ ram_parity ^ dq_in[i % 2] ^ rxf), .pad(led[i]));
  end

endmodule
