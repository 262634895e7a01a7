module fft_multiplier (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product
);

  // The inputs are registered in the fabric, because the static placer did not converge on some
  // seeds with the input registers of the cell in use.
  logic [17:0] a_q, b_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // A second input stage is kept apart for every multiplier, so that it can be placed beside the
  // DSP site. In the full device the multipliers sit far from the logic that feeds them, and a
  // stage shared by two of them cannot cut both routes.
  logic [17:0] a_near, b_near;

  (* keep *) always_ff @(posedge clk) begin
    a_near <= a_q;
    b_near <= b_q;
  end

  dsp_product multiplier (.clk(clk), .a(a_near), .b(b_near), .product(product));

endmodule
