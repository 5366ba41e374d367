// The 64 queue block RAMs as 32 pairs in eight banks, with two write buses and two read channels.
module ring_array #(
  parameter int TAG_W = 15
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [1:0][31:0]             wr_hit,     // one-hot pair of each bus
  input  logic [1:0][8:0]              wr_addr,
  input  logic [1:0][71:0]             wr_data,

  input  logic [1:0]                   rd_valid,
  input  logic [1:0][31:0]             rd_hit,
  input  logic [1:0][8:0]              rd_addr,
  input  logic [1:0][TAG_W-1:0]        rd_tag,

  output logic [1:0]                   ret_valid,
  output logic [1:0][TAG_W-1:0]        ret_tag,
  output logic [1:0][71:0]             ret_data
);

  // Bank b holds pairs b, b + 8, b + 16 and b + 24, so that neighbouring pairs, which
  // the scheduler's round robin and the post buses tend to visit together, fall in
  // different banks. A bank has one write port and one read port, shared by its four
  // pairs, and its own address and data registers next to its block RAMs. The two
  // buses never write one bank in the same cycle, nor do the two channels read one.
  localparam int BANKS = 8;
  localparam int WAYS  = 4;

  function automatic logic [BANKS-1:0] bank_hits(input logic [31:0] hit);
    logic [BANKS-1:0] bank;
    bank = '0;
    for (int p = 0; p < 32; p++) bank[p % BANKS] |= hit[p];
    return bank;
  endfunction

  function automatic logic [WAYS-1:0] way_hits(input logic [31:0] hit, input int b);
    logic [WAYS-1:0] way;
    for (int w = 0; w < WAYS; w++) way[w] = hit[b + BANKS * w];
    return way;
  endfunction

  logic [1:0][BANKS-1:0] wr_bank;
  logic [1:0][BANKS-1:0] rd_bank;

  assign wr_bank[0] = bank_hits(wr_hit[0]);
  assign wr_bank[1] = bank_hits(wr_hit[1]);
  assign rd_bank[0] = bank_hits(rd_hit[0]);
  assign rd_bank[1] = bank_hits(rd_hit[1]);

  // BANKS
  // Two register stages carry each bank's write and read port from the buses to its
  // RAMs: the first takes the bus choice, the second sits beside the RAMs. A stage is
  // loaded only for an access to its bank, so that synthesis cannot merge the copies.
  logic [BANKS-1:0][WAYS-1:0][71:0] ram_rdata;
  logic [1:0][BANKS-1:0]            read_by;     // channel of the read in the bank
  logic [1:0][BANKS-1:0]            read_out;    // channel of the bank's RAM outputs

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [WAYS-1:0] we_first;
    logic [WAYS-1:0] re_first;
    logic [1:0]      by_first;
    logic [8:0]      waddr_first;
    logic [71:0]     wdata_first;
    logic [8:0]      raddr_first;
    logic [WAYS-1:0] ram_we;
    logic [WAYS-1:0] ram_re;
    logic [8:0]      ram_waddr;
    logic [71:0]     ram_wdata;
    logic [8:0]      ram_raddr;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        we_first      <= '0;
        re_first      <= '0;
        by_first      <= '0;
        ram_we        <= '0;
        ram_re        <= '0;
        read_by[0][b] <= 1'b0;
        read_by[1][b] <= 1'b0;
        read_out[0][b] <= 1'b0;
        read_out[1][b] <= 1'b0;
      end else begin
        we_first       <= way_hits(wr_hit[0] | wr_hit[1], b);
        re_first       <= way_hits(rd_hit[0] | rd_hit[1], b);
        by_first       <= {rd_bank[1][b], rd_bank[0][b]};
        ram_we         <= we_first;
        ram_re         <= re_first;
        read_by[0][b]  <= by_first[0];
        read_by[1][b]  <= by_first[1];
        read_out[0][b] <= read_by[0][b];
        read_out[1][b] <= read_by[1][b];
      end
    end

    always_ff @(posedge clk) begin
      if (wr_bank[0][b] || wr_bank[1][b]) begin
        waddr_first <= wr_bank[0][b] ? wr_addr[0] : wr_addr[1];
        wdata_first <= wr_bank[0][b] ? wr_data[0] : wr_data[1];
      end
      if (rd_bank[0][b] || rd_bank[1][b]) raddr_first <= rd_bank[0][b] ? rd_addr[0] : rd_addr[1];

      if (we_first != '0) begin
        ram_waddr <= waddr_first;
        ram_wdata <= wdata_first;
      end
      if (re_first != '0) ram_raddr <= raddr_first;
    end

    // BLOCK RAM PAIRS
    // A pair that was not read returns zero, from the block RAM's output reset.
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      sram_dp #(.WIDTH(36), .DEPTH(512), .ZERO_IDLE(1'b1)) u_low (
        .clk     (clk),
        .wr_en   (ram_we[w]),
        .wr_addr (ram_waddr),
        .wr_data (ram_wdata[35:0]),
        .rd_en   (ram_re[w]),
        .rd_addr (ram_raddr),
        .rd_data (ram_rdata[b][w][35:0])
      );

      sram_dp #(.WIDTH(36), .DEPTH(512), .ZERO_IDLE(1'b1)) u_high (
        .clk     (clk),
        .wr_en   (ram_we[w]),
        .wr_addr (ram_waddr),
        .wr_data (ram_wdata[71:36]),
        .rd_en   (ram_re[w]),
        .rd_addr (ram_raddr),
        .rd_data (ram_rdata[b][w][71:36])
      );
    end
  end

  // READ CHANNELS
  // The bank's four outputs are ORed once, in one LUT a bit beside the bank, and
  // copied into each channel's flops, which are held at zero unless the channel read
  // the bank (a synchronous reset, no LUT). Each channel then ORs the eight banks in
  // two registered levels.
  logic [BANKS-1:0][71:0] bank_word;

  for (genvar b = 0; b < BANKS; b++) begin : g_word
    assign bank_word[b] = ram_rdata[b][0] | ram_rdata[b][1] | ram_rdata[b][2] | ram_rdata[b][3];
  end

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [4:0]              pipe_valid;
    logic [4:0][TAG_W-1:0]   pipe_tag;
    logic [BANKS-1:0][71:0]  gated;
    logic [1:0][71:0]        half;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pipe_valid   <= '0;
        ret_valid[c] <= 1'b0;
      end else begin
        pipe_valid   <= {pipe_valid[3:0], rd_valid[c]};
        ret_valid[c] <= pipe_valid[4];
      end
    end

    always_ff @(posedge clk) begin
      pipe_tag <= {pipe_tag[3:0], rd_tag[c]};
      for (int b = 0; b < BANKS; b++) gated[b] <= read_out[c][b] ? bank_word[b] : 72'd0;
      half[0] <= gated[0] | gated[1] | gated[2] | gated[3];
      half[1] <= gated[4] | gated[5] | gated[6] | gated[7];
      ret_data[c] <= half[0] | half[1];
      ret_tag[c]  <= pipe_tag[4];
    end
  end

`ifndef SYNTHESIS
  bit reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk or negedge rst_n) if (!rst_n) reset_seen <= 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && reset_seen) begin
      if ((wr_bank[0] & wr_bank[1]) != '0)
        $error("ring_array: both write buses in bank %0d", $clog2(wr_bank[0] & wr_bank[1]));
      if ((rd_bank[0] & rd_bank[1]) != '0)
        $error("ring_array: both read channels in bank %0d", $clog2(rd_bank[0] & rd_bank[1]));
    end
  end
`endif

endmodule
