package kinvara_pkg;

  // symbol and schedule, core cycles from the strobe of symbol n
  localparam int SYMBOL_CYCLES   = 4608;
  localparam int LANE_SYMBOL     = 3456;
  localparam int FFT_SIZE        = 2048;
  localparam int WINDOW_BASE     = 192;
  localparam int FFT_READ_A      = 2720;
  localparam int FFT_READ_B      = 4768;
  localparam int FFT_LATENCY_MAX = 2096;
  localparam int DECISION_POINT  = 4800;
  localparam int HEADER_TIME     = 8704;
  localparam int LANE_START      = 8832;
  localparam int FRAME_SLOTS     = 2304;

  // words
  localparam int SAMPLE_WIDTH = 14;
  localparam int BIN_WIDTH    = 18;
  localparam int LOG_WIDTH    = 16;
  localparam int OUT_WIDTH    = 12;
  localparam int LLR_WIDTH    = 6;

  localparam logic [31:0] SYNC_WORD = 32'hA55A_C33C;
  localparam logic [31:0] IDLE_WORD = 32'h3CC3_5AA5;
  localparam logic [7:0]  FRAMING_PATTERN = 8'b1110_1000;  // first slot in bit 7

  // map entry types
  localparam logic [1:0] MAP_EXCLUDED = 2'd0;
  localparam logic [1:0] MAP_UNUSED   = 2'd1;
  localparam logic [1:0] MAP_ACTIVE   = 2'd2;

  // tracker and equalizer register defaults
  localparam logic [15:0] DEFAULT_A_ON       = 16'd4300;
  localparam logic [15:0] DEFAULT_A_OFF      = 16'd3800;
  localparam logic [2:0]  DEFAULT_K_S        = 3'd3;
  localparam logic [2:0]  DEFAULT_K_F        = 3'd0;
  localparam logic [10:0] DEFAULT_TRIM       = 11'd64;
  localparam logic [15:0] DEFAULT_NOISE_BIAS = 16'd853;
  localparam logic [15:0] DEFAULT_LLR_OFFSET = 16'd2048;
  localparam logic [6:0]  DEFAULT_WINDOW     = 7'd64;
  localparam logic [4:0]  DEFAULT_REPORT_MIN = 5'd6;

  typedef struct packed {
    logic [4:0]  report_min;
    logic [15:0] a_on;
    logic [15:0] a_off;
    logic [2:0]  k_s;
    logic [2:0]  k_f;
    logic [10:0] trim;
    logic [15:0] noise_bias;
    logic [15:0] llr_offset;
  } lane_params_t;

  // settled at the decision point, held until the next one
  typedef struct packed {
    logic [15:0]      index;
    logic [3:0]       valid;
    logic [3:0]       bank;
    logic [3:0][11:0] active;
  } symbol_desc_t;

  typedef struct packed {
    logic signed [11:0] i;
    logic signed [11:0] q;
    logic [5:0]         llr;
    logic               ingress;
    logic               pilot;
  } sub_word_t;

  // from each port's front end to the scheduler and host, core domain
  typedef struct packed {
    logic            clock_present;
    logic            locked;
    logic            window_clean;   // locked, no framing error since window start, no gap since strobe
    logic            in_reset;
    logic            framing_error;  // one-cycle pulse per errored slot
    logic            loss;           // one-cycle pulse at loss of framing or clock
    logic [3:0][6:0] tap;
    logic [3:0][2:0] bit_offset;
    logic [3:0][1:0] slot_delay;
  } port_status_t;

endpackage
