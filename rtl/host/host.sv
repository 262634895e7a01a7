module host
  import kinvara_pkg::*;
#(
  parameter MAP_INIT_FILE = "rtl/host/default_map.mem"
) (
  input  logic                 dev_rst,
  input  logic                 sck,
  input  logic                 cs_n,
  input  logic [3:0]           io_in,
  output logic [3:0]           io_out,
  output logic [3:0]           io_tristate,

  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 lane_clk,
  input  logic [10:0]          map_raddr,
  input  logic [3:0]           map_rbank,
  output logic [3:0][7:0]      map_rdata,

  input  logic                 decision,
  output logic [3:0]           map_bank,
  output logic [3:0][11:0]     map_active,
  output logic [3:0][6:0]      window_offset,
  output lane_params_t         params_next,

  input  logic                 pll_locked,
  input  logic                 flywheel_locked,
  input  logic                 strobe_missing,
  input  logic                 strobe_stray,
  input  logic                 strobe_relock,
  input  port_status_t [3:0]   port_status,
  input  symbol_desc_t         desc,
  input  logic [3:0][11:0]     flagged_count,
  input  logic                 stats_update,
  input  logic                 underrun,
  input  logic                 hazard_error,
  input  logic [3:0][11:0]     fifo_high_water,
  input  logic [1:0]           schedule_error,

  output logic [7:0]           report_address,
  input  logic [3:0][31:0]     report_data,
  input  logic                 report_ready,
  input  logic                 report_busy,
  input  logic [11:0]          report_sequence
);

  localparam logic [31:0] ID_WORD        = 32'h4B4E_5641;
  localparam logic [31:0] VERSION_WORD   = 32'h0001_0001;
  localparam logic [31:0] NOT_READY_WORD = 32'h4E52_4459;
  localparam int          COPY_WAIT      = 512;
  localparam int          ENTRIES        = 2048;

  // counters cleared on read
  localparam int COUNT_MISSING  = 0;
  localparam int COUNT_STRAY    = 1;
  localparam int COUNT_RELOCK   = 2;
  localparam int COUNT_REFUSED  = 3;
  localparam int COUNT_INVALID  = 4;
  localparam int COUNT_FRAMING  = 8;
  localparam int COUNTERS       = 12;

  // resets and levels
  logic dev_rst_core;
  logic pll_locked_sync;

  reset_sync u_dev_rst_core (.clk(core_clk), .rst_in(dev_rst), .rst_out(dev_rst_core));
  sync_bit u_pll_sync (.clk(core_clk), .rst(core_rst), .d(pll_locked), .q(pll_locked_sync));

  // core ready rises once the write FIFO has taken its pointer back
  logic [3:0] ready_delay;
  logic       core_ready, restart;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) ready_delay <= '0;
    else          ready_delay <= {ready_delay[2:0], 1'b1};

  assign core_ready = ready_delay[3];
  assign restart    = !ready_delay[0];

  // sck side
  logic        fifo_wr_en, fifo_full;
  logic [55:0] fifo_wr_data;
  logic        read_req, read_commit;
  logic [23:0] read_addr;
  logic        read_ack;
  logic [31:0] read_data;
  logic        write_dropped, read_late;

  qspi_target u_qspi (
    .dev_rst, .sck, .cs_n, .io_in, .io_out, .io_tristate,
    .fifo_wr_en, .fifo_wr_data, .fifo_full,
    .core_ready, .read_req, .read_addr, .read_commit, .read_ack, .read_data,
    .write_dropped, .read_late
  );

  logic        fifo_rd_en, fifo_empty;
  logic [55:0] fifo_rd_data;

  host_fifo #(.WIDTH(56), .DEPTH_LOG2(3)) u_write_fifo (
    .wr_clk(sck), .wr_rst(dev_rst), .wr_en(fifo_wr_en), .wr_data(fifo_wr_data), .wr_full(fifo_full),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_en(fifo_rd_en), .rd_data(fifo_rd_data), .rd_empty(fifo_empty)
  );

  logic req_sync, write_dropped_sync, read_late_sync;

  sync_bit u_req_sync (.clk(core_clk), .rst(dev_rst_core), .d(read_req), .q(req_sync));
  sync_bit u_dropped_sync (.clk(core_clk), .rst(core_rst), .d(write_dropped), .q(write_dropped_sync));
  sync_bit u_late_sync (.clk(core_clk), .rst(core_rst), .d(read_late), .q(read_late_sync));

  // decision window, host operations wait while the swap is pending
  logic [5:0] decision_delay;
  logic       swap_now, swap_window, desc_counted;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) decision_delay <= '0;
    else          decision_delay <= {decision_delay[4:0], decision};

  assign swap_now     = decision_delay[2];
  assign swap_window  = decision || (|decision_delay[2:0]);
  assign desc_counted = decision_delay[5];

  // command engine
  typedef enum logic [2:0] {
    IDLE, READ_SELECT, READ_DATA, READ_RETURN, WRITE_APPLY, WRITE_WAIT, WRITE_MAP
  } state_t;

  state_t      state;
  logic        map_write_ok;
  logic [23:0] op_addr;
  logic [31:0] op_data;
  logic        req_seen;
  logic        request;

  assign request = req_sync != req_seen;

  logic        op_map;
  logic [3:0]  op_map_port;
  logic [3:0]  host_access, host_store;
  logic [3:0]  pending, busy, copy_mask;
  logic [1:0]  op_port;
  logic [10:0] op_index;
  logic [COUNTERS-1:0] commit_select;
  logic        snapshot_valid;
  logic [3:0]  snapshot_counter;

  assign op_port  = op_addr[17:16];
  assign op_index = op_addr[10:0];

  function automatic logic map_address(input logic [5:0] high, input logic [4:0] middle);
    return high == 6'h04 && middle == '0;
  endfunction

  logic        read_map;
  logic        start_read, start_write;

  assign read_map = map_address(read_addr[23:18], read_addr[15:11]);

  // map and report reads take the held address straight from the sck side, so that the RAM
  // is read at the edge that starts the read and its data is registered beside the RAM and
  // again here before READ_RETURN
  assign report_address = read_addr[7:0];

  // the next write waits decoded in a register
  logic        staged;
  logic [23:0] staged_addr;
  logic [31:0] staged_data;
  logic        staged_map;
  logic [3:0]  staged_port;

  assign start_read  = state == IDLE && request;
  assign start_write = state == IDLE && !request && staged && !swap_window;
  assign fifo_rd_en  = !fifo_empty && (!staged || start_write);

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      staged      <= 1'b0;
      staged_addr <= '0;
      staged_data <= '0;
      staged_map  <= 1'b0;
      staged_port <= '0;
    end else if (fifo_rd_en) begin
      staged      <= 1'b1;
      staged_addr <= fifo_rd_data[55:32];
      staged_data <= fifo_rd_data[31:0];
      staged_map  <= map_address(fifo_rd_data[55:50], fifo_rd_data[47:43]);
      staged_port <= map_address(fifo_rd_data[55:50], fifo_rd_data[47:43]) ?
                     4'(1) << fifo_rd_data[49:48] : 4'd0;
    end else if (start_write)
      staged <= 1'b0;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      state          <= IDLE;
      op_addr        <= '0;
      op_data        <= '0;
      op_map         <= 1'b0;
      op_map_port    <= '0;
      host_access    <= '0;
      host_store     <= '0;
    end else begin
      // the inactive bank of a port is the host's write in these cycles, decided one ahead
      host_access <= '0;
      host_store  <= '0;
      if (start_write)
        host_access <= staged_port & ~busy;
      else if (state == WRITE_WAIT) begin
        host_access <= op_map_port & ~busy;
        host_store  <= op_map_port & ~busy;
      end

      case (state)
        IDLE:
          if (start_read) begin
            op_addr     <= read_addr;
            op_map      <= read_map;
            op_map_port <= read_map ? 4'(1) << read_addr[17:16] : 4'd0;
            state       <= READ_SELECT;
          end else if (start_write) begin
            op_addr     <= staged_addr;
            op_data     <= staged_data;
            op_map      <= staged_map;
            op_map_port <= staged_port;
            state       <= WRITE_APPLY;
          end
        READ_SELECT: state <= READ_DATA;
        READ_DATA:   state <= READ_RETURN;
        READ_RETURN: state <= IDLE;
        WRITE_APPLY:
          if (op_map && map_write_ok)
            state <= WRITE_WAIT;
          else
            state <= IDLE;
        WRITE_WAIT:  state <= WRITE_MAP;
        default:     state <= IDLE;
      endcase
    end

  // map banks
  logic [3:0][11:0] inactive_count;
  logic [3:0]       lane_bank;
  logic [3:0][7:0]  inactive_entry;

  logic        map_write_refused;
  logic        commit_write;
  logic        commit_refused;
  logic [3:0]  commit_mask;

  assign map_write_ok      = !busy[op_port];
  assign map_write_refused = state == WRITE_APPLY && op_map && busy[op_port];
  assign commit_write      = state == WRITE_APPLY && op_addr == 24'h000018;
  assign commit_mask       = op_data[3:0];
  assign commit_refused    = commit_write && |(commit_mask & busy);

  // copy sequencer, shared by the ports that swapped; a busy port's map is not
  // open to the host, so the copy owns both core-side RAM ports while it runs
  logic [9:0]  copy_wait;
  logic        copy_waiting, copy_run, copy_write, copy_read;
  logic [10:0] copy_addr, copy_read_addr, copy_write_addr;
  logic        copy_issue;
  logic [3:0][11:0] copy_count;

  assign copy_issue = copy_run;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      copy_waiting    <= 1'b1;
      copy_wait       <= '0;
      copy_run        <= 1'b0;
      copy_addr       <= '0;
      copy_read       <= 1'b0;
      copy_read_addr  <= '0;
      copy_write      <= 1'b0;
      copy_write_addr <= '0;
    end else begin
      copy_read       <= copy_issue;
      copy_read_addr  <= copy_addr;
      copy_write      <= copy_read;
      copy_write_addr <= copy_read_addr;

      if (swap_now && |pending) begin
        copy_waiting <= 1'b1;
        copy_wait    <= '0;
      end else if (copy_waiting) begin
        copy_wait <= copy_wait + 1'b1;
        if (copy_wait == 10'(COPY_WAIT - 1)) begin
          copy_waiting <= 1'b0;
          copy_run     <= 1'b1;
          copy_addr    <= '0;
        end
      end else if (copy_issue) begin
        copy_addr <= copy_addr + 1'b1;
        if (copy_addr == 11'(ENTRIES - 1))
          copy_run <= 1'b0;
      end
    end

  logic copy_done;
  assign copy_done = copy_write && copy_write_addr == 11'(ENTRIES - 1);

  for (genvar p = 0; p < 4; p++) begin : port
    logic        host_op;
    logic        host_write;
    logic [10:0] inactive_addr;
    logic        inactive_we;
    logic [7:0]  inactive_wdata;
    logic [7:0]  inactive_rdata, active_rdata;
    logic [1:0][7:0] core_rdata, lane_rdata, core_rdata_late;
    logic [11:0] count_next;
    logic        old_active, new_active;

    assign host_op    = host_access[p];
    assign host_write = host_store[p];

    assign inactive_addr  = host_op ? op_index : busy[p] ? copy_write_addr : read_addr[10:0];
    assign inactive_we    = host_write || (copy_write && copy_mask[p]);
    assign inactive_wdata = host_write ? op_data[7:0] : active_rdata;

    for (genvar b = 0; b < 2; b++) begin : bank
      logic is_active;
      assign is_active = map_bank[p] == 1'(b);

      map_ram #(.INIT_FILE(MAP_INIT_FILE)) u_ram (
        .core_clk,
        .core_addr (is_active ? copy_addr : inactive_addr),
        .core_we   (!is_active && inactive_we),
        .core_wdata(inactive_wdata),
        .core_rdata(core_rdata[b]),
        .lane_clk,
        .lane_addr (map_raddr),
        .lane_rdata(lane_rdata[b])
      );
    end

    // block RAM outputs are registered before any logic
    logic [1:0] bank_late;

    always_ff @(posedge core_clk) begin
      bank_late       <= {bank_late[0], map_bank[p]};
      core_rdata_late <= core_rdata;
    end

    assign active_rdata      = core_rdata_late[bank_late[1]];
    assign inactive_rdata    = core_rdata_late[!bank_late[1]];
    assign inactive_entry[p] = inactive_rdata;

    always_ff @(posedge lane_clk) lane_bank[p] <= map_rbank[p];
    assign map_rdata[p] = lane_rdata[lane_bank[p]];

    // active entry counts
    assign old_active = inactive_rdata[1];
    assign new_active = op_data[1];
    assign count_next = host_write ? inactive_count[p] + 12'(new_active) - 12'(old_active)
                                   : inactive_count[p];

    // Neither flop has a reset. The committed bank must outlive the core reset as the banks
    // do, and the bank select must never move under a RAM write in flight. The select takes
    // the committed bank at a swap and through the core reset up to its first cycle after.
    /* verilator lint_off PROCASSINIT */
    logic committed_bank = 1'b0;
    logic active_bank = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge core_clk) begin
      if (commit_write && commit_mask[p] && !busy[p])
        committed_bank <= !active_bank;
      if (swap_now || restart)
        active_bank <= committed_bank;
    end

    assign map_bank[p] = active_bank;

    always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst) begin
        map_active[p]     <= '0;
        inactive_count[p] <= '0;
        pending[p]        <= 1'b0;
        busy[p]           <= 1'b1;
        copy_mask[p]      <= 1'b1;
        copy_count[p]     <= '0;
      end else begin
        inactive_count[p] <= count_next;

        if (swap_now && pending[p]) begin
          map_active[p] <= count_next;
          pending[p]    <= 1'b0;
          busy[p]       <= 1'b1;
          copy_mask[p]  <= 1'b1;
        end else if (commit_write && commit_mask[p] && !busy[p])
          pending[p] <= 1'b1;

        if (copy_issue && copy_addr == '0)
          copy_count[p] <= '0;
        else if (copy_write && copy_mask[p])
          copy_count[p] <= copy_count[p] + 12'(active_rdata[1]);

        if (copy_done && copy_mask[p]) begin
          busy[p]           <= 1'b0;
          copy_mask[p]      <= 1'b0;
          map_active[p]     <= copy_count[p] + 12'(active_rdata[1]);
          inactive_count[p] <= copy_count[p] + 12'(active_rdata[1]);
        end
      end
  end

  // registers
  logic [2:0]  host_error;
  logic [3:0]  design_event;
  logic [3:0]  design_error;
  logic [15:0] a_on, a_off, noise_bias, llr_offset;
  logic [2:0]  k_s, k_f;
  logic [10:0] trim;
  logic [3:0][11:0] flagged;
  logic [4:0]  report_min;

  logic register_write;
  assign register_write = state == WRITE_APPLY && !op_map;

  logic known_write;
  always_comb begin
    known_write = 1'b0;
    case (op_addr)
      24'h000006, 24'h000008, 24'h000010, 24'h000011, 24'h000012, 24'h000013,
      24'h000014, 24'h000015, 24'h000016, 24'h000018, 24'h000020, 24'h000028, 24'h000030,
      24'h000038: known_write = 1'b1;
      default:    known_write = 1'b0;
    endcase
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      a_on          <= DEFAULT_A_ON;
      a_off         <= DEFAULT_A_OFF;
      k_s           <= DEFAULT_K_S;
      k_f           <= DEFAULT_K_F;
      trim          <= DEFAULT_TRIM;
      noise_bias    <= DEFAULT_NOISE_BIAS;
      llr_offset    <= DEFAULT_LLR_OFFSET;
      report_min    <= DEFAULT_REPORT_MIN;
      window_offset <= {4{DEFAULT_WINDOW}};
      host_error    <= '0;
      design_error  <= '0;
      flagged       <= '0;
    end else begin
      if (register_write)
        case (op_addr)
          24'h000010: a_on       <= op_data[15:0];
          24'h000011: a_off      <= op_data[15:0];
          24'h000012: {k_f, k_s} <= {op_data[6:4], op_data[2:0]};
          24'h000013: trim       <= op_data[10:0];
          24'h000014: noise_bias <= op_data[15:0];
          24'h000015: llr_offset <= op_data[15:0];
          24'h000016: report_min <= op_data[4:0] == 5'd0 ? 5'd1 : op_data[4:0] > 5'd16 ? 5'd16 : op_data[4:0];
          24'h000020: window_offset[0] <= op_data[6:0];
          24'h000028: window_offset[1] <= op_data[6:0];
          24'h000030: window_offset[2] <= op_data[6:0];
          24'h000038: window_offset[3] <= op_data[6:0];
          default: ;
        endcase

      // host errors: map write refused, commit refused, unknown write address
      host_error[0] <= (host_error[0] || map_write_refused) &&
                       !(register_write && op_addr == 24'h000006 && op_data[2]);
      host_error[1] <= (host_error[1] || commit_refused) &&
                       !(register_write && op_addr == 24'h000006 && op_data[3]);
      host_error[2] <= (host_error[2] || (register_write && !known_write)) &&
                       !(register_write && op_addr == 24'h000006 && op_data[4]);

      design_error <= (design_error | design_event) &
                      ~({4{register_write && op_addr == 24'h000008}} & op_data[3:0]);

      if (stats_update)
        flagged <= flagged_count;
    end

  assign design_event = {schedule_error, hazard_error, underrun};

  assign params_next = {report_min, a_on, a_off, k_s, k_f, trim, noise_bias, llr_offset};

  // port status fields; those read by the host are copied into local flops first,
  // because the ports sit at the far edge of the die from the read mux
  logic [3:0]       desc_valid;
  logic [3:0]       present, locked, clean, in_reset, framing_error;
  logic [3:0][27:0] taps;
  logic [3:0][19:0] slots;
  logic [3:0]       status_valid;
  logic [23:0]      status_symbol;
  logic             status_flywheel;
  logic [3:0][11:0] status_high_water;
  logic [13:0]      status_report;

  assign desc_valid = desc.valid;

  for (genvar p = 0; p < 4; p++) begin : status
    assign framing_error[p] = port_status[p].framing_error;

    always_ff @(posedge core_clk) begin
      present[p]  <= port_status[p].clock_present;
      locked[p]   <= port_status[p].locked;
      clean[p]    <= port_status[p].window_clean;
      in_reset[p] <= port_status[p].in_reset;
      taps[p]     <= port_status[p].tap;
      slots[p]    <= {port_status[p].slot_delay, port_status[p].bit_offset};
    end
  end

  always_ff @(posedge core_clk) begin
    status_valid      <= desc.valid;
    status_symbol     <= {desc.bank, desc.valid, desc.index};
    status_flywheel   <= flywheel_locked;
    status_high_water <= fifo_high_water;
    status_report     <= {report_ready, report_busy, report_sequence};
  end

  // clear-on-read counters; a word counts as read once the sck side starts
  // sending it, which the next request of the burst reports as a commit
  logic [COUNTERS-1:0][15:0] counter;
  logic [COUNTERS-1:0]       counter_event, event_late, counter_full;
  logic                      commit_now;

  assign commit_now = |commit_select;

  always_comb begin
    counter_event = '0;
    counter_event[COUNT_MISSING] = strobe_missing;
    counter_event[COUNT_STRAY]   = strobe_stray;
    counter_event[COUNT_RELOCK]  = strobe_relock;
    counter_event[COUNT_REFUSED] = map_write_refused || commit_refused;
    for (int p = 0; p < 4; p++) begin
      counter_event[COUNT_INVALID + p] = desc_counted && !desc_valid[p];
      counter_event[COUNT_FRAMING + p] = framing_error[p];
    end
  end

  // one adder per counter: the snapshot is negated when it is taken
  logic [COUNTERS-1:0][15:0] counter_step;
  logic [15:0]               snapshot_fall, snapshot_rise;

  always_comb
    for (int c = 0; c < COUNTERS; c++)
      if (commit_select[c])
        counter_step[c] = event_late[c] ? snapshot_rise : snapshot_fall;
      else
        counter_step[c] = {15'd0, event_late[c] && !counter_full[c]};

  // a counter that reads 0 cannot reach 65,535 before its commit, so a commit
  // always leaves it below the limit
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      counter       <= '0;
      counter_full  <= '0;
      event_late    <= '0;
      commit_select <= '0;
    end else begin
      event_late    <= counter_event;
      commit_select <= (start_read && read_commit && snapshot_valid) ? COUNTERS'(1) << snapshot_counter
                                                                     : '0;
      for (int c = 0; c < COUNTERS; c++) begin
        counter[c] <= counter[c] + counter_step[c];
        if (commit_select[c])
          counter_full[c] <= 1'b0;
        else if (event_late[c] && counter[c] == 16'hFFFE)
          counter_full[c] <= 1'b1;
      end
    end

  function automatic logic [4:0] counter_of(input logic [23:0] addr);
    case (addr)
      24'h000004: return {1'b1, 4'(COUNT_MISSING)};
      24'h000005: return {1'b1, 4'(COUNT_STRAY)};
      24'h000007: return {1'b1, 4'(COUNT_RELOCK)};
      24'h00001E: return {1'b1, 4'(COUNT_REFUSED)};
      24'h000022: return {1'b1, 4'(COUNT_INVALID + 0)};
      24'h00002A: return {1'b1, 4'(COUNT_INVALID + 1)};
      24'h000032: return {1'b1, 4'(COUNT_INVALID + 2)};
      24'h00003A: return {1'b1, 4'(COUNT_INVALID + 3)};
      24'h000023: return {1'b1, 4'(COUNT_FRAMING + 0)};
      24'h00002B: return {1'b1, 4'(COUNT_FRAMING + 1)};
      24'h000033: return {1'b1, 4'(COUNT_FRAMING + 2)};
      24'h00003B: return {1'b1, 4'(COUNT_FRAMING + 3)};
      default:    return '0;
    endcase
  endfunction

  // read mux, in two register stages
  logic [31:0] general_word, port_word;
  logic [31:0] general_late, port_late;
  logic        port_group, general_group, report_group;
  logic [31:0] select_word;
  logic [1:0]  port_select;

  assign port_select = op_addr[4:3];

  always_comb
    case (op_addr[2:0])
      3'd0:    port_word = {25'd0, window_offset[port_select]};
      3'd1:    port_word = {27'd0, status_valid[port_select], in_reset[port_select],
                            clean[port_select], locked[port_select], present[port_select]};
      3'd2:    port_word = {16'd0, counter[COUNT_INVALID + 32'(port_select)]};
      3'd3:    port_word = {16'd0, counter[COUNT_FRAMING + 32'(port_select)]};
      3'd4:    port_word = {20'd0, flagged[port_select]};
      3'd5:    port_word = {4'd0, taps[port_select]};
      3'd6:    port_word = {12'd0, slots[port_select]};
      default: port_word = {20'd0, status_high_water[port_select]};
    endcase

  always_comb
    case (op_addr[4:0])
      5'h00:   general_word = ID_WORD;
      5'h01:   general_word = VERSION_WORD;
      5'h02:   general_word = {14'd0, status_valid, in_reset, present, locked,
                               status_flywheel, pll_locked_sync};
      5'h03:   general_word = {8'd0, status_symbol};
      5'h04:   general_word = {16'd0, counter[COUNT_MISSING]};
      5'h05:   general_word = {16'd0, counter[COUNT_STRAY]};
      5'h06:   general_word = {27'd0, host_error, read_late_sync, write_dropped_sync};
      5'h07:   general_word = {16'd0, counter[COUNT_RELOCK]};
      5'h08:   general_word = {28'd0, design_error};
      5'h09:   general_word = {14'd0, status_report[13:12], 4'd0, status_report[11:0]};
      5'h10:   general_word = {16'd0, a_on};
      5'h11:   general_word = {16'd0, a_off};
      5'h12:   general_word = {25'd0, k_f, 1'b0, k_s};
      5'h13:   general_word = {21'd0, trim};
      5'h14:   general_word = {16'd0, noise_bias};
      5'h15:   general_word = {16'd0, llr_offset};
      5'h16:   general_word = {27'd0, report_min};
      5'h18:   general_word = {28'd0, pending};
      5'h19:   general_word = {20'd0, map_bank, busy, pending};
      5'h1A:   general_word = {4'd0, inactive_count[0], 4'd0, map_active[0]};
      5'h1B:   general_word = {4'd0, inactive_count[1], 4'd0, map_active[1]};
      5'h1C:   general_word = {4'd0, inactive_count[2], 4'd0, map_active[2]};
      5'h1D:   general_word = {4'd0, inactive_count[3], 4'd0, map_active[3]};
      5'h1E:   general_word = {16'd0, counter[COUNT_REFUSED]};
      default: general_word = '0;
    endcase

  logic       read_from_map;
  logic       read_busy;
  logic [1:0] read_port;
  logic [7:0] map_entry;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      general_late  <= '0;
      port_late     <= '0;
      general_group <= 1'b0;
      port_group    <= 1'b0;
      report_group  <= 1'b0;
      select_word   <= '0;
      read_from_map <= 1'b0;
      read_busy     <= 1'b0;
      read_port     <= '0;
      map_entry     <= '0;
    end else begin
      if (state == READ_SELECT) begin
        general_late  <= general_word;
        port_late     <= port_word;
        general_group <= op_addr[23:5] == '0;
        port_group    <= op_addr[23:6] == '0 && op_addr[5];
        report_group  <= op_addr[23:10] == 14'h0800;
        read_from_map <= op_map;
        read_busy     <= busy[op_port];
        read_port     <= op_port;
      end
      if (state == READ_DATA) begin
        select_word <= general_group ? general_late : port_group ? port_late :
                       report_group  ? report_data[op_addr[9:8]] : '0;
        map_entry   <= inactive_entry[read_port];
      end
    end

  // held read data and handshake, cleared by the device reset only
  logic [31:0] return_word;
  assign return_word = !read_from_map ? select_word :
                       read_busy      ? NOT_READY_WORD : {24'd0, map_entry};

  always_ff @(posedge core_clk or posedge dev_rst_core)
    if (dev_rst_core) begin
      req_seen  <= 1'b0;
      read_ack  <= 1'b0;
      read_data <= '0;
    end else if (!core_rst) begin
      if (start_read)
        req_seen <= req_sync;
      if (state == READ_RETURN) begin
        read_data <= return_word;
        read_ack  <= ~read_ack;
      end
    end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      snapshot_valid   <= 1'b0;
      snapshot_counter <= '0;
      snapshot_fall    <= '0;
      snapshot_rise    <= '0;
    end else if (state == READ_RETURN) begin
      {snapshot_valid, snapshot_counter} <= counter_of(op_addr);
      snapshot_fall                      <= 16'd0 - return_word[15:0];
      snapshot_rise                      <= 16'd1 - return_word[15:0];
    end else if (commit_now)
      snapshot_valid <= 1'b0;

endmodule
