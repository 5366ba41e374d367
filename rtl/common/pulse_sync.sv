// Toggle synchronizer carrying single-cycle pulses between two clocks.
// Pulses must be at least three destination cycles apart.
//
// The two sides may be reset by different resets, so after its own reset the
// destination cannot know the source toggle's value. It takes no change as a pulse
// until its last flop holds a synchronized sample: the first three destination
// cycles after its reset give no pulse, and a toggle that already differs from 0
// is taken as the starting value. A source reset that returns a toggle of 1 to 0
// is still a change, so a source whose destination keeps running must not be
// reset on its own.
module pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic       src_toggle;
  logic       dst_toggle;
  logic       dst_toggle_q;
  logic [2:0] dst_settle;   // shifts in ones after the destination's reset

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) src_toggle <= 1'b0;
    else if (src_pulse) src_toggle <= ~src_toggle;
  end

  sync_bit u_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_toggle),
    .q     (dst_toggle)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_toggle_q <= 1'b0;
      dst_settle   <= '0;
    end else begin
      dst_toggle_q <= dst_toggle;
      dst_settle   <= {dst_settle[1:0], 1'b1};
    end
  end

  assign dst_pulse = dst_settle[2] && (dst_toggle ^ dst_toggle_q);

endmodule
