module kinvara_top
  import kinvara_pkg::*;
(
  // digitizers, port p on capture_clk[p] and capture_data[4p+3:4p]
  input  logic [3:0]  capture_clk,
  input  logic [15:0] capture_data,

  // decoder link, group p on link_data[4p+3:4p]
  output logic [15:0] link_data,
  output logic        link_clk,

  // board control
  input  logic        ref_clk,
  input  logic        strobe,
  input  logic        reset_n,
  output logic        pll_locked,
  output logic        ports_locked,

  // host
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io
);

  // clocks and resets
  logic eclk_bank2, eclk_bank3;
  logic core_clk, lane_clk;
  logic gear_reset, device_reset;
  logic core_rst;

  // one reset copy per group of loads: scheduler and top, host, framer, lanes, FFT 0 and 1,
  // ports 0 to 3; lanes 0 to 3 and the lanes' shared logic
  logic [9:0] core_resets;
  logic [4:0] lane_resets;

  assign core_rst = core_resets[0];

  clock_reset #(.CORE_RESETS(10), .LANE_RESETS(5)) clocks (
    .ref_clk      (ref_clk),
    .reset_n      (reset_n),
    .eclk_bank2   (eclk_bank2),
    .eclk_bank3   (eclk_bank3),
    .core_clk     (core_clk),
    .lane_clk     (lane_clk),
    .pll_locked   (pll_locked),
    .gear_reset   (gear_reset),
    .device_reset (device_reset),
    .core_rst     (core_resets),
    .lane_rst     (lane_resets)
  );

  // scheduler
  port_status_t [3:0] port_status;
  logic [3:0]         map_bank;
  logic [3:0][11:0]   map_active;
  lane_params_t       params_next, params;
  symbol_desc_t       desc;
  logic decision, symbol_strobe;
  logic fft_start_a, fft_start_b, fft_bank_a, fft_bank_b;
  logic header_start, lane_start;
  logic flywheel_locked, strobe_missing, strobe_stray, strobe_relock;

  scheduler sched (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .strobe_pin      (strobe),
    .port_status     (port_status),
    .map_bank        (map_bank),
    .map_active      (map_active),
    .params_next     (params_next),
    .decision        (decision),
    .symbol_strobe   (symbol_strobe),
    .fft_start_a     (fft_start_a),
    .fft_start_b     (fft_start_b),
    .fft_bank_a      (fft_bank_a),
    .fft_bank_b      (fft_bank_b),
    .header_start    (header_start),
    .lane_start      (lane_start),
    .desc            (desc),
    .params          (params),
    .flywheel_locked (flywheel_locked),
    .strobe_missing  (strobe_missing),
    .strobe_stray    (strobe_stray),
    .strobe_relock   (strobe_relock)
  );

  // port front ends, read by their FFT with one address per pair of ports
  logic [3:0][6:0]  window_offset;
  logic [1:0][10:0] fft_raddr;
  logic [3:0][27:0] buffer_rdata;

  for (genvar port = 0; port < 4; port++) begin : g_port
    port_front #(.PORT(port)) front (
      .clk_capture   (capture_clk[port]),
      .pair_in       (capture_data[4*port +: 4]),
      .core_clk      (core_clk),
      .core_rst      (core_resets[6 + port]),
      .symbol_strobe (symbol_strobe),
      .window_offset (window_offset[port]),
      .buffer_raddr  (fft_raddr[port / 2]),
      .buffer_rdata  (buffer_rdata[port]),
      .status        (port_status[port])
    );
  end

  // FFT pairs, instance f serves ports 2f (A) and 2f+1 (B)
  logic [3:0]       rb_we;
  logic [3:0][11:0] rb_addr;
  logic [3:0][35:0] rb_data;
  logic [1:0][11:0] fft_rb_addr;
  logic [1:0][35:0] fft_rb_data;
  logic [1:0]       schedule_error;

  for (genvar fft = 0; fft < 2; fft++) begin : g_fft
    fft_pair transform (
      .clk            (core_clk),
      .rst            (core_resets[4 + fft]),
      .start_a        (fft_start_a),
      .start_b        (fft_start_b),
      .bank_a         (fft_bank_a),
      .bank_b         (fft_bank_b),
      .raddr          (fft_raddr[fft]),
      .rdata_a        (buffer_rdata[2*fft]),
      .rdata_b        (buffer_rdata[2*fft + 1]),
      .rb_we          (rb_we[2*fft +: 2]),
      .rb_addr        (fft_rb_addr[fft]),
      .rb_data        (fft_rb_data[fft]),
      .schedule_error (schedule_error[fft])
    );

    assign rb_addr[2*fft]     = fft_rb_addr[fft];
    assign rb_addr[2*fft + 1] = fft_rb_addr[fft];
    assign rb_data[2*fft]     = fft_rb_data[fft];
    assign rb_data[2*fft + 1] = fft_rb_data[fft];
  end

  // lanes
  logic [10:0]      map_raddr;
  logic [3:0]       map_rbank;
  logic [3:0][7:0]  map_rdata;
  logic [3:0]       word_rd, word_empty;
  logic [3:0][31:0] word_data;
  logic [3:0][11:0] flagged_count, fifo_high_water;
  logic             stats_update, hazard_error;
  logic [7:0]       report_address;
  logic [3:0][31:0] report_data;
  logic             report_ready, report_busy;
  logic [11:0]      report_sequence;

  lane_top lanes (
    .core_clk        (core_clk),
    .core_rst        (core_resets[3]),
    .lane_clk        (lane_clk),
    .lane_resets     (lane_resets),
    .rb_we           (rb_we),
    .rb_addr         (rb_addr),
    .rb_data         (rb_data),
    .lane_start      (lane_start),
    .desc            (desc),
    .params          (params),
    .map_raddr       (map_raddr),
    .map_rbank       (map_rbank),
    .map_rdata       (map_rdata),
    .word_rd         (word_rd),
    .word_data       (word_data),
    .word_empty      (word_empty),
    .flagged_count   (flagged_count),
    .stats_update    (stats_update),
    .fifo_high_water (fifo_high_water),
    .hazard_error    (hazard_error),
    .report_address  (report_address),
    .report_data     (report_data),
    .report_ready    (report_ready),
    .report_busy     (report_busy),
    .report_sequence (report_sequence)
  );

  // framer and link
  logic [3:0][3:0][3:0] link_nibble;
  logic [3:0]           clock_nibble;
  logic                 underrun;

  framer frames (
    .core_clk        (core_clk),
    .core_rst        (core_resets[2]),
    .header_start    (header_start),
    .desc            (desc),
    .flywheel_locked (flywheel_locked),
    .word_rd         (word_rd),
    .word_data       (word_data),
    .word_empty      (word_empty),
    .link_nibble     (link_nibble),
    .clock_nibble    (clock_nibble),
    .underrun        (underrun)
  );

  link_out link (
    .core_clk     (core_clk),
    .eclk_bank2   (eclk_bank2),
    .eclk_bank3   (eclk_bank3),
    .gear_reset   (gear_reset),
    .link_nibble  (link_nibble),
    .clock_nibble (clock_nibble),
    .link_data    (link_data),
    .link_clk     (link_clk)
  );

  // host port
  logic [3:0] io_in, io_out, io_tristate;

  host registers (
    .dev_rst         (device_reset),
    .sck             (qspi_sck),
    .cs_n            (qspi_cs_n),
    .io_in           (io_in),
    .io_out          (io_out),
    .io_tristate     (io_tristate),
    .core_clk        (core_clk),
    .core_rst        (core_resets[1]),
    .lane_clk        (lane_clk),
    .map_raddr       (map_raddr),
    .map_rbank       (map_rbank),
    .map_rdata       (map_rdata),
    .decision        (decision),
    .map_bank        (map_bank),
    .map_active      (map_active),
    .window_offset   (window_offset),
    .params_next     (params_next),
    .pll_locked      (pll_locked),
    .flywheel_locked (flywheel_locked),
    .strobe_missing  (strobe_missing),
    .strobe_stray    (strobe_stray),
    .strobe_relock   (strobe_relock),
    .port_status     (port_status),
    .desc            (desc),
    .flagged_count   (flagged_count),
    .stats_update    (stats_update),
    .underrun        (underrun),
    .hazard_error    (hazard_error),
    .fifo_high_water (fifo_high_water),
    .schedule_error  (schedule_error),
    .report_address  (report_address),
    .report_data     (report_data),
    .report_ready    (report_ready),
    .report_busy     (report_busy),
    .report_sequence (report_sequence)
  );

  // The buffers are instantiated so that the data and enable registers of the host
  // target drive their I and T inputs alone and O feeds the input register alone,
  // which lets nextpnr put all three in the IOLOGIC.
  for (genvar line = 0; line < 4; line++) begin : g_io
    TRELLIS_IO #(.DIR("BIDIR")) pad (
      .B (qspi_io[line]),
      .I (io_out[line]),
      .T (io_tristate[line]),
      .O (io_in[line])
    );
  end

  // status pins
  always_ff @(posedge core_clk)
    if (core_rst) ports_locked <= 1'b0;
    else          ports_locked <= port_status[0].locked && port_status[1].locked &&
                                  port_status[2].locked && port_status[3].locked;

endmodule

`ifdef SYNTHESIS
// the ECP5 library of Yosys is read only inside synth_ecp5, after the RTL
(* blackbox *)
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);
endmodule
`endif
