// two banks of 2,048 bins, written in the core domain, read in the lane domain
module lane_reorder (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        write_enable,
  input  logic [11:0] write_address,
  input  logic [35:0] write_data,

  input  logic        lane_clk,
  input  logic        lane_rst,
  input  logic        read_enable,
  input  logic        read_bank,
  input  logic [10:0] read_address,
  output logic [35:0] read_data
);

  logic [35:0] bank0 [2048];
  logic [35:0] bank1 [2048];
  logic [35:0] data0, data1;
  logic        bank_q;

  always_ff @(posedge core_clk)
    if (write_enable && !write_address[11]) bank0[write_address[10:0]] <= write_data;

  always_ff @(posedge core_clk)
    if (write_enable && write_address[11]) bank1[write_address[10:0]] <= write_data;

  always_ff @(posedge lane_clk)
    if (read_enable) begin
      data0  <= bank0[read_address];
      data1  <= bank1[read_address];
      bank_q <= read_bank;
    end

  assign read_data = bank_q ? data1 : data0;

`ifndef SYNTHESIS
  // no entry is overwritten before the lane has read it. a relock that drops a lane start
  // leaves a whole symbol unread, so an entry may be overwritten unread when the lane read
  // nothing of its bank from the entry's write to the start of the fill that overwrites
  // it, which the fft begins at bin 0. either reset forgets the history.
  int writes [4096];
  int reads  [4096];
  int marks  [4096];
  int bank_reads [2];
  int fill_marks [2];
  initial begin
    for (int a = 0; a < 4096; a++) begin
      writes[a] = 0;
      reads[a]  = 0;
      marks[a]  = 0;
    end
    bank_reads = '{0, 0};
    fill_marks = '{0, 0};
  end

  wire fill_start = write_address[10:0] == 11'd0;
  int  fill_mark;

  assign fill_mark = fill_start ? bank_reads[write_address[11]] : fill_marks[write_address[11]];

  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      for (int a = 0; a < 4096; a++) writes[a] <= reads[a];
    end else if (write_enable) begin
      if (writes[write_address] == reads[write_address])
        writes[write_address] <= writes[write_address] + 1;
      else
        assert (marks[write_address] == fill_mark)
          else $error("reorder entry %0d overwritten before it was read", write_address);
      marks[write_address] <= bank_reads[write_address[11]];
      if (fill_start) fill_marks[write_address[11]] <= fill_mark;
    end

  always @(posedge lane_clk or posedge lane_rst)
    if (lane_rst) begin
      for (int a = 0; a < 4096; a++) reads[a] <= writes[a];
    end else if (read_enable) begin
      bank_reads[read_bank] <= bank_reads[read_bank] + 1;
      if (writes[{read_bank, read_address}] != reads[{read_bank, read_address}])
        reads[{read_bank, read_address}] <= reads[{read_bank, read_address}] + 1;
    end
`endif

endmodule
