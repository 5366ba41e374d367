`timescale 1ns/1ps

// Four-state run of the trace unit: no unknown answer after reset, with an unknown probe bus while idle.
module trace_x_tb;
  import trace_pkg::*;

  localparam int NUM_GROUPS = 4;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;

  logic [NUM_GROUPS-1:0][SAMPLE_W-1:0] probe;
  logic                                probe_known = 1'b0;
  logic                                rb_req      = 1'b0;
  logic                                rb_we       = 1'b0;
  logic [23:0]                         rb_addr     = '0;
  logic [31:0]                         rb_wdata    = '0;
  logic                                rb_ack;
  logic [31:0]                         rb_rdata;

  trace_unit #(.NUM_GROUPS(NUM_GROUPS)) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .probe    (probe),
    .rb_req   (rb_req),
    .rb_we    (rb_we),
    .rb_addr  (rb_addr),
    .rb_wdata (rb_wdata),
    .rb_ack   (rb_ack),
    .rb_rdata (rb_rdata)
  );

  // PROBE BUS, unknown until the first capture is set up
  always @(posedge clk) begin : drive
    logic [NUM_GROUPS*SAMPLE_W-1:0] bits;
    for (int k = 0; k < NUM_GROUPS * SAMPLE_W; k += 32) bits[k +: 32] = probe_known ? $random : 32'bx;
    probe <= bits;
  end

  // UNKNOWN ANSWERS
  int unknown = 0;
  int checked = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      checked++;
      if ($isunknown(rb_ack)) begin
        unknown++;
        if (unknown <= 5) $display("unknown rb_ack at %0t", $time);
      end
    end
  end

  task automatic access(input bit write, input logic [15:0] offset, input logic [31:0] data,
                        output logic [31:0] answer);
    int waited;
    @(negedge clk);
    rb_req   = 1'b1;
    rb_we    = write;
    rb_addr  = 24'h08_0000 | 24'(offset);
    rb_wdata = data;
    @(negedge clk);
    rb_req = 1'b0;
    waited = 0;
    while (rb_ack !== 1'b1 && waited < 64) begin
      @(negedge clk);
      waited++;
    end
    answer = rb_rdata;
    if (rb_ack !== 1'b1 || $isunknown(answer)) begin
      unknown++;
      if (unknown <= 5) $display("offset 0x%04h answered %b with 0x%08h", offset, rb_ack, answer);
    end
  endtask

  initial begin
    logic [31:0] data;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // Registers after reset
    for (int offset = 0; offset < 'h40; offset += 4) access(1'b0, 16'(offset), 32'd0, data);

    // A capture of 64 samples from the first one
    probe_known = 1'b1;
    access(1'b1, REG_GROUP, 32'd2, data);
    access(1'b1, REG_POST, 32'd63, data);
    repeat (4) @(negedge clk);
    access(1'b1, REG_COMMAND, 32'h1, data);
    do access(1'b0, REG_STATUS, 32'd0, data); while (data[1:0] != TRACE_DONE);
    for (int offset = 0; offset < 'h40; offset += 4) access(1'b0, 16'(offset), 32'd0, data);
    for (int s = 0; s < 64; s++)
      for (int w = 0; w < WORDS; w++) access(1'b0, BUFFER_BASE + 16'(4 * (WORDS * s + w)), 32'd0, data);

    // A sample that was never written reads unknown in the ASIC memory model, and the
    // check must see it.
    if ($test$plusargs("break")) access(1'b0, BUFFER_BASE + 16'(4 * WORDS * 500), 32'd0, data);

    $display("%0d cycles checked, %0d unknown", checked, unknown);
    if (unknown == 0 && checked > 1000) $display("RESULT PASS");
    else $display("RESULT FAIL");
    $finish;
  end

endmodule
