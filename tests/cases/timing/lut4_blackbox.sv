// ECP5 four-input LUT declared as a black box; synthesis keeps each instance as a cell.
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  A,
  input  B,
  input  C,
  input  D,
  output Z
);
endmodule
