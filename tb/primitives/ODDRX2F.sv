`timescale 1ns / 1ps

// D0 leaves first, on the ECLK rising edge that coincides with the SCLK rising
// edge one SCLK cycle after D was taken, an assumed latency for lack of a published figure
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input      SCLK,
  input      ECLK,
  input      RST,
  input      D3,
  input      D2,
  input      D1,
  input      D0,
  output reg Q
);

  reg [3:0] hold;
  reg [3:0] shift;
  reg       second;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) hold <= 4'b0000;
    else     hold <= {D3, D2, D1, D0};

  // both edges in one block, because Q has a single driver in the cell
  always @(ECLK or posedge RST)
    if (RST) begin
      shift  <= 4'b0000;
      second <= 1'b0;
      Q      <= 1'b0;
    end else if (ECLK) begin
      second <= !second;
      if (!second) begin
        shift <= hold;
        Q     <= hold[0];
      end else begin
        Q     <= shift[2];
      end
    end else begin
      Q <= second ? shift[1] : shift[3];
    end

endmodule
