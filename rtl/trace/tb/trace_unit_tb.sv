`timescale 1ns/1ps

// Self-checking testbench of the trace unit against a sample-by-sample model.
module trace_unit_tb;
  import trace_pkg::*;

  localparam int          NUM_GROUPS = 4;
  localparam logic [23:0] REGION     = 24'h08_0000;
  localparam int          MAX_CYCLES = 4_000_000;

  // CLOCK, RESET AND CYCLE COUNT
  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;       // index of the current clock cycle

  always #10 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  // PROBE BUS
  // Group g in cycle c is a fixed function of g and c, so the model can rebuild any sample.
  function automatic logic [63:0] mix(input logic [63:0] seed);
    logic [63:0] z;
    z = seed + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [SAMPLE_W-1:0] probe_value(input int group, input int at_cycle);
    logic [383:0] bits;
    if (group >= NUM_GROUPS || at_cycle < 0) return '0;
    for (int k = 0; k < 6; k++) bits[64*k +: 64] = mix({16'd0, 32'(at_cycle), 8'(group), 8'(k)});
    return bits[SAMPLE_W-1:0];
  endfunction

  function automatic logic [FIELD_W-1:0] field_of(input logic [SAMPLE_W-1:0] bits, input int offset);
    logic [511:0] wide;
    wide = {152'd0, bits} >> (8 * offset);
    return wide[FIELD_W-1:0];
  endfunction

  logic [NUM_GROUPS-1:0][SAMPLE_W-1:0] probe;

  initial for (int g = 0; g < NUM_GROUPS; g++) probe[g] = probe_value(g, 0);

  always @(posedge clk)
    for (int g = 0; g < NUM_GROUPS; g++) probe[g] <= probe_value(g, cycle + 1);

  // UNIT
  logic        rb_req   = 1'b0;
  logic        rb_we    = 1'b0;
  logic [23:0] rb_addr  = '0;
  logic [31:0] rb_wdata = '0;
  logic        rb_ack;
  logic [31:0] rb_rdata;

  trace_unit #(.NUM_GROUPS(NUM_GROUPS)) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .probe    (probe),
    .rb_req   (rb_req),
    .rb_we    (rb_we),
    .rb_addr  (rb_addr),
    .rb_wdata (rb_wdata),
    .rb_ack   (rb_ack),
    .rb_rdata (rb_rdata)
  );

  // CHECKS
  int errors      = 0;
  int test_errors = 0;
  int passed      = 0;
  int failed      = 0;

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      test_errors++;
      if (test_errors <= 10) $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endfunction

  // BUS PROTOCOL MONITOR
  // One access at a time, one ack a request, and the answer latency of the interface table.
  int request_cycle;
  bit outstanding = 1'b0;
  bit expect_long = 1'b0;

  always @(posedge clk) begin
    if (rb_req) begin
      check(!outstanding, "request while another is outstanding");
      outstanding   <= 1'b1;
      request_cycle <= cycle;
      expect_long   <= !rb_we && rb_addr[15:14] != 2'b00;
    end
    if (rb_ack) begin
      check(outstanding, "ack without a request");
      outstanding <= 1'b0;
    end
  end

  // The testbench drives and samples on the falling edge, clear of the unit's rising edge.
  // An access starts one cycle after the previous answer, as the register bus allows.
  task automatic access(input bit write, input logic [15:0] offset, input logic [31:0] data,
                        output logic [31:0] answer, output int at_cycle);
    int waited;
    @(negedge clk);
    rb_req   = 1'b1;
    rb_we    = write;
    rb_addr  = REGION | 24'(offset);
    rb_wdata = data;
    @(negedge clk);
    rb_req = 1'b0;
    waited = 1;
    while (!rb_ack && waited < 64) begin
      @(negedge clk);
      waited++;
    end
    check(rb_ack, $sformatf("no answer to offset 0x%04h", offset));
    answer   = rb_rdata;
    at_cycle = request_cycle;
    // Latency: 1 cycle, or 5 for a buffer read outside a capture
    check(waited == 1 || (expect_long && waited == 5),
          $sformatf("offset 0x%04h answered after %0d cycles", offset, waited));
  endtask

  task automatic write_reg(input logic [15:0] offset, input logic [31:0] data, output int at_cycle);
    logic [31:0] unused;
    access(1'b1, offset, data, unused, at_cycle);
  endtask

  task automatic read_reg(input logic [15:0] offset, output logic [31:0] data, output int at_cycle);
    access(1'b0, offset, 32'd0, data, at_cycle);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // SETTINGS OF THE NEXT CAPTURE
  int          set_group;
  int          set_offset;
  int          set_pre;
  int          set_post;
  int          set_occurrence;
  logic [63:0] set_value;
  logic [63:0] set_mask;

  task automatic configure(input int group, input int offset, input int pre, input int post,
                           input int occurrence, input logic [63:0] value, input logic [63:0] mask);
    int          at;
    logic [31:0] data;
    set_group      = group;
    set_offset     = offset;
    set_pre        = pre;
    set_post       = post;
    set_occurrence = occurrence;
    set_value      = value;
    set_mask       = mask;
    write_reg(REG_GROUP, 32'(group), at);
    write_reg(REG_OFFSET, 32'(offset), at);
    write_reg(REG_PRE, 32'(pre), at);
    write_reg(REG_POST, 32'(post), at);
    write_reg(REG_OCCURRENCE, 32'(occurrence), at);
    write_reg(REG_VALUE_LO, value[31:0], at);
    write_reg(REG_VALUE_HI, value[63:32], at);
    write_reg(REG_MASK_LO, mask[31:0], at);
    write_reg(REG_MASK_HI, mask[63:32], at);
    read_reg(REG_GROUP, data, at);
    check(data == 32'(group), "GROUP read back");
    read_reg(REG_OFFSET, data, at);
    check(data == 32'(offset), "FIELD_OFFSET read back");
    read_reg(REG_MASK_HI, data, at);
    check(data == mask[63:32], "MASK_HI read back");
  endtask

  // MODEL
  // A capture is replayed sample by sample from the settings and the cycles of its
  // commands. Sample n of a capture armed in cycle a is stored in cycle a + 1 + n and
  // holds the probe bus of cycle a - 1 + n.
  logic [SAMPLE_W-1:0] model_mem [DEPTH];
  bit                  model_written [DEPTH];

  class Capture;
    int           arm_cycle;
    int           force_cycle = -1;   // cycle of a FORCE request, or -1
    int           end_cycle   = -1;   // cycle of the STOP or ARM that cut it short, or -1
    bit           end_stop    = 1'b0;
    int           group;
    int           offset;
    int           pre;
    int           post;
    int           occurrence;
    logic [63:0]  value;
    logic [63:0]  mask;
    int           stored;
    int           trigger_n   = -1;
    bit           forced      = 1'b0;
    int           matches_after[$];
    trace_state_e state_after[$];
  endclass

  function automatic Capture new_capture(input int arm_cycle);
    Capture c = new;
    c.arm_cycle  = arm_cycle;
    c.group      = set_group;
    c.offset     = set_offset;
    c.pre        = set_pre;
    c.post       = set_post;
    c.occurrence = set_occurrence == 0 ? 1 : set_occurrence;
    c.value      = set_value;
    c.mask       = set_mask;
    return c;
  endfunction

  // Runs the capture to its end (or to limit samples) and writes the model memory.
  function automatic void replay(Capture c, input int limit);
    trace_state_e        state;
    int                  match_total;
    int                  last;
    int                  n;
    int                  store_cycle;
    logic [SAMPLE_W-1:0] bits;
    bit                  hit;
    bit                  forced_now;
    state   = TRACE_ARMED;
    match_total = 0;
    last    = -1;
    n       = 0;
    while (n < limit) begin
      store_cycle = c.arm_cycle + 1 + n;
      if (c.end_cycle >= 0 && store_cycle > c.end_cycle) break;
      bits = probe_value(c.group, c.arm_cycle - 1 + n);
      model_mem[n % DEPTH]     = bits;
      model_written[n % DEPTH] = 1'b1;
      if (state == TRACE_ARMED) begin
        hit        = n >= c.pre && ((field_of(bits, c.offset) ^ c.value) & c.mask) == '0;
        forced_now = c.force_cycle >= 0 && store_cycle == c.force_cycle + 1;
        if (hit) match_total++;
        if (forced_now || (hit && match_total == c.occurrence)) begin
          c.trigger_n = n;
          c.forced    = forced_now;
          last        = n + c.post;
          state       = TRACE_TRIGGERED;
        end
      end
      if (state == TRACE_TRIGGERED && n == last) state = TRACE_DONE;
      c.matches_after.push_back(match_total);
      c.state_after.push_back(state);
      n++;
      if (state == TRACE_DONE) break;
    end
    c.stored = n;
  endfunction

  // Registers as the model expects them in the cycle of a request
  function automatic trace_state_e state_at(Capture c, input int at_cycle);
    int k;
    k = samples_before(c, at_cycle);
    if (c.end_cycle >= 0 && c.end_stop && at_cycle > c.end_cycle) return TRACE_IDLE;
    return k == 0 ? TRACE_ARMED : c.state_after[k-1];
  endfunction

  function automatic int samples_before(Capture c, input int at_cycle);
    int k;
    k = at_cycle - c.arm_cycle - 1;
    if (k < 0) k = 0;
    if (k > c.stored) k = c.stored;
    return k;
  endfunction

  function automatic logic [31:0] status_at(Capture c, input int at_cycle);
    int k;
    k = samples_before(c, at_cycle);
    return {6'd0, 10'(k % DEPTH), 13'd0, k >= DEPTH, state_at(c, at_cycle)};
  endfunction

  function automatic logic [31:0] matches_at(Capture c, input int at_cycle);
    int k;
    k = samples_before(c, at_cycle);
    return k == 0 ? 32'd0 : 32'(c.matches_after[k-1]);
  endfunction

  function automatic bit capturing_at(Capture c, input int at_cycle);
    trace_state_e s;
    s = state_at(c, at_cycle);
    return at_cycle > c.arm_cycle && (s == TRACE_ARMED || s == TRACE_TRIGGERED);
  endfunction

  function automatic logic [31:0] expected_word(input int index, input int word);
    logic [383:0] padded;
    padded = {24'd0, model_mem[index]};
    return padded[32*word +: 32];
  endfunction

  // OBSERVATIONS MADE DURING A CAPTURE, checked once the model has run
  typedef struct {
    logic [15:0] offset;
    int          at_cycle;
    logic [31:0] data;
  } observation_t;

  observation_t seen[$];

  task automatic observe(input logic [15:0] offset);
    observation_t o;
    o.offset = offset;
    read_reg(offset, o.data, o.at_cycle);
    seen.push_back(o);
  endtask

  // Only the last capture's memory is final, so buffer words read during an earlier one are
  // checked for zero only.
  function automatic void check_observations(Capture c, input bit last_capture);
    int index;
    int word;
    foreach (seen[i]) begin
      if (seen[i].at_cycle <= c.arm_cycle) continue;
      if (c.end_cycle >= 0 && !c.end_stop && seen[i].at_cycle > c.end_cycle) continue;
      if (seen[i].offset == REG_STATUS) begin
        check(seen[i].data == status_at(c, seen[i].at_cycle),
              $sformatf("STATUS in cycle %0d: 0x%08h, model 0x%08h", seen[i].at_cycle,
                        seen[i].data, status_at(c, seen[i].at_cycle)));
      end else if (seen[i].offset == REG_MATCHES) begin
        check(seen[i].data == matches_at(c, seen[i].at_cycle),
              $sformatf("MATCHES in cycle %0d: %0d, model %0d", seen[i].at_cycle,
                        seen[i].data, matches_at(c, seen[i].at_cycle)));
      end else if (seen[i].offset >= BUFFER_BASE) begin
        index = (int'(seen[i].offset) - int'(BUFFER_BASE)) / 4 / WORDS;
        word  = (int'(seen[i].offset) - int'(BUFFER_BASE)) / 4 % WORDS;
        if (capturing_at(c, seen[i].at_cycle))
          check(seen[i].data == 32'd0, $sformatf("buffer read in cycle %0d during a capture gave 0x%08h",
                                                  seen[i].at_cycle, seen[i].data));
        else if (last_capture && model_written[index])
          check(seen[i].data == expected_word(index, word),
                $sformatf("buffer sample %0d word %0d in cycle %0d", index, word, seen[i].at_cycle));
      end
    end
  endfunction

  // FINAL STATE
  task automatic check_final(Capture c);
    logic [31:0] data;
    int          at;
    read_reg(REG_STATUS, data, at);
    check(data == status_at(c, at), $sformatf("final STATUS 0x%08h, model 0x%08h", data, status_at(c, at)));
    read_reg(REG_MATCHES, data, at);
    check(data == matches_at(c, at), $sformatf("final MATCHES %0d, model %0d", data, matches_at(c, at)));
    if (c.trigger_n >= 0) begin
      read_reg(REG_TRIGGER, data, at);
      check(data == {15'd0, c.forced, 6'd0, 10'(c.trigger_n % DEPTH)},
            $sformatf("TRIGGER 0x%08h, model index %0d forced %0d", data, c.trigger_n % DEPTH, c.forced));
    end
  endtask

  task automatic check_buffer();
    logic [31:0] data;
    int          at;
    int          compared;
    compared = 0;
    for (int s = 0; s < DEPTH; s++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (!model_written[s]) continue;
        read_reg(BUFFER_BASE + 16'(4 * (WORDS * s + w)), data, at);
        check(data == expected_word(s, w),
              $sformatf("sample %0d word %0d: 0x%08h, model 0x%08h", s, w, data, expected_word(s, w)));
        compared++;
      end
    end
    $display("  %0d buffer words compared", compared);
  endtask

  // SETTING WRITES DURING A CAPTURE
  // PRE_DEPTH is written with some bits flipped and read back. The write must be dropped
  // if the unit was capturing in its cycle and must land otherwise.
  typedef struct {
    int          at_cycle;
    logic [31:0] written_over;
    logic [31:0] read_back;
  } attempt_t;

  attempt_t attempts[$];

  task automatic try_setting();
    attempt_t    a;
    int          at;
    read_reg(REG_PRE, a.written_over, at);
    write_reg(REG_PRE, a.written_over ^ 32'h155, a.at_cycle);
    read_reg(REG_PRE, a.read_back, at);
    write_reg(REG_PRE, a.written_over, at);
    attempts.push_back(a);
  endtask

  function automatic void check_attempts(Capture c);
    foreach (attempts[i]) begin
      if (attempts[i].at_cycle <= c.arm_cycle) continue;
      if (c.end_cycle >= 0 && !c.end_stop && attempts[i].at_cycle > c.end_cycle) continue;
      if (capturing_at(c, attempts[i].at_cycle))
        check(attempts[i].read_back == attempts[i].written_over, "PRE_DEPTH changed by a write during a capture");
      else
        check(attempts[i].read_back == (attempts[i].written_over ^ 32'h155), "PRE_DEPTH write after the capture lost");
    end
  endfunction

  // Polls until the unit leaves the capture, reading status, match count and buffer words
  // and trying a setting write on the way.
  task automatic wait_end(input int limit);
    logic [31:0] status;
    int          start;
    start = cycle;
    do begin
      observe(REG_STATUS);
      status = seen[$].data;
      observe(REG_MATCHES);
      observe(BUFFER_BASE + 16'(4 * $urandom_range(WORDS * DEPTH - 1)));
      if ($urandom_range(7) == 0) try_setting();
      idle_cycles($urandom_range(40));
    end while ((status[1:0] == TRACE_ARMED || status[1:0] == TRACE_TRIGGERED) && cycle - start < limit);
    if (status[1:0] == TRACE_ARMED || status[1:0] == TRACE_TRIGGERED) begin
      check(1'b0, "capture did not end in time");
      write_reg(REG_COMMAND, 32'h4, start);
    end
  endtask

  task automatic begin_test(input string name);
    test_errors = 0;
    seen.delete();
    attempts.delete();
    $display("TEST %s", name);
  endtask

  task automatic end_test(input string name);
    if (test_errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, test_errors);
    end
  endtask

  // One capture from ARM to its end, with an optional FORCE or STOP after a delay.
  // Returns the model's capture.
  task automatic capture(input bit force_with_arm, input int force_delay, input int stop_delay,
                         input bit full_read, output Capture c);
    int at;
    write_reg(REG_COMMAND, force_with_arm ? 32'h3 : 32'h1, at);
    c = new_capture(at);
    if (force_with_arm) c.force_cycle = at;
    if (force_delay >= 0) begin
      idle_cycles(force_delay);
      write_reg(REG_COMMAND, 32'h2, at);
      c.force_cycle = at;
    end
    if (stop_delay >= 0) begin
      idle_cycles(stop_delay);
      write_reg(REG_COMMAND, 32'h4, at);
      c.end_cycle = at;
      c.end_stop  = 1'b1;
    end
    wait_end(200_000);
    replay(c, 1_000_000);
    check_observations(c, 1'b1);
    check_attempts(c);
    check_final(c);
    if (full_read) check_buffer();
  endtask

  // TESTS
  task automatic test_reset_values();
    logic [31:0] data;
    int          at;
    begin_test("reset_values");
    read_reg(REG_STATUS, data, at);
    check(data == 32'd0, "STATUS after reset");
    read_reg(REG_TRIGGER, data, at);
    check(data == 32'd0, "TRIGGER after reset");
    read_reg(REG_MATCHES, data, at);
    check(data == 32'd0, "MATCHES after reset");
    read_reg(REG_INFO, data, at);
    check(data == {16'd1024, 8'd12, 8'(NUM_GROUPS)}, $sformatf("INFO 0x%08h", data));
    for (int offset = 0; offset < 16'h0080; offset += 4) begin
      read_reg(16'(offset), data, at);
      if (offset != int'(REG_INFO)) check(data == 32'd0, $sformatf("offset 0x%04h after reset: 0x%08h", offset, data));
    end
    read_reg(16'h3FFC, data, at);
    check(data == 32'd0, "unused offset 0x3FFC");
    end_test("reset_values");
  endtask

  task automatic test_settings();
    logic [31:0] data;
    logic [31:0] value;
    int          at;
    logic [15:0] offsets [9];
    logic [31:0] widths  [9];
    begin_test("settings_read_back");
    offsets = '{REG_GROUP, REG_OFFSET, REG_PRE, REG_POST, REG_OCCURRENCE, REG_VALUE_LO,
                REG_VALUE_HI, REG_MASK_LO, REG_MASK_HI};
    widths  = '{32'hF, 32'h3F, 32'h3FF, 32'h3FF, 32'hFFFF, '1, '1, '1, '1};
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 9; i++) begin
        value = $urandom;
        write_reg(offsets[i], value, at);
        read_reg(offsets[i], data, at);
        check(data == (value & widths[i]), $sformatf("offset 0x%04h wrote 0x%08h read 0x%08h",
                                                      offsets[i], value, data));
      end
    end
    // Read-only registers ignore writes
    write_reg(REG_STATUS, '1, at);
    write_reg(REG_TRIGGER, '1, at);
    write_reg(REG_MATCHES, '1, at);
    write_reg(REG_INFO, '1, at);
    read_reg(REG_STATUS, data, at);
    check(data == 32'd0, "STATUS after a write");
    read_reg(REG_TRIGGER, data, at);
    check(data == 32'd0, "TRIGGER after a write");
    read_reg(REG_INFO, data, at);
    check(data == {16'd1024, 8'd12, 8'(NUM_GROUPS)}, "INFO after a write");
    end_test("settings_read_back");
  endtask

  task automatic run_capture(input string name, input int group, input int offset, input int pre,
                             input int post, input int occurrence, input logic [63:0] value,
                             input logic [63:0] mask, input bit force_with_arm, input int force_delay,
                             input int stop_delay, input bit full_read, output Capture c);
    begin_test(name);
    $display("  group %0d, offset %0d, pre %0d, post %0d, occurrence %0d, value %016h, mask %016h",
             group, offset, pre, post, occurrence, value, mask);
    configure(group, offset, pre, post, occurrence, value, mask);
    capture(force_with_arm, force_delay, stop_delay, full_read, c);
    $display("  arm %0d, %0d samples, trigger %0d%s, matches %0d", c.arm_cycle, c.stored, c.trigger_n,
             c.forced ? " forced" : "", c.stored == 0 ? 0 : c.matches_after[$]);
  endtask

  // A mask that compares count random bits of the field
  function automatic logic [63:0] random_mask(input int count);
    logic [63:0] mask;
    mask = '0;
    while ($countones(mask) < count) mask[$urandom_range(63)] = 1'b1;
    return mask;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  // Field bits that lie inside the sample at a byte offset
  function automatic logic [63:0] reachable(input int offset);
    if (8 * offset >= SAMPLE_W) return '0;
    return 8 * offset + 64 <= SAMPLE_W ? '1 : (64'd1 << (SAMPLE_W - 8 * offset)) - 64'd1;
  endfunction

  // Bit 63 of the field lies past the sample at offsets from 38 on, so it reads 0.
  localparam logic [63:0] NEVER = 64'h8000_0000_0000_0000;

  Capture c;
  Capture first;

  initial begin
    int          at;
    int          target;
    int          offset;
    logic [31:0] data;

    if ($test$plusargs("seed")) begin
      int seed;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
    end

    idle_cycles(5);
    rst_n <= 1'b1;
    idle_cycles(5);

    test_reset_values();
    test_settings();

    // Every sample matches: the first sample is the trigger
    run_capture("first_sample", 0, 0, 0, 0, 1, '0, '0, 0, -1, -1, 1, c);
    check(c.trigger_n == 0 && c.stored == 1, "mask 0 triggers on sample 0 and stores one sample");
    end_test("first_sample");

    run_capture("pre_and_post", 1, 5, 100, 200, 3, random64(), random_mask(4), 0, -1, -1, 1, c);
    check(c.trigger_n >= 100 && c.stored == c.trigger_n + 201, "pre-trigger and post-trigger depths");
    end_test("pre_and_post");

    // The buffer wraps many times before the trigger, and PRE + POST + 1 exceeds 1,024
    run_capture("wrap_around", 2, 17, 900, 500, 6, random64(), random_mask(9), 0, -1, -1, 1, c);
    check(c.trigger_n >= 1024, "trigger after the buffer wrapped");
    end_test("wrap_around");

    run_capture("pre_full_post_zero", 3, 0, 1023, 0, 1, '0, '0, 0, -1, -1, 1, c);
    check(c.trigger_n == 1023 && c.stored == 1024, "PRE 1023, POST 0");
    end_test("pre_full_post_zero");

    run_capture("pre_zero_post_full", 0, 37, 0, 1023, 1, '0, '0, 0, -1, -1, 1, c);
    check(c.trigger_n == 0 && c.stored == 1024, "PRE 0, POST 1023");
    end_test("pre_zero_post_full");

    run_capture("occurrence_zero_acts_as_one", 1, 20, 10, 20, 0, random64(), random_mask(3), 0, -1, -1, 0, c);
    check(c.matches_after[c.trigger_n] == 1, "OCCURRENCE 0 fires on the first match");
    end_test("occurrence_zero_acts_as_one");

    run_capture("occurrence_300", 2, 33, 50, 100, 300, random64(), random_mask(2), 0, -1, -1, 0, c);
    check(c.matches_after[c.trigger_n] == 300, "OCCURRENCE 300");
    end_test("occurrence_300");

    // Every byte offset and group, with the whole 64-bit value of a sample about 600
    // cycles ahead. The model must find that very sample.
    for (int k = 0; k < 38; k++) begin
      offset = (k * 7) % 38;
      target = cycle + 600;
      begin_test($sformatf("exact_field_offset_%0d", offset));
      configure(k % NUM_GROUPS, offset, 30, 40, 1,
                field_of(probe_value(k % NUM_GROUPS, target), offset), '1);
      capture(0, -1, -1, k < 2, c);
      check(c.trigger_n == target - c.arm_cycle + 1, $sformatf("exact trigger at sample %0d, model %0d",
                                                                target - c.arm_cycle + 1, c.trigger_n));
      end_test($sformatf("exact_field_offset_%0d", offset));
    end

    // Offsets past byte 37 read zeros above bit 359
    run_capture("offset_past_sample", 1, 44, 0, 10, 1, '0, 64'hFFFF_FFFF_FFFF_FF00, 0, -1, -1, 0, c);
    check(c.trigger_n == 0, "zero bits above the sample match a zero value");
    end_test("offset_past_sample");

    // Groups without a probe store zeros
    run_capture("absent_group", 9, 0, 5, 5, 1, '0, '1, 0, -1, -1, 1, c);
    check(c.trigger_n == 5, "an absent group reads as zero");
    end_test("absent_group");

    run_capture("force_after_arm", 0, 40, 50, 30, 1, NEVER, NEVER, 0, 1234, -1, 1, c);
    check(c.forced && c.trigger_n > 50, "FORCE while armed");
    end_test("force_after_arm");

    run_capture("force_before_pre_depth", 1, 40, 600, 30, 1, NEVER, NEVER, 0, 100, -1, 0, c);
    check(c.forced && c.trigger_n < 600, "FORCE ignores the pre-trigger depth");
    end_test("force_before_pre_depth");

    run_capture("force_with_arm", 2, 40, 500, 7, 1, NEVER, NEVER, 1, -1, -1, 0, c);
    check(c.forced && c.trigger_n == 0, "ARM and FORCE together");
    end_test("force_with_arm");

    // A FORCE after the trigger has no effect
    run_capture("force_when_triggered", 3, 0, 0, 900, 1, '0, '0, 0, 200, -1, 0, c);
    check(!c.forced && c.trigger_n == 0, "FORCE after the trigger");
    end_test("force_when_triggered");

    run_capture("stop_while_armed", 0, 40, 10, 10, 1, NEVER, NEVER, 0, -1, 1500, 1, c);
    check(c.trigger_n < 0 && c.stored > 1024, "STOP while armed");
    end_test("stop_while_armed");

    // ARM during a capture starts again with the same settings
    begin_test("rearm_while_triggered");
    configure(1, 3, 10, 1000, 1, '0, '0);
    write_reg(REG_COMMAND, 32'h1, at);
    first = new_capture(at);
    idle_cycles(300);
    observe(REG_STATUS);
    write_reg(REG_COMMAND, 32'h1, at);
    first.end_cycle = at;
    c = new_capture(at);
    wait_end(100_000);
    replay(first, 1_000_000);
    check_observations(first, 1'b0);
    check_attempts(first);
    check(first.trigger_n == 10 && first.stored < 1011, "first capture cut short after its trigger");
    replay(c, 1_000_000);
    check_observations(c, 1'b1);
    check_attempts(c);
    check_final(c);
    check_buffer();
    end_test("rearm_while_triggered");

    begin_test("rearm_while_armed");
    configure(2, 40, 10, 300, 1, NEVER, NEVER);
    write_reg(REG_COMMAND, 32'h1, at);
    first = new_capture(at);
    idle_cycles(700);
    write_reg(REG_COMMAND, 32'h1, at);
    first.end_cycle = at;
    c = new_capture(at);
    idle_cycles(450);
    write_reg(REG_COMMAND, 32'h2, at);
    c.force_cycle = at;
    wait_end(100_000);
    replay(first, 1_000_000);
    check_observations(first, 1'b0);
    check_attempts(first);
    replay(c, 1_000_000);
    check_observations(c, 1'b1);
    check_attempts(c);
    check_final(c);
    check_buffer();
    end_test("rearm_while_armed");

    // A core reset in the middle of a capture returns every register to its reset value
    begin_test("reset_during_capture");
    configure(3, 12, 100, 100, 5, random64(), random_mask(10));
    write_reg(REG_COMMAND, 32'h1, at);
    idle_cycles(400);
    rst_n <= 1'b0;
    idle_cycles(3);
    rst_n <= 1'b1;
    idle_cycles(2);
    for (int address = 0; address < 16'h0040; address += 4) begin
      read_reg(16'(address), data, at);
      if (address != int'(REG_INFO)) check(data == 32'd0, $sformatf("offset 0x%04h after reset: 0x%08h", address, data));
    end
    foreach (model_written[i]) model_written[i] = 1'b0;
    end_test("reset_during_capture");

    run_capture("after_reset", 3, 12, 100, 100, 5, random64(), random_mask(5), 0, -1, -1, 1, c);
    end_test("after_reset");

    // RANDOM CAPTURES
    for (int k = 0; k < 12; k++) begin
      int          choice;
      int          group;
      logic [63:0] value;
      int          force_delay;
      int          stop_delay;
      force_delay = -1;
      stop_delay  = -1;
      choice      = $urandom_range(5);
      if (choice == 4) force_delay = $urandom_range(3000);
      if (choice == 5) stop_delay  = $urandom_range(3000);
      offset      = $urandom_range(63);
      group       = $urandom_range(NUM_GROUPS);
      // An absent group stores zeros, so only a zero value can match it.
      value       = group < NUM_GROUPS ? random64() & reachable(offset) : '0;
      run_capture($sformatf("random_%0d", k), group, offset,
                  $urandom_range(1023), $urandom_range(1023), $urandom_range(6), value,
                  random_mask($urandom_range(8)), $urandom_range(9) == 0, force_delay, stop_delay,
                  k % 3 == 0, c);
      end_test($sformatf("random_%0d", k));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "trace unit testbench failed");
    $finish;
  end

  initial begin
    #(20.0 * MAX_CYCLES);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out after %0d cycles", MAX_CYCLES);
  end

endmodule
