`timescale 1ns/1ps

// String parameters are compared with literals of other lengths.
/* verilator lint_off WIDTHEXPAND */

module EHXPLLL #(
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter         CLKOP_ENABLE     = "ENABLED",
  parameter         CLKOS_ENABLE     = "DISABLED",
  parameter         CLKOS2_ENABLE    = "DISABLED",
  parameter         CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter         FEEDBK_PATH      = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter integer PLL_LOCK_MODE    = 0,
  parameter integer PLL_LOCK_DELAY   = 200,
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         REFIN_RESET      = "DISABLED",
  parameter         SYNC_ENABLE      = "DISABLED",
  parameter         INT_LOCK_STICKY  = "ENABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output wire CLKOP,
  output wire CLKOS,
  output wire CLKOS2,
  output wire CLKOS3,
  output wire LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  // Lock time of the model, far shorter than the device's so that simulations start quickly
  localparam real LOCK_TIME = 10000.0;  // ns

  // The dynamic output enables and the trim delays are not modelled. Dynamic phase steps
  // are modelled as the sysCLOCK guide is read here: PHASESEL 0 to 2 selects CLKOS to
  // CLKOS3 and 3 CLKOP, PHASEDIR 0 delays and 1 advances, and the step of an eighth of a VCO
  // period is made at the falling edge of a PHASESTEP pulse of at least 5 ns, with PHASESEL
  // and PHASEDIR steady from 5 ns before the rise to 5 ns after the fall.
  // The VCO runs at CLKFB_DIV times the reference divided by CLKI_DIV, times the divider of
  // the output in the feedback path, which the loop keeps in phase with CLKI. An output's
  // phase is CPHASE - (DIV - 1) plus FPHASE eighths of VCO periods, taken relative to the
  // feedback output.
  function automatic integer divider(input integer k);
    case (k)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic real phase_in_vco_periods(input integer k);
    case (k)
      0:       return CLKOP_CPHASE - (CLKOP_DIV - 1) + CLKOP_FPHASE / 8.0;
      1:       return CLKOS_CPHASE - (CLKOS_DIV - 1) + CLKOS_FPHASE / 8.0;
      2:       return CLKOS2_CPHASE - (CLKOS2_DIV - 1) + CLKOS2_FPHASE / 8.0;
      default: return CLKOS3_CPHASE - (CLKOS3_DIV - 1) + CLKOS3_FPHASE / 8.0;
    endcase
  endfunction

  function automatic integer feedback_output();
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") return 1;
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") return 2;
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") return 3;
    return 0;
  endfunction

  function automatic logic output_enabled(input integer k);
    case (k)
      0:       return CLKOP_ENABLE == "ENABLED";
      1:       return CLKOS_ENABLE == "ENABLED";
      2:       return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  wire held = (PLLRST_ENA == "ENABLED" && RST === 1'b1) ||
              (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

  reg     clock_out [4];
  reg     locked;
  reg     lock_lost;     // LOCK held low by the testbench
  reg     running;
  integer generation;
  real    t_align;
  real    period [4];
  real    offset [4];
  real    pending [4];   // phase steps not yet applied to an edge, in ns
  integer steps [4];     // net steps since the outputs started, delays positive
  integer errors;

  assign CLKOP    = clock_out[0];
  assign CLKOS    = clock_out[1];
  assign CLKOS2   = clock_out[2];
  assign CLKOS3   = clock_out[3];
  assign LOCK     = locked && !lock_lost;
  assign INTLOCK  = locked && !lock_lost;
  assign REFCLK   = CLKI;
  assign CLKINTFB = clock_out[feedback_output()];

  // CONTROL
  initial begin
    real t_first;
    real t_input;
    real t_vco;
    real t_lock;
    real phase_feedback;
    integer fb;

    locked     = 1'b0;
    running    = 1'b0;
    generation = 0;
    errors     = 0;
    for (int k = 0; k < 4; k++) begin
      clock_out[k] = 1'b0;
      pending[k]   = 0.0;
      steps[k]     = 0;
    end

    forever begin
      wait (!held);
      @(posedge CLKI);
      t_first = $realtime;
      @(posedge CLKI);
      t_input = $realtime - t_first;
      t_align = $realtime;

      fb = feedback_output();
      t_vco = t_input * CLKI_DIV / (CLKFB_DIV * divider(fb));
      phase_feedback = phase_in_vco_periods(fb) * t_vco;
      for (int k = 0; k < 4; k++) begin
        period[k]  = t_vco * divider(k);
        offset[k]  = phase_in_vco_periods(k) * t_vco - phase_feedback;
        pending[k] = 0.0;
        steps[k]   = 0;
        while (offset[k] < 0.0) offset[k] += period[k];
      end

      if (1000.0 / t_vco < 400.0 || 1000.0 / t_vco > 800.0) begin
        $display("[%0t] %m: ERROR: VCO at %0.3f MHz is outside 400 to 800 MHz, no lock", $realtime,
                 1000.0 / t_vco);
        wait (held);
        continue;
      end
      for (int k = 0; k < 4; k++)
        if (output_enabled(k))
          $display("[%0t] %m: output %0d at %0.6f MHz, %0.4f ns after CLKOP-aligned edges",
                   $realtime, k, 1000.0 / period[k], offset[k]);
      running = 1'b1;

      t_lock = $realtime + LOCK_TIME;
      while (!held && $realtime < t_lock) @(posedge CLKI or posedge held);
      if (!held) locked = 1'b1;

      wait (held);
      generation = generation + 1;
      running    = 1'b0;
      locked     = 1'b0;
    end
  end

  // LOCK LOSS
  // The testbench drops LOCK and raises it again while the outputs run on, as a disturbed
  // reference would make the device do without stopping its VCO.
  initial lock_lost = 1'b0;

  task lose_lock();
    lock_lost = 1'b1;
  endtask

  task regain_lock();
    lock_lost = 1'b0;
  endtask

  // DYNAMIC PHASE
  // A step moves the selected output's next rising edge that is not yet scheduled, so it
  // shows from the first or second rising edge after the falling edge of PHASESTEP.
  real t_select_change;
  real t_step_rise;
  real t_step_fall;
  reg  step_armed;       // PHASESTEP has been seen at 1

  initial begin
    step_armed      = 1'b0;
    t_select_change = -1.0e9;
    t_step_rise     = -1.0e9;
    t_step_fall     = -1.0e9;
  end

  initial forever begin
    @(PHASESEL0 or PHASESEL1 or PHASEDIR);
    if (DPHASE_SOURCE == "ENABLED" && $realtime - t_step_fall < 5.0 - 0.001 && t_step_fall > 0.0) begin
      errors = errors + 1;
      $display("[%0t] %m: ERROR: PHASESEL or PHASEDIR changed %0.3f ns after PHASESTEP fell",
               $realtime, $realtime - t_step_fall);
    end
    t_select_change = $realtime;
  end

  initial forever begin
    @(posedge PHASESTEP);
    if (PHASESTEP !== 1'b1) continue;
    step_armed  = 1'b1;
    t_step_rise = $realtime;
    if (DPHASE_SOURCE == "ENABLED" && $realtime - t_select_change < 5.0 - 0.001) begin
      errors = errors + 1;
      $display("[%0t] %m: ERROR: PHASESEL or PHASEDIR changed %0.3f ns before PHASESTEP rose",
               $realtime, $realtime - t_select_change);
    end
  end

  initial forever begin
    integer k;
    @(negedge PHASESTEP);
    if (PHASESTEP !== 1'b0 || !step_armed) continue;
    step_armed  = 1'b0;
    t_step_fall = $realtime;
    if (DPHASE_SOURCE == "ENABLED" && running) begin
      k = {PHASESEL1, PHASESEL0} == 2'b11 ? 0 : {PHASESEL1, PHASESEL0} + 1;
      if ((^{PHASESEL1, PHASESEL0, PHASEDIR}) === 1'bx) begin
        errors = errors + 1;
        $display("[%0t] %m: ERROR: phase step with PHASESEL or PHASEDIR unknown", $realtime);
      end else if ($realtime - t_step_rise < 5.0 - 0.001) begin
        errors = errors + 1;
        $display("[%0t] %m: ERROR: PHASESTEP high for %0.3f ns only", $realtime,
                 $realtime - t_step_rise);
      end else if (k == feedback_output()) begin
        errors = errors + 1;
        $display("[%0t] %m: ERROR: phase step of the feedback output, lock not modelled", $realtime);
      end else begin
        pending[k] = pending[k] + (PHASEDIR ? -1.0 : 1.0) * period[feedback_output()] /
                     (8.0 * divider(feedback_output()));
        steps[k]   = steps[k] + (PHASEDIR ? -1 : 1);
      end
    end
  end

  reg load_before;
  initial load_before = 1'bx;

  initial forever begin
    @(PHASELOADREG);
    if (load_before === 1'bx || PHASELOADREG === 1'bx) begin
      load_before = PHASELOADREG;
      continue;
    end
    load_before = PHASELOADREG;
    if (DPHASE_SOURCE == "ENABLED") begin
      errors = errors + 1;
      $display("[%0t] %m: ERROR: PHASELOADREG changed, its effect is not modelled", $realtime);
    end
  end

  // OUTPUTS
  // Edges are placed on absolute times rounded to the 1 ps grid, so rounding never
  // accumulates and a period of whole picoseconds never comes out a picosecond short.
  function automatic real on_grid(input real t);
    return $floor(t * 1000.0 + 0.5) / 1000.0;
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_output
    initial forever begin
      real    t_next;
      integer owner;
      wait (running);
      owner  = generation;
      t_next = t_align + offset[k];
      while (t_next < $realtime) t_next += period[k];
      while (owner == generation && output_enabled(k)) begin
        #(on_grid(t_next) - $realtime);
        if (owner != generation) break;
        clock_out[k] = 1'b1;
        #(on_grid(t_next + period[k] / 2.0) - $realtime);
        clock_out[k] = 1'b0;
        t_next += period[k] + pending[k];
        pending[k] = 0.0;
      end
      clock_out[k] = 1'b0;
      wait (!running || owner != generation);
    end
  end

endmodule

/* verilator lint_on WIDTHEXPAND */
