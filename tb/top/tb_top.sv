`timescale 1ps / 1fs

module tb_top;

  localparam int  PORTS       = 4;
  localparam int  SLOTS       = 2304;
  localparam int  SYMBOL      = 2304;
  localparam int  SYMBOL_CORE = 4608;
  localparam int  MAX_SAMPLES = 2304 * 128;
  localparam int  MAX_SYMBOLS = 120;
  localparam int  RING        = 256;
  localparam real REF_HALF    = 19531.25;
  localparam real BIT         = 2441.40625;
  localparam real CORE        = 9765.625;
  localparam real SYMBOL_PS   = 45.0e6;
  localparam logic [31:0] SYNC_WORD = 32'hA55A_C33C;
  localparam logic [31:0] IDLE_WORD = 32'h3CC3_5AA5;
  localparam logic [7:0]  FRAMING   = 8'b1110_1000;
  localparam logic [31:0] ID_WORD   = 32'h4B4E_5641;

  // Late reads and a full write FIFO clock SCK far above the 50 MHz limit of the host
  // port, because at that limit the core answers every read and drains every write in time.
  localparam real FAST_SCK_HALF = 1500.0;

  // board
  logic        ref_clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        strobe = 1'b0;
  logic [3:0]  capture_clk = '0;
  logic [15:0] capture_data = '0;
  wire  [15:0] link_data;
  wire         link_clk;
  wire         pll_locked, ports_locked;
  logic        qspi_sck = 1'b0;
  logic        qspi_cs_n = 1'b1;
  wire  [3:0]  qspi_io;
  logic        host_drive = 1'b0;
  logic [3:0]  host_nibble = '0;

  assign qspi_io = host_drive ? host_nibble : 4'bzzzz;

  kinvara_top dut (
    .capture_clk  (capture_clk),
    .capture_data (capture_data),
    .link_data    (link_data),
    .link_clk     (link_clk),
    .ref_clk      (ref_clk),
    .strobe       (strobe),
    .reset_n      (reset_n),
    .pll_locked   (pll_locked),
    .ports_locked (ports_locked),
    .qspi_sck     (qspi_sck),
    .qspi_cs_n    (qspi_cs_n),
    .qspi_io      (qspi_io)
  );

`include "probes.svh"

  localparam real HOST_TIME_UNIT = 1.0e-3;
`include "host_sampler.svh"

  assign read_pin_data    = probe_io_data;
  assign read_pin_release = probe_io_release;

  // lane start crossing two lane cycles late. One cycle is the extra flop, and the other comes
  // from the simulator, since Verilator applies the forced expression a lane cycle after its
  // operands change.
`ifdef TB_LANE_LATE
  logic lane_toggle_late = 1'b0, lane_toggle_later = 1'b0;
  always @(posedge dut.lane_clk) begin
    lane_toggle_late  <= dut.lanes.u_start.toggle_sync;
    lane_toggle_later <= lane_toggle_late;
  end
  initial force dut.lanes.start = lane_toggle_late ^ lane_toggle_later;
`endif

  // plan
  string  folder;
  int     symbols = 4;
  int     grid_delay = 0;
  int     lock_timeout_ns = 200000;
  real    sck_half = 10000.0;
  int     window_offset [PORTS];
  real    phase_ps [PORTS];
  real    ppm [PORTS];
  real    wander_ps [PORTS];
  real    wander_period [PORTS];
  real    data_delay [PORTS];
  real    jitter [PORTS];
  int     bit_offset [PORTS];
  int     lead [PORTS][4];
  real    pair_delay [PORTS][4];
  int     lead_min [PORTS];
  int     lead_span [PORTS];
  longint stream_length [PORTS];
  longint sample0_first [PORTS];
  int     outage_count = 0;
  int     outage_port [8], outage_from [8], outage_to [8];
  real    outage_phase [8];
  bit     missing [MAX_SYMBOLS];
  int     stray_count = 0;
  int     stray_symbol [8], stray_cycle [8];
  int     reset_symbol = -1;
  bit     dump_bins = 1'b0;
  int     reset_kind = 0;
  int     framing_count = 0;
  int     framing_port [8], framing_from [8], framing_to [8], framing_pair [8];
  int     reset_read_port = -1;
  int     reset_read_address, reset_read_during, reset_read_after;
  int     held_write_symbol = -1;
  int     held_write_address;
  logic [31:0] held_write_data;
  int     report_count = 0;
  int     report_segment [32], report_number [32], report_mode [32];
  int     gap_count = 0;
  int     gap_port [8], gap_symbol [8], gap_slot [8], gap_slots [8];
  bit     gap_done [8];
  int     move_count = 0;
  int     move_first [32], move_last [32], move_cycles [32];
  int     side_count = 0;
  int     side_first [8], side_last [8];
  real    side_edge [8];
  string  side_pattern [8];
  bit     relocks_allowed = 1'b0;
  int     reset_strobe_ns = -1;
  int     reset_stop_ns = 5000;

  typedef struct {
    int              symbol;
    bit              read;
    bit              wait_idle;
    int              address;
    int              count;
    logic [31:0]     data [$];
    int              step;
    byte             op;
    int              cut_nibbles;
    int              only_segment;
  } access_t;
  access_t host_plan [$];

  logic [7:0] stream [PORTS * MAX_SAMPLES * 4];

  // The stream repeats past its end, so that a port that reacquires after a device reset late in
  // a run still sends data by which its departures can be identified and the stream placed again.
  function automatic logic [27:0] sample_of(int port, longint index);
    longint base;
    if (index < 0) return '0;
    index = index % stream_length[port];
    base = (longint'(port) * MAX_SAMPLES + index) * 4;
    return {stream[base][7:1], stream[base + 1][7:1], stream[base + 2][7:1], stream[base + 3][7:1]};
  endfunction

  // read procedures of the ingress report
  typedef enum int {NORMAL, BEFORE, BUSY, STRADDLE, LEFT} report_mode_t;
  localparam string MODE_NAMES [5] = '{"normal", "before", "busy", "straddle", "left"};

  function automatic int mode_number(string name);
    foreach (MODE_NAMES[k]) if (name == MODE_NAMES[k]) return k;
    return -1;
  endfunction

  task automatic read_plan(string path);
    int    fd, code, value, port, count;
    string key, op;
    access_t access;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "no plan %s", path);
    while ($fscanf(fd, "%s", key) == 1) begin
      if (key == "symbols") code = $fscanf(fd, "%d", symbols);
      else if (key == "grid_delay") code = $fscanf(fd, "%d", grid_delay);
      else if (key == "lock_timeout_ns") code = $fscanf(fd, "%d", lock_timeout_ns);
      else if (key == "sck_half_ps") begin
        code = $fscanf(fd, "%d", value);
        sck_half = real'(value);
      end else if (key == "port") begin
        int w, ph, ppb, wa, wp, dd, ji, bo, s0, s1, s2, s3, p0, p1, p2, p3;
        longint len, first;
        code = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", port, w, ph, ppb, wa, wp,
                       dd, ji, bo, s0, s1, s2, s3, p0, p1, p2, p3, len, first);
        if (code != 19) $fatal(1, "bad port line in %s", path);
        pair_delay[port]    = '{real'(p0), real'(p1), real'(p2), real'(p3)};
        window_offset[port] = w;
        phase_ps[port]      = real'(ph) - 2.0 * BIT * $floor(real'(ph) / (2.0 * BIT));
        ppm[port]           = real'(ppb) * 1.0e-3;
        wander_ps[port]     = real'(wa);
        wander_period[port] = real'(wp) * 1.0e3;
        data_delay[port]    = real'(dd);
        jitter[port]        = real'(ji);
        bit_offset[port]    = bo;
        lead[port]          = '{s0, s1, s2, s3};
        stream_length[port] = len;
        sample0_first[port] = first;
        if (len > MAX_SAMPLES) $fatal(1, "port %0d stream of %0d samples exceeds %0d", port, len, MAX_SAMPLES);
      end else if (key == "outage") begin
        int ph;
        code = $fscanf(fd, "%d %d %d %d", outage_port[outage_count], outage_from[outage_count],
                       outage_to[outage_count], ph);
        outage_phase[outage_count] = real'(ph) - 2.0 * BIT * $floor(real'(ph) / (2.0 * BIT));
        outage_count++;
      end else if (key == "missing") begin
        code = $fscanf(fd, "%d", value);
        missing[value] = 1'b1;
      end else if (key == "stray") begin
        code = $fscanf(fd, "%d %d", stray_symbol[stray_count], stray_cycle[stray_count]);
        stray_count++;
      end else if (key == "dump_bins") begin
        code = $fscanf(fd, "%d", value);
        dump_bins = value != 0;
      end else if (key == "device_reset") begin
        code = $fscanf(fd, "%d %d", reset_symbol, reset_kind);
      end else if (key == "host") begin
        code = $fscanf(fd, "%d %s %h %d", access.symbol, op, access.address, access.count);
        access.read      = (op == "r" || op == "b");
        access.wait_idle = (op == "b");
        access.data  = {};
        access.step  = 0;
        access.op    = 0;
        access.cut_nibbles = 0;
        access.only_segment = 0;
        if (op == "w")
          for (int k = 0; k < access.count; k++) begin
            logic [31:0] word;
            code = $fscanf(fd, "%h", word);
            access.data.push_back(word);
          end
        host_plan.push_back(access);
      end else if (key == "step") begin
        code = $fscanf(fd, "%d %d %s %h %d %d", access.step, access.symbol, op, access.address, access.count,
                       access.cut_nibbles);
        if (code != 6 || !(op inside {"r", "w", "l", "f", "c", "u", "p"})) $fatal(1, "bad step line in %s", path);
        access.op        = op.getc(0);
        access.read      = (op == "r" || op == "l");
        access.wait_idle = 1'b0;
        access.data      = {};
        access.only_segment = 0;
        if (!access.read && op != "p")
          for (int k = 0; k < access.count; k++) begin
            logic [31:0] word;
            code = $fscanf(fd, "%h", word);
            access.data.push_back(word);
          end
        host_plan.push_back(access);
      end else if (key == "framing") begin
        code = $fscanf(fd, "%d %d %d %d", framing_port[framing_count], framing_from[framing_count],
                       framing_to[framing_count], framing_pair[framing_count]);
        framing_count++;
      end else if (key == "held_write") begin
        code = $fscanf(fd, "%d %h %h", held_write_symbol, held_write_address, held_write_data);
      end else if (key == "report") begin
        code = $fscanf(fd, "%d %d %s", report_segment[report_count], report_number[report_count], op);
        report_mode[report_count] = mode_number(op);
        if (code != 3 || report_count == 32 || report_mode[report_count] < 0) $fatal(1, "bad report line in %s", path);
        report_count++;
      end else if (key == "port_reset_read") begin
        code = $fscanf(fd, "%d %h %d %d", reset_read_port, reset_read_address, reset_read_during, reset_read_after);
      end else if (key == "gap") begin
        if (gap_count == 8) $fatal(1, "more than 8 clock gaps in %s", path);
        code = $fscanf(fd, "%d %d %d %d", gap_port[gap_count], gap_symbol[gap_count], gap_slot[gap_count],
                       gap_slots[gap_count]);
        if (code != 4) $fatal(1, "bad gap line in %s", path);
        gap_count++;
      end else if (key == "strobe_move") begin
        if (move_count == 32) $fatal(1, "more than 32 strobe moves in %s", path);
        code = $fscanf(fd, "%d %d %d", move_first[move_count], move_last[move_count], move_cycles[move_count]);
        if (code != 3 || move_first[move_count] < 1) $fatal(1, "bad strobe_move line in %s", path);
        move_count++;
      end else if (key == "strobe_sides") begin
        if (side_count == 8) $fatal(1, "more than 8 strobe side patterns in %s", path);
        code = $fscanf(fd, "%d %d %d %s", side_first[side_count], side_last[side_count], value, op);
        if (code != 4 || side_first[side_count] < 1 || value <= 0 || real'(value) >= CORE / 2.0)
          $fatal(1, "bad strobe_sides line in %s", path);
        for (int k = 0; k < op.len(); k++)
          if (op.getc(k) != "+" && op.getc(k) != "-") $fatal(1, "bad strobe_sides pattern %s in %s", op, path);
        side_edge[side_count]    = real'(value);
        side_pattern[side_count] = op;
        side_count++;
      end else if (key == "relocks") begin
        code = $fscanf(fd, "%d", value);
        relocks_allowed = value != 0;
      end else if (key == "reset_strobe_ns") begin
        code = $fscanf(fd, "%d", reset_strobe_ns);
      end else if (key == "reset_stop_ns") begin
        code = $fscanf(fd, "%d", reset_stop_ns);
      end else if (key == "step_segment") begin
        int segment_of_step, found;
        code = $fscanf(fd, "%d %d", value, segment_of_step);
        found = 0;
        foreach (host_plan[k])
          if (host_plan[k].step == value) begin
            host_plan[k].only_segment = segment_of_step + 1;
            found++;
          end
        if (code != 2 || found != 1) $fatal(1, "bad step_segment line in %s", path);
      end else $fatal(1, "unknown plan key %s", key);
    end
    $fclose(fd);
    if (symbols > MAX_SYMBOLS) $fatal(1, "%0d symbols exceed %0d", symbols, MAX_SYMBOLS);
  endtask

  // output files
  int events_fd, link_fd;
  int frames_fd [PORTS];

  // random numbers of the testbench's own, the same in every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic real uniform();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return real'(random_state[52:21]) / 4294967296.0;
  endfunction

  // reference clock, edges at absolute times, held low while stopped
  bit ref_stopped = 1'b0;
  initial begin
    longint half_count = 0;
    forever begin
      half_count++;
      #(real'(half_count) * REF_HALF - $realtime);
      ref_clk = ref_stopped ? 1'b0 : ~ref_clk;
    end
  end

  // core cycles
  longint core_cycle = 0;
  real    core_edge_time = 0.0;
  always @(posedge probe_core_clk) begin
    core_cycle     <= core_cycle + 1;
    core_edge_time  = $realtime;
  end

  // strobe grid, known once the first strobe is placed
  bit     grid_known = 1'b0;
  int     epoch = 0;
  real    strobe_time0;
  bit     flywheel_seen = 1'b0;
  longint e0_first;
  longint strobe_cycle [MAX_SYMBOLS];

  function automatic real strobe_time(int n);
    return strobe_time0 + real'(n) * SYMBOL_PS;
  endfunction

  // port clocks and digitizer pairs
  bit     ports_running = 1'b0;
  real    port_origin_base;
  longint wire_slot [PORTS];
  longint stream_offset [PORTS];
  longint ring_index [PORTS][RING];
  logic [27:0] ring_data [PORTS][RING];
  bit     ring_clean [PORTS][RING];
  int     settle [PORTS];
  real    min_edge_gap [PORTS];

  function automatic real wander(int port, real t);
    if (wander_ps[port] == 0.0) return 0.0;
    return wander_ps[port] * $sin(6.283185307179586 * t / wander_period[port]);
  endfunction

  // framing bit of one pair inverted from the strobe of one symbol to that of another
  function automatic bit framing_broken(int port, int pair, real t);
    if (!grid_known) return 1'b0;
    for (int k = 0; k < framing_count; k++)
      if (framing_port[k] == port && (pair < 0 || framing_pair[k] == pair)
          && t >= strobe_time(framing_from[k]) && t < strobe_time(framing_to[k]))
        return 1'b1;
    return 1'b0;
  endfunction

  for (genvar port = 0; port < PORTS; port++) begin : g_digitizer
    logic [3:0] pending = '0;
    bit         framing_faulty = 1'b0;

    initial begin
      real    origin, half, t, restart;
      longint edge_count, bit_count;
      int     outage;
      logic [7:0] slot_byte [4];

      wire_slot[port]     = 0;
      stream_offset[port] = 0;
      settle[port]        = 0;
      min_edge_gap[port]  = CORE;
      bit_count           = 0;
      wait (ports_running);
      half   = BIT / (1.0 + ppm[port] * 1.0e-6);
      origin = port_origin_base + phase_ps[port];
      edge_count = 0;
      forever begin
        t = origin + real'(edge_count) * half;
        t = t + wander(port, t - origin);

        // clock absent from the strobe of one symbol to that of another
        outage = -1;
        if (grid_known && capture_clk[port] == 1'b0)
          for (int k = 0; k < outage_count; k++)
            if (outage_port[k] == port && t >= strobe_time(outage_from[k]) && t < strobe_time(outage_to[k]))
              outage = k;
        if (outage >= 0) begin
          restart = strobe_time(outage_to[outage]);
          $fdisplay(events_fd, "outage %0d stop %0.0f restart %0.0f", port, $realtime, restart);
          #(restart - $realtime);
          origin = core_edge_time + CORE * $ceil((restart - core_edge_time) / CORE) + outage_phase[outage];
          edge_count = 0;
          continue;
        end

        // Clock held at a slot boundary for whole slots in mid-window. The digitizer's
        // samples of that time are lost, so the stream and its framing run on in time.
        if (grid_known && bit_count >= bit_offset[port] && (bit_count - bit_offset[port]) % 8 == 0) begin
          int gap;
          gap = -1;
          for (int k = 0; k < gap_count; k++)
            if (gap_port[k] == port && !gap_done[k]
                && t >= strobe_time(gap_symbol[k]) + real'(gap_slot[k]) * 8.0 * BIT)
              gap = k;
          if (gap >= 0) begin
            gap_done[gap] = 1'b1;
            $fdisplay(events_fd, "gap %0d symbol %0d slots %0d stop %0.0f slot %0d level %0d cycle %0d", port,
                      gap_symbol[gap], gap_slots[gap], $realtime, wire_slot[port], capture_clk[port], core_cycle);
            for (int k = 0; k < gap_slots[gap]; k++) begin
              ring_clean[port][wire_slot[port] % RING] = 1'b0;
              wire_slot[port]++;
            end
            edge_count += 8 * gap_slots[gap];
            bit_count  += 8 * gap_slots[gap];
            continue;
          end
        end

        #(t - $realtime);
        capture_clk[port] = ~capture_clk[port];
        if (capture_clk[port]) begin
          real gap;
          gap = $realtime - core_edge_time;
          if (gap > CORE - gap) gap = CORE - gap;
          if (core_edge_time > 0.0 && gap >= 0.0 && gap < min_edge_gap[port]) min_edge_gap[port] = gap;
        end
        edge_count++;

        // bit of this half period, slot boundary shifted by the bit offset
        if ((bit_count - bit_offset[port]) % 8 == 0 && bit_count >= bit_offset[port]) begin
          longint slot, index;
          slot = wire_slot[port];
          for (int d = 0; d < 4; d++) begin
            logic [27:0] value;
            index = slot + lead[port][d] - stream_offset[port];
            value = sample_of(port, index);
            case (d)
              0: slot_byte[d] = {value[27:21], FRAMING[7 - ((slot + lead[port][d]) % 8)]};
              1: slot_byte[d] = {value[20:14], FRAMING[7 - ((slot + lead[port][d]) % 8)]};
              2: slot_byte[d] = {value[13:7],  FRAMING[7 - ((slot + lead[port][d]) % 8)]};
              default: slot_byte[d] = {value[6:0], FRAMING[7 - ((slot + lead[port][d]) % 8)]};
            endcase
            if (framing_broken(port, d, t)) slot_byte[d][0] = ~slot_byte[d][0];
          end
          if (framing_broken(port, -1, t) != framing_faulty) begin
            framing_faulty = !framing_faulty;
            if (framing_faulty) $fdisplay(events_fd, "framing %0d broken slot %0d cycle %0d", port, slot, core_cycle);
            else $fdisplay(events_fd, "framing %0d clean slot %0d cycle %0d", port, slot, core_cycle);
          end
          index = slot + lead_min[port] - stream_offset[port];
          ring_index[port][slot % RING] = index;
          ring_data[port][slot % RING]  = sample_of(port, index);
          ring_clean[port][slot % RING] = settle[port] == 0;
          if (settle[port] > 0) settle[port]--;
          wire_slot[port]++;
        end
        if (bit_count >= bit_offset[port]) begin
          int position;
          position = int'((bit_count - bit_offset[port]) % 8);
          for (int d = 0; d < 4; d++) begin
            logic value;
            value = slot_byte[d][7 - position];
            if (value != pending[d]) begin
              real delay;
              delay = data_delay[port] + pair_delay[port][d] + jitter[port] * uniform();
              pending[d] = value;
              fork
                automatic int  pair = d;
                automatic logic level = value;
                automatic real wait_ps = delay;
                begin
                  #(wait_ps);
                  capture_data[4 * port + pair] = level;
                end
              join_none
            end
          end
        end
        bit_count++;
      end
    end
  end

  // deframer departures, sample 0 and window contents
  bit     tracked [PORTS];
  bit     aligned [PORTS];
  bit     exact [PORTS];
  longint last_slot [PORTS];
  longint last_cycle [PORTS];
  bit     after_strobe [PORTS];
  longint current_symbol = -1;
  longint sample0_seen [PORTS][MAX_SYMBOLS];
  bit     window_bad [PORTS][MAX_SYMBOLS];
  bit     window_started [PORTS][MAX_SYMBOLS];
  longint window_symbol [PORTS];
  longint symbol_start_cycle [MAX_SYMBOLS];
  bit     locked_before [PORTS];
  int     quiet_cycles [PORTS];
  longint quiet_start [PORTS];

  function automatic longint intended_sample0(int port, longint n);
    return sample0_first[port] + longint'(SYMBOL) * n;
  endfunction

  function automatic longint find_slot(int port, logic [27:0] value);
    longint found = -1;
    int     hits = 0;
    for (longint slot = wire_slot[port] - 1; slot >= 0 && slot > wire_slot[port] - RING; slot--)
      if (ring_clean[port][slot % RING] && ring_data[port][slot % RING] == value) begin
        if (hits == 0) found = slot;
        hits++;
      end
    return hits == 1 ? found : -1;
  endfunction

  task automatic set_offset(int port, longint offset, string how);
    settle[port] = lead_span[port] + 1;
    stream_offset[port] = offset;
    aligned[port] = 1'b1;
    $fdisplay(events_fd, "align %0d %s symbol %0d cycle %0d slot %0d first %0d", port, how, current_symbol,
              core_cycle, wire_slot[port], wire_slot[port] + lead_min[port] - offset);
  endtask

  // slot that leaves in the second or third cycle after E0, from the last departure
  function automatic longint predicted_slot(int port);
    longint e0, delta, steps;
    e0 = e0_first + longint'(SYMBOL_CORE) * current_symbol;
    delta = e0 + 1 - last_cycle[port];
    steps = delta / 2;
    if (delta > 2 * steps) steps++;
    return last_slot[port] + steps;
  endfunction

  always @(posedge probe_core_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      // a port that leaves nothing right after E0 has no sample 0 in that symbol
      if (flywheel_seen && core_cycle - e0_first - longint'(SYMBOL_CORE) * current_symbol > 8)
        after_strobe[port] = 1'b0;

      if (!probe_locked[port]) begin
        tracked[port] = 1'b0;
        aligned[port] = 1'b0;
        exact[port]   = 1'b0;
      end
      if (probe_locked[port] != locked_before[port])
        $fdisplay(events_fd, "port_lock %0d %0d cycle %0d", port, probe_locked[port], core_cycle);
      locked_before[port] = probe_locked[port];

      // sample gap, from the eighth consecutive cycle in which a locked port delivers no
      // sample to its next sample, or to the loss of lock
      if (probe_locked[port] && !probe_sample_valid[port]) begin
        quiet_cycles[port]++;
        if (quiet_cycles[port] == 8) quiet_start[port] = core_cycle;
      end else begin
        if (quiet_cycles[port] >= 8)
          $fdisplay(events_fd, "sample_gap %0d start %0d end %0d %s", port, quiet_start[port], core_cycle,
                    probe_locked[port] ? "sample" : "unlocked");
        quiet_cycles[port] = 0;
      end

      if (probe_sample_valid[port]) begin
        logic [27:0] value;
        longint slot;
        value = probe_sample[port];
        slot = -1;
        if (tracked[port] && last_slot[port] + 1 < wire_slot[port] && last_slot[port] + RING > wire_slot[port]
            && ring_clean[port][(last_slot[port] + 1) % RING]
            && ring_data[port][(last_slot[port] + 1) % RING] == value)
          slot = last_slot[port] + 1;
        else
          slot = find_slot(port, value);
        if (slot >= 0) begin
          tracked[port]    = 1'b1;
          last_slot[port]  = slot;
          last_cycle[port] = core_cycle;
        end

        // sample 0 is the first departure in a cycle after E0
        if (after_strobe[port] && current_symbol >= 0) begin
          after_strobe[port] = 1'b0;
          if (slot >= 0 && !exact[port]) begin
            longint want;
            want = intended_sample0(port, current_symbol);
            if (!aligned[port] || slot + lead_min[port] - stream_offset[port] != want)
              set_offset(port, slot + lead_min[port] - want, "exact");
            exact[port] = 1'b1;
          end
          if (current_symbol < MAX_SYMBOLS) begin
            sample0_seen[port][current_symbol] = slot >= 0 ? slot + lead_min[port] - stream_offset[port] : -1;
            $fdisplay(events_fd, "sample0 %0d symbol %0d index %0d intended %0d slot %0d wire %0d", port,
                      current_symbol, sample0_seen[port][current_symbol], intended_sample0(port, current_symbol),
                      slot, wire_slot[port]);
          end
        end
      end

      // every window sample against the stream, from the observed sample 0
      if (probe_window_write[port] && current_symbol >= 0 && current_symbol < MAX_SYMBOLS) begin
        longint index;
        if (probe_window_address[port] == 11'd0) begin
          window_symbol[port] = current_symbol;
          window_started[port][current_symbol] = 1'b1;
        end
        if (window_symbol[port] >= 0 && window_started[port][window_symbol[port]]) begin
          index = sample0_seen[port][window_symbol[port]] + 192 + window_offset[port]
                  + longint'(probe_window_address[port]);
          if (sample0_seen[port][window_symbol[port]] < 0 || probe_window_data[port] != sample_of(port, index))
            window_bad[port][window_symbol[port]] = 1'b1;
        end
      end

      // a port that locks between strobes is placed from its departures
      if (grid_known && tracked[port] && !aligned[port] && !after_strobe[port] && current_symbol >= 0)
        set_offset(port, predicted_slot(port) + lead_min[port] - intended_sample0(port, current_symbol),
                   "predicted");
    end

    if (probe_symbol_strobe) begin
      if (!flywheel_seen) begin
        flywheel_seen = 1'b1;
        e0_first = core_cycle;
        $fdisplay(events_fd, "flywheel start cycle %0d", core_cycle);
      end
      // a relock starts the next symbol at the relock strobe
      if ((core_cycle - e0_first) % SYMBOL_CORE != 0) begin
        if (relocks_allowed) begin
          $fdisplay(events_fd, "relock symbol %0d cycle %0d count %0d", current_symbol + 1, core_cycle,
                    core_cycle - e0_first - longint'(SYMBOL_CORE) * current_symbol);
          e0_first = core_cycle - longint'(SYMBOL_CORE) * (current_symbol + 1);
        end else
          $fdisplay(events_fd, "error flywheel start at cycle %0d off the grid", core_cycle);
      end
      current_symbol = (core_cycle - e0_first) / SYMBOL_CORE;
      if (current_symbol < MAX_SYMBOLS) symbol_start_cycle[current_symbol] = core_cycle;
      $fdisplay(events_fd, "symbol_start %0d cycle %0d", current_symbol, core_cycle);
      for (int port = 0; port < PORTS; port++) begin
        after_strobe[port] = 1'b1;
        if (current_symbol < MAX_SYMBOLS) begin
          sample0_seen[port][current_symbol]   = -1;
          window_bad[port][current_symbol]     = 1'b0;
          window_started[port][current_symbol] = 1'b0;
        end
      end
    end
  end

  // FFT bins as the reorder buffers receive them. A frame is a run of writes into one bank
  // of a port's buffer, closed by a write to the other bank or by FRAME_IDLE cycles without
  // a write, so a frame cut by a relock stays apart from the next. Its line gives the cycle of
  // its first write, the bank, the writes, the addresses written and the bins in address order.
  localparam int FRAME_IDLE = 256;
  int          bins_fd [PORTS];
  logic [35:0] bin_words [PORTS][2048];
  bit          bin_written [PORTS][2048];
  int          bin_count [PORTS];
  bit          bin_bank [PORTS];
  longint      bin_first [PORTS];
  longint      bin_last [PORTS];

  task automatic write_bins(int port);
    int addresses;
    addresses = 0;
    for (int bin = 0; bin < 2048; bin++) addresses += int'(bin_written[port][bin]);
    $fwrite(bins_fd[port], "%0d %0d %0d %0d", bin_first[port], bin_bank[port], bin_count[port], addresses);
    for (int bin = 0; bin < 2048; bin++) begin
      $fwrite(bins_fd[port], " %0d %0d", $signed(bin_words[port][bin][35:18]), $signed(bin_words[port][bin][17:0]));
      bin_words[port][bin]   = '0;
      bin_written[port][bin] = 1'b0;
    end
    $fwrite(bins_fd[port], "\n");
    bin_count[port] = 0;
  endtask

  always @(posedge probe_core_clk)
    if (dump_bins && flywheel_seen)
      for (int port = 0; port < PORTS; port++) begin
        if (bin_count[port] > 0 && (core_cycle - bin_last[port] > FRAME_IDLE
                                    || probe_rb_we[port] && probe_rb_addr[port][11] != bin_bank[port]))
          write_bins(port);
        if (probe_rb_we[port]) begin
          if (bin_count[port] == 0) begin
            bin_first[port] = core_cycle;
            bin_bank[port]  = probe_rb_addr[port][11];
          end
          bin_words[port][probe_rb_addr[port][10:0]]   = probe_rb_data[port];
          bin_written[port][probe_rb_addr[port][10:0]] = 1'b1;
          bin_count[port]++;
          bin_last[port] = core_cycle;
        end
      end

  // status flags and output FIFO high-water marks
  longint underrun_cycles = 0, hazard_cycles = 0, schedule_cycles = 0;
  int     high_water [PORTS];
  always @(posedge probe_core_clk) begin
    if (probe_underrun) underrun_cycles++;
    if (probe_hazard) hazard_cycles++;
    if (probe_schedule_error) schedule_cycles++;
    for (int port = 0; port < PORTS; port++)
      if (int'(probe_high_water[port]) > high_water[port]) high_water[port] = int'(probe_high_water[port]);
  end

  // lane start time from the first strobe, the lane start of symbol n falling in symbol n + 1
  longint lane_start_cycle [MAX_SYMBOLS];
  longint lane_cycle = 0;
  always @(posedge probe_lane_clk) begin
    lane_cycle <= lane_cycle + 1;
    if (probe_lane_start && grid_known) begin
      if (current_symbol >= 1 && current_symbol <= MAX_SYMBOLS) lane_start_cycle[current_symbol - 1] = core_cycle;
      $fdisplay(events_fd, "lane_start cycle %0d after %0.0f symbol %0d lane %0d", core_cycle,
                $realtime - strobe_time0, current_symbol - 1, lane_cycle);
    end
  end

  // report done: the scheduled lane start of each report symbol, the lanes' last header and the
  // REPORT_STATUS fields in the core domain, all sampled before the edge like every other probe
  logic [13:0] report_status_last = '0;
  always @(posedge probe_core_clk) begin
    if (probe_schedule_start && flywheel_seen && probe_desc_index[3:0] == 4'hF)
      $fdisplay(events_fd, "report_start symbol %0d cycle %0d", probe_desc_index, core_cycle);
    if (probe_report_status != report_status_last)
      $fdisplay(events_fd, "report_fields cycle %0d ready %0d busy %0d sequence %0d reset %0d", core_cycle,
                probe_report_status[13], probe_report_status[12], probe_report_status[11:0], probe_core_reset);
    report_status_last = probe_report_status;
  end

  always @(posedge probe_lane_clk)
    for (int port = 0; port < PORTS; port++)
      if (probe_report_written[port])
        $fdisplay(events_fd, "report_written %0d cycle %0d lane %0d after %0.0f", port, core_cycle, lane_cycle,
                  $realtime - core_edge_time);

  // decision point of symbol n, at count 192 of symbol n + 1
  always @(posedge probe_core_clk)
    if (probe_decision && flywheel_seen)
      $fdisplay(events_fd, "decision %0d cycle %0d", current_symbol - 1, core_cycle + 1);

  // strobe pin, missing, stray and moved strobes
  function automatic int strobe_move(int n);
    int cycles = 0;
    for (int k = 0; k < move_count; k++)
      if (n >= move_first[k] && (move_last[k] < 0 || n <= move_last[k])) cycles += move_cycles[k];
    return cycles;
  endfunction

  // A strobe with a side is placed just before ('-') or just after ('+') the core edge that
  // would first sample it in the middle of its cycle, so that it is first sampled by that
  // edge or by the next one. The pattern repeats over the symbols of its move.
  function automatic real strobe_side(int n);
    for (int k = 0; k < side_count; k++)
      if (n >= side_first[k] && (side_last[k] < 0 || n <= side_last[k]))
        return CORE / 2.0 + (side_pattern[k].getc((n - side_first[k]) % side_pattern[k].len()) == "+" ?
                             side_edge[k] : -side_edge[k]);
    return 0.0;
  endfunction

  task automatic strobe_pulse(real at);
    #(at - $realtime);
    strobe = 1'b1;
    #(100000.0);
    strobe = 1'b0;
  endtask

  // A wait on the grid ends within GRID_POLL of a device reset that replaces the grid,
  // because the next grid's first strobe can come before the old grid's next one.
  localparam real GRID_POLL = 50000.0;

  task automatic wait_grid(real at, int mine);
    while (epoch == mine && at - $realtime > GRID_POLL) #(GRID_POLL);
    if (epoch == mine) #(at - $realtime);
  endtask

  // one grid per device reset, numbered by epoch
  initial forever begin
    int mine;
    wait (grid_known);
    mine = epoch;
    for (int k = 0; k < stray_count; k++)
      fork
        automatic int which = k;
        begin
          #(strobe_time(stray_symbol[which]) + CORE * real'(stray_cycle[which]) - $realtime);
          if (grid_known && epoch == mine) begin
            strobe_pulse($realtime);
            $fdisplay(events_fd, "stray symbol %0d cycle %0d", stray_symbol[which], stray_cycle[which]);
          end
        end
      join_none
    // a moved strobe leaves the pin whole core cycles from its place on the grid, and one
    // with a side leaves it next to a core edge
    for (int n = 0; n < MAX_SYMBOLS; n++) begin
      real pin_time;
      pin_time = strobe_time(n) + CORE * real'(strobe_move(n)) + strobe_side(n);
      wait_grid(pin_time < strobe_time(n) ? pin_time : strobe_time(n), mine);
      if (!grid_known || epoch != mine) break;
      if (!missing[n])
        fork
          automatic int  number = n;
          automatic real at = pin_time;
          begin
            #(at - $realtime);
            if (grid_known && epoch == mine) begin
              $fdisplay(events_fd, "strobe_pin %0d cycle %0d time %0.0f moved %0d phase %0.0f reset %0d", number,
                        core_cycle, $realtime, strobe_move(number), $realtime - core_edge_time, probe_core_reset);
              strobe_pulse($realtime);
            end
          end
        join_none
      wait_grid(strobe_time(n), mine);
      if (!grid_known || epoch != mine) break;
      strobe_cycle[n] = core_cycle;
      $fdisplay(events_fd, "strobe %0d cycle %0d time %0.0f%s wire %0d %0d %0d %0d", n, core_cycle, $realtime,
                missing[n] ? " missing" : "", wire_slot[0], wire_slot[1], wire_slot[2], wire_slot[3]);
    end
    wait (epoch != mine);
  end

  // quad SPI host, mode 0, nibbles most significant first
  bit abort_access = 1'b0;

  // segment of the run, 1 from the device reset on, and the steps that belong to one segment only
  int segment = 0;

  function automatic bit in_segment(access_t access);
    return access.only_segment == 0 || access.only_segment == segment + 1;
  endfunction

  task automatic sck_out(logic [3:0] nibble);
    if (abort_access) return;
    host_drive  = 1'b1;
    host_nibble = nibble;
    #(sck_half);
    qspi_sck = 1'b1;
    #(sck_half);
    qspi_sck = 1'b0;
  endtask

  // data nibbles are timed, but not those of reads clocked beyond the 50 MHz limit
  bit read_timed = 1'b1;

  task automatic sck_in(output logic [3:0] nibble, input bit data = 1'b1);
    nibble = 'x;
    if (abort_access) return;
    host_drive = 1'b0;
    #(sck_half);
    qspi_sck = 1'b1;
    nibble = read_sample(data && read_timed);
    #(sck_half);
    qspi_sck = 1'b0;
  endtask

  logic [31:0] last_read = '0;
  logic [31:0] read_words [$];
  longint      read_cycles [$];
  bit          bus_busy = 1'b0;
  longint      transfer_start = -1;
  longint      transfer_fetch = -1;
  int          fetch_watch = -1;

  // first core fetch of the address that a transfer starts at
  always @(posedge probe_core_clk)
    if (fetch_watch >= 0 && transfer_fetch < 0 && probe_host_fetch && probe_host_address == 24'(fetch_watch))
      transfer_fetch = core_cycle + 1;

  // the poll calls the bus task instead of itself, because Verilator does not see a
  // recursive task write qspi_cs_n and then evaluates logic fed by it late
  task automatic host_access(access_t access);
    if (access.op == "p") begin
      repeat (access.count) @(posedge probe_core_clk);
      $fdisplay(events_fd, "pause step %0d cycle %0d", access.step, core_cycle);
      return;
    end

    // MAP_STATUS read until the BUSY bits of the named ports clear
    if (access.wait_idle) begin
      access_t status_read;
      status_read = access;
      status_read.wait_idle = 1'b0;
      status_read.count     = 1;
      for (int tries = 0; tries < 1000; tries++) begin
        host_transfer(status_read);
        if (abort_access || (last_read[7:4] & 4'(access.count)) == 4'd0) return;
      end
      $fdisplay(events_fd, "error map banks of ports %b still busy", 4'(access.count));
      return;
    end
    host_transfer(access);
  endtask

  task automatic host_transfer(access_t access);
    logic [31:0] word;
    logic [7:0]  command;
    real         normal_half;
    // the report reads share the bus with the plan, so a transfer waits for the one under way
    while (bus_busy) @(posedge probe_core_clk);
    bus_busy = 1'b1;
    transfer_start = core_cycle;
    transfer_fetch = -1;
    fetch_watch    = access.address;
    read_words = {};
    read_cycles = {};
    normal_half = sck_half;
    if (access.op == "l" || access.op == "f") sck_half = FAST_SCK_HALF;
    read_timed = sck_half == normal_half;
    command = access.read ? 8'h0B : access.op == "u" ? 8'h03 : 8'h02;
    qspi_cs_n = 1'b0;
    for (int k = 1; k >= 0; k--) sck_out(command[4*k +: 4]);
    for (int k = 5; k >= 0; k--) sck_out(access.address[4*k +: 4]);
    if (access.read) begin
      for (int k = 0; k < 8; k++) begin
        logic [3:0] ignored;
        sck_in(ignored, 1'b0);
      end
      for (int w = 0; w < access.count; w++) begin
        for (int k = 7; k >= 0; k--) begin
          logic [3:0] nibble;
          sck_in(nibble);
          word[4*k +: 4] = nibble;
        end
        if (abort_access) break;
        $fdisplay(events_fd, "read %06x %08x cycle %0d symbol %0d%s", access.address + w, word, core_cycle,
                  access.symbol, access.step > 0 ? $sformatf(" step %0d", access.step) : "");
        last_read = word;
        read_words.push_back(word);
        read_cycles.push_back(core_cycle);

        // a report burst runs on over the entries that its header announces
        if (access.op == "R" && w == 1) access.count = 2 + 2 * (word[10:0] > 11'd63 ? 63 : int'(word[10:0]));
      end
    end else
      // the last word of a cut write stops after its first few nibbles
      foreach (access.data[w])
        for (int k = 7; k >= 0; k--)
          if (w + 1 < access.data.size() || access.cut_nibbles == 0 || k >= 8 - access.cut_nibbles)
            sck_out(access.data[w][4*k +: 4]);
    host_drive = 1'b0;
    #(sck_half);
    qspi_cs_n = 1'b1;
    sck_half = normal_half;
    fetch_watch = -1;
    if (!access.read && access.step > 0)
      $fdisplay(events_fd, "write %06x step %0d cycle %0d symbol %0d", access.address, access.step, core_cycle,
                access.symbol);
    #(4.0 * sck_half);

    // released only now, so the caller takes its words before another transfer starts
    bus_busy = 1'b0;
  endtask

  // before the strobe, the first access starts with the first core cycle out of reset
  bit boot_done = 1'b0;
  initial forever begin
    wait (reset_n);
    @(negedge probe_core_reset);
    last_read = '0;
    $fdisplay(events_fd, "core out of reset cycle %0d", core_cycle);
    foreach (host_plan[k])
      if (host_plan[k].symbol == -2 && in_segment(host_plan[k])) host_access(host_plan[k]);

    // the core is ready once the identity reads back
    begin
      access_t probe_read;
      probe_read.symbol  = -1;
      probe_read.read    = 1'b1;
      probe_read.address = 0;
      probe_read.count   = 1;
      for (int tries = 0; tries < 200 && last_read != ID_WORD; tries++) host_access(probe_read);
      if (last_read != ID_WORD) $fdisplay(events_fd, "error host port never ready");
    end

    foreach (host_plan[k])
      if ((host_plan[k].symbol == -1 || host_plan[k].symbol == -3) && in_segment(host_plan[k]))
        host_access(host_plan[k]);
    boot_done = 1'b1;
    $fdisplay(events_fd, "boot accesses done cycle %0d", core_cycle);
    @(posedge probe_core_reset);
    boot_done = 1'b0;
  end

  // port status around a port reset: one read while the reset is asserted, which also
  // gives the cycles from chip select to the fetch, and one fetched in the first cycle after it
  longint reset_first_edge = -1, reset_last_edge = -1;
  bit     reset_sampled = 1'b0;
  bit     fetch_armed = 1'b0;
  longint fetch_edge = -1;
  bit     fetch_in_reset, fetch_valid;

  // edges are numbered by the core cycle count that they complete
  always @(posedge probe_core_clk)
    if (reset_read_port >= 0) begin
      if (probe_status[reset_read_port].in_reset) begin
        if (!reset_sampled) reset_first_edge = core_cycle + 1;
        reset_last_edge = core_cycle + 1;
      end
      reset_sampled = probe_status[reset_read_port].in_reset;
      if (fetch_armed && probe_host_fetch && probe_host_address == 24'(reset_read_address)) begin
        fetch_armed    = 1'b0;
        fetch_edge     = core_cycle + 1;
        fetch_in_reset = probe_status[reset_read_port].in_reset;
        fetch_valid    = probe_desc_valid[reset_read_port];
      end
    end

  task automatic timed_status_read(string phase, int count, longint start_edge, output longint fetch);
    access_t access;
    string   words;
    access.symbol  = -4;
    access.read    = 1'b1;
    access.address = reset_read_address;
    access.count   = count;
    access.data    = {};
    if (core_cycle > start_edge)
      $fdisplay(events_fd, "error status read %s due at cycle %0d, already %0d", phase, start_edge, core_cycle);
    while (core_cycle < start_edge) begin
      @(posedge probe_core_clk);
      #(1000.0);
    end
    fetch_edge  = -1;
    fetch_armed = 1'b1;
    host_transfer(access);
    fetch = fetch_edge;
    words = "";
    foreach (read_words[k]) words = {words, $sformatf(" %08x", read_words[k])};
    $fdisplay(events_fd, "port_reset_read %s port %0d start %0d fetch %0d reset_first %0d reset_last %0d %s%s",
              phase, reset_read_port, start_edge, fetch, reset_first_edge, reset_last_edge,
              $sformatf("in_reset %0d valid %0d words", fetch_in_reset, fetch_valid), words);
  endtask

  initial begin
    longint start, fetch;
    wait (grid_known);
    if (reset_read_port >= 0) begin
      do @(posedge probe_core_clk); while (!probe_status[reset_read_port].in_reset);
      #(1000.0);
      start = core_cycle + 1;
      timed_status_read("during", reset_read_during, start, fetch);

      // the reset is released after 1,024 cycles with the clock present, and the delay to the fetch
      // counts from the transfer's own start, which another transfer on the bus can hold back
      start = transfer_start;
      if (fetch >= 0) timed_status_read("after", reset_read_after, reset_first_edge + 1024 - (fetch - start), fetch);
      else $fdisplay(events_fd, "error no fetch seen for the status read during the port reset");
    end
  end

  // map write that reaches the core in the cycles held after a decision pulse
  longint first_decision_edge = -1;
  bit     staged_armed = 1'b0, staged_before = 1'b0;
  longint staged_edge = -1;

  always @(posedge probe_core_clk)
    if (held_write_symbol >= 0) begin
      if (probe_decision && first_decision_edge < 0 && grid_known) first_decision_edge = core_cycle + 1;
      if (staged_armed && probe_host_staged && !staged_before) begin
        staged_armed = 1'b0;
        staged_edge  = core_cycle + 1;
      end
      staged_before = probe_host_staged;
    end

  task automatic timed_write(longint start_edge, int address, logic [31:0] data, output longint staged);
    access_t access;
    access.symbol  = -4;
    access.read    = 1'b0;
    access.address = address;
    access.count   = 1;
    access.data    = {data};
    if (core_cycle > start_edge)
      $fdisplay(events_fd, "error held write due at cycle %0d, already %0d", start_edge, core_cycle);
    while (core_cycle < start_edge) begin
      @(posedge probe_core_clk);
      #(1000.0);
    end
    staged_edge  = -1;
    staged_armed = 1'b1;
    host_transfer(access);
    repeat (16) @(posedge probe_core_clk);
    staged = staged_edge;
  endtask

  // HOST_ERROR written with 0 changes nothing and gives the cycles from the start of a
  // write to the cycle in which the core takes it
  initial begin
    longint start, staged, decision;
    wait (grid_known);
    if (held_write_symbol >= 0) begin
      wait (first_decision_edge >= 0);
      start = first_decision_edge + 1000;
      timed_write(start, 6, 32'h0, staged);
      decision = first_decision_edge + longint'(SYMBOL_CORE) * held_write_symbol;
      if (staged >= 0) timed_write(decision + 1 - (staged - start), held_write_address, held_write_data, staged);
      $fdisplay(events_fd, "held_write decision %0d staged %0d", decision, staged);
    end
  end

  // ingress reports, read by the procedure of the interface manual
  localparam int REPORT_STATUS = 24'h000009;
  localparam int REPORT_WINDOW = 24'h200000;
  longint status_fetch_delay = -1;
  int     report_pending = 0;

  task automatic wait_cycle(longint cycle);
    while (core_cycle < cycle) @(posedge probe_core_clk);
    #(1000.0);
  endtask

  function automatic access_t report_access(int address, int count, byte op);
    access_t access;
    access.symbol      = -5;
    access.read        = 1'b1;
    access.wait_idle   = 1'b0;
    access.address     = address;
    access.count       = count;
    access.data        = {};
    access.step        = 0;
    access.op          = op;
    access.cut_nibbles = 0;
    return access;
  endfunction

  task automatic report_status_read(int tag, string step, output logic [31:0] value);
    host_transfer(report_access(REPORT_STATUS, 1, 0));
    value = read_words.size() ? read_words[0] : 'x;
    if (status_fetch_delay < 0 && transfer_fetch >= 0) status_fetch_delay = transfer_fetch - transfer_start;
    $fdisplay(events_fd, "report_status %0d %s %08x start %0d fetch %0d", tag, step, value, transfer_start,
              transfer_fetch);
  endtask

  // header, then the entries that the header announces, in one burst
  task automatic report_burst(int tag, int port, int bank);
    host_transfer(report_access(REPORT_WINDOW + 'h100 * port + 'h80 * bank, 2, "R"));
    foreach (read_words[w])
      $fdisplay(events_fd, "report_word %0d %0d %0d %0d %08x cycle %0d", tag, port, bank, w, read_words[w],
                read_cycles[w]);
  endtask

  // The mode and sequence number are read from the plan by tag, because Verilator gave every forked
  // call the mode argument of the last one.
  task automatic report_procedure(int tag);
    logic [31:0] first, last;
    int          symbol, bank;
    longint      next_start;
    symbol = 16 * report_number[tag] + 15;
    bank   = report_number[tag] % 2;

    // words left in the banks, read once early in the run with no check of the status
    if (report_mode[tag] == LEFT) begin
      while (current_symbol < 2) @(posedge probe_core_clk);
      repeat (1000) @(posedge probe_core_clk);
      report_status_read(tag, "first", first);
      for (int port = 0; port < PORTS; port++) report_burst(tag, port, bank);
      $fdisplay(events_fd, "report_read %0d sequence %0d mode %s bank %0d accepted 0", tag,
                report_number[tag], MODE_NAMES[report_mode[tag]], bank);
      return;
    end

    // status polled from about the report done until the report is complete
    if (symbol + 1 >= MAX_SYMBOLS) $fatal(1, "report %0d lies beyond %0d symbols", report_number[tag], MAX_SYMBOLS);
    while (current_symbol <= symbol + 1 || lane_start_cycle[symbol] < 0) @(posedge probe_core_clk);
    wait_cycle(lane_start_cycle[symbol] + 3000);
    for (int tries = 0; ; tries++) begin
      report_status_read(tag, "first", first);
      if (first[17] && !first[16] && first[11:0] == 12'(report_number[tag])) break;
      if (tries == 20) begin
        $fdisplay(events_fd, "error report %0d never complete, REPORT_STATUS %08x", report_number[tag], first);
        break;
      end
      repeat (500) @(posedge probe_core_clk);
    end
    if (first[17] && !first[16]) bank = int'(first[0]);

    // a straddling read takes its bank across the rewrite by the report of two periods later,
    // whose four headers are written last, about 2,890 cycles after its lane start
    next_start = lane_start_cycle[symbol] + 16 * SYMBOL_CORE;
    for (int port = 0; port < PORTS; port++) begin
      if (report_mode[tag] == STRADDLE) wait_cycle(next_start + 16 * SYMBOL_CORE - 500 + 1250 * port);
      report_burst(tag, port, bank);
    end

    // last status read just before the next report sets BUSY, or well inside its BUSY
    if (report_mode[tag] == BEFORE || report_mode[tag] == BUSY) begin
      if (status_fetch_delay < 0) $fdisplay(events_fd, "error no fetch seen for a REPORT_STATUS read");
      wait_cycle(next_start + (report_mode[tag] == BEFORE ? -24 : 1000) - status_fetch_delay);
    end
    report_status_read(tag, "last", last);
    $fdisplay(events_fd, "report_read %0d sequence %0d mode %s bank %0d accepted %0d", tag, report_number[tag],
              MODE_NAMES[report_mode[tag]], bank, first == last && first[17] && !first[16]);
  endtask

  // procedures of each segment start with its grid
  initial forever begin
    int mine;
    wait (grid_known);
    mine = epoch;
    for (int n = 0; n < MAX_SYMBOLS; n++) lane_start_cycle[n] = -1;
    for (int k = 0; k < report_count; k++)
      if (report_segment[k] == mine - 1) begin
        report_pending++;
        fork
          automatic int tag = k;
          begin
            report_procedure(tag);
            report_pending--;
          end
        join_none
      end
    wait (epoch != mine);
  end

  task automatic wait_reports();
    real limit;
    limit = $realtime + 40.0 * SYMBOL_PS;
    while (report_pending > 0) begin
      if ($realtime > limit) begin
        $fdisplay(events_fd, "error %0d report reads unfinished", report_pending);
        return;
      end
      #(1.0e6);
    end
  endtask

  // map updates from just after D of symbol n-1 to D of symbol n
  localparam int UPDATE_START = 4800 + 8;
  initial forever begin
    int mine;
    wait (grid_known);
    mine = epoch;
    foreach (host_plan[k]) begin
      int grid_symbol;
      if (host_plan[k].symbol < 0 || !in_segment(host_plan[k])) continue;
      grid_symbol = host_plan[k].symbol + grid_lead;
      if ($realtime < strobe_time(grid_symbol - 1) + CORE * real'(UPDATE_START))
        #(strobe_time(grid_symbol - 1) + CORE * real'(UPDATE_START) - $realtime);
      if (!grid_known || epoch != mine) break;
      host_access(host_plan[k]);
      if ($realtime > strobe_time(grid_symbol) + CORE * 4800.0)
        $fdisplay(events_fd, "error host update of symbol %0d ends %0.0f ns after the decision point",
                  host_plan[k].symbol, ($realtime - strobe_time(grid_symbol) - CORE * 4800.0) / 1000.0);
    end
    wait (epoch != mine);
  end

  // link receiver, sampling half a bit after every clock edge
  logic [7:0]  pair_shift [16];
  longint      link_bit = 0;
  int          grid_phase = -1;
  real         bit_time [16];
  longint      bit_cycle [16];
  bit          in_frame [PORTS];
  int          frame_slot [PORTS];
  logic [31:0] frame_words [PORTS][SLOTS];
  real         frame_time [PORTS];
  longint      frame_cycle [PORTS];
  int          frames_done [PORTS];
  int          frames_through [PORTS];
  longint      stray_words [PORTS];
  bit          stray_last [PORTS];

  // grid strobe of symbol n, one later when the grid's first strobe fell in the core reset
  int grid_lead = 0;

  task automatic close_frame(int group, int slots);
    int n;
    n = int'(frame_words[group][1][31:16]);
    in_frame[group] = 1'b0;
    // a relock can drop frames, so a run with relocks records them up to its last symbol
    if (relocks_allowed ? n < frame_limit : frames_done[group] < frame_limit) begin
      $fdisplay(link_fd, "frame %0d symbol %0d header_cycle %0d header_time %0.0f strobe_cycle %0d e0_cycle %0d slots %0d",
                group, n, frame_cycle[group], frame_time[group],
                n + grid_lead < MAX_SYMBOLS ? strobe_cycle[n + grid_lead] : -1,
                n < MAX_SYMBOLS ? symbol_start_cycle[n] : -1, slots);
      for (int s = 0; s < SLOTS; s++) $fwrite(frames_fd[group], "%08x\n", s < slots ? frame_words[group][s] : 32'h0);
    end
    frames_done[group]++;
    if (n + 1 > frames_through[group]) frames_through[group] = n + 1;
  endtask

  task automatic link_slot(int group, logic [31:0] word, real first_time, longint first_cycle);
    // after a relock the next header cuts a frame short
    if (in_frame[group] && relocks_allowed && word == SYNC_WORD && frame_slot[group] >= 2)
      close_frame(group, frame_slot[group]);
    if (!in_frame[group]) begin
      if (word == SYNC_WORD) begin
        in_frame[group]    = 1'b1;
        frame_slot[group]  = 1;
        frame_words[group][0] = word;
        frame_time[group]  = first_time;
        frame_cycle[group] = first_cycle;
      end else if (word != IDLE_WORD) stray_words[group]++;
      stray_last[group] = !in_frame[group] && word != IDLE_WORD;
      return;
    end
    frame_words[group][frame_slot[group]] = word;
    frame_slot[group]++;
    if (frame_slot[group] == SLOTS) close_frame(group, SLOTS);
  endtask

  always @(link_clk) begin
    #(BIT / 2.0);
    for (int pair = 0; pair < 16; pair++) pair_shift[pair] = {pair_shift[pair][6:0], link_data[pair]};
    bit_time[link_bit % 16]  = $realtime - BIT / 2.0;
    bit_cycle[link_bit % 16] = core_cycle;
    if (grid_phase < 0 && {pair_shift[0], pair_shift[1], pair_shift[2], pair_shift[3]} == SYNC_WORD)
      grid_phase = int'(link_bit % 8);

    // A relock at an odd count moves the slot grid by one core cycle. The word taken last on
    // the old grid overlaps H0, so it is dropped from the frame that H0 cuts short.
    else if (relocks_allowed && grid_phase >= 0 && link_bit % 8 != grid_phase
             && {pair_shift[0], pair_shift[1], pair_shift[2], pair_shift[3]} == SYNC_WORD) begin
      $fdisplay(events_fd, "link grid phase %0d to %0d cycle %0d", grid_phase, link_bit % 8, core_cycle);
      for (int group = 0; group < PORTS; group++)
        if (in_frame[group] && frame_slot[group] > 2) frame_slot[group]--;
        else if (!in_frame[group] && stray_last[group]) stray_words[group]--;
      grid_phase = int'(link_bit % 8);
    end

    if (grid_phase >= 0 && link_bit % 8 == grid_phase)
      for (int group = 0; group < PORTS; group++)
        link_slot(group, {pair_shift[4*group], pair_shift[4*group + 1], pair_shift[4*group + 2],
                          pair_shift[4*group + 3]}, bit_time[(link_bit + 9) % 16], bit_cycle[(link_bit + 9) % 16]);
    link_bit++;
  end

  // run, in two segments when a device reset cuts it
  int frame_limit = 0;

  task automatic open_segment(string path);
    for (int port = 0; port < PORTS; port++) begin
      frames_fd[port] = $fopen($sformatf("%s/frames%0d.txt", path, port), "w");
      if (dump_bins) bins_fd[port] = $fopen($sformatf("%s/fft%0d.txt", path, port), "w");
      bin_count[port] = 0;
    end
    link_fd = $fopen({path, "/link.txt"}, "w");
  endtask

  task automatic close_segment(string path, int count);
    for (int port = 0; port < PORTS; port++) begin
      int fd;
      fd = $fopen($sformatf("%s/sample0_%0d.txt", path, port), "w");
      for (int n = 0; n < count; n++)
        $fdisplay(fd, "%0d", sample0_seen[port][n] >= 0 ? sample0_seen[port][n] : intended_sample0(port, n));
      $fclose(fd);
      for (int n = 0; n < count; n++)
        $fdisplay(events_fd, "window %0d symbol %0d %s", port, n,
                  !window_started[port][n] ? "none" : window_bad[port][n] ? "bad" : "good");
      $fclose(frames_fd[port]);
      if (dump_bins && bin_count[port] > 0) write_bins(port);
      if (dump_bins) $fclose(bins_fd[port]);
    end
    $fclose(link_fd);
  endtask

  // first strobe in the middle of a core cycle once every port is locked and the host is done
  task automatic place_grid();
    real limit;
    limit = $realtime + real'(lock_timeout_ns) * 1.0e3;
    while (!(&probe_locked && boot_done)) begin
      if (!boot_done) limit = $realtime + real'(lock_timeout_ns) * 1.0e3;
      if ($realtime > limit) begin
        $fdisplay(events_fd, "error ports not locked after %0d ns", lock_timeout_ns);
        for (int port = 0; port < PORTS; port++)
          $fdisplay(events_fd, "status %0d present %0d locked %0d reset %0d taps %p offsets %p delays %p", port,
                    probe_status[port].clock_present, probe_status[port].locked, probe_status[port].in_reset,
                    probe_status[port].tap, probe_status[port].bit_offset, probe_status[port].slot_delay);
        $fflush(events_fd);
        $fatal(1, "ports not locked after %0d ns", lock_timeout_ns);
      end
      @(posedge probe_core_clk);
    end
    repeat (256 + grid_delay) @(posedge probe_core_clk);
    strobe_time0 = $realtime + CORE / 2.0;
    epoch++;
    grid_known = 1'b1;
    $fdisplay(events_fd, "locked cycle %0d first strobe %0.0f", core_cycle, strobe_time0);
  endtask

  // The first strobe of the grid rises while the core reset is asserted, timed from the PLL
  // lock or from the rise of reset_n, either of which starts the gearing sequence, and the grid
  // runs on from it, so the flywheel must lock on the next one.
  real reset_pin_rise = -1.0;

  task automatic place_reset_strobe();
    real lock_time;
    if (reset_kind < 2) begin
      lock_time = reset_pin_rise;
    end else begin
      if (pll_locked !== 1'b0) begin
        $fdisplay(events_fd, "error the PLL did not unlock in the reference stop");
        $fflush(events_fd);
        $fatal(1, "the PLL did not unlock in the reference stop");
      end
      @(posedge pll_locked);
      lock_time = $realtime;
    end
    strobe_time0 = lock_time + real'(reset_strobe_ns) * 1.0e3;
    if (strobe_time0 <= $realtime) begin
      $fdisplay(events_fd, "error the strobe %0d ns after the PLL lock with reset_n high is already past",
                reset_strobe_ns);
      $fflush(events_fd);
      $fatal(1, "the strobe %0d ns after the PLL lock with reset_n high is already past", reset_strobe_ns);
    end
    grid_lead    = 1;
    epoch++;
    grid_known = 1'b1;
    $fdisplay(events_fd, "locked cycle %0d first strobe %0.0f, %0d ns after the PLL lock with reset_n high at %0.0f",
              core_cycle, strobe_time0, reset_strobe_ns, lock_time);
    fork
      begin
        bit in_reset, high_at_end;
        real reset_end;
        #(strobe_time0 - $realtime);
        in_reset  = probe_core_reset === 1'b1;
        reset_end = -1.0;
        high_at_end = 1'b0;
        if (in_reset) begin
          @(negedge probe_core_reset);
          reset_end   = $realtime;
          high_at_end = strobe;
        end
        $fdisplay(events_fd, "reset_strobe rise %0.0f in_reset %0d reset_end %0.0f high_at_end %0d", strobe_time0,
                  in_reset, reset_end, high_at_end);
      end
    join_none
  endtask

  task automatic wait_frames(int count);
    real limit;
    limit = strobe_time0 + (real'(count + grid_lead) + 3.0) * SYMBOL_PS
            + CORE * real'(strobe_move(count + grid_lead) > 0 ? strobe_move(count + grid_lead) : 0);
    while (!(frames_done[0] >= count && frames_done[1] >= count && frames_done[2] >= count
             && frames_done[3] >= count)
           && !(relocks_allowed && frames_through[0] >= count && frames_through[1] >= count
                && frames_through[2] >= count && frames_through[3] >= count)) begin
      // the run goes on to its end, so that the checks still judge the frames that came
      if ($realtime > limit) begin
        $fdisplay(events_fd, "error frames missing at the end of the run: %0d %0d %0d %0d", frames_done[0],
                  frames_done[1], frames_done[2], frames_done[3]);
        return;
      end
      #(1.0e6);
    end
  endtask

  // reset pin (kinds 0 and 1) or reference stopped until the PLL unlocks (2 and 3), in the
  // 21st word of a map-write burst (even kinds) or in a read's dummy cycles (odd kinds)
  task automatic device_reset(int kind);
    access_t access;
    real     at;
    access.symbol  = -1;
    access.wait_idle = 1'b0;
    access.read    = kind % 2 == 1;
    access.address = access.read ? 0 : 24'h10_0000;
    access.count   = access.read ? 1 : 64;
    access.data    = {};
    for (int k = 0; k < 64; k++) access.data.push_back(32'h0);
    at = $realtime + 2.0 * sck_half * (access.read ? 12.5 : 168.5);
    fork
      host_access(access);
      begin
        #(at - $realtime);
        abort_access = 1'b1;
        segment = 1;
        $fdisplay(events_fd, "device_reset kind %0d cycle %0d", kind, core_cycle);
        if (kind < 2) begin
          reset_n = 1'b0;
          #(2.0e6);
          reset_n = 1'b1;
          reset_pin_rise = $realtime;
        end else begin
          ref_stopped = 1'b1;
          #(real'(reset_stop_ns) * 1.0e3);
          ref_stopped = 1'b0;
        end
      end
    join
    abort_access = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("folder=%s", folder)) $fatal(1, "no +folder=");
    read_plan({folder, "/plan.txt"});
    for (int port = 0; port < PORTS; port++) begin
      string name;
      name = $sformatf("%s/port%0d.slots", folder, port);
      $readmemh(name, stream, longint'(port) * MAX_SAMPLES * 4, longint'(port) * MAX_SAMPLES * 4 + stream_length[port] * 4 - 1);
      lead_min[port]  = lead[port][0];
      lead_span[port] = 0;
      for (int d = 0; d < 4; d++) begin
        if (lead[port][d] < lead_min[port]) lead_min[port] = lead[port][d];
      end
      for (int d = 0; d < 4; d++)
        if (lead[port][d] - lead_min[port] > lead_span[port]) lead_span[port] = lead[port][d] - lead_min[port];
    end
    events_fd = $fopen({folder, "/events.txt"}, "w");
    open_segment(folder);
    frame_limit = reset_symbol >= 0 ? reset_symbol : symbols;

    // device reset, then the port clocks against the core clock
    #(1.0e6);
    reset_n = 1'b1;
    wait (probe_core_reset === 1'b0);
    repeat (64) @(posedge probe_core_clk);
    port_origin_base = $realtime + BIT;
    ports_running = 1'b1;
    $fdisplay(events_fd, "ports start time %0.0f", port_origin_base);

    place_grid();
    wait_frames(frame_limit);
    wait_reports();
    close_segment(folder, frame_limit);

    if (reset_symbol >= 0) begin
      frame_limit = 0;
      device_reset(reset_kind);
      grid_known     = 1'b0;
      flywheel_seen  = 1'b0;
      current_symbol = -1;
      grid_phase     = -1;
      for (int port = 0; port < PORTS; port++) begin
        after_strobe[port] = 1'b0;
        frames_done[port]  = 0;
        frames_through[port] = 0;
        in_frame[port]     = 1'b0;
      end
      $fdisplay(events_fd, "segment 1 start cycle %0d", core_cycle);
      open_segment({folder, "/after_reset"});
      frame_limit = symbols;
      if (reset_strobe_ns >= 0) place_reset_strobe();
      else place_grid();
      wait_frames(symbols);
      wait_reports();
      close_segment({folder, "/after_reset"}, symbols);
    end

    for (int port = 0; port < PORTS; port++) begin
      $fdisplay(events_fd, "edge_gap %0d %0.0f", port, min_edge_gap[port]);
      $fdisplay(events_fd, "high_water %0d %0d", port, high_water[port]);
      $fdisplay(events_fd, "stray_words %0d %0d", port, stray_words[port]);
    end
    $fdisplay(events_fd, "flags underrun %0d hazard %0d schedule %0d", underrun_cycles, hazard_cycles,
              schedule_cycles);
    $fdisplay(events_fd, "host_read_timing nibbles %0d setup %0.3f hold %0.3f violations %0d", read_samples,
              read_setup_margin, read_hold_margin, read_violations);
    if (read_violations) $fdisplay(events_fd, "error host read timing: %s", read_violation_first);
    $display("host read timing: %s", read_timing_summary());
    $fdisplay(events_fd, "end time %0.0f cycle %0d", $realtime, core_cycle);
    $fclose(events_fd);
    $finish;
  end

endmodule
