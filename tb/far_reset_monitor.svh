  // FAR-SIDE RESET MONITOR
  // Included in the testbench module. stg_far_reset reaches the core domain through a
  // two-flop synchronizer (clock and reset plan, crossing 11), so it may change only at a
  // rising edge of core_clk, may rise no earlier than the second edge after sdram_rst_n
  // falls, and must be high from the third edge on while the SDRAM domain stays in reset.
  // A staging request taken before the rise is dropped on the SDRAM side and answered with
  // an abort, but none may be taken from the rise on while sdram_rst_n is low. Each rise is
  // reported with the phase of the reset's assertion in the core cycle. Nothing is judged
  // while the core domain is in reset. The stub and netlist views keep none of these names.
  localparam int FAR_RISE_FIRST = 2;        // core edges from the assertion
  localparam int FAR_RISE_LAST  = 3;

  int far_errors = 0;

`ifdef TB_VIEW_STUB
`elsif TB_VIEW_NETLIST
`else
  bit  far_armed = 1'b0;
  real far_edge_time = 0.0;                 // last rising edge of core_clk
  real far_assert_phase = 0.0;              // ns from that edge to the assertion
  int  far_edges = 0;                       // core edges since sdram_rst_n fell
  bit  far_pending = 1'b0;                  // an assertion whose rise is still to come
  bit  far_late_reported = 1'b0;

  task automatic far_fail(input string message);
    far_errors++;
    if (far_errors <= 20) $display("[%0t] far-side reset monitor: ERROR: %s", $realtime, message);
  endtask

  initial begin
    @(posedge u_dut.core_rst_n);
    far_armed = 1'b1;
  end

  // Edges are counted before the design's flops change in the same time step.
  always @(posedge u_dut.core_clk) begin
    far_edge_time = $realtime;
    if (far_edges < 1000) far_edges++;
    if (far_armed && u_dut.core_rst_n === 1'b1 && u_dut.sdram_rst_n === 1'b0 &&
        (u_dut.stg_far_reset === 1'b1 || far_edges > FAR_RISE_LAST))
      for (int r = 0; r < 6; r++)
        if (u_dut.stg_req_valid[r] && u_dut.stg_req_ready[r])
          far_fail($sformatf("staging request of requester %0d taken %0d core edges after sdram_rst_n fell",
                             r, far_edges));
  end

  always @(negedge u_dut.sdram_rst_n) begin
    far_edges         = 0;
    far_assert_phase  = $realtime - far_edge_time;
    far_pending       = far_armed && u_dut.core_rst_n === 1'b1;
    far_late_reported = 1'b0;
  end

  always @(u_dut.stg_far_reset) begin
    if (far_armed && u_dut.core_rst_n === 1'b1) begin
      if ($realtime != far_edge_time)
        far_fail($sformatf("stg_far_reset %s %0.3f ns after a core_clk edge",
                           u_dut.stg_far_reset ? "rose" : "fell", $realtime - far_edge_time));
      if (u_dut.stg_far_reset === 1'b1 && far_pending) begin
        far_pending = 1'b0;
        $display("[%0t] far-side reset monitor: sdram_rst_n fell %0.3f ns after a core_clk edge, stg_far_reset rose %0d core edges later",
                 $realtime, far_assert_phase, far_edges);
        if (far_edges < FAR_RISE_FIRST)
          far_fail($sformatf("stg_far_reset rose %0d core edges after sdram_rst_n fell, the synchronizer needs %0d",
                             far_edges, FAR_RISE_FIRST));
      end else if (u_dut.stg_far_reset === 1'b1) begin
        far_fail("stg_far_reset rose although sdram_rst_n did not fall");
      end else if (u_dut.sdram_rst_n !== 1'b1) begin
        far_fail("stg_far_reset fell while the SDRAM domain is in reset");
      end
    end
  end

  always @(negedge u_dut.core_clk) begin
    if (far_armed && u_dut.core_rst_n === 1'b1 && u_dut.sdram_rst_n === 1'b0 &&
        far_edges >= FAR_RISE_LAST && u_dut.stg_far_reset !== 1'b1 && !far_late_reported) begin
      far_late_reported = 1'b1;
      far_fail($sformatf("stg_far_reset still low %0d core edges after sdram_rst_n fell", far_edges));
    end
  end

  // PLANTED FAULTS
  // +plant=far_late holds stg_far_reset low for four core cycles from the first SDRAM-domain
  // reset, far_drop drops it for a cycle after its first rise, far_spurious raises it for a
  // cycle while the SDRAM domain runs, and far_taken presents a host staging request taken
  // in the cycle after the first rise. Each must make its check above fail.
  string far_plant = "";

  initial begin
    void'($value$plusargs("plant=%s", far_plant));
    wait (far_armed);
    case (far_plant)
      "far_late": begin
        @(negedge u_dut.sdram_rst_n);
        force u_dut.stg_far_reset = 1'b0;
        repeat (4) @(posedge u_dut.core_clk);
        release u_dut.stg_far_reset;
      end
      "far_drop": begin
        do @(posedge u_dut.stg_far_reset); while (u_dut.sdram_rst_n !== 1'b0);
        @(negedge u_dut.core_clk);
        force u_dut.stg_far_reset = 1'b0;
        @(negedge u_dut.core_clk);
        release u_dut.stg_far_reset;
      end
      "far_spurious": begin
        wait (u_dut.stg_far_reset === 1'b0);
        repeat (10) @(negedge u_dut.core_clk);
        force u_dut.stg_far_reset = 1'b1;
        @(negedge u_dut.core_clk);
        release u_dut.stg_far_reset;
      end
      "far_taken": begin
        do @(posedge u_dut.stg_far_reset); while (u_dut.sdram_rst_n !== 1'b0);
        @(negedge u_dut.core_clk);
        force u_dut.stg_req_valid = 6'h20;
        force u_dut.stg_req_ready = 6'h20;
        @(negedge u_dut.core_clk);
        release u_dut.stg_req_valid;
        release u_dut.stg_req_ready;
      end
      default: ;
    endcase
  end
`endif
