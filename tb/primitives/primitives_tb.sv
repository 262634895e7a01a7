`timescale 1ns / 1ps

module primitives_tb;

  integer errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors = errors + 1;
      $display("FAIL %s", what);
    end
  endtask

  function automatic bit near(input realtime value, input realtime target, input realtime tolerance);
    return value > target - tolerance && value < target + tolerance;
  endfunction

  // reference, 25.6 MHz
  reg ref_clk = 1'b0;
  always #19.53125 ref_clk = ~ref_clk;

  wire clkop, clkos, clkos2, lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(8), .CLKOP_DIV(3), .CLKOS_DIV(3), .CLKOS2_DIV(8),
    .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"),
    .CLKOP_CPHASE(2), .CLKOS_CPHASE(2), .CLKOS_FPHASE(6), .CLKOS2_CPHASE(7),
    .FEEDBK_PATH("CLKOP")
  ) pll (
    .CLKI(ref_clk), .CLKFB(clkop), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(clkop), .CLKOS(clkos), .CLKOS2(clkos2), .CLKOS3(), .LOCK(lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // edge clock, divider and serializer
  reg  stop = 1'b1;
  reg  gear_reset = 1'b1;
  wire eclk, sclk, serial;
  reg  [3:0] nibble = 4'd0;

  ECLKSYNCB eclk_sync (.ECLKI(clkop), .STOP(stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(gear_reset), .ALIGNWD(1'b0), .CDIVX(sclk));
  ODDRX2F serializer (.SCLK(sclk), .ECLK(eclk), .RST(gear_reset),
                      .D0(nibble[0]), .D1(nibble[1]), .D2(nibble[2]), .D3(nibble[3]), .Q(serial));

  always @(posedge sclk) nibble <= nibble + 4'd1;

  // deserializer fed from the serializer output, a quarter period late to keep
  // the sampling edges away from the transitions
  wire [1:0] pair;
  wire #1.2 serial_late = serial;
  IDDRX1F deserializer (.D(serial_late), .SCLK(eclk), .RST(gear_reset), .Q0(pair[0]), .Q1(pair[1]));

  // delay line on its own pin
  reg  delay_in = 1'b0;
  reg  loadn = 1'b0, move = 1'b0, direction = 1'b0;
  wire delay_out, cflag;
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
    .A(delay_in), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(delay_out), .CFLAG(cflag));

  // multipliers: output register only, as the FFT uses it, and fully combinational
  reg  [17:0] mult_a = 18'd0, mult_b = 18'd0;
  reg         mult_clk = 1'b0;
  wire [35:0] registered_product, direct_product;

  MULT18X18D #(.REG_INPUTA_CLK("NONE"), .REG_INPUTB_CLK("NONE"), .REG_OUTPUT_CLK("CLK0"),
               .REG_PIPELINE_CLK("NONE"), .GSR("DISABLED"), .RESETMODE("SYNC")) registered_multiplier (
    .A17(mult_a[17]), .A16(mult_a[16]), .A15(mult_a[15]), .A14(mult_a[14]), .A13(mult_a[13]), .A12(mult_a[12]),
    .A11(mult_a[11]), .A10(mult_a[10]), .A9(mult_a[9]), .A8(mult_a[8]), .A7(mult_a[7]), .A6(mult_a[6]),
    .A5(mult_a[5]), .A4(mult_a[4]), .A3(mult_a[3]), .A2(mult_a[2]), .A1(mult_a[1]), .A0(mult_a[0]),
    .B17(mult_b[17]), .B16(mult_b[16]), .B15(mult_b[15]), .B14(mult_b[14]), .B13(mult_b[13]), .B12(mult_b[12]),
    .B11(mult_b[11]), .B10(mult_b[10]), .B9(mult_b[9]), .B8(mult_b[8]), .B7(mult_b[7]), .B6(mult_b[6]),
    .B5(mult_b[5]), .B4(mult_b[4]), .B3(mult_b[3]), .B2(mult_b[2]), .B1(mult_b[1]), .B0(mult_b[0]),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(mult_clk), .CE0(1'b1), .RST0(1'b0),
    .P35(registered_product[35]), .P34(registered_product[34]), .P33(registered_product[33]),
    .P32(registered_product[32]), .P31(registered_product[31]), .P30(registered_product[30]),
    .P29(registered_product[29]), .P28(registered_product[28]), .P27(registered_product[27]),
    .P26(registered_product[26]), .P25(registered_product[25]), .P24(registered_product[24]),
    .P23(registered_product[23]), .P22(registered_product[22]), .P21(registered_product[21]),
    .P20(registered_product[20]), .P19(registered_product[19]), .P18(registered_product[18]),
    .P17(registered_product[17]), .P16(registered_product[16]), .P15(registered_product[15]),
    .P14(registered_product[14]), .P13(registered_product[13]), .P12(registered_product[12]),
    .P11(registered_product[11]), .P10(registered_product[10]), .P9(registered_product[9]),
    .P8(registered_product[8]), .P7(registered_product[7]), .P6(registered_product[6]),
    .P5(registered_product[5]), .P4(registered_product[4]), .P3(registered_product[3]),
    .P2(registered_product[2]), .P1(registered_product[1]), .P0(registered_product[0])
  );

  MULT18X18D direct_multiplier (
    .A17(mult_a[17]), .A16(mult_a[16]), .A15(mult_a[15]), .A14(mult_a[14]), .A13(mult_a[13]), .A12(mult_a[12]),
    .A11(mult_a[11]), .A10(mult_a[10]), .A9(mult_a[9]), .A8(mult_a[8]), .A7(mult_a[7]), .A6(mult_a[6]),
    .A5(mult_a[5]), .A4(mult_a[4]), .A3(mult_a[3]), .A2(mult_a[2]), .A1(mult_a[1]), .A0(mult_a[0]),
    .B17(mult_b[17]), .B16(mult_b[16]), .B15(mult_b[15]), .B14(mult_b[14]), .B13(mult_b[13]), .B12(mult_b[12]),
    .B11(mult_b[11]), .B10(mult_b[10]), .B9(mult_b[9]), .B8(mult_b[8]), .B7(mult_b[7]), .B6(mult_b[6]),
    .B5(mult_b[5]), .B4(mult_b[4]), .B3(mult_b[3]), .B2(mult_b[2]), .B1(mult_b[1]), .B0(mult_b[0]),
    .SIGNEDA(1'b0), .SIGNEDB(1'b0), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(1'b0), .CE0(1'b1), .RST0(1'b0),
    .P35(direct_product[35]), .P34(direct_product[34]), .P33(direct_product[33]),
    .P32(direct_product[32]), .P31(direct_product[31]), .P30(direct_product[30]),
    .P29(direct_product[29]), .P28(direct_product[28]), .P27(direct_product[27]),
    .P26(direct_product[26]), .P25(direct_product[25]), .P24(direct_product[24]),
    .P23(direct_product[23]), .P22(direct_product[22]), .P21(direct_product[21]),
    .P20(direct_product[20]), .P19(direct_product[19]), .P18(direct_product[18]),
    .P17(direct_product[17]), .P16(direct_product[16]), .P15(direct_product[15]),
    .P14(direct_product[14]), .P13(direct_product[13]), .P12(direct_product[12]),
    .P11(direct_product[11]), .P10(direct_product[10]), .P9(direct_product[9]),
    .P8(direct_product[8]), .P7(direct_product[7]), .P6(direct_product[6]),
    .P5(direct_product[5]), .P4(direct_product[4]), .P3(direct_product[3]),
    .P2(direct_product[2]), .P1(direct_product[1]), .P0(direct_product[0])
  );

  // block RAM, 2,048 x 9, written on port A and read on port B with and without its
  // output register
  reg  [10:0] ram_write_address = 11'd0, ram_read_address = 11'd0;
  reg  [8:0]  ram_write_data = 9'd0;
  reg         ram_write = 1'b0, ram_read = 1'b0, ram_output = 1'b0, ram_clk = 1'b0;
  wire [8:0]  ram_data [2];

  for (genvar mode = 0; mode < 2; mode++) begin : g_ram
    DP16KD #(.DATA_WIDTH_A(9), .DATA_WIDTH_B(9), .REGMODE_A("NOREG"), .REGMODE_B(mode ? "OUTREG" : "NOREG"),
             .RESETMODE("SYNC"), .GSR("DISABLED")) ram (
      .CLKA(ram_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(ram_write), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(ram_write_address[10]), .ADA12(ram_write_address[9]), .ADA11(ram_write_address[8]),
      .ADA10(ram_write_address[7]), .ADA9(ram_write_address[6]), .ADA8(ram_write_address[5]),
      .ADA7(ram_write_address[4]), .ADA6(ram_write_address[3]), .ADA5(ram_write_address[2]),
      .ADA4(ram_write_address[1]), .ADA3(ram_write_address[0]), .ADA2(1'b0), .ADA1(1'b0), .ADA0(1'b0),
      .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0), .DIA11(1'b0),
      .DIA10(1'b0), .DIA9(1'b0), .DIA8(ram_write_data[8]), .DIA7(ram_write_data[7]), .DIA6(ram_write_data[6]),
      .DIA5(ram_write_data[5]), .DIA4(ram_write_data[4]), .DIA3(ram_write_data[3]), .DIA2(ram_write_data[2]),
      .DIA1(ram_write_data[1]), .DIA0(ram_write_data[0]),
      .CLKB(ram_clk), .CEB(ram_read), .OCEB(ram_output), .WEB(1'b0), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0),
      .CSB0(1'b0),
      .ADB13(ram_read_address[10]), .ADB12(ram_read_address[9]), .ADB11(ram_read_address[8]),
      .ADB10(ram_read_address[7]), .ADB9(ram_read_address[6]), .ADB8(ram_read_address[5]),
      .ADB7(ram_read_address[4]), .ADB6(ram_read_address[3]), .ADB5(ram_read_address[2]),
      .ADB4(ram_read_address[1]), .ADB3(ram_read_address[0]), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0),
      .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0),
      .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
      .DOB8(ram_data[mode][8]), .DOB7(ram_data[mode][7]), .DOB6(ram_data[mode][6]), .DOB5(ram_data[mode][5]),
      .DOB4(ram_data[mode][4]), .DOB3(ram_data[mode][3]), .DOB2(ram_data[mode][2]), .DOB1(ram_data[mode][1]),
      .DOB0(ram_data[mode][0])
    );
  end

  task automatic ram_cycle(input bit write, input [10:0] write_address, input [8:0] write_data, input bit read,
                           input [10:0] read_address, input bit output_enable);
    ram_write = write;
    ram_write_address = write_address;
    ram_write_data = write_data;
    ram_read = read;
    ram_read_address = read_address;
    ram_output = output_enable;
    #1 ram_clk = 1'b1;
    #1 ram_clk = 1'b0;
  endtask

  task automatic check_products(input [17:0] a, input [17:0] b);
    mult_a = a;
    mult_b = b;
    #1 check(direct_product == {18'd0, a} * {18'd0, b}, "unsigned product without registers");
    mult_clk = 1'b1;
    #1 mult_clk = 1'b0;
    check($signed(registered_product) == $signed(a) * $signed(b), "signed product one clock later");
  endtask

  realtime t0, t1, t2;
  reg [63:0] stream;
  reg [31:0] pairs;
  integer    k;
  bit        found;

  task automatic step_delay(input bit down, input integer count);
    direction = down;
    repeat (count) begin
      #5 move = 1'b1;
      #5 move = 1'b0;
    end
  endtask

  task automatic measure_delay(output realtime result);
    realtime start;
    #10 delay_in = ~delay_in;
    start = $realtime;
    @(delay_out);
    result = $realtime - start;
  endtask

  initial begin
    // lock and frequencies
    fork
      begin
        wait (lock);
      end
      begin
        #20000;
      end
    join_any
    check(lock, "pll lock within 20 us");
    @(posedge clkop) t0 = $realtime;
    @(posedge clkop) t1 = $realtime;
    check(near(t1 - t0, 4.8828, 0.002), "clkop period 4.883 ns");
    @(posedge clkos) t2 = $realtime;
    check(near(t2 - t1, 1.2207, 0.002) || near(t2 - t0, 1.2207, 0.002), "clkos 90 degrees behind clkop");
    @(posedge clkos2) t0 = $realtime;
    @(posedge clkos2) t1 = $realtime;
    check(near(t1 - t0, 13.0208, 0.002), "clkos2 period 13.021 ns");

    // gearing start: release the divider while the edge clock is stopped
    #50 gear_reset = 1'b0;
    #20 stop = 1'b0;
    @(posedge sclk) t0 = $realtime;
    @(posedge sclk) t1 = $realtime;
    check(near(t1 - t0, 9.7656, 0.002), "sclk period 9.766 ns");

    // serial order: D0 first, nibbles in sequence
    repeat (4) @(posedge sclk);
    for (k = 0; k < 64; k = k + 1) begin
      @(clkop);
      #0.3 stream = {serial, stream[63:1]};
    end
    found = 1'b0;
    for (k = 0; k < 4; k = k + 1)
      if (stream[k +: 4] + 4'd1 == stream[k + 4 +: 4] && stream[k + 4 +: 4] + 4'd1 == stream[k + 8 +: 4])
        found = 1'b1;
    check(found, "serializer sends D0 first, nibble by nibble");

    // deserializer: Q0 is the earlier bit
    for (k = 0; k < 16; k = k + 1) begin
      @(posedge eclk);
      #0.3 pairs = {pair, pairs[31:2]};
    end
    found = 1'b0;
    for (k = 0; k < 4; k = k + 1)
      if (pairs[k +: 4] + 4'd1 == pairs[k + 4 +: 4] && pairs[k + 4 +: 4] + 4'd1 == pairs[k + 8 +: 4])
        found = 1'b1;
    check(found, "deserializer Q0 holds the first bit in time");

    // delay line
    #10 loadn = 1'b1;
    measure_delay(t0);
    check(near(t0, 0.0, 0.001), "delay at tap 0");
    step_delay(1'b0, 10);
    measure_delay(t0);
    check(near(t0, 0.250, 0.001), "delay at tap 10 is 250 ps");
    step_delay(1'b0, 200);
    check(cflag, "cflag at the top tap");
    measure_delay(t0);
    check(near(t0, 3.175, 0.001), "delay at tap 127 is 3175 ps");
    step_delay(1'b1, 27);
    measure_delay(t0);
    check(near(t0, 2.500, 0.001), "delay back at tap 100");
    loadn = 1'b0;
    #10 loadn = 1'b1;
    measure_delay(t0);
    check(near(t0, 0.0, 0.001), "load returns to the default tap");

    // multipliers, extremes and a few mixed signs
    check_products(18'h1FFFF, 18'h1FFFF);
    check_products(18'h20000, 18'h20000);
    check_products(18'h20000, 18'h1FFFF);
    check_products(18'h3FFFF, 18'h00005);
    check_products(18'h12345, 18'h2ABCD);
    mult_a = 18'd7;
    #1 check($signed(registered_product) == $signed(18'h12345) * $signed(18'h2ABCD), "registered product holds without a clock");

    // block RAM: the output register takes the latch one clock after the read, only while
    // OCEB is high, and CEB holds the latch
    ram_cycle(1'b1, 11'd5, 9'h1A5, 1'b0, 11'd0, 1'b0);
    ram_cycle(1'b1, 11'd2047, 9'h05A, 1'b0, 11'd0, 1'b0);
    ram_cycle(1'b0, 11'd0, 9'h000, 1'b1, 11'd5, 1'b1);
    check(ram_data[0] == 9'h1A5, "block RAM without output register, data one clock after the read");
    check(ram_data[1] == 9'h000, "block RAM with output register, nothing one clock after the read");
    ram_cycle(1'b0, 11'd0, 9'h000, 1'b1, 11'd2047, 1'b1);
    check(ram_data[0] == 9'h05A, "block RAM without output register, second word");
    check(ram_data[1] == 9'h1A5, "block RAM with output register, data two clocks after the read");
    ram_cycle(1'b1, 11'd2047, 9'h0FF, 1'b0, 11'd5, 1'b0);
    check(ram_data[1] == 9'h1A5, "block RAM output register holds while OCEB is low");
    ram_cycle(1'b0, 11'd0, 9'h000, 1'b0, 11'd5, 1'b1);
    check(ram_data[1] == 9'h05A, "block RAM output register takes the held latch");
    check(ram_data[0] == 9'h05A, "block RAM latch holds while CEB is low");

    if (errors == 0) $display("PASS primitives");
    else             $display("FAIL primitives, %0d errors", errors);
    $finish;
  end

endmodule
