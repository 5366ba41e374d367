// Connection registers, queue binding and the open and close commands sent to the lanes.
module conn_mgr
  import nvt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [23:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,

  // LANES
  output logic [3:0]          tbl_we,
  output logic [5:0]          tbl_conn,
  output logic                tbl_valid,
  output tuple_t              tbl_tuple,
  output logic [3:0]          cmd_valid,
  input  logic [3:0]          cmd_ready,
  output conn_cmd_t           cmd,
  input  logic [3:0][63:0]    lane_failed,

  // RING MANAGER
  input  logic                tail_copy_we,
  input  logic [5:0]          tail_copy_queue,
  input  logic [5:0]          tail_copy_value,
  output logic                bind_we,
  output logic [5:0]          bind_queue,
  output logic                bind_bound,
  output logic [1:0]          bind_lane,
  output logic [5:0]          bind_conn
);

  localparam int REG_HOST_IP  = 0;
  localparam int REG_LOCAL_IP = 1;
  localparam int REG_PORTS    = 2;
  localparam int REG_ISN      = 3;
  localparam int REG_CONFIG   = 4;
  localparam int REG_COMMAND  = 5;
  localparam int REG_STATUS   = 6;

  localparam logic [1:0] RESULT_OK        = 2'd0;
  localparam logic [1:0] RESULT_BOUND     = 2'd1;
  localparam logic [1:0] RESULT_NOT_CLOSED = 2'd2;
  localparam logic [3:0] RESULT_PENDING   = 4'd3;

  // REQUEST REGISTER
  // The request is taken into flops first, so that the address decode and the
  // register read selection start here rather than at the bus decoder. Every
  // access is answered a cycle later for it. A command is judged busy by the
  // state at the bus request, as before the register, so that a command written
  // in the sequencer's last cycle is still ignored and the OPEN that follows a
  // command samples its tail no earlier than it did.
  logic        req;
  logic        req_we;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic        req_busy;

  // CONNECTION STATE
  logic [63:0]      open;
  logic [63:0]      queue_bound;
  logic [63:0][1:0] conn_port;
  logic [63:0][5:0] conn_queue;
  logic [63:0][3:0] result;
  logic [63:0]      overrun;

  // FIELD MEMORY
  // Fields of connection c sit at c*8 + register; they are latched into the lane at OPEN.
  logic        ram_we;
  logic [8:0]  ram_waddr;
  logic [31:0] ram_wdata;
  logic        ram_re;
  logic [8:0]  ram_raddr;
  logic [31:0] ram_rdata;

  sram_dp #(.WIDTH(32), .DEPTH(512)) u_fields (
    .clk     (clk),
    .wr_en   (ram_we),
    .wr_addr (ram_waddr),
    .wr_data (ram_wdata),
    .rd_en   (ram_re),
    .rd_addr (ram_raddr),
    .rd_data (ram_rdata)
  );

  // COMMAND SEQUENCER
  typedef enum logic [3:0] {
    IDLE, READ_CONFIG, CHECK, READ_HOST_IP, READ_LOCAL_IP, READ_PORTS, READ_ISN,
    TABLE, SEND, DONE
  } state_e;

  state_e      state;
  logic [5:0]  active;
  logic [1:0]  active_cmd;
  logic [1:0]  port;
  logic [5:0]  queue;
  logic        hdgst;
  logic        ddgst;
  tuple_t      tuple;

  logic [5:0]  reg_conn;
  logic [2:0]  reg_index;
  logic        host_field_read;
  logic        busy;

  logic        reg_valid;     // connection 0 to 63, upper offset bits zero

  assign reg_conn  = req_addr[10:5];
  assign reg_index = req_addr[4:2];
  assign reg_valid = (req_addr[15:11] == 5'd0);
  assign busy      = (state != IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) req <= 1'b0;
    else req <= rb_req;
  end

  always_ff @(posedge clk) begin
    if (rb_req) begin
      req_we    <= rb_we;
      req_addr  <= rb_addr[15:2];
      req_wdata <= rb_wdata;
      req_busy  <= busy;
    end
  end

  // The host's field reads and the sequencer's reads share the RAM read port, and a
  // host read waits while the sequencer holds it.
  logic seq_reading;
  logic host_read_wait;
  logic host_want;
  logic host_read_go;

  assign seq_reading = (state == READ_CONFIG) || (state == READ_HOST_IP) ||
                       (state == READ_LOCAL_IP) || (state == READ_PORTS) || (state == READ_ISN);
  assign host_field_read = req && !req_we && reg_valid && (reg_index <= 3'(REG_CONFIG));
  assign host_want       = host_field_read || host_read_wait;
  assign host_read_go    = host_want && !seq_reading;
  assign ram_we    = req && req_we && reg_valid && (reg_index <= 3'(REG_CONFIG));
  assign ram_waddr = {reg_conn, reg_index};
  assign ram_wdata = req_wdata;

  always_comb begin
    ram_re    = host_read_go;
    ram_raddr = {reg_conn, reg_index};
    unique case (state)
      READ_CONFIG:   begin ram_re = 1'b1; ram_raddr = {active, 3'(REG_CONFIG)};   end
      READ_HOST_IP:  begin ram_re = 1'b1; ram_raddr = {active, 3'(REG_HOST_IP)};  end
      READ_LOCAL_IP: begin ram_re = 1'b1; ram_raddr = {active, 3'(REG_LOCAL_IP)}; end
      READ_PORTS:    begin ram_re = 1'b1; ram_raddr = {active, 3'(REG_PORTS)};    end
      READ_ISN:      begin ram_re = 1'b1; ram_raddr = {active, 3'(REG_ISN)};      end
      default: ;
    endcase
  end

  // TAIL COPY
  // Each queue's tail, kept from the ring manager's tail stream in distributed
  // RAM (flops in the ASIC, not a macro) and cleared in the 64 cycles after reset.
  // The stream brings nothing then, since no queue can be bound before the clear
  // is over: an OPEN waits for it in READ_CONFIG, and a CLOSE reaches TABLE only
  // for a connection opened since reset.
  logic       init_active;
  logic [5:0] init_queue;
  logic [5:0] tail_ram [64];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_queue  <= '0;
    end else if (init_active) begin
      init_queue <= init_queue + 6'd1;
      if (init_queue == 6'd63) init_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (init_active || tail_copy_we)
      tail_ram[init_active ? init_queue : tail_copy_queue] <= init_active ? 6'd0 : tail_copy_value;
  end

  logic start;
  assign start = req && req_we && reg_valid && (reg_index == 3'(REG_COMMAND)) &&
                 (req_wdata[1:0] == CONN_CMD_OPEN || req_wdata[1:0] == CONN_CMD_CLOSE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      active      <= '0;
      active_cmd  <= '0;
      port        <= '0;
      queue       <= '0;
      hdgst       <= 1'b0;
      ddgst       <= 1'b0;
      tuple       <= '0;
      open        <= '0;
      conn_port   <= '0;
      conn_queue  <= '0;
      result      <= '0;
      overrun     <= '0;
      queue_bound <= '0;
      bind_we     <= 1'b0;
      bind_queue  <= '0;
      bind_bound  <= 1'b0;
      bind_lane   <= '0;
      bind_conn   <= '0;
      tbl_we      <= '0;
      tbl_conn    <= '0;
      tbl_valid   <= 1'b0;
      tbl_tuple   <= '0;
      cmd_valid   <= '0;
      cmd         <= '0;
    end else begin
      tbl_we  <= '0;
      bind_we <= 1'b0;

      if (start && req_busy) overrun[reg_conn] <= 1'b1;

      unique case (state)
        IDLE: if (start && !req_busy) begin
          active     <= reg_conn;
          active_cmd <= req_wdata[1:0];
          result[reg_conn] <= RESULT_PENDING;
          overrun[reg_conn] <= 1'b0;
          if (req_wdata[1:0] == CONN_CMD_OPEN) state <= READ_CONFIG;
          else if (open[reg_conn]) begin
            port  <= conn_port[reg_conn];
            queue <= conn_queue[reg_conn];
            state <= TABLE;
          end else begin
            result[reg_conn] <= {2'b00, RESULT_OK};
          end
        end

        READ_CONFIG: if (!init_active) state <= CHECK;

        CHECK: begin
          port  <= ram_rdata[1:0];
          queue <= ram_rdata[13:8];
          hdgst <= ram_rdata[16];
          ddgst <= ram_rdata[17];
          if (open[active]) begin
            result[active] <= {2'b00, RESULT_NOT_CLOSED};
            state <= IDLE;
          end else if (queue_bound[ram_rdata[13:8]]) begin
            result[active] <= {2'b00, RESULT_BOUND};
            state <= IDLE;
          end else begin
            state <= READ_HOST_IP;
          end
        end

        READ_HOST_IP:  state <= READ_LOCAL_IP;
        READ_LOCAL_IP: begin tuple.host_ip  <= ram_rdata; state <= READ_PORTS; end
        READ_PORTS:    begin tuple.local_ip <= ram_rdata; state <= READ_ISN;   end
        READ_ISN: begin
          tuple.host_port  <= ram_rdata[31:16];
          tuple.local_port <= ram_rdata[15:0];
          state <= TABLE;
        end

        TABLE: begin
          tbl_we[port] <= 1'b1;
          tbl_conn     <= active;
          tbl_valid    <= (active_cmd == CONN_CMD_OPEN);
          tbl_tuple    <= tuple;
          state        <= SEND;
          cmd_valid[port] <= 1'b1;
          cmd.cmd   <= active_cmd;
          cmd.conn  <= active;
          cmd.queue <= queue;
          cmd.hdgst <= hdgst;
          cmd.ddgst <= ddgst;
          cmd.tail  <= tail_ram[queue];
          cmd.isn   <= (active_cmd == CONN_CMD_OPEN) ? ram_rdata : '0;
        end

        // The binding is sent a cycle ahead, so that the ring manager's copy
        // changes together with queue_bound. A CLOSE sends the lane and
        // connection again, which the queue keeps while unbound.
        SEND: if (cmd_ready[port]) begin
          cmd_valid  <= '0;
          state      <= DONE;
          bind_we    <= 1'b1;
          bind_queue <= queue;
          bind_bound <= active_cmd == CONN_CMD_OPEN;
          bind_lane  <= port;
          bind_conn  <= active;
        end

        DONE: begin
          if (active_cmd == CONN_CMD_OPEN) begin
            open[active]       <= 1'b1;
            conn_port[active]  <= port;
            conn_queue[active] <= queue;
            queue_bound[queue] <= 1'b1;
          end else begin
            open[active]       <= 1'b0;
            queue_bound[queue] <= 1'b0;
          end
          result[active] <= {2'b00, RESULT_OK};
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // REGISTER READS
  // The lanes' failed bits are copied next to the status read, so the selection by
  // connection and port stays local. A status read sees a failure a cycle later.
  logic             field_read_q;
  logic [1:0]       status_state;
  logic [3:0][63:0] failed_copy;
  logic             failed;

  always_ff @(posedge clk) begin
    failed_copy <= lane_failed;
  end

  always_comb begin
    failed = 1'b0;
    for (int k = 0; k < 4; k++)
      if (conn_port[reg_conn] == 2'(k)) failed = failed_copy[k][reg_conn];
  end

  always_comb begin
    if (!open[reg_conn]) status_state = 2'd0;
    else if (failed) status_state = 2'd2;
    else status_state = 2'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_read_q   <= 1'b0;
      host_read_wait <= 1'b0;
      rb_ack         <= 1'b0;
      rb_rdata       <= '0;
    end else begin
      field_read_q   <= host_read_go;
      host_read_wait <= host_want && seq_reading;
      rb_ack       <= field_read_q || (req && (req_we || !host_field_read));
      if (field_read_q) rb_rdata <= ram_rdata;
      else if (req && !req_we) begin
        if (reg_valid && reg_index == 3'(REG_STATUS))
          rb_rdata <= {23'd0, overrun[reg_conn], result[reg_conn], 2'b00, status_state};
        else
          rb_rdata <= '0;
      end
    end
  end

`ifndef SYNTHESIS
  bit reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk or negedge rst_n) if (!rst_n) reset_seen <= 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && reset_seen && init_active && tail_copy_we)
      $error("conn_mgr: tail of queue %0d arrives while the copy is cleared", tail_copy_queue);
  end
`endif

endmodule
