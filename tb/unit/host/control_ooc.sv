module control_ooc
  import kinvara_pkg::*;
(
  input  logic                 dev_rst,
  input  logic                 sck,
  input  logic                 cs_n,
  input  logic [3:0]           io_in,
  output logic [3:0]           io_out,
  output logic [3:0]           io_tristate,
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 lane_clk,
  input  logic                 strobe_pin,
  input  port_status_t [3:0]   port_status,
  input  logic [10:0]          map_raddr,
  input  logic [3:0]           map_rbank,
  output logic [3:0][7:0]      map_rdata,
  output logic [3:0][6:0]      window_offset,
  output logic                 symbol_strobe,
  output logic                 fft_start_a,
  output logic                 fft_start_b,
  output logic                 fft_bank_a,
  output logic                 fft_bank_b,
  output logic                 lane_start,
  output symbol_desc_t         desc,
  output lane_params_t         params,
  output logic [3:0]           word_rd,
  input  logic [3:0][31:0]     word_data,
  input  logic [3:0]           word_empty,
  output logic [3:0][3:0][3:0] link_nibble,
  output logic [3:0]           clock_nibble,
  input  logic                 pll_locked,
  input  logic [3:0][11:0]     flagged_count,
  input  logic                 stats_update,
  input  logic                 hazard_error,
  input  logic [3:0][11:0]     fifo_high_water,
  input  logic [1:0]           schedule_error,
  output logic [7:0]           report_address,
  input  logic [3:0][31:0]     report_data,
  input  logic                 report_ready,
  input  logic                 report_busy,
  input  logic [11:0]          report_sequence
);

  logic decision, header_start, flywheel_locked;
  logic strobe_missing, strobe_stray, strobe_relock, underrun;
  logic [3:0] map_bank;
  logic [3:0][11:0] map_active;
  lane_params_t params_next;

  scheduler u_scheduler (.*);
  framer u_framer (.*);
  host u_host (.*);

endmodule
