// sum of two masked operands on one carry chain: a counts where keep_a is set, b where
// keep_b is set. Each bit's table takes a, keep_a, b, keep_b, and its generate half sees
// only a and keep_a, which carry exactly where the masked bits agree.
module carry_add #(
  parameter int WIDTH = 11
) (
  input  logic [WIDTH-1:0] a,
  input  logic             keep_a,
  input  logic [WIDTH-1:0] b,
  input  logic             keep_b,
  output logic [WIDTH:0]   sum
);

  localparam int CELLS = (WIDTH + 2) / 2;
  localparam logic [15:0] BIT = 16'h7888;

  logic [2*CELLS-1:0] in_a, in_b, in_c, in_d;
  // the carry out of the last cell, and its upper sum where the width is even, are not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*CELLS-1:0] bits;
  logic [CELLS:0]     carry;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    in_a = '0;
    in_b = '0;
    in_c = '0;
    in_d = '0;
    for (int i = 0; i < WIDTH; i++) begin
      in_a[i] = a[i];
      in_b[i] = keep_a;
      in_c[i] = b[i];
      in_d[i] = keep_b;
    end
  end

  function automatic logic [15:0] table_of(int half);
    return half < WIDTH ? BIT : 16'h0000;
  endfunction

  assign carry[0] = 1'b0;

  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    CCU2C #(
      .INIT0(table_of(2 * c)), .INIT1(table_of(2 * c + 1)), .INJECT1_0("NO"), .INJECT1_1("NO")
    ) u_cell (
      .CIN(carry[c]),
      .A0(in_a[2*c]), .B0(in_b[2*c]), .C0(in_c[2*c]), .D0(in_d[2*c]),
      .A1(in_a[2*c+1]), .B1(in_b[2*c+1]), .C1(in_c[2*c+1]), .D1(in_d[2*c+1]),
      .S0(bits[2*c]), .S1(bits[2*c+1]),
      .COUT(carry[c+1])
    );
  end

  assign sum = bits[WIDTH:0];

endmodule
