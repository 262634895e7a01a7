`timescale 1ns/1ps

module host_tb;
  import kinvara_pkg::*;

  localparam logic [31:0] ID_WORD        = 32'h4B4E_5641;
  localparam logic [31:0] NOT_READY_WORD = 32'h4E52_4459;
  localparam real SCK_PERIOD = 20.0;

  logic reset_pin = 1'b1;
  logic dev_rst;
  logic sck = 1'b0;
  logic cs_n = 1'b1;
  logic [3:0] io_in;
  logic [3:0] io_out, io_tristate;
  logic core_clk = 1'b0;
  logic core_rst = 1'b1;
  logic lane_clk = 1'b0;
  logic [10:0] map_raddr = '0;
  logic [3:0] map_rbank = '0;
  logic [3:0][7:0] map_rdata;
  logic decision = 1'b0;
  logic [3:0] map_bank;
  logic [3:0][11:0] map_active;
  logic [3:0][6:0] window_offset;
  lane_params_t params_next;
  logic pll_locked = 1'b1;
  logic flywheel_locked = 1'b1;
  logic strobe_missing = 1'b0, strobe_stray = 1'b0, strobe_relock = 1'b0;
  port_status_t [3:0] port_status = '0;
  symbol_desc_t desc = '0;
  logic [3:0][11:0] flagged_count = '0;
  logic stats_update = 1'b0;
  logic underrun = 1'b0, hazard_error = 1'b0;
  logic [3:0][11:0] fifo_high_water = '0;
  logic [1:0] schedule_error = '0;
  logic [7:0] report_address;
  logic [3:0][31:0] report_data;
  logic report_ready = 1'b0, report_busy = 1'b0;
  logic [11:0] report_sequence = '0;

  host dut (.*);

  localparam real HOST_TIME_UNIT = 1.0;
`include "host_sampler.svh"

  assign read_pin_data    = io_out;
  assign read_pin_release = io_tristate;

  // report RAMs as the lanes hold them, read data registered at the RAM and beside it
  logic [31:0] report_memory [4][256];
  logic [3:0][31:0] report_word;

  function automatic logic [31:0] report_pattern(input int p, input int address);
    return {8'(p), 8'(address), 16'(32'h5A3C * (p + 1) + address)};
  endfunction

  initial
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 256; a++) report_memory[p][a] = report_pattern(p, a);

  always @(posedge core_clk)
    for (int p = 0; p < 4; p++) begin
      report_word[p] <= report_memory[p][report_address];
      report_data[p] <= report_word[p];
    end

  always #4.8828125 core_clk = ~core_clk;
  always #6.5104167 lane_clk = ~lane_clk;

  int errors = 0;
  int plant = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 30) $display("FAIL %0t: %s", $time, text);
  endtask

  task automatic expect_word(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) fail($sformatf("%s: %h, expected %h", what, got, want));
  endtask

  // device reset from a lane clock flop, as the clock and reset unit makes it
  logic clocks_ready = 1'b0;
  always @(posedge lane_clk or posedge reset_pin)
    if (reset_pin) clocks_ready <= 1'b0;
    else           clocks_ready <= 1'b1;
  assign dev_rst = !clocks_ready;

  // core reset follows the device reset and can be raised alone
  logic core_reset_request = 1'b0;
  always @(posedge core_clk or posedge dev_rst)
    if (dev_rst) core_rst <= 1'b1;
    else         core_rst <= core_reset_request;

  // bus model, mode 0, at the shortest chip-select times of the interface manual
  localparam real SELECT_SETUP = 10.0;
  localparam real SELECT_HOLD  = 10.0;
  localparam real SELECT_HIGH  = 10.0;

  bit outputs_expected = 1'b1;
  logic [3:0] released;

  // SCK high time from +sck_high (ns), the rest of the 20 ns period low
  real sck_high = SCK_PERIOD / 2.0;
  real sck_low = SCK_PERIOD / 2.0;

  // data nibbles are taken through the read sampler, the dummy cycles straight from the pins
  task automatic clock_nibble(input logic [3:0] send, output logic [3:0] seen, input bit data = 1'b0);
    io_in = send;
    #(sck_low);
    seen = data ? read_sample(outputs_expected) : io_out;
    released = io_tristate;
    sck = 1'b1;
    #(sck_high);
    sck = 1'b0;
  endtask

  // IO must stay released in every cycle that the host drives
  task automatic host_nibble(input logic [3:0] send);
    logic [3:0] seen;
    clock_nibble(send, seen);
    if (outputs_expected && released != 4'hF) fail($sformatf("IO driven against the host, enable %b", ~released));
  endtask

  // stop_after counts sck cycles after the address, 0 runs every word;
  // wait_idle first polls MAP_STATUS until no port is busy or pending
  task automatic host_access(input logic [7:0] command, input logic [23:0] address,
                             inout logic [31:0] words [$], input int count = 0,
                             input int stop_after = 0, input bit wait_idle = 1'b0);
    logic [3:0] seen;
    int cycles = 0;

    if (wait_idle) begin
      logic [31:0] status [$];
      int tries = 0;
      do begin
        host_access(8'h0B, 24'h000019, status, 1);
        tries++;
      end while (status[0][7:0] != 8'h00 && tries < 400);
      if (tries >= 400) fail("map copy never finished");
      return;
    end

    cs_n = 1'b0;
    if (SELECT_SETUP > sck_low) #(SELECT_SETUP - sck_low);
    for (int k = 1; k >= 0; k--) host_nibble(command[4*k +: 4]);
    for (int k = 5; k >= 0; k--) host_nibble(address[4*k +: 4]);

    if (command == 8'h02)
      foreach (words[w])
        for (int k = 7; k >= 0; k--) host_nibble(words[w][4*k +: 4]);
    else begin
      words = {};
      // the pins stay released until the fall of cycle 15
      for (int k = 0; k < 8 && !(stop_after != 0 && cycles >= stop_after); k++) begin
        clock_nibble(4'h0, seen);
        cycles++;
        if (outputs_expected && released != (k < 7 ? 4'hF : 4'h0))
          fail($sformatf("output enable %b at the rise of dummy cycle %0d", ~released, k + 9));
      end
      // a word cut by chip select is not kept
      for (int w = 0; w < count && !(stop_after != 0 && cycles >= stop_after); w++) begin
        logic [31:0] word = '0;
        int taken = 0;
        for (int k = 0; k < 8 && !(stop_after != 0 && cycles >= stop_after); k++) begin
          clock_nibble(4'h0, seen, 1'b1);
          cycles++;
          taken++;
          if (io_tristate != 4'h0 && outputs_expected) fail("data nibble without output enable");
          word = {word[27:0], seen};
        end
        if (taken == 8) words.push_back(word);
      end
    end

    #(SELECT_HOLD);
    cs_n = 1'b1;
    #(SELECT_HIGH);
    if (io_tristate != 4'hF) fail($sformatf("output enable %b held after chip select rose", ~io_tristate));
  endtask

  task automatic write_words(input logic [23:0] address, input logic [31:0] words [$]);
    host_access(8'h02, address, words);
  endtask

  task automatic write_word(input logic [23:0] address, input logic [31:0] word);
    logic [31:0] words [$];
    words.push_back(word);
    write_words(address, words);
  endtask

  task automatic read_words(input logic [23:0] address, input int count, output logic [31:0] words [$],
                            input int stop_after = 0);
    host_access(8'h0B, address, words, count, stop_after);
  endtask

  task automatic read_word(input logic [23:0] address, output logic [31:0] word);
    logic [31:0] words [$];
    read_words(address, 1, words);
    word = words[0];
  endtask

  // core read and commit monitor
  int core_reads = 0, commits = 0;
  always @(posedge core_clk) begin
    if (!core_rst && dut.state == dut.READ_RETURN) core_reads++;
    if (dut.commit_now) commits++;
  end

  // decision pulses every symbol while enabled
  bit decisions_on = 1'b0;
  int core_cycle = 0;
  int decision_phase = 0;
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    decision <= decisions_on && (core_cycle % SYMBOL_CYCLES == decision_phase);
  end

  // map model and lane readers
  logic [7:0] map_model [4][2][2048];
  int lane_checks = 0;
  bit lanes_on = 1'b0;

  function automatic logic [7:0] default_entry(input int i);
    if (i >= 74 && i <= 1973) return 8'(8'hA0 | ((i % 4) << 2) | 2);
    if ((i >= 54 && i <= 73) || (i >= 1974 && i <= 1993)) return 8'h01;
    return 8'h00;
  endfunction

  initial
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 2; b++)
        for (int i = 0; i < 2048; i++)
          map_model[p][b][i] = default_entry(i);

  // every lane start sweeps all indices of the bank in use, 4,032 core cycles after a decision
  logic [7:0] lane_expect [4][2048];
  int lane_index = -1;
  logic [10:0] lane_addr_late, lane_addr_later;
  bit lane_valid_late = 1'b0, lane_valid_later = 1'b0;
  int lane_start_cycle = -1;

  always @(posedge core_clk)
    if (decision) lane_start_cycle <= core_cycle + 4032;

  always @(posedge lane_clk) begin
    lane_valid_late <= 1'b0;
    lane_valid_later <= lane_valid_late;
    lane_addr_later <= lane_addr_late;
    if (lanes_on && lane_index < 0 && lane_start_cycle >= 0 && core_cycle >= lane_start_cycle) begin
      lane_start_cycle = -1;
      lane_index = 0;
      map_rbank <= map_bank;
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 2048; i++)
          lane_expect[p][i] = map_model[p][map_bank[p]][i];
    end
    if (lane_index >= 0) begin
      map_raddr <= 11'(lane_index);
      lane_addr_late <= 11'(lane_index);
      lane_valid_late <= 1'b1;
      lane_index = (lane_index == 2047) ? -1 : lane_index + 1;
    end
    if (lane_valid_later) begin
      for (int p = 0; p < 4; p++)
        if (map_rdata[p] !== lane_expect[p][lane_addr_later])
          fail($sformatf("lane %0d index %0d read %h, expected %h", p, lane_addr_later,
                         map_rdata[p], lane_expect[p][lane_addr_later]));
      lane_checks++;
    end
  end

  // copies bring the model's banks together when the hardware's busy bit falls
  logic [3:0] busy_last = '1;
  always @(posedge core_clk) begin
    busy_last <= dut.busy;
    for (int p = 0; p < 4; p++)
      if (busy_last[p] && !dut.busy[p] && !core_rst)
        for (int i = 0; i < 2048; i++)
          map_model[p][!map_bank[p]][i] = map_model[p][map_bank[p]][i];
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // strobe event pulses, one every other cycle
  int missing_left = 0, stray_left = 0;

  always @(posedge core_clk) begin
    strobe_missing <= missing_left > 0 && !strobe_missing;
    strobe_stray   <= stray_left > 0 && !strobe_stray;
    if (missing_left > 0 && !strobe_missing) missing_left--;
    if (stray_left > 0 && !strobe_stray) stray_left--;
  end

  task automatic pulse_missing(input int count);
    missing_left = count;
    wait (missing_left == 0);
    wait_core(2);
  endtask

  task automatic pulse_stray(input int count);
    stray_left = count;
    wait (stray_left == 0);
    wait_core(2);
  endtask

  task automatic release_resets;
    @(posedge core_clk);
    reset_pin = 1'b0;
    wait (!dev_rst);
  endtask

  task automatic wait_map_idle;
    logic [31:0] none [$];
    host_access(8'h0B, 24'h000019, none, 0, 0, 1'b1);
  endtask

  // transaction cut by a device reset that ends with CS_N still low: SCK stops for the
  // reset and the host then clocks the rest of its nibbles
  bit cut_watch = 1'b0;
  int cut_writes = 0, cut_requests = 0, cut_driven = 0;
  logic cut_request;

  always @(negedge sck)
    if (cut_watch) begin
      if (dut.fifo_wr_en) cut_writes++;
      if (dut.read_req != cut_request) cut_requests++;
      if (io_tristate != 4'hF) cut_driven++;
    end

  task automatic cut_by_reset(input string what, input logic [3:0] nibbles [$], input int cut);
    logic [3:0] seen;
    cs_n = 1'b0;
    if (SELECT_SETUP > sck_low) #(SELECT_SETUP - sck_low);
    for (int k = 0; k < cut; k++) clock_nibble(nibbles[k], seen);

    reset_pin = 1'b1;
    #100;
    release_resets();
    wait_core(40);

    cut_writes = 0;
    cut_requests = 0;
    cut_driven = 0;
    cut_request = dut.read_req;
    cut_watch = 1'b1;
    for (int k = cut; k < nibbles.size(); k++) clock_nibble(nibbles[k], seen);
    #(SELECT_HOLD);
    cut_watch = 1'b0;
    cs_n = 1'b1;
    #(SELECT_HIGH);

    if (cut_writes) fail($sformatf("%s: %0d FIFO writes after the reset ended", what, cut_writes));
    if (cut_requests) fail($sformatf("%s: %0d read requests after the reset ended", what, cut_requests));
    if (cut_driven) fail($sformatf("%s: IO driven in %0d cycles after the reset ended", what, cut_driven));
  endtask

  // transaction cut by chip select, then a chip-select pulse with no SCK edge
  task automatic cut_by_select(input logic [3:0] nibbles [$]);
    logic [3:0] seen;
    cs_n = 1'b0;
    if (SELECT_SETUP > sck_low) #(SELECT_SETUP - sck_low);
    foreach (nibbles[k]) clock_nibble(nibbles[k], seen);
    #(SELECT_HOLD);
    cs_n = 1'b1;
    #(SELECT_HIGH);
    cs_n = 1'b0;
    #(SELECT_SETUP);
    cs_n = 1'b1;
    #(SELECT_HIGH);
    if (io_tristate != 4'hF) fail($sformatf("output enable %b after a chip-select pulse", ~io_tristate));
  endtask

  function automatic void push_word(inout logic [3:0] nibbles [$], input logic [31:0] word);
    for (int k = 7; k >= 0; k--) nibbles.push_back(word[4*k +: 4]);
  endfunction

  logic [31:0] word;
  logic [31:0] words [$];
  logic [31:0] list [$];
  logic [3:0] nibbles [$];
  int reads_before, commits_before;

  initial begin
    if ($value$plusargs("plant=%d", plant)) $display("planted mismatch %0d", plant);
    if ($value$plusargs("sck_high=%f", sck_high)) sck_low = SCK_PERIOD - sck_high;
    $display("SCK %0.1f ns high, %0.1f ns low", sck_high, sck_low);

    // io also gets a write outside host_access, because logic fed by a variable
    // that only a recursive task writes is not updated in Verilator 5.046. Chip
    // select is left that way on purpose, as in the top-level host model.
    io_in = '0;

    // first access in the first sck cycle after the device reset, with the core still in reset
    core_reset_request = 1'b1;
    #100;
    release_resets();
    read_word(24'h000000, word);
    expect_word("read as the device reset ends", word, NOT_READY_WORD);
    write_word(24'h000010, 32'h0000_1111);
    core_reset_request = 1'b0;
    wait_core(40);

    // after the core is ready the dropped write is flagged and nothing was applied
    read_word(24'h000000, word);
    expect_word("ID", word, plant == 1 ? 32'h4B4E_5642 : ID_WORD);
    read_word(24'h000006, word);
    expect_word("HOST_ERROR after a dropped write", word, 32'h0000_0001);
    read_word(24'h000010, word);
    expect_word("A_ON keeps its default", word, {16'd0, DEFAULT_A_ON});
    write_word(24'h000006, 32'h0000_001F);
    read_word(24'h000006, word);
    expect_word("HOST_ERROR cleared", word, 32'h0);

    // read that fails in the core reset and is cut in its data, then a read
    core_reset_request = 1'b1;
    wait_core(4);
    nibbles = {};
    push_word(nibbles, 32'h0B00_0000);
    nibbles = nibbles[0:7];
    for (int k = 0; k < 8 + 3; k++) nibbles.push_back(4'h0);
    cut_by_select(nibbles);
    core_reset_request = 1'b0;
    wait_core(40);
    read_words(24'h000000, 2, words);
    expect_word("ID after a failed read cut in its data", words[0], ID_WORD);
    expect_word("VERSION after a failed read cut in its data", words[1], 32'h0001_0001);

    // write cut in its second word, then a write burst
    nibbles = {};
    push_word(nibbles, 32'h0200_0010);
    nibbles = nibbles[0:7];
    push_word(nibbles, 32'd777);
    push_word(nibbles, 32'd888);
    cut_by_select(nibbles[0:2 + 6 + 8 + 5 - 1]);
    list = {32'd600, 32'd300};
    write_words(24'h000010, list);
    read_words(24'h000010, 2, words);
    expect_word("A_ON after a cut write", words[0], 32'd600);
    expect_word("A_OFF after a cut write", words[1], 32'd300);
    read_word(24'h000006, word);
    expect_word("HOST_ERROR after the cut transactions", word, 32'h0);

    // one word per command, writes then read-backs, as the top-level boot does
    list = {32'd600, 32'd300, 32'h13, 32'd40, 32'd355, 32'd800};
    foreach (list[k]) write_word(24'h000010 + 24'(k), list[k]);
    write_word(24'h000020, 32'd40);
    foreach (list[k]) begin
      read_word(24'h000010 + 24'(k), word);
      expect_word($sformatf("register %h read back", 24'h000010 + 24'(k)), word, list[k]);
    end
    read_word(24'h000020, word);
    expect_word("PORT_CONTROL 0 read back", word, 32'd40);
    write_word(24'h000020, {25'd0, DEFAULT_WINDOW});

    // burst write and burst read of the lane parameters
    list = {32'd1000, 32'd500, 32'h0000_0052, 32'd77, 32'd900, 32'd1999};
    write_words(24'h000010, list);
    read_words(24'h000010, 6, words);
    foreach (list[k]) expect_word($sformatf("parameter %0d", k), words[k], list[k]);
    if (params_next != {DEFAULT_REPORT_MIN, 16'd1000, 16'd500, 3'd2, 3'd5, 11'd77, 16'd900, 16'd1999})
      fail("params_next does not follow the registers");
    read_words(24'h000000, 3, words);
    expect_word("burst ID", words[0], ID_WORD);
    expect_word("burst VERSION", words[1], 32'h0001_0001);

    // burst cut by chip select three nibbles into its second word
    read_words(24'h000000, 3, words, 8 + 8 + 3);
    if (words.size() != 1) fail($sformatf("%0d whole words in a cut burst", words.size()));
    else expect_word("ID ahead of the cut", words[0], ID_WORD);
    read_word(24'h000001, word);
    expect_word("VERSION after the cut burst", word, 32'h0001_0001);
    write_word(24'h000028, 32'd100);
    wait_core(12);
    if (window_offset[1] != 7'd100 || window_offset[0] != DEFAULT_WINDOW) fail("window offset");

    // REPORT_MIN is stored within 1 to 16 and goes to the lane parameters
    read_word(24'h000016, word);
    expect_word("REPORT_MIN after reset", word, {27'd0, DEFAULT_REPORT_MIN});
    list = {32'd0, 32'd1, 32'd9, 32'd16, 32'd17, 32'd31, 32'hFFFF_FFE5, 32'h0000_0020, 32'd7};
    foreach (list[k]) begin
      logic [4:0] stored;
      stored = list[k][4:0] == 5'd0 ? 5'd1 : list[k][4:0] > 5'd16 ? 5'd16 : list[k][4:0];
      write_word(24'h000016, list[k]);
      read_word(24'h000016, word);
      expect_word($sformatf("REPORT_MIN after writing %h", list[k]), word, {27'd0, stored});
      if (params_next.report_min != stored) fail("params_next.report_min does not follow REPORT_MIN");
    end
    read_word(24'h000006, word);
    expect_word("HOST_ERROR after REPORT_MIN writes", word, 32'h0);

    // REPORT_STATUS follows the lanes' status, and the REPORT window reads every port and bank
    report_sequence = 12'hABC;
    report_busy = 1'b1;
    wait_core(4);
    read_word(24'h000009, word);
    expect_word("REPORT_STATUS busy", word, 32'h0001_0ABC);
    report_busy = 1'b0;
    report_ready = 1'b1;
    report_sequence = 12'h5A7;
    wait_core(4);
    read_word(24'h000009, word);
    expect_word("REPORT_STATUS ready", word, 32'h0002_05A7);
    read_words(24'h200000 + 24'h100 * 2 + 24'h80 + 24'd125, 6, words);
    for (int k = 0; k < 6; k++) begin
      int address;
      address = 24'h200000 + 24'h100 * 2 + 24'h80 + 125 + k;
      expect_word($sformatf("REPORT word at %h", address), words[k],
                  report_pattern((address >> 8) & 3, address & 8'hFF));
    end
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 2; b++) begin
        read_words(24'h200000 + 24'(24'h100 * p + 24'h80 * b), 2, words);
        expect_word($sformatf("REPORT port %0d bank %0d word 0", p, b), words[0], report_pattern(p, 128 * b));
        expect_word($sformatf("REPORT port %0d bank %0d word 1", p, b), words[1], report_pattern(p, 128 * b + 1));
      end
    read_word(24'h200400, word);
    expect_word("read past the REPORT window", word, 32'h0);
    write_word(24'h200105, 32'h1234_5678);
    read_word(24'h000006, word);
    expect_word("HOST_ERROR after a REPORT write", word, 32'h0000_0010);
    read_word(24'h200105, word);
    expect_word("REPORT word after a write", word, report_pattern(1, 5));
    write_word(24'h000006, 32'h0000_0010);
    write_word(24'h000016, {27'd0, DEFAULT_REPORT_MIN});

    // clear-on-read counters: one core read per word sent, none after a chip-select rise
    pulse_missing(5);
    pulse_stray(3);
    reads_before = core_reads;
    commits_before = commits;
    read_word(24'h000004, word);
    expect_word("STROBE_MISSING", word, 32'd5);
    wait_core(30);
    if (core_reads - reads_before != 2) fail($sformatf("%0d core reads for one word", core_reads - reads_before));
    read_word(24'h000005, word);
    expect_word("STROBE_STRAY after its prefetch", word, 32'd3);
    read_word(24'h000004, word);
    expect_word("STROBE_MISSING after its read", word, 32'd0);
    if (commits - commits_before != 3) fail($sformatf("%0d commits", commits - commits_before));

    pulse_missing(4);
    reads_before = core_reads;
    read_words(24'h000004, 1, words, 5);
    wait_core(40);
    if (core_reads - reads_before != 1) fail("a chip-select rise in the dummy cycles caused a second read");
    read_word(24'h000004, word);
    expect_word("STROBE_MISSING after an aborted read", word, 32'd4);
    read_word(24'h000004, word);
    expect_word("STROBE_MISSING cleared", word, 32'd0);

    // a count that arrives between the read and the next request is kept
    fork
      read_words(24'h000004, 2, words);
      begin
        wait_core(25);
        pulse_missing(1);
      end
    join
    read_word(24'h000004, word);
    if (words[0] + word != 32'd1) fail($sformatf("count during a read: %0d then %0d", words[0], word));

    // map write, read back from the inactive bank, commit, swap at the decision
    wait_map_idle();
    read_word(24'h00001A, word);
    expect_word("ACTIVE_COUNT after configuration", word, {4'd0, 12'd1900, 4'd0, 12'd1900});
    lanes_on = 1'b1;
    decisions_on = 1'b1;
    list = {32'h01, 32'h01, 32'h01};
    write_words(24'h100000 + 24'h10000 + 24'd500, list);
    for (int i = 500; i < 503; i++) map_model[1][!map_bank[1]][i] = 8'h01;
    read_words(24'h100000 + 24'h10000 + 24'd499, 5, words);
    expect_word("entry 499", words[0], {24'd0, default_entry(499)});
    expect_word("entry 500", words[1], 32'h01);
    expect_word("entry 503", words[4], {24'd0, default_entry(503)});
    read_word(24'h00001B, word);
    expect_word("inactive count after writes", word, {4'd0, 12'd1897, 4'd0, 12'd1900});

    // commit in mid-symbol while the lanes read, then a second commit before the decision
    @(posedge decision);
    wait_core(2000);
    write_word(24'h000018, 32'h2);
    write_word(24'h100000 + 24'h10000 + 24'd503, 32'h00);
    map_model[1][!map_bank[1]][503] = 8'h00;
    write_word(24'h000018, 32'h2);
    read_word(24'h000019, word);
    expect_word("MAP_STATUS pending", word, 32'h0000_0002);
    @(posedge decision);
    wait_core(8);
    if (map_bank[1] != 1'b1 || map_active[1] != 12'd1896) fail("port 1 did not swap with its count");
    if (map_bank[0] != 1'b0) fail("port 0 swapped without a commit");

    // writes and commits during the copy are refused and counted
    write_word(24'h100000 + 24'h10000 + 24'd10, 32'h02);
    write_word(24'h000018, 32'h2);
    read_word(24'h100000 + 24'h10000 + 24'd10, word);
    expect_word("map entry of a port in its copy", word, NOT_READY_WORD);
    read_word(24'h100000 + 24'd10, word);
    expect_word("map entry of a port not copying", word, {24'd0, default_entry(10)});
    read_word(24'h000006, word);
    expect_word("HOST_ERROR refused write and commit", word, 32'h0000_000C);
    read_word(24'h00001E, word);
    expect_word("MAP_REFUSED", word, 32'd2);
    wait_map_idle();
    read_words(24'h100000 + 24'h10000 + 24'd500, 4, words);
    expect_word("copied entry 500", words[0], 32'h01);
    expect_word("copied entry 503", words[3], 32'h00);
    read_word(24'h00001B, word);
    expect_word("counts after the copy", word, {4'd0, 12'd1896, 4'd0, 12'd1896});
    write_word(24'h000006, 32'h1C);

    // lanes keep reading through two more symbols
    repeat (2) @(posedge decision);
    wait_core(3000);

    // core reset in the middle of a map write burst, write pointer far from zero
    list = {};
    for (int k = 0; k < 21; k++) list.push_back(32'(k));
    write_words(24'h000040, list);
    fork
      begin
        list = {};
        for (int k = 0; k < 12; k++) list.push_back(32'h02);
        write_words(24'h100000 + 24'h20000 + 24'd600, list);
      end
      begin
        #(SCK_PERIOD * 30);
        core_reset_request = 1'b1;
      end
    join
    read_word(24'h000000, word);
    expect_word("read while the core is in reset", word, NOT_READY_WORD);
    wait_core(5);
    core_reset_request = 1'b0;

    // access in the first sck cycle after the core reset ends
    @(negedge core_rst);
    read_word(24'h000000, word);
    if (word !== ID_WORD && word !== NOT_READY_WORD) fail($sformatf("first read after core reset %h", word));
    wait_core(20);
    read_word(24'h000010, word);
    expect_word("A_ON back to its default", word, {16'd0, DEFAULT_A_ON});
    read_word(24'h000006, word);
    expect_word("HOST_ERROR after writes dropped in the core reset, nothing replayed", word, 32'h1);
    read_word(24'h00001E, word);
    expect_word("MAP_REFUSED after the core reset", word, 32'd0);

    // the copy at the end of the core reset discards uncommitted entries
    wait_map_idle();
    read_words(24'h100000 + 24'h20000 + 24'd598, 16, words);
    for (int k = 0; k < 16; k++)
      expect_word($sformatf("port 2 entry %0d", 598 + k), words[k], {24'd0, default_entry(598 + k)});

    // core reset while a read waits in its dummy cycles
    wait_map_idle();
    write_word(24'h000006, 32'h1F);
    fork
      read_word(24'h000000, word);
      begin
        #(SCK_PERIOD * 8 + 2.0);
        core_reset_request = 1'b1;
        wait_core(20);
        core_reset_request = 1'b0;
      end
    join
    expect_word("read with the core reset in its dummy cycles", word, NOT_READY_WORD);
    wait_core(20);
    read_word(24'h000006, word);
    expect_word("HOST_ERROR after a late read", word, 32'h2);
    read_words(24'h000000, 2, words);
    expect_word("ID after the late read", words[0], ID_WORD);
    expect_word("VERSION after the late read", words[1], 32'h0001_0001);

    // device reset in a read's dummy cycles, then in a map write burst
    outputs_expected = 1'b0;
    fork
      read_word(24'h000001, word);
      begin
        #(SCK_PERIOD * 10);
        reset_pin = 1'b1;
        #100;
        reset_pin = 1'b0;
      end
    join
    if (io_tristate != 4'hF) fail("outputs enabled after a device reset");
    outputs_expected = 1'b1;
    wait_core(40);
    wait_map_idle();
    fork
      begin
        list = {};
        for (int k = 0; k < 8; k++) list.push_back(32'h02);
        write_words(24'h100000 + 24'h30000 + 24'd20, list);
      end
      begin
        #(SCK_PERIOD * 20);
        reset_pin = 1'b1;
      end
    join
    lanes_on = 1'b0;
    #200;

    // access in the first sck cycle after the device reset ends
    release_resets();
    read_word(24'h000000, word);
    expect_word("read in the first cycle after the device reset", word, NOT_READY_WORD);
    wait_core(40);
    read_word(24'h000000, word);
    expect_word("ID after the device reset", word, ID_WORD);
    read_word(24'h000006, word);
    expect_word("HOST_ERROR after the device reset", word, 32'h0);
    wait_map_idle();
    read_words(24'h100000 + 24'h30000 + 24'd18, 12, words);
    for (int k = 0; k < 12; k++)
      expect_word($sformatf("port 3 entry %0d after the device reset", 18 + k), words[k],
                  {24'd0, default_entry(18 + k)});

    // device reset ending in a write burst, whose later words would form a write of A_ON
    nibbles = {};
    push_word(nibbles, 32'h0213_0014);
    nibbles = nibbles[0:7];
    push_word(nibbles, 32'h0000_0002);
    for (int k = 0; k < 3; k++) begin
      push_word(nibbles, 32'h0200_0010);
      push_word(nibbles, 32'h0000_0123);
    end
    cut_by_reset("write cut by a device reset", nibbles, 2 + 6 + 8);
    read_word(24'h000010, word);
    expect_word("A_ON after a write cut by a device reset", word, {16'd0, DEFAULT_A_ON});
    write_word(24'h000011, 32'd321);
    read_word(24'h000011, word);
    expect_word("A_OFF written after the cut write", word, 32'd321);
    read_word(24'h000006, word);
    expect_word("HOST_ERROR after the cut write", word, 32'h0);

    // device reset ending in a read's address, whose last nibbles would form a read of ID
    nibbles = {};
    push_word(nibbles, 32'h0B00_0B00);
    nibbles = nibbles[0:7];
    for (int k = 0; k < 16; k++) nibbles.push_back(4'h0);
    cut_by_reset("read cut in its address", nibbles, 2 + 2);
    read_words(24'h000000, 2, words);
    expect_word("ID after a read cut in its address", words[0], ID_WORD);
    expect_word("VERSION after a read cut in its address", words[1], 32'h0001_0001);

    // device reset ending in a read's data, with the pins driven when it starts
    nibbles = {};
    push_word(nibbles, 32'h0B00_0000);
    nibbles = nibbles[0:7];
    for (int k = 0; k < 8 + 8 * 3; k++) nibbles.push_back(4'h0);
    cut_by_reset("read cut in its data", nibbles, 2 + 6 + 8 + 4);
    read_word(24'h000001, word);
    expect_word("VERSION after a read cut in its data", word, 32'h0001_0001);
    read_word(24'h000006, word);
    expect_word("HOST_ERROR after the cut reads", word, 32'h0);

    $display("core reads %0d, commits %0d, lane reads checked %0d", core_reads, commits, lane_checks);
    if (lane_checks < 4 * 2048) fail("too few lane reads");
    $display("host read timing: %s", read_timing_summary());
    if (read_samples == 0) fail("no read nibble was timed");
    if (read_violations) fail($sformatf("host read timing, %0d nibbles: %s", read_violations, read_violation_first));
    if (errors == 0) $display("PASS host");
    else $display("FAIL host, %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    fail("time-out");
    $finish;
  end

endmodule
