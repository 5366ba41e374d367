// Simple dual-port RAM with separate write and read clocks.
module sram_dc #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 512
) (
  input  logic                     wr_clk,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic                     rd_clk,
  input  logic                     rd_en,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data
);

  // Same block RAM rule as sram_dp.
  // Read only by synthesis, through the attribute below.
  /* verilator lint_off UNUSEDPARAM */
  localparam bit BLOCK = DEPTH >= 32 && WIDTH * DEPTH >= 1024;
  /* verilator lint_on UNUSEDPARAM */

  // A read of the address written in the same cycle is undefined by contract, so
  // synthesis must not add bypass logic to mimic either outcome.
  (* no_rw_check, ram_style = BLOCK ? "block" : "auto" *)
  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge wr_clk) begin
    if (wr_en) mem[wr_addr] <= wr_data;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_en) rd_data <= mem[rd_addr];
  end

endmodule
