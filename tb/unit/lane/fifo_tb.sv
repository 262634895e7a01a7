`timescale 1ns / 1ps

module fifo_tb;

  logic wr_clk = 1'b0, rd_clk = 1'b0;
  logic wr_rst = 1'b1, rd_rst = 1'b1;
  logic wr_en = 1'b0, rd_en = 1'b0;
  logic [31:0] wr_data = '0;

  logic [31:0] data, data_ref;
  logic        empty, empty_ref;
  logic [11:0] high, high_ref;

  // lane and core clocks, slightly off their rates so that the phase keeps moving
  always #6.5111 wr_clk = ~wr_clk;
  always #4.8803 rd_clk = ~rd_clk;

  lane_fifo dut (
    .wr_clk, .wr_rst, .wr_en, .wr_data, .rd_clk, .rd_rst, .rd_en,
    .rd_data(data), .rd_empty(empty), .high_water(high)
  );

  lane_fifo_reference reference (
    .wr_clk, .wr_rst, .wr_en, .wr_data, .rd_clk, .rd_rst, .rd_en,
    .rd_data(data_ref), .rd_empty(empty_ref), .high_water(high_ref)
  );

  // stimulus
  int write_percent = 80, read_percent = 70;

  always @(posedge wr_clk) begin
    wr_en   <= $urandom_range(99) < write_percent;
    wr_data <= $urandom;
  end

  always @(posedge rd_clk) rd_en <= $urandom_range(99) < read_percent;

  // every output in every core cycle; the reference's head register starts unknown
  int cycles = 0, errors = 0, words = 0, full_cycles = 0;

  always @(negedge rd_clk) begin
    cycles++;
    if (rd_en && !empty_ref) words++;
    if (empty !== empty_ref || high !== high_ref || (!$isunknown(data_ref) && data !== data_ref)) begin
      errors++;
      if (errors <= 10)
        $display("mismatch at %0t: empty %b/%b high_water %0d/%0d data %h/%h", $realtime, empty, empty_ref,
                 high, high_ref, data, data_ref);
    end
  end

  always @(posedge wr_clk) if (reference.wr_full) full_cycles++;

  task automatic run(input int core_cycles, input int write, input int read);
    write_percent = write;
    read_percent  = read;
    repeat (core_cycles) @(posedge rd_clk);
  endtask

  initial begin
    repeat (5) @(posedge wr_clk);
    wr_rst <= 1'b0;
    repeat (3) @(posedge rd_clk);
    rd_rst <= 1'b0;

    // random traffic, then streaming, then a stalled reader until the FIFO is full
    run(20000, 80, 70);
    run(10000, 60, 100);
    run(10000, 100, 100);
    run(4000, 100, 0);
    run(6000, 50, 100);

    // each side reset alone in mid-traffic
    run(3000, 80, 80);
    @(posedge rd_clk) rd_rst <= 1'b1;
    repeat (2) @(posedge rd_clk);
    rd_rst <= 1'b0;
    run(3000, 80, 80);
    @(posedge wr_clk) wr_rst <= 1'b1;
    repeat (2) @(posedge wr_clk);
    wr_rst <= 1'b0;
    run(3000, 80, 80);
    @(posedge rd_clk) rd_rst <= 1'b1;
    @(posedge wr_clk) wr_rst <= 1'b1;
    repeat (3) @(posedge rd_clk);
    rd_rst <= 1'b0;
    wr_rst <= 1'b0;
    run(20000, 90, 50);
    run(5000, 0, 100);

    $display("%0d core cycles, %0d words read, %0d lane cycles full, %0d mismatches", cycles, words, full_cycles,
             errors);
    if (full_cycles == 0) $display("FAIL: the FIFO never filled");
    else if (errors == 0) $display("PASS");
    else                  $display("FAIL");
    $finish;
  end

endmodule
