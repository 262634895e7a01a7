`timescale 1ns / 1ps

// Yosys ships DP16KD as a black box, so the RTL and gate-level runs model it here in the
// configurations that synth_ecp5 generates, and with the output register on an 18-bit or
// narrower port, and stop on any other.

module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter integer DATA_WIDTH_A = 18;
  parameter integer DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0, INITVAL_04 = 0, INITVAL_05 = 0,
                    INITVAL_06 = 0, INITVAL_07 = 0, INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0,
                    INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0, INITVAL_10 = 0, INITVAL_11 = 0,
                    INITVAL_12 = 0, INITVAL_13 = 0, INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0,
                    INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0, INITVAL_1C = 0, INITVAL_1D = 0,
                    INITVAL_1E = 0, INITVAL_1F = 0, INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0,
                    INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0, INITVAL_28 = 0, INITVAL_29 = 0,
                    INITVAL_2A = 0, INITVAL_2B = 0, INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0,
                    INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0, INITVAL_34 = 0, INITVAL_35 = 0,
                    INITVAL_36 = 0, INITVAL_37 = 0, INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0,
                    INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0;

  localparam [64*320-1:0] INIT = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  // 2,048 nine-bit bytes, the two of an 18-bit word side by side
  logic [8:0] bytes [2048];

  initial begin
    for (int word = 0; word < 1024; word++) begin
      bytes[2*word]     = INIT[(word/16)*320 + (word%16)*20 +: 9];
      bytes[2*word + 1] = INIT[(word/16)*320 + (word%16)*20 + 9 +: 9];
    end
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "DP16KD %m: REGMODE %s, %s is not modelled", REGMODE_A, REGMODE_B);
    if ((DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36) && (REGMODE_A != "NOREG" || REGMODE_B != "NOREG"))
      $fatal(1, "DP16KD %m: output register of a 36-bit port is not modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: chip-select decode is not modelled");
  end

  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
                        DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
                        DIB3, DIB2, DIB1, DIB0};
  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;

  // a 36-bit read drives both output ports from port B
  logic [17:0] out_a = '0, out_b = '0, wide_low = '0;
  logic [17:0] held_a = '0, held_b = '0;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
          DOA1, DOA0} = DATA_WIDTH_B == 36 ? wide_low : REGMODE_A == "OUTREG" ? held_a : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
          DOB1, DOB0} = REGMODE_B == "OUTREG" ? held_b : out_b;

  // narrow widths pack into the low eight bits of each byte
  function automatic logic [17:0] read_word(input int width, input logic [13:0] address);
    int unit;
    case (width)
      18: begin
        unit = 2 * address[13:4];
        return {bytes[unit + 1], bytes[unit]};
      end
      9: return {9'b0, bytes[address[13:3]]};
      4: return {14'b0, bytes[address[13:3]][4*address[2] +: 4]};
      2: return {16'b0, bytes[address[13:3]][2*address[2:1] +: 2]};
      default: return {17'b0, bytes[address[13:3]][address[2:0]]};
    endcase
  endfunction

  function automatic logic [8:0] merge_byte(input int width, input logic [13:0] address, input logic [17:0] data);
    logic [8:0] merged;
    merged = bytes[address[13:3]];
    case (width)
      9: merged = data[8:0];
      4: merged[4*address[2] +: 4] = data[3:0];
      2: merged[2*address[2:1] +: 2] = data[1:0];
      default: merged[address[2:0]] = data[0];
    endcase
    return merged;
  endfunction

  // Writes take effect after the clock edge, so a read of the same address on the other port
  // returns the old data, which is what Yosys assumes when it maps a memory with both ports.
  wire reset_a = RESETMODE == "ASYNC" && RSTA;
  wire reset_b = RESETMODE == "ASYNC" && RSTB;
  int  unit_a, unit_b;
  logic [17:0] old_a, old_b, new_a, new_b;

  always @(posedge clock_a or posedge reset_a)
    if (reset_a || RSTA)
      out_a <= '0;
    else if (CEA && DATA_WIDTH_A == 36) begin
      unit_a = 4 * address_a[13:5];
      if (WEA && address_a[0]) bytes[unit_a]     <= data_a[8:0];
      if (WEA && address_a[1]) bytes[unit_a + 1] <= data_a[17:9];
      if (WEA && address_a[2]) bytes[unit_a + 2] <= data_b[8:0];
      if (WEA && address_a[3]) bytes[unit_a + 3] <= data_b[17:9];
    end else if (CEA && WEA) begin
      old_a = read_word(DATA_WIDTH_A, address_a);
      // the two low address bits enable the bytes of an 18-bit word
      if (DATA_WIDTH_A == 18) begin
        unit_a = 2 * address_a[13:4];
        new_a = {address_a[1] ? data_a[17:9] : old_a[17:9], address_a[0] ? data_a[8:0] : old_a[8:0]};
        if (address_a[0]) bytes[unit_a]     <= data_a[8:0];
        if (address_a[1]) bytes[unit_a + 1] <= data_a[17:9];
      end else begin
        new_a = data_a & ((18'd1 << DATA_WIDTH_A) - 1);
        bytes[address_a[13:3]] <= merge_byte(DATA_WIDTH_A, address_a, data_a);
      end
      if (WRITEMODE_A == "READBEFOREWRITE") out_a <= old_a;
      if (WRITEMODE_A == "WRITETHROUGH") out_a <= new_a;
    end else if (CEA)
      out_a <= read_word(DATA_WIDTH_A, address_a);

  always @(posedge clock_b or posedge reset_b)
    if (reset_b || RSTB) begin
      out_b    <= '0;
      wide_low <= '0;
    end else if (CEB && DATA_WIDTH_B == 36) begin
      unit_b = 4 * address_b[13:5];
      wide_low <= {bytes[unit_b + 1], bytes[unit_b]};
      out_b    <= {bytes[unit_b + 3], bytes[unit_b + 2]};
    end else if (CEB && WEB && DATA_WIDTH_A != 36) begin
      old_b = read_word(DATA_WIDTH_B, address_b);
      if (DATA_WIDTH_B == 18) begin
        unit_b = 2 * address_b[13:4];
        new_b = {address_b[1] ? data_b[17:9] : old_b[17:9], address_b[0] ? data_b[8:0] : old_b[8:0]};
        if (address_b[0]) bytes[unit_b]     <= data_b[8:0];
        if (address_b[1]) bytes[unit_b + 1] <= data_b[17:9];
      end else begin
        new_b = data_b & ((18'd1 << DATA_WIDTH_B) - 1);
        bytes[address_b[13:3]] <= merge_byte(DATA_WIDTH_B, address_b, data_b);
      end
      if (WRITEMODE_B == "READBEFOREWRITE") out_b <= old_b;
      if (WRITEMODE_B == "WRITETHROUGH") out_b <= new_b;
    end else if (CEB)
      out_b <= read_word(DATA_WIDTH_B, address_b);

  // output registers, loaded from the read latch while OCE is high
  // RST clears them with the latch. No design here drives RST with the output register in
  // use, so how RST combines with OCE is not modelled.
  always @(posedge clock_a or posedge reset_a)
    if (reset_a || RSTA) held_a <= '0;
    else if (OCEA)       held_a <= out_a;

  always @(posedge clock_b or posedge reset_b)
    if (reset_b || RSTB) held_b <= '0;
    else if (OCEB)       held_b <= out_b;

endmodule
