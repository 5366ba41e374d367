// Domain reset carried on a global clock network.
module reset_buf (
  input  logic rst_n_in,
  output logic rst_n_out
);

  // A DCCA output is routed on the global network, which reaches the LSR pins of every
  // slice. The reset is buffered active high because synthesis gives each active-low
  // reset an inverter in front of the LSR pins; that inverter cancels against ours, so the
  // global drives the flops directly instead of one LUT with 17,000 fabric loads.
  logic rst_global;

  DCCA u_dcca (
    .CLKI (!rst_n_in),
    .CE   (1'b1),
    .CLKO (rst_global)
  );

  assign rst_n_out = !rst_global;

endmodule
