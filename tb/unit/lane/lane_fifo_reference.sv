// The output FIFO as it was with its head word in a fabric register, kept as the reference
// of fifo_tb, which requires the block RAM version to match it cycle for cycle.
module lane_fifo_reference (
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

  logic [31:0] mem [2048];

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

  always_ff @(posedge wr_clk) if (wr_en && !wr_full) mem[wr_bin[10:0]] <= wr_data;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_en && !wr_full) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end

  // read side: the RAM output register holds the next word and a register beside the RAM
  // holds the head word, because the RAM's clock to output leaves too little of the cycle
  // for the route to the framer; the pointer comparison is made a cycle ahead so that the
  // RAM enable comes straight from flops
  logic [11:0] rd_bin, rd_bin_next, wr_bin_at_rd, stored;
  logic [1:0]  rd_resync;
  logic        head_valid, next_valid, fetch, move, available;
  logic [31:0] next_word;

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

  always_ff @(posedge rd_clk) begin
    if (fetch) next_word <= mem[rd_bin[10:0]];
    if (move)  rd_data   <= next_word;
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
