module symbol_window
  import kinvara_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        locked,
  input  logic        sample_valid,
  input  logic [27:0] sample,
  input  logic        framing_error,

  input  logic        symbol_strobe,
  input  logic [6:0]  window_offset,
  input  logic [10:0] buffer_raddr,
  output logic [27:0] buffer_rdata,
  output logic        window_clean
);

  // every input is registered once on entry, so that no path runs from the deframer at
  // the port's edge of the die through the window logic in one cycle. the strobe and
  // the offset are delayed with the samples, which keeps the sample count of each
  // symbol exactly as it would be without the stage.
  logic        in_valid;
  logic [27:0] in_sample;
  logic        in_framing_error;
  logic        in_locked;
  logic        in_strobe;
  logic [6:0]  in_offset;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_valid         <= 1'b0;
      in_framing_error <= 1'b0;
      in_locked        <= 1'b0;
      in_strobe        <= 1'b0;
    end else begin
      in_valid         <= sample_valid;
      in_framing_error <= framing_error;
      in_locked        <= locked;
      in_strobe        <= symbol_strobe;
    end

  always_ff @(posedge clk) begin
    in_sample <= sample;
    in_offset <= window_offset;
  end

  // sample count from the strobe, held as the index of the next sample
  logic        strobe_pending;
  logic        count_valid;
  logic [11:0] next_index;
  logic [8:0]  window_start;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      strobe_pending <= 1'b0;
      count_valid    <= 1'b0;
      next_index     <= '1;
      window_start   <= 9'(WINDOW_BASE + DEFAULT_WINDOW);
    end else begin
      if (in_valid) begin
        strobe_pending <= 1'b0;
        if (strobe_pending)       next_index <= 12'd1;
        else if (next_index != '1) next_index <= next_index + 1'b1;
      end
      if (in_strobe) begin
        strobe_pending <= 1'b1;
        count_valid    <= in_locked;
        window_start   <= 9'(WINDOW_BASE) + 9'(in_offset);
      end else if (!in_locked) begin
        count_valid <= 1'b0;
      end
    end

  // sample gap. a stop of the forwarded clock for whole framing periods passes the
  // framing check and the clock-present check, so a locked port that delivers no sample
  // for GAP_CYCLES core cycles spoils the symbol whose count or window it falls in.
  localparam int GAP_CYCLES = 8;

  logic [2:0] quiet;
  logic       gap;
  logic       count_gap;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      quiet     <= '0;
      gap       <= 1'b0;
      count_gap <= 1'b0;
    end else begin
      if (in_valid || !in_locked)            quiet <= '0;
      else if (quiet != 3'(GAP_CYCLES - 1)) quiet <= quiet + 1'b1;
      gap       <= !in_valid && quiet == 3'(GAP_CYCLES - 1);
      count_gap <= in_strobe ? gap : count_gap || gap;
    end

  // window writes, carried past the next strobe when the window ends in its prefix.
  // the write is decided in one stage and registered again before the block ram, so
  // the ram may sit by the fft that reads it. the clean flag is set a cycle late from
  // registered terms, because the scheduler pulls its flop away from the window logic.
  logic        decide_enable;
  logic [10:0] decide_address;
  logic [27:0] decide_data;
  logic        write_enable;
  logic [10:0] write_address;
  logic [27:0] write_data;
  logic        window_open;
  logic [10:0] window_count;
  logic        first_sample;
  logic        clean_start, clean_sample, clean_lost;

  assign first_sample = in_valid && count_valid && !strobe_pending && next_index == 12'(window_start);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      window_open    <= 1'b0;
      window_count   <= '0;
      decide_enable  <= 1'b0;
      decide_address <= '0;
      write_enable   <= 1'b0;
      write_address  <= '0;
      clean_start    <= 1'b0;
      clean_sample   <= 1'b0;
      clean_lost     <= 1'b0;
      window_clean   <= 1'b0;
    end else begin
      decide_enable <= 1'b0;
      if (in_valid && (first_sample || window_open)) begin
        decide_enable  <= 1'b1;
        decide_address <= first_sample ? 11'd0 : window_count;
        window_count   <= first_sample ? 11'd1 : window_count + 1'b1;
        window_open    <= first_sample || window_count != 11'(FFT_SIZE - 1);
      end
      if (!in_locked) window_open <= 1'b0;

      clean_start  <= first_sample;
      clean_sample <= !in_framing_error && !gap && !count_gap;
      clean_lost   <= !in_locked || in_framing_error || gap;
      if (clean_start)     window_clean <= clean_sample;
      else if (clean_lost) window_clean <= 1'b0;

      write_enable  <= decide_enable;
      write_address <= decide_address;
    end

  always_ff @(posedge clk) begin
    if (in_valid) decide_data <= in_sample;
    write_data <= decide_data;
  end

  // symbol buffer, one block ram array
  logic [27:0] buffer [FFT_SIZE];

  always_ff @(posedge clk)
    if (write_enable) buffer[write_address] <= write_data;

  // the read data is registered again beside the block ram, because its clock to output
  // leaves too little of the cycle for the route to the fft
  logic [27:0] buffer_read;

  always_ff @(posedge clk) begin
    buffer_read  <= buffer[buffer_raddr];
    buffer_rdata <= buffer_read;
  end

`ifndef SYNTHESIS
  // every fft read must find its address written by the window of the symbol it reads.
  // the reads follow the scheduler: port A from count FFT_READ_A of its symbol, port B
  // from count FFT_READ_B - SYMBOL_CYCLES of the next count, which a relock can start
  // early, and only when port A's read had begun. a symbol cut short by a relock or
  // spoiled by a sample gap is marked invalid, so its reads are not checked.
  localparam bit PORT_A = PORT % 2 == 0;

  int written [FFT_SIZE];
  int symbol_number;
  int window_symbol;
  int age;
  int read_symbol;
  int read_left;
  bit previous_read;
  bit checked [4];

  initial begin
    for (int a = 0; a < FFT_SIZE; a++) written[a] = -1;
    symbol_number = -1;
    window_symbol = -1;
    age           = 0;
    read_symbol   = -1;
    read_left     = 0;
    previous_read = 1'b0;
    for (int s = 0; s < 4; s++) checked[s] = 1'b0;
  end

  wire read_start = PORT_A ? age == FFT_READ_A : previous_read && age == FFT_READ_B - SYMBOL_CYCLES;
  wire reading    = read_start || read_left > 0;
  int  read_now;

  assign read_now = !read_start ? read_symbol : PORT_A ? symbol_number : symbol_number - 1;

  always @(posedge clk) begin
    if (first_sample) window_symbol <= symbol_number;
    if (write_enable) written[write_address] <= window_symbol;

    read_symbol <= read_now;
    read_left   <= read_start ? FFT_SIZE - 1 : read_left > 0 ? read_left - 1 : 0;
    if (reading && locked && checked[read_now & 3] && written[buffer_raddr] != read_now)
      $error("port %0d: buffer address %0d read in symbol %0d holds symbol %0d",
             PORT, buffer_raddr, read_now, written[buffer_raddr]);

    if (gap) begin
      checked[symbol_number & 3] <= 1'b0;
      if (window_open) checked[window_symbol & 3] <= 1'b0;
    end

    // a strobe at any other spacing is a relock, which cuts the symbol short
    age <= symbol_strobe ? 1 : age + 1;
    if (symbol_strobe) begin
      if (age != SYMBOL_CYCLES) checked[symbol_number & 3] <= 1'b0;
      checked[(symbol_number + 1) & 3] <= locked;
      previous_read <= age > FFT_READ_A;
      symbol_number <= symbol_number + 1;
    end
    if (!locked)
      for (int s = 0; s < 4; s++) checked[s] <= 1'b0;
  end
`endif

endmodule
