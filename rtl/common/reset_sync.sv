// asserted asynchronously, released after STAGES edges of clk
module reset_sync #(
  parameter int STAGES = 2,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in,
  output logic [COPIES-1:0] rst_out
);

  (* async_reg = "true" *) logic [STAGES-2:0] chain;

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) chain <= '1;
    else        chain <= STAGES > 2 ? (STAGES-1)'({chain, 1'b0}) : '0;

  // The last stage is copied, one flop per group of loads, and each copy is kept in
  // synthesis. A single reset net over the die kept router1 ripping up its own arcs.
  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    (* async_reg = "true" *) logic last;

    (* keep *)
    always_ff @(posedge clk or posedge rst_in)
      if (rst_in) last <= 1'b1;
      else        last <= chain[STAGES-2];

    assign rst_out[k] = last;
  end

endmodule
