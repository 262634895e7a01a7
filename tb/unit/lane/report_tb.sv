// range coder cases from report_vectors.py: every RAM write in order, then the whole bank
// read back through the core port
`timescale 1ns / 1ps
module report_tb;

  localparam int SIZE = 2048;

  logic        lane_clk = 1'b0, core_clk = 1'b0, lane_rst = 1'b1;
  logic        report = 1'b0, live = 1'b0, last = 1'b0, impaired = 1'b0, flag = 1'b0;
  logic [11:0] sequence_number = '0;
  logic [4:0]  covered = '0, count = '0;
  logic [10:0] index = '0;
  logic [15:0] power = '0;
  logic [7:0]  read_address = '0;
  logic [3:0]  written;
  logic [3:0][31:0] read_data;

  always #6.5104167 lane_clk = ~lane_clk;
  always #4.8828125 core_clk = ~core_clk;

  for (genvar p = 0; p < 4; p++) begin : g_port
    lane_report #(.PORT(2'(p))) dut (
      .lane_clk, .lane_rst, .report, .sequence_number, .covered,
      .live, .last, .index, .impaired, .count, .flag, .power, .written(written[p]),
      .core_clk, .read_address, .read_data(read_data[p])
    );
  end

  logic [31:0] expected [256];
  logic [31:0] bank_shadow [4][256];
  logic [8:0]  write_address [4];
  logic [31:0] write_data [4];
  logic [3:0]  write_enable;
  int          words_left [4];
  int          next_word [4];
  int          errors = 0, checked = 0, count_of_words = 0;
  int          plant = 0;

  assign write_enable = {g_port[3].dut.write_enable, g_port[2].dut.write_enable,
                         g_port[1].dut.write_enable, g_port[0].dut.write_enable};
  assign write_address[0] = g_port[0].dut.write_address;
  assign write_address[1] = g_port[1].dut.write_address;
  assign write_address[2] = g_port[2].dut.write_address;
  assign write_address[3] = g_port[3].dut.write_address;
  assign write_data[0] = g_port[0].dut.write_data;
  assign write_data[1] = g_port[1].dut.write_data;
  assign write_data[2] = g_port[2].dut.write_data;
  assign write_data[3] = g_port[3].dut.write_data;

  // entries in order, then header words 0 and 1
  function automatic int word_at(input int position, input int total);
    return position < total - 2 ? position + 2 : position - (total - 2);
  endfunction

  logic bank;

  always @(posedge lane_clk)
    for (int p = 0; p < 4; p++)
      if (write_enable[p]) begin
        int w;
        logic [31:0] want;
        if (words_left[p] == 0) begin
          $display("port %0d: unexpected write %03x %08x", p, write_address[p], write_data[p]);
          errors++;
        end else begin
          w = word_at(next_word[p], count_of_words);
          want = expected[w];
          if (w == 0) want[17:16] = 2'(p);
          if (write_address[p] != {1'b0, bank, 7'(w)} || write_data[p] != want) begin
            if (errors < 10)
              $display("port %0d: write %03x %08x, model %03x %08x", p, write_address[p], write_data[p],
                       {1'b0, bank, 7'(w)}, want);
            errors++;
          end
          bank_shadow[p][{bank, 7'(w)}] = want;
          next_word[p]++;
          words_left[p]--;
          checked++;
        end
      end

  integer fd;
  int     cases, report_min, number, covered_value, port_of_case;
  logic [21:0] value [SIZE];
  string  path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) path = "report_vectors.txt";
    void'($value$plusargs("plant=%d", plant));
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 256; a++) bank_shadow[p][a] = '0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("cannot open %s", path);
      $finish;
    end
    void'($fscanf(fd, "%d", cases));

    repeat (4) @(posedge lane_clk);
    lane_rst <= 1'b0;

    for (int c = 0; c < cases; c++) begin
      void'($fscanf(fd, "%d %d %d %d %d", report_min, number, covered_value, port_of_case, count_of_words));
      for (int i = 0; i < SIZE; i++) void'($fscanf(fd, "%h", value[i]));
      for (int w = 0; w < count_of_words; w++) void'($fscanf(fd, "%h", expected[w]));
      if (plant == 1 && c == 2) expected[count_of_words - 1] ^= 32'h1;
      bank = number[0];
      for (int p = 0; p < 4; p++) begin
        words_left[p] = count_of_words;
        next_word[p]  = 0;
      end

      // one sweep in index order
      @(posedge lane_clk);
      report          <= 1'b1;
      sequence_number <= 12'(number);
      covered         <= 5'(covered_value);
      for (int i = 0; i < SIZE; i++) begin
        live     <= 1'b1;
        last     <= i == SIZE - 1;
        index    <= 11'(i);
        count    <= value[i][4:0];
        impaired <= value[i][4:0] >= 5'(report_min);
        flag     <= value[i][5];
        power    <= value[i][21:6];
        @(posedge lane_clk);
      end
      live <= 1'b0;
      last <= 1'b0;
      wait (written[0]);
      @(posedge lane_clk);
      report <= 1'b0;

      for (int p = 0; p < 4; p++)
        if (words_left[p] != 0) begin
          $display("case %0d port %0d: %0d words not written", c, p, words_left[p]);
          errors++;
        end

      // the bank as the host reads it, two core cycles after the address
      for (int w = 0; w < 128; w++) begin
        @(posedge core_clk) read_address <= {bank, 7'(w)};
        repeat (2) @(posedge core_clk);
        #1;
        for (int p = 0; p < 4; p++)
          if (read_data[p] !== bank_shadow[p][{bank, 7'(w)}]) begin
            if (errors < 10)
              $display("case %0d port %0d: read %02x %08x, expected %08x", c, p, {bank, 7'(w)}, read_data[p],
                       bank_shadow[p][{bank, 7'(w)}]);
            errors++;
          end
      end
      $display("case %0d: %0d words, found %0d", c, count_of_words, expected[1][10:0]);
      repeat (20) @(posedge lane_clk);
    end

    $display("report words checked %0d, errors %0d", checked, errors);
    $display("%s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
