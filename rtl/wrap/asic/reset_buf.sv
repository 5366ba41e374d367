// Domain reset buffer, balanced by the clock tree flow in the ASIC.
module reset_buf (
  input  logic rst_n_in,
  output logic rst_n_out
);

  assign rst_n_out = rst_n_in;

endmodule
