// simulation model of the flip-flop as the host port instantiates it: no clock
// enable, and LSR acts only when it is 1, so the unknown LSR of the IO input
// registers leaves them without a reset, as nextpnr packs them
module TRELLIS_FF #(
  parameter GSR    = "ENABLED",
  parameter CEMUX  = "1",
  parameter CLKMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter SRMODE = "LSR_OVER_CE",
  parameter REGSET = "RESET"
) (
  input      CLK,
  input      LSR,
  input      CE,
  input      DI,
  input      M,
  output reg Q
);

  wire clock = CLKMUX == "INV" ? !CLK : CLK;
  wire reset = LSR === 1'b1;

  initial Q = REGSET == "SET";

  always @(posedge clock)
    if (reset) Q <= REGSET == "SET";
    else       Q <= DI;

endmodule
