// Behavioral model of a two-port SRAM macro, one clock.
// A read of the address being written returns unknown data, as the macro does.
module sram_dp #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter bit ZERO_IDLE = 1'b0          // read data is zero after a cycle without a read
) (
  input  logic                     clk,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic                     rd_en,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data
);

  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk) begin
    if (wr_en) mem[wr_addr] <= wr_data;
    if (rd_en) rd_data <= (wr_en && wr_addr == rd_addr) ? 'x : mem[rd_addr];
    else if (ZERO_IDLE) rd_data <= '0;
  end

endmodule
