// Testbench of the host side: bridge, register bus, system, connection, counter and staging registers, resets and clock monitors.
`timescale 1ns/1ps

module host_unit_tb;

  import nvt_pkg::*;

  // RESULT BOOKKEEPING
  // +flip=NAME inverts the expected value of the first evaluation of check NAME, so that
  // every check can be seen to fail once. +checklist=FILE writes the names of all checks.
  int    passed = 0;
  int    failed = 0;
  string flip_name = "";
  bit    flip_all = 1'b0;       // +flip_all: the first evaluation of every check is inverted
  bit    flip_done[string];
  bit    check_seen[string];
  int    check_fails[string];

  // Checks that fail on the present RTL and stay in as listed misses
  string listed_misses[$] = '{};

  function automatic void report_fail(string name, string detail);
    failed++;
    if (!check_fails.exists(name)) check_fails[name] = 0;
    check_fails[name]++;
    if (check_fails[name] <= 4)
      $display("FAIL %s at %0t ns: %s", name, $time, detail);
  endfunction

  function automatic void check(string name, logic [255:0] got, logic [255:0] expected);
    logic [255:0] want;
    want = expected;
    check_seen[name] = 1'b1;
    if ((flip_all || name == flip_name) && !flip_done.exists(name)) begin
      want = ~expected;
      flip_done[name] = 1'b1;
    end
    if (got === want) passed++;
    else report_fail(name, $sformatf("got 0x%0h expected 0x%0h", got, want));
  endfunction

  function automatic void check_true(string name, bit condition, string detail);
    bit want;
    want = 1'b1;
    check_seen[name] = 1'b1;
    if ((flip_all || name == flip_name) && !flip_done.exists(name)) begin
      want = 1'b0;
      flip_done[name] = 1'b1;
    end
    if (condition == want) passed++;
    else report_fail(name, {detail, want ? "" : " (expected flipped)"});
  endfunction

  // CLOCKS
  logic       clk_ref = 1'b0;
  logic       core_clk = 1'b0;
  logic       tx_clk = 1'b0;
  logic       sdram_clk = 1'b0;
  logic       usb_clk;
  logic [3:0] rx_clk = '0;
  bit   [3:0] rx_run = 4'hF;
  real        rx_half [4] = '{4.0, 4.0, 4.0, 4.0};

  always #20.0 clk_ref = ~clk_ref;
  always #10.0 core_clk = ~core_clk;
  always #4.0 tx_clk = ~tx_clk;
  always #3.5 sdram_clk = ~sdram_clk;

  for (genvar k = 0; k < 4; k++) begin : g_rx_clock
    initial begin
      #(1.3 * k);
      forever begin
        if (rx_run[k]) begin
          #(rx_half[k]);
          if (rx_run[k]) rx_clk[k] = ~rx_clk[k];
        end else begin
          wait (rx_run[k]);
        end
      end
    end
  end

  // RESET SOURCES
  logic rst_btn_n = 1'b0;
  logic pll_core_locked = 1'b0;
  logic pll_sdram_locked = 1'b0;

  // RESETS AND CLOCK MONITORS (as in the top level)
  logic       por_n;
  logic [3:0] rx_rst_n;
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

  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_monitor
    clock_monitor u_monitor (
      .mon_clk    (rx_clk[k]),
      .core_clk   (core_clk),
      .por_n      (por_n),
      .present    (rx_clock_present[k]),
      .lost_pulse (rx_clock_loss_event[k])
    );
  end

  assign rx_clock_lost = ~rx_clock_present;

  // Each lane releases its own receive reset on its receive clock.
  logic [3:0] rx_rst_req_n;

  for (genvar k = 0; k < 4; k++) begin : g_rx_rst
    sync_bit u_rx_rst (.clk(rx_clk[k]), .rst_n(rx_rst_req_n[k]), .d(1'b1), .q(rx_rst_n[k]));
  end

  reset_ctrl u_reset (
    .clk_ref          (clk_ref),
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

  // USB BRIDGE
  wire  [7:0] usb_d;
  logic       usb_rxf_n;
  logic       usb_txe_n;
  logic       usb_rd_n;
  logic       usb_wr_n;
  logic       usb_oe_n;

  usb_bridge_model u_bridge (
    .usb_clk   (usb_clk),
    .usb_d     (usb_d),
    .usb_rxf_n (usb_rxf_n),
    .usb_txe_n (usb_txe_n),
    .usb_rd_n  (usb_rd_n),
    .usb_wr_n  (usb_wr_n),
    .usb_oe_n  (usb_oe_n)
  );

  // HOST LINK AND REGISTER BUS (as in the top level)
  localparam int SLAVE_SYS   = 0;
  localparam int SLAVE_CONN  = 1;
  localparam int SLAVE_COUNT = 2;
  localparam int SLAVE_RING  = 3;
  localparam int SLAVE_STAGE = 4;
  localparam int NUM_SLAVES  = 5;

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
  logic [31:0] status;
  logic [3:0]  phy_reset;
  logic [1:0]  locks_core;
  logic        counters_saturated;
  logic        stg_far_reset;
  logic [2:0]  stg_init_done = 3'b111;
  logic [3:0]  link_up = 4'h0;

  sync_bit #(.WIDTH(2)) u_lock_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d({pll_sdram_locked, pll_core_locked}), .q(locks_core)
  );

  assign status = {15'd0, link_up, counters_saturated, !stg_far_reset, stg_init_done, rx_clock_present, 2'b00, locks_core};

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
    .sdram_capture    ({3{32'h4000_0000}}),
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

  // MDIO MASTER, no PHY on the line
  logic        mdio_ctrl_we;
  logic [31:0] mdio_ctrl;
  logic [31:0] mdio_status;
  logic        hk_clk;
  logic        hk_ce;
  logic        mdc_out;
  logic        mdio_out;
  logic        mdio_oe;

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
    .mdio_in    (1'b1)
  );

  // CONNECTIONS
  logic [3:0]        tbl_we;
  logic [5:0]        tbl_conn;
  logic              tbl_valid;
  tuple_t            tbl_tuple;
  logic [3:0]        cmd_valid;
  logic [3:0]        cmd_ready = '0;
  conn_cmd_t         cmd;
  logic [3:0][63:0]  lane_failed = '0;
  logic              tail_copy_we = 1'b0;
  logic [5:0]        tail_copy_queue = '0;
  logic [5:0]        tail_copy_value = '0;
  logic              bind_we;
  logic [5:0]        bind_queue;
  logic              bind_bound;
  logic [1:0]        bind_lane;
  logic [5:0]        bind_conn;

  // The ring manager's side: the tails it streams and the binding it keeps from
  // the write port, cleared by a core reset as its copy is.
  logic [63:0][5:0]  queue_tail = '0;
  logic [63:0]       queue_bound = '0;
  logic [63:0][1:0]  queue_lane = '0;
  logic [63:0][5:0]  queue_conn = '0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_bound <= '0;
      queue_lane  <= '0;
      queue_conn  <= '0;
    end else if (bind_we) begin
      queue_bound[bind_queue] <= bind_bound;
      queue_lane[bind_queue]  <= bind_lane;
      queue_conn[bind_queue]  <= bind_conn;
    end
  end

  task automatic set_tail(input int queue, input logic [5:0] value);
    @(negedge core_clk);
    tail_copy_we    = 1'b1;
    tail_copy_queue = 6'(queue);
    tail_copy_value = value;
    queue_tail[queue] = value;
    @(negedge core_clk);
    tail_copy_we = 1'b0;
  endtask

  conn_mgr u_conn (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .rb_req          (s_req[SLAVE_CONN]),
    .rb_we           (s_we),
    .rb_addr         (s_addr),
    .rb_wdata        (s_wdata),
    .rb_ack          (s_ack[SLAVE_CONN]),
    .rb_rdata        (s_rdata[SLAVE_CONN]),
    .tbl_we          (tbl_we),
    .tbl_conn        (tbl_conn),
    .tbl_valid       (tbl_valid),
    .tbl_tuple       (tbl_tuple),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd             (cmd),
    .lane_failed     (lane_failed),
    .tail_copy_we    (tail_copy_we),
    .tail_copy_queue (tail_copy_queue),
    .tail_copy_value (tail_copy_value),
    .bind_we         (bind_we),
    .bind_queue      (bind_queue),
    .bind_bound      (bind_bound),
    .bind_lane       (bind_lane),
    .bind_conn       (bind_conn)
  );

  // CONNECTION REGISTERS ON A DIRECT BUS
  // A second register block, driven cycle by cycle without the bridge, so that a field
  // write can be placed in any cycle of an OPEN. Its lanes take every command at once.
  logic             sweep_rst_n = 1'b0;
  logic             sweep_req = 1'b0;
  logic             sweep_we = 1'b0;
  logic [23:0]      sweep_addr = '0;
  logic [31:0]      sweep_wdata = '0;
  logic             sweep_ack;
  logic [31:0]      sweep_rdata;
  logic [3:0]       sweep_tbl_we;
  logic [5:0]       sweep_tbl_conn;
  logic             sweep_tbl_valid;
  tuple_t           sweep_tbl_tuple;
  logic [3:0]       sweep_cmd_valid;
  conn_cmd_t        sweep_cmd;
  logic             sweep_bind_we;
  logic [5:0]       sweep_bind_queue;
  logic             sweep_bind_bound;
  logic [1:0]       sweep_bind_lane;
  logic [5:0]       sweep_bind_conn;

  conn_mgr u_conn_sweep (
    .clk             (core_clk),
    .rst_n           (sweep_rst_n),
    .rb_req          (sweep_req),
    .rb_we           (sweep_we),
    .rb_addr         (sweep_addr),
    .rb_wdata        (sweep_wdata),
    .rb_ack          (sweep_ack),
    .rb_rdata        (sweep_rdata),
    .tbl_we          (sweep_tbl_we),
    .tbl_conn        (sweep_tbl_conn),
    .tbl_valid       (sweep_tbl_valid),
    .tbl_tuple       (sweep_tbl_tuple),
    .cmd_valid       (sweep_cmd_valid),
    .cmd_ready       (4'hF),
    .cmd             (sweep_cmd),
    .lane_failed     ('0),
    .tail_copy_we    (1'b0),
    .tail_copy_queue (6'd0),
    .tail_copy_value (6'd0),
    .bind_we         (sweep_bind_we),
    .bind_queue      (sweep_bind_queue),
    .bind_bound      (sweep_bind_bound),
    .bind_lane       (sweep_bind_lane),
    .bind_conn       (sweep_bind_conn)
  );

  conn_cmd_t sweep_cmd_log[$];
  tuple_t    sweep_table_log[$];
  int        sweep_write_in_read = 0;   // field RAM written while the OPEN reads the fields
  int        sweep_unknown = 0;         // unknown bits in a command or table word

  always @(posedge core_clk) begin
    if (sweep_rst_n) begin
      if (|sweep_cmd_valid) begin
        sweep_cmd_log.push_back(sweep_cmd);
        if ($isunknown(sweep_cmd)) sweep_unknown++;
      end
      if (|sweep_tbl_we) begin
        sweep_table_log.push_back(sweep_tbl_tuple);
        if ($isunknown(sweep_tbl_tuple)) sweep_unknown++;
      end
      if (u_conn_sweep.ram_we && u_conn_sweep.ram_re && u_conn_sweep.ram_waddr == u_conn_sweep.ram_raddr)
        sweep_write_in_read++;
      if (u_conn_sweep.ram_we && u_conn_sweep.open_reading) sweep_write_in_read++;
    end
  end

  // HOST STAGING ACCESS
  logic        stg_req_valid;
  logic        stg_req_ready = 1'b0;
  stg_req_t    stg_req;
  logic        stg_wvalid;
  logic        stg_wready = 1'b0;
  logic [63:0] stg_wdata;
  logic [7:0]  stg_wstrb;
  logic        stg_rsp_valid = 1'b0;
  logic        stg_rsp_ready;
  logic [63:0] stg_rsp_data = '0;
  logic        stg_rsp_abort = 1'b0;
  bit          tb_far_reset = 1'b0;

  // The far side is in reset while the SDRAM domain is held, as in the staging port.
  assign stg_far_reset = tb_far_reset || !sdram_rst_n;

  host_stage u_stage (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rb_req    (s_req[SLAVE_STAGE]),
    .rb_we     (s_we),
    .rb_addr   (s_addr),
    .rb_wdata  (s_wdata),
    .rb_ack    (s_ack[SLAVE_STAGE]),
    .rb_rdata  (s_rdata[SLAVE_STAGE]),
    .req_valid (stg_req_valid),
    .req_ready (stg_req_ready),
    .req       (stg_req),
    .wvalid    (stg_wvalid),
    .wready    (stg_wready),
    .wdata     (stg_wdata),
    .wstrb     (stg_wstrb),
    .rsp_valid (stg_rsp_valid),
    .rsp_ready (stg_rsp_ready),
    .rsp_data  (stg_rsp_data),
    .rsp_abort (stg_rsp_abort),
    .far_reset (stg_far_reset)
  );

  // EVENT COUNTERS (as in the top level)
  logic [127:0]          ev_lane = '0;
  logic [15:0]           ev_ring = '0;
  logic [15:0]           ev_stg = '0;
  logic [NUM_EVENTS-1:0] events;
  logic [15:0]           sys_events;

  assign sys_events = {10'd0, bus_timeout, bad_command, rx_clock_loss_event};
  assign events     = {sys_events, ev_stg, 16'd0, ev_ring, ev_lane};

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

  // CYCLE COUNT SINCE CORE RESET
  longint cycle = 0;
  longint core_cycles = 0;

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) core_cycles = 0;
    else core_cycles++;
  end

  // SOURCE RATES
  // The testbench's own copy of the largest rate of each event source, as the fewest
  // core cycles between two events, 0 for a bit that is tied off.
  function automatic int source_spacing(input int n);
    int m;
    m = n % 32;
    if (n < 128) begin
      if (m <= 3) return 16;
      if (m == 4) return 5;
      if (m <= 7) return 0;
      if (m <= 23) return 16;
      if (m == 29 || m == 31) return 1;
      return 8;
    end
    if (n < 144) begin
      if (m <= 1) return 1;
      if (m == 4) return 8;
      if (m <= 5) return 3;
      return 0;
    end
    if (n >= 160 && n < 176) begin
      if (m <= 5) return 1;
      if (m == 6) return 16;
      return 0;
    end
    if (n >= 176 && n < 192) begin
      if (n - 176 <= 3) return 500;
      if (n - 176 == 4) return 1;
      if (n - 176 == 5) return 4096;
    end
    return 0;
  endfunction

  // COUNTERS AT THEIR LARGEST RATES
  // A second instance, driven straight from the testbench, so that every event can fire
  // at its largest rate while reads come as fast as the bus allows.
  logic [NUM_EVENTS-1:0] rate_events = '0;
  logic                  rate_req = 1'b0;
  logic                  rate_we = 1'b0;
  logic [23:0]           rate_addr = '0;
  logic                  rate_ack;
  logic [31:0]           rate_rdata;
  logic                  rate_saturated;

  event_counters #(.NUM_EVENTS(NUM_EVENTS)) u_rate (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .events    (rate_events),
    .rb_req    (rate_req),
    .rb_we     (rate_we),
    .rb_addr   (rate_addr),
    .rb_ack    (rate_ack),
    .rb_rdata  (rate_rdata),
    .saturated (rate_saturated)
  );

  // Each swept event fires once every source_spacing cycles from its own phase.
  bit rate_running = 1'b0;
  int rate_phase [NUM_EVENTS];

  always @(negedge core_clk) begin
    for (int i = 0; i < NUM_EVENTS; i++)
      rate_events[i] = rate_running && source_spacing(i) != 0 &&
                       (rate_cycle + rate_phase[i]) % source_spacing(i) == 0;
  end

  // Expected counts, and their values over the last 256 cycles for reads in flight
  longint rate_count [NUM_EVENTS];
  longint rate_history [256][NUM_EVENTS];
  longint rate_cycle = 0;     // edges seen, the index of rate_history

  initial foreach (rate_count[i]) rate_count[i] = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      foreach (rate_count[i]) rate_count[i] = 0;
    end else begin
      for (int i = 0; i < NUM_EVENTS; i++) if (rate_events[i]) rate_count[i]++;
    end
    rate_cycle++;
    rate_history[rate_cycle % 256] = rate_count;
  end

  // RING SLAVE STUB
  // Answers after a random delay with data made from the address. ECC addresses can be
  // made silent so that the decoder's time-out is reached.
  bit          ring_silent_ecc = 1'b0;
  int          ring_requests = 0;
  logic [23:0] ring_last_addr;
  logic        ring_last_we;
  logic [31:0] ring_last_wdata;
  logic        ring_ack = 1'b0;
  logic [31:0] ring_rdata = '0;

  // The stub drives its own variables. Written straight into s_ack and s_rdata, beside the
  // port drivers of the other bits, its acknowledge was sometimes lost in Verilator.
  assign s_ack[SLAVE_RING]   = ring_ack;
  assign s_rdata[SLAVE_RING] = ring_rdata;

  initial begin
    forever begin
      @(posedge core_clk);
      ring_ack <= 1'b0;
      if (s_req[SLAVE_RING]) begin
        ring_requests++;
        ring_last_addr  = s_addr;
        ring_last_we    = s_we;
        ring_last_wdata = s_wdata;
        if (!(ring_silent_ecc && s_addr[23:16] == 8'h05)) begin
          repeat ($urandom_range(8)) @(posedge core_clk);
          ring_ack   <= 1'b1;
          ring_rdata <= {8'hA5, ring_last_addr};
        end
      end
    end
  end

  // LANE STUBS
  // Each lane takes a command after a random delay or when released, and clears the
  // connection's failed bit when it applies an OPEN.
  typedef struct {
    int        lane;
    longint    at;
    conn_cmd_t command;
  } cmd_record_t;

  typedef struct {
    int          lane;
    longint      at;
    logic [5:0]  conn;
    logic        valid;
    tuple_t      tuple;
  } table_record_t;

  cmd_record_t   cmd_log[$];
  table_record_t table_log[$];
  int            cmd_delay_max = 6;
  bit [3:0]      cmd_hold = '0;
  int            cmd_wait [4] = '{0, 0, 0, 0};
  int            cmd_unstable = 0;
  int            table_without_cmd = 0;
  logic [3:0]    cmd_valid_q = '0;
  conn_cmd_t     cmd_q;

  always @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (tbl_we[k]) begin
        table_log.push_back('{lane: k, at: cycle, conn: tbl_conn, valid: tbl_valid, tuple: tbl_tuple});
        if (!(cmd_valid[k] && !cmd_valid_q[k]) && $realtime > 1000) begin
          table_without_cmd++;
          $display("NOTE table write without a new command on lane %0d at %0t", k, $realtime);
        end
      end
      if (cmd_valid_q[k] && !cmd_ready[k] && cmd_valid[k] && cmd != cmd_q) cmd_unstable++;
      if (cmd_valid[k] && cmd_ready[k]) begin
        cmd_log.push_back('{lane: k, at: cycle, command: cmd});
        if (cmd.cmd == CONN_CMD_OPEN) lane_failed[k][cmd.conn] = 1'b0;
        cmd_ready[k] <= 1'b0;
        cmd_wait[k] = 0;
      end else if (cmd_valid[k]) begin
        cmd_wait[k]++;
        if (!cmd_hold[k] && cmd_wait[k] > $urandom_range(cmd_delay_max)) cmd_ready[k] <= 1'b1;
      end else begin
        cmd_ready[k] <= !cmd_hold[k] && ($urandom_range(3) == 0);
      end
    end
    cmd_valid_q <= cmd_valid & ~(cmd_valid & cmd_ready);
    cmd_q <= cmd;
  end

  // STAGING PORT STUB (requester 5)
  // Accepts requests and write words at random, answers in order after a random latency,
  // and completes every outstanding request with the abort status when the far side resets.
  typedef struct {
    bit          write;
    logic [24:0] addr;
    longint      due;
    bit          abort;
  } stg_op_t;

  stg_op_t     stg_ops[$];
  logic [63:0] stg_beats[$];
  logic [7:0]  stg_strbs[$];
  logic [63:0] stg_mem [logic [21:0]];
  int          stg_latency_max = 12;
  bit          stg_hold_rsp = 1'b0;
  int          stg_requests = 0;
  int          stg_req_during_far = 0;
  int          stg_bad_request = 0;
  int          stg_writes_applied = 0;

  function automatic logic [63:0] stg_default(logic [21:0] word);
    return {10'h2AA, word, 10'h155, word} ^ 64'h0F0F_0000_0000_F0F0;
  endfunction

  function automatic logic [31:0] default_word(logic [24:0] addr);
    logic [63:0] word;
    word = stg_default(addr[24:3]);
    return addr[2] ? word[63:32] : word[31:0];
  endfunction

  function automatic logic [63:0] stg_peek(logic [24:0] addr);
    if (stg_mem.exists(addr[24:3])) return stg_mem[addr[24:3]];
    return stg_default(addr[24:3]);
  endfunction

  always @(posedge core_clk) begin
    bit taken;
    taken = stg_rsp_valid && stg_rsp_ready;

    // The first edges carry random start values from before the resets take hold.
    if (stg_req_valid && stg_far_reset && $realtime > 1000) begin
      stg_req_during_far++;
      $display("NOTE staging request raised while the far side is in reset at %0t", $realtime);
    end
    if (stg_req_valid && stg_req_ready) begin
      stg_requests++;
      if (stg_req.words_m1 != 0 || stg_req.addr[2:0] != 0) stg_bad_request++;
      stg_ops.push_back('{write: stg_req.write, addr: stg_req.addr,
                          due: cycle + $urandom_range(stg_latency_max), abort: 1'b0});
    end
    if (stg_wvalid && stg_wready) begin
      stg_beats.push_back(stg_wdata);
      stg_strbs.push_back(stg_wstrb);
    end
    if (stg_far_reset) begin
      foreach (stg_ops[i]) stg_ops[i].abort = 1'b1;
      stg_beats.delete();
      stg_strbs.delete();
    end

    if (taken) begin
      void'(stg_ops.pop_front());
      stg_rsp_valid <= 1'b0;
    end

    if ((!stg_rsp_valid || taken) && stg_ops.size() != 0) begin
      stg_op_t op;
      op = stg_ops[0];
      if (op.abort) begin
        stg_rsp_valid <= 1'b1;
        stg_rsp_abort <= 1'b1;
        stg_rsp_data  <= 64'hBAD0_BAD1_BAD2_BAD3;
      end else if (!stg_hold_rsp && cycle >= op.due && (!op.write || stg_beats.size() != 0)) begin
        stg_rsp_valid <= 1'b1;
        stg_rsp_abort <= 1'b0;
        if (op.write) begin
          logic [63:0] word;
          logic [63:0] beat;
          logic [7:0]  strb;
          word = stg_peek(op.addr);
          beat = stg_beats.pop_front();
          strb = stg_strbs.pop_front();
          for (int b = 0; b < 8; b++) if (strb[b]) word[8*b +: 8] = beat[8*b +: 8];
          stg_mem[op.addr[24:3]] = word;
          stg_writes_applied++;
          stg_rsp_data <= 64'hDEAD_BEEF_DEAD_BEEF;
        end else begin
          stg_rsp_data <= stg_peek(op.addr);
        end
      end
    end

    stg_req_ready <= !stg_far_reset && ($urandom_range(2) != 0);
    stg_wready    <= ($urandom_range(2) != 0);
  end

  // EVENT MODEL
  // Expected counts of the stub-driven indices follow the pulses the generator drives.
  // The system indices (176 to 181) are predicted from the stimulus instead.
  longint exp_count [NUM_EVENTS];
  longint exp_sys [6];

  initial begin
    foreach (exp_count[i]) exp_count[i] = 0;
    foreach (exp_sys[i]) exp_sys[i] = 0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      foreach (exp_count[i]) exp_count[i] = 0;
    end else begin
      for (int i = 0; i < 128; i++) if (ev_lane[i]) exp_count[i]++;
      for (int i = 0; i < 16; i++) if (ev_ring[i]) exp_count[128 + i]++;
      for (int i = 0; i < 16; i++) if (ev_stg[i]) exp_count[160 + i]++;
    end
  end

  // Coincidences of a host counter read with the sweep's write of the same counter
  int counter_read_collisions = 0;

  always @(posedge core_clk) begin
    if (s_req[SLAVE_COUNT] && !s_we && u_counters.rmw_valid &&
        u_counters.rmw_index == s_addr[9:2])
      counter_read_collisions++;
  end

  // BUS MONITOR
  longint last_sreq_cycle [NUM_SLAVES];
  longint last_sack_cycle [NUM_SLAVES];
  longint last_mreq_cycle = 0;
  longint last_mack_cycle = 0;
  longint last_sys_write_cycle = 0;
  realtime last_sys_write_time = 0;
  longint cycle_at_last_cycle_lo = 0;

  always @(posedge core_clk) begin
    for (int i = 0; i < NUM_SLAVES; i++) begin
      if (s_req[i]) last_sreq_cycle[i] = cycle;
      if (s_ack[i]) last_sack_cycle[i] = cycle;
    end
    if (m_req) last_mreq_cycle = cycle;
    if (m_ack) last_mack_cycle = cycle;
    if (s_req[SLAVE_SYS] && s_we && s_addr[11:0] == 12'h00C) begin
      last_sys_write_cycle = cycle;
      last_sys_write_time  = $realtime;
    end
    if (s_req[SLAVE_SYS] && !s_we && s_addr[11:0] == 12'h020) cycle_at_last_cycle_lo = core_cycles;
  end

  // Bus contention: the FPGA drives the data pins only while OE# is high
  int contention = 0;
  int bytes_taken_in_reset = 0;
  int usb_reset_age = 0;
  int core_reset_age = 0;

  always @(posedge usb_clk) begin
    if (u_host_link.u_if.g_data[0].u_d.oe_reg && !usb_oe_n) contention++;
    if (!usb_rd_n && !usb_rxf_n && !usb_oe_n && (usb_reset_age > 2 || core_reset_age > 4))
      bytes_taken_in_reset++;
    usb_reset_age  = usb_dom_rst_n ? 0 : usb_reset_age + 1;
    core_reset_age = core_rst_n ? 0 : core_reset_age + 1;
  end

  // RESET EDGE RECORD
  realtime por_rise = 0, usb_rise = 0, core_rise = 0, tx_rise = 0, sdram_rise = 0;
  realtime rx_rise [4] = '{0, 0, 0, 0};
  realtime core_fall = 0, usb_fall = 0;

  always @(posedge por_n) por_rise = $realtime;
  always @(posedge usb_dom_rst_n) usb_rise = $realtime;
  always @(negedge usb_dom_rst_n) usb_fall = $realtime;
  always @(posedge core_rst_n) core_rise = $realtime;
  always @(negedge core_rst_n) core_fall = $realtime;
  always @(posedge tx_rst_n) tx_rise = $realtime;
  always @(posedge sdram_rst_n) sdram_rise = $realtime;
  for (genvar k = 0; k < 4; k++) begin : g_rx_rise
    always @(posedge rx_rst_n[k]) rx_rise[k] = $realtime;
  end

  int loss_pulses [4] = '{0, 0, 0, 0};

  always @(posedge core_clk)
    for (int k = 0; k < 4; k++) if (rx_clock_loss_event[k]) loss_pulses[k]++;

  // REPLY WORDS ON THE REGISTER BUS
  // Every read word that the parser receives is kept, so that register checks still see
  // the register contents when the bridge's reply bytes are wrong. The bytes on the pins
  // are compared with these words in check bridge_reply_bytes.
  logic [31:0] bus_replies[$];
  int          pad_bytes = 0;   // resync bytes sent when a command did not complete
  bit          bus_read_pending = 1'b0;

  always @(posedge core_clk) begin
    if (!host_rst_n) begin
      bus_replies.delete();
      bus_read_pending = 1'b0;
    end else begin
      if (m_ack && bus_read_pending) bus_replies.push_back(m_rdata);
      if (u_bridge.trace_edges > 0 && (m_req || m_ack || u_host_link.rx_valid && u_host_link.rx_ready))
        $display("BUS %0t req %b we %b addr %h wdata %h ack %b rdata %h rx %b %h state %0d", $realtime, m_req, m_we, m_addr, m_wdata,
                 m_ack, m_rdata, u_host_link.rx_valid && u_host_link.rx_ready, u_host_link.rx_data, u_host_link.state);
      if (m_req) bus_read_pending = !m_we;
    end
  end

  // HOST ACCESS OVER THE BRIDGE
  localparam int REPLY_TIMEOUT = 40000;   // core cycles

  task automatic send(input byte unsigned bytes[$]);
    foreach (bytes[i]) u_bridge.to_device.push_back(bytes[i]);
  endtask

  task automatic receive(input int count, output byte unsigned bytes[$], output bit ok);
    int waited;
    waited = 0;
    bytes = {};
    while (u_bridge.from_device.size() < count && waited < REPLY_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    ok = (u_bridge.from_device.size() >= count);
    for (int i = 0; i < count && u_bridge.from_device.size() != 0; i++)
      bytes.push_back(u_bridge.from_device.pop_front());
  endtask

  task automatic wait_sent();
    while (u_bridge.to_device.size() != 0) @(posedge core_clk);
  endtask

  task automatic reg_write(input logic [23:0] addr, input logic [31:0] data);
    send('{8'h01, addr[7:0], addr[15:8], addr[23:16], data[7:0], data[15:8], data[23:16], data[31:24]});
  endtask

  // Waits for the read words on the bus, then for the reply path to drain, and compares
  // the bytes that reached the host with those words. The pin stream is then cleared, so
  // that one wrong reply does not shift the following ones.
  task automatic read_words(input int count, output logic [31:0] words[$]);
    byte unsigned bytes[$];
    int waited;
    int quiet;

    words = {};
    waited = 0;
    while (bus_replies.size() < count && waited < REPLY_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
      if (waited % 6000 == 0 && u_bridge.to_device.size() == 0) begin
        u_bridge.to_device.push_back(8'h00);
        pad_bytes++;
        $display("NOTE resync byte at %0t ns: %0d of %0d reply words, parser state %0d", $time, bus_replies.size(), count, u_host_link.state);
        exp_sys[4]++;
      end
    end
    check_true("bridge_reply_arrives", bus_replies.size() >= count,
               $sformatf("%0d of %0d reply words on the bus", bus_replies.size(), count));
    quiet = 0;
    waited = 0;
    while (quiet < 12 && waited < REPLY_TIMEOUT) begin
      @(posedge usb_clk);
      waited++;
      if (u_host_link.state != 3'd4 && !u_host_link.tx_valid && !u_host_link.fe_tx_valid &&
          u_host_link.u_if.state != 3'd4)
        quiet++;
      else
        quiet = 0;
    end
    bytes = u_bridge.from_device;
    u_bridge.from_device.delete();
    check("bridge_reply_byte_count", bytes.size(), 4 * count);
    for (int i = 0; i < count; i++) begin
      logic [31:0] pin_word;
      logic [31:0] bus_word;
      pin_word = (4 * i + 3 < bytes.size()) ? {bytes[4*i+3], bytes[4*i+2], bytes[4*i+1], bytes[4*i]} : 32'hFFFF_FFFF;
      bus_word = (bus_replies.size() != 0) ? bus_replies.pop_front() : 32'hFFFF_FFFF;
      check("bridge_reply_bytes", pin_word, bus_word);
      words.push_back(bus_word);
    end
  endtask

  task automatic reg_read(input logic [23:0] addr, output logic [31:0] data);
    logic [31:0] words[$];
    send('{8'h02, addr[7:0], addr[15:8], addr[23:16]});
    read_words(1, words);
    data = words[0];
  endtask

  task automatic reg_burst(input logic [23:0] addr, input int count, output logic [31:0] words[$]);
    send('{8'h03, addr[7:0], addr[15:8], addr[23:16], count[7:0], count[15:8]});
    read_words(count, words);
  endtask

  task automatic reg_fixed(input logic [23:0] addr, input int count, output logic [31:0] words[$]);
    send('{8'h04, addr[7:0], addr[15:8], addr[23:16], count[7:0], count[15:8]});
    read_words(count, words);
  endtask

  // A read after writes makes sure the writes have been carried out.
  task automatic sync_bus();
    logic [31:0] id;
    reg_read(24'h00_0000, id);
  endtask

  task automatic wait_us(input real us);
    #(us * 1000.0);
  endtask

  function automatic logic [23:0] conn_addr(input int c, input int offset);
    return 24'h01_0000 + 24'(c * 32 + offset);
  endfunction

  // Polls a connection's STATUS until the command result is no longer "in progress"
  task automatic wait_result(input int c, output logic [31:0] value);
    int tries;
    tries = 0;
    do begin
      reg_read(conn_addr(c, 'h18), value);
      tries++;
    end while (value[7:4] == 4'd3 && tries < 200);
  endtask

  // BACKGROUND HELPERS
  // Counter 29 counts at random while the host reads it, with its expected count kept per cycle.
  localparam int BUSY_COUNTER = 29;

  bit     busy_running = 1'b0;
  longint busy_history [longint];
  longint busy_read_cycles[$];

  always @(negedge core_clk) if (busy_running) ev_lane[BUSY_COUNTER] = ($urandom_range(5) == 0);

  always @(posedge core_clk) begin
    if (busy_running) begin
      busy_history[cycle] = exp_count[BUSY_COUNTER];
      if (s_req[SLAVE_COUNT]) busy_read_cycles.push_back(cycle);
    end
  end

  // A far-side reset is pulsed once the armed access is outstanding at the staging port.
  bit abort_armed = 1'b0;
  bit abort_needs_beat = 1'b0;

  initial begin
    forever begin
      wait (abort_armed && stg_ops.size() != 0 && (!abort_needs_beat || stg_beats.size() != 0));
      repeat (5) @(posedge core_clk);
      @(negedge core_clk);
      tb_far_reset = 1'b1;
      repeat (20) @(posedge core_clk);
      @(negedge core_clk);
      tb_far_reset = 1'b0;
      abort_armed = 1'b0;
    end
  end

  // TEST GROUPS
  `include "host_unit_tests.svh"

  // MAIN SEQUENCE
  initial begin
    string checklist;
    int fd;
    void'($value$plusargs("flip=%s", flip_name));
    flip_all = $test$plusargs("flip_all");

    test_power_on();
    if ($test$plusargs("quick")) begin
      test_identity();
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
    test_identity();
    test_commands();
    test_bridge_stalls();
    test_cycle_count();
    test_reset_ctrl_holds();
    test_connections();
    test_conn_busy();
    test_conn_failed();
    test_conn_field_race();
    test_conn_field_sweep();
    test_counters();
    test_counter_rates();
    test_staging();
    test_timeout();
    test_unmapped();
    test_mdio();
    test_next_word_pacing();
    test_usb_reset();
    test_clock_monitor();
    test_core_reset();
    test_counter_flood();
    test_button();
    test_protocol_record();

    if ($value$plusargs("checklist=%s", checklist)) begin
      fd = $fopen(checklist, "w");
      foreach (check_seen[name]) $fdisplay(fd, "%s", name);
      $fclose(fd);
    end

    foreach (listed_misses[i]) begin
      if (check_fails.exists(listed_misses[i]))
        $display("LISTED MISS %s: %0d failures", listed_misses[i], check_fails[listed_misses[i]]);
      else if (check_seen.exists(listed_misses[i]))
        $display("LISTED MISS %s now passes", listed_misses[i]);
    end
    foreach (check_fails[name]) begin
      bit listed;
      listed = 1'b0;
      foreach (listed_misses[i]) if (listed_misses[i] == name) listed = 1'b1;
      if (!listed) $display("UNEXPECTED FAILURE %s: %0d failures", name, check_fails[name]);
    end
    if (flip_all) begin
      int caught;
      caught = 0;
      foreach (check_seen[name]) begin
        if (check_fails.exists(name)) caught++;
        else $display("FLIP NOT CAUGHT %s", name);
      end
      $display("FLIP ALL: %0d of %0d checks failed on their inverted first evaluation", caught, check_seen.size());
    end
    if (flip_name != "" && !flip_done.exists(flip_name)) begin
      $display("FLIP TARGET %s was never evaluated", flip_name);
      failed++;
    end
    $display("NOTE %0d resync bytes were sent for commands that did not complete", pad_bytes);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Whole-run limit
  initial begin
    #20ms;
    report_fail("run_time_limit", "simulation did not finish");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
