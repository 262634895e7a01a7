module scheduler
  import kinvara_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst,
  input  logic                     strobe_pin,
  input  port_status_t [3:0]       port_status,
  input  logic [3:0]               map_bank,
  input  logic [3:0][11:0]         map_active,
  input  lane_params_t             params_next,
  output logic                     decision,
  output logic                     symbol_strobe,
  output logic                     fft_start_a,
  output logic                     fft_start_b,
  output logic                     fft_bank_a,
  output logic                     fft_bank_b,
  output logic                     header_start,
  output logic                     lane_start,
  output symbol_desc_t             desc,
  output lane_params_t             params,
  output logic                     flywheel_locked,
  output logic                     strobe_missing,
  output logic                     strobe_stray,
  output logic                     strobe_relock
);

  localparam int LAST_COUNT     = SYMBOL_CYCLES - 1;
  localparam int FFT_B_COUNT    = FFT_READ_B - SYMBOL_CYCLES;
  localparam int DECISION_COUNT = DECISION_POINT - SYMBOL_CYCLES;
  localparam int HEADER_COUNT   = HEADER_TIME - SYMBOL_CYCLES;
  localparam int LANE_COUNT     = LANE_START - SYMBOL_CYCLES;
  localparam int CHECK_COUNT    = 1;

  // the host swaps map banks three cycles after the decision pulse
  localparam int CAPTURE_DELAY = 4;

  // strobe edge; the core reset sets the synchronizer and the last value, so a strobe
  // still high when the reset ends is not an edge
  logic strobe_sync, strobe_last, strobe_seen;

  sync_bit #(.RESET_VALUE(1'b1)) u_strobe_sync (.clk(core_clk), .rst(core_rst), .d(strobe_pin), .q(strobe_sync));

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) strobe_last <= 1'b1;
    else          strobe_last <= strobe_sync;

  assign strobe_seen = strobe_sync && !strobe_last;

  // flywheel; the strobe is judged one cycle after it is seen, against the
  // count of that cycle, so every decision below starts from registers. A strobe at
  // the locked position is seen at count 4,606, and the window takes two cycles
  // either side because the first sampling edge of the strobe can move by one.
  logic [12:0] count;
  logic [15:0] index;
  logic        locked;
  logic        previous_scheduled;
  logic        on_time;
  logic [1:0]  strays;
  logic [12:0] stray_count;
  logic [12:0] candidate;
  logic [12:0] candidate_below;
  logic [12:0] candidate_above;
  logic [2:0]  run;

  logic        strobe_late;
  logic [12:0] count_late;
  logic        window_late;
  logic        candidate_late;
  logic        at_last;

  // strays match the candidate within the one-cycle move of the first sampling edge
  logic near_candidate;
  assign near_candidate = count == candidate || count == candidate_below || count == candidate_above;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      strobe_late    <= 1'b0;
      count_late     <= '0;
      window_late    <= 1'b0;
      candidate_late <= 1'b0;
    end else begin
      strobe_late    <= strobe_seen;
      count_late     <= count;
      window_late    <= count >= 13'(SYMBOL_CYCLES - 4) || count == 13'd0;
      candidate_late <= near_candidate;
    end

  logic at_check, missing_now, stray_now, relock_now, first_lock, restart;

  // the check closes a symbol in the cycle that judges the last count of the window,
  // so a strobe whose sampling edge moves by one cycle never straddles two checks
  logic on_time_closed;
  logic closed_near_candidate;

  assign at_last        = count == 13'(LAST_COUNT);
  assign at_check       = locked && count == 13'(CHECK_COUNT);
  assign first_lock     = !locked && strobe_late;
  assign relock_now     = locked && strobe_late && !window_late && run == 3'd4 && candidate_late;
  assign stray_now      = locked && strobe_late && !window_late && !relock_now;
  assign on_time_closed = on_time || (strobe_late && window_late);
  assign missing_now    = at_check && !on_time_closed;
  assign restart        = first_lock || relock_now;

  assign closed_near_candidate = stray_count == candidate || stray_count == candidate_below
                                 || stray_count == candidate_above;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      count              <= '0;
      index              <= '0;
      locked             <= 1'b0;
      previous_scheduled <= 1'b0;
      on_time            <= 1'b0;
      strays             <= '0;
      stray_count        <= '0;
      candidate          <= '0;
      candidate_below    <= '0;
      candidate_above    <= '0;
      run                <= '0;
    end else begin
      if (restart) begin
        count   <= '0;
        locked  <= 1'b1;
        on_time <= 1'b1;
        strays  <= '0;
        run     <= '0;
      end else if (locked) begin
        count <= at_last ? '0 : count + 1'b1;

        if (at_check)
          on_time <= 1'b0;
        else if (strobe_late && window_late)
          on_time <= 1'b1;

        // relock candidate, judged once per symbol after the window closes
        if (at_check) begin
          strays <= '0;
          if (on_time_closed || strays != 2'd1)
            run <= '0;
          else if (run != 3'd0 && closed_near_candidate)
            run <= (run == 3'd4) ? run : run + 1'b1;
          else begin
            run             <= 3'd1;
            candidate       <= stray_count;
            candidate_below <= stray_count - 1'b1;
            candidate_above <= stray_count + 1'b1;
          end
        end else if (stray_now) begin
          strays      <= (strays == 2'd0) ? 2'd1 : 2'd2;
          stray_count <= count_late;
        end
      end

      if (first_lock)
        index <= '0;
      else if (relock_now || (locked && at_last))
        index <= index + 1'b1;

      if (first_lock)
        previous_scheduled <= 1'b0;
      else if (relock_now)
        previous_scheduled <= count >= 13'(FFT_READ_A);
      else if (locked && at_last)
        previous_scheduled <= 1'b1;
    end

  // schedule, each event registered from the count one cycle ahead
  logic previous_live;
  assign previous_live = locked && previous_scheduled;

  // A relock after a header and before count 4,223 leaves that header's lane start
  // owed, and it is issued at its own time, because an earlier start reads bins that
  // the FFT has not yet written. The wait counts down to it from the relock.
  logic       lane_owed;
  logic [6:0] lane_wait;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      lane_owed <= 1'b0;
      lane_wait <= '0;
    end else begin
      lane_wait <= restart ? 7'(13'(LANE_COUNT - 1) - count) : lane_wait - 1'b1;
      if (restart)
        lane_owed <= previous_live && count >= 13'(HEADER_COUNT) && count < 13'(LANE_COUNT - 1);
      else if (lane_wait == 7'd1)
        lane_owed <= 1'b0;
    end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      symbol_strobe <= 1'b0;
      fft_start_a   <= 1'b0;
      fft_start_b   <= 1'b0;
      decision      <= 1'b0;
      header_start  <= 1'b0;
      lane_start    <= 1'b0;
    end else begin
      symbol_strobe <= restart || (locked && at_last);
      fft_start_a   <= locked && !restart && count == 13'(FFT_READ_A - 1);
      fft_start_b   <= previous_live && !restart && count == 13'(FFT_B_COUNT - 1);
      decision      <= previous_live && !restart && count == 13'(DECISION_COUNT - 1);
      header_start  <= previous_live && !restart && count == 13'(HEADER_COUNT - 1);

      lane_start    <= (previous_live && count == 13'(LANE_COUNT - 1)) || (lane_owed && lane_wait == 7'd1);
    end

  assign fft_bank_a = index[0];
  assign fft_bank_b = ~index[0];

  assign flywheel_locked = locked;
  assign strobe_missing  = missing_now;
  assign strobe_stray    = stray_now;
  assign strobe_relock   = relock_now;

  // descriptor; the relock comparisons are registered, their inputs hold still
  // from count 0 up to the decision
  logic [CAPTURE_DELAY-1:0] decision_delay;
  logic [3:0]  valid_pending;
  logic [3:0]  window_clean;
  logic [15:0] index_pending;
  logic [15:0] decided_index;
  logic        relock_marked;
  logic [15:0] relock_index, relock_index_next;
  logic        relock_first, relock_second;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      decided_index <= '1;
      relock_first  <= 1'b0;
      relock_second <= 1'b0;
    end else begin
      if (first_lock)
        decided_index <= '1;
      else if (relock_now || (locked && at_last))
        decided_index <= index;
      relock_first  <= relock_marked && decided_index == relock_index;
      relock_second <= relock_marked && decided_index == relock_index_next;
    end

  // the ports sit at the left edge, so their flags get a flop of their own here
  // rather than one long route into the decision logic
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) window_clean <= '0;
    else
      for (int p = 0; p < 4; p++)
        window_clean[p] <= port_status[p].window_clean;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      decision_delay    <= '0;
      valid_pending     <= '0;
      index_pending     <= '0;
      relock_marked     <= 1'b0;
      relock_index      <= '0;
      relock_index_next <= '0;
      desc              <= '0;
      params            <= {DEFAULT_REPORT_MIN, DEFAULT_A_ON, DEFAULT_A_OFF, DEFAULT_K_S, DEFAULT_K_F, DEFAULT_TRIM,
                            DEFAULT_NOISE_BIAS, DEFAULT_LLR_OFFSET};
    end else begin
      decision_delay <= {decision_delay[CAPTURE_DELAY-2:0], decision};

      if (decision) begin
        index_pending <= decided_index;
        for (int p = 0; p < 4; p++)
          valid_pending[p] <= window_clean[p] && !relock_first && !relock_second;
        if (relock_second)
          relock_marked <= 1'b0;
      end

      if (relock_now) begin
        relock_marked     <= 1'b1;
        relock_index      <= index;
        relock_index_next <= index + 1'b1;
      end

      if (decision_delay[CAPTURE_DELAY-1]) begin
        desc.index  <= index_pending;
        desc.valid  <= valid_pending;
        desc.bank   <= map_bank;
        desc.active <= map_active;
        params      <= params_next;
      end
    end

endmodule
