// Walks the 64 words of a copy RAM once after reset so that its user can clear them.
module clear_count (
  input  logic       clk,
  input  logic       rst_n,
  output logic       active,
  output logic [5:0] index
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b1;
      index  <= '0;
    end else if (active) begin
      index <= index + 6'd1;
      if (index == 6'd63) active <= 1'b0;
    end
  end

endmodule
