module lane_unit
  import kinvara_pkg::*;
#(
  parameter TABLE_DIR = "rtl/tables"
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [10:0]  index,
  input  logic         live,
  input  logic         first,
  input  logic         last,
  input  logic         pilot_re_neg,
  input  logic         pilot_im_neg,
  input  logic         symbol_valid,
  input  logic [1:0]   symbol_phase,
  input  logic         period_first,
  input  lane_params_t params,

  input  logic [35:0]  bin_data,
  // the profile field is stored by the host and not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   map_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [9:0]   gain_log_address,
  input  logic [9:0]   gain_log_data,
  output logic [8:0]   wlog_address,
  input  logic [15:0]  wlog_data,
  output logic [9:0]   exp_address,
  input  logic [16:0]  exp_data,

  output logic         word_we,
  output logic [31:0]  word,
  output logic         word_flag,
  output logic         word_last,
  output logic         clearing,

  output logic         report_live,
  output logic         report_last,
  output logic [10:0]  report_index,
  output logic         report_impaired,
  output logic [4:0]   report_count,
  output logic         report_flag,
  output logic [15:0]  report_power
);

  localparam int INTERP   = 11;
  localparam int RESIDUAL = 14;
  localparam int MEASURE  = 24;
  localparam int RUN      = MEASURE + 65;
  localparam int CENTER   = RUN + 7;
  localparam int TRACK    = CENTER + 8;
  localparam int STORE    = TRACK + 5;
  localparam int OUTPUT   = STORE + 20;

  localparam int STATE_BITS = 62;

  localparam logic [15:0] FLOOR = 16'd1024;
  localparam logic [15:0] TRIM_BIAS = 16'd288;
  localparam logic [11:0] OWN_RISE = 12'd1536;

  // pilots risen above the tones by more than this split the reference by kind
  localparam logic [11:0] SPLIT_RISE   = 12'd32;
  localparam logic [5:0]  SPLIT_PILOTS = 6'd8;
  localparam logic [5:0]  SPLIT_TONES  = 6'd8;

  // hot cluster tracks
  localparam logic [16:0] A_TRACK     = 17'd1800;
  localparam logic [1:0]  TRACK_START = 2'd1;
  localparam logic [1:0]  TRACK_HOLD  = 2'd3;

  // a reload keeps its measurement as T from this far above R
  localparam logic [16:0] RELOAD_RISE = 17'(TRIM_BIAS) + A_TRACK;

  typedef struct packed {
    logic live, first, last, valid;
    logic unused, active, pilot;
    logic pilot_re_neg, pilot_im_neg;
    logic gv, tv, f;
    logic [15:0] t;
    logic [1:0]  h;
  } control_t;

  function automatic logic signed [17:0] sat18(input logic signed [21:0] v);
    if (v[21:17] == {5{v[21]}}) return v[17:0];
    else                        return {v[21], {17{!v[21]}}};
  endfunction

  // state RAM
  logic [STATE_BITS-1:0] state_mem [2048];
  logic [STATE_BITS-1:0] state_q;
  logic                  state_we /* verilator public_flat_rd */;
  logic [10:0]           state_waddr /* verilator public_flat_rd */;
  logic [STATE_BITS-1:0] state_wdata /* verilator public_flat_rd */;

  // a device reset does not clear the RAM, so every index is written to the empty entry
  // of an invalid symbol after the reset, before the first lane start
  logic [10:0] clear_address;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clearing      <= clear_address != 11'd2047;
      clear_address <= clear_address + 1'b1;
    end

  always_ff @(posedge clk)
    if (state_we || clearing) state_mem[clearing ? clear_address : state_waddr] <= state_wdata;

  always_ff @(posedge clk) state_q <= state_mem[index];

  // entry registers
  logic        live_s1, first_s1, last_s1, valid_s1, pre_s1, pim_s1;
  logic        live_s2, first_s2, last_s2, valid_s2, pre_s2, pim_s2;
  logic [35:0] y_s2;
  logic [3:0]  map_s2;
  logic [STATE_BITS-1:0] state_s2;

  always_ff @(posedge clk) begin
    {live_s1, first_s1, last_s1, valid_s1, pre_s1, pim_s1} <=
      {live, first, last, symbol_valid, pilot_re_neg, pilot_im_neg};
    {live_s2, first_s2, last_s2, valid_s2, pre_s2, pim_s2} <=
      {live_s1, first_s1, last_s1, valid_s1, pre_s1, pim_s1};
    y_s2     <= bin_data;
    map_s2   <= map_data[3:0];
    state_s2 <= state_q;
  end

  typedef struct packed {
    logic live, first, last, valid, active, pilot, gv;
  } late_t;

  // live indices, cleared by reset so that nothing in flight is written afterwards
  logic [OUTPUT:1] live_pipe;
  logic [CENTER:1] first_pipe;

  // keep the four lanes' copies apart, because a merged flop drives the list controls of
  // every lane across the die and limits the lane clock
  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) live_pipe <= '0;
    else     live_pipe <= {live_pipe[OUTPUT-1:1], live};

  (* keep *)
  always_ff @(posedge clk) first_pipe <= {first_pipe[CENTER-1:1], first};

  // decode
  control_t [MEASURE:3] control;
  late_t    late_measure, late_store;
  late_t    [OUTPUT:STORE+1] late;
  logic     use_int_e0;

  always_ff @(posedge clk) begin
    control[3].live         <= live_s2;
    control[3].first        <= first_s2;
    control[3].last         <= last_s2;
    control[3].valid        <= valid_s2;
    control[3].unused       <= live_s2 && map_s2[1:0] == MAP_UNUSED;
    control[3].active       <= live_s2 && map_s2[1];
    control[3].pilot        <= live_s2 && map_s2[1] && map_s2[3:2] == symbol_phase;
    control[3].pilot_re_neg <= pre_s2;
    control[3].pilot_im_neg <= pim_s2;
    control[3].gv           <= state_s2[18];
    control[3].t            <= state_s2[17:2];
    control[3].tv           <= state_s2[1];
    control[3].f            <= state_s2[0];
    control[3].h            <= state_s2[56:55];
    for (int s = 4; s <= MEASURE; s++) control[s] <= control[s-1];
    late_measure.live   <= control[MEASURE].live;
    late_measure.first  <= control[MEASURE].first;
    late_measure.last   <= control[MEASURE].last;
    late_measure.valid  <= control[MEASURE].valid;
    late_measure.active <= control[MEASURE].active;
    late_measure.pilot  <= control[MEASURE].pilot;
    late_measure.gv     <= control[MEASURE].gv;
    late[STORE+1] <= late_store;
    for (int s = STORE + 2; s <= OUTPUT; s++) late[s] <= late[s-1];
  end

  // the report count rides with the late fields from the stage they start at
  logic [4:0] count_s25, count_e0;

  lane_delay #(.WIDTH(5), .DEPTH(MEASURE + 1 - 2)) u_report_count (.clk(clk), .d(state_s2[61:57]), .q(count_s25));

  lane_delay_ram #(.WIDTH($bits(late_t) + 5), .DEPTH(STORE - MEASURE - 1)) u_late (
    .clk(clk), .d({late_measure, count_s25}), .q({late_store, count_e0})
  );

  // previous stores around the index
  localparam int WINDOW_G = INTERP + 7;
  logic [WINDOW_G-1:0][35:0] window_g;
  logic [WINDOW_G-1:0]       window_use;

  always_ff @(posedge clk) begin
    window_g[0]   <= state_s2[54:19];
    window_use[0] <= live_s2 && state_s2[18] && !state_s2[0];
    for (int p = 1; p < WINDOW_G; p++) begin
      window_g[p]   <= window_g[p-1];
      window_use[p] <= window_use[p-1];
    end
  end

  // nearest usable neighbour on each side
  logic [8:1] select_left, select_right;

  always_ff @(posedge clk) begin
    logic seen_left, seen_right;
    seen_left  = 1'b0;
    seen_right = 1'b0;
    for (int d = 1; d <= 8; d++) begin
      select_left[d]  <= window_use[INTERP - 3 + d] && !seen_left;
      select_right[d] <= window_use[INTERP - 3 - d] && !seen_right;
      seen_left  = seen_left  || window_use[INTERP - 3 + d];
      seen_right = seen_right || window_use[INTERP - 3 - d];
    end
  end

  logic [35:0] g_left, g_right;
  logic        has_left, has_right;

  always_ff @(posedge clk) begin
    logic [35:0] left, right;
    left  = '0;
    right = '0;
    for (int d = 1; d <= 8; d++) begin
      if (select_left[d])  left  = left  | window_g[INTERP - 2 + d];
      if (select_right[d]) right = right | window_g[INTERP - 2 - d];
    end
    g_left    <= left;
    g_right   <= right;
    has_left  <= |select_left;
    has_right <= |select_right;
  end

  logic signed [17:0] gint_re_s14, gint_im_s14;
  logic               has_int_s14;

  always_ff @(posedge clk) begin
    logic signed [18:0] sum_re, sum_im;
    sum_re = 19'(signed'(g_left[35:18])) + 19'(signed'(g_right[35:18])) + 19'sd1;
    sum_im = 19'(signed'(g_left[17:0]))  + 19'(signed'(g_right[17:0]))  + 19'sd1;
    if (has_left && has_right) begin
      gint_re_s14 <= 18'(sum_re >>> 1);
      gint_im_s14 <= 18'(sum_im >>> 1);
    end else if (has_left) begin
      gint_re_s14 <= g_left[35:18];
      gint_im_s14 <= g_left[17:0];
    end else begin
      gint_re_s14 <= g_right[35:18];
      gint_im_s14 <= g_right[17:0];
    end
    has_int_s14 <= has_left || has_right;
  end

  // pilot observation Z = 2 Y conj(s) in quarter LSBs, as a sign times a sum or difference
  logic signed [17:0] y_re_s12, y_im_s12, y_re_s13, y_im_s13, y_re_s14, y_im_s14;
  logic signed [17:0] y_re_s15, y_im_s15, y_re_s16, y_im_s16;
  logic signed [18:0] zt_re_s13, zt_im_s13;
  logic signed [20:0] zu_re_s14, zu_im_s14;
  logic signed [17:0] z_re_s15, z_im_s15, z_re_s16, z_im_s16, z_re_s17, z_im_s17, z_re_s18, z_im_s18;

  lane_delay #(.WIDTH(36), .DEPTH(12 - 2)) u_y12 (.clk(clk), .d(y_s2), .q({y_re_s12, y_im_s12}));

  always_ff @(posedge clk) begin
    {y_re_s13, y_im_s13} <= {y_re_s12, y_im_s12};
    {y_re_s14, y_im_s14} <= {y_re_s13, y_im_s13};
    {y_re_s15, y_im_s15} <= {y_re_s14, y_im_s14};
    {y_re_s16, y_im_s16} <= {y_re_s15, y_im_s15};
  end

  always_ff @(posedge clk) begin
    if (control[12].pilot_re_neg == control[12].pilot_im_neg) begin
      zt_re_s13 <= 19'(y_re_s12) + 19'(y_im_s12);
      zt_im_s13 <= 19'(y_im_s12) - 19'(y_re_s12);
    end else begin
      zt_re_s13 <= 19'(y_re_s12) - 19'(y_im_s12);
      zt_im_s13 <= 19'(y_im_s12) + 19'(y_re_s12);
    end
  end

  always_ff @(posedge clk) begin
    zu_re_s14 <= control[13].pilot_re_neg ? -(21'(zt_re_s13) <<< 1) : 21'(zt_re_s13) <<< 1;
    zu_im_s14 <= control[13].pilot_re_neg ? -(21'(zt_im_s13) <<< 1) : 21'(zt_im_s13) <<< 1;
  end

  always_ff @(posedge clk) begin
    z_re_s15 <= sat18(22'(zu_re_s14));
    z_im_s15 <= sat18(22'(zu_im_s14));
    {z_re_s16, z_im_s16} <= {z_re_s15, z_im_s15};
    {z_re_s17, z_im_s17} <= {z_re_s16, z_im_s16};
    {z_re_s18, z_im_s18} <= {z_re_s17, z_im_s17};
  end

  // residuals Y - ((G s + 2) >> 2) against the own and interpolated stores
  logic signed [17:0] gown_re_s14, gown_im_s14;
  logic signed [18:0] gt_own_re, gt_own_im, gt_int_re, gt_int_im;
  logic               negate_s15;

  assign {gown_re_s14, gown_im_s14} = control[RESIDUAL].unused ? 36'd0 : window_g[RESIDUAL - 3];

  always_ff @(posedge clk) begin
    if (control[RESIDUAL].pilot_re_neg == control[RESIDUAL].pilot_im_neg) begin
      gt_own_re <= 19'(gown_re_s14) - 19'(gown_im_s14);
      gt_own_im <= 19'(gown_im_s14) + 19'(gown_re_s14);
      gt_int_re <= 19'(gint_re_s14) - 19'(gint_im_s14);
      gt_int_im <= 19'(gint_im_s14) + 19'(gint_re_s14);
    end else begin
      gt_own_re <= 19'(gown_re_s14) + 19'(gown_im_s14);
      gt_own_im <= 19'(gown_im_s14) - 19'(gown_re_s14);
      gt_int_re <= 19'(gint_re_s14) + 19'(gint_im_s14);
      gt_int_im <= 19'(gint_im_s14) - 19'(gint_re_s14);
    end
    negate_s15 <= control[RESIDUAL].pilot_re_neg;
  end

  // the sign and the rounding constant go in one adder
  function automatic logic signed [19:0] rounded(input logic signed [18:0] t, input logic negate);
    return negate ? 20'(~t) + 20'sd3 : 20'(t) + 20'sd2;
  endfunction

  logic signed [19:0] gu_own_re, gu_own_im, gu_int_re, gu_int_im;

  always_ff @(posedge clk) begin
    gu_own_re <= rounded(gt_own_re, negate_s15);
    gu_own_im <= rounded(gt_own_im, negate_s15);
    gu_int_re <= rounded(gt_int_re, negate_s15);
    gu_int_im <= rounded(gt_int_im, negate_s15);
  end

  logic signed [17:0] e_own_re, e_own_im, e_int_re, e_int_im;

  always_ff @(posedge clk) begin
    e_own_re <= sat18(22'(y_re_s16) - 22'(gu_own_re >>> 2));
    e_own_im <= sat18(22'(y_im_s16) - 22'(gu_own_im >>> 2));
    e_int_re <= sat18(22'(y_re_s16) - 22'(gu_int_re >>> 2));
    e_int_im <= sat18(22'(y_im_s16) - 22'(gu_int_im >>> 2));
  end

  // powers, each product registered in its multiplier cell
  logic [34:0]        sq_own_re, sq_own_im, sq_int_re, sq_int_im;
  // the top bits of a nonnegative product are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] square [4];
  /* verilator lint_on UNUSEDSIGNAL */

  dsp_product u_sq_own_re (.clk(clk), .a(e_own_re), .b(e_own_re), .product(square[0]));
  dsp_product u_sq_own_im (.clk(clk), .a(e_own_im), .b(e_own_im), .product(square[1]));
  dsp_product u_sq_int_re (.clk(clk), .a(e_int_re), .b(e_int_re), .product(square[2]));
  dsp_product u_sq_int_im (.clk(clk), .a(e_int_im), .b(e_int_im), .product(square[3]));

  assign sq_own_re = 35'(square[0]);
  assign sq_own_im = 35'(square[1]);
  assign sq_int_re = 35'(square[2]);
  assign sq_int_im = 35'(square[3]);

  // smoothed store candidate
  logic signed [18:0] dz_re, dz_im;
  logic signed [17:0] step_re_s17, step_im_s17, smooth_re_s18, smooth_im_s18;

  always_ff @(posedge clk) begin
    logic signed [17:0] g_re, g_im;
    {g_re, g_im} = window_g[15 - 3];
    dz_re <= 19'(z_re_s15) - 19'(g_re);
    dz_im <= 19'(z_im_s15) - 19'(g_im);
  end

  always_ff @(posedge clk) begin
    step_re_s17 <= 18'((19'(dz_re) + 19'sd2) >>> 2);
    step_im_s17 <= 18'((19'(dz_im) + 19'sd2) >>> 2);
  end

  always_ff @(posedge clk) begin
    logic signed [17:0] g_re, g_im;
    {g_re, g_im} = window_g[17 - 3];
    smooth_re_s18 <= sat18(22'(g_re) + 22'(step_re_s17));
    smooth_im_s18 <= sat18(22'(g_im) + 22'(step_im_s17));
  end

  logic [35:0] power_own, power_int;
  logic [35:0] gcand_s19;

  always_ff @(posedge clk) begin
    power_own <= 36'(sq_own_re) + 36'(sq_own_im);
    power_int <= 36'(sq_int_re) + 36'(sq_int_im);
    gcand_s19 <= control[18].gv ? {smooth_re_s18, smooth_im_s18} : {z_re_s18, z_im_s18};
  end

  logic [15:0] log_own, log_int;
  logic [9:0]  log_address_own, log_address_int, log_data_own, log_data_int;

  lane_log u_log_own (
    .clk(clk), .value(power_own), .table_address(log_address_own), .table_data(log_data_own), .log(log_own)
  );
  lane_log u_log_int (
    .clk(clk), .value(power_int), .table_address(log_address_int), .table_data(log_data_int), .log(log_int)
  );
  lane_rom #(.WIDTH(10), .DEPTH_LOG2(10), .TABLE_DIR(TABLE_DIR), .NAME("log.mem")) u_log_table (
    .clk(clk), .addr_a(log_address_own), .addr_b(log_address_int), .data_a(log_data_own), .data_b(log_data_int)
  );

  // pair residual: the residual less the mean residual of the measured pilots four indices
  // below and above, each turned to this index's pilot. Slot d of the chain holds the
  // index at stage 17 + d, so the centre sits in slot 4 and its pair in slots 0 and 8.
  typedef struct packed {
    logic               measured, first, re_neg, im_neg;
    logic signed [17:0] re, im;
  } pair_t;

  pair_t [8:0] pair_chain;

  always_comb begin
    pair_chain[0].measured = control[17].pilot && control[17].gv;
    pair_chain[0].first    = control[17].first;
    pair_chain[0].re_neg   = control[17].pilot_re_neg;
    pair_chain[0].im_neg   = control[17].pilot_im_neg;
    pair_chain[0].re       = e_own_re;
    pair_chain[0].im       = e_own_im;
  end

  always_ff @(posedge clk)
    for (int d = 1; d <= 8; d++) pair_chain[d] <= pair_chain[d-1];

  // conj(s(j))·s(i)/2 is 1, -1, j or -j, where j has the residual e
  function automatic logic [37:0] turned(input logic signed [17:0] e_re, input logic signed [17:0] e_im,
                                         input logic j_re_neg, input logic j_im_neg,
                                         input logic i_re_neg, input logic i_im_neg);
    logic signed [18:0] re, im;
    if ((j_re_neg ^ j_im_neg) == (i_re_neg ^ i_im_neg)) begin
      re = j_re_neg ^ i_re_neg ? -19'(e_re) : 19'(e_re);
      im = j_re_neg ^ i_re_neg ? -19'(e_im) : 19'(e_im);
    end else begin
      re = j_re_neg ^ i_im_neg ? 19'(e_im) : -19'(e_im);
      im = j_re_neg ^ i_im_neg ? -19'(e_re) : 19'(e_re);
    end
    return {re, im};
  endfunction

  logic signed [18:0] below_re_s22, below_im_s22, above_re_s22, above_im_s22;
  logic               has_below_s22, has_above_s22, centre_s22;

  always_ff @(posedge clk) begin
    centre_s22    <= pair_chain[4].measured;
    has_below_s22 <= pair_chain[4].measured && pair_chain[8].measured &&
                     !(pair_chain[4].first || pair_chain[5].first || pair_chain[6].first || pair_chain[7].first);
    has_above_s22 <= pair_chain[4].measured && pair_chain[0].measured &&
                     !(pair_chain[0].first || pair_chain[1].first || pair_chain[2].first || pair_chain[3].first);
    {below_re_s22, below_im_s22} <= turned(pair_chain[8].re, pair_chain[8].im, pair_chain[8].re_neg,
                                           pair_chain[8].im_neg, pair_chain[4].re_neg, pair_chain[4].im_neg);
    {above_re_s22, above_im_s22} <= turned(pair_chain[0].re, pair_chain[0].im, pair_chain[0].re_neg,
                                           pair_chain[0].im_neg, pair_chain[4].re_neg, pair_chain[4].im_neg);
  end

  logic signed [18:0] mean_re_s23, mean_im_s23;
  logic               has_pair_s23, single_s23;

  always_ff @(posedge clk) begin
    logic signed [19:0] sum_re, sum_im;
    sum_re = 20'(below_re_s22) + 20'(above_re_s22) + 20'sd1;
    sum_im = 20'(below_im_s22) + 20'(above_im_s22) + 20'sd1;
    if (has_below_s22 && has_above_s22) begin
      mean_re_s23 <= 19'(sum_re >>> 1);
      mean_im_s23 <= 19'(sum_im >>> 1);
    end else if (has_below_s22) begin
      mean_re_s23 <= below_re_s22;
      mean_im_s23 <= below_im_s22;
    end else begin
      mean_re_s23 <= above_re_s22;
      mean_im_s23 <= above_im_s22;
    end
    has_pair_s23 <= centre_s22 && (has_below_s22 || has_above_s22);
    single_s23   <= has_below_s22 != has_above_s22;
  end

  logic signed [17:0] x_re_s24, x_im_s24;
  logic               has_pair_s24, single_s24;

  always_ff @(posedge clk) begin
    x_re_s24     <= sat18(22'(pair_chain[6].re) - 22'(mean_re_s23));
    x_im_s24     <= sat18(22'(pair_chain[6].im) - 22'(mean_im_s23));
    has_pair_s24 <= has_pair_s23;
    single_s24   <= single_s23;
  end

  // the top bits of a nonnegative product are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] pair_square [2];
  /* verilator lint_on UNUSEDSIGNAL */

  dsp_product u_sq_pair_re (.clk(clk), .a(x_re_s24), .b(x_re_s24), .product(pair_square[0]));
  dsp_product u_sq_pair_im (.clk(clk), .a(x_im_s24), .b(x_im_s24), .product(pair_square[1]));

  logic [35:0] power_pair;

  always_ff @(posedge clk) power_pair <= 36'(pair_square[0][34:0]) + 36'(pair_square[1][34:0]);

  logic [15:0] log_pair;
  logic [9:0]  log_address_pair, log_data_pair;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  log_data_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  lane_log u_log_pair (
    .clk(clk), .value(power_pair), .table_address(log_address_pair), .table_data(log_data_pair), .log(log_pair)
  );
  lane_rom #(.WIDTH(10), .DEPTH_LOG2(10), .TABLE_DIR(TABLE_DIR), .NAME("log.mem")) u_log_pair_table (
    .clk(clk), .addr_a(log_address_pair), .addr_b(log_address_pair), .data_a(log_data_pair), .data_b(log_data_spare)
  );

  // measurement
  logic [35:0] gint_s23, gcand_s23;
  logic        has_int_s23;

  lane_delay #(.WIDTH(37), .DEPTH(MEASURE - 1 - RESIDUAL)) u_gint23 (
    .clk(clk), .d({has_int_s14, gint_re_s14, gint_im_s14}), .q({has_int_s23, gint_s23})
  );
  lane_delay #(.WIDTH(36), .DEPTH(MEASURE - 1 - 19)) u_gcand23 (
    .clk(clk), .d(gcand_s19), .q(gcand_s23)
  );

  logic [15:0] m_s24;
  logic        has_m_s24, use_int_s24, clear_s24, tone_s24;
  logic signed [11:0] excess_s24;
  logic [35:0] galt_s24;

  // the store mux takes its own comparison of the two logarithms, because it was placed
  // apart from the logarithm muxes and one comparison drove both
  logic own_first, own_first_store;

  carry_le #(.WIDTH(16)) u_own_first (
    .a(log_own), .b0(log_int), .b1('0), .select(1'b0), .enable(1'b1), .y(own_first)
  );
  carry_le #(.WIDTH(16)) u_own_first_store (
    .a(log_own), .b0(log_int), .b1('0), .select(1'b0), .enable(1'b1), .y(own_first_store)
  );

  always_ff @(posedge clk) begin
    logic measured, use_int, store_int;
    logic signed [11:0] excess_own, excess_int;
    measured   = control[MEASURE-1].pilot && control[MEASURE-1].gv;
    use_int    = measured && control[MEASURE-1].f && has_int_s23 && !own_first;
    store_int  = measured && control[MEASURE-1].f && has_int_s23 && !own_first_store;
    excess_own = 12'(log_own[15:5]) - 12'(control[MEASURE-1].t[15:5]);
    excess_int = 12'(log_int[15:5]) - 12'(control[MEASURE-1].t[15:5]);
    m_s24       <= use_int ? log_int : log_own;
    excess_s24  <= !control[MEASURE-1].tv ? 12'sd0 : use_int ? excess_int : excess_own;
    has_m_s24   <= measured || control[MEASURE-1].unused;
    clear_s24   <= !control[MEASURE-1].f;
    tone_s24    <= control[MEASURE-1].unused;
    use_int_s24 <= use_int;
    galt_s24    <= store_int ? gint_s23 : gcand_s23;
  end

  // a copy of the measured flag for the list queue alone, because the original also feeds
  // the three sequence RAMs and was placed far from the list controls
  logic has_m_list;

  (* keep *)
  always_ff @(posedge clk)
    has_m_list <= control[MEASURE-1].pilot && control[MEASURE-1].gv || control[MEASURE-1].unused;

  // and one more for the list controls, which sit apart from the queue RAM
  logic has_m_ready;

  (* keep *)
  always_ff @(posedge clk)
    has_m_ready <= control[MEASURE-1].pilot && control[MEASURE-1].gv || control[MEASURE-1].unused;

  // the pair adds its own noise, lg 2 with one pilot and lg 1.5 with two; A_ON is taken off
  // here with E_p, so that the tracker compares the pair values with R alone
  localparam logic signed [17:0] NO_PAIR  = 18'sh1FFFF;
  localparam logic signed [17:0] NO_LEVEL = -18'sh20000;

  logic [16:0]        on_single, on_double;
  logic signed [17:0] pair_s31, pair_s37, pair_t0, m_s31;
  logic [15:0]        m_s30;
  logic               has_pair_s30, single_s30, clear_s30, member_s31;

  always_ff @(posedge clk) begin
    on_single <= 17'(params.a_on) + 17'd1024;
    on_double <= 17'(params.a_on) + 17'd599;
  end

  lane_delay #(.WIDTH(19), .DEPTH(30 - 24)) u_pair_s30 (
    .clk(clk), .d({has_pair_s24, single_s24, clear_s24, m_s24}), .q({has_pair_s30, single_s30, clear_s30, m_s30})
  );

  always_ff @(posedge clk) begin
    pair_s31   <= has_pair_s30 ? 18'(log_pair) - 18'(single_s30 ? on_single : on_double) : NO_PAIR;
    m_s31      <= 18'(m_s30) - 18'(params.a_on);
    member_s31 <= has_pair_s30 && clear_s30;
  end

  // level that a clear pilot with a pair reaches on both its own and its pair measurement;
  // an unflagged pilot is measured against its own store, so m is its own residual
  logic signed [17:0] level_s32, level_s37;
  logic signed [17:0] level_window [1:8];

  always_ff @(posedge clk) begin
    level_s32 <= !member_s31 ? NO_LEVEL : m_s31 < pair_s31 ? m_s31 : pair_s31;
    level_window[1] <= level_s32;
    for (int d = 2; d <= 8; d++) level_window[d] <= level_window[d-1];
  end

  // higher level of the pair members four indices below and above, as in the pair chain:
  // a member counts only when no first index of a symbol lies between it and the centre
  logic cut_below, cut_above;

  always_ff @(posedge clk) begin
    cut_below <= |first_pipe[38:35];
    cut_above <= |first_pipe[34:31];
  end

  always_ff @(posedge clk)
    if (!cut_below && (cut_above || level_window[8] > level_s32)) level_s37 <= level_window[8];
    else if (!cut_above)                                          level_s37 <= level_s32;
    else                                                          level_s37 <= NO_LEVEL;

  lane_delay #(.WIDTH(18), .DEPTH(37 - 31)) u_pair_s37 (.clk(clk), .d(pair_s31), .q(pair_s37));

  logic signed [17:0] level_t0;

  lane_delay_ram #(.WIDTH(36), .DEPTH(TRACK - 37)) u_pair_t0 (
    .clk(clk), .d({pair_s37, level_s37}), .q({pair_t0, level_t0})
  );

  // measured indices in order: a FIFO ahead of the nearest sixteen above the centre index
  typedef struct packed {
    logic [10:0] index;
    logic [10:0] mu;
    logic        tone;
    logic        clear;
  } entry_t;

  logic [10:0] produce_index, produce_count, ahead_index, ahead_count;
  logic        restart;

  assign produce_index = first_pipe[MEASURE] ? 11'd0 : produce_count;

  // the count runs three stages ahead of the centre, so the distance bounds are
  // registered before the candidate flags that use them
  assign ahead_index = first_pipe[CENTER-3] ? 11'd0 : ahead_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      produce_count <= '0;
      ahead_count   <= '0;
    end else begin
      if (live_pipe[MEASURE])  produce_count <= produce_index + 1'b1;
      if (live_pipe[CENTER-3]) ahead_count   <= ahead_index + 1'b1;
    end

  // distance bounds of the next centre, and of the one after it
  logic signed [12:0] lower, upper, lower_ahead, upper_ahead;

  always_ff @(posedge clk) begin
    lower_ahead <= 13'(ahead_index) - 13'sd64;
    upper_ahead <= 13'(ahead_index) + 13'sd64;
    lower       <= lower_ahead;
    upper       <= upper_ahead;
  end

  entry_t      queue [64];
  entry_t      queue_head;
  logic [6:0]  queue_write, queue_read;

  assign queue_head = queue[queue_read[5:0]];

  always_ff @(posedge clk)
    if (has_m_list) queue[restart ? 6'd0 : queue_write[5:0]] <= '{produce_index, m_s24[15:5], tone_s24, clear_s24};

  // both registers are circular, so a pop moves two pointers and no data: the order of the
  // candidates does not matter to the sums
  entry_t [16:0] above;
  logic   [16:0] above_valid, head, tail;
  logic   [4:0]  above_count;
  logic          full;
  entry_t [15:0] below;
  logic   [15:0] below_valid, below_tail;
  logic          self_measured, pop, load;
  entry_t        popped;

  // the centre index is measured exactly when it heads the upper register
  logic [RUN+64:MEASURE+1] measured_pipe;

  always_ff @(posedge clk or posedge rst)
    if (rst) measured_pipe <= '0;
    else     measured_pipe <= {measured_pipe[RUN+63:MEASURE+1], has_m_s24};

  assign self_measured = measured_pipe[CENTER];

  always_comb begin
    popped = '0;
    for (int p = 0; p < 17; p++) if (head[p]) popped = popped | above[p];
  end

  // next state of the list controls
  logic        pop_next, load_next, ready_next, full_next;
  logic [4:0]  count_next;
  logic [16:0] head_next, tail_next;
  logic [15:0] below_tail_next;

  // the queue's occupancy and the upper register's count of sixteen are registered as flags,
  // so the load decision takes no adder behind the control flops
  logic [6:0] queue_count, queue_count_next;
  logic       queue_empty, queue_one, above_sixteen;

  always_comb begin
    pop_next        = live_pipe[CENTER-1] && measured_pipe[CENTER-1];
    count_next      = above_count - 5'(pop) + 5'(load);
    full_next       = full && load == pop || above_sixteen && load && !pop;
    ready_next      = has_m_ready || !(queue_empty || queue_one && load);
    queue_count_next = restart ? 7'(has_m_ready) : queue_count + 7'(has_m_ready) - 7'(load);
    head_next       = pop ? {head[15:0], head[16]} : head;
    tail_next       = load ? {tail[15:0], tail[16]} : tail;
    below_tail_next = pop ? {below_tail[14:0], below_tail[15]} : below_tail;
    if (restart) begin
      full_next       = 1'b0;
      ready_next      = has_m_ready;
      head_next       = 17'd1;
      tail_next       = 17'd1;
      below_tail_next = 16'd1;
    end
    load_next = ready_next && (!full_next || pop_next);
  end

  // the controls are registered a cycle ahead, and the slot enables once per slot, so no
  // gate sits between a control flop and the 33 slots
  logic [16:0] above_write, above_pop;
  logic [15:0] below_write;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      restart     <= 1'b0;
      pop         <= 1'b0;
      load        <= 1'b0;
      above_write <= '0;
      above_pop   <= '0;
      below_write <= '0;
    end else begin
      restart     <= live_pipe[MEASURE-1] && first_pipe[MEASURE-1];
      pop         <= pop_next;
      load        <= load_next;
      above_write <= load_next ? tail_next : '0;
      above_pop   <= pop_next ? head_next : '0;
      below_write <= pop_next ? below_tail_next : '0;
    end

  // a new symbol starts from empty lists; in steady state they are already empty above
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      above_valid <= '0;
      head        <= 17'd1;
      tail        <= 17'd1;
      above_count <= '0;
      full        <= 1'b0;
      below_valid <= '0;
      below_tail  <= 16'd1;
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      queue_empty <= 1'b1;
      queue_one   <= 1'b0;
      above_sixteen <= 1'b0;
    end else begin
      head        <= head_next;
      tail        <= tail_next;
      below_tail  <= below_tail_next;
      full        <= full_next;
      queue_count <= queue_count_next;
      queue_empty <= queue_count_next == 7'd0;
      queue_one   <= queue_count_next == 7'd1;
      above_sixteen <= !restart && count_next == 5'd16;
      if (restart) begin
        above_valid <= '0;
        above_count <= '0;
        below_valid <= '0;
        queue_write <= 7'(has_m_list);
        queue_read  <= '0;
      end else begin
        if (has_m_list) queue_write <= queue_write + 1'b1;
        if (load)      queue_read  <= queue_read + 1'b1;
        above_count <= count_next;
        above_valid <= (above_valid & ~above_pop) | above_write;
        below_valid <= below_valid | below_write;
      end
    end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 17; p++) if (above_write[p]) above[p] <= queue_head;
    for (int q = 0; q < 16; q++) if (below_write[q]) below[q] <= popped;
  end

  // whether each upper entry would be near as the newest lower one, so a pop needs no
  // comparator behind the head select
  logic [16:0] above_low, above_low_kept;
  logic        popped_low;

  // flags of the slot loaded in the last cycle come from one pair of flops beside the
  // queue head, so its comparison does not fan out to all seventeen slots
  logic [16:0] loaded;
  logic        head_low, head_near, loaded_low, loaded_near;

  assign head_low  = signed'({2'b0, queue_head.index}) >= lower_ahead;
  assign head_near = signed'({2'b0, queue_head.index}) <= upper;

  always_ff @(posedge clk or posedge rst)
    if (rst) loaded <= '0;
    else     loaded <= above_write;

  always_ff @(posedge clk) begin
    loaded_low  <= head_low;
    loaded_near <= head_near && !restart;
    for (int p = 0; p < 17; p++)
      above_low_kept[p] <= !above_write[p] && signed'({2'b0, above[p].index}) >= lower_ahead;
  end

  assign above_low  = above_low_kept | (loaded & {17{loaded_low}});
  assign popped_low = |(head & above_low);

  // candidate flags for the next centre, kept with the slots
  logic [15:0] below_near;
  logic [16:0] above_near, above_near_kept;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      below_near      <= '0;
      above_near_kept <= '0;
    end else if (restart) begin
      below_near      <= '0;
      above_near_kept <= '0;
    end else begin
      for (int q = 0; q < 16; q++)
        below_near[q] <= below_write[q] ? popped_low
                                        : below_valid[q] && signed'({2'b0, below[q].index}) >= lower;
      for (int p = 0; p < 17; p++)
        above_near_kept[p] <= !above_write[p] && above_valid[p] && !above_pop[p]
                              && signed'({2'b0, above[p].index}) <= upper;
    end

  assign above_near = above_near_kept | (loaded & {17{loaded_near}});

  // candidates: the sixteen on each side within 64 of the centre, copied for the second pass;
  // above, the centre itself is left out, or else the seventeenth entry of a full register
  localparam int SLOTS = 33;
  logic [SLOTS-1:0][10:0] snap_mu;
  logic [SLOTS-1:0]       snap_pick, snap_same, snap_tone, snap_low;
  logic [SLOTS-1:0]       slot_near, slot_pick, slot_low;
  logic [SLOTS-1:0][10:0] slot_mu;
  logic [SLOTS-1:0]       slot_tone;
  logic [11:0]            tone_level_p7;
  logic                   use_clear_p7, tone_p7;

  always_comb begin
    logic [16:0] skip;
    skip = self_measured ? head : full ? {head[0], head[16:1]} : 17'd0;
    for (int q = 0; q < 16; q++) begin
      slot_near[q] = below_near[q];
      slot_mu[q]   = below[q].mu;
      slot_tone[q] = below[q].tone;
      slot_pick[q] = below_near[q] && (below[q].clear || !use_clear_p7);
    end
    for (int p = 0; p < 17; p++) begin
      slot_near[16+p] = above_near[p] && !skip[p];
      slot_mu[16+p]   = above[p].mu;
      slot_tone[16+p] = above[p].tone;
      slot_pick[16+p] = slot_near[16+p] && (above[p].clear || !use_clear_p7);
    end
  end

  // a member of the pilots at or below the tones' level keeps the kinds together
  for (genvar j = 0; j < SLOTS; j++) begin : g_low
    carry_le #(.WIDTH(12)) u_low (
      .a({1'b0, slot_mu[j]}), .b0(tone_level_p7), .b1(12'd0), .select(1'b0),
      .enable(slot_pick[j] && !slot_tone[j]), .y(slot_low[j])
    );
  end

  // the values of slots that are no member are masked by the kept flags
  always_ff @(posedge clk) begin
    snap_mu   <= slot_mu;
    snap_tone <= slot_tone;
    snap_pick <= slot_pick;
    snap_low  <= slot_low;
    for (int j = 0; j < SLOTS; j++) snap_same[j] <= slot_tone[j] == tone_p7;
  end

  // first pass as running sums over the measured sequence. For the centre c, with B the
  // count of measured indices below c and A those up to c, the candidates are the
  // sequence positions [lo, hi) without the centre itself, where lo = max(B - 16, Lb),
  // hi = min(A + 16, Ha), Lb counts the indices below c - 64 and Ha those up to c + 64.
  // Both bounds move by one position at most per index, so one entry enters and one
  // leaves the sums per cycle. The counts run from the moment index 0 is measured, 65
  // cycles before it reaches the centre, so the upper bound has filled by then. A lane start
  // may follow the last word of a symbol closely, so the lower count, which looks 65 stages
  // behind, starts again only when index 0 reaches the running stage.
  logic [8:0] run_high, run_above, run_below, run_low, run_written;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      run_high  <= '0;
      run_above <= '0;
      run_below <= '0;
      run_low   <= '0;
    end else if (restart) begin
      run_high  <= 9'(has_m_s24);
      run_above <= '0;
      run_below <= '0;
      run_low   <= '0;
    end else begin
      run_high  <= run_high + 9'(has_m_s24);
      run_above <= run_above + 9'(measured_pipe[RUN-1]);
      run_below <= run_above;
      run_low   <= first_pipe[RUN-1] && live_pipe[RUN-1] ? 9'd0 : run_low + 9'(measured_pipe[RUN+64]);
    end

  assign run_written = restart ? 9'd0 : run_high;

  logic [24:0] sequence_hi [512];
  logic [24:0] sequence_lo [512];
  logic [24:0] sequence_self [512];

  always_ff @(posedge clk)
    if (has_m_s24) begin
      sequence_hi[run_written]   <= {excess_s24, m_s24[15:5], tone_s24, clear_s24};
      sequence_lo[run_written]   <= {excess_s24, m_s24[15:5], tone_s24, clear_s24};
      sequence_self[run_written] <= {excess_s24, m_s24[15:5], tone_s24, clear_s24};
    end

  // bounds, one cycle after the counts
  logic [8:0]  hi, lo, hi_target, lo_target;
  logic        hi_moves, lo_moves, hi_moves_q, lo_moves_q;
  logic [24:0] hi_entry, lo_entry, hi_entry_q, lo_entry_q, self_entry, self_entry_q, self_entry_r;

  always_comb begin
    hi_target = run_high - run_above >= 9'd16 ? run_above + 9'd16 : run_high;
    lo_target = run_below - run_low >= 9'd16 ? run_below - 9'd16 : run_low;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hi       <= '0;
      lo       <= '0;
      hi_moves <= 1'b0;
      lo_moves <= 1'b0;
    end else if (restart) begin
      hi       <= '0;
      lo       <= '0;
      hi_moves <= 1'b0;
      lo_moves <= 1'b0;
    end else begin
      hi       <= hi_target;
      lo       <= lo_target;
      hi_moves <= hi_target != hi;
      lo_moves <= lo_target != lo;
    end

  // the block RAM outputs are registered in the fabric before the sums, because their
  // clock to output takes half the lane cycle
  always_ff @(posedge clk) begin
    hi_entry     <= sequence_hi[hi];
    lo_entry     <= sequence_lo[lo];
    self_entry   <= sequence_self[run_below];
    hi_entry_q   <= hi_entry;
    lo_entry_q   <= lo_entry;
    self_entry_q <= self_entry;
    self_entry_r <= self_entry_q;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hi_moves_q <= 1'b0;
      lo_moves_q <= 1'b0;
    end else begin
      hi_moves_q <= hi_moves && !restart;
      lo_moves_q <= lo_moves && !restart;
    end

  // sums over [lo, hi), the centre included, of the unused tones and the pilots apart,
  // the counts of every entry and of the clear ones, and the excess over T of both
  logic [5:0]  range_count, range_clear_count;
  logic signed [17:0] excess_sum, excess_clear_sum;
  logic [1:0][16:0] kind_sum, kind_clear_sum;
  logic [1:0][5:0]  kind_count, kind_clear_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      range_clear_count <= '0;
      excess_sum        <= '0;
      excess_clear_sum  <= '0;
      kind_sum          <= '0;
      kind_clear_sum    <= '0;
      kind_count        <= '0;
      kind_clear_count  <= '0;
    end else if (restart) begin
      range_clear_count <= '0;
      excess_sum        <= '0;
      excess_clear_sum  <= '0;
      kind_sum          <= '0;
      kind_clear_sum    <= '0;
      kind_count        <= '0;
      kind_clear_count  <= '0;
    end else begin
      logic [24:0] enter, leave;
      enter = hi_moves_q ? hi_entry_q : 25'd0;
      leave = lo_moves_q ? lo_entry_q : 25'd0;
      range_clear_count <= range_clear_count + 6'(enter[0]) - 6'(leave[0]);
      excess_sum        <= excess_sum + 18'(signed'(enter[24:13])) - 18'(signed'(leave[24:13]));
      excess_clear_sum  <= excess_clear_sum + (enter[0] ? 18'(signed'(enter[24:13])) : 18'sd0)
                                            - (leave[0] ? 18'(signed'(leave[24:13])) : 18'sd0);

      // kind 1 is the unused tones, kind 0 the pilots
      for (int k = 0; k < 2; k++) begin
        logic in, out;
        in  = hi_moves_q && enter[1] == 1'(k);
        out = lo_moves_q && leave[1] == 1'(k);
        kind_sum[k]         <= kind_sum[k] + (in ? 17'(enter[12:2]) : 17'd0)
                                           - (out ? 17'(leave[12:2]) : 17'd0);
        kind_clear_sum[k]   <= kind_clear_sum[k] + (in && enter[0] ? 17'(enter[12:2]) : 17'd0)
                                                 - (out && leave[0] ? 17'(leave[12:2]) : 17'd0);
        kind_count[k]       <= kind_count[k] + 6'(in) - 6'(out);
        kind_clear_count[k] <= kind_clear_count[k] + 6'(in && enter[0]) - 6'(out && leave[0]);
      end
    end

  logic [5:0] range_count_q;

  always_ff @(posedge clk) begin
    range_count_q <= 6'(hi - lo);
    range_count   <= range_count_q;
  end

  // the centre's own entry leaves the sums, and the members of each kind are those that
  // count in the first pass
  logic [1:0][16:0] s1_p4;
  logic [1:0][5:0]  c1_p4;
  logic             exists_p4, use_clear_p4, tone_p4;
  logic signed [17:0] excess_p4;
  logic [5:0]         members_p4;

  always_ff @(posedge clk) begin
    logic        self, self_clear;
    logic [5:0]  c_all, c_clear;
    logic        pick_clear;
    self       = measured_pipe[RUN+3];
    self_clear = self && self_entry_r[0];
    c_all      = range_count - 6'(self);
    c_clear    = range_clear_count - 6'(self_clear);
    pick_clear = c_clear >= 6'd2;
    for (int k = 0; k < 2; k++) begin
      logic own;
      own = self && self_entry_r[1] == 1'(k);
      s1_p4[k] <= pick_clear ? kind_clear_sum[k] - (own && self_clear ? 17'(self_entry_r[12:2]) : 17'd0)
                             : kind_sum[k] - (own ? 17'(self_entry_r[12:2]) : 17'd0);
      c1_p4[k] <= pick_clear ? kind_clear_count[k] - 6'(own && self_clear)
                             : kind_count[k] - 6'(own);
    end
    excess_p4    <= pick_clear ? excess_clear_sum - (self_clear ? 18'(signed'(self_entry_r[24:13])) : 18'sd0)
                               : excess_sum - (self ? 18'(signed'(self_entry_r[24:13])) : 18'sd0);
    members_p4   <= pick_clear ? c_clear : c_all;
    exists_p4    <= pick_clear || c_all >= 6'd2;
    use_clear_p4 <= pick_clear;
    tone_p4      <= self && self_entry_r[1];
  end

  logic [15:0] rcp_table [33];
  initial $readmemh({TABLE_DIR, "/rcp.mem"}, rcp_table);

  // first mean of each kind and its trim threshold
  logic [1:0][16:0] s1_p5;
  logic [1:0][15:0] rcp1_p5;
  logic [1:0][32:0] product1_p6;
  // the top bits of a nonnegative product are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [1:0][35:0] mean1_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][10:0] m1_p7;
  logic [1:0][11:0] threshold_p8;

  for (genvar k = 0; k < 2; k++) begin : g_mean1
    dsp_product u_mean1 (.clk(clk), .a({1'b0, s1_p5[k]}), .b({2'b0, rcp1_p5[k]}), .product(mean1_product[k]));
    assign product1_p6[k] = 33'(mean1_product[k]);

    always_ff @(posedge clk) begin
      s1_p5[k]        <= s1_p4[k];
      rcp1_p5[k]      <= rcp_table[c1_p4[k]];
      m1_p7[k]        <= 11'((product1_p6[k] + 33'd16384) >> 15);
      threshold_p8[k] <= 12'(m1_p7[k]) + 12'(params.trim);
    end
  end

  // the rounding constant carries SPLIT_RISE, so the level needs no adder of its own
  always_ff @(posedge clk)
    tone_level_p7 <= 12'((product1_p6[1] + 33'd16384 + (33'(SPLIT_RISE) << 15)) >> 15);

  // kinds apart when the pilots have risen above the tones as a whole, that is when
  // enough of both kinds count and no pilot member is left at the tones' level; tones
  // with fewer pilots than the split needs take the pair test instead
  logic tones_p7, pilots_p7, any_tone_p7, any_pilot_p7, counts_p8, apart_p8, mixed_p8;

  lane_delay #(.WIDTH(5), .DEPTH(3)) u_kinds_p7 (
    .clk(clk),
    .d({c1_p4[1] >= SPLIT_TONES, c1_p4[0] >= SPLIT_PILOTS, c1_p4[1] != 6'd0, c1_p4[0] != 6'd0, tone_p4}),
    .q({tones_p7, pilots_p7, any_tone_p7, any_pilot_p7, tone_p7})
  );

  always_ff @(posedge clk) begin
    counts_p8 <= tones_p7 && pilots_p7;
    mixed_p8  <= any_tone_p7 && any_pilot_p7 && !pilots_p7;
  end

  assign apart_p8 = counts_p8 && !(|snap_low);

  // second pass on the candidates of the centre, which the list holds now that the
  // threshold is ready
  lane_delay #(.WIDTH(1), .DEPTH(3)) u_clear_p7 (.clk(clk), .d(use_clear_p4), .q(use_clear_p7));

  logic [SLOTS-1:0][10:0] snap_mu_p9;
  logic [SLOTS-1:0]       kept, kept_p9;

  // the threshold of each slot's kind is picked inside its comparator chain
  for (genvar j = 0; j < SLOTS; j++) begin : g_kept
    carry_le #(.WIDTH(12), .MUXED(1'b1)) u_kept (
      .a({1'b0, snap_mu[j]}), .b0(threshold_p8[0]), .b1(threshold_p8[1]), .select(snap_tone[j]),
      .enable(snap_pick[j] && (!apart_p8 || snap_same[j])), .y(kept[j])
    );
  end

  always_ff @(posedge clk) begin
    kept_p9    <= kept;
    snap_mu_p9 <= snap_mu;
  end

  // sums of the kept values, in pairs masked inside the adder chains, then in fours
  localparam int PAIRS = (SLOTS + 1) / 2;

  logic [PAIRS-1:0][11:0] pair_sum, sum2;
  logic [PAIRS-1:0][1:0]  count2;
  logic [2*PAIRS-1:0][10:0] pair_value;
  logic [2*PAIRS-1:0]       pair_keep;

  assign pair_value = {11'd0, snap_mu_p9};
  assign pair_keep  = {1'b0, kept_p9};

  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    carry_add #(.WIDTH(11)) u_pair (
      .a(pair_value[2*i]), .keep_a(pair_keep[2*i]), .b(pair_value[2*i+1]), .keep_b(pair_keep[2*i+1]), .sum(pair_sum[i])
    );
  end

  logic [3:0][14:0] sum8;
  logic [3:0][4:0]  count8;
  logic [16:0]      s2_p12;
  logic [5:0]       c2_p12;

  always_ff @(posedge clk) begin
    sum2   <= pair_sum;
    for (int i = 0; i < PAIRS; i++) count2[i] <= 2'(pair_keep[2*i]) + 2'(pair_keep[2*i+1]);
    for (int g = 0; g < 4; g++) begin
      sum8[g]   <= (15'(sum2[4*g]) + 15'(sum2[4*g+1])) + (15'(sum2[4*g+2]) + 15'(sum2[4*g+3]))
                   + (g == 3 ? 15'(sum2[16]) : 15'd0);
      count8[g] <= 5'(count2[4*g]) + 5'(count2[4*g+1]) + 5'(count2[4*g+2]) + 5'(count2[4*g+3])
                   + (g == 3 ? 5'(count2[16]) : 5'd0);
    end
    s2_p12 <= (17'(sum8[0]) + 17'(sum8[1])) + (17'(sum8[2]) + 17'(sum8[3]));
    c2_p12 <= 6'(count8[0]) + 6'(count8[1]) + 6'(count8[2]) + 6'(count8[3]);
  end

  logic        exists_p14, risen_p5, risen_p14, fallen_p5, fallen_p14;

  // the members measure 16 (Q6.5, 512 in Q6.10) above their own T on average, or 32
  // (1,024) below it
  always_ff @(posedge clk) begin
    risen_p5  <= excess_p4 >= signed'({8'd0, members_p4, 4'd0});
    fallen_p5 <= excess_p4 <= -signed'({7'd0, members_p4, 5'd0});
  end

  // mean of the members' excess over their own T, which lowers T under the ceiling
  logic signed [17:0] excess_p5;
  logic [15:0]        rcp_fall_p5;
  logic signed [35:0] fall_product;
  logic signed [11:0] fall_p7, fall_e1;

  dsp_product u_fall (.clk(clk), .a(excess_p5), .b({2'b0, rcp_fall_p5}), .product(fall_product));

  always_ff @(posedge clk) begin
    excess_p5   <= excess_p4;
    rcp_fall_p5 <= rcp_table[members_p4];
    fall_p7     <= 12'((fall_product + 36'sd16384) >>> 15);
  end

  lane_delay #(.WIDTH(12), .DEPTH(STORE - TRACK + 9)) u_fall_e1 (.clk(clk), .d(fall_p7), .q(fall_e1));

  lane_delay #(.WIDTH(1), .DEPTH(14 - 4)) u_exists (.clk(clk), .d(exists_p4), .q(exists_p14));
  lane_delay #(.WIDTH(2), .DEPTH(14 - 5)) u_risen (
    .clk(clk), .d({risen_p5, fallen_p5}), .q({risen_p14, fallen_p14})
  );

  logic [16:0] s2_p13;
  logic [15:0] rcp2_p13;
  logic [32:0] product2_p14;
  // the top bits of a nonnegative product are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] mean2_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] r_t0;
  logic        has_r_t0, risen_t0, fallen_t0, mixed_t0;

  lane_delay #(.WIDTH(1), .DEPTH(15 - 8)) u_mixed_t0 (.clk(clk), .d(mixed_p8), .q(mixed_t0));

  dsp_product u_mean2 (.clk(clk), .a({1'b0, s2_p13}), .b({2'b0, rcp2_p13}), .product(mean2_product));
  assign product2_p14 = 33'(mean2_product);

  always_ff @(posedge clk) begin
    s2_p13       <= s2_p12;
    rcp2_p13     <= rcp_table[c2_p12];
    r_t0         <= {11'((product2_p14 + 33'd16384) >> 15), 5'd0};
    has_r_t0     <= exists_p14;
    risen_t0     <= risen_p14;
    fallen_t0    <= fallen_p14;
  end

  // tracker
  logic [15:0] m_t0, m_t1;
  logic        has_m_t0;

  logic [15:0] t_t0;
  logic        tv_t0, f_t0, f_t4, use_int_t0, use_int_t4;
  logic [1:0]  h_t0, h_e0;

  lane_delay_ram #(.WIDTH(36), .DEPTH(TRACK - MEASURE)) u_track (
    .clk(clk),
    .d({has_m_s24, m_s24, control[MEASURE].t, control[MEASURE].tv, control[MEASURE].f, control[MEASURE].h[0]}),
    .q({has_m_t0, m_t0, t_t0, tv_t0, f_t0, h_t0[0]})
  );
  lane_delay_ram #(.WIDTH(2), .DEPTH(TRACK - MEASURE)) u_track_h (
    .clk(clk), .d({control[MEASURE].h[1], use_int_s24}), .q({h_t0[1], use_int_t0})
  );
  lane_delay #(.WIDTH(2), .DEPTH(STORE - TRACK)) u_h_e0 (.clk(clk), .d(h_t0), .q(h_e0));
  lane_delay #(.WIDTH(2), .DEPTH(4)) u_f_t4 (.clk(clk), .d({f_t0, use_int_t0}), .q({f_t4, use_int_t4}));

  always_ff @(posedge clk) use_int_e0 <= use_int_t4;

  logic [15:0]        prior_t1, r_t1;
  logic signed [17:0] diff_t1;
  logic [16:0]        r_on_t1, r_off_t1, r_track_t1;
  logic               f_t1;
  logic [1:0]         h_t1;
  logic               update_t1;

  // kept in every lane: the low bits are those of A_ON alone, and one copy merged over the
  // four lanes lay on the worst lane clock path out of context
  (* keep *)
  always_ff @(posedge clk) r_on_t1 <= 17'(r_t0) + 17'(params.a_on);

  always_ff @(posedge clk) begin
    logic [15:0] prior;
    prior = tv_t0 ? t_t0 : r_t0;
    prior_t1  <= prior;
    diff_t1   <= 18'(m_t0) - 18'(prior);
    r_off_t1  <= 17'(r_t0) + 17'(params.a_off);
    r_t1      <= r_t0;
    update_t1 <= has_m_t0 && has_r_t0;
    m_t1      <= m_t0;
    r_track_t1 <= 17'(r_t0) + A_TRACK;
    f_t1       <= f_t0;
    h_t1       <= h_t0;
  end

  // a rise that the pair shares is the stores' error after a common change, where the
  // reference mixes the kinds and so does not rise with the pilots; a pair member that
  // reaches R + A_ON of this pilot on both its measurements holds ingress, so it is not shared
  logic       shared_t1;
  logic [4:2] shared_pipe;

  always_ff @(posedge clk)
    shared_t1 <= mixed_t0 && !f_t0 && pair_t0 < signed'({2'b0, r_t0}) && !(level_t0 >= signed'({2'b0, r_t0}));

  always_ff @(posedge clk) shared_pipe <= {shared_pipe[3:2], shared_t1};

  logic [15:0]        prior_t2, r_t2;
  logic signed [18:0] slow_t2, fast_t2;
  logic [16:0]        r_on_t2, r_off_t2;
  logic               update_t2;

  always_ff @(posedge clk) begin
    slow_t2   <= 19'(diff_t1) + ((19'd1 << params.k_s) >> 1);
    fast_t2   <= 19'(diff_t1) + ((19'd1 << params.k_f) >> 1);
    prior_t2  <= prior_t1;
    r_t2      <= r_t1;
    r_on_t2   <= r_on_t1;
    r_off_t2  <= r_off_t1;
    update_t2 <= update_t1;
  end

  logic [15:0]        prior_t3, r_t3;
  logic signed [18:0] slow_t3, fast_t3;
  logic [16:0]        r_on_t3, r_off_t3;
  logic               update_t3;

  always_ff @(posedge clk) begin
    slow_t3   <= slow_t2 >>> params.k_s;
    fast_t3   <= fast_t2 >>> params.k_f;
    prior_t3  <= prior_t2;
    r_t3      <= r_t2;
    r_on_t3   <= r_on_t2;
    r_off_t3  <= r_off_t2;
    update_t3 <= update_t2;
  end

  function automatic logic [15:0] clamp16(input logic signed [19:0] v);
    if (v[19])          return 16'd0;
    else if (|v[18:16]) return 16'hFFFF;
    else                return v[15:0];
  endfunction

  logic [15:0] t_slow_t4, t_fast_t4, r_freed_t4;
  logic [16:0] r_on_t4, r_off_t4, r_reload_t4;
  logic        update_t4;

  always_ff @(posedge clk) begin
    t_slow_t4   <= clamp16(20'(prior_t3) + 20'(slow_t3));
    t_fast_t4   <= clamp16(20'(prior_t3) + 20'(fast_t3));
    r_freed_t4  <= r_t3 + TRIM_BIAS;
    r_reload_t4 <= 17'(r_t3) + RELOAD_RISE;
    r_on_t4     <= r_on_t3;
    r_off_t4    <= r_off_t3;
    update_t4   <= update_t3;
  end

  logic [15:0] t_t4;
  logic        tv_t4;

  lane_delay #(.WIDTH(17), .DEPTH(4)) u_t_t4 (.clk(clk), .d({t_t0, tv_t0}), .q({t_t4, tv_t4}));

  // reference floor, FLOOR below R or zero, lifted to R + TRIM_BIAS where the neighbourhood
  // has risen or lies OWN_RISE over T after the update; R is a multiple of 32, and so are
  // TRIM_BIAS and OWN_RISE
  logic [10:0] r_floor_t1, r_floor_e0, r_floor_e1, r_floor_e2, r_floor_e3;
  logic        has_r_t1, has_r_e0, has_r_e1, lifted_t1, lifted_e0, lifted_e1, lifted_e2, own_e2;
  logic signed [11:0] r_own_e1;

  always_ff @(posedge clk) begin
    r_floor_t1 <= has_r_t0 && r_t0 >= FLOOR ? 11'((r_t0 - FLOOR) >> 5) : 11'd0;
    has_r_t1   <= has_r_t0;
    lifted_t1  <= has_r_t0 && risen_t0;
  end

  // ceiling on T where the neighbourhood has fallen below its own T
  logic [10:0] r_ceiling_t1, r_ceiling_e0, r_ceiling_e1, r_ceiling_e2;
  logic        capped_t1, capped_e0, capped_e1, capped_e2;

  always_ff @(posedge clk) begin
    r_ceiling_t1 <= 11'((r_t0 + TRIM_BIAS) >> 5);
    capped_t1    <= has_r_t0 && fallen_t0;
  end

  lane_delay #(.WIDTH(25), .DEPTH(STORE - (TRACK + 1))) u_r_floor_e0 (
    .clk(clk),
    .d({has_r_t1, lifted_t1, r_floor_t1, capped_t1, r_ceiling_t1}),
    .q({has_r_e0, lifted_e0, r_floor_e0, capped_e0, r_ceiling_e0})
  );

  logic [15:0] t_new_e0;
  logic        tv_new_e0, f_new_e0, release_e0;

  // a release from the interpolated store keeps its measurement where that lies A_TRACK
  // over R + TRIM_BIAS, because the reloaded store carries the error it measured
  always_ff @(posedge clk) begin
    logic f_old, onset, freed, reloaded;
    f_old    = f_t4;
    onset    = !f_old && !shared_pipe[4] && 17'(t_fast_t4) >= r_on_t4;
    freed    = f_old && 17'(t_fast_t4) < r_off_t4 && update_t4;
    reloaded = use_int_t4 && 17'(t_fast_t4) >= r_reload_t4;
    if (update_t4) begin
      f_new_e0 <= (f_old && !freed) || onset;
      t_new_e0 <= freed && !reloaded ? r_freed_t4 : f_old || onset ? t_fast_t4 : t_slow_t4;
    end else begin
      f_new_e0 <= f_old;
      t_new_e0 <= t_t4;
    end
    tv_new_e0  <= tv_t4 || update_t4;
    release_e0 <= freed;
  end

  // a hot or leading measurement flags its neighbours within three and sets their noise
  // floor; an unflagged measurement leads when it is hot or carries a renewed track above
  // the lower threshold, and every index within three of a lead takes the largest lead count
  logic [16:0]      hot_t2;
  logic [1:0]       count_t2;
  logic [5:0][1:0]  count_window;
  logic [6:0][16:0] hot_window;
  logic [3:0][16:0] hot_pair;
  logic [1:0][16:0] hot_quad;
  logic [16:0]      nearby_e4;

  function automatic logic [16:0] larger(input logic [16:0] a, input logic [16:0] b);
    return a > b ? a : b;
  endfunction

  // index 1,024 is FFT bin 0, where a digitizer offset sits, and takes no part
  logic dc_t1;

  lane_delay #(.WIDTH(1), .DEPTH(TRACK + 1 - (CENTER - 3))) u_dc_t1 (
    .clk(clk), .d(ahead_index == 11'd1024), .q(dc_t1)
  );

  always_ff @(posedge clk) begin
    logic hot, lead, tracked, renewed;
    hot     = update_t1 && !dc_t1 && !shared_t1 && 17'(m_t1) >= r_on_t1;
    tracked = h_t1 != 2'd0;
    renewed = h_t1 > TRACK_START;
    lead    = update_t1 && !dc_t1 && !f_t1 && (hot || (renewed && 17'(m_t1) >= r_track_t1));
    hot_t2       <= hot || lead ? {1'b1, m_t1} : 17'd0;
    count_t2     <= !lead ? 2'd0 : !hot ? h_t1 : tracked ? TRACK_HOLD : TRACK_START;
    count_window <= {count_window[4:0], count_t2};
    hot_window <= {hot_window[5:0], hot_t2};
    hot_pair   <= {hot_window[6], larger(hot_window[5], hot_window[4]),
                   larger(hot_window[3], hot_window[2]), larger(hot_window[1], hot_window[0])};
    hot_quad   <= {larger(hot_pair[3], hot_pair[2]), larger(hot_pair[1], hot_pair[0])};
    nearby_e4  <= larger(hot_quad[1], hot_quad[0]);
  end

  // channel store
  logic [35:0] y_e0, galt_e0, gold_e0;

  lane_delay_ram #(.WIDTH(36), .DEPTH(STORE - 16)) u_y_e0 (.clk(clk), .d({y_re_s16, y_im_s16}), .q(y_e0));
  lane_delay_ram #(.WIDTH(36), .DEPTH(STORE - MEASURE)) u_galt_e0 (.clk(clk), .d(galt_s24), .q(galt_e0));
  lane_delay_ram #(.WIDTH(36), .DEPTH(STORE - 20)) u_gold_e0 (.clk(clk), .d(window_g[17]), .q(gold_e0));

  logic        take_alt;
  logic [35:0] g_new;
  logic        gv_new;

  always_comb begin
    if (late_store.pilot && !late_store.gv) take_alt = 1'b1;
    else if (late_store.pilot && use_int_e0)   take_alt = release_e0;
    else if (late_store.pilot)                  take_alt = !f_new_e0 && !release_e0;
    else                                            take_alt = 1'b0;
    g_new  = take_alt ? galt_e0 : gold_e0;
    gv_new = late_store.gv || late_store.pilot;
  end

  // indices reach the store in order from 0
  logic [10:0] index_at_store, index_count;

  always_ff @(posedge clk or posedge rst)
    if (rst)                     index_count <= '0;
    else if (live_pipe[STORE])   index_count <= index_at_store + 1'b1;

  assign index_at_store = late_store.first ? 11'd0 : index_count;

  assign state_we    = live_pipe[STORE];
  assign state_waddr = index_at_store;
  // lead counts of the index and the three on each side, from stage TRACK + 2 to
  // TRACK + 8, against the own count less one
  logic [1:0] h_new;

  always_comb begin
    h_new = h_e0 == 2'd0 ? 2'd0 : h_e0 - 2'd1;
    if (count_t2 > h_new) h_new = count_t2;
    for (int k = 0; k < 6; k++) if (count_window[k] > h_new) h_new = count_window[k];
  end

  // report count: the word's ingress flag counted over the period, restarted by its first
  // symbol; the comparison with REPORT_MIN is split around the increment
  logic       flag_e0, impaired_e0;
  logic [4:0] count_base, count_new, report_min_less;

  always_ff @(posedge clk) report_min_less <= params.report_min - 5'd1;

  // the spread of the six older window slots is taken a cycle ahead, from the window
  // before its shift, so the flag is one gate from registers beside the count adder
  logic near_hot_e0;

  always_ff @(posedge clk)
    near_hot_e0 <= hot_t2[16] || hot_window[0][16] || hot_window[1][16] || hot_window[2][16] ||
                   hot_window[3][16] || hot_window[4][16];

  always_comb begin
    flag_e0 = f_new_e0 || hot_t2[16] || near_hot_e0;
    count_base  = period_first ? 5'd0 : count_e0;
    count_new   = count_base + 5'(flag_e0);
    impaired_e0 = late_store.valid && !clearing &&
                  (count_base >= params.report_min || (flag_e0 && count_base == report_min_less));
  end

  assign state_wdata = late_store.valid && !clearing ?
                       {count_new, h_new, g_new, gv_new, t_new_e0, tv_new_e0, f_new_e0} : '0;

  // range coder inputs, one stage after the state write
  always_ff @(posedge clk) begin
    report_index    <= index_at_store;
    report_impaired <= impaired_e0;
    report_count    <= count_new;
    report_flag     <= flag_e0;
  end

  assign report_live = live_pipe[STORE+1];
  assign report_last = late[STORE+1].last;

  // equalizer
  logic signed [17:0] g_re_e1, g_im_e1, y_re_e1, y_im_e1;
  logic [15:0]        t_e1;
  logic               tv_e1, f_e1, gv_e1;

  always_ff @(posedge clk) begin
    {g_re_e1, g_im_e1} <= g_new;
    {y_re_e1, y_im_e1} <= y_e0;
    t_e1  <= t_new_e0;
    tv_e1 <= tv_new_e0;
    f_e1  <= f_new_e0;
    gv_e1 <= gv_new;
  end

  assign report_power = t_e1;

  // noise, with the store's quarter-LSB offset of 4,096 folded in
  logic [15:0] t_e2, t_e3, quiet_e4, floor_e5;
  logic signed [17:0] lowered_e2;
  logic        f_e2, falling_e2;
  logic [16:0] bias;
  logic [17:0] noise_e6, noise_e7;
  logic        tv_e8, tv_e11;

  // floor lifted where R + TRIM_BIAS lies OWN_RISE over T, the difference in units of 32
  // formed a stage ahead so that the comparison with T takes a stage alone
  always_ff @(posedge clk) begin
    {has_r_e1, lifted_e1, r_floor_e1, capped_e1, r_ceiling_e1} <=
      {has_r_e0, lifted_e0, r_floor_e0, capped_e0, r_ceiling_e0};
    r_own_e1 <= 12'(r_ceiling_e0) - 12'(OWN_RISE >> 5);
  end

  always_ff @(posedge clk) begin
    {lifted_e2, r_floor_e2, capped_e2, r_ceiling_e2} <= {lifted_e1, r_floor_e1, capped_e1, r_ceiling_e1};
    own_e2     <= has_r_e1 && tv_e1 && signed'({r_own_e1, 5'd0}) >= signed'({1'b0, t_e1});
    r_floor_e3 <= lifted_e2 || own_e2 ? r_ceiling_e2 : r_floor_e2;
  end

  // T lowered by the members' mean fall, but not below the ceiling. T lies above T + 32·D
  // exactly when D is negative, so T is compared with the ceiling alone, beside the
  // comparison that picks the bound rather than behind it
  always_ff @(posedge clk) begin
    logic [15:0] r_floor, bound;
    r_floor = {r_floor_e3, 5'd0};
    bound   = lowered_e2 > signed'({2'b0, r_ceiling_e2, 5'd0}) ? 16'(lowered_e2) : {r_ceiling_e2, 5'd0};
    bias       <= 17'(params.noise_bias) + 17'd4096;
    t_e2       <= t_e1;
    lowered_e2 <= signed'({2'b0, t_e1}) + (18'(fall_e1) <<< 5);
    falling_e2 <= fall_e1 < 0;
    t_e3       <= capped_e2 && !f_e2 && falling_e2 && t_e2 > {r_ceiling_e2, 5'd0} ? bound : t_e2;
    quiet_e4 <= r_floor > t_e3 ? r_floor : t_e3;
    floor_e5 <= nearby_e4[16] && nearby_e4[15:0] > quiet_e4 ? nearby_e4[15:0] : quiet_e4;
    noise_e6 <= 18'(floor_e5) + 18'(bias);
    noise_e7 <= noise_e6;
  end

  // weight noise, with the spread no higher than R + A_ON where R exists. max(quiet, min(m_h,
  // R + A_ON)) is taken as min(max(quiet, m_h), max(quiet, R + A_ON)) on the noise's own
  // spare stage, so each stage keeps one comparison
  logic [10:0] r_ceiling_e3;
  logic        has_r_e2, has_r_e3, has_r_e4, has_r_e5;
  logic [16:0] ceiling_to_on, r_on_e4, on_bound_e5;
  logic [15:0] weight_floor_e6;
  logic [17:0] weight_noise_e7;

  always_ff @(posedge clk) begin
    ceiling_to_on <= 17'(params.a_on) - 17'(TRIM_BIAS);
    {has_r_e2, has_r_e3, has_r_e4, has_r_e5} <= {has_r_e1, has_r_e2, has_r_e3, has_r_e4};
    r_ceiling_e3 <= r_ceiling_e2;
  end

  // kept in every lane, because its low bits are those of A_ON alone and a merged copy
  // would reach all four lanes
  (* keep *)
  always_ff @(posedge clk) r_on_e4 <= 17'({r_ceiling_e3, 5'd0}) + ceiling_to_on;

  always_ff @(posedge clk) begin
    on_bound_e5     <= r_on_e4 > 17'(quiet_e4) ? r_on_e4 : 17'(quiet_e4);
    weight_floor_e6 <= has_r_e5 && on_bound_e5 < 17'(floor_e5) ? 16'(on_bound_e5) : floor_e5;
    weight_noise_e7 <= 18'(weight_floor_e6) + 18'(bias);
  end

  lane_delay #(.WIDTH(1), .DEPTH(7)) u_tv_e8 (.clk(clk), .d(tv_e1), .q(tv_e8));
  lane_delay #(.WIDTH(1), .DEPTH(3)) u_tv_e11 (.clk(clk), .d(tv_e8), .q(tv_e11));

  logic [34:0]        gsq_re, gsq_im;
  // the top bits of a nonnegative product are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] gsq_re_product, gsq_im_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [35:0] yg_rr, yg_ii, yg_ir, yg_ri;

  dsp_product u_gsq_re (.clk(clk), .a(g_re_e1), .b(g_re_e1), .product(gsq_re_product));
  dsp_product u_gsq_im (.clk(clk), .a(g_im_e1), .b(g_im_e1), .product(gsq_im_product));
  dsp_product u_yg_rr (.clk(clk), .a(y_re_e1), .b(g_re_e1), .product(yg_rr));
  dsp_product u_yg_ii (.clk(clk), .a(y_im_e1), .b(g_im_e1), .product(yg_ii));
  dsp_product u_yg_ir (.clk(clk), .a(y_im_e1), .b(g_re_e1), .product(yg_ir));
  dsp_product u_yg_ri (.clk(clk), .a(y_re_e1), .b(g_im_e1), .product(yg_ri));

  assign gsq_re = 35'(gsq_re_product);
  assign gsq_im = 35'(gsq_im_product);

  logic [35:0]        gpow_e3;
  logic signed [36:0] p_re_e3, p_im_e3;

  always_ff @(posedge clk) begin
    gpow_e3  <= 36'(gsq_re) + 36'(gsq_im);
    p_re_e3  <= 37'(yg_rr) + 37'(yg_ii);
    p_im_e3  <= 37'(yg_ir) - 37'(yg_ri);
  end

  logic [15:0] l_g_e7;

  lane_log u_log_gain (
    .clk(clk), .value(gpow_e3), .table_address(gain_log_address), .table_data(gain_log_data), .log(l_g_e7)
  );

  logic signed [36:0] p_re_e4, p_im_e4, p_re_e5, p_im_e5;
  logic [35:0]        p_mag_e4;
  logic [4:0]         sigma_e5;

  always_ff @(posedge clk) begin
    logic [35:0] abs_re, abs_im;
    abs_re = 36'(p_re_e3 < 0 ? -p_re_e3 : p_re_e3);
    abs_im = 36'(p_im_e3 < 0 ? -p_im_e3 : p_im_e3);
    p_mag_e4 <= abs_re | abs_im;
    p_re_e4  <= p_re_e3;
    p_im_e4  <= p_im_e3;
  end

  // sigma is one more than the position of the highest one above bit 16, and the first
  // shift is that position, so it is registered beside sigma
  logic [4:0] early_e5;

  always_ff @(posedge clk) begin
    logic [4:0] sigma, early;
    sigma = 5'd0;
    early = 5'd0;
    for (int k = 0; k < 19; k++)
      if (p_mag_e4[17 + k]) begin
        sigma = 5'(k + 1);
        early = 5'(k);
      end
    sigma_e5 <= sigma;
    early_e5 <= early;
    p_re_e5  <= p_re_e4;
    p_im_e5  <= p_im_e4;
  end

  // rounding as (v >> (sigma - 1) + 1) >> 1, which keeps the adder narrow
  logic signed [19:0] p_re_e6, p_im_e6, p_re_e7, p_im_e7;
  logic [4:0]         sigma_e6, sigma_e7;

  always_ff @(posedge clk) begin
    p_re_e6  <= 20'(p_re_e5 >>> early_e5);
    p_im_e6  <= 20'(p_im_e5 >>> early_e5);
    sigma_e6 <= sigma_e5;
  end

  always_ff @(posedge clk) begin
    p_re_e7  <= sigma_e6 == 5'd0 ? p_re_e6 : (p_re_e6 + 20'sd1) >>> 1;
    p_im_e7  <= sigma_e6 == 5'd0 ? p_im_e6 : (p_im_e6 + 20'sd1) >>> 1;
    sigma_e7 <= sigma_e6;
  end

  logic signed [17:0] pn_re_e8, pn_im_e8;
  logic signed [18:0] q_e8, q_weight_e8;
  logic [15:0]        l_g_e8;

  always_ff @(posedge clk) begin
    pn_re_e8    <= sat18(22'(p_re_e7));
    pn_im_e8    <= sat18(22'(p_im_e7));
    q_e8        <= 19'(l_g_e7) - 19'(noise_e7);
    q_weight_e8 <= 19'(l_g_e7) - 19'(weight_noise_e7);
    l_g_e8      <= l_g_e7;
  end

  logic [4:0] sigma_e12;

  lane_delay #(.WIDTH(5), .DEPTH(69 - 64)) u_sigma (.clk(clk), .d(sigma_e7), .q(sigma_e12));

  // weight and LLR scale
  logic [8:0]         wlog_addr_e9;
  logic [5:0]         llr_e9;
  logic signed [17:0] base_e9, base_e10, base_e11;

  always_ff @(posedge clk) begin
    logic signed [19:0] wq, lq;
    wq = (20'(q_weight_e8) + 20'sd8192) >>> 6;
    lq = (20'(q_e8) + signed'(20'(params.llr_offset))) >>> 8;
    wlog_addr_e9 <= wq[19] ? 9'd0 : |wq[18:9] ? 9'd511 : wq[8:0];
    llr_e9       <= !tv_e8 || lq[19] ? 6'd0 : |lq[18:6] ? 6'd63 : lq[5:0];
    base_e9      <= 18'sd10752 - 18'(l_g_e8);
    base_e10      <= base_e9;
    base_e11      <= base_e10;
  end

  logic [15:0] wlog_e11;

  assign wlog_address = wlog_addr_e9;

  always_ff @(posedge clk) wlog_e11 <= wlog_data;

  logic signed [17:0] lambda_e12;

  always_ff @(posedge clk) lambda_e12 <= base_e11 + (tv_e11 ? 18'(signed'(wlog_e11)) : 18'sd0);

  // gain and shift
  logic [16:0]       exp_e14;
  logic signed [7:0] eta_e13;
  logic [5:0]        right_e14;
  logic [3:0]        left_e14;
  logic              round_e14;

  assign exp_address = lambda_e12[9:0];

  always_ff @(posedge clk) begin
    eta_e13   <= 8'sd16 - 8'(sigma_e12) - 8'(lambda_e12 >>> 10);
    exp_e14   <= exp_data;
    right_e14 <= eta_e13 <= 8'sd0 ? 6'd0 : eta_e13 > 8'sd37 ? 6'd36 : 6'(eta_e13 - 8'sd1);
    left_e14  <= eta_e13 >= 8'sd0 ? 4'd0 : eta_e13 < -8'sd12 ? 4'd12 : 4'(-eta_e13);
    round_e14 <= eta_e13 > 8'sd0;
  end

  logic signed [17:0] pn_re_e14, pn_im_e14;

  lane_delay #(.WIDTH(36), .DEPTH(71 - 65)) u_pn (.clk(clk), .d({pn_re_e8, pn_im_e8}), .q({pn_re_e14, pn_im_e14}));

  logic signed [35:0] x_re_e15, x_im_e15, x_re_e16, x_im_e16, x_re_e17, x_im_e17;
  logic [5:0]         right_e15;
  logic [2:0]         right_e16;
  logic [3:0]         left_e15, left_e16, left_e17;
  logic               round_e15, round_e16, round_e17;

  dsp_product u_x_re (.clk(clk), .a(pn_re_e14), .b({1'b0, exp_e14}), .product(x_re_e15));
  dsp_product u_x_im (.clk(clk), .a(pn_im_e14), .b({1'b0, exp_e14}), .product(x_im_e15));

  always_ff @(posedge clk) begin
    x_re_e16  <= x_re_e15 >>> {right_e15[5:3], 3'd0};
    x_im_e16  <= x_im_e15 >>> {right_e15[5:3], 3'd0};
    x_re_e17  <= x_re_e16 >>> right_e16;
    x_im_e17  <= x_im_e16 >>> right_e16;
    {right_e15, left_e15, round_e15} <= {right_e14, left_e14, round_e14};
    {right_e16, left_e16, round_e16} <= {right_e15[2:0], left_e15, round_e15};
    {left_e17, round_e17}            <= {left_e16, round_e16};
  end

  function automatic logic [11:0] sat12(input logic signed [25:0] v);
    if (v[25:11] == {15{v[25]}}) return v[11:0];
    else                         return {v[25], {11{!v[25]}}};
  endfunction

  // the 14-bit clip is resolved after the shift rather than before it: a value beyond 14 bits
  // saturates the same way after rounding or a left shift of up to 12
  logic signed [25:0] x_re_e18, x_im_e18;
  logic               wide_re_e18, wide_im_e18, negative_re_e18, negative_im_e18;

  always_ff @(posedge clk) begin
    x_re_e18 <= round_e17 ? (26'(signed'(x_re_e17[13:0])) + 26'sd1) >>> 1 : 26'(signed'(x_re_e17[13:0])) <<< left_e17;
    x_im_e18 <= round_e17 ? (26'(signed'(x_im_e17[13:0])) + 26'sd1) >>> 1 : 26'(signed'(x_im_e17[13:0])) <<< left_e17;
    wide_re_e18     <= x_re_e17[35:13] != {23{x_re_e17[35]}};
    wide_im_e18     <= x_im_e17[35:13] != {23{x_im_e17[35]}};
    negative_re_e18 <= x_re_e17[35];
    negative_im_e18 <= x_im_e17[35];
  end

  logic [11:0] x_re_e19, x_im_e19;
  logic [5:0]  llr_e19;

  lane_delay #(.WIDTH(6), .DEPTH(19 - 9)) u_llr (.clk(clk), .d(llr_e9), .q(llr_e19));

  always_ff @(posedge clk) begin
    x_re_e19 <= wide_re_e18 ? {negative_re_e18, {11{!negative_re_e18}}} : sat12(x_re_e18);
    x_im_e19 <= wide_im_e18 ? {negative_im_e18, {11{!negative_im_e18}}} : sat12(x_im_e18);
  end

  logic gv_e2, gv_e3, gv_e4, gv_e5, f_e3, f_e4, shown_e5, gv_e19, f_e19;

  always_ff @(posedge clk) begin
    {gv_e2, gv_e3, gv_e4, gv_e5} <= {gv_e1, gv_e2, gv_e3, gv_e4};
    {f_e2, f_e3, f_e4}           <= {f_e1, f_e2, f_e3};
    shown_e5 <= f_e4 || nearby_e4[16];
  end

  lane_delay #(.WIDTH(2), .DEPTH(19 - 5)) u_flags (.clk(clk), .d({gv_e5, shown_e5}), .q({gv_e19, f_e19}));

  // output word
  always_ff @(posedge clk) begin
    word_we   <= live_pipe[OUTPUT-1] && late[OUTPUT-1].active;
    word_last <= live_pipe[OUTPUT-1] && late[OUTPUT-1].last;
    word_flag <= live_pipe[OUTPUT-1] && late[OUTPUT-1].active && late[OUTPUT-1].valid && f_e19;
    if (!late[OUTPUT-1].valid)
      word <= '0;
    else if (!gv_e19)
      word <= {24'd0, 6'd0, f_e19, late[OUTPUT-1].pilot};
    else
      word <= {x_re_e19, x_im_e19, llr_e19, f_e19, late[OUTPUT-1].pilot};
  end

`ifndef SYNTHESIS
  // every address is written back before it is read again
  logic in_flight [2048];
  initial for (int a = 0; a < 2048; a++) in_flight[a] = 1'b0;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int a = 0; a < 2048; a++) in_flight[a] <= 1'b0;
    end else if (live) begin
      assert (!in_flight[index] || (state_we && state_waddr == index))
        else $error("lane state address %0d read while its write is in flight", index);
      in_flight[index] <= 1'b1;
    end
    if (state_we && !(live && index == state_waddr)) in_flight[state_waddr] <= 1'b0;
  end
`endif

endmodule
