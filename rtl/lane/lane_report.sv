module lane_report #(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic         lane_clk,
  input  logic         lane_rst,

  input  logic         report,
  input  logic [11:0]  sequence_number,
  input  logic [4:0]   covered,

  input  logic         live,
  input  logic         last,
  input  logic [10:0]  index,
  input  logic         impaired,
  input  logic [4:0]   count,
  input  logic         flag,
  input  logic [15:0]  power,
  output logic         written,

  input  logic         core_clk,
  input  logic [7:0]   read_address,
  output logic [31:0]  read_data
);

  localparam int ENTRIES = 63;

  // the sweep ends with index 2,048, which is never impaired
  logic sweep_end, step, close;

  always_ff @(posedge lane_clk or posedge lane_rst)
    if (lane_rst) sweep_end <= 1'b0;
    else          sweep_end <= report && live && last;

  assign step  = (report && live) || sweep_end;

  // open range
  logic        open, range_flagged;
  logic [10:0] range_first;
  logic [15:0] range_power;
  logic [4:0]  range_peak;
  logic [11:0] range_length;

  assign close        = open && step && !(live && impaired);
  assign range_length = (sweep_end ? 12'd2048 : {1'b0, index}) - {1'b0, range_first};

  always_ff @(posedge lane_clk or posedge lane_rst)
    if (lane_rst)   open <= 1'b0;
    else if (close) open <= 1'b0;
    else if (report && live && impaired) open <= 1'b1;

  always_ff @(posedge lane_clk)
    if (report && live && impaired) begin
      if (!open) begin
        range_first   <= index;
        range_flagged <= flag;
        range_power   <= power;
        range_peak    <= count;
      end else begin
        range_flagged <= range_flagged || flag;
        if (power > range_power) range_power <= power;
        if (count > range_peak)  range_peak  <= count;
      end
    end

  // ranges found, and the header sequence after the sweep
  logic [10:0] found;
  logic        stored;
  logic [3:0]  tail;

  assign stored = close && found < 11'(ENTRIES);

  always_ff @(posedge lane_clk or posedge lane_rst)
    if (lane_rst) begin
      found <= '0;
      tail  <= '0;
    end else begin
      tail <= {tail[2:0], sweep_end};
      if (tail[3])    found <= '0;
      else if (close) found <= found + 1'b1;
    end

  assign written = tail[3];

  // two-word holding register: an entry's first word goes to the write register at its
  // close and the second follows in the next cycle, so no write has to wait, because two
  // closes are at least two cycles apart
  logic        write_enable /* verilator public_flat_rd */;
  logic        second_pending;
  logic [8:0]  write_address /* verilator public_flat_rd */;
  logic [31:0] write_data /* verilator public_flat_rd */;
  logic [20:0] second_word;
  logic        bank;

  assign bank = sequence_number[0];

  always_ff @(posedge lane_clk or posedge lane_rst)
    if (lane_rst) begin
      write_enable   <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      write_enable   <= stored || second_pending || tail[1] || tail[2];
      second_pending <= stored;
    end

  always_ff @(posedge lane_clk)
    if (stored) begin
      write_address <= {1'b0, bank, found[5:0] + 6'd1, 1'b0};
      write_data    <= {range_flagged, 3'd0, range_length, 5'd0, range_first};
      second_word   <= {range_peak, range_power};
    end else if (second_pending) begin
      write_address <= {write_address[8:1], 1'b1};
      write_data    <= {11'd0, second_word};
    end else if (tail[1]) begin
      write_address <= {1'b0, bank, 7'd0};
      write_data    <= {14'd0, PORT, sequence_number, 4'hF};
    end else if (tail[2]) begin
      write_address <= {1'b0, bank, 7'd1};
      write_data    <= {found > 11'(ENTRIES), 10'd0, covered, 5'd0, found};
    end

  // report RAM, written on the lane clock and read by the host on the core clock
  logic [31:0] memory [512];
  logic [31:0] read_word;

  initial for (int a = 0; a < 512; a++) memory[a] = '0;

  always_ff @(posedge lane_clk)
    if (write_enable) memory[write_address] <= write_data;

  // the read address is the host's held address, and the output is registered beside
  // the block RAM before it travels to the host
  always_ff @(posedge core_clk) begin
    read_word <= memory[{1'b0, read_address}];
    read_data <= read_word;
  end

`ifndef SYNTHESIS
  always @(posedge lane_clk)
    if (!lane_rst && stored && second_pending)
      $error("report entry of port %0d closed while the previous entry is being written", PORT);
`endif

endmodule
