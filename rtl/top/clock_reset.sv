module clock_reset #(
  parameter int CORE_RESETS = 1,
  parameter int LANE_RESETS = 1
) (
  input  logic ref_clk,
  input  logic reset_n,
  output logic eclk_bank2,
  output logic eclk_bank3,
  output logic core_clk,
  output logic lane_clk,
  output logic pll_locked,
  output logic gear_reset,
  output logic device_reset,
  output logic [CORE_RESETS-1:0] core_rst,
  output logic [LANE_RESETS-1:0] lane_rst
);

  // pll, VCO 614.4 MHz from 25.6 MHz
  logic clkop;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (8),
    .CLKOP_DIV     (3),
    .CLKOS_DIV     (3),
    .CLKOS2_DIV    (8),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("DISABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS3_ENABLE ("DISABLED"),
    .CLKOP_CPHASE  (2),
    .CLKOS_CPHASE  (2),
    .CLKOS_FPHASE  (6),
    .CLKOS2_CPHASE (7),
    .FEEDBK_PATH   ("CLKOP")
  ) pll (
    .CLKI         (ref_clk),
    .CLKFB        (clkop),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b1),
    .ENCLKOS3     (1'b1),
    .CLKOP        (clkop),
    .CLKOS        (),
    .CLKOS2       (lane_clk),
    .CLKOS3       (),
    .LOCK         (pll_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // gearing start, counted on the lane clock because the edge clock is stopped meanwhile
  logic       start_rst;
  logic [5:0] start_count;
  logic       eclk_stop;
  logic       clocks_ready;

  reset_sync start_sync (.clk(lane_clk), .rst_in(!reset_n || !pll_locked), .rst_out(start_rst));

  always_ff @(posedge lane_clk or posedge start_rst)
    if (start_rst)              start_count <= '0;
    else if (!start_count[5])   start_count <= start_count + 1'b1;

  always_ff @(posedge lane_clk or posedge start_rst)
    if (start_rst) begin
      gear_reset   <= 1'b1;
      eclk_stop    <= 1'b1;
      clocks_ready <= 1'b0;
    end else begin
      gear_reset   <= start_count < 6'd8;
      eclk_stop    <= start_count < 6'd16;
      clocks_ready <= start_count[5];
    end

  // one edge clock per right bank, both from CLKOP
  ECLKSYNCB eclk_sync_bank2 (.ECLKI(clkop), .STOP(eclk_stop), .ECLKO(eclk_bank2));
  ECLKSYNCB eclk_sync_bank3 (.ECLKI(clkop), .STOP(eclk_stop), .ECLKO(eclk_bank3));

  CLKDIVF #(.DIV("2.0")) core_divider (
    .CLKI    (eclk_bank2),
    .RST     (gear_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (core_clk)
  );

  // domain resets
  assign device_reset = !clocks_ready;

  reset_sync #(.COPIES(CORE_RESETS)) core_sync (.clk(core_clk), .rst_in(device_reset), .rst_out(core_rst));
  reset_sync #(.COPIES(LANE_RESETS)) lane_sync (.clk(lane_clk), .rst_in(device_reset), .rst_out(lane_rst));

endmodule
