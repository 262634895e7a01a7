  // read data at the host
  // Every change of the target's data or enable registers reaches the host between
  // IO_DELAY_MIN and IO_DELAY_MAX + BOARD_DELAY after the SCK edge that launched it, and
  // IO is taken as unknown in between. The board delay is left out of the minimum, as in
  // the hold margin of the budget. Figures are in ns, HOST_TIME_UNIT in ns per time unit
  // of the including module, and a plusarg of the same name in lower case overrides each.
  parameter real IO_DELAY_MIN = 4.0;
  parameter real IO_DELAY_MAX = 7.0;
  parameter real BOARD_DELAY  = 1.0;
  parameter real HOST_SETUP   = 2.0;
  parameter real HOST_HOLD    = 1.0;

  real io_delay_min = IO_DELAY_MIN;
  real io_delay_max = IO_DELAY_MAX;
  real board_delay  = BOARD_DELAY;
  real host_setup   = HOST_SETUP;
  real host_hold    = HOST_HOLD;

  initial begin
    void'($value$plusargs("io_delay_min=%f", io_delay_min));
    void'($value$plusargs("io_delay_max=%f", io_delay_max));
    void'($value$plusargs("board_delay=%f", board_delay));
    void'($value$plusargs("host_setup=%f", host_setup));
    void'($value$plusargs("host_hold=%f", host_hold));
  end

  logic [3:0] read_pin_data, read_pin_release;

  real        read_pin_time [$];
  logic [7:0] read_pin_state [$];
  real        read_sample_pending [$];
  int         read_samples = 0;
  int         read_violations = 0;
  string      read_violation_first = "";
  real        read_setup_margin = 1.0e9;
  real        read_hold_margin = 1.0e9;

  function automatic real read_now();
    return $realtime * HOST_TIME_UNIT;
  endfunction

  // margins are rounded to 1 fs, so an edge exactly at the limit passes
  function automatic real read_round(real ns);
    return $floor(ns * 1.0e6 + 0.5) / 1.0e6;
  endfunction

  function automatic void read_violation(string text);
    read_violations++;
    if (read_violations == 1) read_violation_first = text;
    if (read_violations <= 10) $display("FAIL host read timing: %s", text);
  endfunction

  // hold of a sample against the first launch at or after its rise
  function automatic void read_hold(real rise, real launch);
    real margin;
    margin = read_round(launch + io_delay_min - rise - host_hold);
    if (margin < read_hold_margin) read_hold_margin = margin;
    if (margin < 0.0)
      read_violation($sformatf("IO launched %0.3f ns after the SCK rise at %0.3f ns misses the %0.1f ns host hold by %0.3f ns",
                               launch - rise, rise, host_hold, -margin));
  endfunction

  // launches, several changes in one time step taken as one
  always @(read_pin_data or read_pin_release) begin
    real now;
    now = read_now();
    if (read_pin_time.size() && read_pin_time[$] == now) begin
      void'(read_pin_time.pop_back());
      void'(read_pin_state.pop_back());
    end
    if (!read_pin_state.size() || read_pin_state[$] != {read_pin_release, read_pin_data}) begin
      read_pin_time.push_back(now);
      read_pin_state.push_back({read_pin_release, read_pin_data});
      while (read_sample_pending.size() && read_sample_pending[0] <= now)
        read_hold(read_sample_pending.pop_front(), now);
    end
    while (read_pin_time.size() > 32) begin
      void'(read_pin_time.pop_front());
      void'(read_pin_state.pop_front());
    end
  end

  // the nibble that the host takes on the SCK rise of this time step, from the last
  // launch before the rise, with its setup checked now and its hold at the next launch
  function automatic logic [3:0] read_sample(bit check);
    real  rise, margin;
    int   last;
    rise = read_now();
    last = -1;
    foreach (read_pin_time[k])
      if (read_pin_time[k] < rise) last = k;
    if (!check) return last < 0 ? 4'h0 : read_pin_state[last][3:0];
    if (last < 0) begin
      read_violation($sformatf("no launch of IO seen before the SCK rise at %0.3f ns", rise));
      return 4'h0;
    end

    read_samples++;
    margin = read_round(rise - host_setup - read_pin_time[last] - io_delay_max - board_delay);
    if (margin < read_setup_margin) read_setup_margin = margin;
    if (read_pin_state[last][7:4] != 4'h0)
      read_violation($sformatf("IO lines %b not driven at the SCK rise at %0.3f ns", read_pin_state[last][7:4],
                               rise));
    else if (margin < 0.0)
      read_violation($sformatf("IO launched %0.3f ns before the SCK rise at %0.3f ns misses the %0.1f ns host setup by %0.3f ns",
                               rise - read_pin_time[last], rise, host_setup, -margin));
    if (last + 1 < read_pin_time.size()) read_hold(rise, read_pin_time[last + 1]);
    else read_sample_pending.push_back(rise);
    return read_pin_state[last][3:0];
  endfunction

  function automatic string read_timing_summary();
    return $sformatf("IO %0.1f to %0.1f ns and board %0.1f ns, host setup %0.1f ns and hold %0.1f ns, %0d nibbles, setup margin %0.3f ns, hold margin %0.3f ns, %0d violations",
                     io_delay_min, io_delay_max, board_delay, host_setup, host_hold, read_samples, read_setup_margin,
                     read_hold_margin, read_violations);
  endfunction
