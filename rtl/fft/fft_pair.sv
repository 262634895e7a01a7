module fft_pair #(
  parameter TWIDDLE_FILE = "rtl/tables/twiddle.mem"
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start_a,
  input  logic        start_b,
  input  logic        bank_a,
  input  logic        bank_b,
  output logic [10:0] raddr,
  input  logic [27:0] rdata_a,
  input  logic [27:0] rdata_b,
  output logic [1:0]  rb_we,
  output logic [11:0] rb_addr,
  output logic [35:0] rb_data,
  output logic        schedule_error
);

  // buffer read, one frame of 2048 addresses per start
  logic reading, read_port, read_bank;
  logic start_q;

  wire start = start_a || start_b;
  wire busy  = reading && raddr != 11'd2047;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading        <= 1'b0;
      raddr          <= '0;
      schedule_error <= 1'b0;
    end else begin
      if ((start && busy) || (start_a && start_b)) schedule_error <= 1'b1;
      if (start) begin
        reading   <= 1'b1;
        raddr     <= '0;
        read_port <= !start_a;
        read_bank <= start_a ? bank_a : bank_b;
      end else if (reading) begin
        reading <= raddr != 11'd2047;
        raddr   <= raddr + 1'b1;
      end
    end
  end

  // input sample, zero between frames; the buffer answers two cycles after its address
  logic                reading_q, taking, take_port_q, take_port;
  logic                start_q2, mark_input;
  logic [1:0]          tag_q, tag_input;
  logic signed [13:0]  input_re, input_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q    <= 1'b0;
      start_q2   <= 1'b0;
      reading_q  <= 1'b0;
      taking     <= 1'b0;
      mark_input <= 1'b0;
    end else begin
      start_q    <= start;
      start_q2   <= start_q;
      reading_q  <= reading;
      taking     <= reading_q;
      mark_input <= start_q2;
    end
    take_port_q <= read_port;
    take_port   <= take_port_q;
    tag_q       <= {read_port, read_bank};
    tag_input   <= tag_q;
    if (!taking) {input_re, input_im} <= '0;
    else if (take_port) {input_re, input_im} <= rdata_b;
    else {input_re, input_im} <= rdata_a;
  end

  // stage pair 1
  logic               mark1, mark2, lead2, mark_t1;
  logic [1:0]         tag1, tag2, tag_t1;
  logic signed [14:0] re1, im1;
  logic signed [15:0] re2, im2, re_t1, im_t1;
  logic [10:0]        rom_addr1, rom_addr2;
  logic [35:0]        rom_data1, rom_data2;

  fft_butterfly #(.DELAY(1024), .ROTATE(1), .IN_WIDTH(14), .OUT_WIDTH(15), .SHIFT(0)) stage1 (
    .clk, .rst, .mark_in(mark_input), .tag_in(tag_input), .in_re(input_re), .in_im(input_im),
    .mark_out(mark1), .mark_lead(), .tag_out(tag1), .out_re(re1), .out_im(im1)
  );

  fft_butterfly #(.DELAY(512), .IN_WIDTH(15), .OUT_WIDTH(16), .SHIFT(0), .LEAD(3)) stage2 (
    .clk, .rst, .mark_in(mark1), .tag_in(tag1), .in_re(re1), .in_im(im1),
    .mark_out(mark2), .mark_lead(lead2), .tag_out(tag2), .out_re(re2), .out_im(im2)
  );

  fft_twiddle #(.BLOCK(2048), .IN_WIDTH(16), .OUT_WIDTH(16), .ADDR_REG(1)) twiddle1 (
    .clk, .rst, .mark_lead(lead2), .mark_in(mark2), .tag_in(tag2), .in_re(re2), .in_im(im2),
    .rom_addr(rom_addr1), .rom_data(rom_data1),
    .mark_out(mark_t1), .tag_out(tag_t1), .out_re(re_t1), .out_im(im_t1)
  );

  // stage pair 2, sharing the block ROM with pair 1
  logic               mark3, mark4, lead4, mark_t2;
  logic [1:0]         tag3, tag4, tag_t2;
  logic signed [16:0] re3, im3;
  logic signed [17:0] re4, im4, re_t2, im_t2;

  fft_twiddle_rom #(.TWIDDLE_FILE(TWIDDLE_FILE)) rom12 (
    .clk, .addr_a(rom_addr1), .addr_b(rom_addr2), .data_a(rom_data1), .data_b(rom_data2)
  );

  fft_butterfly #(.DELAY(256), .ROTATE(1), .IN_WIDTH(16), .OUT_WIDTH(17), .SHIFT(0)) stage3 (
    .clk, .rst, .mark_in(mark_t1), .tag_in(tag_t1), .in_re(re_t1), .in_im(im_t1),
    .mark_out(mark3), .mark_lead(), .tag_out(tag3), .out_re(re3), .out_im(im3)
  );

  fft_butterfly #(.DELAY(128), .IN_WIDTH(17), .OUT_WIDTH(18), .SHIFT(0), .LEAD(3)) stage4 (
    .clk, .rst, .mark_in(mark3), .tag_in(tag3), .in_re(re3), .in_im(im3),
    .mark_out(mark4), .mark_lead(lead4), .tag_out(tag4), .out_re(re4), .out_im(im4)
  );

  fft_twiddle #(.BLOCK(512), .IN_WIDTH(18), .OUT_WIDTH(18), .ADDR_REG(1)) twiddle2 (
    .clk, .rst, .mark_lead(lead4), .mark_in(mark4), .tag_in(tag4), .in_re(re4), .in_im(im4),
    .rom_addr(rom_addr2), .rom_data(rom_data2),
    .mark_out(mark_t2), .tag_out(tag_t2), .out_re(re_t2), .out_im(im_t2)
  );

  // stage pairs 3 to 5, pairs 3 and 4 sharing a second block ROM
  logic               mark5, mark6, lead6, mark_t3;
  logic               mark7, mark8, lead8, mark_t4;
  logic               mark9, mark10, lead10, mark_t5, mark11;
  logic [1:0]         tag5, tag6, tag_t3, tag7, tag8, tag_t4, tag9, tag10, tag_t5, tag11;
  logic signed [17:0] re5, im5, re6, im6, re_t3, im_t3;
  logic signed [17:0] re7, im7, re8, im8, re_t4, im_t4;
  logic signed [17:0] re9, im9, re10, im10, re_t5, im_t5, re11, im11;
  logic [10:0]        rom_addr3, rom_addr4, rom_addr5;
  logic [35:0]        rom_data3, rom_data4, rom_data5;

  fft_butterfly #(.DELAY(64), .ROTATE(1), .IN_WIDTH(18), .OUT_WIDTH(18), .SHIFT(1)) stage5 (
    .clk, .rst, .mark_in(mark_t2), .tag_in(tag_t2), .in_re(re_t2), .in_im(im_t2),
    .mark_out(mark5), .mark_lead(), .tag_out(tag5), .out_re(re5), .out_im(im5)
  );

  fft_butterfly #(.DELAY(32), .IN_WIDTH(18), .OUT_WIDTH(18), .SHIFT(1), .LEAD(3)) stage6 (
    .clk, .rst, .mark_in(mark5), .tag_in(tag5), .in_re(re5), .in_im(im5),
    .mark_out(mark6), .mark_lead(lead6), .tag_out(tag6), .out_re(re6), .out_im(im6)
  );

  fft_twiddle_rom #(.TWIDDLE_FILE(TWIDDLE_FILE)) rom34 (
    .clk, .addr_a(rom_addr3), .addr_b(rom_addr4), .data_a(rom_data3), .data_b(rom_data4)
  );

  fft_twiddle #(.BLOCK(128), .IN_WIDTH(18), .OUT_WIDTH(18), .ADDR_REG(1)) twiddle3 (
    .clk, .rst, .mark_lead(lead6), .mark_in(mark6), .tag_in(tag6), .in_re(re6), .in_im(im6),
    .rom_addr(rom_addr3), .rom_data(rom_data3),
    .mark_out(mark_t3), .tag_out(tag_t3), .out_re(re_t3), .out_im(im_t3)
  );

  fft_butterfly #(.DELAY(16), .ROTATE(1), .IN_WIDTH(18), .OUT_WIDTH(18), .SHIFT(1)) stage7 (
    .clk, .rst, .mark_in(mark_t3), .tag_in(tag_t3), .in_re(re_t3), .in_im(im_t3),
    .mark_out(mark7), .mark_lead(), .tag_out(tag7), .out_re(re7), .out_im(im7)
  );

  fft_butterfly #(.DELAY(8), .IN_WIDTH(18), .OUT_WIDTH(18), .SHIFT(1), .LEAD(3)) stage8 (
    .clk, .rst, .mark_in(mark7), .tag_in(tag7), .in_re(re7), .in_im(im7),
    .mark_out(mark8), .mark_lead(lead8), .tag_out(tag8), .out_re(re8), .out_im(im8)
  );

  fft_twiddle #(.BLOCK(32), .IN_WIDTH(18), .OUT_WIDTH(18), .ADDR_REG(1)) twiddle4 (
    .clk, .rst, .mark_lead(lead8), .mark_in(mark8), .tag_in(tag8), .in_re(re8), .in_im(im8),
    .rom_addr(rom_addr4), .rom_data(rom_data4),
    .mark_out(mark_t4), .tag_out(tag_t4), .out_re(re_t4), .out_im(im_t4)
  );

  fft_butterfly #(.DELAY(4), .ROTATE(1), .IN_WIDTH(18), .OUT_WIDTH(18), .SHIFT(1)) stage9 (
    .clk, .rst, .mark_in(mark_t4), .tag_in(tag_t4), .in_re(re_t4), .in_im(im_t4),
    .mark_out(mark9), .mark_lead(), .tag_out(tag9), .out_re(re9), .out_im(im9)
  );

  // the last twiddle is looked up one cycle ahead only, because stage 10 is two samples deep
  fft_butterfly #(.DELAY(2), .IN_WIDTH(18), .OUT_WIDTH(18), .SHIFT(1), .LEAD(1)) stage10 (
    .clk, .rst, .mark_in(mark9), .tag_in(tag9), .in_re(re9), .in_im(im9),
    .mark_out(mark10), .mark_lead(lead10), .tag_out(tag10), .out_re(re10), .out_im(im10)
  );

  fft_twiddle_lut #(.TWIDDLE_FILE(TWIDDLE_FILE)) rom5 (.clk, .addr(rom_addr5), .data(rom_data5));

  fft_twiddle #(.BLOCK(8), .IN_WIDTH(18), .OUT_WIDTH(18), .ADDR_REG(0)) twiddle5 (
    .clk, .rst, .mark_lead(lead10), .mark_in(mark10), .tag_in(tag10), .in_re(re10), .in_im(im10),
    .rom_addr(rom_addr5), .rom_data(rom_data5),
    .mark_out(mark_t5), .tag_out(tag_t5), .out_re(re_t5), .out_im(im_t5)
  );

  fft_butterfly #(.DELAY(1), .IN_WIDTH(18), .OUT_WIDTH(18), .SHIFT(1)) stage11 (
    .clk, .rst, .mark_in(mark_t5), .tag_in(tag_t5), .in_re(re_t5), .in_im(im_t5),
    .mark_out(mark11), .mark_lead(), .tag_out(tag11), .out_re(re11), .out_im(im11)
  );

  // reorder write, bin bitrev11(t) at output position t
  logic [10:0] out_count;
  logic        out_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_we     <= '0;
      out_count <= '0;
      out_bank  <= 1'b0;
    end else if (mark11) begin
      rb_we     <= tag11[1] ? 2'b10 : 2'b01;
      out_count <= '0;
      out_bank  <= tag11[0];
    end else if (rb_we != '0) begin
      if (out_count == 11'd2047) rb_we <= '0;
      out_count <= out_count + 1'b1;
    end
  end

  always_comb begin
    for (int i = 0; i < 11; i++) rb_addr[i] = out_count[10-i];
    rb_addr[11] = out_bank;
  end

  assign rb_data = {re11, im11};

endmodule
