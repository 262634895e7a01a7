`timescale 1ns/1ps

module host_xcheck_tb;
  import kinvara_pkg::*;

  localparam logic [31:0] ID_WORD        = 32'h4B4E_5641;
  localparam logic [31:0] NOT_READY_WORD = 32'h4E52_4459;
  localparam real SCK_HALF = 10.0;

  // four-state run: every input starts at a plain value with no edge, so only
  // the device reset can make the flops known
  logic dev_rst = 1'b0;
  logic sck = 1'b0;
  logic cs_n = 1'b1;
  logic [3:0] io_in = '0;
  logic [3:0] io_out, io_tristate;
  logic core_clk = 1'b0;
  logic core_rst;
  logic lane_clk = 1'b0;
  logic [10:0] map_raddr = '0;
  logic [3:0] map_rbank = '0;
  logic [3:0][7:0] map_rdata;
  logic decision = 1'b0;
  logic [3:0] map_bank;
  logic [3:0][11:0] map_active;
  logic [3:0][6:0] window_offset;
  lane_params_t params_next;
  logic pll_locked = 1'b1;
  logic flywheel_locked = 1'b0;
  logic strobe_missing = 1'b0, strobe_stray = 1'b0, strobe_relock = 1'b0;
  port_status_t [3:0] port_status = '0;
  symbol_desc_t desc = '0;
  logic [3:0][11:0] flagged_count = '0;
  logic stats_update = 1'b0;
  logic underrun = 1'b0, hazard_error = 1'b0;
  logic [3:0][11:0] fifo_high_water = '0;
  logic [1:0] schedule_error = '0;
  logic [7:0] report_address;
  logic [3:0][31:0] report_data = '0;
  logic report_ready = 1'b0, report_busy = 1'b0;
  logic [11:0] report_sequence = '0;

  host dut (.*);

  always #4.8828125 core_clk = ~core_clk;
  always #6.5104167 lane_clk = ~lane_clk;

  reset_sync u_core_reset (.clk(core_clk), .rst_in(dev_rst), .rst_out(core_rst));

  int plant = 0;
  int checked = 0;
  int unknown = 0;
  int errors = 0;
  bit armed = 1'b0;

  // control outputs of the host port, every core cycle once armed
  always @(posedge core_clk)
    if (armed) begin
      checked++;
      // one $isunknown per signal, as a concatenation has misreported in Icarus 13
      if ($isunknown(io_tristate) || $isunknown(dut.fifo_wr_en) || $isunknown(dut.read_req) ||
          $isunknown(dut.read_commit) || $isunknown(dut.write_dropped) || $isunknown(dut.read_late) ||
          $isunknown(map_bank) || $isunknown(window_offset) || $isunknown(params_next)) begin
        unknown++;
        if (unknown <= 10)
          $display("unknown at %0t: io_tristate %b write %b request %b commit %b dropped %b late %b bank %b", $time,
                   io_tristate, dut.fifo_wr_en, dut.read_req, dut.read_commit, dut.write_dropped, dut.read_late,
                   map_bank);
      end
    end

  task automatic clock_nibble(input logic [3:0] send, output logic [3:0] seen);
    io_in = send;
    #(SCK_HALF);
    seen = io_out;
    sck = 1'b1;
    #(SCK_HALF);
    sck = 1'b0;
  endtask

  // read of one word, chip select left as it is
  task automatic read_cycles(input logic [23:0] address, output logic [31:0] word);
    logic [3:0] seen;
    logic [7:0] command = 8'h0B;
    for (int k = 1; k >= 0; k--) clock_nibble(command[4*k +: 4], seen);
    for (int k = 5; k >= 0; k--) clock_nibble(address[4*k +: 4], seen);
    for (int k = 0; k < 8; k++) clock_nibble(4'h0, seen);
    for (int k = 0; k < 8; k++) begin
      clock_nibble(4'h0, seen);
      word = {word[27:0], seen};
    end
  endtask

  logic [31:0] word;

  initial begin
    if ($value$plusargs("plant=%d", plant)) $display("planted fault %0d: no device reset", plant);

    // device reset with chip select high from time 0
    #100;
    if (plant != 1) dev_rst = 1'b1;
    @(posedge core_clk);
    armed = 1'b1;
    #500;
    dev_rst = 1'b0;
    #1000;

    // chip select low and SCK idle across a second device reset
    cs_n = 1'b0;
    #200;
    if (plant != 1) dev_rst = 1'b1;
    #500;
    dev_rst = 1'b0;
    #1000;

    // the first SCK edge after the reset starts a new transaction
    read_cycles(24'h000000, word);
    if (word !== ID_WORD && word !== NOT_READY_WORD) begin
      errors++;
      $display("read after a device reset with chip select low: %h", word);
    end
    if (io_tristate !== 4'h0) begin
      errors++;
      $display("pins released %b in the data cycles", io_tristate);
    end
    #(SCK_HALF);
    cs_n = 1'b1;
    #(SCK_HALF);
    if (io_tristate !== 4'hF) begin
      errors++;
      $display("pins released %b after chip select rose", io_tristate);
    end
    #1000;

    if (checked == 0) $display("FAIL host_xcheck, no cycle checked");
    else if (unknown || errors)
      $display("FAIL host_xcheck, %0d of %0d core cycles with an unknown control output, %0d errors",
               unknown, checked, errors);
    else $display("PASS host_xcheck, %0d core cycles", checked);
    $finish;
  end

endmodule
