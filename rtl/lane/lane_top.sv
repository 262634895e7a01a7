module lane_top
  import kinvara_pkg::*;
#(
  parameter TABLE_DIR = "rtl/tables"
) (
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              lane_clk,
  input  logic [4:0]        lane_resets,

  input  logic [3:0]        rb_we,
  input  logic [3:0][11:0]  rb_addr,
  input  logic [3:0][35:0]  rb_data,

  input  logic              lane_start,
  // the active counts are for the framer
  /* verilator lint_off UNUSEDSIGNAL */
  input  symbol_desc_t      desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  lane_params_t      params,

  output logic [10:0]       map_raddr,
  output logic [3:0]        map_rbank,
  input  logic [3:0][7:0]   map_rdata,

  input  logic [3:0]        word_rd,
  output logic [3:0][31:0]  word_data,
  output logic [3:0]        word_empty,

  output logic [3:0][11:0]  flagged_count,
  output logic              stats_update,
  output logic [3:0][11:0]  fifo_high_water,
  output logic              hazard_error,

  input  logic [7:0]        report_address,
  output logic [3:0][31:0]  report_data,
  output logic              report_ready,
  output logic              report_busy,
  output logic [11:0]       report_sequence
);

  // reset copies, one per lane and one for the shared logic
  logic lane_rst;

  assign lane_rst = lane_resets[4];

  // lane start crossing; desc and params are held by the core around it
  logic start;

  pulse_sync u_start (
    .src_clk(core_clk), .src_rst(core_rst), .src_pulse(lane_start),
    .dst_clk(lane_clk), .dst_rst(lane_rst), .dst_pulse(start)
  );

  logic [1:0]   phase;
  logic [3:0]   valid, bank;
  lane_params_t params_q;

  // report period: the count restarts in its first symbol and the last is the report symbol
  logic        period_first, report, report_start;
  logic [11:0] report_number;

  assign report_start = start && desc.index[3:0] == 4'hF;

  always_ff @(posedge lane_clk or posedge lane_rst)
    if (lane_rst) begin
      phase         <= '0;
      valid         <= '0;
      bank          <= '0;
      period_first  <= 1'b0;
      report        <= 1'b0;
      report_number <= '0;
    end else if (start) begin
      phase        <= desc.index[1:0];
      valid        <= desc.valid;
      bank         <= desc.bank;
      period_first <= desc.index[3:0] == 4'h0;
      report       <= desc.index[3:0] == 4'hF;
      if (report_start) report_number <= desc.index[15:4];
    end

  always_ff @(posedge lane_clk) if (start) params_q <= params;

  // sequencer and pilot sequence
  logic [10:0] index;
  logic        live, busy, hazard_lane;
  logic [10:0] prbs;
  logic        pilot_re_neg, pilot_im_neg;
  logic [3:0]  word_last, clearing, report_written;
  logic        symbol_done;

  function automatic logic [10:0] prbs_step(input logic [10:0] r);
    return {r[8:0], r[10] ^ r[8], r[9] ^ r[7]};
  endfunction

  always_ff @(posedge lane_clk or posedge lane_rst)
    if (lane_rst) begin
      index        <= '0;
      live         <= 1'b0;
      prbs         <= '1;
      pilot_re_neg <= 1'b0;
      pilot_im_neg <= 1'b0;
      busy         <= 1'b0;
      hazard_lane  <= 1'b0;
    end else begin
      if (start) begin
        index        <= '0;
        live         <= 1'b1;
        pilot_re_neg <= 1'b1;
        pilot_im_neg <= 1'b1;
        prbs         <= prbs_step(11'h7FF);
      end else if (live) begin
        index        <= index + 1'b1;
        live         <= index != 11'd2047;
        pilot_re_neg <= prbs[10];
        pilot_im_neg <= prbs[9];
        prbs         <= prbs_step(prbs);
      end

      if (start)             busy <= 1'b1;
      else if (symbol_done)  busy <= 1'b0;

      if (start && (busy || |clearing)) hazard_lane <= 1'b1;
    end

  assign map_raddr = index;
  assign map_rbank = bank;

  // lanes
  logic [3:0]       word_we, word_flag;
  logic [3:0][31:0] word;
  logic [3:0][9:0]  gain_log_address, gain_log_data, exp_address;
  logic [3:0][8:0]  wlog_address;
  logic [3:0][15:0] wlog_data;
  logic [3:0][16:0] exp_data;

  // all lanes finish together
  assign symbol_done = &word_last;

  for (genvar p = 0; p < 4; p++) begin : g_lane
    logic lane_reset;

    assign lane_reset = lane_resets[p];

    logic [35:0] bin_data;
    logic        report_live, report_last, report_impaired, report_flag;
    logic [10:0] report_index;
    logic [4:0]  report_count;
    logic [15:0] report_power;
    logic [4:0]  covered;

    // symbols of the period that the counts cover
    always_ff @(posedge lane_clk or posedge lane_reset)
      if (lane_reset)   covered <= '0;
      else if (start) covered <= !desc.valid[p] ? 5'd0 : desc.index[3:0] == 4'h0 ? 5'd1 : covered + 5'd1;

    lane_reorder u_reorder (
      .core_clk(core_clk), .core_rst(core_rst),
      .write_enable(rb_we[p]), .write_address(rb_addr[p]), .write_data(rb_data[p]),
      .lane_clk(lane_clk), .lane_rst(lane_reset),
      .read_enable(live), .read_bank(phase[0]), .read_address(index ^ 11'd1024),
      .read_data(bin_data)
    );

    lane_unit #(.TABLE_DIR(TABLE_DIR)) u_lane (
      .clk(lane_clk), .rst(lane_reset),
      .index(index), .live(live), .first(index == 11'd0), .last(index == 11'd2047),
      .pilot_re_neg(pilot_re_neg), .pilot_im_neg(pilot_im_neg),
      .symbol_valid(valid[p]), .symbol_phase(phase), .period_first(period_first), .params(params_q),
      .bin_data(bin_data), .map_data(map_rdata[p]),
      .gain_log_address(gain_log_address[p]), .gain_log_data(gain_log_data[p]),
      .wlog_address(wlog_address[p]), .wlog_data(wlog_data[p]),
      .exp_address(exp_address[p]), .exp_data(exp_data[p]),
      .word_we(word_we[p]), .word(word[p]), .word_flag(word_flag[p]), .word_last(word_last[p]),
      .clearing(clearing[p]),
      .report_live(report_live), .report_last(report_last), .report_index(report_index),
      .report_impaired(report_impaired), .report_count(report_count), .report_flag(report_flag),
      .report_power(report_power)
    );

    lane_report #(.PORT(2'(p))) u_report (
      .lane_clk(lane_clk), .lane_rst(lane_reset),
      .report(report), .sequence_number(report_number), .covered(covered),
      .live(report_live), .last(report_last), .index(report_index), .impaired(report_impaired),
      .count(report_count), .flag(report_flag), .power(report_power), .written(report_written[p]),
      .core_clk(core_clk), .read_address(report_address), .read_data(report_data[p])
    );

    lane_fifo u_fifo (
      .wr_clk(lane_clk), .wr_rst(lane_reset), .wr_en(word_we[p]), .wr_data(word[p]),
      .rd_clk(core_clk), .rd_rst(core_rst), .rd_en(word_rd[p]), .rd_data(word_data[p]),
      .rd_empty(word_empty[p]), .high_water(fifo_high_water[p])
    );
  end

  // equalizer tables, each shared by a pair of lanes
  for (genvar pair = 0; pair < 2; pair++) begin : g_tables
    lane_rom #(.WIDTH(10), .DEPTH_LOG2(10), .TABLE_DIR(TABLE_DIR), .NAME("log.mem")) u_log (
      .clk(lane_clk), .addr_a(gain_log_address[2*pair]), .addr_b(gain_log_address[2*pair+1]),
      .data_a(gain_log_data[2*pair]), .data_b(gain_log_data[2*pair+1])
    );
    lane_rom #(.WIDTH(16), .DEPTH_LOG2(9), .TABLE_DIR(TABLE_DIR), .NAME("wlog.mem")) u_wlog (
      .clk(lane_clk), .addr_a(wlog_address[2*pair]), .addr_b(wlog_address[2*pair+1]),
      .data_a(wlog_data[2*pair]), .data_b(wlog_data[2*pair+1])
    );
    lane_rom #(.WIDTH(17), .DEPTH_LOG2(10), .TABLE_DIR(TABLE_DIR), .NAME("exp.mem")) u_exp (
      .clk(lane_clk), .addr_a(exp_address[2*pair]), .addr_b(exp_address[2*pair+1]),
      .data_a(exp_data[2*pair]), .data_b(exp_data[2*pair+1])
    );
  end

  // flagged count, snapshot at the end of every symbol
  logic [3:0][11:0] flagged_lane, flagged_held;
  logic             stats_lane;

  always_ff @(posedge lane_clk or posedge lane_rst)
    if (lane_rst) begin
      flagged_lane <= '0;
      flagged_held <= '0;
      stats_lane   <= 1'b0;
    end else begin
      stats_lane <= 1'b0;
      for (int p = 0; p < 4; p++)
        if (symbol_done) begin
          flagged_held[p] <= flagged_lane[p] + 12'(word_flag[p]);
          flagged_lane[p] <= '0;
        end else begin
          flagged_lane[p] <= flagged_lane[p] + 12'(word_flag[p]);
        end
      if (symbol_done) stats_lane <= 1'b1;
    end

  logic stats_core;

  pulse_sync u_stats (
    .src_clk(lane_clk), .src_rst(lane_rst), .src_pulse(stats_lane),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(stats_core)
  );

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      flagged_count <= '0;
      stats_update  <= 1'b0;
    end else begin
      stats_update <= stats_core;
      if (stats_core) flagged_count <= flagged_held;
    end

  // report start and done; the number is held from one report start to the next and
  // taken by the core with the done toggle
  logic report_start_core, report_done_core;

  pulse_sync u_report_start (
    .src_clk(lane_clk), .src_rst(lane_rst), .src_pulse(report_start),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(report_start_core)
  );

  pulse_sync u_report_done (
    .src_clk(lane_clk), .src_rst(lane_rst), .src_pulse(&report_written),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(report_done_core)
  );

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      report_ready    <= 1'b0;
      report_busy     <= 1'b0;
      report_sequence <= '0;
    end else if (report_done_core) begin
      report_ready    <= 1'b1;
      report_busy     <= 1'b0;
      report_sequence <= report_number;
    end else if (report_start_core)
      report_busy <= 1'b1;

  // hazards, sticky in both domains
  logic hazard_sync;

  sync_bit u_hazard (.clk(core_clk), .rst(core_rst), .d(hazard_lane), .q(hazard_sync));

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)         hazard_error <= 1'b0;
    else if (hazard_sync) hazard_error <= 1'b1;

endmodule
