// Small show-ahead FIFO with an asynchronous read.
module ring_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic                     empty,
  output logic                     full,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic [WIDTH-1:0]         head
);

  localparam int PTR_W = $clog2(DEPTH);

  assign empty = count == '0;
  assign full  = count == ($clog2(DEPTH+1))'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) count <= '0;
    else count <= count + ($clog2(DEPTH+1))'(push) - ($clog2(DEPTH+1))'(pop);
  end

  if (DEPTH == 2) begin : g_two
    // Head and spare in flops: a wide two-entry FIFO costs a 2:1 choice a bit
    // in front of the head instead of distributed RAM and a read multiplexer.
    logic [WIDTH-1:0] spare;

    always_ff @(posedge clk) begin
      if (pop && count == 2'd2) head <= spare;
      else if (push && (count == 2'd0 || (count == 2'd1 && pop))) head <= push_data;
      if (push && ((count == 2'd1 && !pop) || (count == 2'd2 && pop))) spare <= push_data;
    end
  end else begin : g_ram
    // Distributed RAM in the FPGA and a small flop array in the ASIC, not a macro.
    logic [WIDTH-1:0] store [DEPTH];
    logic [PTR_W-1:0] wr_ptr;
    logic [PTR_W-1:0] rd_ptr;

    assign head = store[rd_ptr];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wr_ptr <= '0;
        rd_ptr <= '0;
      end else begin
        if (push) wr_ptr <= (wr_ptr == PTR_W'(DEPTH - 1)) ? '0 : wr_ptr + 1'b1;
        if (pop)  rd_ptr <= (rd_ptr == PTR_W'(DEPTH - 1)) ? '0 : rd_ptr + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (push) store[wr_ptr] <= push_data;
    end
  end

`ifndef SYNTHESIS
  // Checks start once reset has been asserted, since state before it is random.
  bit reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk or negedge rst_n) if (!rst_n) reset_seen <= 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && reset_seen) begin
      if (push && full && !pop) $error("ring_fifo: push while full");
      if (pop && empty) $error("ring_fifo: pop while empty");
    end
  end
`endif

endmodule
