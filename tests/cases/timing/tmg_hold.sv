// Flops on a clock and on a copy of it delayed through LUTs, with short paths both ways.
module tmg_hold #(
  parameter int STAGES = 12
) (
  input  logic clk25,
  input  logic rst_btn_n,
  output logic [1:0] led
);

  // DELAYED CLOCK
  // Each stage is a LUT4 passing input A, kept as a cell so that synthesis cannot remove it.
  logic [STAGES:0] chain;

  assign chain[0] = clk25;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    (* keep *) LUT4 #(.INIT(16'hAAAA)) u_delay (.A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i+1]));
  end

  // EARLY TO LATE AND LATE TO EARLY
  logic early;
  logic late;
  logic early_from_late;
  logic late_from_early;

  always_ff @(posedge clk25 or negedge rst_btn_n) begin
    if (!rst_btn_n) begin
      early           <= 1'b0;
      early_from_late <= 1'b0;
    end else begin
      early           <= ~early;
      early_from_late <= late;
    end
  end

  always_ff @(posedge chain[STAGES] or negedge rst_btn_n) begin
    if (!rst_btn_n) begin
      late            <= 1'b0;
      late_from_early <= 1'b0;
    end else begin
      late            <= ~late;
      late_from_early <= early;
    end
  end

  assign led = {late_from_early, early_from_late};

endmodule
