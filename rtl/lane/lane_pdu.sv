// Stage 4: PDU walk, header and data digests, entry reservation and capsule extraction.
module lane_pdu
  import nvt_pkg::*;
  import lane_pkg::*;
  import crc32c_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // context words 0 and 1, shifted in by a read and rotated by a write-back
  input  logic             chain_shift,
  input  logic [CTX_WORD_W-1:0] chain_in,
  output logic [CTX_WORD_W-1:0] chain_out,
  output logic             walk_hdr_ok,

  // in-order bytes of one segment or replay chunk
  input  logic             start,
  input  logic [5:0]       conn,        // held by stage 3 while the stage works
  input  logic             start_store, // store the bytes at start_addr instead of walking them
  input  logic [24:0]      start_addr,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [63:0]      in_data,
  input  logic [2:0]       in_lo,      // first byte lane of the word
  input  logic [3:0]       in_count,   // bytes of the word from in_lo on
  input  logic             in_last,
  output logic             done,
  output logic             idle,
  output logic             reserved,   // the capsule in progress holds an entry

  input  logic             conn_failed, // sticky failed bit of the connection in the stage
  input  logic             head_copy_we,  // head stream from the ring manager
  input  logic [5:0]       head_copy_queue,
  input  logic [5:0]       head_copy_value,
  output logic             fail_valid,  // for the connection in the stage

  // slot and window writes
  output logic             wr_valid,
  input  logic             wr_ready,
  output logic             wr_first,
  output logic [24:0]      wr_addr,
  output logic [1:0]       wr_kind,
  output logic [5:0]       wr_conn,
  output logic [63:0]      wr_data,
  output logic [7:0]       wr_mask,
  output logic             wr_last,
  input  logic             wr_idle,
  input  logic [7:0]       req_seq,

  // header memory
  output logic             hm_wr_en,
  output logic [8:0]       hm_wr_addr,
  output logic [63:0]      hm_wr_data,
  output logic             hm_rd_en,
  output logic [8:0]       hm_rd_addr,
  input  logic [63:0]      hm_rd_data,

  // post FIFO
  output logic             cap_valid,
  input  logic             cap_ready,
  output post_meta_t       cap_meta,
  output logic [7:0]       cap_mark,
  input  logic [2:0]       cap_slot,
  output logic             sqe_we,
  output logic [2:0]       sqe_slot,
  output logic [2:0]       sqe_word,
  output logic [63:0]      sqe_data,

  output logic             ev_hdgst,
  output logic             ev_ddgst,
  output logic             ev_bad_header,
  output logic             ev_bad_type,
  output logic             ev_queue_wait,
  output logic             ev_aborted
);

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_PREP,    // capsule layout decoded, partial SQE word back from the header memory
    ST_PLACE,   // walk position decoded
    ST_RUN
  } state_e;

  // The walk moves from stop to stop. left counts the bytes to the next stop: the end
  // of an SQE word, of the header digest, of the pad, of the data or of the data digest.
  typedef enum logic [3:0] {
    PH_HEADER,
    PH_HDGST,
    PH_PAD,
    PH_DATA,
    PH_DDGST,
    PH_CHECK,   // header complete, layout decoded
    PH_CHECK2,  // checks evaluated
    PH_RESERVE, // header checked, entry being reserved
    PH_END,     // PDU complete
    PH_STORE    // bytes of an out-of-order segment to its window
  } phase_e;

  state_e      st;
  phase_e      phase;
  logic [13:0] left;
  logic [12:0] doff;        // data bytes of the capsule walked when its region opened
  logic [24:0] wbase;       // window address of the stored bytes
  logic [2:0]  wlane;       // byte lane of the next byte written
  logic        store;
  logic [63:0] hacc;        // SQE word being assembled
  logic [2:0]  cur_p;
  logic [3:0]  cur_avail;   // bytes of the current word not yet walked
  logic        word_started;
  logic        seg_end;
  logic        drop;
  logic        failed_q;
  logic        data_open;
  logic        waiting;
  logic        queue_full;

  // SQE mover state
  logic       mv_active;
  logic [2:0] mv_next;
  logic       mv_we;
  logic [2:0] mv_we_word;
  logic [2:0] mv_slot;
  logic [5:0] mv_conn;
  wire        mv_busy = mv_active || mv_we;

  // capsule layout, valid from the header checks on
  logic [13:0] dlen_q;
  logic [13:0] pad_q;
  logic        has_data_q;
  logic        dd_eff_q;
  logic        chk_type_q;
  logic        chk_good_q;
  logic        dlen_ok_q;
  logic [13:0] data_end_q;

  // WALK FIELDS
  // The walk and the settings are worked on where the context read leaves them. Stage 3
  // shifts them only while this stage is idle.
  walk_t walk;
  logic [WALK_PAD-$bits(walk_t)-1:0] walk_pad;

  wire [WALK_PAD-1:0] walk_flat = {walk_pad, walk};
  wire [63:0] ch      = walk.ch;
  wire [13:0] pdu_off = walk.pdu_off;
  wire [31:0] crc     = walk.crc;
  wire        dig_bad = walk.dig_bad;
  wire        hdr_ok  = walk.hdr_ok;
  wire        hd_en   = walk.hd_en;
  wire        dd_en   = walk.dd_en;
  wire [5:0]  queue   = walk.queue;
  wire [5:0]  rsv     = walk.rsv;
  wire [4:0]  entry   = 5'(rsv - 6'd1);   // the entry reserved last

  assign chain_out   = walk_flat[CTX_WORD_W-1:0];
  assign walk_hdr_ok = hdr_ok;

  // HEAD COPY
  // Every queue's head, kept from the ring manager's head stream in distributed RAM
  // (flops in the ASIC, not a macro) and cleared in the 64 cycles after reset. The
  // stream is taken into flops of this lane first, and the keep stops synthesis from
  // sharing them between lanes, so that the wire across the die runs from flop to
  // flop. A head read here lags the ring manager's by three cycles, which can
  // only make a queue look fuller.
  logic       head_we;
  logic [5:0] head_queue;
  logic [5:0] head_value;
  logic       init_active;
  logic [5:0] init_queue;
  logic [5:0] head_ram [64];
  logic [5:0] head_seen;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) head_we <= 1'b0;
    else head_we <= head_copy_we;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    head_queue <= head_copy_queue;
    head_value <= head_copy_value;
  end

  clear_count u_clear (.clk(clk), .rst_n(rst_n), .active(init_active), .index(init_queue));

  always_ff @(posedge clk) begin
    if (init_active || head_we)
      head_ram[init_active ? init_queue : head_queue] <= init_active ? 6'd0 : head_value;
  end

  assign head_seen = head_ram[walk.queue];

  // HEADER CHECKS
  wire [7:0]  pdu_type = ch[7:0];
  wire [1:0]  flags    = ch[9:8];
  wire [7:0]  hlen     = ch[23:16];
  wire [7:0]  pdo      = ch[31:24];
  wire [31:0] plen     = ch[63:32];
  wire [13:0] hdr_end  = hd_en ? 14'd76 : 14'd72;
  wire        has_data = plen[31:7] != '0 || plen[6:0] > hdr_end[6:0];
  wire        dd_eff   = has_data && dd_en;

  // The layout is decoded into registers first, and the checks and the walk position
  // are taken from those a cycle later.
  // A PLEN of 2^14 or more leaves more than 8,192 data bytes whatever PDO is, so 15 bits
  // of the data length are enough.
  logic [14:0] dlen_wide;
  logic        plen_small;
  logic        header_good;

  always_comb begin
    plen_small  = plen[31:14] == '0;
    dlen_wide   = {1'b0, plen[13:0]} - 15'(pdo) - (dd_en ? 15'd4 : 15'd0);
    header_good = hlen == 8'(HDR_LEN) && flags[0] == hd_en;
    if (has_data_q)
      header_good = header_good && flags[1] == dd_en && 14'(pdo) >= hdr_end && dlen_ok_q;
    else
      header_good = header_good && plen == 32'(hdr_end);
  end

  // Distances from the walk position to the pad and data ends, negative once passed.
  // Past the data end the position lies in the data digest while the distance is above -4.
  wire [14:0] to_pdo   = 15'(pdo) - {1'b0, pdu_off};
  wire [14:0] to_data  = {1'b0, data_end_q} - {1'b0, pdu_off};
  wire        in_ddgst = dd_eff_q && (to_data == '0 || (&to_data[14:2] && to_data[1:0] != 2'd0));
  wire [2:0]  ddgst_left = to_data[2:0] + 3'd4;

  // CRC PIPELINE
  // The CRC of a run is taken one cycle after the run, which keeps the byte shift and the
  // XOR networks off the walk loop. A digest byte or a decision that needs the CRC waits
  // for that cycle.
  logic        crc_en_q;
  logic [63:0] crc_word_q;   // input word of the run
  logic [3:0]  crc_end_q;    // one past its last byte lane
  logic [3:0]  crc_n_q;
  logic [63:0] crc_top;
  logic [31:0] crc_next;

  // the run's bytes moved to the top lanes, the lanes below them cleared
  always_comb begin
    crc_top = crc_word_q << (8 * (4'd8 - crc_end_q));
    for (int i = 0; i < 8; i++) if (4'(i) < 4'd8 - crc_n_q) crc_top[8*i +: 8] = 8'd0;
  end

  lane_crc u_crc (
    .crc_in (crc),
    .data   (crc_top),
    .count  (crc_n_q),
    .crc_out(crc_next)
  );

  // RUN
  wire is_failed = drop || failed_q;
  wire writing   = (phase == PH_DATA || phase == PH_STORE);

  logic [2:0]  eff_p;
  logic [3:0]  avail;
  logic [3:0]  n;
  logic [3:0]  p_after;
  logic        word_done;     // this run takes the rest of the word
  logic [13:0] off_next, left_next;
  logic [2:0]  dest;          // destination lane of the run's first byte
  logic        stop;          // this run reaches the next stop
  logic [2:0]  rot_amt;
  logic [63:0] rot;
  logic [7:0]  rmask;
  logic        dig_mismatch;
  logic [63:0] ch_merged;     // the run's bytes in the common header

  // A digest run is rotated to the lanes of its digest bytes (lane i for byte i), so it
  // is compared with the CRC register in place and needs no shifter of its own.
  always_comb begin
    eff_p     = word_started ? cur_p : in_lo;
    avail     = word_started ? cur_avail : in_count;
    word_done = !(left[13:4] == '0 && left[3:0] < avail);
    n         = word_done ? avail : left[3:0];
    stop      = (left[13:4] == '0 && left[3:0] <= avail);
    p_after   = 4'(eff_p) + n;
    off_next  = pdu_off + 14'(n);
    left_next = left - 14'(n);

    if (writing) dest = wlane;
    else if (phase == PH_DDGST) dest = 3'd4 - left[2:0];
    else dest = pdu_off[2:0];
    rot_amt = dest - eff_p;
    rot     = rotate_bytes(in_data, rot_amt);
    rmask   = rotate_mask(low_lanes(n), dest);
    for (int i = 0; i < 8; i++) ch_merged[8*i +: 8] = rmask[i] ? rot[8*i +: 8] : ch[8*i +: 8];

    dig_mismatch = 1'b0;
    for (int i = 0; i < 4; i++)
      if (rmask[i] && rot[8*i +: 8] != ~crc[8*i +: 8]) dig_mismatch = 1'b1;
  end

  // CYCLE DECISION
  wire digest_phase = (phase == PH_HDGST || phase == PH_DDGST);
  wire partial      = !hdr_ok && phase == PH_HEADER && pdu_off[13:3] != '0 && pdu_off[2:0] != 3'd0;
  wire complete_ok  = wr_idle && !data_open && cap_ready && !mv_busy;

  logic do_check, do_reserve, do_end, do_flush, do_run, close_region;

  always_comb begin
    do_check     = 1'b0;
    do_reserve   = 1'b0;
    do_end       = 1'b0;
    do_flush     = 1'b0;
    do_run       = 1'b0;
    close_region = 1'b0;
    if (st == ST_RUN) begin
      if (is_failed) begin
        if (data_open) close_region = 1'b1;
        else if (seg_end) do_flush = 1'b1;
      end else if (phase == PH_CHECK || phase == PH_CHECK2) begin
        do_check = 1'b1;
      end else if (phase == PH_RESERVE) begin
        do_reserve = 1'b1;
      end else if (phase == PH_END) begin
        do_end = !crc_en_q;
      end else if (seg_end) begin
        do_flush = !crc_en_q;
      end else if (in_valid && (!writing || wr_ready) && !(digest_phase && crc_en_q)) begin
        do_run = 1'b1;
      end
    end
  end

  wire hdr_bad_type = chk_type_q;
  wire hdr_bad      = !chk_type_q && !chk_good_q;
  wire hdr_bad_dig  = !chk_type_q && chk_good_q && hd_en && dig_bad;
  wire hdr_fail     = do_reserve && (hdr_bad_type || hdr_bad || hdr_bad_dig);
  wire hdr_take     = do_reserve && !hdr_fail && !queue_full;
  wire end_ddgst    = do_end && dd_eff_q && dig_bad;
  wire end_complete = do_end && !end_ddgst && complete_ok;

  assign in_ready = (st == ST_RUN) && ((is_failed && !data_open && !seg_end) || (do_run && word_done));

  // OUTPUTS
  assign wr_valid = (do_run && writing) || close_region;
  assign wr_first = !data_open;
  // The address is used only where a region opens. A slot region opens below 8,192
  // data bytes, and a stored segment is one region from its first byte, so neither
  // needs an address adder, and doff need not count the bytes after the first.
  assign wr_addr  = store ? wbase : slot_addr(queue, entry) | 25'(doff);
  assign wr_kind  = store ? 2'(KIND_WWRITE) : 2'(KIND_SWRITE);
  assign wr_conn  = conn;
  assign wr_data  = rot;
  assign wr_mask  = close_region ? 8'd0 : rmask;
  assign wr_last  = close_region || stop || (in_last && word_done);

  assign cap_valid      = end_complete;
  assign cap_meta.queue = queue;
  assign cap_meta.entry = entry;
  assign cap_meta.conn  = conn;
  assign cap_meta.dlen  = has_data_q ? dlen_q : 14'd0;
  assign cap_meta.dcrc  = ~crc;
  assign cap_meta.hdgst = hd_en;
  assign cap_meta.ddgst = dd_eff_q;
  assign cap_mark       = req_seq;

  assign fail_valid = hdr_fail;

  assign ev_bad_type   = do_reserve && hdr_bad_type;
  assign ev_bad_header = do_reserve && hdr_bad;
  assign ev_hdgst      = do_reserve && hdr_bad_dig;
  assign ev_ddgst      = end_ddgst;
  assign ev_queue_wait = do_reserve && !hdr_fail && queue_full && !waiting;
  assign ev_aborted    = (st == ST_RUN) && failed_q && !drop && hdr_ok;

  assign idle     = (st == ST_IDLE) && !mv_busy && !hm_wr_en;
  assign reserved = (st != ST_IDLE) && hdr_ok;
  assign done     = do_flush;

  // SQE MOVER
  // The SQE goes from the header memory to the post FIFO as the capsule completes. Its
  // reads run ahead of any write of the next header of the connection.

  wire load_partial = start && pdu_off[13:3] != '0 && pdu_off < 14'(HDR_LEN)
                      && pdu_off[2:0] != 3'd0 && !hdr_ok;

  always_comb begin
    hm_rd_en   = 1'b0;
    hm_rd_addr = {mv_conn, mv_next};
    if (load_partial) begin
      hm_rd_en   = 1'b1;
      hm_rd_addr = {conn, 3'(pdu_off[5:3] - 3'd1)};
    end else if (end_complete) begin
      hm_rd_en   = 1'b1;
      hm_rd_addr = {conn, 3'd0};
    end else if (mv_active) begin
      hm_rd_en = 1'b1;
    end
  end

  // A header memory write comes a cycle after its bytes, when the completed word has
  // just been loaded into hacc, or after a segment end, which leaves hacc alone.
  assign hm_wr_data = hacc;

  assign sqe_we   = mv_we;
  assign sqe_slot = mv_slot;
  assign sqe_word = mv_we_word;
  assign sqe_data = hm_rd_data;

  // A complete SQE word is written after its last byte, a partial one when the segment
  // ends, to be read back when the next one starts.
  wire sqe_word_done = do_run && phase == PH_HEADER && pdu_off[13:3] != '0 && stop;
  wire flush_partial = do_flush && !drop && !failed_q && partial;

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st           <= ST_IDLE;
      phase        <= PH_HEADER;
      left         <= '0;
      walk         <= '0;
      walk_pad     <= '0;
      doff         <= '0;
      wlane        <= '0;
      wbase        <= '0;
      store        <= 1'b0;
      hacc         <= '0;
      cur_p        <= '0;
      cur_avail    <= '0;
      word_started <= 1'b0;
      seg_end      <= 1'b0;
      drop         <= 1'b0;
      failed_q     <= 1'b0;
      data_open    <= 1'b0;
      waiting      <= 1'b0;
      queue_full   <= 1'b0;
      dlen_q       <= '0;
      pad_q        <= '0;
      has_data_q   <= 1'b0;
      dd_eff_q     <= 1'b0;
      chk_type_q   <= 1'b0;
      chk_good_q   <= 1'b0;
      dlen_ok_q    <= 1'b0;
      data_end_q   <= '0;
      crc_en_q     <= 1'b0;
      crc_word_q   <= '0;
      crc_end_q    <= '0;
      crc_n_q      <= '0;
      hm_wr_en     <= 1'b0;
      hm_wr_addr   <= '0;
      mv_active    <= 1'b0;
      mv_next      <= '0;
      mv_we        <= 1'b0;
      mv_we_word   <= '0;
      mv_slot      <= '0;
      mv_conn      <= '0;
    end else begin
      if (chain_shift) {walk_pad, walk} <= {chain_in, walk_flat[WALK_PAD-1:CTX_WORD_W]};

      failed_q   <= conn_failed;
      // A queue reads as full while the copy is cleared, as its words are not yet heads.
      queue_full <= init_active || 6'(rsv - head_seen) >= 6'd32;

      // segment start
      if (st == ST_IDLE && start) begin
        st           <= ST_PREP;
        store        <= start_store;
        wbase        <= start_addr;
        word_started <= 1'b0;
        seg_end      <= 1'b0;
        drop         <= 1'b0;
        failed_q     <= 1'b0;
        data_open    <= 1'b0;
        waiting      <= 1'b0;
      end

      // layout and position decode
      if (st == ST_PREP) begin
        st         <= ST_PLACE;
        hacc       <= hm_rd_data;
        dlen_q     <= 14'(dlen_wide);
        pad_q      <= 14'(pdo) - hdr_end;
        has_data_q <= has_data;
        dd_eff_q   <= dd_eff;
        data_end_q <= plen[13:0] - (dd_eff ? 14'd4 : 14'd0);
        doff       <= 13'(pdu_off - 14'(pdo));
        wlane      <= pdu_off[2:0] - pdo[2:0];
      end
      if (st == ST_PLACE) begin
        st <= ST_RUN;
        if (store) begin
          phase <= PH_STORE;
          left  <= '1;
          doff  <= '0;
          wlane <= wbase[2:0];
        end else if (!hdr_ok) begin
          if (pdu_off < 14'(HDR_LEN)) begin
            phase <= PH_HEADER;
            left  <= 14'd8 - 14'(pdu_off[2:0]);
          end else if (hd_en && pdu_off[13:2] == 12'(HDR_LEN / 4)) begin
            phase <= PH_HDGST;
            left  <= 14'(3'd4 - 3'(pdu_off[1:0]));
          end else begin
            phase <= PH_CHECK;
          end
        end else if (!to_pdo[14] && to_pdo != '0) begin
          phase <= PH_PAD;
          left  <= to_pdo[13:0];
        end else if (!to_data[14] && to_data != '0) begin
          phase <= PH_DATA;
          left  <= to_data[13:0];
        end else if (in_ddgst) begin
          phase <= PH_DDGST;
          left  <= 14'(ddgst_left);
        end else begin
          phase <= PH_END;
        end
      end

      // header checks, registered, then the outcome
      if (do_check && phase == PH_CHECK) begin
        dlen_q     <= 14'(dlen_wide);
        dlen_ok_q  <= plen_small && !dlen_wide[14] && dlen_wide != '0 && dlen_wide <= 15'(MAX_DATA);
        pad_q      <= 14'(pdo) - hdr_end;
        has_data_q <= has_data;
        dd_eff_q   <= dd_eff;
        phase      <= PH_CHECK2;
      end
      if (do_check && phase == PH_CHECK2) begin
        chk_type_q <= pdu_type != PDU_CAPSULE_CMD;
        chk_good_q <= header_good;
        phase      <= PH_RESERVE;
      end
      if (hdr_fail) drop <= 1'b1;
      if (do_reserve) waiting <= !hdr_fail && queue_full;
      if (hdr_take) begin
        walk.hdr_ok  <= 1'b1;
        walk.rsv     <= rsv + 1'b1;
        walk.crc     <= CRC32C_INIT;
        walk.dig_bad <= 1'b0;
        doff    <= '0;
        wlane   <= '0;
        if (!has_data_q) begin
          phase <= PH_END;
        end else if (pad_q != '0) begin
          phase <= PH_PAD;
          left  <= pad_q;
        end else begin
          phase <= PH_DATA;
          left  <= dlen_q;
        end
      end

      // PDU end: data digest verdict or capsule complete
      // The common header is not cleared, as each of its bytes is written again before
      // the next header is checked.
      if (end_ddgst || end_complete) begin
        walk.pdu_off <= '0;
        walk.crc     <= CRC32C_INIT;
        walk.dig_bad <= 1'b0;
        walk.hdr_ok  <= 1'b0;
        phase        <= PH_HEADER;
        left         <= 14'd8;
      end
      if (end_ddgst) walk.rsv <= rsv - 1'b1;

      if (st == ST_RUN) begin
        if (failed_q) drop <= 1'b1;
        if (close_region && wr_ready) data_open <= 1'b0;
        if (is_failed && in_valid && in_ready && in_last) seg_end <= 1'b1;
      end

      // bytes of the current word
      crc_en_q <= 1'b0;
      if (do_run) begin
        if (!store) begin
          walk.pdu_off <= off_next;
          left    <= left_next;
        end
        cur_p        <= eff_p + left[2:0];
        cur_avail    <= avail - left[3:0];
        word_started <= !word_done;
        if (word_done && in_last) seg_end <= 1'b1;
        if (phase == PH_HEADER || phase == PH_DATA) begin
          crc_en_q   <= 1'b1;
          crc_word_q <= in_data;
          crc_end_q  <= p_after;
          crc_n_q    <= n;
        end
        if (phase == PH_HEADER && pdu_off[13:3] == '0) walk.ch <= ch_merged;
        if (phase == PH_HEADER && pdu_off[13:3] != '0) begin
          for (int i = 0; i < 8; i++) if (rmask[i]) hacc[8*i +: 8] <= rot[8*i +: 8];
        end
        if (digest_phase) walk.dig_bad <= dig_bad || dig_mismatch;
        if (writing) begin
          wlane     <= wlane + n[2:0];
          data_open <= !wr_last;
        end
        if (stop) begin
          case (phase)
            PH_HEADER: begin
              if (pdu_off[13:3] != 11'(HDR_LEN / 8 - 1)) begin
                left <= 14'd8;
              end else if (hd_en) begin
                phase <= PH_HDGST;
                left  <= 14'd4;
              end else begin
                phase <= PH_CHECK;
              end
            end
            PH_HDGST: phase <= PH_CHECK;
            PH_PAD: begin
              phase <= PH_DATA;
              left  <= dlen_q;
              doff  <= '0;
              wlane <= '0;
            end
            PH_DATA: begin
              if (dd_eff_q) begin
                phase <= PH_DDGST;
                left  <= 14'd4;
              end else begin
                phase <= PH_END;
              end
            end
            default: phase <= PH_END;
          endcase
        end
      end
      if (crc_en_q) walk.crc <= crc_next;

      // header memory writes, one cycle after the bytes
      hm_wr_en   <= sqe_word_done || flush_partial;
      hm_wr_addr <= {conn, 3'(pdu_off[5:3] - 3'd1)};

      if (done) st <= ST_IDLE;

      // SQE mover
      mv_we <= 1'b0;
      if (end_complete) begin
        mv_active  <= 1'b1;
        mv_next    <= 3'd1;
        mv_we      <= 1'b1;
        mv_we_word <= 3'd0;
        mv_slot    <= cap_slot;
        mv_conn    <= conn;
      end else if (mv_active) begin
        mv_we      <= 1'b1;
        mv_we_word <= mv_next;
        mv_next    <= mv_next + 1'b1;
        if (mv_next == 3'd7) mv_active <= 1'b0;
      end
    end
  end

endmodule
