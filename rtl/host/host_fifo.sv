module host_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] mem [DEPTH];

  logic [DEPTH_LOG2:0] wr_bin, wr_gray, rd_bin, rd_gray;
  logic [DEPTH_LOG2:0] wr_gray_at_rd, rd_gray_at_wr;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] to_bin(input logic [DEPTH_LOG2:0] g);
    logic [DEPTH_LOG2:0] b;
    for (int k = DEPTH_LOG2; k >= 0; k--)
      b[k] = (k == DEPTH_LOG2) ? g[k] : b[k+1] ^ g[k];
    return b;
  endfunction

  // write side, on the fall of wr_clk
  // The host port completes a word only at the fall of its last SCK cycle, because the
  // input register in the I/O cell takes the last nibble at the rise before it.
  always_ff @(negedge wr_clk) if (wr_en && !wr_full) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

  always_ff @(negedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_en && !wr_full) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end

  // pointer crossings
  (* async_reg = "true" *) logic [DEPTH_LOG2:0] rd_gray_s1, rd_gray_s2;
  (* async_reg = "true" *) logic [DEPTH_LOG2:0] wr_gray_s1, wr_gray_s2;

  always_ff @(negedge wr_clk or posedge wr_rst)
    if (wr_rst) {rd_gray_s2, rd_gray_s1} <= '0;
    else        {rd_gray_s2, rd_gray_s1} <= {rd_gray_s1, rd_gray};

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) {wr_gray_s2, wr_gray_s1} <= '0;
    else        {wr_gray_s2, wr_gray_s1} <= {wr_gray_s1, wr_gray};

  assign rd_gray_at_wr = rd_gray_s2;
  assign wr_gray_at_rd = wr_gray_s2;

  assign wr_full = wr_gray == {~rd_gray_at_wr[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_at_wr[DEPTH_LOG2-2:0]};

  // read side
  // the pointer is taken on the third cycle after reset, once the write pointer
  // has passed both synchronizer stages again; earlier it still reads zero
  logic [1:0] rd_resync;

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_bin    <= '0;
      rd_gray   <= '0;
      rd_resync <= 2'd3;
    end else if (rd_resync != 2'd0) begin
      rd_resync <= rd_resync - 1'b1;
      if (rd_resync == 2'd1) begin
        rd_bin  <= to_bin(wr_gray_at_rd);
        rd_gray <= wr_gray_at_rd;
      end
    end else if (rd_en && !rd_empty) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end

  assign rd_empty = rd_resync != 2'd0 || (rd_gray == wr_gray_at_rd);
  assign rd_data  = mem[rd_bin[DEPTH_LOG2-1:0]];

endmodule
