`timescale 1ps / 1fs

module tb_port_front;
  import kinvara_pkg::*;

  parameter int PORT = 0;

  localparam realtime CORE_HALF    = 4882.8125;
  localparam realtime BIT_TIME     = 2441.40625;
  localparam int      SYMBOL_SLOTS = 2304;
  localparam realtime SYMBOL_TIME  = 45.0e6;
  localparam int      STROBE_FIRST = 3000;
  localparam int      LATENCY      = 6;
  localparam int      MAX_SYMBOLS  = 64;

  int      window        = 64;
  int      symbols       = 8;
  int      seed          = 1;
  realtime phase         = 1200;
  realtime restart_phase = 3100;
  realtime jitter        = 40;
  realtime skew [4]      = '{0.0, 0.0, 0.0, 0.0};
  int      stop_symbol   = 0;
  int      reset_symbol  = 0;
  int      error_symbol  = 0;
  int      error_count   = 0;
  int      error_spacing = 1;
  int      stop_length   = 0;
  int      plant         = 0;
  int      read_lead     = 0;
  int      gap_symbol    = 0;
  int      gap_offset    = 0;
  int      gap_slots     = 0;
  int      relock_symbol = 0;
  int      relock_spacing = SYMBOL_CYCLES;
  int      ppm           = 0;
  realtime bit_time      = BIT_TIME;

  logic               core_clk      = 1'b0;
  logic               core_rst      = 1'b1;
  logic               clk_capture   = 1'b0;
  logic [3:0]         pair_in       = '0;
  logic               symbol_strobe = 1'b0;
  logic [6:0]         window_offset;
  logic [10:0]        buffer_raddr  = '0;
  logic [27:0]        buffer_rdata;
  port_status_t       status;

  port_front #(
    .PORT (PORT)
  ) dut (
    .clk_capture   (clk_capture),
    .pair_in       (pair_in),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .symbol_strobe (symbol_strobe),
    .window_offset (window_offset),
    .buffer_raddr  (buffer_raddr),
    .buffer_rdata  (buffer_rdata),
    .status        (status)
  );

  always #(CORE_HALF) core_clk = ~core_clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t ps: %s", $time, message);
  endtask

  // settings
  initial begin
    int value;
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("symbols=%d", symbols));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stop_symbol=%d", stop_symbol));
    void'($value$plusargs("reset_symbol=%d", reset_symbol));
    void'($value$plusargs("error_symbol=%d", error_symbol));
    void'($value$plusargs("error_count=%d", error_count));
    void'($value$plusargs("error_spacing=%d", error_spacing));
    void'($value$plusargs("stop_length=%d", stop_length));
    void'($value$plusargs("plant=%d", plant));
    void'($value$plusargs("read_lead=%d", read_lead));
    void'($value$plusargs("gap_symbol=%d", gap_symbol));
    void'($value$plusargs("gap_offset=%d", gap_offset));
    void'($value$plusargs("gap_slots=%d", gap_slots));
    void'($value$plusargs("relock_symbol=%d", relock_symbol));
    void'($value$plusargs("relock_spacing=%d", relock_spacing));
    void'($value$plusargs("ppm=%d", ppm));
    bit_time = BIT_TIME * (1.0 - ppm * 1.0e-6);
    if (gap_slots % 8 != 0) $fatal(1, "a gap must be whole framing periods");
    if ($value$plusargs("phase=%d", value))         phase = value;
    if ($value$plusargs("restart_phase=%d", value)) restart_phase = value;
    if ($value$plusargs("jitter=%d", value))        jitter = value;
    if ($value$plusargs("skew0=%d", value))         skew[0] = value;
    if ($value$plusargs("skew1=%d", value))         skew[1] = value;
    if ($value$plusargs("skew2=%d", value))         skew[2] = value;
    if ($value$plusargs("skew3=%d", value))         skew[3] = value;
    if (symbols > MAX_SYMBOLS - 2) $fatal(1, "at most %0d symbols", MAX_SYMBOLS - 2);
    window_offset = 7'(window);
    void'($urandom(seed));
    $display("port %0d window %0d phase %0.0f ps skew %0.0f %0.0f %0.0f %0.0f ps jitter %0.0f ps clock %0d ppm",
             PORT, window, phase, skew[0], skew[1], skew[2], skew[3], jitter, ppm);
  end

  // core cycles and strobes, with the strobe after symbol relock_symbol at relock_spacing
  // as the scheduler sends it at a relock
  int cycle = 0;
  int strobe_cycle [MAX_SYMBOLS];
  int strobe_count = 0;
  int strobe_next = STROBE_FIRST;

  initial begin
    repeat (20) @(posedge core_clk);
    core_rst <= 1'b0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    symbol_strobe <= 1'b0;
    if (cycle == strobe_next) begin
      symbol_strobe <= 1'b1;
      strobe_cycle[strobe_count] <= cycle;
      strobe_count <= strobe_count + 1;
      strobe_next  <= cycle + (relock_symbol > 0 && strobe_count == relock_symbol ? relock_spacing
                                                                                 : SYMBOL_CYCLES);
    end
  end

  realtime clock_return = 0;
  realtime stop_time = 0;
  int      error_first = -1;
  realtime error_time = 0;
  int      losses = 0;
  bit      expect_loss;

  // device reset in mid-traffic, then the first cycle after it
  initial begin
    wait (reset_symbol > 0 && strobe_count > reset_symbol && cycle >= strobe_cycle[reset_symbol] + 1000);
    @(posedge core_clk);
    stop_time = $realtime;
    core_rst <= 1'b1;
    repeat (100) @(posedge core_clk);
    core_rst <= 1'b0;
    clock_return = $realtime;
    @(posedge core_clk);
    if (status.locked || status.window_clean || !status.in_reset || status.clock_present)
      fail("status not cleared in the first cycle after the device reset");
    if (dut.u_deframer.sample_valid || dut.u_window.write_enable)
      fail("sample or buffer write in the first cycle after the device reset");
  end

  // digitizer: slot stream on four pairs and the forwarded clock
  logic [27:0] sent [];
  int          slot = 0;
  realtime     clock_start = 0;
  int          gap_start = -1;
  int          gap_end = -1;

  // edges are launched ahead of time, as intra-assignment delays would hold the loop in Verilator
  task automatic drive(input int line, input logic value, input realtime delay);
    fork
      begin
        #(delay);
        if (line == 4) clk_capture = value;
        else           pair_in[line] = value;
      end
    join_none
  endtask

  initial begin
    logic [27:0] word;
    logic [7:0]  data [4];
    logic        framing;
    int          spread;
    sent = new[(MAX_SYMBOLS + 4) * SYMBOL_SLOTS];
    #(4.0e6);
    clock_start = $realtime;
    while (slot < (symbols + 3) * SYMBOL_SLOTS) begin
      if (stop_length > 0 && stop_time == 0 && strobe_count > stop_symbol &&
          cycle >= strobe_cycle[stop_symbol] + 3000) begin
        stop_time = $realtime;
        drive(4, 1'b0, phase);
        #(stop_length * SYMBOL_TIME);
        slot         = slot + stop_length * SYMBOL_SLOTS;
        phase        = restart_phase;
        clock_return = $realtime;
      end
      // the clock held low for whole framing periods, so the pattern resumes in phase
      if (gap_slots > 0 && gap_start < 0 && strobe_count > gap_symbol &&
          cycle >= strobe_cycle[gap_symbol] + gap_offset) begin
        gap_start = cycle;
        drive(4, 1'b0, phase);
        #(gap_slots * 8 * bit_time);
        slot    = slot + gap_slots;
        gap_end = cycle;
      end
      word       = 28'($urandom);
      sent[slot] = word;
      framing    = FRAMING_PATTERN[7 - slot % 8];
      if (error_symbol > 0 && error_first < 0 && strobe_count > error_symbol &&
          cycle >= strobe_cycle[error_symbol] + 2000)
        error_first = slot;
      data[0]    = {word[27:21], framing};
      if (error_first >= 0 && (slot - error_first) % error_spacing == 0 &&
          (slot - error_first) / error_spacing < error_count) begin
        data[0][0] = !framing;
        error_time = $realtime;
      end
      data[1]    = {word[20:14], framing};
      data[2]    = {word[13:7], framing};
      data[3]    = {word[6:0], framing};
      for (int i = 0; i < 8; i++) begin
        for (int d = 0; d < 4; d++) begin
          spread = $urandom_range(2000);
          drive(d, data[d][7 - i], skew[d] + jitter * (spread - 1000) / 1000.0 + jitter);
        end
        drive(4, i % 2 == 0, phase);
        #(bit_time);
      end
      slot++;
    end
  end

  // deframer output against the stream
  int      stream_index = -1;
  int      first_index [MAX_SYMBOLS];
  bit      index_pending = 0;
  int      index_symbol = -1;
  realtime lock_time [$];
  int      sample_checks = 0;
  bit      gap_found = 0;

  initial for (int n = 0; n < MAX_SYMBOLS; n++) first_index[n] = -1;

  always @(posedge core_clk) begin
    if (dut.u_deframer.sample_valid) begin
      if (stream_index < 0) begin
        for (int s = slot; s > slot - 64 && s >= 0; s--)
          if (sent[s] === dut.u_deframer.sample) stream_index = s;
        if (stream_index < 0) fail("first sample after lock is not in the stream");
      end else begin
        stream_index++;
        sample_checks++;
        if (gap_end >= 0 && !gap_found && dut.u_deframer.sample === sent[stream_index + gap_slots]) begin
          stream_index += gap_slots;
          gap_found = 1;
        end
        if (dut.u_deframer.sample !== sent[stream_index])
          fail($sformatf("sample %h, stream slot %0d holds %h", dut.u_deframer.sample,
                         stream_index, sent[stream_index]));
      end
      if (index_pending && stream_index >= 0) first_index[index_symbol] = stream_index;
      index_pending = 0;
    end
    if (symbol_strobe) begin
      index_pending = 1;
      index_symbol  = strobe_count - 1;
    end
    if (!status.locked) stream_index = -1;
    if (status.loss) begin
      losses++;
      $display("loss at %0.3f us", $realtime / 1.0e6);
    end
  end

  always @(posedge status.locked) begin
    lock_time.push_back($realtime);
    $display("locked at %0.3f us, taps %0d %0d %0d %0d, offsets %0d %0d %0d %0d, slot delays %0d %0d %0d %0d",
             $realtime / 1.0e6, status.tap[0], status.tap[1], status.tap[2], status.tap[3],
             status.bit_offset[0], status.bit_offset[1], status.bit_offset[2], status.bit_offset[3],
             status.slot_delay[0], status.slot_delay[1], status.slot_delay[2], status.slot_delay[3]);
  end

  // latency from the fifo output to the buffer write, and the write of address 0 against
  // the schedule's 2 (192 + W) cycles from the strobe
  logic [LATENCY:0] read_history = '0;
  int               latency_checks = 0;
  int               start_early = 1000;
  int               start_late = -1000;

  always @(posedge core_clk) begin
    read_history <= {read_history[LATENCY-1:0], dut.u_deframer.fifo_read};
    if (dut.u_window.write_enable && dut.u_window.write_address == 0 && strobe_count > 0) begin
      int excess;
      excess = cycle - 1 - strobe_cycle[strobe_count - 1] - 2 * (WINDOW_BASE + window);
      if (excess < start_early) start_early = excess;
      if (excess > start_late)  start_late = excess;
    end
    if (dut.u_window.write_enable) begin
      latency_checks++;
      if (!read_history[LATENCY - 1])
        fail($sformatf("buffer write without a fifo read %0d cycles before", LATENCY));
    end
  end

  // longest run of cycles without a sample while locked, against the gap of 8
  int quiet_run = 0;
  int quiet_longest = 0;

  always @(posedge core_clk) begin
    quiet_run = status.locked && !dut.u_deframer.sample_valid ? quiet_run + 1 : 0;
    if (quiet_run > quiet_longest) quiet_longest = quiet_run;
  end

  // fft reads on the schedule, window check after the decision point. as in the scheduler,
  // port A reads from count FFT_READ_A when its symbol's count gets there, and port B from
  // FFT_READ_B - SYMBOL_CYCLES in the next count when the port A read had begun.
  function automatic int read_from(input int n);
    bit next;
    next = n + 1 < strobe_count;
    if (PORT % 2 == 0)
      return next && strobe_cycle[n + 1] - strobe_cycle[n] <= FFT_READ_A ? -1 : strobe_cycle[n] + FFT_READ_A;
    return next && strobe_cycle[n + 1] - strobe_cycle[n] > FFT_READ_A ?
           strobe_cycle[n + 1] + FFT_READ_B - SYMBOL_CYCLES : -1;
  endfunction

  logic [27:0] read_data [MAX_SYMBOLS][FFT_SIZE];
  bit          clean [MAX_SYMBOLS];
  int          pending_symbol [3] = '{-1, -1, -1};
  int          pending_address [3] = '{0, 0, 0};
  int          compared = 0;
  int          window_errors = 0;

  // an address is presented for one cycle and its data is taken three edges later
  always @(posedge core_clk) begin
    if (pending_symbol[2] >= 0) read_data[pending_symbol[2]][pending_address[2]] = buffer_rdata;
    pending_symbol[2]  = pending_symbol[1];
    pending_address[2] = pending_address[1];
    pending_symbol[1]  = pending_symbol[0];
    pending_address[1] = pending_address[0];
    pending_symbol[0]  = -1;
    for (int n = 0; n < strobe_count; n++) begin
      int age, from;
      age  = cycle - strobe_cycle[n];
      from = read_from(n);
      if (from >= 0 && cycle >= from && cycle < from + FFT_SIZE) begin
        buffer_raddr <= 11'(cycle - from + read_lead);
        pending_symbol[0]  = n;
        pending_address[0] = cycle - from;
      end
      if (age == DECISION_POINT + 1) clean[n] = status.window_clean;
      if (age == FFT_READ_B + FFT_SIZE + 16) begin
        if (clean[n] && n != relock_symbol) begin
          compared++;
          if (first_index[n] < 0) fail($sformatf("symbol %0d clean without sample 0", n));
          else
            for (int a = 0; a < FFT_SIZE; a++) begin
              logic [27:0] expected;
              expected = sent[first_index[n] + WINDOW_BASE + window + a];
              if (plant != 0 && compared == 2 && a == 100) expected = expected ^ 28'h1;
              if (read_data[n][a] !== expected) begin
                window_errors++;
                fail($sformatf("symbol %0d address %0d: buffer %h, stream %h", n, a,
                               read_data[n][a], expected));
              end
            end
        end
      end
    end
  end

  // verdict
  initial begin
    int      first_clean;
    int      return_symbol;
    int      resync;
    wait (strobe_count >= symbols + 1 && cycle > strobe_cycle[symbols - 1] + 7000);
    #1;

    $display("clean:");
    for (int n = 0; n < symbols; n++) $write(" %0d", clean[n]);
    $write("\n");
    // a clock off its rate moves sample 0 by a slot where its departures cross the strobe
    for (int n = 1; n < symbols; n++) begin
      int step;
      step = first_index[n] - first_index[n - 1] - SYMBOL_SLOTS;
      if (clean[n] && clean[n - 1] && n - 1 != relock_symbol && n != relock_symbol && step != 0 &&
          !(ppm != 0 && step inside {-1, 1}))
        fail($sformatf("sample 0 of symbol %0d is %0d slots after that of symbol %0d",
                       n, first_index[n] - first_index[n - 1], n - 1));
    end

    if (lock_time.size() == 0) fail("never locked");
    else $display("acquisition %0.3f us after the clock started", (lock_time[0] - clock_start) / 1.0e6);

    // every symbol after the first clean one is clean, except across the clock stop
    first_clean = -1;
    for (int n = 0; n < symbols; n++) if (clean[n] && first_clean < 0) first_clean = n;
    if (first_clean < 0) fail("no clean symbol");
    if (first_clean > 3) fail($sformatf("first clean symbol is %0d", first_clean));

    // four errored slots within 64 slots make a loss, fewer only spoil their symbol
    expect_loss = error_count >= 4 && (error_count - 1) * error_spacing <= 63;
    if (error_symbol > 0) begin
      if (error_first < 0) fail("no framing error injected");
      if (losses != (expect_loss ? 1 : 0))
        fail($sformatf("%0d losses after %0d framing errors %0d slots apart", losses,
                       error_count, error_spacing));
      if (expect_loss) begin
        stop_symbol  = error_symbol;
        stop_time    = error_time;
        clock_return = error_time;
      end else if (clean[error_symbol]) begin
        fail($sformatf("symbol %0d clean despite framing errors", error_symbol));
      end
    end

    if (stop_length > 0 || reset_symbol > 0 || (error_symbol > 0 && expect_loss)) begin
      if (reset_symbol > 0) stop_symbol = reset_symbol;
      return_symbol = -1;
      for (int n = 0; n < symbols; n++)
        if (strobe_cycle[n] * 2 * CORE_HALF <= clock_return) return_symbol = n;
      resync = -1;
      for (int n = return_symbol + 1; n < symbols; n++) if (clean[n] && resync < 0) resync = n;
      for (int n = stop_symbol; n <= return_symbol; n++)
        if (clean[n]) fail($sformatf("symbol %0d clean while the clock was stopped", n));
      if (resync < 0) fail("no clean symbol after the clock returned");
      else begin
        $display("outage from %0.3f us to %0.3f us, ending in symbol %0d",
                 stop_time / 1.0e6, clock_return / 1.0e6, return_symbol);
        if (lock_time.size() > 1)
          $display("relocked %0.3f us after the outage", (lock_time[1] - clock_return) / 1.0e6);
        $display("resynchronization: symbol %0d is the first clean one, %0d symbols after the outage",
                 resync, resync - return_symbol);
        if (resync - return_symbol > 10) fail("resynchronization takes more than ten symbols");
        for (int n = resync; n < symbols; n++) if (!clean[n]) fail($sformatf("symbol %0d not clean", n));
      end
      for (int n = first_clean; n <= stop_symbol - 1; n++)
        if (!clean[n]) fail($sformatf("symbol %0d not clean before the stop", n));
    end else if (gap_slots > 0) begin
      // a gap spoils every symbol from whose strobe to its decision point it lasts
      if (gap_end < 0) fail("no gap injected");
      if (!gap_found) fail("the stream never moved on by the gap");
      $display("gap of %0d slots from cycle %0d to %0d", gap_slots, gap_start, gap_end);
      for (int n = first_clean; n < symbols; n++) begin
        bit spoiled;
        spoiled = gap_start < strobe_cycle[n] + DECISION_POINT && gap_end > strobe_cycle[n];
        if (spoiled && clean[n]) fail($sformatf("symbol %0d clean despite the gap", n));
        if (!spoiled && !clean[n]) fail($sformatf("symbol %0d not clean", n));
      end
    end else begin
      for (int n = first_clean; n < symbols; n++)
        if (!clean[n] && n != error_symbol && n != relock_symbol) fail($sformatf("symbol %0d not clean", n));
    end

    if (compared < 2) fail($sformatf("only %0d windows compared", compared));
    $display("samples checked %0d, windows compared %0d, window mismatches %0d, latency checks %0d",
             sample_checks, compared, window_errors, latency_checks);
    $display("address 0 written %0d to %0d cycles after 2 (192 + W) from the strobe", start_early, start_late);
    $display("longest run without a sample while locked: %0d cycles", quiet_longest);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL with %0d errors", errors);
    end
  end

  initial begin
    #1;
    #(4.0e6 + (symbols + 4) * SYMBOL_TIME);
    $fatal(1, "FAIL: time-out");
  end

endmodule
