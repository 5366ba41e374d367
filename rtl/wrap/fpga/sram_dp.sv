// Simple dual-port RAM, one clock, written for block or distributed RAM inference.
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

  // Memories of 32 words or more and 1 kbit or more go to block RAM. Yosys otherwise picks
  // distributed RAM for some of them, and a 72 x 32 FIFO in DPR16X4 cells takes about 290
  // logic cells where the image is short of logic and has block RAMs to spare.
  // Read only by synthesis, through the attribute below.
  /* verilator lint_off UNUSEDPARAM */
  localparam bit BLOCK = DEPTH >= 32 && WIDTH * DEPTH >= 1024;
  /* verilator lint_on UNUSEDPARAM */

  // ZERO_IDLE maps to the block RAM's synchronous output reset, so a reader can OR
  // several RAMs without gating logic.

  // A read of the address written in the same cycle is undefined by contract, so
  // synthesis must not add bypass logic to mimic either outcome.
  (* no_rw_check, ram_style = BLOCK ? "block" : "auto" *)
  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk) begin
    if (wr_en) mem[wr_addr] <= wr_data;
    if (rd_en) rd_data <= mem[rd_addr];
    else if (ZERO_IDLE) rd_data <= '0;
  end

endmodule
