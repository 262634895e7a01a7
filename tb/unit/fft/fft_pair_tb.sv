module fft_pair_tb #(
  parameter int FRAMES = 24
);

  localparam int SIZE        = 2048;
  localparam int PERIOD      = 4608;
  localparam int READ_A      = 2720;
  localparam int READ_B      = 4768;
  localparam int LATENCY     = 2085;
  localparam int LATENCY_MAX = 2096;
  localparam int SYMBOLS     = FRAMES / 2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic        start_a, start_b, bank_a, bank_b;
  logic [10:0] raddr;
  logic [27:0] rdata_a, rdata_b, read_a, read_b;
  logic [1:0]  rb_we;
  logic [11:0] rb_addr;
  logic [35:0] rb_data;
  logic        schedule_error;

  fft_pair dut (
    .clk, .rst, .start_a, .start_b, .bank_a, .bank_b, .raddr, .rdata_a, .rdata_b,
    .rb_we, .rb_addr, .rb_data, .schedule_error
  );

  logic [27:0] frames_in [FRAMES * SIZE];
  logic [35:0] expected [FRAMES * SIZE];

  string vectors;
  int    period;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/fft/unit/vectors";
    if (!$value$plusargs("period=%d", period)) period = PERIOD;
    $readmemh({vectors, "/input.mem"}, frames_in);
    $readmemh({vectors, "/expected.mem"}, expected);
  end

  // schedule, counted from the strobe of symbol 0
  int cycle = 0;
  int symbol_a = 0, symbol_b = 0;
  logic schedule_on = 1'b0;
  logic checking = 1'b1;
  logic force_a = 1'b0, force_b = 1'b0;

  // symbol n reads port A from cycle n * period + READ_A and port B from n * period + READ_B
  int  offset_a, offset_b;
  bit  due_a, due_b;

  assign offset_a = cycle - (READ_A - 1);
  assign offset_b = cycle - (READ_B - 1);
  assign due_a    = schedule_on && offset_a >= 0 && offset_a % period == 0 && offset_a / period < SYMBOLS;
  assign due_b    = schedule_on && offset_b >= 0 && offset_b % period == 0 && offset_b / period < SYMBOLS;
  assign start_a  = force_a || due_a;
  assign start_b  = force_b || due_b;
  assign bank_a   = due_a && offset_a / period % 2 == 1;
  assign bank_b   = due_b && offset_b / period % 2 == 1;

  // symbol buffers, each port showing its own frame whichever port is read
  always @(posedge clk) begin
    cycle <= schedule_on ? cycle + 1 : 0;
    if (due_a) symbol_a <= offset_a / period;
    if (due_b) symbol_b <= offset_b / period;
    read_a  <= frames_in[(2 * symbol_a) * SIZE + int'(raddr)];
    read_b  <= frames_in[(2 * symbol_b + 1) * SIZE + int'(raddr)];
    rdata_a <= read_a;
    rdata_b <= read_b;
  end

  // reorder writes against the model
  int errors = 0;
  int written [2] = '{0, 0};
  int taken_at [FRAMES];
  int latency_seen = -1;

  function automatic logic [10:0] bitrev11(input logic [10:0] value);
    for (int i = 0; i < 11; i++) bitrev11[i] = value[10 - i];
  endfunction

  int          port, frame, position;
  logic [11:0] address;

  always_comb begin
    port     = rb_we[1] ? 1 : 0;
    frame    = 2 * (written[port] / SIZE) + port;
    position = written[port] % SIZE;
    address  = {frame[1], bitrev11(11'(position))};
  end

  always @(posedge clk) begin
    if (due_a) taken_at[2 * (offset_a / period)] <= cycle + 2;
    if (due_b) taken_at[2 * (offset_b / period) + 1] <= cycle + 2;

    if (!rst && (^{rb_we, schedule_error, raddr}) === 1'bx) begin
      errors <= errors + 1;
      $display("cycle %0d: unknown control output, rb_we %b schedule_error %b raddr %h", cycle, rb_we, schedule_error, raddr);
    end

    if (checking && rb_we != 2'b00) begin
      if (rb_we == 2'b11 || frame >= FRAMES) begin
        errors <= errors + 1;
        $display("cycle %0d: unexpected write, rb_we %b, frame %0d", cycle, rb_we, frame);
      end else begin
        if (position == 0) begin
          if (latency_seen < 0) latency_seen <= cycle - taken_at[frame];
          if (cycle - taken_at[frame] != LATENCY) begin
            errors <= errors + 1;
            $display("frame %0d: latency %0d, expected %0d", frame, cycle - taken_at[frame], LATENCY);
          end
        end
        if (rb_addr !== address || rb_data !== expected[frame * SIZE + position]) begin
          errors <= errors + 1;
          if (errors < 10)
            $display("frame %0d position %0d: address %h data %h, expected %h %h", frame, position,
                     rb_addr, rb_data, address, expected[frame * SIZE + position]);
        end
      end
      written[port] <= written[port] + 1;
    end
  end

  // run
  int failures = 0;

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    schedule_on = 1'b1;

    repeat (SYMBOLS * period + READ_B + SIZE + LATENCY_MAX + 8) @(negedge clk);
    if (written[0] != SYMBOLS * SIZE || written[1] != SYMBOLS * SIZE) begin
      failures = failures + 1;
      $display("writes: port A %0d, port B %0d, expected %0d each", written[0], written[1], SYMBOLS * SIZE);
    end
    if (schedule_error) begin
      failures = failures + 1;
      $display("schedule_error set by the normal schedule");
    end
    if (latency_seen != LATENCY || latency_seen > LATENCY_MAX) begin
      failures = failures + 1;
      $display("latency %0d", latency_seen);
    end

    // a start while a frame is being read
    schedule_on = 1'b0;
    checking = 1'b0;
    @(negedge clk) force_a = 1'b1;
    @(negedge clk) force_a = 1'b0;
    repeat (100) @(negedge clk);
    if (schedule_error) begin
      failures = failures + 1;
      $display("schedule_error set without a collision");
    end
    force_b = 1'b1;
    @(negedge clk) force_b = 1'b0;
    @(negedge clk);
    if (!schedule_error) begin
      failures = failures + 1;
      $display("schedule_error not set by a start during a read");
    end

    // sticky until reset, and clear after it
    repeat (3000) @(negedge clk);
    if (!schedule_error) begin
      failures = failures + 1;
      $display("schedule_error not sticky");
    end
    rst = 1'b1;
    @(negedge clk) rst = 1'b0;
    @(negedge clk);
    if (schedule_error) begin
      failures = failures + 1;
      $display("schedule_error not cleared by reset");
    end

    // both starts at once
    force_a = 1'b1;
    force_b = 1'b1;
    @(negedge clk) begin
      force_a = 1'b0;
      force_b = 1'b0;
    end
    @(negedge clk);
    if (!schedule_error) begin
      failures = failures + 1;
      $display("schedule_error not set by simultaneous starts");
    end

    $display("fft_pair: %0d frames every %0d cycles, latency %0d cycles, %0d mismatches, %0d other failures",
             FRAMES, period, latency_seen, errors, failures);
    if (errors != 0 || failures != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
