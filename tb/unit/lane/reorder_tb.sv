`timescale 1ps / 1ps

module reorder_tb;

  logic        core_clk = 1'b0;
  logic        lane_clk = 1'b0;
  logic        core_rst = 1'b1;
  logic        lane_rst = 1'b1;
  logic        write_enable = 1'b0;
  logic [11:0] write_address = '0;
  logic [35:0] write_data = '0;
  logic        read_enable = 1'b0;
  logic        read_bank = 1'b0;
  logic [10:0] read_address = '0;
  logic [35:0] read_data;

  lane_reorder dut (.*);

  always #4883 core_clk = ~core_clk;
  always #6510 lane_clk = ~lane_clk;

  int plant = 0;

  task automatic write_symbol(input int symbol);
    for (int a = 0; a < 2048; a++) begin
      @(posedge core_clk);
      write_enable  <= 1'b1;
      write_address <= {1'(symbol), 11'(a)};
      write_data    <= 36'(symbol * 4096 + a);
    end
    @(posedge core_clk);
    write_enable <= 1'b0;
  endtask

  task automatic read_symbol(input int symbol, input int count);
    for (int a = 0; a < count; a++) begin
      @(posedge lane_clk);
      read_enable  <= 1'b1;
      read_bank    <= 1'(symbol);
      read_address <= 11'(a);
    end
    @(posedge lane_clk);
    read_enable <= 1'b0;
  endtask

  // the lane reads a symbol from half way through its fill, as it does in the schedule
  task automatic pass(input int symbol, input int count);
    fork
      write_symbol(symbol);
      if (count > 0) begin
        wait (write_enable && write_address[10:0] == 11'd1024);
        read_symbol(symbol, count);
      end
    join
  endtask

  // symbols 0 to 6 alternate between the banks. symbol 2 is never read, as after a relock
  // that drops its lane start, and symbol 4 overwrites it while the lane reads symbol 4.
  // with +plant symbol 4 is read only in part before symbol 6 overwrites its bank.
  initial begin
    void'($value$plusargs("plant=%d", plant));
    repeat (4) @(posedge lane_clk);
    core_rst = 1'b0;
    lane_rst = 1'b0;
    for (int symbol = 0; symbol < 7; symbol++)
      pass(symbol, symbol == 2 ? 0 : plant != 0 && symbol == 4 ? 1024 : 2048);
    $display("PASS");
    $finish;
  end

endmodule
