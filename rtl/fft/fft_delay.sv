module fft_delay #(
  parameter int WIDTH  = 36,
  parameter int LENGTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout
);

  if (LENGTH == 0) begin : g_wire
    assign dout = din;

  end else if (LENGTH < 8) begin : g_shift
    logic [WIDTH-1:0] stages [LENGTH];

    always_ff @(posedge clk) begin
      stages[0] <= din;
      for (int i = 1; i < LENGTH; i++) stages[i] <= stages[i-1];
    end

    assign dout = stages[LENGTH-1];

  end else begin : g_ring
    // the read trails the write by TRAIL entries, plus the memory register and the
    // output stages. block ram gets a second output stage, because its slow clock to
    // output leaves too little of the cycle for a route to loads placed away from it.
    localparam int OUT_STAGES = (LENGTH >= 100) ? 2 : 1;
    localparam int TRAIL = LENGTH - 1 - OUT_STAGES;
    localparam int ADDR_WIDTH = $clog2(TRAIL + 1);

    logic [ADDR_WIDTH-1:0] write_addr;
    logic [ADDR_WIDTH-1:0] read_addr;
    logic [WIDTH-1:0]      read_data;
    logic [WIDTH-1:0]      out_q [OUT_STAGES];

    if (LENGTH >= 100) begin : g_block
      (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] ring [2**ADDR_WIDTH];

      always_ff @(posedge clk) ring[write_addr] <= din;
      always_ff @(posedge clk) read_data <= ring[read_addr];
    end else begin : g_lut
      (* ram_style = "distributed", no_rw_check *) logic [WIDTH-1:0] ring [2**ADDR_WIDTH];

      always_ff @(posedge clk) ring[write_addr] <= din;
      always_ff @(posedge clk) read_data <= ring[read_addr];
    end

    always_ff @(posedge clk) begin
      write_addr <= rst ? '0 : write_addr + 1'b1;
      read_addr  <= write_addr + ADDR_WIDTH'(1 - TRAIL);
      out_q[0]   <= read_data;
      for (int i = 1; i < OUT_STAGES; i++) out_q[i] <= out_q[i-1];
    end

    assign dout = out_q[OUT_STAGES-1];
  end

endmodule
