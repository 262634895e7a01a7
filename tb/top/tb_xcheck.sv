`timescale 1ps / 1fs

module tb_xcheck;

  logic        ref_clk = 1'b0;
  logic        reset_n = 1'b1;
  logic        strobe = 1'b0;
  logic [3:0]  capture_clk = '0;
  logic [15:0] capture_data = '0;
  wire  [15:0] link_data;
  wire         link_clk;
  wire         pll_locked, ports_locked;
  logic        qspi_sck = 1'b0;
  logic        qspi_cs_n = 1'b1;
  wire  [3:0]  qspi_io;

  kinvara_top dut (
    .capture_clk  (capture_clk),
    .capture_data (capture_data),
    .link_data    (link_data),
    .link_clk     (link_clk),
    .ref_clk      (ref_clk),
    .strobe       (strobe),
    .reset_n      (reset_n),
    .pll_locked   (pll_locked),
    .ports_locked (ports_locked),
    .qspi_sck     (qspi_sck),
    .qspi_cs_n    (qspi_cs_n),
    .qspi_io      (qspi_io)
  );

  always #19531.25 ref_clk = ~ref_clk;

  // digitizer clocks at their own phases, data toggling
  for (genvar port = 0; port < 4; port++) begin : g_port
    initial begin
      #(3000.0 + 700.0 * port);
      forever #2441.40625 capture_clk[port] = ~capture_clk[port];
    end
    always @(capture_clk[port]) #300 capture_data[4*port +: 4] <= $random;
  end

  // every control output known from the first core cycle after reset
  int     checked = 0;
  int     unknown = 0;
  logic   armed = 1'b0;

  always @(posedge dut.core_clk)
    if (armed) begin
      checked++;
      if ($isunknown(link_data) || $isunknown(link_clk) || $isunknown(pll_locked) || $isunknown(ports_locked)
          || $isunknown(dut.io_tristate)) begin
        unknown++;
        if (unknown <= 10)
          $display("xcheck unknown at %0t: link %b clock %b pll %b ports %b io_tristate %b", $time, link_data, link_clk,
                   pll_locked, ports_locked, dut.io_tristate);
      end
    end

  // reset pulse after time 0, so that every reset edge is an event
  initial begin
    #1.0e5;
    reset_n = 1'b0;
    #1.0e6;
    reset_n = 1'b1;
    wait (dut.core_rst === 1'b0);
    @(posedge dut.core_clk);
    armed = 1'b1;
    #5.0e6;
    if (checked == 0) $display("xcheck FAIL: the core clock never ran after reset");
    else if (unknown) $display("xcheck FAIL: %0d of %0d core cycles with an unknown control output", unknown, checked);
    else $display("xcheck PASS: %0d core cycles, no unknown control output", checked);
    $finish;
  end

  initial begin
    #50.0e6;
    $display("xcheck FAIL: time-out, core reset %b", dut.core_rst);
    $finish;
  end

endmodule
