// Sizes, states and register offsets of the trace unit.
package trace_pkg;

  // BUFFER
  localparam int SAMPLE_W = 360;
  localparam int DEPTH    = 1024;
  localparam int INDEX_W  = 10;
  localparam int RAM_W    = 36;
  localparam int NUM_RAMS = SAMPLE_W / RAM_W;
  localparam int WORDS    = 12;    // bus words per sample, the last one holding bits 352 to 359
  localparam int FIELD_W  = 64;

  typedef enum logic [1:0] {
    TRACE_IDLE      = 2'd0,
    TRACE_ARMED     = 2'd1,
    TRACE_TRIGGERED = 2'd2,
    TRACE_DONE      = 2'd3
  } trace_state_e;

  // COMMAND BITS
  localparam int CMD_ARM   = 0;
  localparam int CMD_FORCE = 1;
  localparam int CMD_STOP  = 2;

  // REGISTER OFFSETS
  localparam logic [15:0] REG_COMMAND    = 16'h0000;
  localparam logic [15:0] REG_STATUS     = 16'h0004;
  localparam logic [15:0] REG_TRIGGER    = 16'h0008;
  localparam logic [15:0] REG_MATCHES    = 16'h000C;
  localparam logic [15:0] REG_GROUP      = 16'h0010;
  localparam logic [15:0] REG_OFFSET     = 16'h0014;
  localparam logic [15:0] REG_PRE        = 16'h0018;
  localparam logic [15:0] REG_POST       = 16'h001C;
  localparam logic [15:0] REG_OCCURRENCE = 16'h0020;
  localparam logic [15:0] REG_INFO       = 16'h0024;
  localparam logic [15:0] REG_VALUE_LO   = 16'h0030;
  localparam logic [15:0] REG_VALUE_HI   = 16'h0034;
  localparam logic [15:0] REG_MASK_LO    = 16'h0038;
  localparam logic [15:0] REG_MASK_HI    = 16'h003C;
  localparam logic [15:0] BUFFER_BASE    = 16'h4000;   // sample s, word w at BUFFER_BASE + 4 * (12s + w)

endpackage
