// four-state check: no unknown control output of the lane unit after reset, idle and
// through one invalid symbol
`timescale 1ns / 1ps
module lane_x_tb;
  import kinvara_pkg::*;

  logic              core_clk = 1'b0, lane_clk = 1'b0;
  logic              core_rst = 1'b1;
  logic [4:0]        lane_resets = '1;
  logic [3:0]        rb_we = '0;
  logic [3:0][11:0]  rb_addr = '0;
  logic [3:0][35:0]  rb_data = '0;
  logic              lane_start = 1'b0;
  symbol_desc_t      desc = '0;
  lane_params_t      params = '0;
  logic [10:0]       map_raddr;
  logic [3:0]        map_rbank;
  logic [3:0][7:0]   map_rdata = '0;
  logic [3:0]        word_rd = '0;
  logic [3:0][31:0]  word_data;
  logic [3:0]        word_empty;
  logic [3:0][11:0]  flagged_count;
  logic              stats_update;
  logic [3:0][11:0]  fifo_high_water;
  logic              hazard_error;
  logic [7:0]        report_address = '0;
  logic [3:0][31:0]  report_data;
  logic              report_ready, report_busy;
  logic [11:0]       report_sequence;
  int                errors = 0, words = 0;

  always #4.8828125 core_clk = ~core_clk;
  always #6.5104167 lane_clk = ~lane_clk;

  lane_top #(.TABLE_DIR(`TABLE_DIR)) dut (.*);

  // every index active, map answered one lane cycle late
  always_ff @(posedge lane_clk) map_rdata <= {4{8'h02}};

  always_ff @(posedge core_clk) begin
    word_rd <= ~word_empty;
    for (int p = 0; p < 4; p++) if (word_rd[p] && !word_empty[p]) words++;
  end

  task automatic check(input string when);
    // one $isunknown per signal, because Icarus 13 has reported an unknown in the
    // concatenation of these outputs when every part was known
    if ($isunknown(map_raddr) || $isunknown(map_rbank) || $isunknown(word_empty) ||
        $isunknown(flagged_count) || $isunknown(stats_update) || $isunknown(fifo_high_water) ||
        $isunknown(hazard_error) || $isunknown(report_ready) || $isunknown(report_busy) ||
        $isunknown(report_sequence) || $isunknown(report_data)) begin
      $display("unknown control output %s", when);
      errors++;
    end
  endtask

  initial begin
    repeat (10) @(posedge core_clk);
    core_rst = 1'b0;
    lane_resets = '0;
    repeat (2) @(posedge core_clk);
    check("after reset");

    // a report symbol, so that the range coder writes its header
    desc.index = 16'd15;
    desc.valid = 4'b0000;
    @(posedge core_clk) lane_start <= 1'b1;
    @(posedge core_clk) lane_start <= 1'b0;
    repeat (3500) begin
      @(posedge core_clk);
      check("during an invalid symbol");
    end

    if (words != 4 * 2048) begin
      $display("%0d words read, 8192 expected", words);
      errors++;
    end
    if (stats_update !== 1'b0 || flagged_count !== '0) errors++;
    if (report_ready !== 1'b1 || report_busy !== 1'b0 || report_sequence !== 12'd0) begin
      $display("report status %b %b %0d after the report symbol", report_ready, report_busy, report_sequence);
      errors++;
    end
    $display("%s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
