// lg of a 36-bit power, unsigned Q6.10; the LOG table is outside, read one cycle after
// table_address
module lane_log (
  input  logic        clk,
  input  logic [35:0] value,
  output logic [9:0]  table_address,
  input  logic [9:0]  table_data,
  output logic [15:0] log
);

  // the leading one is found in two steps, its group of six bits in the first cycle and the
  // bit within the group in the second, so neither cycle holds a 36-bit priority encoder
  function automatic logic [2:0] leading_zeros6(input logic [5:0] v);
    logic [2:0] zeros;
    zeros = 3'd6;
    for (int k = 0; k < 6; k++)
      if (v[k]) zeros = 3'(5 - k);
    return zeros;
  endfunction

  // group of the leading one
  logic [35:0] coarse_1;
  logic [5:0]  skipped_1;
  logic        small_1;

  always_ff @(posedge clk) begin
    logic [5:0]  any, first;
    logic [35:0] coarse;
    logic [5:0]  skipped;
    for (int g = 0; g < 6; g++) any[g] = |value[35 - 6*g -: 6];
    for (int g = 0; g < 6; g++) first[g] = any[g] && (g == 0 || !(|(any & 6'((1 << g) - 1))));
    coarse  = '0;
    skipped = 6'd36;
    for (int g = 0; g < 6; g++)
      if (first[g]) begin
        coarse  = coarse | (value << (6 * g));
        skipped = 6'(6 * g);
      end
    coarse_1  <= coarse;
    skipped_1 <= skipped;
    small_1   <= value <= 36'd1;
  end

  // mantissa bits below the leading one
  logic [5:0] exponent_2, exponent_3;
  logic       small_2, small_3;

  always_ff @(posedge clk) begin
    logic [2:0] zeros;
    zeros = leading_zeros6(coarse_1[35:30]);
    table_address <= 10'((coarse_1 << zeros) >> 25);
    exponent_2    <= 6'd35 - skipped_1 - 6'(zeros);
    small_2       <= small_1;
    exponent_3    <= exponent_2;
    small_3       <= small_2;
  end

  always_ff @(posedge clk) log <= small_3 ? 16'd0 : {exponent_3, table_data};

endmodule
