module stage (
  input  logic clk,
  input  logic d,
  output logic q
);
  always_ff @(posedge clk) q <= d;
endmodule

module rams #(
  parameter int COUNT = 1
) (
  input  logic clk,
  input  logic d,
  output logic q
);
  logic [10:0] address;
  logic [COUNT-1:0] bits;

  always_ff @(posedge clk) address <= {address[9:0], d};

  for (genvar k = 0; k < COUNT; k++) begin : g_ram
    (* ram_style = "block" *) logic [8:0] memory [2048];
    logic [8:0] word;

    always_ff @(posedge clk) begin
      if (d) memory[address] <= {9{address[k % 11]}};
      word <= memory[address ^ 11'(k)];
    end

    assign bits[k] = ^word;
  end

  always_ff @(posedge clk) q <= ^bits;
endmodule

module lane_stub (
  input  logic       clk,
  input  logic [3:0] d,
  output logic [3:0] q
);
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic fifo_out;

    rams #(.COUNT(4)) u_fifo (.clk, .d(d[k]), .q(fifo_out));
    stage u_report (.clk, .d(fifo_out), .q(q[k]));
  end
endmodule

module fft_stub (
  input  logic clk,
  input  logic d,
  output logic q
);
  logic middle;

  rams #(.COUNT(1)) rom12 (.clk, .d, .q(middle));
  rams #(.COUNT(1)) rom34 (.clk, .d(middle), .q);
endmodule

module host_stub (
  input  logic clk,
  input  logic d,
  output logic q
);
  stage u_qspi (.clk, .d, .q);
endmodule

module regions_rams (
  input  logic       clk,
  input  logic [3:0] d,
  output logic [6:0] q
);
  logic [4:0] chain;

  // the lane FIFOs fill 16 of the framer's 30 sites, and the framer takes one more than is left
  rams #(.COUNT(15)) frames (.clk, .d(d[0]), .q(chain[0]));

  for (genvar p = 0; p < 4; p++) begin : g_port
    stage front (.clk, .d(chain[p]), .q(chain[p + 1]));
  end

  host_stub registers (.clk, .d(chain[4]), .q(q[0]));

  lane_stub lanes (.clk, .d, .q(q[4:1]));

  for (genvar k = 0; k < 2; k++) begin : g_fft
    fft_stub transform (.clk, .d(d[k]), .q(q[5 + k]));
  end
endmodule
