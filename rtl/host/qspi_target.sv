module qspi_target (
  input  logic        dev_rst,
  input  logic        sck,
  input  logic        cs_n,
  input  logic [3:0]  io_in,
  output logic [3:0]  io_out,
  output logic [3:0]  io_tristate,

  // write path into the core, written on the SCK fall
  output logic        fifo_wr_en,
  output logic [55:0] fifo_wr_data,
  input  logic        fifo_full,

  // read handshake, data held by the core
  input  logic        core_ready,
  output logic        read_req,
  output logic [23:0] read_addr,
  output logic        read_commit,
  input  logic        read_ack,
  input  logic [31:0] read_data,

  output logic        write_dropped,
  output logic        read_late
);

  localparam logic [7:0]  COMMAND_WRITE  = 8'h02;
  localparam logic [7:0]  COMMAND_READ   = 8'h0B;
  localparam logic [31:0] NOT_READY_WORD = 32'h4E52_4459;
  localparam logic [23:0] HOST_ERROR_ADDR = 24'h000006;

  // core-side levels, sampled on sck only while it runs
  (* async_reg = "true" *) logic ready_meta, ready_now;
  (* async_reg = "true" *) logic ack_meta, ack_sync;

  always_ff @(posedge sck or posedge dev_rst)
    if (dev_rst) {ready_now, ready_meta, ack_sync, ack_meta} <= '0;
    else         {ready_now, ready_meta, ack_sync, ack_meta} <= {ready_meta, core_ready, ack_meta, read_ack};

  // input registers, one in the IOLOGIC of each pin
  // The cell is instantiated with LSR unknown, which nextpnr packs as an input register
  // without reset. An inferred flop ties LSR low and then clashes with CS_N on the LSR of
  // the output registers. Without reset, a CS_N rise right after the last fall of a write
  // cannot clear its last nibble before the write takes it.
  logic [3:0] io_captured;

  for (genvar line = 0; line < 4; line++) begin : g_capture
    (* syn_useioff *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"),
                 .SRMODE("ASYNC")) capture (
      .CLK (sck),
      .LSR (1'bx),
      .CE  (1'b1),
      .DI  (io_in[line]),
      .M   (1'b0),
      .Q   (io_captured[line])
    );
  end

  // transaction state
  // The initial values are the chip-select values, which the flops load at configuration.
  logic [4:0]  step = '0;
  logic        out_enable = 1'b0;
  logic [2:0]  nibble = '0;
  logic [7:0]  command = '0;
  logic        read_failed = 1'b0;
  logic        word_sent = 1'b0;
  logic [27:0] out_rest = '0;

  // A transaction that had an SCK rise before a device reset ended is ignored until CS_N
  // rises, because its next nibble would otherwise be taken as a command. CS_N alone
  // clears the cycle count, with no gate in front of the reset, because Verilator 5.046
  // can update such a gate late and then lose cycle 1.
  logic after_reset;
  logic clocked = 1'b0;
  logic ignore;

  always_ff @(posedge sck or posedge dev_rst)
    if (dev_rst)       after_reset <= 1'b1;
    else if (!clocked) after_reset <= 1'b0;

  always_ff @(posedge sck or posedge cs_n)
    if (cs_n) clocked <= 1'b0;
    else      clocked <= 1'b1;

  assign ignore = after_reset && clocked;

  // The input register holds the nibble of the previous cycle, so at the rise of cycle
  // n the logic below decodes nibble n - 1, and step equals that nibble's number.
  logic [27:0] shift;
  logic [23:0] address;
  logic        ready_command;
  logic        is_write, is_read, write_phase, read_phase, address_done, word_done, word_load;
  logic [31:0] word_in;
  logic        read_good;

  assign is_write     = !ignore && command == COMMAND_WRITE;
  assign is_read      = !ignore && command == COMMAND_READ;
  assign address_done = step == 5'd8;
  assign write_phase  = is_write && step >= 5'd9;
  assign read_phase   = is_read && step == 5'd16;
  assign word_done    = write_phase && nibble == 3'd7;
  assign word_load    = is_read && (step == 5'd15 || (read_phase && nibble == 3'd7));
  assign word_in      = {shift, io_captured};
  assign read_good    = ready_command && !read_failed && ack_sync == read_req;

  // serializer, one word per eight cycles; its first nibble goes to the pin registers only
  logic [3:0]  launch_nibble;
  logic [27:0] launch_rest;
  logic        launch_enable;

  always_comb begin
    if (!word_load)      {launch_nibble, launch_rest} = {out_rest, 4'd0};
    else if (read_good)  {launch_nibble, launch_rest} = read_data;
    else                 {launch_nibble, launch_rest} = NOT_READY_WORD;

    // the pins are driven from the rise of cycle 15, one cycle ahead of the first
    // nibble, so the enable is never on the path of read data
    launch_enable = !ignore && (out_enable || (is_read && step == 5'd14));
  end

  // cycle count and output enable, cleared by chip select
  always_ff @(posedge sck or posedge cs_n)
    if (cs_n) begin
      step       <= '0;
      out_enable <= 1'b0;
    end else begin
      if (step != 5'd16)
        step <= step + 1'b1;
      out_enable <= launch_enable;
    end

  // The rest of the transaction state is kept off CS_N to shorten its net. Each field is
  // cleared in cycles 1 to 8 or loaded before it is read.
  always_ff @(posedge sck) begin
    if (step == 5'd2)
      command <= {shift[3:0], io_captured};

    if (write_phase || read_phase)
      nibble <= nibble + 1'b1;
    else
      nibble <= '0;

    if (step < 5'd8)
      out_rest <= '0;
    else
      out_rest <= launch_rest;

    if (step < 5'd8) begin
      read_failed <= 1'b0;
      word_sent   <= 1'b0;
    end else if (word_load) begin
      word_sent <= read_good;
      if (!read_good)
        read_failed <= 1'b1;
    end
  end

  // fields that the write on the SCK fall reads, never cleared by chip select
  always_ff @(posedge sck) begin
    shift <= word_in[27:0];

    if (step == 5'd1)
      ready_command <= ready_meta;

    if (address_done)
      address <= word_in[23:0];
    else if (word_done)
      address <= address + 1'b1;
  end

  // I/O cell registers, on the rising edge
  // Each register must sit in the IOLOGIC of its pin, so every enable bit has its own
  // process marked keep, or synthesis merges the four. CS_N alone sets them, with no
  // gate in front: with the device reset ORed into the set, Verilator missed the set
  // when CS_N rose in the same step as a lane clock edge. The initial values are those
  // the IOLOGIC loads at configuration, and a device reset leaves the pins to CS_N.
  logic [3:0] pin_data = '0;
  logic [3:0] pin_release = '1;

  (* syn_useioff *)
  always_ff @(posedge sck or posedge cs_n)
    if (cs_n) pin_data <= '0;
    else      pin_data <= launch_nibble;

  for (genvar line = 0; line < 4; line++) begin : g_release
    (* keep, syn_useioff *)
    always_ff @(posedge sck or posedge cs_n)
      if (cs_n) pin_release[line] <= 1'b1;
      else      pin_release[line] <= !launch_enable;
  end

  assign io_out      = pin_data;
  assign io_tristate = pin_release;

  // word and late-read events, as toggles that chip select cannot clear
  logic word_toggle, late_toggle;

  always_ff @(posedge sck or posedge dev_rst)
    if (dev_rst) {word_toggle, late_toggle} <= '0;
    else begin
      // the input register takes the last nibble of the word at this edge
      if (write_phase && nibble == 3'd6)
        word_toggle <= !word_toggle;
      if (word_load && ready_command && !read_failed && ack_sync != read_req)
        late_toggle <= !late_toggle;
    end

  // write of a complete word on the fall of its last cycle, the only edge that is
  // sure to follow once the input register holds the last nibble
  logic word_seen, late_seen, commit, accept;

  assign commit       = word_toggle != word_seen;
  assign accept       = commit && ready_command && ready_now && !fifo_full;
  assign fifo_wr_en   = accept;
  assign fifo_wr_data = {address, word_in};

  always_ff @(negedge sck or posedge dev_rst)
    if (dev_rst) begin
      word_seen     <= 1'b0;
      late_seen     <= 1'b0;
      write_dropped <= 1'b0;
      read_late     <= 1'b0;
    end else begin
      word_seen <= word_toggle;
      late_seen <= late_toggle;

      if (commit && !accept)
        write_dropped <= 1'b1;
      else if (accept && address == HOST_ERROR_ADDR && word_in[0])
        write_dropped <= 1'b0;

      if (late_toggle != late_seen)
        read_late <= 1'b1;
      else if (accept && address == HOST_ERROR_ADDR && word_in[1])
        read_late <= 1'b0;
    end

  // held request and address, cleared by the device reset only
  // the next word is fetched, and the current one counted as read, only once the
  // host has clocked in the current word's first nibble
  logic first_request, next_request;

  assign first_request = is_read && address_done && ready_command;
  assign next_request  = read_phase && nibble == 3'd0 && word_sent;

  always_ff @(posedge sck or posedge dev_rst)
    if (dev_rst) begin
      read_req    <= 1'b0;
      read_addr   <= '0;
      read_commit <= 1'b0;
    end else if (first_request) begin
      read_req    <= ~read_req;
      read_addr   <= word_in[23:0];
      read_commit <= 1'b0;
    end else if (next_request) begin
      read_req    <= ~read_req;
      read_addr   <= read_addr + 1'b1;
      read_commit <= 1'b1;
    end

endmodule

`ifdef SYNTHESIS
// the ECP5 library of Yosys is read only inside synth_ecp5, after the RTL
(* blackbox *)
module TRELLIS_FF #(
  parameter GSR    = "ENABLED",
  parameter CEMUX  = "1",
  parameter CLKMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter SRMODE = "LSR_OVER_CE",
  parameter REGSET = "RESET"
) (
  input  CLK,
  input  LSR,
  input  CE,
  input  DI,
  input  M,
  output Q
);
endmodule
`endif
