// 2,048-word output FIFO in block RAM, written by the lane, read first-word-fall-through
// by the core
module lane_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_en,
  input  logic [31:0] wr_data,

  input  logic        rd_clk,
  input  logic        rd_rst,
  input  logic        rd_en,
  output logic [31:0] rd_data,
  output logic        rd_empty,
  output logic [11:0] high_water
);

  function automatic logic [11:0] to_gray(input logic [11:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [11:0] to_bin(input logic [11:0] g);
    logic [11:0] b;
    b[11] = g[11];
    for (int k = 10; k >= 0; k--) b[k] = b[k+1] ^ g[k];
    return b;
  endfunction

  // pointer crossings; the read side's synchronizer is kept out of its reset so that it
  // holds the write pointer by the time the read side leaves reset
  (* async_reg = "true" *) logic [11:0] rd_gray_s1, rd_gray_s2;
  (* async_reg = "true" *) logic [11:0] wr_gray_s1, wr_gray_s2;
  logic [11:0] wr_gray, rd_gray;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) {rd_gray_s2, rd_gray_s1} <= '0;
    else        {rd_gray_s2, rd_gray_s1} <= {rd_gray_s1, rd_gray};

  always_ff @(posedge rd_clk) {wr_gray_s2, wr_gray_s1} <= {wr_gray_s1, wr_gray};

  // write side
  logic [11:0] wr_bin;
  logic        wr_full;

  assign wr_full = wr_gray == {~rd_gray_s2[11:10], rd_gray_s2[9:0]};

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_en && !wr_full) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end

  // read side
  // The read latch of the RAM holds the next word and its output register the head word,
  // so no fabric route follows the RAM's 5 ns clock to output. The pointer comparison is
  // made a cycle ahead so that the RAM enable comes straight from flops.
  logic [11:0] rd_bin, rd_bin_next, wr_bin_at_rd, stored;
  logic [1:0]  rd_resync;
  logic        head_valid, next_valid, fetch, move, available;

  // Gray to binary over two cycles, with the parity of the upper groups taken first
  logic [11:0] wr_gray_s3;
  logic        parity_8, parity_4;

  always_ff @(posedge rd_clk) begin
    wr_gray_s3 <= wr_gray_s2;
    parity_8   <= ^wr_gray_s2[11:8];
    parity_4   <= ^wr_gray_s2[11:4];
    for (int k = 0; k < 12; k++)
      if (k >= 8)      wr_bin_at_rd[k] <= ^(wr_gray_s3 >> k);
      else if (k >= 4) wr_bin_at_rd[k] <= parity_8 ^ ^(wr_gray_s3[7:0] >> k);
      else             wr_bin_at_rd[k] <= parity_4 ^ ^(wr_gray_s3[3:0] >> k);
  end

  assign move  = next_valid && (!head_valid || rd_en);
  assign fetch = available && (!next_valid || move);

  // four 2,048 x 9 blocks, written on the lane clock and read on the core clock
  logic [35:0] write_bits, read_bits;
  logic        write;

  assign write      = wr_en && !wr_full;
  assign write_bits = 36'(wr_data);
  assign rd_data    = read_bits[31:0];

  for (genvar b = 0; b < 4; b++) begin : g_ram
    logic [8:0] data_in, data_out;
    logic [10:0] wr_address, rd_address;

    assign data_in             = write_bits[9*b +: 9];
    assign read_bits[9*b +: 9] = data_out;
    assign wr_address          = wr_bin[10:0];
    assign rd_address          = rd_bin[10:0];

    DP16KD #(
      .DATA_WIDTH_A(9), .DATA_WIDTH_B(9), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .RESETMODE("SYNC"), .GSR("DISABLED")
    ) u_ram (
      .CLKA(wr_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(wr_address[10]), .ADA12(wr_address[9]), .ADA11(wr_address[8]), .ADA10(wr_address[7]),
      .ADA9(wr_address[6]), .ADA8(wr_address[5]), .ADA7(wr_address[4]), .ADA6(wr_address[3]),
      .ADA5(wr_address[2]), .ADA4(wr_address[1]), .ADA3(wr_address[0]),
      .ADA2(1'b0), .ADA1(1'b0), .ADA0(1'b0),
      .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
      .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0),
      .DIA8(data_in[8]), .DIA7(data_in[7]), .DIA6(data_in[6]), .DIA5(data_in[5]), .DIA4(data_in[4]),
      .DIA3(data_in[3]), .DIA2(data_in[2]), .DIA1(data_in[1]), .DIA0(data_in[0]),

      .CLKB(rd_clk), .CEB(fetch), .OCEB(move), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(rd_address[10]), .ADB12(rd_address[9]), .ADB11(rd_address[8]), .ADB10(rd_address[7]),
      .ADB9(rd_address[6]), .ADB8(rd_address[5]), .ADB7(rd_address[4]), .ADB6(rd_address[3]),
      .ADB5(rd_address[2]), .ADB4(rd_address[1]), .ADB3(rd_address[0]),
      .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
      .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
      .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
      .DOB8(data_out[8]), .DOB7(data_out[7]), .DOB6(data_out[6]), .DOB5(data_out[5]), .DOB4(data_out[4]),
      .DOB3(data_out[3]), .DOB2(data_out[2]), .DOB1(data_out[1]), .DOB0(data_out[0])
    );
  end

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_bin      <= '0;
      rd_bin_next <= 12'd1;
      rd_gray     <= '0;
      rd_resync   <= 2'd3;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      available  <= 1'b0;
    end else if (rd_resync != 2'd0) begin
      rd_bin      <= wr_bin_at_rd;
      rd_bin_next <= wr_bin_at_rd + 1'b1;
      rd_gray     <= to_gray(wr_bin_at_rd);
      rd_resync   <= rd_resync - 2'd1;
      available <= 1'b0;
    end else begin
      if (fetch) begin
        rd_bin      <= rd_bin_next;
        rd_bin_next <= rd_bin_next + 1'b1;
        rd_gray     <= to_gray(rd_bin_next);
      end
      if (fetch)     next_valid <= 1'b1;
      else if (move) next_valid <= 1'b0;
      if (move)       head_valid <= 1'b1;
      else if (rd_en) head_valid <= 1'b0;
      available <= fetch ? wr_bin_at_rd != rd_bin_next : wr_bin_at_rd != rd_bin;
    end

  assign rd_empty = !head_valid;

  // occupancy, head and next word included
  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      stored     <= '0;
      high_water <= '0;
    end else begin
      stored <= wr_bin_at_rd - rd_bin + 12'(head_valid) + 12'(next_valid);
      if (stored > high_water) high_water <= stored;
    end

endmodule
