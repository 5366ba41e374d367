`timescale 1ns/1ps

// Behavioral model: widths of edge counts and indices are mixed freely.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

module sdram_model #(
  parameter int  CHANNEL         = 0,
  parameter real READ_PATH_DELAY = 0.0,     // ns, pads and board from the clock pin to the read capture
  parameter real T_POWER_UP      = 100.0e3, // ns, NOP only after power-up
  parameter int  REFRESH_LIMIT   = 0        // clocks from one REFRESH to the next, 0 for no limit
) (
  input  logic        clk,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  // ASSUMED TIMING
  // Typical figures of a 16M x 32 SDR SDRAM rated for 143 MHz at CAS latency 3. They are
  // assumptions of this testbench, not taken from the datasheet of a particular part.
  //
  //   name            value         meaning
  localparam real T_CK          = 7.0;      // ns, minimum clock period
  localparam real T_CH          = 2.5;      // ns, minimum clock high time
  localparam real T_CL          = 2.5;      // ns, minimum clock low time
  localparam real T_SETUP       = 1.5;      // ns, command, address, DQM and write data setup
  localparam real T_HOLD        = 0.8;      // ns, and hold
  localparam real T_AC          = 5.4;      // ns, read data valid after the clock (CL 3)
  localparam real T_OH          = 2.5;      // ns, read data held after the clock
  localparam real T_HZ          = 5.4;      // ns, DQ released after the clock of the last beat
  localparam real T_RCD         = 15.0;     // ns, ACTIVE to READ or WRITE
  localparam real T_RP          = 15.0;     // ns, PRECHARGE to ACTIVE, REFRESH or MRS
  localparam real T_RAS         = 42.0;     // ns, ACTIVE to PRECHARGE
  localparam real T_RC          = 60.0;     // ns, ACTIVE to ACTIVE, same bank
  localparam real T_RRD         = 14.0;     // ns, ACTIVE to ACTIVE, other bank
  localparam real T_RFC         = 60.0;     // ns, REFRESH to any command but NOP
  localparam int  T_WR_CK       = 2;        // clocks, last write data to PRECHARGE
  localparam int  T_MRD_CK      = 2;        // clocks, MRS to any command but NOP
  localparam int  INIT_REFRESH  = 2;        // REFRESH commands between PRECHARGE ALL and MRS
  localparam real T_REFI        = 7812.5;   // ns, 64 ms over 8,192 rows
  localparam real T_REF_WINDOW  = 64.0e6;   // ns, every row refreshed within this
  localparam int  REF_POSTPONE  = 8;        // refresh commands that may be overdue
  localparam int  CAS_LATENCY   = 3;
  localparam int  BURST_LENGTH  = 8;        // sequential

  localparam real EPS = 0.001;  // ns, rounding of the 1 ps time grid

  // READ PATH
  // The round trip and the capturing register's setup and hold can be set per run:
  // +sdram_read_path=<ns> for every channel, +sdram_read_path<c>=<ns> for one, and the same
  // for +sdram_capture_setup and +sdram_capture_hold. Setup and hold narrow the span in
  // which the model's read data is valid, so an exact sampler sees what a real register
  // with those figures would. With +sdram_board=<ns> (or +sdram_board<c>) the bus is held
  // until tHZ after the last beat plus that round trip of the board, because the pins of
  // this testbench have no pad delay on the write data either. Without it the bus is
  // released with the end of the data, as the model's own checks expect.
  real read_path;
  real capture_setup;
  real capture_hold;
  real board;

  localparam int ROWS    = 8192;
  localparam int WORDS   = 4 * ROWS * 512;

  // CHECKS
  typedef enum int {
    CHK_CLOCK_PERIOD, CHK_CLOCK_PULSE, CHK_SETUP, CHK_HOLD, CHK_UNKNOWN_INPUT,
    CHK_POWER_UP, CHK_INIT_ORDER, CHK_NOT_INITIALIZED, CHK_ACT_OPEN_BANK, CHK_IDLE_BANK,
    CHK_TRCD, CHK_TRAS, CHK_TRP, CHK_TRC, CHK_TRRD, CHK_TWR, CHK_TMRD, CHK_TRFC,
    CHK_BANK_NOT_IDLE, CHK_REFRESH_OVERDUE, CHK_REFRESH_WINDOW, CHK_REFRESH_INTERVAL,
    CHK_MODE_REGISTER, CHK_CONTENTION, NUM_CHECKS
  } check_e;

  int  check_count [NUM_CHECKS];
  int  errors;
  int  print_limit;

  function automatic string check_name(input int id);
    case (id)
      CHK_CLOCK_PERIOD:    return "tCK";
      CHK_CLOCK_PULSE:     return "tCH/tCL";
      CHK_SETUP:           return "setup";
      CHK_HOLD:            return "hold";
      CHK_UNKNOWN_INPUT:   return "unknown input";
      CHK_POWER_UP:        return "power-up wait";
      CHK_INIT_ORDER:      return "initialization order";
      CHK_NOT_INITIALIZED: return "not initialized";
      CHK_ACT_OPEN_BANK:   return "ACTIVE to open bank";
      CHK_IDLE_BANK:       return "access to idle bank";
      CHK_TRCD:            return "tRCD";
      CHK_TRAS:            return "tRAS";
      CHK_TRP:             return "tRP";
      CHK_TRC:             return "tRC";
      CHK_TRRD:            return "tRRD";
      CHK_TWR:             return "tWR";
      CHK_TMRD:            return "tMRD";
      CHK_TRFC:            return "tRFC";
      CHK_BANK_NOT_IDLE:   return "bank not idle";
      CHK_REFRESH_OVERDUE: return "refresh overdue";
      CHK_REFRESH_WINDOW:  return "refresh window";
      CHK_REFRESH_INTERVAL: return "refresh interval";
      CHK_MODE_REGISTER:   return "mode register";
      CHK_CONTENTION:      return "bus contention";
      default:             return "?";
    endcase
  endfunction

  task automatic fail(input int id, input string message);
    check_count[id]++;
    errors++;
    if (check_count[id] <= print_limit)
      $display("[%0t] sdram%0d: ERROR %s: %s", $realtime, CHANNEL, check_name(id), message);
  endtask

  // MEMORY AND STATE
  logic [31:0] mem [WORDS];

  logic        damage_set;        // a word is damaged (SDRAM_DAMAGE)
  logic [23:0] damage_address;
  logic [31:0] damage_value;      // the word as damaged
  logic [31:0] damage_original;
  logic        training_blocked;  // reads of the training row carry a wrong bit (SDRAM_TRAIN_FAIL)

  typedef enum int {INIT_POWER_UP, INIT_PRECHARGE, INIT_REFRESH_MRS, INIT_DONE} init_e;
  init_e init_state;
  int    init_refreshes;

  logic        bank_active [4];
  logic [12:0] bank_row [4];
  real         t_activate [4];
  real         t_precharge [4];
  longint      auto_precharge_edge [4];
  longint      last_write_edge [4];
  real         t_refresh;
  longint      mrs_edge;

  // read beats, indexed by the clock edge at which the beat is valid
  logic        beat_valid [16];
  longint      beat_edge [16];
  logic [1:0]  beat_bank [16];
  logic [23:0] beat_address [16];

  // write burst in progress
  logic        write_active;
  logic [1:0]  write_bank;
  logic [23:0] write_base;
  int          write_beat;

  logic [3:0]  dqm_history [4];  // DQM by edge, for the read mask two clocks later

  // output
  logic [31:0] dq_drive;
  logic [3:0]  dq_enable;
  logic        next_valid;
  logic [31:0] next_data;
  logic [3:0]  next_enable;
  logic [3:0]  edge_enable;         // bytes of the read beat valid at this edge
  logic        contention_reported;

  // read data events in time order: a beat's data starts, or the beat before it ends
  real         event_time [32];
  logic        event_is_end [32];
  logic [31:0] event_data [32];
  logic [3:0]  event_enable [32];
  int          event_head;
  int          event_tail;

  // clock and pins
  longint      edge_count;
  real         t_rise;
  real         t_fall;
  real         t_change_cs;
  real         t_change_command;
  real         t_change_address;
  real         t_change_dqm;
  real         t_change_dq;
  logic        command_at_edge;   // CS# was low at the last edge
  logic        write_at_edge;     // write data was taken at the last edge
  longint      hold_reported_edge;

  // refresh accounting, from the end of initialization
  logic        refresh_checked;
  real         refresh_base;
  longint      intervals_counted;
  int          refresh_balance;   // refreshes ahead (+) or behind (-) the average rate
  logic        overdue_reported;
  logic        window_reported;
  real         row_refreshed [ROWS];
  int          refresh_row;
  longint      refresh_edge;      // edge of the last REFRESH, or of the MRS that ended the initialization
  longint      longest_gap;       // clocks, over every checked span
  logic        interval_reported;

  // statistics
  longint      count_activate;
  longint      count_read;
  longint      count_write;
  longint      count_refresh;

  assign dq[7:0]   = dq_enable[0] ? dq_drive[7:0]   : 8'bz;
  assign dq[15:8]  = dq_enable[1] ? dq_drive[15:8]  : 8'bz;
  assign dq[23:16] = dq_enable[2] ? dq_drive[23:16] : 8'bz;
  assign dq[31:24] = dq_enable[3] ? dq_drive[31:24] : 8'bz;

  int unsigned random_state;
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    for (int i = 0; i < NUM_CHECKS; i++) check_count[i] = 0;
    errors         = 0;
    print_limit    = 20;
    init_state     = INIT_POWER_UP;
    init_refreshes = 0;
    for (int b = 0; b < 4; b++) begin
      bank_active[b]         = 1'b0;
      bank_row[b]            = '0;
      t_activate[b]          = -1.0e9;
      t_precharge[b]         = -1.0e9;
      auto_precharge_edge[b] = -1;
      last_write_edge[b]     = -1000;
      dqm_history[b]         = '0;
    end
    for (int i = 0; i < 16; i++) beat_valid[i] = 1'b0;
    t_refresh           = -1.0e9;
    mrs_edge            = -1000;
    write_active        = 1'b0;
    dq_drive            = '0;
    dq_enable           = '0;
    next_valid          = 1'b0;
    next_enable         = '0;
    edge_enable         = '0;
    contention_reported = 1'b0;
    event_head          = 0;
    event_tail          = 0;
    edge_count          = 0;
    t_rise              = -1.0e9;
    t_fall              = -1.0e9;
    t_change_cs         = -1.0e9;
    t_change_command    = -1.0e9;
    t_change_address    = -1.0e9;
    t_change_dqm        = -1.0e9;
    t_change_dq         = -1.0e9;
    command_at_edge     = 1'b0;
    write_at_edge       = 1'b0;
    hold_reported_edge  = -1;
    refresh_checked     = 1'b0;
    overdue_reported    = 1'b0;
    window_reported     = 1'b0;
    refresh_row         = 0;
    refresh_edge        = 0;
    longest_gap         = 0;
    interval_reported   = 1'b0;
    count_activate      = 0;
    count_read          = 0;
    count_write         = 0;
    count_refresh       = 0;
    damage_set          = 1'b0;
    training_blocked    = 1'b0;
    random_state        = 32'h9E37_79B9 + CHANNEL;
    void'($value$plusargs("sdram_print_limit=%d", print_limit));
    read_path     = READ_PATH_DELAY;
    capture_setup = 0.0;
    capture_hold  = 0.0;
    board         = -1.0;
    void'($value$plusargs("sdram_board=%f", board));
    void'($value$plusargs($sformatf("sdram_board%0d=%%f", CHANNEL), board));
    void'($value$plusargs("sdram_read_path=%f", read_path));
    void'($value$plusargs("sdram_capture_setup=%f", capture_setup));
    void'($value$plusargs("sdram_capture_hold=%f", capture_hold));
    void'($value$plusargs($sformatf("sdram_read_path%0d=%%f", CHANNEL), read_path));
    void'($value$plusargs($sformatf("sdram_capture_setup%0d=%%f", CHANNEL), capture_setup));
    void'($value$plusargs($sformatf("sdram_capture_hold%0d=%%f", CHANNEL), capture_hold));
    if (read_path != READ_PATH_DELAY || capture_setup != 0.0 || capture_hold != 0.0)
      $display("sdram%0d: read path %0.3f ns, capture setup %0.3f ns, hold %0.3f ns", CHANNEL,
               read_path, capture_setup, capture_hold);
  end

  // HOST TASKS
  // Refresh stops while the controller is reset alone, so the contents are lost. The array
  // is filled with noise and a new initialization is required before the next access.
  task automatic lose_contents();
    for (int i = 0; i < WORDS; i++) mem[i] = next_random();
    damage_set      = 1'b0;
    init_state      = INIT_PRECHARGE;
    init_refreshes  = 0;
    refresh_checked = 1'b0;
    $display("[%0t] sdram%0d: contents lost, initialization required", $realtime, CHANNEL);
  endtask

  // DAMAGED WORD
  // One bit of one word can be inverted and the word put back later, so that the
  // controller's reads of it fail on purpose. A loss of contents forgets the damage.
  task automatic damage_word(input logic [23:0] address, input int bit_index, output logic ok);
    ok = !damage_set;
    if (!ok) return;
    damage_set      = 1'b1;
    damage_address  = address;
    damage_original = mem[address];
    damage_value    = mem[address] ^ (32'd1 << bit_index);
    mem[address]    = damage_value;
    $display("[%0t] sdram%0d: bit %0d of word %06h inverted, %08h to %08h", $realtime, CHANNEL,
             bit_index, address, damage_original, damage_value);
  endtask

  // Fails if no word is damaged, or if the word was written while damaged.
  task automatic mend_word(output logic ok);
    ok = damage_in_place();
    if (ok) begin
      mem[damage_address] = damage_original;
      $display("[%0t] sdram%0d: word %06h put back", $realtime, CHANNEL, damage_address);
    end else if (damage_set) begin
      $display("[%0t] sdram%0d: word %06h written while damaged, left as it is", $realtime, CHANNEL,
               damage_address);
    end
    damage_set = 1'b0;
  endtask

  function automatic logic damage_in_place();
    return damage_set && mem[damage_address] == damage_value;
  endfunction

  // BLOCKED TRAINING
  // Every beat read from the training row (bank 0, row 8191) has bit 0 inverted while the
  // training is blocked, so that no step of a training, nor the confirming trial or a
  // periodic check, reads the pattern back. No pattern word differs from another in a
  // single bit, so the flipped word matches none at any latency. A loss of contents keeps
  // the block, because it must last through the SDRAM-domain resets that start a training.
  localparam logic [14:0] TRAINING_ROW = {2'b00, 13'h1FFF};

  task automatic block_training(input logic blocked, output logic ok);
    ok = training_blocked != blocked;
    training_blocked = blocked;
    if (ok && blocked)
      $display("[%0t] sdram%0d: reads of the training row carry a wrong bit from here", $realtime,
               CHANNEL);
    else if (ok)
      $display("[%0t] sdram%0d: reads of the training row are right again", $realtime, CHANNEL);
  endtask

  // Refresh checks pause from here to the end of the next initialization.
  task automatic pause_refresh_checks();
    refresh_checked = 1'b0;
  endtask

  task automatic print_summary();
    $display("sdram%0d: %0d ACTIVE, %0d READ, %0d WRITE, %0d REFRESH, %0d errors", CHANNEL,
             count_activate, count_read, count_write, count_refresh, errors);
    if (REFRESH_LIMIT > 0)
      $display("sdram%0d: longest time without REFRESH %0d clocks, limit %0d", CHANNEL,
               longest_gap, REFRESH_LIMIT);
    for (int i = 0; i < NUM_CHECKS; i++)
      if (check_count[i] != 0)
        $display("sdram%0d:   %0d x %s", CHANNEL, check_count[i], check_name(i));
  endtask

  function automatic int count_of(input string name);
    for (int i = 0; i < NUM_CHECKS; i++)
      if (check_name(i) == name) return check_count[i];
    return -1;
  endfunction

  function automatic logic [31:0] read_word(input logic [23:0] address);
    return mem[address];
  endfunction

  task automatic write_word(input logic [23:0] address, input logic [31:0] value);
    mem[address] = value;
  endtask

  // SETUP AND HOLD
  task automatic hold_check(input logic relevant, input string pins);
    if (relevant && edge_count > 2 && $realtime - t_rise < T_HOLD - EPS &&
        hold_reported_edge != edge_count) begin
      hold_reported_edge = edge_count;
      fail(CHK_HOLD, $sformatf("%s changed %0.3f ns after the clock", pins, $realtime - t_rise));
    end
  endtask

  // Change times are kept by event loops rather than plain always blocks, which Verilator
  // may schedule as combinational logic and so run at the wrong time.
  initial forever begin
    @(cs_n);
    hold_check(1'b1, "CS#");
    t_change_cs = $realtime;
  end

  initial forever begin
    @(ras_n or cas_n or we_n);
    hold_check(command_at_edge, "RAS#/CAS#/WE#");
    t_change_command = $realtime;
  end

  initial forever begin
    @(a or ba);
    hold_check(command_at_edge, "A/BA");
    t_change_address = $realtime;
  end

  initial forever begin
    @(dqm);
    hold_check(1'b1, "DQM");
    t_change_dqm = $realtime;
  end

  initial forever begin
    @(dq);
    if (dq_enable == 4'b0000) hold_check(write_at_edge, "DQ");
    t_change_dq = $realtime;
  end

  // CLOCK
  always @(negedge clk) begin
    if (t_rise > 0.0 && $realtime - t_rise < T_CH - EPS)
      fail(CHK_CLOCK_PULSE, $sformatf("clock high for %0.3f ns", $realtime - t_rise));
    t_fall = $realtime;
  end

  // COMMAND DECODE
  // Everything that the controller presents is taken at the rising edge. Auto precharges
  // that fall due start first, the command is checked and executed, then write data of
  // this edge is stored and the read beat of the next edge is prepared.
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_BST       = 4'b0110;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MRS       = 4'b0000;

  function automatic logic [23:0] burst_address(input logic [1:0] bank, input logic [12:0] row,
                                                input logic [8:0] column, input int beat);
    logic [2:0] low;
    low = column[2:0] + 3'(beat);
    return {bank, row, column[8:3], low};
  endfunction

  task automatic cancel_reads(input longint from_edge, input logic all_banks,
                              input logic [1:0] bank);
    for (int i = 0; i < 16; i++)
      if (beat_valid[i] && beat_edge[i] >= from_edge && (all_banks || beat_bank[i] == bank))
        beat_valid[i] = 1'b0;
  endtask

  task automatic start_precharge(input int bank, input string how);
    if ($realtime - t_activate[bank] < T_RAS - EPS)
      fail(CHK_TRAS, $sformatf("%s of bank %0d %0.3f ns after ACTIVE", how, bank,
                               $realtime - t_activate[bank]));
    bank_active[bank]         = 1'b0;
    t_precharge[bank]         = $realtime;
    auto_precharge_edge[bank] = -1;
  endtask

  function automatic logic any_bank_active();
    return bank_active[0] || bank_active[1] || bank_active[2] || bank_active[3];
  endfunction

  task automatic check_precharged(input string what);
    if (any_bank_active())
      fail(CHK_BANK_NOT_IDLE, $sformatf("%s with a bank active", what));
    else
      for (int b = 0; b < 4; b++)
        if ($realtime - t_precharge[b] < T_RP - EPS)
          fail(CHK_TRP, $sformatf("%s %0.3f ns after PRECHARGE of bank %0d", what,
                                  $realtime - t_precharge[b], b));
  endtask

  task automatic check_mode(input logic [12:0] value, input logic [1:0] bank);
    if (value[2:0] != 3'b011) fail(CHK_MODE_REGISTER, $sformatf("burst length code %b, not 8", value[2:0]));
    if (value[3])             fail(CHK_MODE_REGISTER, "interleaved burst, not sequential");
    if (value[6:4] != 3'b011) fail(CHK_MODE_REGISTER, $sformatf("CAS latency code %b, not 3", value[6:4]));
    if (value[8:7] != 2'b00)  fail(CHK_MODE_REGISTER, "operating mode not standard");
    if (value[9])             fail(CHK_MODE_REGISTER, "single-location write mode");
    if (value[12:10] != 3'b000 || bank != 2'b00)
      fail(CHK_MODE_REGISTER, "reserved bits set");
  endtask

  task automatic start_refresh_accounting();
    refresh_checked   = 1'b1;
    refresh_base      = $realtime;
    intervals_counted = 0;
    refresh_balance   = 0;
    overdue_reported  = 1'b0;
    window_reported   = 1'b0;
    refresh_edge      = edge_count;
    interval_reported = 1'b0;
    for (int r = 0; r < ROWS; r++) row_refreshed[r] = $realtime;
  endtask

  task automatic execute(input logic [3:0] command);
    logic [1:0]  bank;
    logic [12:0] address;
    bank    = ba;
    address = a;

    // power-up and MRS recovery
    if (init_state == INIT_POWER_UP) begin
      fail(CHK_POWER_UP, $sformatf("command %b at %0.1f us, before the %0.0f us wait ends",
                                   command, $realtime / 1000.0, T_POWER_UP / 1000.0));
      return;
    end
    if (edge_count - mrs_edge < T_MRD_CK)
      fail(CHK_TMRD, $sformatf("command %b %0d clock after MRS", command, edge_count - mrs_edge));
    if ($realtime - t_refresh < T_RFC - EPS)
      fail(CHK_TRFC, $sformatf("command %b %0.3f ns after REFRESH", command,
                               $realtime - t_refresh));

    case (command)
      CMD_ACTIVE: begin
        count_activate++;
        if (init_state != INIT_DONE)
          fail(CHK_NOT_INITIALIZED, "ACTIVE before initialization");
        if (bank_active[bank]) begin
          fail(CHK_ACT_OPEN_BANK, $sformatf("ACTIVE to bank %0d with row %0d open", bank,
                                            bank_row[bank]));
        end else begin
          if ($realtime - t_precharge[bank] < T_RP - EPS)
            fail(CHK_TRP, $sformatf("ACTIVE %0.3f ns after PRECHARGE of bank %0d",
                                    $realtime - t_precharge[bank], bank));
          if ($realtime - t_activate[bank] < T_RC - EPS)
            fail(CHK_TRC, $sformatf("ACTIVE %0.3f ns after ACTIVE of bank %0d",
                                    $realtime - t_activate[bank], bank));
        end
        for (int b = 0; b < 4; b++)
          if (b != bank && $realtime - t_activate[b] < T_RRD - EPS)
            fail(CHK_TRRD, $sformatf("ACTIVE of bank %0d %0.3f ns after ACTIVE of bank %0d",
                                     bank, $realtime - t_activate[b], b));
        bank_active[bank] = 1'b1;
        bank_row[bank]    = address;
        t_activate[bank]  = $realtime;
      end

      CMD_READ, CMD_WRITE: begin
        string name;
        if (command == CMD_READ) begin
          name = "READ";
          count_read++;
        end else begin
          name = "WRITE";
          count_write++;
        end
        if (init_state != INIT_DONE)
          fail(CHK_NOT_INITIALIZED, {name, " before initialization"});
        if (!bank_active[bank]) begin
          fail(CHK_IDLE_BANK, $sformatf("%s to idle bank %0d", name, bank));
        end else begin
          if ($realtime - t_activate[bank] < T_RCD - EPS)
            fail(CHK_TRCD, $sformatf("%s %0.3f ns after ACTIVE of bank %0d", name,
                                     $realtime - t_activate[bank], bank));
          if (command == CMD_READ) begin
            // a new READ ends the previous burst at its own first beat
            write_active = 1'b0;
            cancel_reads(edge_count + CAS_LATENCY, 1'b1, 2'd0);
            for (int i = 0; i < BURST_LENGTH; i++) begin
              longint at;
              at = edge_count + CAS_LATENCY + i;
              beat_valid[at % 16]   = 1'b1;
              beat_edge[at % 16]    = at;
              beat_bank[at % 16]    = bank;
              beat_address[at % 16] = burst_address(bank, bank_row[bank], address[8:0], i);
            end
            if (address[10]) auto_precharge_edge[bank] = edge_count + BURST_LENGTH;
          end else begin
            // a WRITE ends a read burst after the beat of this edge, which DQM must mask
            cancel_reads(edge_count + 1, 1'b1, 2'd0);
            write_active = 1'b1;
            write_bank   = bank;
            write_base   = burst_address(bank, bank_row[bank], address[8:0], 0);
            write_beat   = 0;
            if (address[10])
              auto_precharge_edge[bank] = edge_count + BURST_LENGTH - 1 + T_WR_CK;
          end
        end
      end

      CMD_PRECHARGE: begin
        for (int b = 0; b < 4; b++)
          if (address[10] || b == bank) begin
            if (bank_active[b]) begin
              if (edge_count - last_write_edge[b] < T_WR_CK)
                fail(CHK_TWR, $sformatf("PRECHARGE of bank %0d %0d clock after write data", b,
                                        edge_count - last_write_edge[b]));
              start_precharge(b, "PRECHARGE");
            end
            if (write_active && write_bank == b) write_active = 1'b0;
            cancel_reads(edge_count + CAS_LATENCY, 1'b0, 2'(b));
          end
        if (address[10] && init_state == INIT_PRECHARGE) begin
          init_state     = INIT_REFRESH_MRS;
          init_refreshes = 0;
        end
      end

      CMD_BST: begin
        write_active = 1'b0;
        cancel_reads(edge_count + CAS_LATENCY, 1'b1, 2'd0);
      end

      CMD_REFRESH: begin
        count_refresh++;
        check_precharged("REFRESH");
        if (init_state == INIT_PRECHARGE)
          fail(CHK_INIT_ORDER, "REFRESH before PRECHARGE ALL");
        if (init_state == INIT_REFRESH_MRS) init_refreshes++;
        if (refresh_checked) begin
          row_refreshed[refresh_row] = $realtime;
          refresh_row = (refresh_row + 1) % ROWS;
          if (refresh_balance < REF_POSTPONE) refresh_balance++;
          if (edge_count - refresh_edge > longest_gap) longest_gap = edge_count - refresh_edge;
          refresh_edge      = edge_count;
          interval_reported = 1'b0;
        end
        t_refresh = $realtime;
      end

      CMD_MRS: begin
        check_precharged("MRS");
        check_mode(address, bank);
        if (init_state == INIT_PRECHARGE)
          fail(CHK_INIT_ORDER, "MRS before PRECHARGE ALL");
        else if (init_state == INIT_REFRESH_MRS && init_refreshes < INIT_REFRESH)
          fail(CHK_INIT_ORDER, $sformatf("MRS after %0d REFRESH, %0d required", init_refreshes,
                                         INIT_REFRESH));
        if (init_state != INIT_DONE) begin
          init_state = INIT_DONE;
          start_refresh_accounting();
          $display("[%0t] sdram%0d: initialized", $realtime, CHANNEL);
        end
        mrs_edge = edge_count;
      end

      default: ;
    endcase
  endtask

  always @(posedge clk) begin
    logic [3:0]  command;
    logic        write_now;
    logic [23:0] address;
    logic [31:0] word;
    longint      next_edge;

    edge_count++;

    // clock
    if (t_rise > 0.0 && $realtime - t_rise < T_CK - EPS)
      fail(CHK_CLOCK_PERIOD, $sformatf("clock period %0.3f ns", $realtime - t_rise));
    if (t_fall > 0.0 && t_fall > t_rise && $realtime - t_fall < T_CL - EPS)
      fail(CHK_CLOCK_PULSE, $sformatf("clock low for %0.3f ns", $realtime - t_fall));
    t_rise = $realtime;

    if (init_state == INIT_POWER_UP && $realtime >= T_POWER_UP) init_state = INIT_PRECHARGE;

    // pins, with X treated as no command during the power-up wait
    command = {cs_n, ras_n, cas_n, we_n};

    // The first two edges after the clock starts are not judged, neither the command nor
    // setup and hold. On the device, flops take their reset values at configuration; in
    // simulation they do so only at their first clock edge, so the pins may show zeros (an
    // MRS) and change once around the first edges.
    if (edge_count <= 2) command = CMD_NOP;
    if (^cs_n === 1'bx || (cs_n === 1'b0 && ^command === 1'bx)) begin
      if (init_state != INIT_POWER_UP)
        fail(CHK_UNKNOWN_INPUT, $sformatf("command pins %b", command));
      command = CMD_NOP;
    end
    if (cs_n === 1'b1) command = CMD_NOP;
    if (command != CMD_NOP && command != CMD_BST && ^{a, ba} === 1'bx &&
        init_state != INIT_POWER_UP)
      fail(CHK_UNKNOWN_INPUT, $sformatf("address %h bank %b", a, ba));

    // setup of what this edge takes
    begin
      string late;
      late = "";
      if ($realtime - t_change_cs < T_SETUP - EPS) late = {late, " CS#"};
      if (command != CMD_NOP && $realtime - t_change_command < T_SETUP - EPS)
        late = {late, " RAS#/CAS#/WE#"};
      if (command != CMD_NOP && $realtime - t_change_address < T_SETUP - EPS)
        late = {late, " A/BA"};
      if ($realtime - t_change_dqm < T_SETUP - EPS) late = {late, " DQM"};
      if ((write_active || command == CMD_WRITE) && $realtime - t_change_dq < T_SETUP - EPS)
        late = {late, " DQ"};
      if (late != "" && edge_count > 2)
        fail(CHK_SETUP, $sformatf("changed within %0.1f ns of the clock:%s", T_SETUP, late));
    end

    // auto precharges due at this edge
    for (int b = 0; b < 4; b++)
      if (auto_precharge_edge[b] == edge_count && bank_active[b])
        start_precharge(b, "auto precharge");

    // electrical contention with the beat the model drives now
    if (dq_enable != 4'b0000 && !contention_reported) begin
      logic [31:0] mask;
      mask = {{8{dq_enable[3]}}, {8{dq_enable[2]}}, {8{dq_enable[1]}}, {8{dq_enable[0]}}};
      if ((dq & mask) !== (dq_drive & mask)) begin
        contention_reported = 1'b1;
        fail(CHK_CONTENTION, $sformatf("DQ reads %h while the model drives %h", dq & mask,
                                       dq_drive & mask));
      end
    end

    if (command != CMD_NOP) execute(command);

    // A controller that stops refreshing is caught within the interval it was built for,
    // long before the refresh checks below see the average rate fall behind.
    if (REFRESH_LIMIT > 0 && refresh_checked && !interval_reported &&
        edge_count - refresh_edge > REFRESH_LIMIT) begin
      interval_reported = 1'b1;
      longest_gap       = edge_count - refresh_edge;
      fail(CHK_REFRESH_INTERVAL, $sformatf("no REFRESH for %0d clocks, limit %0d", edge_count - refresh_edge,
                                           REFRESH_LIMIT));
    end

    // write data of this edge
    write_now   = write_active;
    edge_enable = next_valid ? next_enable : 4'b0000;
    if (write_active) begin
      if (edge_enable != 4'b0000 && !contention_reported) begin
        contention_reported = 1'b1;
        fail(CHK_CONTENTION, "write data taken at the edge of an unmasked read beat");
      end
      address = {write_base[23:3], write_base[2:0] + 3'(write_beat)};
      word    = mem[address];
      for (int i = 0; i < 4; i++)
        if (!dqm[i]) word[8*i +: 8] = dq[8*i +: 8];
      if (!contention_reported &&
          (^dqm === 1'bx || ^(dq & ~{{8{dqm[3]}}, {8{dqm[2]}}, {8{dqm[1]}}, {8{dqm[0]}}}) === 1'bx))
        fail(CHK_UNKNOWN_INPUT, $sformatf("write data %h with DQM %b", dq, dqm));
      mem[address] = word;
      last_write_edge[write_bank] = edge_count;
      write_beat++;
      if (write_beat == BURST_LENGTH) write_active = 1'b0;
    end

    command_at_edge = (cs_n === 1'b0);
    write_at_edge   = write_now;

    dqm_history[edge_count % 4] = dqm;

    // read beat valid at the next edge, masked by DQM of the edge before this one
    next_edge   = edge_count + 1;
    next_valid  = beat_valid[next_edge % 16] && beat_edge[next_edge % 16] == next_edge;
    next_enable = '0;
    if (next_valid) begin
      beat_valid[next_edge % 16] = 1'b0;
      next_data   = mem[beat_address[next_edge % 16]];
      if (training_blocked && beat_address[next_edge % 16][23:9] == TRAINING_ROW)
        next_data = next_data ^ 32'd1;
      next_enable = ~dqm_history[(edge_count - 1) % 4];
    end
    if (edge_enable != 4'b0000 && next_enable == 4'b0000 && board >= 0.0 &&
        T_HZ + board > T_OH + read_path - capture_hold + EPS) begin
      push_event($realtime + T_OH + read_path - capture_hold, 1'b1, next_data, edge_enable);
      push_event($realtime + T_HZ + board, 1'b1, next_data, 4'b0000);
    end else if (edge_enable != 4'b0000 || next_enable != 4'b0000) begin
      push_event($realtime + T_OH + read_path - capture_hold, 1'b1, next_data, next_enable);
    end
    if (next_enable != 4'b0000)
      push_event($realtime + T_AC + read_path + capture_setup, 1'b0, next_data, next_enable);
  end

  // READ DATA TIMING
  // The beat valid at an edge is driven from tAC after the edge before it to tOH after it,
  // both moved by the read path and narrowed by the capture setup and hold. Between the two
  // the bus carries noise, so a capture outside the data eye fails.
  task automatic push_event(input real at, input logic is_end, input logic [31:0] data,
                            input logic [3:0] enable);
    event_time[event_tail % 32]   = at;
    event_is_end[event_tail % 32] = is_end;
    event_data[event_tail % 32]   = data;
    event_enable[event_tail % 32] = enable;
    event_tail++;
  endtask

  initial forever begin
    int i;
    wait (event_head != event_tail);
    i = event_head % 32;
    if (event_time[i] > $realtime) #(event_time[i] - $realtime);

    if (event_is_end[i]) begin
      if (dq_enable != 4'b0000 && !contention_reported) begin
        logic [31:0] mask;
        mask = {{8{dq_enable[3]}}, {8{dq_enable[2]}}, {8{dq_enable[1]}}, {8{dq_enable[0]}}};
        if ((dq & mask) !== (dq_drive & mask)) begin
          contention_reported = 1'b1;
          fail(CHK_CONTENTION, $sformatf("DQ reads %h while the model drives %h", dq & mask,
                                         dq_drive & mask));
        end
      end
      if (dq_enable != 4'b0000 && event_enable[i] != 4'b0000) begin
`ifdef VERILATOR
        dq_drive  = next_random();
`else
        dq_drive  = 'x;
`endif
        dq_enable = dq_enable | event_enable[i];
      end else if (event_enable[i] == 4'b0000) begin
        dq_enable           = 4'b0000;
        contention_reported = 1'b0;
      end
    end else begin
      dq_drive  = event_data[i];
      dq_enable = event_enable[i];
    end
    event_head++;
  end

  // REFRESH CHECKS
  always #1000 begin
    if (refresh_checked) begin
      while (refresh_base + (intervals_counted + 1) * T_REFI <= $realtime) begin
        intervals_counted++;
        refresh_balance--;
      end
      if (refresh_balance < -REF_POSTPONE && !overdue_reported) begin
        overdue_reported = 1'b1;
        fail(CHK_REFRESH_OVERDUE, $sformatf("%0d refresh commands overdue", -refresh_balance));
      end else if (refresh_balance >= -REF_POSTPONE) begin
        overdue_reported = 1'b0;
      end

      if ($realtime - row_refreshed[refresh_row] > T_REF_WINDOW && !window_reported) begin
        window_reported = 1'b1;
        fail(CHK_REFRESH_WINDOW, $sformatf("row %0d not refreshed for %0.3f ms", refresh_row,
                                           ($realtime - row_refreshed[refresh_row]) / 1.0e6));
      end else if ($realtime - row_refreshed[refresh_row] <= T_REF_WINDOW) begin
        window_reported = 1'b0;
      end
    end
  end

endmodule

/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on WIDTHTRUNC */
