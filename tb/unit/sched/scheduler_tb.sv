`timescale 1ns/1ps

module scheduler_tb;
  import kinvara_pkg::*;

  logic core_clk = 1'b0;
  logic core_rst = 1'b1;
  logic strobe_pin = 1'b0;
  port_status_t [3:0] port_status;
  logic [3:0] map_bank = '0;
  logic [3:0][11:0] map_active = {12'd1200, 12'd2048, 12'd1900, 12'd1900};
  lane_params_t params_next;

  logic decision, symbol_strobe, fft_start_a, fft_start_b, fft_bank_a, fft_bank_b;
  logic header_start, lane_start, flywheel_locked, strobe_missing, strobe_stray, strobe_relock;
  symbol_desc_t desc;
  lane_params_t params;

  scheduler dut (.*);

  always #4.8828125 core_clk = ~core_clk;

  int errors = 0;
  int plant = 0;
  longint cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // strobe pin plan: one rising edge per symbol at a chosen cycle
  localparam int SYMBOLS = 30;
  // the strobes from symbol shift_from on come shift cycles late; shift 3 and 4 put them
  // at detected counts 1 and 2, before the missing check and in its cycle
  int shift = 1000;
  longint pin_cycle [SYMBOLS];
  int     stray_symbol = 7;
  int     missing_symbol = 4;
  int     shift_from = 14;
  longint extra_pin = -1;
  longint hold_from = -1, hold_to = -1;

  // whole-cycle moves against the locked position, before and after the relock; two
  // cycles either way are on time, three are stray
  int jitter [SYMBOLS];

  // With +sides the first sampling edge of every shifted strobe falls on one of two
  // adjacent counts, '-' the lower and '+' the higher, the pattern repeating. The moves
  // after the shift are then left out, because one of them and the side together could
  // reach three cycles from the relocked position.
  string sides = "";

  function automatic int side(int s);
    if (sides.len() == 0 || s < shift_from) return 0;
    return sides[(s - shift_from) % sides.len()] == "+" ? 1 : 0;
  endfunction

  // cycles from a strobe's place on the grid to its pin edge
  function automatic int strobe_offset(int s);
    return (s >= shift_from ? shift + side(s) : 0) + jitter[s];
  endfunction

  initial begin
    void'($value$plusargs("shift=%d", shift));
    void'($value$plusargs("sides=%s", sides));
    for (int k = 0; k < sides.len(); k++)
      if (sides[k] != "+" && sides[k] != "-") begin
        $display("FAIL scheduler, +sides=%s holds a character other than + and -", sides);
        $finish;
      end
    for (int s = 0; s < SYMBOLS; s++)
      jitter[s] = 0;
    jitter[1]  = -1;
    jitter[2]  = -2;
    jitter[3]  = 2;
    jitter[5]  = 1;
    jitter[9]  = -3;
    jitter[11] = 3;
    if (sides.len() == 0) begin
      jitter[20] = -2;
      jitter[21] = -1;
      jitter[23] = 2;
    end
    for (int s = 0; s < SYMBOLS; s++)
      pin_cycle[s] = 100 + 4608 * s + strobe_offset(s);
  end

  // count at which a strobe is detected, the locked position being 4,606
  localparam int LOCKED_COUNT = SYMBOL_CYCLES - 2;

  function automatic int detected_count(int s);
    return (LOCKED_COUNT + strobe_offset(s)) % SYMBOL_CYCLES;
  endfunction

  always @(posedge core_clk) cycle <= cycle + 1;

  always @(posedge core_clk) begin
    strobe_pin <= 1'b0;
    for (int s = 0; s < SYMBOLS; s++)
      if (cycle == pin_cycle[s] && s != missing_symbol)
        strobe_pin <= 1'b1;
    if (cycle == pin_cycle[stray_symbol] + 1500 || cycle == extra_pin)
      strobe_pin <= 1'b1;
    if (cycle >= hold_from && cycle <= hold_to)
      strobe_pin <= 1'b1;
  end

  // host model: banks swap three cycles after a decision, port 1 every third symbol
  logic [3:0] decision_delay = '0;
  int decisions = 0;

  always @(posedge core_clk) begin
    decision_delay <= {decision_delay[2:0], decision};
    if (decision_delay[2]) begin
      decisions++;
      if (decisions % 3 == 0) begin
        map_bank[1] <= ~map_bank[1];
        map_active[1] <= map_active[1] - 12'd7;
      end
    end
  end

  // checks
  longint last_strobe = -1, previous_strobe = -1;
  longint last_pin = -1;
  longint last_decision = -1;
  longint last_header = -1;
  symbol_desc_t desc_at_header;
  lane_params_t params_at_header;
  int relocks = 0, missings = 0, strays = 0;
  int symbols_seen = 0;
  int headers = 0, lanes = 0, fft_as = 0, fft_bs = 0;
  logic [15:0] last_index;
  logic        index_seen = 1'b0;
  logic [3:0]  bank_at_swap;
  logic [3:0][11:0] active_at_swap;
  longint relock_cycle = -1;
  logic [15:0] relock_symbol;
  int expected_offset;
  int relock_invalid = 0;
  int fft_before;
  int shift_missing, relock_count;
  longint pulses_from, pulse_count, pulse_cycles;
  longint expected_stray [$], expected_missing [$];
  string seen_pulses, wanted_pulses;

  always @(posedge core_clk) if (strobe_pin) last_pin <= cycle;

  // cycles of the counter pulses
  longint missing_at [$], stray_at [$], relock_at [$];

  always @(posedge core_clk) begin
    if (!core_rst) begin
      if (strobe_missing) begin
        missings++;
        missing_at.push_back(cycle);
      end
      if (strobe_stray) begin
        strays++;
        stray_at.push_back(cycle);
      end
      if (strobe_relock) begin
        relocks++;
        relock_at.push_back(cycle);
        relock_cycle = cycle;
        relock_symbol = dut.index;
      end

      if (symbol_strobe) begin
        symbols_seen++;
        if (last_strobe < 0 || relock_cycle == cycle - 1) begin
          expected_offset = (plant == 1) ? 5 : 4;
          if (cycle - last_pin != expected_offset)
            fail($sformatf("symbol start %0d cycles after the strobe pin", cycle - last_pin));
        end else if (cycle - last_strobe != SYMBOL_CYCLES)
          fail($sformatf("symbol period %0d", cycle - last_strobe));
        previous_strobe = last_strobe;
        last_strobe = cycle;
      end

      if (fft_start_a) begin
        fft_as++;
        if (cycle - last_strobe != FFT_READ_A) fail("fft a time");
        if (fft_bank_a != dut.index[0]) fail("fft a bank");
      end
      if (fft_start_b) begin
        fft_bs++;
        if (cycle - last_strobe != FFT_READ_B - SYMBOL_CYCLES) fail("fft b time");
        if (fft_bank_b == dut.index[0]) fail("fft b bank");
      end
      if (decision) begin
        if (cycle - last_strobe != DECISION_POINT - SYMBOL_CYCLES) fail("decision time");
        last_decision = cycle;
      end
      if (header_start) begin
        headers++;
        last_header = cycle;
        desc_at_header = desc;
        params_at_header = params;
        if (cycle - last_strobe != HEADER_TIME - SYMBOL_CYCLES) fail("header time");
      end

      // every lane start keeps its time from its header, also across a relock
      if (lane_start) begin
        lanes++;
        if (cycle - last_header != LANE_START - HEADER_TIME)
          fail($sformatf("lane start %0d cycles after its header", cycle - last_header));
        if (desc != desc_at_header || params != params_at_header)
          fail("descriptor changed between the header and its lane start");
      end

      // the descriptor is taken after the host's swap and then held
      if (last_decision >= 0 && cycle == last_decision + 4) begin
        bank_at_swap = map_bank;
        active_at_swap = map_active;
      end
      if (last_decision >= 0 && cycle == last_decision + 6) begin
        if (desc.bank != bank_at_swap) fail("descriptor bank is not the bank after the swap");
        if (desc.active != active_at_swap) fail("descriptor active count");
        if (index_seen && desc.index != last_index + 1 && relocks == 0)
          fail($sformatf("descriptor index %0d after %0d", desc.index, last_index));
        if (desc.valid[2] != 1'b0) fail("port 2 is not clean but valid");
        if (relocks != 0 && (desc.index == relock_symbol || desc.index == relock_symbol + 1)) begin
          if (desc.valid != 4'b0000) fail($sformatf("symbol %0d next to the relock is valid", desc.index));
          relock_invalid++;
        end else if (desc.valid != 4'b1011 ^ (plant == 2 ? 4'b0001 : 4'b0000))
          fail($sformatf("symbol %0d valid bits %b", desc.index, desc.valid));
        if (params != params_next) fail("parameters not applied at the decision");
        last_index = desc.index;
        index_seen = 1'b1;
      end
      if (!flywheel_locked && (fft_start_a || fft_start_b || decision || header_start || lane_start))
        fail("event while unlocked");
    end
  end

  // parameters change in mid-symbol and reach params only at a decision
  always @(posedge core_clk)
    if (last_decision >= 0 && cycle == last_decision + 1000)
      params_next.a_on <= params_next.a_on + 16'd1;
    else if (last_decision >= 0 && cycle == last_decision + 2000 && params.a_on == params_next.a_on)
      fail("parameters taken before the decision");

  initial begin
    if ($value$plusargs("plant=%d", plant)) $display("planted mismatch %0d", plant);
    params_next = {DEFAULT_REPORT_MIN, DEFAULT_A_ON, DEFAULT_A_OFF, DEFAULT_K_S, DEFAULT_K_F, DEFAULT_TRIM,
                   DEFAULT_NOISE_BIAS, DEFAULT_LLR_OFFSET};
    port_status = '0;
    port_status[0].window_clean = 1'b1;
    port_status[1].window_clean = 1'b1;
    port_status[3].window_clean = 1'b1;
    repeat (10) @(posedge core_clk);
    core_rst <= 1'b0;

    // no unknown control output after the reset, no events before the first strobe
    repeat (2) @(posedge core_clk);
    if ((^{decision, symbol_strobe, fft_start_a, fft_start_b, fft_bank_a, fft_bank_b, header_start,
           lane_start, flywheel_locked, strobe_missing, strobe_stray, strobe_relock, desc, params}) === 1'bx)
      fail("unknown output after reset");
    wait (cycle == 99);
    if (flywheel_locked) fail("locked before the first strobe");

    wait (cycle == 100 + 4608 * (SYMBOLS - 1) + 2000);

    // One missing, one stray and two moved by three cycles, then the shifted symbols. A
    // shifted strobe detected after its count wraps leaves its own symbol missing, so the
    // shift adds five missing symbols and otherwise four, and four strays before the relock.
    shift_missing = (LOCKED_COUNT + shift + side(shift_from) >= SYMBOL_CYCLES) ? 5 : 4;
    if (missings != 1 + 2 + shift_missing) fail($sformatf("%0d missing strobes", missings));
    if (strays != 1 + 2 + 4) fail($sformatf("%0d stray strobes", strays));
    if (relocks != 1) fail($sformatf("%0d relocks", relocks));
    if (relock_cycle - (pin_cycle[shift_from + 4] + 1) != 3)
      fail($sformatf("relock %0d cycles after its strobe", relock_cycle - pin_cycle[shift_from + 4]));
    // the interrupted symbol is decided only if its fft read had started
    relock_count = detected_count(shift_from + 4) + 1;
    if (relock_invalid != (relock_count >= FFT_READ_A ? 2 : 1))
      fail($sformatf("%0d symbols marked invalid by the relock", relock_invalid));

    // From the middle of the symbol before the shift, a stray and the relock pulse three
    // cycles after the first sampling edge of their strobe (the cycle after the pin cycle).
    // A missing strobe pulses in its own symbol once the last count of its window has been
    // judged, at count 1 to 4,603. Count 0 of symbol 0 is seen five cycles after the pin
    // cycle of the locking strobe. Nothing pulses after the relock.
    pulses_from = 100 + 4608 * shift_from - 2304;
    expected_stray = {};
    for (int s = shift_from; s < shift_from + 4; s++)
      expected_stray.push_back(pin_cycle[s] + 4);
    expected_missing = {};
    for (int s = shift_from; s < shift_from + shift_missing; s++)
      expected_missing.push_back(s);

    seen_pulses = "";
    foreach (stray_at[k]) if (stray_at[k] >= pulses_from) seen_pulses = {seen_pulses, $sformatf(" %0d", stray_at[k])};
    wanted_pulses = "";
    foreach (expected_stray[k]) wanted_pulses = {wanted_pulses, $sformatf(" %0d", expected_stray[k])};
    if (seen_pulses != wanted_pulses) fail($sformatf("stray pulses at%s, expected at%s", seen_pulses, wanted_pulses));

    seen_pulses = "";
    foreach (missing_at[k])
      if (missing_at[k] >= pulses_from) begin
        pulse_cycles = missing_at[k] - (pin_cycle[0] + 5);
        pulse_count = pulse_cycles % SYMBOL_CYCLES;
        seen_pulses = {seen_pulses, $sformatf(" %0d", pulse_cycles / SYMBOL_CYCLES)};
        if (pulse_count < 1 || pulse_count > LOCKED_COUNT - 3)
          fail($sformatf("missing pulse at cycle %0d, count %0d", missing_at[k], pulse_count));
      end
    wanted_pulses = "";
    foreach (expected_missing[k]) wanted_pulses = {wanted_pulses, $sformatf(" %0d", expected_missing[k])};
    if (seen_pulses != wanted_pulses)
      fail($sformatf("missing pulses in symbols%s, expected in%s", seen_pulses, wanted_pulses));

    seen_pulses = "";
    foreach (relock_at[k]) if (relock_at[k] >= pulses_from) seen_pulses = {seen_pulses, $sformatf(" %0d", relock_at[k])};
    wanted_pulses = $sformatf(" %0d", pin_cycle[shift_from + 4] + 4);
    if (seen_pulses != wanted_pulses) fail($sformatf("relock pulses at%s, expected at%s", seen_pulses, wanted_pulses));

    if (headers != lanes) fail($sformatf("%0d headers and %0d lane starts", headers, lanes));
    if (fft_as < SYMBOLS - 2) fail("too few symbols");
    $display("symbols %0d, headers %0d, lane starts %0d, missing %0d, stray %0d, relock %0d",
             symbols_seen, headers, lanes, missings, strays, relocks);

    // a core reset unlocks, and a strobe that rises in it and is still high when it
    // ends is no edge
    hold_from = cycle + 2;
    hold_to   = cycle + 30;
    core_rst <= 1'b1;
    repeat (5) @(posedge core_clk);
    if (!strobe_pin) fail("strobe not high in the reset");
    core_rst <= 1'b0;
    repeat (2) @(posedge core_clk);
    if (flywheel_locked || desc != '0) fail("reset left the flywheel locked");
    wait (cycle == hold_to + 100);
    if (flywheel_locked) fail("strobe high at the end of the reset locked the flywheel");

    // the next strobe locks again from index 0
    last_strobe = -1;
    fft_before = fft_as;
    extra_pin = cycle + 50;
    wait (cycle == extra_pin + 10);
    if (!flywheel_locked || dut.index != 16'd0) fail("no lock after the core reset");
    wait (cycle == extra_pin + 1 + 4 + FFT_READ_A + 2);
    if (fft_as != fft_before + 1) fail("no schedule after the core reset");

    if (sides.len() != 0) $display("shift %0d, sides %s, counts %0d to %0d", shift, sides,
                                   (LOCKED_COUNT + shift) % SYMBOL_CYCLES, (LOCKED_COUNT + shift + 1) % SYMBOL_CYCLES);
    if (errors == 0) $display("PASS scheduler");
    else $display("FAIL scheduler, %0d errors", errors);
    $finish;
  end

endmodule
