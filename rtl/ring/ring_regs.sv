// Register slave of the ring manager: queue registers, SQE and side windows, ECC injection.
module ring_regs
  import ring_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 rb_req,
  input  logic                 rb_we,
  input  logic [23:0]          rb_addr,
  input  logic [31:0]          rb_wdata,
  output logic                 rb_ack,
  output logic [31:0]          rb_rdata,

  output logic                 look_req,
  output logic [5:0]           look_queue,
  input  logic                 look_gnt,
  input  logic                 look_valid,
  input  qstat_t               look_stat,

  output logic                 host_req,
  output logic [10:0]          host_slot,
  output logic [2:0]           host_word,
  input  logic                 host_done,
  input  logic [63:0]          host_data,

  input  logic [7:0]           busy,
  input  logic [7:0][10:0]     busy_slot,

  output logic                 side_req,
  output logic [10:0]          side_addr,
  input  logic                 side_gnt,
  input  logic                 side_valid,
  input  side_t                side_data,

  output logic                 stat_req,
  output logic [5:0]           stat_queue,
  input  logic                 stat_valid,
  input  logic [31:0]          stat_signature,
  input  logic [31:0]          stat_consumed,

  output logic                 head_write,
  output logic                 lost_clear,
  output logic                 enable_write,
  output logic [5:0]           write_queue,
  output logic [5:0]           write_value,
  output logic                 ev_head_refused,

  output logic                 inj_arm,
  output logic [5:0]           inj_queue,
  output logic [2:0]           inj_word,
  output logic [71:0]          inj_mask,
  input  logic [1:0]           inj_take,

  input  logic [1:0]           ecc_corrected,
  input  logic [1:0]           ecc_uncorrectable,
  input  logic [1:0][13:0]     ecc_location,
  input  logic [1:0][7:0]      ecc_syndrome
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_LOOK,
    S_STAT,
    S_SQE_WAIT,
    S_SQE,
    S_SIDE_WAIT,
    S_SIDE,
    S_ACK
  } state_e;

  state_e      state;
  logic [1:0]  unused_byte;         // byte address, always 4-aligned
  logic [7:0]  unused_reserved;     // reserved bits of the injection register
  logic        write;
  logic [23:2] address;
  logic [5:0]  wdata;

  logic        region_queue;
  logic        region_ecc;
  logic        region_sqe;
  logic        region_side;
  logic [2:0]  queue_reg;
  logic [10:0] sqe_slot;
  logic [10:0] side_slot;

  assign region_queue = address[23:11] == 13'h0060;   // 0x03_0000 to 0x03_07FF
  assign region_sqe   = address[23:17] == 7'h08;
  assign region_side  = address[23:15] == 9'h024;
  assign region_ecc   = rb_addr[23:6] == 18'h01400;    // 0x05_0000 to 0x05_003F
  assign queue_reg    = address[4:2];
  assign sqe_slot     = address[16:6];
  assign side_slot    = address[14:4];

  // ECC INJECTION
  logic       inj_double;
  logic [6:0] inj_first;
  logic [6:0] inj_second;
  logic       last_valid;
  logic       last_uncorrectable;
  logic [13:0] last_location;
  logic [7:0] last_syndrome;

  always_comb begin
    inj_mask = '0;
    for (int b = 0; b < 72; b++)
      inj_mask[b] = (inj_first == 7'(b)) || (inj_double && inj_second == 7'(b));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inj_arm            <= 1'b0;
      inj_double         <= 1'b0;
      inj_word           <= '0;
      inj_queue          <= '0;
      inj_first          <= '0;
      inj_second         <= '0;
      last_valid         <= 1'b0;
      last_uncorrectable <= 1'b0;
      last_location      <= '0;
      last_syndrome      <= '0;
    end else begin
      if (inj_take != '0) inj_arm <= 1'b0;
      if (state == S_IDLE && rb_req && rb_we && region_ecc && rb_addr[5:2] == EREG_INJECT) begin
        inj_arm    <= rb_wdata[0];
        inj_double <= rb_wdata[1];
        inj_word   <= rb_wdata[4:2];
        inj_queue  <= rb_wdata[13:8];
        inj_first  <= rb_wdata[22:16];
        inj_second <= rb_wdata[30:24];
      end
      for (int k = 1; k >= 0; k--) begin
        if (ecc_corrected[k] || ecc_uncorrectable[k]) begin
          last_valid         <= 1'b1;
          last_uncorrectable <= ecc_uncorrectable[k];
          last_location      <= ecc_location[k];
          last_syndrome      <= ecc_syndrome[k];
        end
      end
    end
  end

  // TRANSACTION
  logic host_blocked;

  // Entry of the window being read, blocked while a lane is posting it
  logic [10:0] host_entry;

  assign host_entry = region_sqe ? sqe_slot : side_slot;

  always_comb begin
    host_blocked = 1'b0;
    for (int k = 0; k < 8; k++)
      if (busy[k] && busy_slot[k] == host_entry) host_blocked = 1'b1;
  end

  // LOST DATA
  // Entries from the head up to the lost mark have lost their data.
  logic [5:0] distance_new;
  logic [5:0] distance_tail;
  logic [5:0] distance_mark;
  logic [4:0] distance_entry;
  logic       side_lost;

  assign distance_new   = wdata[5:0] - look_stat.head;
  assign distance_tail  = look_stat.tail - look_stat.head;
  assign distance_mark  = look_stat.mark - look_stat.head;
  assign distance_entry = side_slot[4:0] - look_stat.head[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= S_IDLE;
      rb_ack          <= 1'b0;
      look_req        <= 1'b0;
      host_req        <= '0;
      side_req        <= 1'b0;
      stat_req        <= 1'b0;
      head_write      <= 1'b0;
      lost_clear      <= 1'b0;
      enable_write    <= 1'b0;
      ev_head_refused <= 1'b0;
    end else begin
      rb_ack          <= 1'b0;
      head_write      <= 1'b0;
      lost_clear      <= 1'b0;
      enable_write    <= 1'b0;
      ev_head_refused <= 1'b0;
      if (look_gnt) look_req <= 1'b0;
      if (side_gnt) side_req <= 1'b0;

      case (state)
        S_IDLE: begin
          if (rb_req) begin
            if (rb_addr[23:11] == 13'h0060 || rb_addr[23:17] == 7'h08 ||
                (rb_addr[23:15] == 9'h024 && !rb_we)) begin
              look_req <= 1'b1;
              state    <= S_LOOK;
            end else begin
              state <= S_ACK;
            end
          end
        end

        S_LOOK: begin
          if (look_valid) begin
            state <= S_ACK;
            if (region_sqe && !write) begin
              state <= S_SQE_WAIT;
            end else if (region_side) begin
              state <= S_SIDE_WAIT;
            end else if (region_queue && !write &&
                         (queue_reg == QREG_SIGNATURE || queue_reg == QREG_CONSUMED)) begin
              stat_req <= 1'b1;
              state    <= S_STAT;
            end else if (region_queue && write && queue_reg == QREG_HEAD) begin
              // Refused while the consumer owns the queue or has entries of it in
              // flight, and when the new head would pass the tail.
              if (look_stat.enable || look_stat.fetch != look_stat.head ||
                  distance_new > distance_tail)
                ev_head_refused <= 1'b1;
              else begin
                head_write <= 1'b1;
                lost_clear <= look_stat.lost && distance_new >= distance_mark;
              end
            end else if (region_queue && write && queue_reg == QREG_CONSUMER) begin
              enable_write <= 1'b1;
            end
          end
        end

        S_STAT: begin
          if (stat_valid) begin
            stat_req <= 1'b0;
            state    <= S_ACK;
          end
        end

        S_SQE_WAIT: begin
          if (!host_blocked) begin
            host_req <= 1'b1;
            state    <= S_SQE;
          end
        end

        S_SQE: begin
          if (host_done) begin
            host_req <= 1'b0;
            state    <= S_ACK;
          end
        end

        S_SIDE_WAIT: begin
          if (!host_blocked) begin
            side_req <= 1'b1;
            state    <= S_SIDE;
          end
        end

        S_SIDE: begin
          if (side_valid) state <= S_ACK;
        end

        default: begin
          rb_ack <= 1'b1;
          state  <= S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_IDLE && rb_req) begin
      write   <= rb_we;
      address <= rb_addr[23:2];
      wdata   <= rb_wdata[5:0];
      // Queue of the SQE or side entry, or of the queue register, taken here so
      // that the lookup's address paths start at a flop.
      if (rb_addr[23:17] == 7'h08) look_queue <= rb_addr[16:11];
      else if (rb_addr[23:15] == 9'h024) look_queue <= rb_addr[14:9];
      else look_queue <= rb_addr[10:5];
    end

    case (state)
      S_IDLE: begin
        rb_rdata <= '0;
        if (region_ecc) begin
          if (rb_addr[5:2] == EREG_INJECT)
            rb_rdata <= {1'b0, inj_second, 1'b0, inj_first, 2'b00, inj_queue, 3'd0,
                         inj_word, inj_double, inj_arm};
          else if (rb_addr[5:2] == EREG_LAST_ERROR)
            rb_rdata <= {8'd0, last_syndrome, last_location, last_uncorrectable, last_valid};
        end
      end

      S_LOOK: begin
        side_lost <= look_stat.lost && {1'b0, distance_entry} < distance_mark;
        if (look_valid && region_queue) begin
          case (queue_reg)
            QREG_HEAD:     rb_rdata <= {26'd0, look_stat.head};
            QREG_TAIL:     rb_rdata <= {26'd0, look_stat.tail};
            QREG_CONSUMER: rb_rdata <= {31'd0, look_stat.enable};
            QREG_OWNER:    rb_rdata <= {22'd0, look_stat.lane, 1'b0, look_stat.bound,
                                        look_stat.conn};
            QREG_FETCH:    rb_rdata <= {26'd0, look_stat.fetch};
            default:       rb_rdata <= '0;
          endcase
        end
      end

      S_STAT: begin
        if (stat_valid)
          rb_rdata <= (queue_reg == QREG_SIGNATURE) ? stat_signature : stat_consumed;
      end

      S_SQE: begin
        if (host_done) rb_rdata <= address[2] ? host_data[63:32] : host_data[31:0];
      end

      S_SIDE: begin
        if (side_valid) begin
          case (address[3:2])
            2'd0:    rb_rdata <= {18'd0, side_data.dlen};
            2'd1:    rb_rdata <= {21'd0, side_lost, side_data.ddgst, side_data.hdgst, 2'b00,
                                  side_data.conn};
            2'd2:    rb_rdata <= side_data.dcrc;
            default: rb_rdata <= '0;
          endcase
        end
      end

      default: ;
    endcase
  end

  assign unused_byte     = rb_addr[1:0];
  assign unused_reserved = {rb_wdata[31], rb_wdata[23], rb_wdata[15:14], rb_wdata[7:5], 1'b0};
  assign host_slot    = sqe_slot;
  assign host_word    = address[5:3];
  assign side_addr    = side_slot;
  assign stat_queue   = address[10:5];
  assign write_queue  = address[10:5];
  assign write_value  = wdata[5:0];

endmodule
