`timescale 1ns/1ps

// Reset and pointer-copy checks on the design's own signals, by hierarchical reference.
module reset_checks;

  // DOMAINS
  // Index of each reset whose end the script can wait for. The receive domains end when
  // the MAC's write side leaves reset, which is when a frame can first be taken.
  localparam int CORE  = 0;
  localparam int TX    = 1;
  localparam int SDRAM = 2;
  localparam int USB   = 3;
  localparam int RX0   = 4;
  localparam int NUM_DOMAINS = 8;

  localparam int FIRST_ACCESS_CORE_LIMIT = 40;   // core cycles from a reset end to the bus request
  // The byte FIFO's write side waits for the core side to leave reset (u_usb_alive, three
  // core cycles) and to hold itself (one more), seen through two bridge flops, so the first
  // byte needs about twelve bridge cycles.
  localparam int FIRST_BYTE_USB_LIMIT    = 14;   // bridge cycles from the USB reset end to the byte

  int    errors = 0;
  bit    armed = 1'b0;          // set at the first core reset release, before which flops are random
  string plant = "";

  logic [NUM_DOMAINS-1:0] domain_rst_n;

`ifdef TB_VIEW_STUB
  `define RESET_CHECKS_OUT
`elsif TB_VIEW_NETLIST
  `define RESET_CHECKS_OUT
`elsif TB_FOURSTATE
  `define RESET_CHECKS_OUT
`endif
`ifdef RESET_CHECKS_OUT
  // The stand-in design and the netlist keep none of the design's names, so the checks are
  // left out. So they are in the four-state run, because Icarus cannot compile them.
  assign domain_rst_n = '1;

  task automatic wait_reset_end(input int d);
    @(posedge domain_rst_n[d]);
  endtask

  task automatic expect_first_access(input int d);
  endtask

  function automatic void summary();
  endfunction
`else
  wire core_clk = tb_top.u_dut.core_clk;
  wire usb_clk  = tb_top.usb_clk;

  assign domain_rst_n[CORE]  = tb_top.u_dut.core_rst_n;
  assign domain_rst_n[TX]    = tb_top.u_dut.tx_rst_n;
  assign domain_rst_n[SDRAM] = tb_top.u_dut.sdram_rst_n;
  assign domain_rst_n[USB]   = tb_top.u_dut.usb_dom_rst_n;
  assign domain_rst_n[RX0 + 0] = tb_top.u_dut.g_lane[0].u_lane.u_mac_rx.wr_side_rst_n;
  assign domain_rst_n[RX0 + 1] = tb_top.u_dut.g_lane[1].u_lane.u_mac_rx.wr_side_rst_n;
  assign domain_rst_n[RX0 + 2] = tb_top.u_dut.g_lane[2].u_lane.u_mac_rx.wr_side_rst_n;
  assign domain_rst_n[RX0 + 3] = tb_top.u_dut.g_lane[3].u_lane.u_mac_rx.wr_side_rst_n;

  function automatic string domain_name(input int d);
    case (d)
      CORE:    return "core";
      TX:      return "transmit";
      SDRAM:   return "SDRAM";
      USB:     return "USB";
      default: return $sformatf("receive %0d", d - RX0);
    endcase
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("[%0t] ERROR reset_checks: %s", $realtime, message);
  endtask

  initial begin
    void'($value$plusargs("plant=%s", plant));
    if (plant != "") $display("[%0t] reset_checks: planted fault %s", $realtime, plant);
    @(posedge tb_top.u_dut.core_rst_n);
    armed = 1'b1;
  end

  // CYCLE COUNTS
  longint core_cycle = 0;
  longint usb_cycle  = 0;

  always @(posedge core_clk) core_cycle++;
  always @(posedge usb_clk) usb_cycle++;

  // RESET ENDS
  // The time and the core cycle of each domain's last release.
  real    end_time   [NUM_DOMAINS];
  longint end_core   [NUM_DOMAINS];
  longint end_usb    [NUM_DOMAINS];
  int     ends_seen  [NUM_DOMAINS];

  initial foreach (ends_seen[d]) ends_seen[d] = 0;

  for (genvar d = 0; d < NUM_DOMAINS; d++) begin : g_end
    initial forever begin
      @(posedge domain_rst_n[d]);
      end_time[d]  = $realtime;
      end_core[d]  = core_cycle;
      end_usb[d]   = usb_cycle;
      ends_seen[d]++;
    end
  end

  // Waits for the domain's reset to be asserted, if it is not, and then to end.
  task automatic wait_reset_end(input int d);
    if (domain_rst_n[d] === 1'b1) @(negedge domain_rst_n[d]);
    @(posedge domain_rst_n[d]);
  endtask

  // FIRST ACCESS AFTER A RESET
  // The script runner holds a command byte in the bridge and opens the gate at the reset's
  // end. The request that the command makes on the register bus is reported in core cycles
  // from the end, and the byte itself, for the USB reset, in bridge cycles.
  int  first_domain = -1;
  bit  first_waiting = 1'b0;
  int  first_reports = 0;

  task automatic expect_first_access(input int d);
    first_domain  = d;
    first_waiting = 1'b1;
  endtask

  always @(posedge core_clk) begin
    if (first_waiting && tb_top.u_dut.m_req && ends_seen[first_domain] > 0 &&
        tb_top.u_usb.gate_opened) begin
      longint cycles;
      cycles = core_cycle - end_core[first_domain];
      first_waiting = 1'b0;
      first_reports++;
      $display("[%0t] first access after the %s reset: bus request %0d core cycles after its end%s",
               $realtime, domain_name(first_domain), cycles,
               first_domain == USB ? $sformatf(", command byte taken %0d bridge cycles after it",
                                               tb_top.u_usb.gate_taken_cycle - end_usb[USB]) : "");
      if (cycles > longint'(FIRST_ACCESS_CORE_LIMIT))
        fail($sformatf("first access after the %s reset came %0d core cycles after its end, over %0d",
                       domain_name(first_domain), cycles, FIRST_ACCESS_CORE_LIMIT));
      if (first_domain == USB && tb_top.u_usb.gate_taken_cycle - end_usb[USB] > longint'(FIRST_BYTE_USB_LIMIT))
        fail($sformatf("first command byte after the USB reset taken %0d bridge cycles after its end",
                       tb_top.u_usb.gate_taken_cycle - end_usb[USB]));
    end
  end

  // First frame after a receive reset: its preamble must reach the pins for the first rising
  // edge of the receive clock after the MAC's write side leaves reset.
  for (genvar k = 0; k < 4; k++) begin : g_first_frame
    initial forever begin
      real gap;
      real period;
      @(posedge tb_top.g_phy[k].u_phy.trigger_started);
      period = tb_top.g_phy[k].u_phy.period;
      gap = tb_top.g_phy[k].u_phy.trigger_edge - end_time[RX0 + k];
      first_reports++;
      $display("[%0t] first frame after the receive %0d reset: preamble at the rising edge %0.2f ns after its end (period %0.2f ns)",
               $realtime, k, gap, period);
      if (!(gap > 0.0 && gap <= period + 0.01))
        fail($sformatf("first frame after the receive %0d reset did not start in the first receive cycle (%0.2f ns after the end)",
                       k, gap));
    end
  end

  // NO TRANSFER INTO A PORT IN RESET
  // MAC frame FIFOs: no write while the receive or core side is in reset, no read while the
  // core side is.
  for (genvar k = 0; k < 4; k++) begin : g_mac_fifo
    always @(posedge tb_top.rgmii_rxc[k]) begin
      if (armed && tb_top.u_dut.g_lane[k].u_lane.u_mac_rx.u_fifo.wr_en &&
          !(tb_top.u_dut.g_lane[k].u_lane.rx_rst_n && tb_top.u_dut.core_rst_n))
        fail($sformatf("MAC FIFO %0d written while a side is in reset", k));
    end

    always @(posedge core_clk) begin
      if (armed && tb_top.u_dut.g_lane[k].u_lane.u_mac_rx.out_valid &&
          tb_top.u_dut.g_lane[k].u_lane.u_mac_rx.out_ready && !tb_top.u_dut.core_rst_n)
        fail($sformatf("MAC FIFO %0d read while the core is in reset", k));
    end
  end

  // Staging port: no request accepted while the SDRAM domain is in reset or initializing,
  // which stg_far_reset marks, or while the core is in reset.
  always @(posedge core_clk) begin
    for (int r = 0; r < 6; r++)
      if (armed && tb_top.u_dut.stg_req_valid[r] && tb_top.u_dut.stg_req_ready[r] &&
          (tb_top.u_dut.stg_far_reset || !tb_top.u_dut.core_rst_n))
        fail($sformatf("staging request of requester %0d accepted during a reset", r));
  end

  // Bridge: no byte taken from or given to the pins while the bridge domain is in reset,
  // and each side of the two byte FIFOs takes and gives nothing while its own domain is
  // in reset. A side learns of a reset of the other domain through synchronizers, so it
  // is judged by that reset only from a bound on, counted in edges of its own clock from
  // the assertion (edge 1 is the first edge after it).
  //
  // The USB side of a byte FIFO sees a core-domain reset (host_rst_n) through two flops
  // and its reset flop, so it moves its last byte at the fourth usb_clk edge at the latest,
  // where the first flop resolves a metastable sample to the old value. The front end can
  // be in IDLE deciding to read at that edge, and its state machine and RD# pad register
  // then take one more byte from usb_d at the seventh edge. The core side is put in reset
  // by u_usb_alive at the third core_clk edge after a USB-domain reset at the latest.
  localparam int BRIDGE_FIFO_EDGES = 4;   // usb_clk edges of host_rst_n low, FIFO sides
  localparam int BRIDGE_PIN_EDGES  = 7;   // usb_clk edges of host_rst_n low, usb_d
  localparam int HOST_LINK_EDGES   = 3;   // core_clk edges of usb_dom_rst_n low

  int  core_reset_edges = 0;   // usb_clk edges since host_rst_n fell, 0 while it is high
  int  usb_reset_edges  = 0;   // core_clk edges since usb_dom_rst_n fell

  // Bytes on usb_d in a core-domain reset, reported at its end and in the summary
  int  reset_bytes_taken = 0;
  int  reset_bytes_sent  = 0;
  int  reset_last_edge   = 0;
  int  bytes_taken_total = 0;
  int  bytes_sent_total  = 0;
  int  latest_byte_edge  = 0;

  always @(posedge usb_clk) begin
    logic taken;
    logic sent;
    logic fifo_written;
    logic fifo_read;

    if (tb_top.u_dut.host_rst_n) core_reset_edges = 0;
    else core_reset_edges++;

    taken        = tb_top.usb_rd_n === 1'b0 && tb_top.usb_rxf_n === 1'b0;
    sent         = tb_top.usb_wr_n === 1'b0 && tb_top.usb_txe_n === 1'b0;
    fifo_written = tb_top.u_dut.u_host_link.fe_rx_valid && tb_top.u_dut.u_host_link.rx_wr_ready;
    fifo_read    = tb_top.u_dut.u_host_link.fe_tx_valid && tb_top.u_dut.u_host_link.fe_tx_taken;

    if (armed && !tb_top.u_dut.usb_dom_rst_n) begin
      if (taken) fail("bridge took a byte while its domain is in reset");
      if (sent) fail("bridge sent a byte while its domain is in reset");
      if (fifo_written) fail("bridge receive FIFO written while its side is in reset");
      if (fifo_read) fail("bridge transmit FIFO read while its side is in reset");
    end else if (armed && core_reset_edges > 0) begin
      if (taken && core_reset_edges > BRIDGE_PIN_EDGES)
        fail($sformatf("bridge took a byte at usb_clk edge %0d after host_rst_n fell", core_reset_edges));
      if (sent && core_reset_edges > BRIDGE_PIN_EDGES)
        fail($sformatf("bridge sent a byte at usb_clk edge %0d after host_rst_n fell", core_reset_edges));
      if (fifo_written && core_reset_edges > BRIDGE_FIFO_EDGES)
        fail($sformatf("bridge receive FIFO written at usb_clk edge %0d after host_rst_n fell",
                       core_reset_edges));
      if (fifo_read && core_reset_edges > BRIDGE_FIFO_EDGES)
        fail($sformatf("bridge transmit FIFO read at usb_clk edge %0d after host_rst_n fell",
                       core_reset_edges));

      if (taken || sent) begin
        reset_bytes_taken += int'(taken);
        reset_bytes_sent  += int'(sent);
        reset_last_edge    = core_reset_edges;
        bytes_taken_total += int'(taken);
        bytes_sent_total  += int'(sent);
        if (core_reset_edges > latest_byte_edge) latest_byte_edge = core_reset_edges;
      end
    end
  end

  initial forever begin
    @(posedge tb_top.u_dut.host_rst_n);
    if (armed && reset_bytes_taken + reset_bytes_sent > 0)
      $display("[%0t] bridge in the core-domain reset: %0d bytes taken and %0d sent, the last at usb_clk edge %0d after host_rst_n fell",
               $realtime, reset_bytes_taken, reset_bytes_sent, reset_last_edge);
    reset_bytes_taken = 0;
    reset_bytes_sent  = 0;
  end

  always @(posedge core_clk) begin
    logic fifo_read;
    logic fifo_written;

    if (tb_top.u_dut.usb_dom_rst_n) usb_reset_edges = 0;
    else usb_reset_edges++;

    fifo_read    = tb_top.u_dut.u_host_link.rx_valid && tb_top.u_dut.u_host_link.rx_ready;
    fifo_written = tb_top.u_dut.u_host_link.tx_valid && tb_top.u_dut.u_host_link.tx_ready;

    if (armed && !tb_top.u_dut.host_rst_n) begin
      if (fifo_read) fail("bridge receive FIFO read while its side is in reset");
      if (fifo_written) fail("bridge transmit FIFO written while its side is in reset");
    end else if (armed && usb_reset_edges > HOST_LINK_EDGES) begin
      if (fifo_read)
        fail($sformatf("bridge receive FIFO read at core_clk edge %0d after usb_dom_rst_n fell",
                       usb_reset_edges));
      if (fifo_written)
        fail($sformatf("bridge transmit FIFO written at core_clk edge %0d after usb_dom_rst_n fell",
                       usb_reset_edges));
    end
  end

  // Transmit domain: the forwarded clock stops low and the outputs stay low while it is in
  // reset, counted from the second edge after the assertion.
  int tx_reset_edges = 0;

  always @(posedge tb_top.u_dut.tx_clk) begin
    if (tb_top.u_dut.tx_rst_n) tx_reset_edges = 0;
    else if (tx_reset_edges < 4) tx_reset_edges++;
  end

  always @(tb_top.rgmii_txc or tb_top.rgmii_txd or tb_top.rgmii_tx_ctl) begin
    if (armed && tx_reset_edges >= 2 &&
        (tb_top.rgmii_txc !== '0 || tb_top.rgmii_txd !== '0 || tb_top.rgmii_tx_ctl !== '0))
      fail($sformatf("transmit pins %b %h %b while the transmit domain is in reset",
                     tb_top.rgmii_txc, tb_top.rgmii_txd, tb_top.rgmii_tx_ctl));
  end

  // TAIL COPY AT OPEN
  // The queue of an OPEN is unbound, so nothing moves its tail, and the register block's
  // copy must equal the ring manager's tail when the command takes it.
  localparam int TABLE_STATE = 7;
  int opens_checked = 0;

  always @(posedge core_clk) begin
    if (armed && tb_top.u_dut.core_rst_n && int'(tb_top.u_dut.u_conn.state) == TABLE_STATE &&
        tb_top.u_dut.u_conn.active_cmd == 2'd1) begin
      logic [5:0] queue;
      logic [5:0] copy;
      logic [5:0] tail;
      queue = tb_top.u_dut.u_conn.queue;
      copy  = tb_top.u_dut.u_conn.tail_ram[queue];
      tail  = tb_top.u_dut.u_ring.queue_tail[queue];
      opens_checked++;
      if (copy !== tail)
        fail($sformatf("tail copy of queue %0d is %0d when an OPEN reads it, the ring's tail is %0d",
                       queue, copy, tail));
    end
  end

  // Field writes held while an OPEN reads the fields, reported for the cases that make one
  longint field_write_held = 0;

  always @(posedge core_clk) begin
    if (armed && tb_top.u_dut.core_rst_n && tb_top.u_dut.u_conn.field_write_wait) field_write_held++;
  end

  // HEAD COPIES
  // Every head written in the ring manager in cycle c must be written into each lane's copy
  // in c + 2, readable in c + 3, in order and unchanged.
  typedef struct {
    logic [5:0] queue;
    logic [5:0] value;
    longint     cycle;
  } head_write_t;

  head_write_t head_pending [4][$];
  longint      heads_checked = 0;

  for (genvar k = 0; k < 4; k++) begin : g_head
    always @(posedge core_clk) begin
      if (!tb_top.u_dut.core_rst_n) begin
        head_pending[k].delete();
      end else if (armed) begin
        if (tb_top.u_dut.g_lane[k].u_lane.u_core.u_pdu.head_we &&
            !tb_top.u_dut.g_lane[k].u_lane.u_core.u_pdu.init_active) begin
          if (head_pending[k].size() == 0) begin
            fail($sformatf("lane %0d writes head %0d of queue %0d that the ring manager did not write",
                           k, tb_top.u_dut.g_lane[k].u_lane.u_core.u_pdu.head_value,
                           tb_top.u_dut.g_lane[k].u_lane.u_core.u_pdu.head_queue));
          end else begin
            head_write_t w;
            w = head_pending[k].pop_front();
            heads_checked++;
            if (w.queue !== tb_top.u_dut.g_lane[k].u_lane.u_core.u_pdu.head_queue ||
                w.value !== tb_top.u_dut.g_lane[k].u_lane.u_core.u_pdu.head_value ||
                core_cycle - w.cycle != 2)
              fail($sformatf("lane %0d head copy: queue %0d head %0d written %0d cycles after the ring manager's queue %0d head %0d",
                             k, tb_top.u_dut.g_lane[k].u_lane.u_core.u_pdu.head_queue,
                             tb_top.u_dut.g_lane[k].u_lane.u_core.u_pdu.head_value,
                             core_cycle - w.cycle, w.queue, w.value));
          end
        end
        if (head_pending[k].size() != 0 && core_cycle - head_pending[k][0].cycle > 2) begin
          fail($sformatf("lane %0d head copy of queue %0d is more than three cycles late", k,
                         head_pending[k][0].queue));
          void'(head_pending[k].pop_front());
        end
        if (tb_top.u_dut.u_ring.head_load && !tb_top.u_dut.u_ring.init_active)
          head_pending[k].push_back('{queue: tb_top.u_dut.u_ring.head_queue,
                                      value: tb_top.u_dut.u_ring.head_value,
                                      cycle: core_cycle});
      end
    end
  end

  // FAR-SIDE RESET AND THE LANES
  // Each lane takes stg_far_reset a cycle after the staging port and the ring manager. No
  // abort reaches a lane before it has seen the rise. A post under way when the lane sees
  // the rise runs to its last word, and no capsule that was waiting in the post FIFO then is
  // posted afterwards.
  logic   far_q;
  longint posts_under_way = 0;
  longint far_rises = 0;

  always @(posedge core_clk) begin
    if (!tb_top.u_dut.core_rst_n) far_q <= 1'b1;
    else far_q <= tb_top.u_dut.stg_far_reset;
  end

  for (genvar k = 0; k < 4; k++) begin : g_far
    logic [7:0] doomed_at_rise;
    logic       beat_open;

    always @(posedge core_clk) begin
      if (!tb_top.u_dut.core_rst_n) begin
        doomed_at_rise = '0;
        beat_open      = 1'b0;
      end else if (armed) begin
        if (tb_top.u_dut.g_lane[k].u_lane.u_core.far_reset !== far_q)
          fail($sformatf("lane %0d sees stg_far_reset %b, a cycle after the port it is %b", k,
                         tb_top.u_dut.g_lane[k].u_lane.u_core.far_reset, far_q));
        if (tb_top.u_dut.stg_rsp_valid[k] && tb_top.u_dut.stg_rsp_abort[k] &&
            !tb_top.u_dut.g_lane[k].u_lane.u_core.far_reset)
          fail($sformatf("abort reaches lane %0d before the lane has seen the far-side reset", k));

        // The lane sees the rise in this cycle.
        if (tb_top.u_dut.g_lane[k].u_lane.u_core.far_edge) begin
          if (k == 0) far_rises++;
          doomed_at_rise = tb_top.u_dut.g_lane[k].u_lane.u_core.u_post.used;
          if (tb_top.u_dut.g_lane[k].u_lane.u_core.u_post.beating) begin
            posts_under_way++;
            beat_open = 1'b1;
            doomed_at_rise[tb_top.u_dut.g_lane[k].u_lane.u_core.u_post.rd_idx] = 1'b0;
          end
        end

        if (beat_open && !tb_top.u_dut.g_lane[k].u_lane.u_core.u_post.beating && !tb_top.u_dut.g_lane[k].u_lane.u_core.u_post.posted)
          fail($sformatf("post under way in lane %0d at the far-side reset did not finish", k));
        if (tb_top.u_dut.g_lane[k].u_lane.u_core.u_post.posted) beat_open = 1'b0;

        if (tb_top.u_dut.g_lane[k].u_lane.u_core.u_post.start &&
            doomed_at_rise[tb_top.u_dut.g_lane[k].u_lane.u_core.u_post.rd_idx])
          fail($sformatf("lane %0d posts a capsule that waited in its post FIFO at the far-side reset", k));
        if (tb_top.u_dut.g_lane[k].u_lane.u_core.u_post.pop)
          doomed_at_rise[tb_top.u_dut.g_lane[k].u_lane.u_core.u_post.rd_idx] = 1'b0;
      end
    end
  end

  // PLANTED FAULTS
  // +plant=tail_copy drops the tail stream after two words, head_copy a word of lane 0's head
  // stream, far_reset holds lane 0's view of the far-side reset a cycle longer, far_post
  // keeps lane 0 from discarding its waiting capsules at the far-side rise. mac_fifo writes
  // lane 0's MAC FIFO during its receive reset, stg_ready accepts a staging request during
  // a far-side reset, bridge takes a byte during a USB reset, tx_pins raises a forwarded
  // clock during a transmit reset, and first_late and first_frame, in the script runner,
  // present the first access late. Each must make its check above fail.
  //
  // The bridge plants of a core-domain reset move a byte on usb_d (take, send) or through a
  // FIFO's USB side (fifo_write, fifo_read) at the usb_clk edge after the check's bound
  // (late), and the host_link plants one through a FIFO's core side at the core_clk edge
  // after the bound of a USB-domain reset, with host_rst_n held high so that only the bound
  // judges it. A late plant must fail, and a last plant, at the bound itself, must not.
  // host_link_read_reset reads the receive FIFO's core side in a core-domain reset.
  initial begin
    @(posedge tb_top.u_dut.core_rst_n);
    case (plant)
      "tail_copy": begin
        // every tail after the first two, so that a reopened queue finds its copy behind
        repeat (2) @(posedge core_clk iff tb_top.u_dut.tail_copy_we);
        force tb_top.u_dut.u_conn.tail_copy_we = 1'b0;
      end
      "head_copy": begin
        repeat (2) @(posedge core_clk iff tb_top.u_dut.head_copy_we);
        @(negedge core_clk iff tb_top.u_dut.head_copy_we);
        force tb_top.u_dut.g_lane[0].u_lane.head_copy_we = 1'b0;
        @(negedge core_clk);
        release tb_top.u_dut.g_lane[0].u_lane.head_copy_we;
      end
      "far_reset": begin
        @(posedge core_clk iff tb_top.u_dut.stg_far_reset && far_q == 1'b0);
        @(negedge core_clk);
        force tb_top.u_dut.g_lane[0].u_lane.u_core.far_reset = 1'b0;
        @(negedge core_clk);
        release tb_top.u_dut.g_lane[0].u_lane.u_core.far_reset;
      end
      "far_post": begin
        forever begin
          @(negedge core_clk iff tb_top.u_dut.g_lane[0].u_lane.u_core.far_edge);
          force tb_top.u_dut.g_lane[0].u_lane.u_core.u_post.doom_all = 1'b0;
          @(negedge core_clk);
          release tb_top.u_dut.g_lane[0].u_lane.u_core.u_post.doom_all;
        end
      end
      "mac_fifo": begin
        @(negedge tb_top.u_dut.g_lane[0].u_lane.rx_rst_n);
        repeat (3) @(negedge tb_top.rgmii_rxc[0]);
        force tb_top.u_dut.g_lane[0].u_lane.u_mac_rx.u_fifo.wr_en = 1'b1;
        @(negedge tb_top.rgmii_rxc[0]);
        release tb_top.u_dut.g_lane[0].u_lane.u_mac_rx.u_fifo.wr_en;
      end
      "stg_ready": begin
        @(posedge core_clk iff tb_top.u_dut.stg_far_reset && far_q == 1'b0);
        @(negedge core_clk);
        force tb_top.u_dut.stg_req_valid = 6'h20;
        force tb_top.u_dut.stg_req_ready = 6'h20;
        @(negedge core_clk);
        release tb_top.u_dut.stg_req_valid;
        release tb_top.u_dut.stg_req_ready;
      end
      "bridge": begin
        @(negedge tb_top.u_dut.usb_dom_rst_n);
        @(negedge usb_clk);
        force tb_top.usb_rd_n = 1'b0;
        force tb_top.usb_rxf_n = 1'b0;
        @(negedge usb_clk);
        release tb_top.usb_rd_n;
        release tb_top.usb_rxf_n;
      end
      "bridge_take_late", "bridge_take_last", "bridge_send_late": begin
        int at_edge;
        at_edge = plant == "bridge_take_last" ? BRIDGE_PIN_EDGES : BRIDGE_PIN_EDGES + 1;
        plant_core_reset_edge(at_edge);
        // The pins keep a forced value after the release until their drivers assign them
        // again, so they are held high through the next edge before the release.
        if (plant == "bridge_send_late") begin
          force tb_top.usb_wr_n = 1'b0;
          force tb_top.usb_txe_n = 1'b0;
          @(negedge usb_clk);
          force tb_top.usb_wr_n = 1'b1;
          force tb_top.usb_txe_n = 1'b1;
          @(posedge usb_clk);
          #8;
          release tb_top.usb_wr_n;
          release tb_top.usb_txe_n;
        end else begin
          force tb_top.usb_rd_n = 1'b0;
          force tb_top.usb_rxf_n = 1'b0;
          @(negedge usb_clk);
          force tb_top.usb_rd_n = 1'b1;
          force tb_top.usb_rxf_n = 1'b1;
          @(posedge usb_clk);
          #8;
          release tb_top.usb_rd_n;
          release tb_top.usb_rxf_n;
        end
      end
      "bridge_fifo_write_late", "bridge_fifo_write_last", "bridge_fifo_read_late": begin
        int at_edge;
        at_edge = plant == "bridge_fifo_write_last" ? BRIDGE_FIFO_EDGES : BRIDGE_FIFO_EDGES + 1;
        plant_core_reset_edge(at_edge);
        if (plant == "bridge_fifo_read_late") begin
          force tb_top.u_dut.u_host_link.fe_tx_valid = 1'b1;
          force tb_top.u_dut.u_host_link.fe_tx_taken = 1'b1;
        end else begin
          force tb_top.u_dut.u_host_link.fe_rx_valid = 1'b1;
          force tb_top.u_dut.u_host_link.rx_wr_ready = 1'b1;
        end
        @(negedge usb_clk);
        release tb_top.u_dut.u_host_link.fe_tx_valid;
        release tb_top.u_dut.u_host_link.fe_tx_taken;
        release tb_top.u_dut.u_host_link.fe_rx_valid;
        release tb_top.u_dut.u_host_link.rx_wr_ready;
      end
      "host_link_read_late", "host_link_read_last", "host_link_write_late": begin
        int at_edge;
        at_edge = plant == "host_link_read_last" ? HOST_LINK_EDGES : HOST_LINK_EDGES + 1;
        @(negedge tb_top.u_dut.usb_dom_rst_n);
        force tb_top.u_dut.host_rst_n = 1'b1;
        @(negedge core_clk iff usb_reset_edges == at_edge - 1);
        $display("[%0t] reset_checks: planted transfer at core_clk edge %0d after usb_dom_rst_n fell",
                 $realtime, at_edge);
        if (plant == "host_link_write_late") begin
          force tb_top.u_dut.u_host_link.tx_valid = 1'b1;
          force tb_top.u_dut.u_host_link.tx_ready = 1'b1;
        end else begin
          force tb_top.u_dut.u_host_link.rx_valid = 1'b1;
          force tb_top.u_dut.u_host_link.rx_ready = 1'b1;
        end
        @(negedge core_clk);
        release tb_top.u_dut.u_host_link.tx_valid;
        release tb_top.u_dut.u_host_link.tx_ready;
        release tb_top.u_dut.u_host_link.rx_valid;
        release tb_top.u_dut.u_host_link.rx_ready;
        release tb_top.u_dut.host_rst_n;
      end
      "host_link_read_reset": begin
        if (tb_top.u_dut.host_rst_n !== 1'b1) @(posedge tb_top.u_dut.host_rst_n);
        @(negedge tb_top.u_dut.host_rst_n);
        @(negedge core_clk);
        force tb_top.u_dut.u_host_link.rx_valid = 1'b1;
        force tb_top.u_dut.u_host_link.rx_ready = 1'b1;
        @(negedge core_clk);
        release tb_top.u_dut.u_host_link.rx_valid;
        release tb_top.u_dut.u_host_link.rx_ready;
      end
      "tx_pins": begin
        @(negedge tb_top.u_dut.tx_rst_n);
        repeat (4) @(posedge tb_top.u_dut.tx_clk);
        force tb_top.rgmii_txc = 4'h1;
        #10;
        release tb_top.rgmii_txc;
      end
      default: ;
    endcase
  end

  // Waits for the falling usb_clk edge before edge n of the next core-domain reset.
  task automatic plant_core_reset_edge(input int n);
    if (tb_top.u_dut.host_rst_n !== 1'b1) @(posedge tb_top.u_dut.host_rst_n);
    @(negedge tb_top.u_dut.host_rst_n);
    @(negedge usb_clk iff core_reset_edges == n - 1);
    $display("[%0t] reset_checks: planted transfer at usb_clk edge %0d after host_rst_n fell",
             $realtime, n);
  endtask

  // SUMMARY
  function automatic void summary();
    $display("reset_checks: %0d errors, %0d OPEN tail copies and %0d head copies compared, %0d far-side rises, %0d posts under way at a rise, %0d first accesses, %0d cycles of field writes held by an OPEN",
             errors, opens_checked, heads_checked, far_rises, posts_under_way, first_reports, field_write_held);
    $display("reset_checks: %0d bytes taken from usb_d and %0d sent in core-domain resets, the latest at usb_clk edge %0d after host_rst_n fell",
             bytes_taken_total, bytes_sent_total, latest_byte_edge);
  endfunction
`endif

endmodule
