`timescale 1ns / 1ps

// simulation model of the two-bit carry cell; each half's LUT4 gives the propagate
// signal, and the LUT2 formed by the low four bits of its table gives the generate
// signal that passes up the chain where the propagate is low

/* verilator lint_off DECLFILENAME */
/* verilator lint_off WIDTHEXPAND */

module CCU2C #(
  parameter [15:0] INIT0     = 16'h0000,
  parameter [15:0] INIT1     = 16'h0000,
  parameter        INJECT1_0 = "YES",
  parameter        INJECT1_1 = "YES"
) (
  input  logic CIN,
  input  logic A0, B0, C0, D0,
  input  logic A1, B1, C1, D1,
  output logic S0, S1,
  output logic COUT
);

  logic propagate0, generate0, propagate1, generate1, carry0;

  assign propagate0 = INIT0[{D0, C0, B0, A0}];
  assign generate0  = INJECT1_0 == "YES" ? 1'b0 : INIT0[{B0, A0}];
  assign S0         = propagate0 ^ (INJECT1_0 == "YES" ? 1'b0 : CIN);
  assign carry0     = propagate0 ? CIN : generate0;

  assign propagate1 = INIT1[{D1, C1, B1, A1}];
  assign generate1  = INJECT1_1 == "YES" ? 1'b0 : INIT1[{B1, A1}];
  assign S1         = propagate1 ^ (INJECT1_1 == "YES" ? 1'b0 : carry0);
  assign COUT       = propagate1 ? carry0 : generate1;

endmodule
