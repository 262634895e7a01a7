  // the same probes on the flattened netlist, by the net names that Yosys keeps
  wire              probe_core_clk       = dut.core_clk;
  wire              probe_core_reset     = dut.core_rst;
  wire              probe_symbol_strobe  = dut.symbol_strobe;
  wire              probe_lane_clk       = dut.lane_clk;
  wire              probe_lane_start     = dut.\lanes.start ;
  wire              probe_schedule_error = |dut.schedule_error;
  wire [3:0]        probe_locked;
  wire [3:0]        probe_sample_valid;
  wire [27:0]       probe_sample [4];
  wire [3:0]        probe_window_write;
  wire [10:0]       probe_window_address [4];
  wire [27:0]       probe_window_data [4];
  kinvara_pkg::port_status_t probe_status [4];
  wire [3:0]        probe_rb_we = dut.rb_we;
  wire [11:0]       probe_rb_addr [4];
  wire [35:0]       probe_rb_data [4];
  wire [3:0]        probe_io_data        = dut.io_out;
  wire [3:0]        probe_io_release     = dut.io_tristate;

  // synthesis merges these flags into other registers, so they are tied off here
  wire              probe_underrun       = 1'b0;
  wire              probe_hazard         = 1'b0;
  wire [11:0]       probe_high_water [4] = '{default: '0};

  // the timed status read and map write run in the RTL cases only
  wire              probe_host_fetch     = 1'b0;
  wire [23:0]       probe_host_address   = '0;
  wire [3:0]        probe_desc_valid     = '0;
  wire              probe_decision       = 1'b0;
  wire              probe_host_staged    = 1'b0;

  // the report done measurement needs a report symbol, which the smoke case never reaches
  wire              probe_schedule_start = 1'b0;
  wire [15:0]       probe_desc_index     = '0;
  wire [3:0]        probe_report_written = '0;
  wire [13:0]       probe_report_status  = '0;

  // The lock bits of the ports lose their names in synthesis, so every port takes the
  // registered AND of the four from the output pin, one core cycle late.
  assign probe_locked = {4{dut.ports_locked}};

  // packed arrays of the top level keep their bits, one port after another
  for (genvar port = 0; port < 4; port++) begin : g_status
    assign probe_status[port]  = dut.port_status[54*port +: 54];
    assign probe_rb_addr[port] = dut.rb_addr[12*port +: 12];
    assign probe_rb_data[port] = dut.rb_data[36*port +: 36];
  end

  // generate loops flatten into escaped names, one per port
  assign probe_sample_valid   = {dut.\g_port[3].front.sample_valid , dut.\g_port[2].front.sample_valid ,
                                 dut.\g_port[1].front.sample_valid , dut.\g_port[0].front.sample_valid };
  assign probe_sample[0]      = dut.\g_port[0].front.sample ;
  assign probe_sample[1]      = dut.\g_port[1].front.sample ;
  assign probe_sample[2]      = dut.\g_port[2].front.sample ;
  assign probe_sample[3]      = dut.\g_port[3].front.sample ;
  assign probe_window_write   = {dut.\g_port[3].front.u_window.write_enable ,
                                 dut.\g_port[2].front.u_window.write_enable ,
                                 dut.\g_port[1].front.u_window.write_enable ,
                                 dut.\g_port[0].front.u_window.write_enable };
  assign probe_window_address[0] = dut.\g_port[0].front.u_window.write_address ;
  assign probe_window_address[1] = dut.\g_port[1].front.u_window.write_address ;
  assign probe_window_address[2] = dut.\g_port[2].front.u_window.write_address ;
  assign probe_window_address[3] = dut.\g_port[3].front.u_window.write_address ;
  assign probe_window_data[0]    = dut.\g_port[0].front.u_window.write_data ;
  assign probe_window_data[1]    = dut.\g_port[1].front.u_window.write_data ;
  assign probe_window_data[2]    = dut.\g_port[2].front.u_window.write_data ;
  assign probe_window_data[3]    = dut.\g_port[3].front.u_window.write_data ;
