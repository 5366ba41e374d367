  // SCRIPT RUNNER
  // Included in the testbench module, where it reaches the models by instance name:
  // g_phy[k].u_phy, u_sdram0 to u_sdram2, u_usb and rst_btn_n.

  localparam logic [23:0] RESET_CTRL_ADDRESS = 24'h00000C;

  int           passed;
  int           failed;
  int           script;
  int           reads_log;
  int           line_number;
  string        case_dir;
  string        current_line;     // command of the line being run, for messages

  // tokenizer state
  logic [127:0] token_text;       // last 16 characters, right-aligned
  int           token_length;
  logic [63:0]  token_hex;
  longint       token_decimal;
  logic         token_is_hex;
  logic         token_is_decimal;
  logic         at_line_end;
  logic         at_file_end;
  int           pending_char;     // one character pushed back, -2 when none
  logic         sdram_held;       // RESET_CTRL[5] as last written
  logic         dry_run;          // +parse_only: lines are checked, nothing is run
  int           send_total [4];   // frames released per port by SEND lines
  int           trace_level;      // +trace_level: TRACE lines up to this level are run
  int           plant_delay_line; // +plant_delay_line: that script line starts a core cycle late
  logic         plant_slot_read;  // +plant_slot_read: every TRACE line run also reads ID
  int           gate_domain;      // reset whose end releases the next command, -1 for none
  int           gate_offset;      // byte of that command held until then
  logic         unlogged;         // the reads of a VIEW line stay out of the reads log

  task automatic check(input logic ok, input string message);
    if (ok) passed++;
    else begin
      failed++;
      $display("[%0t] FAIL line %0d: %s", $realtime, line_number, message);
    end
  endtask

  // TOKENS
  // Tokens are read straight from the file, so a line of any length needs no buffer.
  function automatic int read_char();
    int c;
    if (pending_char != -2) begin
      c = pending_char;
      pending_char = -2;
      return c;
    end
    return $fgetc(script);
  endfunction

  function automatic logic blank(input int c);
    return c == " " || c == "\t" || c == "\r";
  endfunction

  // Returns 1 with a token, 0 at the end of the line (or file), where the newline is used up.
  function automatic logic next_token();
    int c;
    token_text       = '0;
    token_length     = 0;
    token_hex        = '0;
    token_decimal    = 0;
    token_is_hex     = 1'b1;
    token_is_decimal = 1'b1;
    if (at_line_end) return 1'b0;

    c = read_char();
    while (blank(c)) c = read_char();
    if (c == "#") while (c != "\n" && c != -1) c = read_char();
    if (c == "\n" || c == -1) begin
      at_line_end = 1'b1;
      at_file_end = (c == -1);
      return 1'b0;
    end

    while (!blank(c) && c != "\n" && c != -1 && c != "#") begin
      token_text = {token_text[119:0], 8'(c)};
      token_length++;
      if (c >= "0" && c <= "9") begin
        token_hex     = {token_hex[59:0], 4'(c - "0")};
        token_decimal = token_decimal * 10 + (c - "0");
      end else if ((c >= "a" && c <= "f") || (c >= "A" && c <= "F")) begin
        token_hex        = {token_hex[59:0], 4'((c | 32) - "a" + 10)};
        token_is_decimal = 1'b0;
      end else begin
        token_is_hex     = 1'b0;
        token_is_decimal = 1'b0;
      end
      c = read_char();
    end
    pending_char = c;
    return 1'b1;
  endfunction

  task automatic skip_line();
    while (next_token()) ;
  endtask

  task automatic parse_error(input string message);
    check(1'b0, $sformatf("%s: %s", current_line, message));
  endtask

  task automatic hex_argument(input string name, input int digits, output logic [31:0] value,
                              inout logic ok);
    value = '0;
    if (!ok) return;
    if (!next_token()) begin
      parse_error($sformatf("%s missing", name));
      ok = 1'b0;
    end else if (!token_is_hex || token_length > digits) begin
      parse_error($sformatf("%s is not a hexadecimal number of up to %0d digits", name, digits));
      ok = 1'b0;
    end else begin
      value = token_hex[31:0];
    end
  endtask

  task automatic decimal_argument(input string name, output longint value, inout logic ok);
    value = 0;
    if (!ok) return;
    if (!next_token()) begin
      parse_error($sformatf("%s missing", name));
      ok = 1'b0;
    end else if (!token_is_decimal || token_length > 15) begin
      parse_error($sformatf("%s is not a decimal number", name));
      ok = 1'b0;
    end else begin
      value = token_decimal;
    end
  endtask

  task automatic line_end(inout logic ok);
    if (ok && next_token()) begin
      parse_error("too many arguments");
      ok = 1'b0;
    end
    skip_line();
  endtask

  // MODELS BY INDEX
  task automatic release_frames(input int port, input int count);
    case (port)
      0: g_phy[0].u_phy.release_frames(count);
      1: g_phy[1].u_phy.release_frames(count);
      2: g_phy[2].u_phy.release_frames(count);
      default: g_phy[3].u_phy.release_frames(count);
    endcase
  endtask

  task automatic set_phy_clock(input int port, input logic running);
    case (port)
      0: if (running) g_phy[0].u_phy.start_clock(); else g_phy[0].u_phy.stop_clock();
      1: if (running) g_phy[1].u_phy.start_clock(); else g_phy[1].u_phy.stop_clock();
      2: if (running) g_phy[2].u_phy.start_clock(); else g_phy[2].u_phy.stop_clock();
      default: if (running) g_phy[3].u_phy.start_clock(); else g_phy[3].u_phy.stop_clock();
    endcase
  endtask

  task automatic change_speed(input int port, input int mbps, input real down_ns);
    case (port)
      0: g_phy[0].u_phy.change_speed(mbps, down_ns);
      1: g_phy[1].u_phy.change_speed(mbps, down_ns);
      2: g_phy[2].u_phy.change_speed(mbps, down_ns);
      default: g_phy[3].u_phy.change_speed(mbps, down_ns);
    endcase
  endtask

  // A domain reset stops the transmit clocks until the receive domains are released again.
  task automatic restart_txc_checks();
    g_phy[0].u_phy.txc_restart(g_phy[0].u_phy.TXC_RESTART_NS);
    g_phy[1].u_phy.txc_restart(g_phy[1].u_phy.TXC_RESTART_NS);
    g_phy[2].u_phy.txc_restart(g_phy[2].u_phy.TXC_RESTART_NS);
    g_phy[3].u_phy.txc_restart(g_phy[3].u_phy.TXC_RESTART_NS);
  endtask

  task automatic lose_contents(input int channel);
    case (channel)
      0: u_sdram0.lose_contents();
      1: u_sdram1.lose_contents();
      default: u_sdram2.lose_contents();
    endcase
  endtask

  // The FPGA view has no latency setting, so the line is skipped there. The define comes
  // from tb/run.sh, because a reference to the ASIC model would not build in the other view.
  task automatic set_staging_latency(input longint latency, input longint jitter);
`ifdef TB_VIEW_ASIC
    u_dut.u_staging.latency = 32'(latency);
    u_dut.u_staging.jitter  = 32'(jitter);
    $display("[%0t] staging latency %0d, jitter %0d", $realtime, latency, jitter);
`else
    $display("[%0t] STG_LATENCY %0d %0d skipped in this view", $realtime, latency, jitter);
`endif
  endtask

  // FIRST ACCESS AFTER A RESET
  // The byte of the command being queued that GATE named is held in the bridge until the
  // domain's reset ends, which the checker finds from the design.
  task automatic apply_gate();
    int domain;
    if (gate_domain < 0 || dry_run) return;
    domain = gate_domain;
    gate_domain = -1;
    u_usb.set_gate(gate_offset);
    u_checks.expect_first_access(domain);
    fork
      begin
        u_checks.wait_reset_end(domain);
        if (u_checks.plant == "first_late") #2000;
        u_usb.open_gate();
      end
    join_none
  endtask

  task automatic send_at_rx_reset_end(input int port, input int count);
    case (port)
      0: g_phy[0].u_phy.arm_trigger();
      1: g_phy[1].u_phy.arm_trigger();
      2: g_phy[2].u_phy.arm_trigger();
      default: g_phy[3].u_phy.arm_trigger();
    endcase
    fork
      begin
        u_checks.wait_reset_end(u_checks.RX0 + port);
        if (u_checks.plant == "first_frame") #8;
        case (port)
          0: g_phy[0].u_phy.fire_trigger();
          1: g_phy[1].u_phy.fire_trigger();
          2: g_phy[2].u_phy.fire_trigger();
          default: g_phy[3].u_phy.fire_trigger();
        endcase
      end
    join_none
    release_frames(port, count);
  endtask
  // PLL B LOCK LOSS
  // PLL_UNLOCK drops the SDRAM PLL's lock <ps> after a core_clk edge and raises it again
  // <ns> after the drop: the next edge (CORE), the edge at which staging requester r raises
  // a request (REQUEST<r>), the next edge at which r's request is taken (ACCEPT<r>), or the
  // edge at which the host link raises a bus request for the staged-data DATA register
  // (DATA), two cycles before the host staging access raises its staging request. The
  // line returns at once, so the lines after it can make the request, and the script sees
  // the loss in STATUS[1]. The FPGA view drops the LOCK output of its PLL model. The ASIC
  // view's clock model is part of the design, so its lock output is forced low instead.
  localparam int PLL_CORE    = 0;
  localparam int PLL_REQUEST = 1;
  localparam int PLL_ACCEPT  = 2;
  localparam int PLL_DATA    = 3;

  task automatic set_sdram_lock(input logic locked);
`ifdef TB_VIEW_FPGA
    if (locked) u_dut.u_pll_sdram.u_pll.regain_lock();
    else u_dut.u_pll_sdram.u_pll.lose_lock();
`elsif TB_VIEW_ASIC
    if (locked) release u_dut.u_pll_sdram.locked;
    else force u_dut.u_pll_sdram.locked = 1'b0;
`endif
  endtask

  task automatic pll_unlock(input int kind, input int requester, input longint phase_ps,
                            input longint hold_ns);
`ifdef TB_VIEW_STUB
`elsif TB_VIEW_NETLIST
`else
    case (kind)
      PLL_CORE: @(posedge u_dut.core_clk);
      PLL_REQUEST: begin
        wait (u_dut.stg_req_valid[requester] !== 1'b1);
        do @(u_dut.stg_req_valid); while (u_dut.stg_req_valid[requester] !== 1'b1);
      end
      PLL_DATA: begin
        wait (u_dut.m_req !== 1'b1);
        do @(u_dut.m_req); while (!(u_dut.m_req === 1'b1 && u_dut.m_addr == 24'h04_0004));
      end
      default: do @(posedge u_dut.core_clk);
               while (!(u_dut.stg_req_valid[requester] && u_dut.stg_req_ready[requester]));
    endcase
    #(phase_ps / 1000.0);
    $display("[%0t] PLL B loses its lock for %0d ns", $realtime, hold_ns);
    u_sdram0.pause_refresh_checks();
    u_sdram1.pause_refresh_checks();
    u_sdram2.pause_refresh_checks();
    set_sdram_lock(1'b0);
    fork
      begin
        #(hold_ns * 1.0);
        u_sdram0.lose_contents();
        u_sdram1.lose_contents();
        u_sdram2.lose_contents();
        set_sdram_lock(1'b1);
        $display("[%0t] PLL B locked again", $realtime);
      end
    join_none
`endif
  endtask

  task automatic run_pll_unlock(inout logic ok);
    int     kind;
    int     requester;
    longint phase_ps;
    longint hold_ns;
    kind = -1;
    requester = 0;
    if (!next_token()) begin
      parse_error("event missing");
      ok = 1'b0;
    end else if (token_text == "CORE") begin
      kind = PLL_CORE;
    end else if (token_text == "DATA") begin
      kind = PLL_DATA;
    end else begin
      for (int r = 0; r < 6; r++) begin
        if (token_text == 128'({"REQUEST", 8'("0" + r)})) begin
          kind = PLL_REQUEST;
          requester = r;
        end
        if (token_text == 128'({"ACCEPT", 8'("0" + r)})) begin
          kind = PLL_ACCEPT;
          requester = r;
        end
      end
      if (kind < 0) begin
        parse_error("event is CORE, DATA, REQUEST<r> or ACCEPT<r> with r from 0 to 5");
        ok = 1'b0;
      end
    end
    decimal_argument("phase", phase_ps, ok);
    decimal_argument("hold", hold_ns, ok);
    if (ok && (phase_ps < 1 || phase_ps > 19999)) begin
      parse_error("phase is 1 to 19999 ps");
      ok = 1'b0;
    end
    line_end(ok);
    if (!ok || dry_run) return;
`ifdef TB_VIEW_STUB
    check(1'b0, "PLL_UNLOCK: the stub view has no PLLs");
`elsif TB_VIEW_NETLIST
    check(1'b0, "PLL_UNLOCK: the netlist view keeps none of the names it needs");
`else
    fork
      pll_unlock(kind, requester, phase_ps, hold_ns);
    join_none
`endif
  endtask

  // STAGING MEMORY BY ADDRESS
  // The staged data are read straight from the memory models of the view, so that a case can
  // compare every byte of its slots without the time of the host path. The FPGA view follows
  // the controllers' map: block b in channel b mod 3 at in-channel block b, column from block
  // bits [5:0], row from bits [19:8], bank from the xor of bit pairs [7:6] up to [19:18].
  function automatic logic [31:0] staged_word(input logic [24:0] address);   // word of the address
`ifdef TB_VIEW_ASIC
    logic [127:0] line;
    line = u_dut.u_staging.mem[address[24:4]];
    return line[32*address[3:2] +: 32];
`elsif TB_VIEW_STUB
    return address[31:0] ^ 32'hFFFF_FFFF;
`else
    logic [19:0] block;
    logic [1:0]  bank;
    logic [23:0] location;
    block = address[24:5];
    bank  = '0;
    for (int i = 0; i < 7; i++) bank = bank ^ block[6 + 2*i +: 2];
    location = {bank, 1'b0, block[19:8], block[5:0], address[4:2]};
    case (block % 3)
      0:       return u_sdram0.read_word(location);
      1:       return u_sdram1.read_word(location);
      default: return u_sdram2.read_word(location);
    endcase
`endif
  endfunction

  function automatic int model_errors();
    return u_checks.errors + u_sdram0.errors + u_sdram1.errors + u_sdram2.errors + u_usb.errors +
           g_phy[0].u_phy.errors + g_phy[1].u_phy.errors + g_phy[2].u_phy.errors +
           g_phy[3].u_phy.errors + u_mdio.errors + loss_errors + far_errors
`ifdef TB_VIEW_FPGA
           + capture_errors + u_dut.u_pll_sdram.u_pll.errors + u_dut.u_pll_core.u_pll.errors
`endif
           ;
  endfunction

  // READS
  // Only the compared bits are logged, so that logs of two views or latencies can be diffed
  // although status bits outside a mask differ between them.
  task automatic log_read(input string kind, input logic [23:0] address, input logic [31:0] value,
                          input logic [31:0] mask);
    if (reads_log != 0 && !unlogged) $fdisplay(reads_log, "%s %06h %08h", kind, address, value & mask);
  endtask

  task automatic run_read(inout logic ok);
    logic [31:0] address;
    logic [31:0] expect_value;
    logic [31:0] mask;
    logic [31:0] value;
    hex_argument("address", 6, address, ok);
    hex_argument("expected value", 8, expect_value, ok);
    hex_argument("mask", 8, mask, ok);
    line_end(ok);
    if (!ok || dry_run) return;
    apply_gate();
    u_usb.register_read(address[23:0], value);
    log_read("R", address[23:0], value, mask);
    check((value & mask) == expect_value,
          $sformatf("R %06h: expected %08h under mask %08h, got %08h", address[23:0],
                    expect_value, mask, value));
  endtask

  // The reply words are taken whatever the line holds, so a bad line never leaves the
  // bridge out of step.
  task automatic run_burst(input logic fixed, inout logic ok);
    logic [31:0] address;
    logic [31:0] words;
    logic [31:0] expect_value;
    logic [31:0] value;
    logic        word_ok;
    hex_argument("address", 6, address, ok);
    hex_argument("word count", 4, words, ok);
    if (!ok) begin
      skip_line();
      return;
    end
    if (!dry_run) begin
      apply_gate();
      u_usb.request_burst(address[23:0], words, fixed);
    end
    for (int i = 0; i < words; i++) begin
      word_ok = ok;
      hex_argument($sformatf("word %0d", i), 8, expect_value, word_ok);
      if (!word_ok) ok = 1'b0;
      if (dry_run) continue;
      u_usb.receive_word(value);
      log_read(fixed ? "F" : "B", fixed ? address[23:0] : address[23:0] + 24'(4 * i), value,
               '1);
      if (word_ok)
        check(value == expect_value,
              $sformatf("%s %06h word %0d: expected %08h, got %08h", fixed ? "F" : "B",
                        address[23:0], i, expect_value, value));
    end
    line_end(ok);
  endtask

  // One check a line, however many words it holds. Word i holds the bytes from the address
  // plus 4i, the first in bits 7:0. The reads log gets the line's address, length and a
  // CRC32C of the bytes compared, the same on every view that passes.
  task automatic run_staged(inout logic ok);
    logic [31:0] address;
    logic [31:0] length;
    logic [31:0] expect_value;
    logic [31:0] crc;
    logic [24:0] at;
    logic [7:0]  value;
    int          words;
    int          wrong;
    string       first_wrong;
    hex_argument("address", 7, address, ok);
    hex_argument("byte count", 4, length, ok);
    if (ok && (address > 32'h1FF_FFFF || length == 0 || address + length > 32'h200_0000)) begin
      parse_error("the bytes must lie in the staging memory, and there must be some");
      ok = 1'b0;
    end
    if (!ok) begin
      skip_line();
      return;
    end
    words = (int'(length) + 3) / 4;
    wrong = 0;
    crc   = '1;
    first_wrong = "";
    for (int i = 0; i < words; i++) begin
      logic word_ok;
      word_ok = ok;
      hex_argument($sformatf("word %0d", i), 8, expect_value, word_ok);
      if (!word_ok) ok = 1'b0;
      if (dry_run || !word_ok) continue;
      for (int b = 0; b < 4 && 4 * i + b < int'(length); b++) begin
        at    = 25'(address + 32'(4 * i + b));
        value = 8'(staged_word(at) >> (8 * at[1:0]));
        crc   = crc ^ {24'd0, value};
        for (int k = 0; k < 8; k++) crc = crc[0] ? ((crc >> 1) ^ 32'h82F63B78) : (crc >> 1);
        if (value != expect_value[8*b +: 8]) begin
          if (wrong == 0)
            first_wrong = $sformatf("byte %0d at %07h: expected %02h, got %02h", 4 * i + b, at,
                                    expect_value[8*b +: 8], value);
          wrong++;
        end
      end
    end
    line_end(ok);
    if (!ok || dry_run) return;
`ifdef TB_VIEW_STUB
    check(1'b0, "STAGED: the stub view has no staging memory");
`else
    if (reads_log != 0) $fdisplay(reads_log, "STAGED %07h %04h %08h", address[24:0], length[15:0], ~crc);
    check(wrong == 0, $sformatf("STAGED %07h, %0d bytes: %0d bytes differ, first %s", address[24:0],
                                length, wrong, first_wrong));
`endif
  endtask

  task automatic run_poll(inout logic ok);
    logic [31:0] address;
    logic [31:0] expect_value;
    logic [31:0] mask;
    logic [31:0] value;
    longint      timeout;
    longint      interval;
    real         deadline;
    real         started;
    hex_argument("address", 6, address, ok);
    hex_argument("expected value", 8, expect_value, ok);
    hex_argument("mask", 8, mask, ok);
    decimal_argument("time-out", timeout, ok);

    // optional interval from one read to the next
    interval = 0;
    if (ok && next_token()) begin
      if (!token_is_decimal || token_length > 15) begin
        parse_error("interval is not a decimal number");
        ok = 1'b0;
      end else begin
        interval = token_decimal;
      end
    end
    line_end(ok);
    if (!ok || dry_run) return;
    deadline = $realtime + timeout;
    apply_gate();
    forever begin
      started = $realtime;
      u_usb.register_read(address[23:0], value);
      if ((value & mask) == expect_value || $realtime >= deadline) break;
      if ($realtime < started + interval) #(started + interval - $realtime);
    end
    log_read("POLL", address[23:0], value, mask);
    check((value & mask) == expect_value,
          $sformatf("POLL %06h: expected %08h under mask %08h within %0d ns, last read %08h",
                    address[23:0], expect_value, mask, timeout, value));
  endtask

  task automatic run_write(inout logic ok);
    logic [31:0] address;
    logic [31:0] data;
    hex_argument("address", 6, address, ok);
    hex_argument("data", 8, data, ok);
    line_end(ok);
    if (!ok || dry_run) return;
    apply_gate();
    u_usb.register_write(address[23:0], data);
    if (address[23:0] == RESET_CTRL_ADDRESS) restart_txc_checks();

    // Refresh stops while the SDRAM domain is held, so the checks pause at the hold. At the
    // release the controllers have been in reset since the hold took effect (a script reads
    // staging ready low in between), so the contents are lost and a new initialization is
    // required from here.
    if (address[23:0] == RESET_CTRL_ADDRESS && data[5]) begin
      sdram_held = 1'b1;
      u_sdram0.pause_refresh_checks();
      u_sdram1.pause_refresh_checks();
      u_sdram2.pause_refresh_checks();
    end else if (address[23:0] == RESET_CTRL_ADDRESS && sdram_held) begin
      sdram_held = 1'b0;
      u_sdram0.lose_contents();
      u_sdram1.lose_contents();
      u_sdram2.lose_contents();
    end
  endtask

  // VIEW LINES
  // A VIEW line runs its R or POLL in the named view only, the FPGA lines also in the
  // netlist view. Its reads are checked but not logged, so that the reads logs of the
  // two views still compare where a register depends on the view's staging memory.
`ifdef TB_VIEW_ASIC
  localparam logic IN_FPGA_VIEW = 1'b0;
  localparam logic IN_ASIC_VIEW = 1'b1;
`elsif TB_VIEW_STUB
  localparam logic IN_FPGA_VIEW = 1'b0;
  localparam logic IN_ASIC_VIEW = 1'b0;
`else
  localparam logic IN_FPGA_VIEW = 1'b1;
  localparam logic IN_ASIC_VIEW = 1'b0;
`endif

  task automatic run_view(inout logic ok);
    logic         here;
    logic         saved_dry_run;
    logic [127:0] view;
    logic [127:0] operation;
    here = 1'b0;
    if (!next_token()) begin
      parse_error("view missing");
      ok = 1'b0;
    end else if (token_text == "FPGA" || token_text == "ASIC") begin
      view = token_text;
      here = token_text == "FPGA" ? IN_FPGA_VIEW : IN_ASIC_VIEW;
    end else begin
      parse_error("view is FPGA or ASIC");
      ok = 1'b0;
    end
    if (ok && !next_token()) begin
      parse_error("operation missing");
      ok = 1'b0;
    end
    if (!ok) begin
      skip_line();
      return;
    end
    operation     = token_text;
    saved_dry_run = dry_run;
    dry_run       = dry_run || !here;
    unlogged      = 1'b1;
    if (operation == "R") run_read(ok);
    else if (operation == "POLL") run_poll(ok);
    else begin
      parse_error("VIEW takes R or POLL");
      ok = 1'b0;
      skip_line();
    end
    unlogged = 1'b0;
    dry_run  = saved_dry_run;
    if (ok && !dry_run && !here)
      $display("[%0t] VIEW %0s line skipped in this view", $realtime, view);
  endtask

  // SDRAM WORDS
  // SDRAM_DAMAGE inverts one bit of a word in an SDRAM model and SDRAM_MEND puts the word
  // back. The ASIC view has no SDRAM behind its staging port, so the lines are skipped there.
  task automatic damage_sdram(input int channel, input logic [23:0] address, input int bit_index);
`ifdef TB_VIEW_ASIC
    $display("[%0t] SDRAM_DAMAGE skipped in this view", $realtime);
`elsif TB_VIEW_STUB
    $display("[%0t] SDRAM_DAMAGE skipped in this view", $realtime);
`else
    logic done;
    case (channel)
      0:       u_sdram0.damage_word(address, bit_index, done);
      1:       u_sdram1.damage_word(address, bit_index, done);
      default: u_sdram2.damage_word(address, bit_index, done);
    endcase
    check(done, $sformatf("SDRAM_DAMAGE: channel %0d already holds a damaged word", channel));
`endif
  endtask

  task automatic mend_sdram(input int channel);
`ifdef TB_VIEW_ASIC
    $display("[%0t] SDRAM_MEND skipped in this view", $realtime);
`elsif TB_VIEW_STUB
    $display("[%0t] SDRAM_MEND skipped in this view", $realtime);
`else
    logic done;
    case (channel)
      0:       u_sdram0.mend_word(done);
      1:       u_sdram1.mend_word(done);
      default: u_sdram2.mend_word(done);
    endcase
    check(done, $sformatf("SDRAM_MEND: channel %0d holds no damaged word, or it was written since", channel));
`endif
  endtask

  // SDRAM_TRAIN_FAIL makes every read of the training row in a channel's SDRAM model carry a
  // wrong bit, so that the trainings after it fail at every step, and SDRAM_TRAIN_MEND ends
  // that. The ASIC view has no training and skips both.
  task automatic block_training(input int channel, input logic blocked);
`ifdef TB_VIEW_ASIC
    $display("[%0t] %s skipped in this view", $realtime, blocked ? "SDRAM_TRAIN_FAIL" : "SDRAM_TRAIN_MEND");
`elsif TB_VIEW_STUB
    $display("[%0t] %s skipped in this view", $realtime, blocked ? "SDRAM_TRAIN_FAIL" : "SDRAM_TRAIN_MEND");
`else
    logic done;
    case (channel)
      0:       u_sdram0.block_training(blocked, done);
      1:       u_sdram1.block_training(blocked, done);
      default: u_sdram2.block_training(blocked, done);
    endcase
    if (blocked) check(done, $sformatf("SDRAM_TRAIN_FAIL: the training of channel %0d is already blocked", channel));
    else check(done, $sformatf("SDRAM_TRAIN_MEND: the training of channel %0d is not blocked", channel));
`endif
  endtask

  task automatic run_sdram_damage(inout logic ok);
    logic [31:0] channel;
    logic [31:0] bank;
    logic [31:0] row;
    logic [31:0] column;
    logic [31:0] bit_index;
    hex_argument("channel", 1, channel, ok);
    hex_argument("bank", 1, bank, ok);
    hex_argument("row", 4, row, ok);
    hex_argument("column", 3, column, ok);
    hex_argument("bit", 2, bit_index, ok);
    if (ok && (channel > 2 || bank > 3 || row > 32'h1FFF || column > 32'h1FF || bit_index > 31)) begin
      parse_error("channel 0 to 2, bank 0 to 3, row 0 to 1fff, column 0 to 1ff, bit 0 to 1f");
      ok = 1'b0;
    end
    line_end(ok);
    if (ok && !dry_run) damage_sdram(channel, {bank[1:0], row[12:0], column[8:0]}, bit_index);
  endtask

  // TRACE LINES
  // The buffer words are not known to the script, so T logs them unchecked for the trace
  // check.
  task automatic run_trace_read(inout logic ok);
    logic [31:0] address;
    logic [31:0] words;
    logic [31:0] value;
    hex_argument("address", 6, address, ok);
    hex_argument("word count", 4, words, ok);
    line_end(ok);
    if (!ok || dry_run) return;
    u_usb.request_burst(address[23:0], words, 1'b0);
    for (int i = 0; i < words; i++) begin
      u_usb.receive_word(value);
      log_read("T", address[23:0] + 24'(4 * i), value, '1);
    end
  endtask

  // A TRACE line takes exactly its budget whether its operation runs or not, so the
  // engine's own host accesses after it fall in the same cycles in every run. The bridge
  // must be idle a microsecond before the end, which leaves the core side time to finish.
  localparam real TRACE_MARGIN = 1000.0;

  task automatic run_trace(inout logic ok);
    longint       level;
    longint       budget;
    real          deadline;
    logic         skipped;
    logic         saved_dry_run;
    logic [127:0] operation;
    logic [31:0]  value;
    decimal_argument("level", level, ok);
    decimal_argument("time budget", budget, ok);
    if (ok && !next_token()) begin
      parse_error("operation missing");
      ok = 1'b0;
    end
    if (!ok) begin
      skip_line();
      return;
    end
    operation     = token_text;
    deadline      = $realtime + budget;
    skipped       = level > trace_level;
    saved_dry_run = dry_run;
    dry_run       = dry_run || skipped;
    if (operation == "W") run_write(ok);
    else if (operation == "R") run_read(ok);
    else if (operation == "POLL") run_poll(ok);
    else if (operation == "T") run_trace_read(ok);
    else begin
      parse_error("TRACE takes W, R, POLL or T");
      ok = 1'b0;
      skip_line();
    end
    dry_run = saved_dry_run;
    if (!ok || dry_run) return;

    if (!skipped && plant_slot_read) begin
      u_usb.register_read(24'h000000, value);
      log_read("R", 24'h000000, value, '1);
    end
    if ($realtime > deadline - TRACE_MARGIN) begin
      check(1'b0, $sformatf("TRACE: the operation overran its %0d ns by %0.0f ns", budget,
                            $realtime - deadline + TRACE_MARGIN));
    end else begin
      #(deadline - TRACE_MARGIN - $realtime);
      check(u_usb.idle(), "TRACE: the bridge is still busy at the end of the budget");
      #(deadline - $realtime);
    end
  endtask

  // LINES
  task automatic run_line(output logic done);
    logic        ok;
    logic [127:0] command;
    logic [31:0] first;
    logic [31:0] second;
    longint      duration;
    longint      jitter;
    longint      mbps;
    longint      down_ns;

    done = 1'b0;
    ok   = 1'b1;
    at_line_end = 1'b0;
    line_number++;
    if (line_number == plant_delay_line && !dry_run) #20;
    if (!next_token()) begin
      if (at_file_end) begin
        current_line = "end of file";
        parse_error("the script ends without END");
        done = 1'b1;
      end
      return;
    end
    command      = token_text;
    current_line = $sformatf("%0s", command);

    if (command == "W") begin
      run_write(ok);
    end else if (command == "R") begin
      run_read(ok);
    end else if (command == "B") begin
      run_burst(1'b0, ok);
    end else if (command == "F") begin
      run_burst(1'b1, ok);
    end else if (command == "POLL") begin
      run_poll(ok);
    end else if (command == "SEND") begin
      hex_argument("port", 1, first, ok);
      hex_argument("frame count", 8, second, ok);
      if (ok && first > 3) begin
        parse_error("no such port");
        ok = 1'b0;
      end
      line_end(ok);
      if (ok) send_total[first] += second;
      if (ok && !dry_run) release_frames(first, second);
    end else if (command == "WAIT_SENT") begin
      line_end(ok);
      if (ok && !dry_run)
        wait (g_phy[0].u_phy.idle && g_phy[1].u_phy.idle && g_phy[2].u_phy.idle &&
              g_phy[3].u_phy.idle);
    end else if (command == "WAIT_NS") begin
      decimal_argument("time", duration, ok);
      line_end(ok);
      if (ok && !dry_run) #(duration * 1.0);
    end else if (command == "STG_LATENCY") begin
      decimal_argument("latency", duration, ok);
      decimal_argument("jitter", jitter, ok);
      line_end(ok);
      if (ok && !dry_run) set_staging_latency(duration, jitter);
    end else if (command == "TRACE") begin
      run_trace(ok);
    end else if (command == "T") begin
      run_trace_read(ok);
    end else if (command == "END") begin
      line_end(ok);
      done = 1'b1;

    // testbench extensions
    end else if (command == "STOP_CLOCK" || command == "START_CLOCK") begin
      hex_argument("port", 1, first, ok);
      if (ok && first > 3) begin
        parse_error("no such port");
        ok = 1'b0;
      end
      line_end(ok);
      if (ok && !dry_run) set_phy_clock(first, command == "START_CLOCK");
    end else if (command == "STAGED") begin
      run_staged(ok);
    end else if (command == "LINK_SPEED") begin
      hex_argument("port", 1, first, ok);
      decimal_argument("speed", mbps, ok);
      decimal_argument("link-down time", down_ns, ok);
      if (ok && first > 3) begin
        parse_error("no such port");
        ok = 1'b0;
      end
      if (ok && mbps != 10 && mbps != 100 && mbps != 1000) begin
        parse_error("speed is 10, 100 or 1000");
        ok = 1'b0;
      end
      line_end(ok);
      if (ok && !dry_run) change_speed(first, int'(mbps), down_ns * 1.0);
    end else if (command == "LOSE_CONTENTS") begin
      hex_argument("channel", 1, first, ok);
      if (ok && first > 2) begin
        parse_error("no such channel");
        ok = 1'b0;
      end
      line_end(ok);
      if (ok && !dry_run) lose_contents(first);
    end else if (command == "RESET_BUTTON") begin
      decimal_argument("time", duration, ok);
      line_end(ok);
      // The button resets the SDRAM domain too, which stops refresh and initializes the
      // parts again.
      // The bytes queued before the press go through first, and their last write is given
      // 1 us to reach its register.
      if (ok && !dry_run) begin
        wait (u_usb.to_device_head == u_usb.to_device_tail);
        #1000;
        u_sdram0.pause_refresh_checks();
        u_sdram1.pause_refresh_checks();
        u_sdram2.pause_refresh_checks();
        restart_txc_checks();
        rst_btn_n = 1'b0;
        #(duration * 1.0);
        u_sdram0.lose_contents();
        u_sdram1.lose_contents();
        u_sdram2.lose_contents();
        rst_btn_n = 1'b1;
      end
    end else if (command == "GATE") begin
      if (!next_token()) begin
        parse_error("domain missing");
        ok = 1'b0;
      end else if (token_text == "CORE") first = u_checks.CORE;
      else if (token_text == "TX") first = u_checks.TX;
      else if (token_text == "SDRAM") first = u_checks.SDRAM;
      else if (token_text == "USB") first = u_checks.USB;
      else begin
        parse_error("domain is CORE, TX, SDRAM or USB");
        ok = 1'b0;
      end
      hex_argument("byte", 1, second, ok);
      line_end(ok);
      if (ok) begin
        gate_domain = first;
        gate_offset = second;
      end
    end else if (command == "SEND_AT_RX_END") begin
      hex_argument("port", 1, first, ok);
      hex_argument("frame count", 8, second, ok);
      if (ok && first > 3) begin
        parse_error("no such port");
        ok = 1'b0;
      end
      line_end(ok);
      if (ok) send_total[first] += second;
      if (ok && !dry_run) send_at_rx_reset_end(first, second);
    end else if (command == "PLL_UNLOCK") begin
      run_pll_unlock(ok);
    end else if (command == "SDRAM_DAMAGE") begin
      run_sdram_damage(ok);
    end else if (command == "SDRAM_MEND") begin
      hex_argument("channel", 1, first, ok);
      if (ok && first > 2) begin
        parse_error("no such channel");
        ok = 1'b0;
      end
      line_end(ok);
      if (ok && !dry_run) mend_sdram(first);
    end else if (command == "SDRAM_TRAIN_FAIL" || command == "SDRAM_TRAIN_MEND") begin
      hex_argument("channel", 1, first, ok);
      if (ok && first > 2) begin
        parse_error("no such channel");
        ok = 1'b0;
      end
      line_end(ok);
      if (ok && !dry_run) block_training(first, command == "SDRAM_TRAIN_FAIL");
    end else if (command == "VIEW") begin
      run_view(ok);
    end else if (command == "USB_BYTES") begin
      while (ok && next_token()) begin
        if (!token_is_hex || token_length > 2) begin
          parse_error("bytes are two hexadecimal digits each");
          ok = 1'b0;
        end else if (!dry_run) begin
          u_usb.send_byte(token_hex[7:0]);
        end
      end
      line_end(ok);
    end else begin
      parse_error("unknown operation");
      skip_line();
    end
  endtask

  // MAIN
  initial begin
    string path;
    logic  done;

    passed       = 0;
    failed       = 0;
    line_number  = 0;
    reads_log    = 0;
    pending_char = -2;
    at_file_end  = 1'b0;
    sdram_held   = 1'b0;
    foreach (send_total[k]) send_total[k] = 0;
    gate_domain  = -1;
    gate_offset  = 0;
    unlogged     = 1'b0;
    dry_run      = $test$plusargs("parse_only");
    trace_level  = 0;
    void'($value$plusargs("trace_level=%d", trace_level));
    plant_delay_line = 0;
    void'($value$plusargs("plant_delay_line=%d", plant_delay_line));
    plant_slot_read = $test$plusargs("plant_slot_read");
    current_line = "";

    if ($value$plusargs("reads_log=%s", path)) begin
      reads_log = $fopen(path, "w");
      if (reads_log == 0) check(1'b0, $sformatf("cannot write %s", path));
    end

    script = 0;
    case_dir = "";
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      check(1'b0, "+case_dir=<folder with host.script and port<k>.frames> is required");
    end else begin
      path   = $sformatf("%s/host.script", case_dir);
      script = $fopen(path, "r");
      if (script == 0) check(1'b0, $sformatf("cannot read %s", path));
    end

    // The host starts once the reset button is released. Before that the bridge's reset pin
    // (usb_rst_n) can hold a random initial value in Verilator and take a byte too early.
    if (script != 0 && !dry_run) @(posedge rst_btn_n);

    if (script != 0) begin
      done = 1'b0;
      while (!done) run_line(done);
      $fclose(script);
    end
    if (dry_run) begin
      int frames [4];
      frames[0] = g_phy[0].u_phy.count_frames();
      frames[1] = g_phy[1].u_phy.count_frames();
      frames[2] = g_phy[2].u_phy.count_frames();
      frames[3] = g_phy[3].u_phy.count_frames();
      $display("frames in the case: %0d, %0d, %0d, %0d", frames[0], frames[1], frames[2],
               frames[3]);
      for (int k = 0; k < 4; k++)
        check(frames[k] == send_total[k],
              $sformatf("port %0d: SEND lines release %0d frames, the frames file has %0d", k,
                        send_total[k], frames[k]));
    end
    finish();
  end

  initial begin
    longint limit;
    limit = 20000;
    void'($value$plusargs("timeout_us=%d", limit));
    #(limit * 1000.0);
    $display("[%0t] FAIL: time-out after %0d us at line %0d (%s)", $realtime, limit, line_number,
             current_line);
    failed++;
    finish();
  end

  task automatic finish();
    int errors;
    if (reads_log != 0) $fclose(reads_log);
    u_sdram0.print_summary();
    u_sdram1.print_summary();
    u_sdram2.print_summary();
    u_usb.print_summary();
    u_mdio.print_summary();
    errors = model_errors();
    u_checks.summary();
    $display("%0d lines run, %0d model errors, %0.1f us simulated", line_number, errors,
             $realtime / 1000.0);
    finish_run(passed, failed + errors);
  endtask
