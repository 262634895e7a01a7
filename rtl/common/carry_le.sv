// enable && a <= b, on one carry chain; with MUXED the select picks b1 over b0 in the
// same LUTs. The chain runs from the low bit with a carry in of one, each bit passes the
// carry where a and b agree and otherwise generates the inverse of a. The enable sits
// on the input that the generate table never sees, so a low enable ends the chain low.
module carry_le #(
  parameter int WIDTH = 12,
  parameter bit MUXED = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b0,
  input  logic [WIDTH-1:0] b1,
  input  logic             select,
  input  logic             enable,
  output logic             y
);

  localparam int HALVES = WIDTH + 2;
  localparam int CELLS  = (HALVES + 1) / 2;

  // inputs A, B, C, D of a bit: a, b0, 0, 1 plain; select, a, b0, b1 muxed
  localparam logic [15:0] BIT_PLAIN = 16'h9955;
  localparam logic [15:0] BIT_MUXED = 16'hC963;
  localparam logic [15:0] ENABLE    = 16'hF0F0;

  logic [2*CELLS-1:0] in_a, in_b, in_c, in_d;
  // the carry out of the last cell and the sums of the bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*CELLS-1:0] sum;
  logic [CELLS:0]     carry;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    in_a = '0;
    in_b = '0;
    in_c = '0;
    in_d = '0;
    for (int i = 0; i < WIDTH; i++)
      if (MUXED) begin
        in_a[i] = select;
        in_b[i] = a[i];
        in_c[i] = b0[i];
        in_d[i] = b1[i];
      end else begin
        in_a[i] = a[i];
        in_b[i] = b0[i];
        in_d[i] = 1'b1;
      end
    in_c[WIDTH] = enable;
  end

  function automatic logic [15:0] table_of(int half);
    if (half < WIDTH)  return MUXED ? BIT_MUXED : BIT_PLAIN;
    if (half == WIDTH) return ENABLE;
    return 16'h0000;
  endfunction

  assign carry[0] = 1'b1;

  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    CCU2C #(
      .INIT0(table_of(2 * c)), .INIT1(table_of(2 * c + 1)), .INJECT1_0("NO"), .INJECT1_1("NO")
    ) u_cell (
      .CIN(carry[c]),
      .A0(in_a[2*c]), .B0(in_b[2*c]), .C0(in_c[2*c]), .D0(in_d[2*c]),
      .A1(in_a[2*c+1]), .B1(in_b[2*c+1]), .C1(in_c[2*c+1]), .D1(in_d[2*c+1]),
      .S0(sum[2*c]), .S1(sum[2*c+1]),
      .COUT(carry[c+1])
    );
  end

  assign y = sum[WIDTH+1];

endmodule
