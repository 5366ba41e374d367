// Trace capture of one probe group a core cycle into a 1,024-sample circular buffer.
module trace_unit
  import trace_pkg::*;
#(
  parameter int NUM_GROUPS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [NUM_GROUPS-1:0][SAMPLE_W-1:0] probe,

  input  logic                                rb_req,
  input  logic                                rb_we,
  input  logic [23:0]                         rb_addr,
  input  logic [31:0]                         rb_wdata,
  output logic                                rb_ack,
  output logic [31:0]                         rb_rdata
);

  // STATE AND SETTINGS
  trace_state_e         state;
  logic [3:0]           group;
  logic [5:0]           field_offset;   // bytes
  logic [INDEX_W-1:0]   pre_depth;
  logic [INDEX_W-1:0]   post_count;
  logic [15:0]          occurrence;
  logic [FIELD_W-1:0]   trigger_value;
  logic [FIELD_W-1:0]   trigger_mask;

  logic                 capturing;
  logic                 command;
  logic                 arm;
  logic                 force_trigger;
  logic                 stop;
  logic                 setting_write;

  assign capturing     = state == TRACE_ARMED || state == TRACE_TRIGGERED;
  assign command       = rb_req && rb_we && rb_addr[15:0] == REG_COMMAND;
  assign stop          = command && rb_wdata[CMD_STOP];
  assign arm           = command && rb_wdata[CMD_ARM] && !rb_wdata[CMD_STOP];
  assign force_trigger = command && rb_wdata[CMD_FORCE] && !rb_wdata[CMD_STOP];

  // Settings stay fixed for a whole capture, so writes to them while it runs are dropped.
  assign setting_write = rb_req && rb_we && !capturing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group         <= '0;
      field_offset  <= '0;
      pre_depth     <= '0;
      post_count    <= '0;
      occurrence    <= '0;
      trigger_value <= '0;
      trigger_mask  <= '0;
    end else if (setting_write) begin
      unique case (rb_addr[15:0])
        REG_GROUP:      group               <= rb_wdata[3:0];
        REG_OFFSET:     field_offset        <= rb_wdata[5:0];
        REG_PRE:        pre_depth           <= rb_wdata[INDEX_W-1:0];
        REG_POST:       post_count          <= rb_wdata[INDEX_W-1:0];
        REG_OCCURRENCE: occurrence          <= rb_wdata[15:0];
        REG_VALUE_LO:   trigger_value[31:0] <= rb_wdata;
        REG_VALUE_HI:   trigger_value[63:32] <= rb_wdata;
        REG_MASK_LO:    trigger_mask[31:0]  <= rb_wdata;
        REG_MASK_HI:    trigger_mask[63:32] <= rb_wdata;
        default: ;
      endcase
    end
  end

  // PROBE SAMPLING
  // Each group is loaded into flops that are held at zero unless the group is chosen, a
  // synchronous reset rather than a multiplexer, so the engine drives flop inputs only and
  // the choice costs one 4-input OR a bit. These data flops have no reset.
  logic [NUM_GROUPS-1:0][SAMPLE_W-1:0] held;
  logic [SAMPLE_W-1:0]                 chosen;
  logic [SAMPLE_W-1:0]                 sample;
  logic [FIELD_W-1:0]                  field;

  always_ff @(posedge clk) begin
    for (int g = 0; g < NUM_GROUPS; g++)
      held[g] <= group == 4'(g) ? probe[g] : '0;
  end

  always_comb begin
    chosen = '0;
    for (int g = 0; g < NUM_GROUPS; g++) chosen = chosen | held[g];
  end

  // TRIGGER FIELD
  // Field bit i is sample bit 8 * offset + i, and 0 past bit 359. The coarse shifts come
  // first so that every later stage is narrower, about 840 two-input multiplexers in all.
  function automatic logic [FIELD_W-1:0] select_field(input logic [SAMPLE_W-1:0] bits,
                                                      input logic [5:0]          offset);
    logic [567:0] by_256;
    logic [311:0] by_128;
    logic [183:0] by_64;
    logic [119:0] by_32;
    logic [87:0]  by_16;
    logic [71:0]  by_8;
    by_256 = {208'd0, bits};
    by_128 = offset[5] ? by_256[256 +: 312] : by_256[0 +: 312];
    by_64  = offset[4] ? by_128[128 +: 184] : by_128[0 +: 184];
    by_32  = offset[3] ? by_64[64 +: 120]   : by_64[0 +: 120];
    by_16  = offset[2] ? by_32[32 +: 88]    : by_32[0 +: 88];
    by_8   = offset[1] ? by_16[16 +: 72]    : by_16[0 +: 72];
    return offset[0] ? by_8[8 +: 64] : by_8[0 +: 64];
  endfunction

  always_ff @(posedge clk) begin
    sample <= chosen;
    field  <= select_field(chosen, field_offset);
  end

  // TRIGGER AND CAPTURE
  logic [INDEX_W-1:0] write_pointer;
  logic               wrapped;
  logic               pre_filled;       // PRE samples stored since ARM
  logic [15:0]        match_count;
  logic [15:0]        occurrence_last;
  logic [INDEX_W-1:0] trigger_index;
  logic               forced;
  logic [INDEX_W-1:0] post_left;
  logic               force_pending;
  logic               match;
  logic               hit;
  logic               fire;

  assign occurrence_last = occurrence == 16'd0 ? 16'd0 : occurrence - 16'd1;
  assign match           = ((field ^ trigger_value) & trigger_mask) == '0;
  assign hit             = state == TRACE_ARMED && pre_filled && match;
  assign fire            = state == TRACE_ARMED && (force_pending || (hit && match_count == occurrence_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= TRACE_IDLE;
      write_pointer <= '0;
      wrapped       <= 1'b0;
      pre_filled    <= 1'b0;
      match_count   <= '0;
      trigger_index <= '0;
      forced        <= 1'b0;
      post_left     <= '0;
      force_pending <= 1'b0;
    end else begin
      force_pending <= force_trigger && (arm || state == TRACE_ARMED);

      if (capturing) begin
        write_pointer <= write_pointer + 1'b1;
        if (&write_pointer) wrapped <= 1'b1;
        if (write_pointer + 1'b1 == pre_depth) pre_filled <= 1'b1;
      end

      if (hit) match_count <= match_count + 1'b1;

      if (fire) begin
        trigger_index <= write_pointer;
        forced        <= force_pending;
        post_left     <= post_count - 1'b1;
        if (post_count == '0) state <= TRACE_DONE;
        else state <= TRACE_TRIGGERED;
      end

      if (state == TRACE_TRIGGERED) begin
        post_left <= post_left - 1'b1;
        if (post_left == '0) state <= TRACE_DONE;
      end

      // A command takes effect after the sample stored in its own cycle.
      if (stop) state <= TRACE_IDLE;

      if (arm) begin
        state         <= TRACE_ARMED;
        write_pointer <= '0;
        wrapped       <= 1'b0;
        pre_filled    <= pre_depth == '0;
        match_count   <= '0;
        forced        <= 1'b0;
      end
    end
  end

  // BUFFER
  logic [INDEX_W-1:0]  read_index;
  logic                read_enable;
  logic [SAMPLE_W-1:0] stored;

  for (genvar j = 0; j < NUM_RAMS; j++) begin : g_ram
    sram_dp #(
      .WIDTH (RAM_W),
      .DEPTH (DEPTH)
    ) u_ram (
      .clk     (clk),
      .wr_en   (capturing),
      .wr_addr (write_pointer),
      .wr_data (sample[RAM_W*j +: RAM_W]),
      .rd_en   (read_enable),
      .rd_addr (read_index),
      .rd_data (stored[RAM_W*j +: RAM_W])
    );
  end

  // BUFFER READ ADDRESS
  // Word address a (0 to 12,287) is sample a / 12, word a mod 12. With a = 4b + c the
  // sample is b / 3 and the word 4 * (b mod 3) + c, and b / 3 is a long division of two
  // 6-bit halves, one register stage each.
  function automatic logic [7:0] divide_by_3(input logic [5:0] bits, input logic [1:0] carry);
    logic [1:0] remainder;
    logic [2:0] partial;
    logic [5:0] quotient;
    remainder = carry;
    for (int i = 5; i >= 0; i--) begin
      partial     = {remainder, bits[i]};
      quotient[i] = partial >= 3'd3;
      remainder   = quotient[i] ? 2'(partial - 3'd3) : partial[1:0];
    end
    return {quotient, remainder};
  endfunction

  logic        buffer_access;
  logic [13:0] word_address;
  logic [3:0]  quotient_high;
  logic [1:0]  remainder_high;
  logic [5:0]  low_bits;
  logic [1:0]  word_low;
  logic [3:0]  read_word;
  logic [3:0]  read_stage;      // address taken, high half divided, low half divided, RAM read

  assign buffer_access = rb_addr[15:0] >= BUFFER_BASE;
  assign read_enable   = read_stage[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_stage <= '0;
    else read_stage <= {read_stage[2:0], rb_req && !rb_we && buffer_access && !capturing};
  end

  always_ff @(posedge clk) begin
    if (rb_req) word_address <= rb_addr[15:2] - BUFFER_BASE[15:2];
    if (read_stage[0]) begin
      // The sample index is below 1,024, so the two top quotient bits are always 0.
      {quotient_high, remainder_high} <= 6'(divide_by_3(word_address[13:8], 2'd0));
      low_bits <= word_address[7:2];
      word_low <= word_address[1:0];
    end
    if (read_stage[1])
      {read_index, read_word} <= {quotient_high, divide_by_3(low_bits, remainder_high), word_low};
  end

  // RESPONSE
  // Registers answer in the next cycle, and so does the buffer while a capture runs,
  // with 0. A buffer read otherwise answers five cycles after its request.
  logic [15:0][31:0] stored_words;
  logic [31:0]       register_data;

  assign stored_words = {152'd0, stored};

  always_comb begin
    register_data = '0;
    unique case (rb_addr[15:0])
      REG_STATUS:     register_data = {6'd0, write_pointer, 13'd0, wrapped, state};
      REG_TRIGGER:    register_data = {15'd0, forced, 6'd0, trigger_index};
      REG_MATCHES:    register_data = {16'd0, match_count};
      REG_GROUP:      register_data = {28'd0, group};
      REG_OFFSET:     register_data = {26'd0, field_offset};
      REG_PRE:        register_data = {22'd0, pre_depth};
      REG_POST:       register_data = {22'd0, post_count};
      REG_OCCURRENCE: register_data = {16'd0, occurrence};
      REG_INFO:       register_data = {16'(DEPTH), 8'(WORDS), 8'(NUM_GROUPS)};
      REG_VALUE_LO:   register_data = trigger_value[31:0];
      REG_VALUE_HI:   register_data = trigger_value[63:32];
      REG_MASK_LO:    register_data = trigger_mask[31:0];
      REG_MASK_HI:    register_data = trigger_mask[63:32];
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_ack   <= 1'b0;
      rb_rdata <= '0;
    end else begin
      rb_ack <= 1'b0;
      if (rb_req && (rb_we || !buffer_access || capturing)) begin
        rb_ack   <= 1'b1;
        rb_rdata <= register_data;
      end
      if (read_stage[3]) begin
        rb_ack   <= 1'b1;
        rb_rdata <= stored_words[read_word];
      end
    end
  end

endmodule
