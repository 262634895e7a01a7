  // internal signals that the testbench watches
  wire              probe_core_clk       = dut.core_clk;
  wire              probe_core_reset     = dut.core_rst;
  wire              probe_symbol_strobe  = dut.symbol_strobe;
  wire              probe_lane_clk       = dut.lane_clk;
  wire              probe_lane_start     = dut.lanes.start;
  wire              probe_underrun       = dut.underrun;
  wire              probe_hazard         = dut.hazard_error;
  wire              probe_schedule_error = |dut.schedule_error;
  wire [3:0]        probe_locked;
  wire [3:0]        probe_sample_valid;
  wire [27:0]       probe_sample [4];
  wire [3:0]        probe_window_write;
  wire [10:0]       probe_window_address [4];
  wire [27:0]       probe_window_data [4];
  wire [11:0]       probe_high_water [4];
  kinvara_pkg::port_status_t probe_status [4];
  wire [3:0]        probe_rb_we = dut.rb_we;
  wire [11:0]       probe_rb_addr [4];
  wire [35:0]       probe_rb_data [4];
  wire              probe_host_fetch   = dut.registers.state == dut.registers.READ_SELECT;
  wire [23:0]       probe_host_address = dut.registers.op_addr;
  wire [3:0]        probe_desc_valid   = dut.desc.valid;
  wire              probe_decision     = dut.decision;
  wire              probe_host_staged  = dut.registers.staged;
  wire [3:0]        probe_io_data      = dut.io_out;
  wire [3:0]        probe_io_release   = dut.io_tristate;
  wire              probe_schedule_start = dut.lane_start;
  wire [15:0]       probe_desc_index     = dut.desc.index;
  wire [3:0]        probe_report_written = dut.lanes.report_written;
  wire [13:0]       probe_report_status  = {dut.report_ready, dut.report_busy, dut.report_sequence};

  for (genvar port = 0; port < 4; port++) begin : g_probe
    assign probe_locked[port]         = dut.g_port[port].front.locked;
    assign probe_sample_valid[port]   = dut.g_port[port].front.sample_valid;
    assign probe_sample[port]         = dut.g_port[port].front.sample;
    assign probe_window_write[port]   = dut.g_port[port].front.u_window.write_enable;
    assign probe_window_address[port] = dut.g_port[port].front.u_window.write_address;
    assign probe_window_data[port]    = dut.g_port[port].front.u_window.write_data;
    assign probe_high_water[port]     = dut.fifo_high_water[port];
    assign probe_status[port]         = dut.port_status[port];
    assign probe_rb_addr[port]        = dut.rb_addr[port];
    assign probe_rb_data[port]        = dut.rb_data[port];
  end
