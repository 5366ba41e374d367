// Prototype top level: pins, clocks, resets, four lanes, ring manager, staging memory and host link.
module nvt_top
  import nvt_pkg::*;
(
  input  logic        clk25,
  input  logic        rst_btn_n,
  output logic [3:0]  led,

  // RGMII
  input  logic [3:0]  rgmii_rxc,
  input  logic [15:0] rgmii_rxd,
  input  logic [3:0]  rgmii_rx_ctl,
  output logic [3:0]  rgmii_txc,
  output logic [15:0] rgmii_txd,
  output logic [3:0]  rgmii_tx_ctl,
  output logic [3:0]  phy_rst_n,
  output logic        mdc,
  inout  wire         mdio,

  // SDRAM CHANNEL 0
  output logic        sd0_clk,
  output logic [12:0] sd0_a,
  output logic [1:0]  sd0_ba,
  inout  wire  [31:0] sd0_dq,
  output logic [3:0]  sd0_dqm,
  output logic        sd0_ras_n,
  output logic        sd0_cas_n,
  output logic        sd0_we_n,
  output logic        sd0_cs_n,

  // SDRAM CHANNEL 1
  output logic        sd1_clk,
  output logic [12:0] sd1_a,
  output logic [1:0]  sd1_ba,
  inout  wire  [31:0] sd1_dq,
  output logic [3:0]  sd1_dqm,
  output logic        sd1_ras_n,
  output logic        sd1_cas_n,
  output logic        sd1_we_n,
  output logic        sd1_cs_n,

  // SDRAM CHANNEL 2
  output logic        sd2_clk,
  output logic [12:0] sd2_a,
  output logic [1:0]  sd2_ba,
  inout  wire  [31:0] sd2_dq,
  output logic [3:0]  sd2_dqm,
  output logic        sd2_ras_n,
  output logic        sd2_cas_n,
  output logic        sd2_we_n,
  output logic        sd2_cs_n,

  // USB FIFO BRIDGE
  input  logic        usb_clk,
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,
  output logic        usb_rst_n
);

  // CLOCKS
  logic       tx_clk;
  logic       core_clk;
  logic       sdram_clk;
  logic [2:0] sdram_clk_out;
  logic       pll_core_locked;
  logic       pll_sdram_locked;
  logic       por_n;
  logic [1:0] phase_sel;
  logic       phase_dir;
  logic       phase_step;

  pll_core u_pll_core (
    .clk_ref  (clk25),
    .rst      (1'b0),
    .clk_tx   (tx_clk),
    .clk_core (core_clk),
    .locked   (pll_core_locked)
  );

  // The forwarded SDRAM clocks are moved by the read-capture training. Only the
  // power-on reset returns them to their static phase, as it resets the stepper that
  // counts their steps.
  pll_sdram u_pll_sdram (
    .clk_ref       (clk25),
    .rst           (!por_n),
    .clk_sdram     (sdram_clk),
    .clk_sdram_out (sdram_clk_out),
    .phase_sel     (phase_sel),
    .phase_dir     (phase_dir),
    .phase_step    (phase_step),
    .locked        (pll_sdram_locked)
  );

  // RESETS
  logic [3:0] rx_rst_req_n;
  logic       tx_rst_n;
  logic       core_rst_n;
  logic       sdram_rst_n;
  logic       usb_dom_rst_n;
  logic [3:0] hold_rx;
  logic       hold_tx;
  logic       hold_sdram;
  logic       core_reset_pulse;
  logic       usb_reset_pulse;
  logic [3:0] rx_clock_lost;
  logic [3:0] rx_clock_present;
  logic [3:0] rx_clock_loss_event;

  // A port's receive domain is held in reset while its clock is missing.
  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_monitor
    clock_monitor u_monitor (
      .mon_clk    (rgmii_rxc[k]),
      .core_clk   (core_clk),
      .por_n      (por_n),
      .present    (rx_clock_present[k]),
      .lost_pulse (rx_clock_loss_event[k])
    );
  end

  assign rx_clock_lost = ~rx_clock_present;

  reset_ctrl u_reset (
    .clk_ref          (clk25),
    .rst_btn_n        (rst_btn_n),
    .pll_core_locked  (pll_core_locked),
    .pll_sdram_locked (pll_sdram_locked),
    .tx_clk           (tx_clk),
    .core_clk         (core_clk),
    .sdram_clk        (sdram_clk),
    .usb_clk          (usb_clk),
    .hold_rx          (hold_rx),
    .hold_tx          (hold_tx),
    .hold_sdram       (hold_sdram),
    .core_reset_pulse (core_reset_pulse),
    .usb_reset_pulse  (usb_reset_pulse),
    .rx_clock_lost    (rx_clock_lost),
    .por_n            (por_n),
    .rx_rst_req_n     (rx_rst_req_n),
    .tx_rst_n         (tx_rst_n),
    .core_rst_n       (core_rst_n),
    .sdram_rst_n      (sdram_rst_n),
    .usb_rst_n        (usb_dom_rst_n)
  );

  // STAGING REQUESTERS
  logic [5:0]             stg_req_valid;
  logic [5:0]             stg_req_ready;
  stg_req_t [5:0]         stg_req;
  logic [5:0]             stg_wvalid;
  logic [5:0]             stg_wready;
  logic [5:0][127:0]      stg_wdata;
  logic [5:0][15:0]       stg_wstrb;
  logic [5:0]             stg_rsp_valid;
  logic [5:0]             stg_rsp_ready;
  logic [5:0][1:0]        stg_rsp_kind;
  logic [5:0][3:0]        stg_rsp_tag;
  logic [5:0][127:0]      stg_rsp_data;
  logic [5:0]             stg_rsp_last;
  logic [5:0]             stg_rsp_abort;
  logic                   stg_far_reset;
  logic [2:0]             stg_init_done;
  logic [15:0]            stg_events;

  // LANES
  logic [3:0]             tbl_we;
  logic [5:0]             tbl_conn;
  logic                   tbl_valid;
  tuple_t                 tbl_tuple;
  logic [3:0]             conn_cmd_valid;
  logic [3:0]             conn_cmd_ready;
  conn_cmd_t              conn_cmd;
  logic [3:0][63:0]       lane_failed;
  logic [3:0]             post_valid;
  logic [3:0]             post_ready;
  logic [3:0][63:0]       post_data;
  logic [3:0]             post_last;
  post_meta_t [3:0]       post_meta;
  logic [3:0][31:0]       lane_events;
  logic [3:0][59:0]       lane_probe;
  logic [3:0]             link_up;
  logic [3:0][1:0]        link_speed;
  logic                   head_copy_we;
  logic [5:0]             head_copy_queue;
  logic [5:0]             head_copy_value;
  logic                   tail_copy_we;
  logic [5:0]             tail_copy_queue;
  logic [5:0]             tail_copy_value;
  logic                   bind_we;
  logic [5:0]             bind_queue;
  logic                   bind_bound;
  logic [1:0]             bind_lane;
  logic [5:0]             bind_conn;

  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_lane
    lane u_lane (
      .rx_clk         (rgmii_rxc[k]),
      .rx_rst_req_n   (rx_rst_req_n[k]),
      .rgmii_rxd      (rgmii_rxd[4*k +: 4]),
      .rgmii_rx_ctl   (rgmii_rx_ctl[k]),
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .tbl_we         (tbl_we[k]),
      .tbl_conn       (tbl_conn),
      .tbl_valid      (tbl_valid),
      .tbl_tuple      (tbl_tuple),
      .conn_cmd       (conn_cmd),
      .conn_cmd_valid (conn_cmd_valid[k]),
      .conn_cmd_ready (conn_cmd_ready[k]),
      .head_copy_we   (head_copy_we),
      .head_copy_queue(head_copy_queue),
      .head_copy_value(head_copy_value),
      .failed         (lane_failed[k]),
      .req_valid      (stg_req_valid[k]),
      .req_ready      (stg_req_ready[k]),
      .req            (stg_req[k]),
      .wvalid         (stg_wvalid[k]),
      .wready         (stg_wready[k]),
      .wdata          (stg_wdata[k][63:0]),
      .wstrb          (stg_wstrb[k][7:0]),
      .rsp_valid      (stg_rsp_valid[k]),
      .rsp_ready      (stg_rsp_ready[k]),
      .rsp_kind       (stg_rsp_kind[k]),
      .rsp_tag        (stg_rsp_tag[k]),
      .rsp_data       (stg_rsp_data[k][63:0]),
      .rsp_last       (stg_rsp_last[k]),
      .rsp_abort      (stg_rsp_abort[k]),
      .stg_far_reset  (stg_far_reset),
      .post_valid     (post_valid[k]),
      .post_ready     (post_ready[k]),
      .post_data      (post_data[k]),
      .post_last      (post_last[k]),
      .post_meta      (post_meta[k]),
      .events         (lane_events[k]),
      .link_up        (link_up[k]),
      .speed          (link_speed[k]),
      .probe          (lane_probe[k])
    );

    assign stg_wdata[k][127:64] = '0;
    assign stg_wstrb[k][15:8]   = '0;
  end

  // REGISTER BUS
  localparam int SLAVE_SYS   = 0;
  localparam int SLAVE_CONN  = 1;
  localparam int SLAVE_COUNT = 2;
  localparam int SLAVE_RING  = 3;
  localparam int SLAVE_STAGE = 4;
  localparam int SLAVE_TRACE = 5;
  localparam int NUM_SLAVES  = 6;

  logic                         host_rst_n;
  logic                         usb_alive;
  logic                         m_req;
  logic                         m_we;
  logic [23:0]                  m_addr;
  logic [31:0]                  m_wdata;
  logic                         m_ack;
  logic [31:0]                  m_rdata;
  logic [NUM_SLAVES-1:0]        s_hit;
  logic [NUM_SLAVES-1:0]        s_req;
  logic                         s_we;
  logic [23:0]                  s_addr;
  logic [31:0]                  s_wdata;
  logic [NUM_SLAVES-1:0]        s_ack;
  logic [NUM_SLAVES-1:0][31:0]  s_rdata;
  logic                         bad_command;
  logic                         bus_timeout;

  // The command parser restarts with the bridge domain, so a USB reset in the middle
  // of a command does not leave it waiting for bytes that will never come. The USB
  // reset is taken as data, so the parser enters and leaves reset at core_clk edges.
  sync_bit u_usb_alive (.clk(core_clk), .rst_n(core_rst_n), .d(usb_dom_rst_n), .q(usb_alive));
  assign host_rst_n = core_rst_n & usb_alive;

  host_link u_host_link (
    .usb_clk     (usb_clk),
    .usb_rst_n   (usb_dom_rst_n),
    .usb_d       (usb_d),
    .usb_rxf_n   (usb_rxf_n),
    .usb_txe_n   (usb_txe_n),
    .usb_rd_n    (usb_rd_n),
    .usb_wr_n    (usb_wr_n),
    .usb_oe_n    (usb_oe_n),
    .clk         (core_clk),
    .rst_n       (host_rst_n),
    .rb_req      (m_req),
    .rb_we       (m_we),
    .rb_addr     (m_addr),
    .rb_wdata    (m_wdata),
    .rb_ack      (m_ack),
    .rb_rdata    (m_rdata),
    .bad_command (bad_command)
  );

  assign usb_siwu_n = 1'b1;
  assign usb_rst_n  = por_n;

  always_comb begin
    s_hit = '0;
    unique casez (s_addr[23:16])
      8'h00:            s_hit[SLAVE_SYS]   = 1'b1;
      8'h01:            s_hit[SLAVE_CONN]  = 1'b1;
      8'h02:            s_hit[SLAVE_COUNT] = 1'b1;
      8'h03, 8'h05,
      8'h10, 8'h11,
      8'h12:            s_hit[SLAVE_RING]  = 1'b1;
      8'h04:            s_hit[SLAVE_STAGE] = 1'b1;
      8'h08:            s_hit[SLAVE_TRACE] = 1'b1;
      default: ;
    endcase
  end

  regbus_decode #(.NUM_SLAVES(NUM_SLAVES)) u_decode (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .m_req     (m_req),
    .m_we      (m_we),
    .m_addr    (m_addr),
    .m_wdata   (m_wdata),
    .m_ack     (m_ack),
    .m_rdata   (m_rdata),
    .slave_hit (s_hit),
    .s_req     (s_req),
    .s_we      (s_we),
    .s_addr    (s_addr),
    .s_wdata   (s_wdata),
    .s_ack     (s_ack),
    .s_rdata   (s_rdata),
    .timeout   (bus_timeout)
  );

  // SYSTEM REGISTERS
  logic [2:0][31:0] sdram_capture;
  logic [31:0] status;
  logic [3:0]  phy_reset;
  logic [1:0]  locks_core;
  logic        counters_saturated;
  logic        mdio_ctrl_we;
  logic [31:0] mdio_ctrl;
  logic [31:0] mdio_status;

  sync_bit #(.WIDTH(2)) u_lock_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d({pll_sdram_locked, pll_core_locked}), .q(locks_core)
  );

  assign status = {7'd0, link_speed, link_up, counters_saturated, !stg_far_reset, stg_init_done,
                   rx_clock_present, 2'b00, locks_core};

  sys_regs u_sys (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .rb_req           (s_req[SLAVE_SYS]),
    .rb_we            (s_we),
    .rb_addr          (s_addr),
    .rb_wdata         (s_wdata),
    .rb_ack           (s_ack[SLAVE_SYS]),
    .rb_rdata         (s_rdata[SLAVE_SYS]),
    .status           (status),
    .sdram_capture    (sdram_capture),
    .hold_rx          (hold_rx),
    .hold_tx          (hold_tx),
    .hold_sdram       (hold_sdram),
    .core_reset_pulse (core_reset_pulse),
    .usb_reset_pulse  (usb_reset_pulse),
    .phy_reset        (phy_reset),
    .mdio_ctrl_we     (mdio_ctrl_we),
    .mdio_ctrl        (mdio_ctrl),
    .mdio_status      (mdio_status)
  );

  // CONNECTIONS
  conn_mgr u_conn (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .rb_req      (s_req[SLAVE_CONN]),
    .rb_we       (s_we),
    .rb_addr     (s_addr),
    .rb_wdata    (s_wdata),
    .rb_ack      (s_ack[SLAVE_CONN]),
    .rb_rdata    (s_rdata[SLAVE_CONN]),
    .tbl_we      (tbl_we),
    .tbl_conn    (tbl_conn),
    .tbl_valid   (tbl_valid),
    .tbl_tuple   (tbl_tuple),
    .cmd_valid   (conn_cmd_valid),
    .cmd_ready   (conn_cmd_ready),
    .cmd         (conn_cmd),
    .lane_failed (lane_failed),
    .tail_copy_we (tail_copy_we),
    .tail_copy_queue (tail_copy_queue),
    .tail_copy_value (tail_copy_value),
    .bind_we     (bind_we),
    .bind_queue  (bind_queue),
    .bind_bound  (bind_bound),
    .bind_lane   (bind_lane),
    .bind_conn   (bind_conn)
  );

  // RING MANAGER
  logic [15:0] ring_events;

  ring_mgr u_ring (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .post_valid    (post_valid),
    .post_ready    (post_ready),
    .post_data     (post_data),
    .post_last     (post_last),
    .post_meta     (post_meta),
    .bind_we       (bind_we),
    .bind_queue    (bind_queue),
    .bind_bound    (bind_bound),
    .bind_lane     (bind_lane),
    .bind_conn     (bind_conn),
    .head_copy_we  (head_copy_we),
    .head_copy_queue (head_copy_queue),
    .head_copy_value (head_copy_value),
    .tail_copy_we  (tail_copy_we),
    .tail_copy_queue (tail_copy_queue),
    .tail_copy_value (tail_copy_value),
    .rb_req        (s_req[SLAVE_RING]),
    .rb_we         (s_we),
    .rb_addr       (s_addr),
    .rb_wdata      (s_wdata),
    .rb_ack        (s_ack[SLAVE_RING]),
    .rb_rdata      (s_rdata[SLAVE_RING]),
    .req_valid     (stg_req_valid[REQ_CONSUMER]),
    .req_ready     (stg_req_ready[REQ_CONSUMER]),
    .req           (stg_req[REQ_CONSUMER]),
    .wvalid        (stg_wvalid[REQ_CONSUMER]),
    .wready        (stg_wready[REQ_CONSUMER]),
    .wdata         (stg_wdata[REQ_CONSUMER]),
    .wstrb         (stg_wstrb[REQ_CONSUMER]),
    .rsp_valid     (stg_rsp_valid[REQ_CONSUMER]),
    .rsp_ready     (stg_rsp_ready[REQ_CONSUMER]),
    .rsp_kind      (stg_rsp_kind[REQ_CONSUMER]),
    .rsp_tag       (stg_rsp_tag[REQ_CONSUMER]),
    .rsp_data      (stg_rsp_data[REQ_CONSUMER]),
    .rsp_last      (stg_rsp_last[REQ_CONSUMER]),
    .rsp_abort     (stg_rsp_abort[REQ_CONSUMER]),
    .stg_far_reset (stg_far_reset),
    .events        (ring_events)
  );

  // HOST STAGING ACCESS
  host_stage u_stage (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rb_req    (s_req[SLAVE_STAGE]),
    .rb_we     (s_we),
    .rb_addr   (s_addr),
    .rb_wdata  (s_wdata),
    .rb_ack    (s_ack[SLAVE_STAGE]),
    .rb_rdata  (s_rdata[SLAVE_STAGE]),
    .req_valid (stg_req_valid[REQ_HOST]),
    .req_ready (stg_req_ready[REQ_HOST]),
    .req       (stg_req[REQ_HOST]),
    .wvalid    (stg_wvalid[REQ_HOST]),
    .wready    (stg_wready[REQ_HOST]),
    .wdata     (stg_wdata[REQ_HOST][63:0]),
    .wstrb     (stg_wstrb[REQ_HOST][7:0]),
    .rsp_valid (stg_rsp_valid[REQ_HOST]),
    .rsp_ready (stg_rsp_ready[REQ_HOST]),
    .rsp_data  (stg_rsp_data[REQ_HOST][63:0]),
    .rsp_abort (stg_rsp_abort[REQ_HOST]),
    .far_reset (stg_far_reset)
  );

  assign stg_wdata[REQ_HOST][127:64] = '0;
  assign stg_wstrb[REQ_HOST][15:8]   = '0;

  // STAGING MEMORY
  // The phase stepper of the forwarded clocks is reset by the power-on reset alone,
  // released in the SDRAM clock once PLL B runs again.
  logic sdram_por_n;

  sync_bit u_sdram_por_sync (.clk(sdram_clk), .rst_n(por_n), .d(1'b1), .q(sdram_por_n));

  logic [2:0]  sd_clk;
  logic [38:0] sd_a;
  logic [5:0]  sd_ba;
  logic [11:0] sd_dqm;
  logic [2:0]  sd_ras_n;
  logic [2:0]  sd_cas_n;
  logic [2:0]  sd_we_n;
  logic [2:0]  sd_cs_n;

  staging_mem u_staging (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .sdram_clk     (sdram_clk),
    .sdram_clk_out (sdram_clk_out),
    .sdram_rst_n   (sdram_rst_n),
    .sdram_por_n   (sdram_por_n),
    .req_valid     (stg_req_valid),
    .req_ready     (stg_req_ready),
    .req           (stg_req),
    .wvalid        (stg_wvalid),
    .wready        (stg_wready),
    .wdata         (stg_wdata),
    .wstrb         (stg_wstrb),
    .rsp_valid     (stg_rsp_valid),
    .rsp_ready     (stg_rsp_ready),
    .rsp_kind      (stg_rsp_kind),
    .rsp_tag       (stg_rsp_tag),
    .rsp_data      (stg_rsp_data),
    .rsp_last      (stg_rsp_last),
    .rsp_abort     (stg_rsp_abort),
    .far_reset     (stg_far_reset),
    .init_done     (stg_init_done),
    .events        (stg_events),
    .capture       (sdram_capture),
    .phase_sel     (phase_sel),
    .phase_dir     (phase_dir),
    .phase_step    (phase_step),
    .sd_clk        (sd_clk),
    .sd_a          (sd_a),
    .sd_ba         (sd_ba),
    .sd_dq         ({sd2_dq, sd1_dq, sd0_dq}),
    .sd_dqm        (sd_dqm),
    .sd_ras_n      (sd_ras_n),
    .sd_cas_n      (sd_cas_n),
    .sd_we_n       (sd_we_n),
    .sd_cs_n       (sd_cs_n)
  );

  assign {sd2_clk, sd1_clk, sd0_clk}       = sd_clk;
  assign {sd2_a, sd1_a, sd0_a}             = sd_a;
  assign {sd2_ba, sd1_ba, sd0_ba}          = sd_ba;
  assign {sd2_dqm, sd1_dqm, sd0_dqm}       = sd_dqm;
  assign {sd2_ras_n, sd1_ras_n, sd0_ras_n} = sd_ras_n;
  assign {sd2_cas_n, sd1_cas_n, sd0_cas_n} = sd_cas_n;
  assign {sd2_we_n, sd1_we_n, sd0_we_n}    = sd_we_n;
  assign {sd2_cs_n, sd1_cs_n, sd0_cs_n}    = sd_cs_n;

  // EVENT COUNTERS
  logic [NUM_EVENTS-1:0] events;
  logic [15:0]           sys_events;

  assign sys_events = {10'd0, bus_timeout, bad_command, rx_clock_loss_event};
  assign events     = {sys_events, stg_events, 16'd0, ring_events, lane_events};

  event_counters #(.NUM_EVENTS(NUM_EVENTS)) u_counters (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .events    (events),
    .rb_req    (s_req[SLAVE_COUNT]),
    .rb_we     (s_we),
    .rb_addr   (s_addr),
    .rb_ack    (s_ack[SLAVE_COUNT]),
    .rb_rdata  (s_rdata[SLAVE_COUNT]),
    .saturated (counters_saturated)
  );

  // TRACE
  // Group 0: per lane k at bit 88k, the segment descriptor and the stream handshakes.
  // Group 1: per lane k at bit 88k, the ring post bus.
  // Group 2: per requester r at bit 56r, the staging requests and responses.
  // Group 3: the register bus, connection commands and every event pulse.
  logic [3:0][359:0] trace_probe;

  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_probe_lane
    assign trace_probe[0][88*k +: 88] = {18'd0, link_up[k], conn_cmd_ready[k], conn_cmd_valid[k],
                                          post_last[k], post_ready[k], post_valid[k],
                                          stg_rsp_ready[k], stg_rsp_valid[k], stg_req_ready[k],
                                          stg_req_valid[k], lane_probe[k]};
    assign trace_probe[1][88*k +: 88] = {2'd0, post_last[k], post_ready[k], post_valid[k],
                                          post_meta[k].ddgst, post_meta[k].hdgst, post_meta[k].conn,
                                          post_meta[k].entry, post_meta[k].queue, post_data[k]};
  end

  assign trace_probe[0][359:352] = {3'd0, rx_clock_present, stg_far_reset};
  assign trace_probe[1][359:352] = ring_events[7:0];

  for (genvar r = 0; r < NUM_REQ; r++) begin : g_probe_staging
    assign trace_probe[2][56*r +: 56] = {7'd0, stg_rsp_abort[r], stg_rsp_last[r], stg_rsp_tag[r],
                                          stg_rsp_kind[r], stg_rsp_ready[r], stg_rsp_valid[r],
                                          stg_wready[r], stg_wvalid[r], stg_req_ready[r], stg_req_valid[r],
                                          stg_req[r].write, stg_req[r].tag, stg_req[r].words_m1,
                                          stg_req[r].addr};
  end

  assign trace_probe[2][359:336] = {4'd0, stg_init_done, stg_far_reset, stg_events};

  assign trace_probe[3] = {8'd0, sys_events, ring_events, lane_events,
                           7'd0, tbl_valid, tbl_conn, tbl_we, conn_cmd_ready, conn_cmd_valid, conn_cmd,
                           s_ack, s_req, bus_timeout, m_ack, m_we, m_req, m_rdata, m_wdata, 8'd0, m_addr};

  trace_unit #(.NUM_GROUPS(4)) u_trace (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .probe    (trace_probe),
    .rb_req   (s_req[SLAVE_TRACE]),
    .rb_we    (s_we),
    .rb_addr  (s_addr),
    .rb_wdata (s_wdata),
    .rb_ack   (s_ack[SLAVE_TRACE]),
    .rb_rdata (s_rdata[SLAVE_TRACE])
  );

  // RGMII TRANSMIT, IDLE
  // Each TXC follows the speed of its own receive side, and stops low while that link is
  // down or the transmit domain is in reset.
  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_tx
    logic txc_rise;
    logic txc_fall;

    mac_tx_clock u_txc_pattern (
      .tx_clk   (tx_clk),
      .tx_rst_n (tx_rst_n),
      .link_up  (link_up[k]),
      .speed    (link_speed[k]),
      .d_rise   (txc_rise),
      .d_fall   (txc_fall)
    );

    io_oddr u_txc (.clk(tx_clk), .d_rise(txc_rise), .d_fall(txc_fall), .pad(rgmii_txc[k]));
    io_oddr u_ctl (.clk(tx_clk), .d_rise(1'b0), .d_fall(1'b0), .pad(rgmii_tx_ctl[k]));
    for (genvar b = 0; b < 4; b++) begin : g_txd
      io_oddr u_txd (.clk(tx_clk), .d_rise(1'b0), .d_fall(1'b0), .pad(rgmii_txd[4*k + b]));
    end
    io_out_reg u_phy_rst (.clk(core_clk), .d(core_rst_n & !phy_reset[k]), .pad(phy_rst_n[k]));
  end

  // MANAGEMENT AND LEDS
  logic [24:0] heartbeat;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) heartbeat <= '0;
    else heartbeat <= heartbeat + 1'b1;
  end

  // The MDIO master runs in hk, but its pins are registered on core_clk in both views,
  // so that a core reset, which stops the ASIC view's divided clock, still drives MDC low
  // and releases MDIO.
  logic hk_clk;
  logic hk_ce;
  logic mdc_out;
  logic mdio_out;
  logic mdio_oe;
  logic mdio_in;

  hk_div u_hk (.core_clk(core_clk), .rst_n(core_rst_n), .hk_clk(hk_clk), .hk_ce(hk_ce));

  mdio_master u_mdio (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .hk_clk     (hk_clk),
    .hk_ce      (hk_ce),
    .ctrl_we    (mdio_ctrl_we),
    .ctrl_wdata ({s_wdata[31:16], s_wdata[10:0]}),
    .ctrl       (mdio_ctrl),
    .status     (mdio_status),
    .mdc_out    (mdc_out),
    .mdio_out   (mdio_out),
    .mdio_oe    (mdio_oe),
    .mdio_in    (mdio_in)
  );

  io_out_reg   u_mdc  (.clk(core_clk), .d(mdc_out), .pad(mdc));
  io_bidir_reg u_mdio_pin (.clk(core_clk), .pad(mdio), .d(mdio_out), .oe(mdio_oe), .q(mdio_in));

  io_out_reg u_led0 (.clk(core_clk), .d(locks_core[0]), .pad(led[0]));
  io_out_reg u_led1 (.clk(core_clk), .d(&stg_init_done), .pad(led[1]));
  io_out_reg u_led2 (.clk(core_clk), .d(|link_up), .pad(led[2]));
  io_out_reg u_led3 (.clk(core_clk), .d(heartbeat[24]), .pad(led[3]));

endmodule
