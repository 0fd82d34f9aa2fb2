`timescale 1ns/1ps

module suhail_tr_tb;

  import tr_signal_pkg::*;

  // clocks
  localparam real CLK_A_PERIOD_NS = 0.941176;
  localparam real CLK_B_PERIOD_NS = 1.333333;
  localparam real SCAN_CLK_PERIOD_NS = 5.0;
  localparam int RESET_CYCLES = 16;
  localparam int SCAN_ENTRY_CYCLES = 4;
  localparam int RATE_ACK_CYCLES = 4;
  localparam int RATE_READY_FALL_CYCLES = 4;
  localparam int RATE_SETTLE_CYCLES = 32;
  localparam int RATE_DRAIN_EDGES = 16;
  localparam int RATE_CLOSE_EDGES = 3;
  localparam int RATE_OPEN_EDGES = 4;

  // stream
  localparam int LANES = 8;
  localparam int SAMPLES_PER_SYMBOL = 2;
  localparam real ROLL_OFF = 0.25;
  localparam int SAMPLE_LIMIT = 127;
  localparam int TUSER_REPLY = 0;
  localparam int TUSER_SKIP = 1;
  localparam int TUSER_VOID = 2;

  // configuration packets
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam int MAX_WORDS = 15;
  localparam logic [7:0] STATUS_OK = 8'd0;
  localparam logic [7:0] STATUS_BAD_OP = 8'd1;
  localparam logic [7:0] STATUS_BAD_COUNT = 8'd2;
  localparam logic [7:0] STATUS_TRUNCATED = 8'd3;
  localparam logic [7:0] STATUS_REFUSED = 8'd4;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'd5;
  localparam logic [7:0] STATUS_LANE_OFF = 8'd6;
  localparam logic [7:0] STATUS_UNEXPECTED = 8'd7;

  // top registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_OVERFLOW = 8'h03;
  localparam logic [7:0] REG_SLIP = 8'h04;
  localparam logic [7:0] REG_LOCK = 8'h05;
  localparam logic [7:0] REG_LOCK_LOST = 8'h06;
  localparam logic [7:0] REG_K_THETA = 8'h08;
  localparam logic [7:0] REG_K_OMEGA = 8'h09;
  localparam logic [7:0] REG_K_C = 8'h0A;
  localparam logic [7:0] REG_K_SIGMA = 8'h10;
  localparam logic [7:0] REG_SKEW = 8'h18;
  localparam logic [7:0] REG_THETA = 8'h20;
  localparam logic [7:0] REG_OMEGA = 8'h21;
  localparam logic [7:0] REG_SIGMA = 8'h28;
  localparam logic [7:0] REG_LANE_SLIPS = 8'h30;
  localparam logic [7:0] REG_COMMON_SLIPS = 8'h38;
  localparam logic [31:0] ID_VALUE = 32'h5452_0001;
  localparam logic [31:0] CTRL_RESET = 32'h0000_00FF;
  localparam logic [31:0] STATUS_RESET = 32'h00FF_0000;
  localparam logic [31:0] SLIP_RESET = 32'h0000_0100;
  localparam logic [31:0] LOCK_RESET = 32'h0008_6100;
  localparam logic [31:0] K_THETA_RESET = 32'h0000_0400;
  localparam logic [31:0] K_OMEGA_RESET = 32'h0000_030A;
  localparam logic [31:0] K_C_RESET = 32'h0000_043D;
  localparam logic [31:0] K_SIGMA_RESET = 32'h0000_21E8;
  localparam int MAX_SKEW = 60;
  localparam logic [31:0] MAX_SLIP = 32'h0000_0CB0;

  // lane registers
  localparam logic [7:0] LANE_REG_ID = 8'h00;
  localparam logic [7:0] LANE_REG_CTRL = 8'h01;
  localparam logic [7:0] LANE_REG_INDEX = 8'h02;
  localparam logic [7:0] LANE_REG_PHASE = 8'h03;
  localparam logic [7:0] LANE_REG_TED = 8'h04;
  localparam logic [7:0] LANE_REG_SYMBOLS = 8'h05;
  localparam logic [7:0] LANE_REG_SLIPS = 8'h06;
  localparam logic [31:0] LANE_ID_VALUE = 32'h4C41_0001;
  localparam logic [31:0] LANE_INDEX_RESET = 32'h0000_00FF;

  // loop, restart and rate change
  localparam int DUMP_SAMPLES = 64;
  localparam int RESTART_SAMPLES = 256;
  localparam int RELOCK_LIMIT = 4000;
  localparam real PHASE_LSB = 1.0 / 1048576.0;
  localparam real FREQUENCY_LSB = 1.0 / 268435456.0;
  localparam real THROUGHPUT_GOAL = 7.99;

  // detector, from the lane model
  localparam int EDGE_TAPS = 8;
  localparam int EDGE_WINDOW [EDGE_TAPS] = '{1, 6, 12, 15, 15, 12, 6, 1};
  localparam int TED_BASE_SHIFT = 11;

  // bench choices, not from the specification
  localparam real IO_DELAY_NS = 0.1;
  localparam int PULSE_SPAN = 8;
  localparam int PULSE_STEPS = 512;
  localparam real QPSK_STEP = 56.0;
  localparam real QAM16_STEP = 20.0;
  localparam int AMPLITUDE_TOLERANCE = 16;
  localparam real RMS_LIMIT = 9.0;
  localparam int STATISTICS_SYMBOLS = 500;
  localparam int HISTORY = 4096;
  localparam int ERROR_LIMIT = 20;
  localparam int SETTLE_TICKS = 16;
  localparam int READY_LIMIT = 64;
  localparam int RECENT = 16;
  localparam int SKEW_TEST_GAIN = 16384;
  // Lanes start 0.4 sample either side of 0, within half a symbol of each other, so that the acquisition
  // after the core reset puts them on one symbol. A step of 0.85 sample from there ends 0.1875 beyond the
  // default slip threshold of 1.0625 and stays 0.15 short of the lane detector's unstable point.
  localparam real SKEW_TEST_TIMING = 0.4;
  localparam real SKEW_TEST_STEP = 0.85;
  localparam real SKEW_FAR_STEP = 0.4;
  localparam real PHASE_TOLERANCE = 0.05;
  localparam real ACQUIRE_TIMINGS [4] = '{0.8, -0.8, 0.9, -0.9};
  localparam real UNSTABLE_TIMINGS [4] = '{1.0, -1.0, 0.97, -1.03};
  localparam int ALIGNED_DUMPS = 4;
  localparam int NEW_SIGNAL_DUMPS = 5;
  // Lanes 0.45 sample either side of a common timing 0.35 or 0.65 sample from theta's start give the
  // probe at the start of the acquisition hold small sums against the detector's noise.
  localparam real PROBE_SPREAD = 0.45;
  localparam real PROBE_DISTANCES [4] = '{0.35, -0.35, 0.65, -0.65};
  localparam int PROBE_TRIALS = 8;
  // One or two lone lanes lie 0.45 sample from the rest, on the side that the frequency offset moves every
  // lane to, so that the drift through the hold carries them furthest from theta.
  localparam real UNEVEN_TIMINGS [8] = '{-0.875, -0.625, -0.375, -0.125, 0.125, 0.375, 0.625, 0.875};
  localparam real UNEVEN_PPM = 200.0;
  // Lanes 4 to 7, disabled after the core reset, are enabled at these sample beats. Their restart ends in
  // the dump window of the hold's 4th, 5th, 6th or 7th update, and a lane joins the reduction with the
  // dump that ends its window.
  localparam int JOIN_SAMPLES [4] = '{160, 224, 288, 352};
  localparam real CONTROL_TIMING = 0.5;
  localparam real LANE_SPREAD = 0.3;
  localparam real SPLIT_THETA = 0.85;
  localparam real WALK_STEP = 0.25;
  localparam real WALK_TOLERANCE = 0.04;
  localparam int WALK_DUMPS = 3;
  localparam int WALK_ATTEMPTS = 20;
  localparam real DRIFT_STEP = 0.05;
  localparam real DRIFT_LIMIT = 2.0;
  localparam int LEDGER = 256;
  localparam int VOID_WINDOW = 130;
  localparam real LOUD_STEP = 100.0;
  localparam int DUMP_GAP = 24;
  localparam int UPDATE_SETTLE = 48;
  localparam real LANE_MOVE = 0.5;
  localparam int ACQUIRE_DUMPS = 5;
  localparam int SKIP_WALK_SLIP = 12'h300;
  localparam real SKIP_WALK_THETA = 1.125;
  localparam real SKIP_WALK_SIGMA = 1.125;
  // A loop update reaches the lanes in cycle 9 after the dump. The dump's last beat comes through the same
  // registers and is at the lanes in cycle 0, so a beat sent ARRIVAL_GAP edges after it arrives in cycle 10
  // and the update waits one cycle for it.
  localparam int DUMP_TO_LANE_CYCLES = 9;
  localparam int ARRIVAL_GAP = DUMP_TO_LANE_CYCLES + 1;
  localparam int HELD_SLIP_DUMPS = 80;
  localparam int LOCK_HOLD_DUMPS = 3;
  localparam int SYMBOL_RING = 512;
  localparam int DETECTOR_DUMPS = 4;
  localparam int DETECTOR_SERIES = 100;
  localparam int DETECTOR_LAG = 3;
  localparam int READ_DISTANCE = 64;
  localparam int LOOP_STEPS = 3;
  localparam real DOUBLE_SKIP_OFFSET = 0.5;
  localparam real DOUBLE_SKIP_FIRST = -1.5;
  localparam real DOUBLE_SKIP_SECOND = -4.06;
  localparam logic [31:0] LOCK_ONE_DUMP = (LOCK_RESET & 32'h0000_FFFF) | 32'h0001_0000;
  localparam logic [31:0] LOCK_ALWAYS_LOST = 32'h0001_0000;
  localparam int SWEEP_NONE = 0;
  localparam int SWEEP_STATUS = 1;
  localparam int SWEEP_READ = 2;
  localparam int SWEEP_WRITE = 3;
  localparam int SWEEP_DISABLE = 4;

  typedef enum int {
    BEAT_NONE,
    BEAT_IDLE,
    BEAT_SAMPLE,
    BEAT_CONFIG
  } beat_kind_t;

  typedef enum int {
    ACCESS_NONE,
    ACCESS_CONST,
    ACCESS_RO,
    ACCESS_RW,
    ACCESS_RW1C
  } access_t;

  typedef enum int {
    CHECK_PLAIN,
    CHECK_STATUS,
    CHECK_LOCK_LOST
  } reply_check_t;

  typedef struct {
    int id;
    logic [31:0] data;
    logic [31:0] data_mask;
    logic [15:0] address;
    bit check_address;
    logic [7:0] status;
    bit last;
    bit read;
    reply_check_t check;
    longint request_tick;
  } reply_t;

  typedef enum int {
    GAP_NONE,
    GAP_IDLE,
    GAP_SAMPLE
  } gap_t;

  typedef struct {
    logic [31:0] data;
    bit last;
    gap_t gap;
    int id;
  } config_beat_t;

  typedef struct {
    beat_kind_t kind;
    longint tick;
    int reply_id;
    logic [7:0] void_must;
    logic [7:0] void_may;
    int offset [LANES];
    longint sample_number;
  } history_t;

  // ports
  logic clk_a;
  logic clk_b;
  logic scan_clk;
  logic rst_n;
  logic [511:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tuser;
  logic s_axis_tlast;
  wire s_axis_tready;
  wire [511:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [9:0] m_axis_tuser;
  logic sb_rate_sel;
  wire sb_rate_ack;
  wire [7:0] sb_lock;
  logic test_mode;
  logic scan_en;
  logic [35:0] scan_in;
  wire [35:0] scan_out;

  suhail_tr dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .sb_rate_sel(sb_rate_sel),
    .sb_rate_ack(sb_rate_ack),
    .sb_lock(sb_lock),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  string next_test;
  longint unsigned seed;
  real period_a;
  real ppm;
  real timing_spread;
  int start_rate;
  tr_random random;

  // clock control
  bit run_clk_a = 1'b1;
  bit run_clk_b;
  bit run_scan_clk;
  int clock_select;

  // lane sources
  tr_lane_source source [LANES];
  int lane_delay [LANES];
  real lane_timing [LANES];
  real lane_drift [LANES];
  bit lane_qam16 [LANES];
  bit lane_mirror [LANES];
  bit lane_loud [LANES];
  int lane_twin [LANES];
  bit twin_check;
  real switch_signal_distance;
  real switch_signal_spread;
  logic [7:0] switch_signal_late;

  // bench state
  longint tick;
  int errors;
  event tick_event;
  int stream_latency;
  bit latency_known;
  longint first_sample_tick;
  int error_limit;
  bit equal_skews;

  // driver
  bit traffic_on;
  bit force_idle;
  bit reset_request;
  bit bus_valid;
  beat_kind_t bus_kind;
  bit tready_before;
  bit rst_before;
  longint sample_beats;
  longint samples_since_reset;
  config_beat_t config_queue [$];
  int next_beat_id;
  bit core_in_reset;
  bit reset_acted;
  longint stop_at_sample;
  int dump_gap;
  int gap_left;
  longint config_beats;
  longint dropped_requests;
  longint reset_release_tick;
  longint reset_assert_tick;

  // history of accepted beats, by tick
  history_t history [HISTORY];
  longint history_valid_from;
  logic [7:0] lock_history [HISTORY];
  logic [7:0] restart_history [HISTORY];
  bit ack_history [HISTORY];

  // replies
  reply_t expected_replies [$];
  logic [31:0] reply_value [int];
  logic [7:0] reply_status [int];
  longint reply_tick [int];
  longint request_samples [int];
  longint request_tick [int];

  // parser model
  typedef enum int {
    PARSE_HEADER,
    PARSE_DATA,
    PARSE_DISCARD,
    PARSE_UNEXPECTED
  } parse_state_t;
  parse_state_t parse_state;
  logic [7:0] packet_op;
  logic [15:0] packet_address;
  int packet_count;
  int packet_word;
  logic [7:0] discard_status;

  // register model
  logic [31:0] top_value [256];
  logic [31:0] top_default [256];
  logic [1:0] lane_ctrl [LANES];

  // LOCK_LOST as seen from the ports. A bit whose loss falls within L cycles of a write that clears it
  // may hold either value until the next clear.
  logic [7:0] lost_unsure;
  logic [7:0] lost_lock_before;
  longint lane_stop_tick [LANES];
  longint lost_clear_tick [LANES];
  logic [7:0] lost_history [HISTORY];
  logic [7:0] lost_unsure_history [HISTORY];

  // lane state model
  int lane_restart_left [LANES];
  longint lane_restart_event [LANES];
  longint lock_earliest [LANES];
  longint lock_low_from [LANES];
  longint lock_rise_delay [LANES];
  logic [7:0] lock_hold;
  logic [7:0] skip_lanes;
  logic [7:0] last_lock;

  // output checking
  logic [511:0] recent_word [RECENT];
  longint recent_index [RECENT];
  logic [7:0] recent_void [RECENT];
  int recent_count;
  bit lane_reported [LANES];
  bit lane_settled [LANES];
  int lane_misses [LANES];
  bit acquire_request;
  bit acquired;
  longint current_index;
  longint candidates [$];
  longint acquire_base;
  logic [511:0] acquire_word [RECENT];
  logic [7:0] acquire_void [RECENT];
  longint acquire_step_sum [RECENT];
  int acquire_offset [RECENT][LANES];
  int acquire_beats;
  int void_beats [LANES];
  int skip_void_beats [LANES];

  // voids against the read sequence: a position per data beat, 2 over a common skip
  bit position_valid;
  longint read_position;
  longint ledger_position [LEDGER];
  logic [7:0] ledger_open [LEDGER];
  logic [7:0] ledger_may [LEDGER];
  longint last_skip_void [LANES];
  bit void_log;
  longint void_position [LANES][$];
  longint data_beats;
  longint repeat_bubbles;
  longint skip_flags;
  longint reply_beats;
  longint checked_symbols;
  int amplitude_worst;
  real error_power [LANES][8];
  longint error_count [LANES][8];
  logic [63:0] bits_high [LANES];
  logic [63:0] bits_low [LANES];
  bit structure_off;
  bit resets_held;
  // from the first shift cycle until the reset after test mode has acted, every register holds chain
  // data, so sb_lock carries no meaning (Test mode and scan in the interface description)
  bit scan_state;
  bit rate_known;
  bit data_off;
  bit check_unlocked [LANES];
  longint decide_from [LANES];

  // common symbols each lane did not deliver, against the common skips over the same beats
  bit loss_tracking;
  longint lane_delivered [LANES];
  longint lane_lost [LANES];
  longint loss_skips;

  // rate switch, seen at the ports
  bit switch_stopped;
  real ack_change_ns;
  real ready_fall_ns;
  real ready_rise_ns;

  // clk_core edge spacing, seen at the outputs
  bit measure_edges;
  bit edges_seen;
  real last_change_ns;
  real min_change_ns;
  real min_change_limit_ns;

  // each lane's output symbols by their common write index, for the detector
  bit symbol_tracking;
  longint made_position [LANES][SYMBOL_RING];
  logic [63:0] made_symbol [LANES][SYMBOL_RING];

  // clock edges of a rate switch, counted at the clock pins
  bit switch_marked;
  int switch_new_edges;

  // loss of lock against the dump, and the locks when sb_rate_ack changes
  longint dump_beat_tick;
  longint fall_delay;
  logic [7:0] lock_at_ack;

  // run figures
  longint relock_worst;
  longint trace_from;
  longint trace_to;

  function automatic void fail(string message);
    errors++;
    $display("ERROR tick %0d (%0t): %s", tick, $realtime, message);
    if (errors >= error_limit) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int signed8(logic [7:0] value);
    return int'($signed(value));
  endfunction

  function automatic int signed24(logic [23:0] value);
    return int'($signed(value));
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  // clocks
  task automatic run_clock_a();
    clk_a = 1'b0;
    forever begin
      #(period_a / 2.0);
      if (run_clk_a)
        clk_a = ~clk_a;
      else
        clk_a = 1'b0;
    end
  endtask

  task automatic run_clock_b(real phase);
    clk_b = 1'b0;
    #(phase);
    forever begin
      #(CLK_B_PERIOD_NS / 2.0);
      if (run_clk_b)
        clk_b = ~clk_b;
      else
        clk_b = 1'b0;
    end
  endtask

  task automatic run_scan_clock(real phase);
    scan_clk = 1'b0;
    #(phase);
    forever begin
      #(SCAN_CLK_PERIOD_NS / 2.0);
      if (run_scan_clk)
        scan_clk = ~scan_clk;
      else
        scan_clk = 1'b0;
    end
  endtask

  task automatic wait_edge();
    case (clock_select)
      0: @(posedge clk_a);
      1: @(posedge clk_b);
      default: @(posedge scan_clk);
    endcase
  endtask

  // register map
  function automatic access_t top_access(logic [7:0] register, output logic [31:0] field);
    field = 32'h0;
    case (register) inside
      REG_ID: begin
        field = 32'hFFFF_FFFF;
        return ACCESS_CONST;
      end
      REG_CTRL: begin
        field = 32'h0000_FFFF;
        return ACCESS_RW;
      end
      REG_STATUS: begin
        field = 32'h00FF_01FF;
        return ACCESS_RO;
      end
      REG_OVERFLOW: begin
        field = 32'h0000_00FF;
        return ACCESS_RW1C;
      end
      REG_SLIP: begin
        field = 32'h0000_0FFF;
        return ACCESS_RW;
      end
      REG_LOCK: begin
        field = 32'h000F_FFFF;
        return ACCESS_RW;
      end
      // new in release 1.4, where 0x06 gave status 5 before
      REG_LOCK_LOST: begin
        field = 32'h0000_00FF;
        return ACCESS_RW1C;
      end
      REG_K_THETA, REG_K_OMEGA, REG_K_C, [REG_K_SIGMA:REG_K_SIGMA + 7]: begin
        field = 32'h0000_FFFF;
        return ACCESS_RW;
      end
      [REG_SKEW:REG_SKEW + 7]: begin
        field = 32'h0000_00FF;
        return ACCESS_RW;
      end
      REG_THETA, REG_OMEGA, [REG_SIGMA:REG_SIGMA + 7]: begin
        field = 32'h00FF_FFFF;
        return ACCESS_RO;
      end
      [REG_LANE_SLIPS:REG_LANE_SLIPS + 7]: begin
        field = 32'h0000_00FF;
        return ACCESS_RO;
      end
      REG_COMMON_SLIPS: begin
        field = 32'hFFFF_FFFF;
        return ACCESS_RO;
      end
      default: return ACCESS_NONE;
    endcase
  endfunction

  function automatic access_t lane_access(logic [7:0] register, output logic [31:0] field);
    field = 32'h0;
    case (register)
      LANE_REG_ID: begin
        field = 32'hFFFF_FFFF;
        return ACCESS_CONST;
      end
      LANE_REG_CTRL: begin
        field = 32'h0000_0003;
        return ACCESS_RW;
      end
      LANE_REG_INDEX: begin
        field = 32'h0000_00FF;
        return ACCESS_RO;
      end
      LANE_REG_PHASE, LANE_REG_TED: begin
        field = 32'h00FF_FFFF;
        return ACCESS_RO;
      end
      LANE_REG_SYMBOLS, LANE_REG_SLIPS: begin
        field = 32'hFFFF_FFFF;
        return ACCESS_RO;
      end
      default: return ACCESS_NONE;
    endcase
  endfunction

  function automatic void reset_register_model();
    for (int r = 0; r < 256; r++)
      top_value[r] = top_default[r];
    lost_unsure = 8'h00;
    for (int i = 0; i < LANES; i++) begin
      lane_ctrl[i] = 2'b00;
      lost_clear_tick[i] = -1000;
    end
  endfunction

  function automatic void init_register_defaults();
    for (int r = 0; r < 256; r++)
      top_default[r] = 32'h0;
    top_default[REG_CTRL] = CTRL_RESET;
    top_default[REG_SLIP] = SLIP_RESET;
    top_default[REG_LOCK] = LOCK_RESET;
    top_default[REG_K_THETA] = K_THETA_RESET;
    top_default[REG_K_OMEGA] = K_OMEGA_RESET;
    top_default[REG_K_C] = K_C_RESET;
    for (int i = 0; i < LANES; i++)
      top_default[REG_K_SIGMA + i] = K_SIGMA_RESET;
    reset_register_model();
  endfunction

  function automatic logic [7:0] lane_enable();
    return top_value[REG_CTRL][7:0];
  endfunction

  function automatic logic [7:0] lane_reset();
    return top_value[REG_CTRL][15:8];
  endfunction

  function automatic bit lane_stopped(int lane);
    return !lane_enable()[lane] || lane_reset()[lane];
  endfunction

  function automatic int lock_dumps();
    int dumps;
    dumps = int'(top_value[REG_LOCK][19:16]);
    return dumps == 0 ? 1 : dumps;
  endfunction

  function automatic logic [7:0] restart_mask();
    logic [7:0] mask;
    for (int i = 0; i < LANES; i++)
      mask[i] = lane_stopped(i) || lane_restart_left[i] > 0;
    return mask;
  endfunction

  function automatic int skew_value(int lane);
    return signed8(top_value[REG_SKEW + lane][7:0]);
  endfunction

  function automatic longint lock_fall_tick();
    return tick + (latency_known ? stream_latency : 64) + 1;
  endfunction

  // lane events
  function automatic void lane_stops(int lane);
    lane_stop_tick[lane] = tick;
    lane_restart_left[lane] = 0;
    lock_earliest[lane] = 64'h7FFF_FFFF_FFFF_FFFF;
    lock_low_from[lane] = lock_fall_tick();
    lock_hold[lane] = 1'b0;
  endfunction

  function automatic void lane_restarts(int lane);
    lane_restart_left[lane] = RESTART_SAMPLES;
    lane_restart_event[lane] = samples_since_reset;
    lock_earliest[lane] = 64'h7FFF_FFFF_FFFF_FFFF;
    lock_low_from[lane] = lock_fall_tick();
    lock_hold[lane] = 1'b0;
  endfunction

  function automatic void write_ctrl(logic [31:0] value);
    bit was_stopped [LANES];
    for (int i = 0; i < LANES; i++)
      was_stopped[i] = lane_stopped(i);
    top_value[REG_CTRL] = value & 32'h0000_FFFF;
    for (int i = 0; i < LANES; i++) begin
      if (lane_reset()[i] && !resets_held)
        lane_ctrl[i] = 2'b00;
      if (!was_stopped[i] && lane_stopped(i))
        lane_stops(i);
      else if (was_stopped[i] && !lane_stopped(i))
        lane_restarts(i);
    end
  endfunction

  // LOCK_LOST
  function automatic void clear_lock_lost(logic [7:0] bits);
    top_value[REG_LOCK_LOST][7:0] &= ~bits;
    lost_unsure &= ~bits;
    for (int i = 0; i < LANES; i++)
      if (bits[i])
        lost_clear_tick[i] = tick;
  endfunction

  // A fall of sb_lock is a loss unless CTRL stopped the lane, by the reply of the write that did so. The
  // lane may already run again by then. A stopped lane that falls on the dump's own timing may have lost
  // lock by the dump before the write took effect, and so may a lane stopped by a write accepted between
  // the dump beat and that fall, since the dump decides the loss of every lane in its reduction.
  function automatic void track_lock_lost();
    logic [7:0] fallen;
    bit stopping;
    fallen = lost_lock_before & ~sb_lock;
    lost_lock_before = sb_lock;
    if (!reset_acted || core_in_reset || scan_state)
      return;
    for (int i = 0; i < LANES; i++) begin
      if (fallen[i] !== 1'b1)
        continue;
      stopping = lane_stopped(i) || tick <= lane_stop_tick[i] + stream_latency;
      if (stopping && fall_delay >= 0 && (tick - dump_beat_tick == fall_delay ||
          (lane_stop_tick[i] > dump_beat_tick && lane_stop_tick[i] - dump_beat_tick <= fall_delay))) begin
        top_value[REG_LOCK_LOST][i] = 1'b1;
        lost_unsure[i] = 1'b1;
      end else if (!stopping) begin
        top_value[REG_LOCK_LOST][i] = 1'b1;
        if (latency_known && tick + 1 - lost_clear_tick[i] <= stream_latency)
          lost_unsure[i] = 1'b1;
      end
    end
  endfunction

  // expected reply of one word
  function automatic void word_reply(bit write, logic [15:0] address, logic [31:0] data, inout reply_t reply);
    logic [31:0] field;
    access_t access;
    logic [7:0] space;
    logic [7:0] register;
    int lane;
    space = address[15:8];
    register = address[7:0];
    reply.address = address;
    reply.status = STATUS_OK;
    reply.data = 32'h0;
    reply.data_mask = 32'hFFFF_FFFF;
    if (space == 8'h00) begin
      access = top_access(register, field);
      if (access == ACCESS_NONE) begin
        reply.status = STATUS_BAD_ADDRESS;
      end else if (write) begin
        if (access == ACCESS_CONST || access == ACCESS_RO) begin
          reply.status = STATUS_BAD_ADDRESS;
        end else if (register >= REG_SKEW && register < REG_SKEW + 8 &&
                     (signed8(data[7:0]) > MAX_SKEW || signed8(data[7:0]) < -MAX_SKEW)) begin
          reply.status = STATUS_REFUSED;
        end else if (register == REG_SLIP && (data & field) > MAX_SLIP) begin
          reply.status = STATUS_REFUSED;
        end else if (register == REG_LOCK_LOST) begin
          clear_lock_lost(data[7:0]);
          reply.data_mask = ~field;
          reply.check = CHECK_LOCK_LOST;
        end else if (access == ACCESS_RW1C) begin
          top_value[register] = top_value[register] & ~(data & field);
          reply.data = top_value[register];
        end else begin
          if (register == REG_CTRL)
            write_ctrl(data & field);
          else
            top_value[register] = data & field;
          reply.data = top_value[register];
        end
      end else begin
        case (access)
          ACCESS_CONST: reply.data = ID_VALUE;
          ACCESS_RW, ACCESS_RW1C: begin
            reply.data = top_value[register];

            // bits of LOCK_LOST set by the hardware are judged at the reply
            if (register == REG_LOCK_LOST) begin
              reply.data_mask = ~field;
              reply.check = CHECK_LOCK_LOST;
            end
          end
          default: begin
            reply.data_mask = ~field;
            if (register == REG_STATUS)
              reply.check = CHECK_STATUS;
          end
        endcase
      end
    end else if (space >= 8'h01 && space <= 8'h08) begin
      lane = int'(space) - 1;
      access = lane_access(register, field);
      if (access == ACCESS_NONE || (write && access != ACCESS_RW)) begin
        reply.status = STATUS_BAD_ADDRESS;
      end else if (lane_stopped(lane)) begin
        reply.status = STATUS_LANE_OFF;
      end else if (write) begin
        lane_ctrl[lane] = data[1:0];
        reply.data = {30'b0, lane_ctrl[lane]};
      end else begin
        case (access)
          ACCESS_CONST: reply.data = LANE_ID_VALUE;
          ACCESS_RW: reply.data = {30'b0, lane_ctrl[lane]};
          default: reply.data_mask = ~field;
        endcase
      end
    end else begin
      reply.status = STATUS_BAD_ADDRESS;
    end
  endfunction

  // expected reply of one configuration beat, in the parser's order
  function automatic reply_t parse_beat(logic [31:0] data, bit last, int id);
    reply_t reply;
    logic [15:0] address;
    reply.id = id;
    reply.data = 32'h0;
    reply.data_mask = 32'hFFFF_FFFF;
    reply.address = 16'h0;
    reply.check_address = 1'b1;
    reply.status = STATUS_OK;
    reply.last = last;
    reply.read = 1'b0;
    reply.check = CHECK_PLAIN;
    reply.request_tick = tick;
    case (parse_state)
      PARSE_HEADER: begin
        reply.data = data;
        reply.address = data[23:8];
        if (data[7:0] != OP_WRITE && data[7:0] != OP_READ) begin
          reply.status = STATUS_BAD_OP;
        end else if (data[31:24] == 0 || int'(data[31:24]) > MAX_WORDS) begin
          reply.status = STATUS_BAD_COUNT;
        end else if (last) begin
          reply.status = STATUS_TRUNCATED;
        end
        if (reply.status == STATUS_BAD_OP || reply.status == STATUS_BAD_COUNT) begin
          if (!last) begin
            parse_state = PARSE_DISCARD;
            discard_status = reply.status;
            packet_address = data[23:8];
            packet_word = 0;
          end
        end else if (reply.status == STATUS_OK) begin
          parse_state = PARSE_DATA;
          packet_op = data[7:0];
          packet_address = data[23:8];
          packet_count = int'(data[31:24]);
          packet_word = 0;
        end
      end
      PARSE_DATA: begin
        address = packet_address + 16'(packet_word);
        if (last && packet_word < packet_count - 1) begin
          reply.address = address;
          reply.status = STATUS_TRUNCATED;
          parse_state = PARSE_HEADER;
        end else begin
          word_reply(packet_op == OP_WRITE, address, data, reply);
          reply.read = packet_op == OP_READ;
          if (reply.status != STATUS_OK)
            reply.data = 32'h0;
          if (packet_word == packet_count - 1)
            parse_state = last ? PARSE_HEADER : PARSE_UNEXPECTED;
          else
            packet_word++;
        end
      end
      PARSE_DISCARD: begin
        reply.address = packet_address + 16'(packet_word);
        reply.status = discard_status;
        packet_word++;
        if (last)
          parse_state = PARSE_HEADER;
      end
      default: begin
        reply.address = 16'h0;
        reply.status = STATUS_UNEXPECTED;
        if (last)
          parse_state = PARSE_HEADER;
      end
    endcase
    return reply;
  endfunction

  // sample beats
  function automatic logic [511:0] sample_word(longint index);
    logic [511:0] word;
    real x_i;
    real x_q;
    real y_i;
    real y_q;
    int slot;
    word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int half = 0; half < SAMPLES_PER_SYMBOL; half++) begin
        source[lane].sample(real'(SAMPLES_PER_SYMBOL * index + half), x_i, x_q, y_i, y_q);
        slot = 8 * half + lane;
        word[16 * slot +: 8] = quantize(x_i);
        word[16 * slot + 8 +: 8] = quantize(x_q);
        slot = 8 * (2 + half) + lane;
        word[16 * slot +: 8] = quantize(y_i);
        word[16 * slot + 8 +: 8] = quantize(y_q);
      end
    end
    return word;
  endfunction

  function automatic void build_sources();
    real period;
    real step;
    string kind;
    period = real'(SAMPLES_PER_SYMBOL) * (1.0 + ppm * 1.0e-6);
    for (int i = 0; i < LANES; i++) begin
      kind = lane_qam16[i] ? "16QAM" : "QPSK";
      if (lane_loud[i])
        kind = {kind, " near full scale"};
      if (lane_mirror[i])
        kind = {kind, ", Y a copy of X"};
      if (lane_twin[i] >= 0)
        kind = {kind, $sformatf(", a copy of lane %0d", lane_twin[i])};
      $display("lane %0d: %s, skew %0d symbols, timing %0.3f sample, drift %0.1e", i, kind, lane_delay[i],
               lane_timing[i], lane_drift[i]);
      step = lane_loud[i] ? LOUD_STEP : (lane_qam16[i] ? QAM16_STEP : QPSK_STEP);
      source[i] = new(seed, lane_twin[i] >= 0 ? lane_twin[i] : i, lane_qam16[i], step, period * (1.0 + lane_drift[i]),
                      period * real'(lane_delay[i]) + lane_timing[i]);
      source[i].same_polarizations = lane_mirror[i];
    end
  endfunction

  // accepted beat into the history and the models
  function automatic void accept_beat(bit accepted);
    int slot;
    history_t entry;
    reply_t reply;
    config_beat_t beat;
    slot = int'(tick % HISTORY);
    entry.kind = BEAT_IDLE;
    entry.tick = tick;
    entry.reply_id = -1;
    entry.void_must = 8'h00;
    entry.void_may = 8'h00;
    entry.sample_number = -1;
    for (int i = 0; i < LANES; i++)
      entry.offset[i] = 0;
    if (accepted && bus_kind == BEAT_SAMPLE) begin
      entry.kind = BEAT_SAMPLE;
      if (first_sample_tick < 0)
        first_sample_tick = tick;
      sample_beats++;
      samples_since_reset++;
      entry.sample_number = samples_since_reset;
      if (samples_since_reset % DUMP_SAMPLES == 0)
        dump_beat_tick = tick;
      if (dump_gap > 0 && samples_since_reset % DUMP_SAMPLES == 0)
        gap_left = dump_gap;
      for (int i = 0; i < LANES; i++) begin
        entry.offset[i] = skew_value(i) - lane_delay[i];
        if (lane_stopped(i)) begin
          entry.void_must[i] = 1'b1;
        end else if (lane_restart_left[i] > 0) begin
          entry.void_must[i] = 1'b1;
          lane_restart_left[i]--;
          if (lane_restart_left[i] == 0) begin
            lock_earliest[i] = DUMP_SAMPLES * ((samples_since_reset + DUMP_SAMPLES - 1) / DUMP_SAMPLES + lock_dumps() - 1);
          end
        end else begin
          entry.void_may[i] = skip_lanes[i];
        end
      end
    end else if (accepted && bus_kind == BEAT_CONFIG) begin
      beat = config_queue.pop_front();
      config_beats++;
      request_samples[beat.id] = sample_beats;
      request_tick[beat.id] = tick;
      reply = parse_beat(beat.data, beat.last, beat.id);
      expected_replies.push_back(reply);
      entry.kind = BEAT_CONFIG;
      entry.reply_id = beat.id;
    end
    if (core_in_reset)
      entry.kind = BEAT_IDLE;
    history[slot] = entry;
    lost_history[slot] = top_value[REG_LOCK_LOST][7:0];
    lost_unsure_history[slot] = lost_unsure;
    lock_history[slot] = sb_lock;
    restart_history[slot] = restart_mask();
    ack_history[slot] = sb_rate_ack;
  endfunction

  // driver
  function automatic void drive_beat();
    bit hold;
    bit sample_allowed;
    if (gap_left > 0)
      gap_left--;
    sample_allowed = traffic_on && gap_left == 0 && (stop_at_sample < 0 || samples_since_reset < stop_at_sample);
    hold = bus_valid && !(tready_before && rst_before) && !reset_request && !core_in_reset;
    if (hold)
      return;
    bus_valid = 1'b0;
    bus_kind = BEAT_IDLE;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    if (force_idle || reset_request)
      return;
    if (config_queue.size() > 0 && config_queue[0].gap == GAP_IDLE) begin
      void'(config_queue.pop_front());
      return;
    end
    if (config_queue.size() > 0 && config_queue[0].gap == GAP_NONE) begin
      bus_valid = 1'b1;
      bus_kind = BEAT_CONFIG;
      s_axis_tvalid = 1'b1;
      s_axis_tuser = 1'b1;
      s_axis_tlast = config_queue[0].last;
      s_axis_tdata = {mix64(64'(config_queue[0].id)), 416'b0, config_queue[0].data};
      return;
    end
    if (config_queue.size() > 0) begin
      void'(config_queue.pop_front());
      if (!sample_allowed)
        return;
    end
    if (sample_allowed) begin
      bus_valid = 1'b1;
      bus_kind = BEAT_SAMPLE;
      s_axis_tvalid = 1'b1;
      s_axis_tuser = 1'b0;
      s_axis_tlast = random.range(0, 7) == 0;
      s_axis_tdata = sample_word(sample_beats);
    end
  endfunction

  // acquisition of the common symbol index
  function automatic bit lane_decides(int lane, longint index, logic [511:0] word);
    logic [7:0] bits;
    logic [7:0] seen;
    bit qam16;
    int value;
    int slot;
    bits = source[lane].bits(index);
    qam16 = lane_qam16[lane];
    for (int part = 0; part < 4; part++) begin
      slot = 8 * (part < 2 ? 0 : 2) + lane;
      seen = word[16 * slot + 8 * (part % 2) +: 8];
      value = signed8(seen);
      if (!qam16) begin
        if (value == 0 || (value > 0) != bits[2 * part + 1])
          return 1'b0;
      end else begin
        if (decide16(value, QAM16_STEP) != bits[2 * part +: 2])
          return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [1:0] decide16(int value, real step);
    if (real'(value) < -2.0 * step)
      return 2'd0;
    if (value < 0)
      return 2'd1;
    if (real'(value) < 2.0 * step)
      return 2'd2;
    return 2'd3;
  endfunction

  function automatic longint index_estimate();
    return longint'($floor((real'(SAMPLES_PER_SYMBOL * sample_beats)) / source[0].period));
  endfunction

  function automatic void acquire_step(logic [511:0] word, logic [7:0] void_flags, history_t entry);
    longint survivors [$];
    bit any_lane;
    bit good;
    any_lane = 1'b0;
    for (int i = 0; i < LANES; i++)
      if (!void_flags[i])
        any_lane = 1'b1;
    if (!any_lane)
      return;
    if (acquire_beats == 0) begin
      candidates.delete();
      for (longint n = index_estimate() - 400; n <= index_estimate() + 80; n++)
        candidates.push_back(n);
      acquire_base = index_estimate();
    end
    if (acquire_beats < RECENT) begin
      acquire_word[acquire_beats] = word;
      acquire_void[acquire_beats] = void_flags;
      acquire_step_sum[acquire_beats] = acquire_beats == 0 ? 0 : acquire_step_sum[acquire_beats - 1] + (m_axis_tuser[TUSER_SKIP] ? 2 : 1);
      for (int i = 0; i < LANES; i++)
        acquire_offset[acquire_beats][i] = entry.offset[i];
    end
    foreach (candidates[c]) begin
      good = 1'b1;
      for (int i = 0; i < LANES && good; i++)
        if (!void_flags[i] && !lane_decides(i, candidates[c] + entry.offset[i], word))
          good = 1'b0;
      if (good)
        survivors.push_back(candidates[c]);
    end
    candidates = survivors;
    acquire_beats++;
    if (candidates.size() == 0) begin
      if (acquire_beats < RECENT)
        return;
      fail($sformatf("no common symbol index fits the lanes' data over %0d beats after lock", RECENT));
      report_alignment();
      acquire_beats = 0;
      acquire_request = 1'b0;
      return;
    end
    if (acquire_beats >= 8 && candidates.size() == 1) begin
      acquired = 1'b1;
      acquire_request = 1'b0;
      current_index = candidates[0];
      $display("tick %0d: acquired common symbol %0d (input at %0d)", tick, current_index, index_estimate());
    end
  endfunction

  // the symbol index that fits each lane alone over the beats taken so far
  function automatic void report_alignment();
    string line;
    bit fits;
    for (int i = 0; i < LANES; i++) begin
      line = "";
      for (longint n = acquire_base - 400; n <= acquire_base + 80; n++) begin
        fits = 1'b1;
        for (int k = 0; k < acquire_beats && k < RECENT && fits; k++)
          if (!acquire_void[k][i] && !lane_decides(i, n + acquire_step_sum[k] + acquire_offset[k][i], acquire_word[k]))
            fits = 1'b0;
        if (fits)
          line = {line, $sformatf(" %0d", n)};
      end
      if (line.len() > 200)
        line = {line.substr(0, 199), " ..."};
      $display("  lane %0d fits first symbols:%s", i, line);
    end
  endfunction

  // one lane's symbol against its source
  function automatic void check_lane(int lane, longint index, logic [511:0] word, bit samples);
    real expected [8];
    real position;
    int seen;
    int slot;
    int error;
    position = source[lane].symbol_position(index);
    source[lane].sample(position, expected[0], expected[1], expected[4], expected[5]);
    source[lane].sample(position + 1.0, expected[2], expected[3], expected[6], expected[7]);
    if (!lane_decides(lane, index, word)) begin
      fail($sformatf("lane %0d: symbol %0d decides wrongly (bits %02h, X even %0d/%0d, Y even %0d/%0d)",
                     lane, index, source[lane].bits(index),
                     signed8(word[16 * lane +: 8]), signed8(word[16 * lane + 8 +: 8]),
                     signed8(word[16 * (16 + lane) +: 8]), signed8(word[16 * (16 + lane) + 8 +: 8])));
      lane_misses[lane]++;
      if (!lane_reported[lane] && lane_misses[lane] >= RECENT) begin
        report_lane_offset(lane);
        lane_reported[lane] = 1'b1;
      end
      return;
    end
    lane_misses[lane] = 0;
    if (!samples)
      return;
    for (int k = 0; k < 8; k++) begin
      slot = 8 * (k / 2) + lane;
      seen = signed8(word[16 * slot + 8 * (k % 2) +: 8]);
      error = seen - int'(expected[k] > real'(SAMPLE_LIMIT) ? real'(SAMPLE_LIMIT) :
                          (expected[k] < -real'(SAMPLE_LIMIT) ? -real'(SAMPLE_LIMIT) : expected[k]));
      error_power[lane][k] += real'(error * error);
      error_count[lane][k]++;
      bits_high[lane][8 * k +: 8] |= seen[7:0];
      bits_low[lane][8 * k +: 8] |= ~seen[7:0];
      if (error < 0)
        error = -error;
      if (error > amplitude_worst)
        amplitude_worst = error;
      if (error > AMPLITUDE_TOLERANCE) begin
        fail($sformatf("lane %0d: symbol %0d sample %0d part %0d is %0d, expected %0.1f",
                       lane, index, k / 2, k % 2, seen, expected[k]));
        return;
      end
    end
    checked_symbols++;
  endfunction

  // the symbol offset that fits a lane's recent beats, for the report
  function automatic void report_lane_offset(int lane);
    string line;
    bit fits;
    int beats;
    line = "";
    for (longint delta = -130; delta <= 130; delta++) begin
      fits = 1'b1;
      beats = 0;
      for (int k = 0; k < RECENT && k < recent_count; k++)
        if (!recent_void[k][lane]) begin
          beats++;
          if (!lane_decides(lane, recent_index[k] + delta, recent_word[k]))
            fits = 1'b0;
        end
      if (fits && beats > 0)
        line = {line, $sformatf(" %0d", delta)};
    end
    $display("  lane %0d: symbol offsets that fit its last %0d beats:%s", lane, RECENT, line);
  endfunction

  // output monitor
  function automatic void check_reply(reply_t reply);
    logic [31:0] data;
    logic [15:0] address;
    logic [7:0] status;
    logic [7:0] lock_and;
    logic [7:0] lock_or;
    logic [7:0] restart_and;
    logic [7:0] restart_or;
    bit ack_and;
    bit ack_or;
    logic [7:0] lost_and;
    logic [7:0] lost_or;
    logic [7:0] lost_either;
    int slot;
    data = m_axis_tdata[31:0];
    address = m_axis_tdata[47:32];
    status = m_axis_tdata[55:48];
    reply_value[reply.id] = data;
    reply_status[reply.id] = status;
    reply_tick[reply.id] = tick;
    reply_beats++;
    if (m_axis_tuser !== 10'b00_0000_0001)
      fail($sformatf("reply %0d: tuser %b, expected only bit 0", reply.id, m_axis_tuser));
    if (m_axis_tdata[511:56] !== '0)
      fail($sformatf("reply %0d: tdata bits 511:56 not zero", reply.id));
    if (m_axis_tlast !== reply.last)
      fail($sformatf("reply %0d: tlast %b, expected %b", reply.id, m_axis_tlast, reply.last));
    if (status !== reply.status)
      fail($sformatf("reply %0d to address %04h: status %0d, expected %0d", reply.id, reply.address, status, reply.status));
    if (reply.check_address && address !== reply.address)
      fail($sformatf("reply %0d: address %04h, expected %04h", reply.id, address, reply.address));
    if (((data ^ reply.data) & reply.data_mask) !== 32'h0)
      fail($sformatf("reply %0d to address %04h: data %08h, expected %08h under mask %08h",
                     reply.id, reply.address, data, reply.data, reply.data_mask));
    if (reply.check == CHECK_LOCK_LOST && status == STATUS_OK) begin
      lost_and = 8'hFF;
      lost_or = 8'h00;
      lost_either = 8'h00;
      for (longint t = reply.request_tick; t <= tick; t++) begin
        slot = int'(t % HISTORY);
        lost_and &= lost_history[slot];
        lost_or |= lost_history[slot];
        lost_either |= lost_unsure_history[slot];
      end
      if ((((data[7:0] & ~lost_or) | (~data[7:0] & lost_and)) & ~lost_either) != 8'h00)
        fail($sformatf("reply %0d: LOCK_LOST %02h, expected between %02h and %02h (%02h either way)",
                       reply.id, data[7:0], lost_and, lost_or, lost_either));
    end
    if (reply.check == CHECK_STATUS && status == STATUS_OK) begin
      lock_and = 8'hFF;
      lock_or = 8'h00;
      restart_and = 8'hFF;
      restart_or = 8'h00;
      ack_and = 1'b1;
      ack_or = 1'b0;
      for (longint t = reply.request_tick - SETTLE_TICKS; t <= tick; t++) begin
        slot = int'(t % HISTORY);
        lock_and &= lock_history[slot];
        lock_or |= lock_history[slot];
        restart_and &= restart_history[slot];
        restart_or |= restart_history[slot];
        ack_and &= ack_history[slot];
        ack_or |= ack_history[slot];
      end
      if (((data[7:0] & ~lock_or) | (~data[7:0] & lock_and)) != 8'h00)
        fail($sformatf("STATUS lock %02h, sb_lock was between %02h and %02h", data[7:0], lock_and, lock_or));
      if ((data[8] && !ack_or) || (!data[8] && ack_and))
        fail($sformatf("STATUS rate %b against sb_rate_ack", data[8]));
      if (((data[23:16] & ~restart_or) | (~data[23:16] & restart_and)) != 8'h00)
        fail($sformatf("STATUS restart %02h, expected between %02h and %02h (%0d sample beats after the reset)",
                       data[23:16], restart_and, restart_or, samples_since_reset));
    end
  endfunction

  function automatic void check_outputs();
    int slot;
    history_t entry;
    reply_t reply;
    bit data_beat;
    if (!reset_acted || structure_off)
      return;
    if (core_in_reset && tick > reset_assert_tick) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready high in reset");
      if (m_axis_tvalid !== 1'b0 || m_axis_tuser !== 10'b0 || m_axis_tlast !== 1'b0)
        fail("stream output not empty in reset");
      if (sb_lock !== 8'h00 || sb_rate_ack !== 1'b0)
        fail("sb_lock or sb_rate_ack not 0 in reset");
      return;
    end
    if (core_in_reset)
      return;
    if ($isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast, sb_lock, sb_rate_ack, s_axis_tready}))
      fail("unknown value on a control output");
    if (tick > reset_release_tick + READY_LIMIT && s_axis_tready !== 1'b1 && !switch_stopped)
      fail("s_axis_tready low out of reset");
    if (rate_known && sb_rate_ack !== sb_rate_sel)
      fail($sformatf("sb_rate_ack %b with sb_rate_sel %b", sb_rate_ack, sb_rate_sel));
    if (!m_axis_tvalid && (m_axis_tuser !== 10'b0 || m_axis_tlast !== 1'b0))
      fail($sformatf("empty cycle with tuser %b tlast %b", m_axis_tuser, m_axis_tlast));
    data_beat = m_axis_tvalid && !m_axis_tuser[TUSER_REPLY];
    if (!latency_known && m_axis_tvalid) begin
      if (!data_beat || first_sample_tick < 0) begin
        fail("reply before the first data beat");
        return;
      end
      stream_latency = int'(tick - first_sample_tick);
      latency_known = 1'b1;
      $display("stream latency L = %0d cycles", stream_latency);
    end
    if (!latency_known)
      return;
    if (tick - stream_latency < history_valid_from) begin
      if (m_axis_tvalid && m_axis_tuser[TUSER_REPLY])
        fail("reply beat where no request can be");
      return;
    end
    slot = int'((tick - stream_latency) % HISTORY);
    entry = history[slot];
    if (entry.tick != tick - stream_latency || entry.kind == BEAT_NONE)
      return;

    // a reply is checked against the oldest request, and its timing against the history
    if (m_axis_tvalid && m_axis_tuser[TUSER_REPLY]) begin
      if (expected_replies.size() == 0) begin
        fail("reply beat with no request in flight");
        return;
      end
      reply = expected_replies.pop_front();
      if (entry.kind != BEAT_CONFIG || entry.reply_id != reply.id)
        fail($sformatf("reply to request beat %0d left %0d cycles after it, L is %0d",
                       reply.id, tick - reply.request_tick, stream_latency));
      check_reply(reply);
      return;
    end
    case (entry.kind)
      BEAT_IDLE: begin
        if (m_axis_tvalid && switch_stopped)
          fail($sformatf("output beat (tuser %b) seen again during the rate switch, with no input beat L cycles before",
                         m_axis_tuser));
        else if (m_axis_tvalid)
          fail($sformatf("output beat (tuser %b) L cycles after an empty input cycle", m_axis_tuser));
      end
      BEAT_CONFIG: begin
        if (expected_replies.size() > 0 && expected_replies[0].id == entry.reply_id) begin
          fail($sformatf("no reply L cycles after request beat %0d", entry.reply_id));
          void'(expected_replies.pop_front());
        end
        if (m_axis_tvalid)
          fail("data beat L cycles after a request beat");
      end
      BEAT_SAMPLE: begin
        if (!m_axis_tvalid)
          repeat_bubbles++;
        else
          check_data_beat(entry);
      end
      default: ;
    endcase
  endfunction

  // read positions start again wherever the output was not followed beat by beat
  function automatic void new_history();
    history_valid_from = tick + 1;
    position_valid = 1'b0;
    for (int k = 0; k < LEDGER; k++)
      ledger_position[k] = -1;
    for (int i = 0; i < LANES; i++)
      last_skip_void[i] = -10;
  endfunction

  // A void that no restart explains is a lane skip's, on a lane that may skip, or an error. A common skip
  // drops the same common symbol on every lane and leaves no void.
  function automatic void settle_position(longint position);
    int slot;
    if (position < 0)
      return;
    slot = int'(position % LEDGER);
    if (ledger_position[slot] != position)
      return;
    for (int i = 0; i < LANES; i++) begin
      if (!ledger_open[slot][i])
        continue;
      if (!ledger_may[slot][i])
        fail($sformatf("lane %0d void at read position %0d, which no restart or lane skip explains", i, position));
      else if (last_skip_void[i] == position - 1)
        fail($sformatf("lane %0d void in two beats in a row after a lane skip", i));
      else begin
        skip_void_beats[i]++;
        last_skip_void[i] = position;
        if (void_log)
          void_position[i].push_back(position);
      end
    end
    ledger_position[slot] = -1;
  endfunction

  function automatic void track_voids(history_t entry, logic [7:0] void_flags, bit skip);
    longint previous;
    int slot;
    previous = read_position;
    if (!position_valid) begin
      position_valid = 1'b1;
      read_position = 0;
      previous = -1;
    end else begin
      read_position += skip ? 2 : 1;
    end
    for (longint p = previous - VOID_WINDOW + 1; p <= read_position - VOID_WINDOW; p++)
      settle_position(p);
    slot = int'(read_position % LEDGER);
    ledger_position[slot] = read_position;
    ledger_may[slot] = entry.void_may;
    for (int i = 0; i < LANES; i++)
      ledger_open[slot][i] = void_flags[i] && !entry.void_must[i];
  endfunction

  // a lane's missing common symbols, counted between the symbols it delivers
  function automatic void track_loss(logic [7:0] void_flags, bit skip);
    if (skip)
      loss_skips++;
    for (int i = 0; i < LANES; i++)
      if (!void_flags[i]) begin
        if (lane_delivered[i] >= 0 && current_index > lane_delivered[i] + 1)
          lane_lost[i] += current_index - lane_delivered[i] - 1;
        lane_delivered[i] = current_index;
      end
  endfunction

  function automatic void start_loss_count();
    loss_tracking = 1'b1;
    loss_skips = 0;
    for (int i = 0; i < LANES; i++) begin
      lane_delivered[i] = -1;
      lane_lost[i] = 0;
    end
  endfunction

  function automatic void check_data_beat(history_t entry);
    logic [7:0] void_flags;
    bit skip;
    data_beats++;
    void_flags = m_axis_tuser[TUSER_VOID +: LANES];
    skip = m_axis_tuser[TUSER_SKIP];
    if (m_axis_tlast !== 1'b0)
      fail("tlast on a data beat");
    if (skip)
      skip_flags++;
    for (int i = 0; i < LANES; i++) begin
      if (void_flags[i])
        void_beats[i]++;
      if (symbol_tracking && !void_flags[i])
        keep_symbol(i, entry.sample_number - READ_DISTANCE + longint'(skew_value(i)));
      if (entry.void_must[i] && !void_flags[i])
        fail($sformatf("lane %0d not void in the data beat of sample beat %0d, %0d after its last restart event",
                       i, entry.sample_number, entry.sample_number - lane_restart_event[i]));
      if (!void_flags[i])
        for (int j = 0; j < 4; j++) begin
          if (m_axis_tdata[16 * (8 * j + i) +: 8] === 8'h80 || m_axis_tdata[16 * (8 * j + i) + 8 +: 8] === 8'h80)
            fail($sformatf("lane %0d sample %0d holds -128", i, j));
          if ($isunknown(m_axis_tdata[16 * (8 * j + i) +: 16]))
            fail($sformatf("lane %0d sample %0d unknown", i, j));
        end

      // the same samples on both polarizations go through interpolators that must agree bit for bit
      if (!void_flags[i] && lane_mirror[i] &&
          (m_axis_tdata[16 * i +: 16] !== m_axis_tdata[16 * (16 + i) +: 16] ||
           m_axis_tdata[16 * (8 + i) +: 16] !== m_axis_tdata[16 * (24 + i) +: 16]))
        fail($sformatf("lane %0d: Y gives %04h %04h from the samples that give X %04h %04h", i,
                       m_axis_tdata[16 * (16 + i) +: 16], m_axis_tdata[16 * (24 + i) +: 16],
                       m_axis_tdata[16 * i +: 16], m_axis_tdata[16 * (8 + i) +: 16]));
    end

    // a lane fed the same samples as its twin, with the same skew, must put out the same words
    if (twin_check)
      for (int i = 0; i < LANES; i++)
        if (lane_twin[i] >= 0 && !void_flags[i] && !void_flags[lane_twin[i]])
          for (int j = 0; j < 4; j++)
            if (m_axis_tdata[16 * (8 * j + i) +: 16] !== m_axis_tdata[16 * (8 * j + lane_twin[i]) +: 16])
              fail($sformatf("lane %0d sample %0d is %04h, its twin lane %0d gives %04h", i, j,
                             m_axis_tdata[16 * (8 * j + i) +: 16], lane_twin[i], m_axis_tdata[16 * (8 * j + lane_twin[i]) +: 16]));
    track_voids(entry, void_flags, skip);
    if (acquired) begin
      current_index += skip ? 2 : 1;
      for (int k = RECENT - 1; k > 0; k--) begin
        recent_word[k] = recent_word[k - 1];
        recent_index[k] = recent_index[k - 1];
        recent_void[k] = recent_void[k - 1];
      end
      recent_word[0] = m_axis_tdata;
      recent_void[0] = void_flags;
      recent_index[0] = current_index;
      if (recent_count < RECENT)
        recent_count++;
      if (loss_tracking)
        track_loss(void_flags, skip);
      if (data_off)
        return;
      for (int i = 0; i < LANES; i++) begin
        if (void_flags[i] || !lane_settled[i])
          continue;
        if (sb_lock[i] || check_unlocked[i])
          check_lane(i, current_index + entry.offset[i], m_axis_tdata, lane_ctrl[i] == 2'b00 && !lane_loud[i]);
        else if (decide_from[i] >= 0 && entry.sample_number >= decide_from[i])
          check_lane(i, current_index + entry.offset[i], m_axis_tdata, 1'b0);
      end
    end else if (acquire_request && !data_off) begin
      if (acquire_beats > 0)
        for (int c = 0; c < candidates.size(); c++)
          candidates[c] += m_axis_tuser[TUSER_SKIP] ? 2 : 1;
      acquire_step(m_axis_tdata, void_flags, entry);
    end
  endfunction

  function automatic void check_locks();
    if (sb_lock !== last_lock)
      $display("tick %0d: sb_lock %02h, %0d sample beats after the reset%s", tick, sb_lock, samples_since_reset,
               scan_state ? " (chain data)" : "");
    if (scan_state) begin
      last_lock = sb_lock;
      return;
    end
    for (int i = 0; i < LANES; i++) begin
      if (sb_lock[i] === 1'b1 && tick >= lock_low_from[i] && samples_since_reset < lock_earliest[i]) begin
        fail($sformatf("sb_lock[%0d] high %0d sample beats after the reset, not before %0d",
                       i, samples_since_reset, lock_earliest[i]));
        lock_earliest[i] = 0;
      end
      if (lock_hold[i] && sb_lock[i] !== 1'b1)
        fail($sformatf("sb_lock[%0d] fell in steady state", i));
      if (sb_lock[i] === 1'b1 && last_lock[i] !== 1'b1)
        lock_rise_delay[i] = samples_since_reset - lock_earliest[i];
    end
    last_lock = sb_lock;
  endfunction

  // clk_core rising edges as seen at the registered outputs
  always @(m_axis_tdata or m_axis_tvalid or m_axis_tuser or m_axis_tlast or sb_lock or sb_rate_ack) begin
    if (measure_edges && edges_seen && $realtime > last_change_ns) begin
      if ($realtime - last_change_ns < min_change_ns)
        min_change_ns = $realtime - last_change_ns;
      if ($realtime - last_change_ns < min_change_limit_ns)
        fail($sformatf("outputs changed %0.3f ns apart, below clk_a's period", $realtime - last_change_ns));
    end
    if (measure_edges)
      edges_seen = 1'b1;
    last_change_ns = $realtime;
  end

  // the cycle loop
  task automatic cycle_loop();
    bit accepted;
    forever begin
      wait_edge();
      #(IO_DELAY_NS);
      tick++;
      accepted = bus_valid && tready_before && rst_before && !core_in_reset;
      track_lock_lost();
      accept_beat(accepted);
      if (tick >= trace_from && tick < trace_to)
        $display("trace %0d: in %s%s out v%b u%b l%b d%016h ready %b lock %02h",
                 tick, accepted ? bus_kind.name() : "-", accepted && bus_kind == BEAT_CONFIG ? $sformatf(" %08h", s_axis_tdata[31:0]) : "",
                 m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata[63:0], s_axis_tready, sb_lock);
      check_outputs();
      if (reset_acted && !core_in_reset)
        check_locks();
      if (reset_request && !core_in_reset) begin
        rst_n = 1'b0;
        core_in_reset = 1'b1;
        reset_assert_tick = tick;
      end
      drive_beat();
      tready_before = s_axis_tready;
      rst_before = !core_in_reset;
      -> tick_event;
    end
  endtask

  // scenario helpers
  task automatic wait_ticks(int count);
    repeat (count) @(tick_event);
  endtask

  function automatic int queue_beat(logic [31:0] data, bit last);
    config_beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.gap = GAP_NONE;
    beat.id = next_beat_id++;
    config_queue.push_back(beat);
    return beat.id;
  endfunction

  function automatic void queue_gap(gap_t kind);
    config_beat_t beat;
    beat.data = 32'h0;
    beat.last = 1'b0;
    beat.gap = kind;
    beat.id = -1;
    config_queue.push_back(beat);
  endfunction

  function automatic logic [31:0] header(logic [7:0] op, logic [15:0] address, int count);
    return {8'(count), address, op};
  endfunction

  function automatic int queue_write(logic [15:0] address, logic [31:0] values [$]);
    int first;
    first = queue_beat(header(OP_WRITE, address, values.size()), 1'b0);
    foreach (values[k])
      void'(queue_beat(values[k], k == values.size() - 1));
    return first;
  endfunction

  function automatic int queue_read(logic [15:0] address, int count);
    int first;
    first = queue_beat(header(OP_READ, address, count), 1'b0);
    for (int k = 0; k < count; k++)
      void'(queue_beat(32'(random.next()), k == count - 1));
    return first;
  endfunction

  task automatic wait_reply(int id);
    int waited;
    waited = 0;
    while (!reply_status.exists(id)) begin
      @(tick_event);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("no reply to request beat %0d", id));
        return;
      end
    end
  endtask

  task automatic write_word(logic [15:0] address, logic [31:0] value);
    int first;
    first = queue_write(address, '{value});
    wait_reply(first + 1);
  endtask

  task automatic read_word(logic [15:0] address, output logic [31:0] value);
    int first;
    first = queue_read(address, 1);
    wait_reply(first + 1);
    value = reply_value.exists(first + 1) ? reply_value[first + 1] : 32'hX;
  endtask

  task automatic expect_status(int id, logic [7:0] status, string what);
    wait_reply(id);
    if (reply_status.exists(id) && reply_status[id] !== status)
      fail($sformatf("%s: status %0d, expected %0d", what, reply_status[id], status));
  endtask

  task automatic settle_config();
    int waited;
    waited = 0;
    while (config_queue.size() > 0 || expected_replies.size() > 0) begin
      @(tick_event);
      waited++;
      if (waited > 8000) begin
        fail("configuration traffic did not drain");
        return;
      end
    end
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(tick_event);
      waited++;
      if (waited > limit) begin
        fail("s_axis_tready did not rise after the reset");
        return;
      end
    end
  endtask

  task automatic wait_locked(logic [7:0] lanes, int limit, output longint taken);
    longint start;
    start = tick;
    while ((sb_lock & lanes) !== lanes) begin
      @(tick_event);
      if (tick - start > limit) begin
        fail($sformatf("lanes %02h not in lock after %0d cycles (sb_lock %02h)", lanes, limit, sb_lock));
        taken = tick - start;
        lock_hold &= ~lanes;
        return;
      end
    end
    taken = tick - start;
    lock_hold |= lanes;
  endtask

  task automatic acquire(int limit);
    longint start;
    acquired = 1'b0;
    acquire_beats = 0;
    acquire_request = 1'b1;
    recent_count = 0;
    for (int i = 0; i < LANES; i++) begin
      lane_reported[i] = 1'b0;
      lane_misses[i] = 0;
    end
    start = tick;
    while (!acquired) begin
      @(tick_event);
      if (tick - start > limit) begin
        fail("common symbol not acquired");
        acquire_request = 1'b0;
        return;
      end
    end
  endtask

  task automatic write_skews();
    logic [31:0] values [$];
    acquired = 1'b0;
    acquire_request = 1'b0;
    for (int i = 0; i < LANES; i++)
      values.push_back(32'(lane_delay[i]) & 32'hFF);
    void'(queue_write({8'h00, REG_SKEW}, values));
    settle_config();
  endtask

  task automatic start_run();
    for (int i = 0; i < LANES; i++)
      lock_low_from[i] = 0;

    // Falling edges on rst_n and on the test mux's scan-side clear, before the first clock edge, so
    // that every asynchronous reset acts whatever value the simulator gives a register at start.
    #(IO_DELAY_NS);
    test_mode = 1'b0;
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    reset_assert_tick = tick;
    wait_ticks(RESET_CYCLES + 8);
    if (sb_rate_sel)
      clock_select = 1;
    @(negedge clk_a);
    rst_n = 1'b1;
    reset_register_model();
    for (int i = 0; i < LANES; i++)
      lane_restarts(i);
    samples_since_reset = 0;
    new_history();
    core_in_reset = 1'b0;
    reset_release_tick = tick;
    reset_acted = 1'b1;
    wait_ready(READY_LIMIT);

    // a release with rate B selected starts clk_core on clk_b, and the ack counts as a rate change
    if (sb_rate_sel) begin
      while (sb_rate_ack !== 1'b1) begin
        @(tick_event);
        if (tick - reset_release_tick > READY_LIMIT) begin
          fail("sb_rate_ack did not rise after a release at rate B");
          break;
        end
      end
      rate_changed();
    end
    rate_known = 1'b1;
    traffic_on = 1'b1;
    while (!latency_known) begin
      @(tick_event);
      if (tick - reset_release_tick > 1000) begin
        fail("no data beat after the reset");
        break;
      end
    end
    void'(queue_read({8'h00, REG_ID}, 1));
    settle_config();
  endtask

  // each interpolated output against its source over the whole run, and every output bit seen both ways
  function automatic void check_sample_statistics();
    real rms;
    real worst;
    worst = 0.0;
    for (int i = 0; i < LANES; i++) begin
      if (error_count[i][0] < STATISTICS_SYMBOLS)
        continue;
      for (int k = 0; k < 8; k++) begin
        rms = $sqrt(error_power[i][k] / real'(error_count[i][k]));
        if (rms > worst)
          worst = rms;
        if (rms > RMS_LIMIT)
          fail($sformatf("lane %0d sample %0d part %0d is %0.2f LSB rms from its source", i, k / 2, k % 2, rms));
      end
      if ((bits_high[i] & bits_low[i]) != '1)
        fail($sformatf("lane %0d output bits %016h never changed", i, ~(bits_high[i] & bits_low[i])));
    end
    $display("worst rms sample error %0.2f LSB", worst);
  endfunction

  task automatic finish_run();
    logic [31:0] value;
    settle_config();
    read_word({8'h00, REG_OVERFLOW}, value);
    wait_ticks(stream_latency + 8);
    $display("data beats %0d, symbols checked %0d, replies %0d, repeat gaps %0d, skip flags %0d, worst sample error %0d",
             data_beats, checked_symbols, reply_beats, repeat_bubbles, skip_flags, amplitude_worst);

    // one reply per request beat, less those a core reset dropped
    $display("%0d request beats, %0d replies, %0d dropped by a core reset", config_beats, reply_beats, dropped_requests);
    if (reply_beats + dropped_requests != config_beats)
      fail($sformatf("%0d replies for %0d request beats, %0d of them dropped by a core reset",
                     reply_beats, config_beats, dropped_requests));

    // A second test in the same run starts from a core reset, once this one has returned. Sign-off
    // takes at most twelve runs.
    if (next_test != "") begin
      test_name = next_test;
      next_test = "";
      traffic_on = 1'b0;
      stop_at_sample = -1;
      acquired = 1'b0;
      acquire_request = 1'b0;
      lock_hold = 8'h00;
      $display("test %s follows, %0d errors so far", test_name, errors);
      return;
    end
    check_sample_statistics();
    $display("%0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // lane setup
  task automatic choose_lanes(int max_delay, real max_timing, bit qam16_half);
    for (int i = 0; i < LANES; i++) begin
      lane_delay[i] = random.range(-max_delay, max_delay);
      lane_timing[i] = random.between(-max_timing, max_timing);
      lane_drift[i] = 0.0;
      lane_qam16[i] = qam16_half && i < LANES / 2;
      lane_mirror[i] = 1'b0;
      lane_loud[i] = 1'b0;
      lane_twin[i] = -1;
    end
  endtask

  task automatic watchdog();
    real limit_ns;
    limit_ns = 300000.0;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns);
    $display("ERROR: watchdog expired at %0t, tick %0d", $realtime, tick);
    $display("BENCH FAIL");
    $finish;
  endtask

  // common start: lanes locked and the common symbol found
  task automatic lock_and_acquire(int limit);
    longint taken;
    write_skews();
    wait_locked(8'hFF, limit, taken);
    $display("tick %0d: all lanes in lock after %0d cycles", tick, taken);
    acquire(600);
  endtask

  // loop state against the lanes' timing
  task automatic check_loop_state(real frequency_tolerance);
    logic [31:0] value;
    real omega;
    real expected;
    real spread_low;
    real spread_high;
    real relative;
    real theta;
    real sigma;
    real lane_phase;
    read_word({8'h00, REG_OMEGA}, value);
    omega = real'(signed24(value[23:0])) * FREQUENCY_LSB;
    expected = real'(SAMPLES_PER_SYMBOL) * ppm * 1.0e-6;
    $display("OMEGA %0.3e sample per beat, expected %0.3e", omega, expected);
    if (omega - expected > frequency_tolerance || expected - omega > frequency_tolerance)
      fail($sformatf("OMEGA %0.3e, expected %0.3e", omega, expected));
    spread_low = 1.0e9;
    spread_high = -1.0e9;
    for (int i = 0; i < LANES; i++) begin
      read_word({8'h00, REG_THETA}, value);
      theta = real'(signed24(value[23:0])) * PHASE_LSB;
      read_word({8'h00, REG_SIGMA + 8'(i)}, value);
      sigma = real'(signed24(value[23:0])) * PHASE_LSB;
      relative = sigma - lane_timing[i];
      if (relative < spread_low)
        spread_low = relative;
      if (relative > spread_high)
        spread_high = relative;

      // the lane runs on the phase it was last sent, plus the frequency since then
      read_word({8'(i + 1), LANE_REG_PHASE}, value);
      lane_phase = real'(signed24(value[23:0])) * PHASE_LSB - theta - sigma;
      lane_phase = lane_phase - 2.0 * $floor((lane_phase + 1.0) / 2.0);
      if (lane_phase > PHASE_TOLERANCE + 3.0 * DUMP_SAMPLES * (omega > 0.0 ? omega : -omega) ||
          lane_phase < -PHASE_TOLERANCE - 3.0 * DUMP_SAMPLES * (omega > 0.0 ? omega : -omega))
        fail($sformatf("lane %0d PHASE is %0.3f sample from THETA + SIGMA_%0d", i, lane_phase, i));
    end
    $display("SIGMA less each lane's timing offset spans %0.3f to %0.3f sample", spread_low, spread_high);
    if (spread_high - spread_low > 0.2)
      fail($sformatf("SIGMA_i do not follow the lanes' timing offsets (spread %0.3f sample)", spread_high - spread_low));
  endtask

  // common slips seen in COMMON_SLIPS and at the output, once both have settled
  task automatic slip_snapshot(output logic [31:0] common, output longint repeats, output longint skips);
    logic [31:0] again;
    for (int attempt = 0; attempt < 8; attempt++) begin
      read_word({8'h00, REG_COMMON_SLIPS}, common);
      wait_ticks(400);
      read_word({8'h00, REG_COMMON_SLIPS}, again);
      repeats = repeat_bubbles;
      skips = skip_flags;
      if (again == common)
        return;
    end
    fail("COMMON_SLIPS did not settle");
  endtask

  task automatic slip_state(output logic [31:0] common, output logic [31:0] net [LANES],
                            output logic [31:0] applied [LANES], output int voids [LANES]);
    logic [31:0] words [2][2 * LANES + 1];
    bit same;
    for (int attempt = 0; attempt < 8; attempt++) begin
      for (int pass = 0; pass < 2; pass++) begin
        read_word({8'h00, REG_COMMON_SLIPS}, words[pass][0]);
        for (int i = 0; i < LANES; i++) begin
          read_word({8'h00, REG_LANE_SLIPS + 8'(i)}, words[pass][1 + i]);
          read_word({8'(i + 1), LANE_REG_SLIPS}, words[pass][1 + LANES + i]);
        end
        if (pass == 0)
          wait_ticks(400);
      end
      same = 1'b1;
      for (int k = 0; k < 2 * LANES + 1; k++)
        if (words[0][k] !== words[1][k])
          same = 1'b0;
      if (same) begin
        common = words[0][0];
        for (int i = 0; i < LANES; i++) begin
          net[i] = words[0][1 + i];
          applied[i] = words[0][1 + LANES + i];
          voids[i] = skip_void_beats[i];
        end
        return;
      end
    end
    fail("slip counts did not settle");
  endtask

  // symbols made between two reads, exact while no slip falls between
  task automatic check_symbol_count(int lane, int spacing);
    int first;
    int second;
    logic [31:0] count [2];
    logic [31:0] index [2];
    longint beats;
    first = queue_read({8'(lane + 1), LANE_REG_INDEX}, 4);
    wait_reply(first + 4);
    wait_ticks(spacing);
    second = queue_read({8'(lane + 1), LANE_REG_INDEX}, 4);
    wait_reply(second + 4);
    beats = request_samples[second + 4] - request_samples[first + 4];
    count[0] = reply_value[first + 4];
    count[1] = reply_value[second + 4];
    index[0] = reply_value[first + 1];
    index[1] = reply_value[second + 1];
    if (count[1] - count[0] != 32'(beats))
      fail($sformatf("lane %0d SYMBOLS went from %0d to %0d over %0d sample beats", lane, count[0], count[1], beats));
    if (8'(index[1] - index[0]) != 8'(request_samples[second + 1] - request_samples[first + 1]))
      fail($sformatf("lane %0d INDEX went from %0d to %0d over %0d sample beats", lane, index[0], index[1],
                     request_samples[second + 1] - request_samples[first + 1]));
  endtask

  function automatic void keep_symbol(int lane, longint position);
    int slot;
    slot = int'(position % SYMBOL_RING);
    made_position[lane][slot] = position;
    for (int j = 0; j < 4; j++)
      made_symbol[lane][slot][16 * j +: 16] = m_axis_tdata[16 * (8 * j + lane) +: 16];
  endfunction

  // The lane model's detector product of the symbol at a position: Im(U conj(L)) of the upper and lower
  // band-edge filters over its even output and the seven outputs before it, both polarizations.
  function automatic longint detector_product(int lane, longint position, output bit known);
    longint product;
    longint upper_re;
    longint upper_im;
    longint lower_re;
    longint lower_im;
    longint weight;
    longint re;
    longint im;
    int slot;
    logic [15:0] sample;
    known = 1'b1;
    for (int k = 0; k <= EDGE_TAPS / 2; k++)
      if (made_position[lane][int'((position - k) % SYMBOL_RING)] != position - k)
        known = 1'b0;
    if (!known)
      return 0;
    product = 0;
    for (int pol = 0; pol < 2; pol++) begin
      upper_re = 0;
      upper_im = 0;
      lower_re = 0;
      lower_im = 0;
      for (int k = 0; k < EDGE_TAPS; k++) begin
        slot = int'((position - (k + 1) / 2) % SYMBOL_RING);
        sample = made_symbol[lane][slot][16 * (2 * pol + k % 2) +: 16];
        re = longint'(signed8(sample[7:0]));
        im = longint'(signed8(sample[15:8]));
        weight = longint'(EDGE_WINDOW[k]);

        // upper taps g[k] j^k, lower taps g[k] (-j)^k
        case (k % 4)
          0: begin
            upper_re += weight * re;
            upper_im += weight * im;
            lower_re += weight * re;
            lower_im += weight * im;
          end
          1: begin
            upper_re -= weight * im;
            upper_im += weight * re;
            lower_re += weight * im;
            lower_im -= weight * re;
          end
          2: begin
            upper_re -= weight * re;
            upper_im -= weight * im;
            lower_re -= weight * re;
            lower_im -= weight * im;
          end
          default: begin
            upper_re += weight * im;
            upper_im -= weight * re;
            lower_re -= weight * im;
            lower_im += weight * re;
          end
        endcase
      end
      product += upper_im * lower_re - upper_re * lower_im;
    end
    return product;
  endfunction

  // TED of the dump at a sample beat, from the symbols the lane put out. The detector's pipeline moves each
  // window three symbols back from its dump.
  function automatic bit detector_sum(int lane, longint dump, output int value);
    longint total;
    bit known;
    total = 0;
    for (longint p = dump - DETECTOR_LAG - DUMP_SAMPLES + 1; p <= dump - DETECTOR_LAG; p++) begin
      total += detector_product(lane, p, known);
      if (!known)
        return 1'b0;
    end
    value = saturate24(total >>> (TED_BASE_SHIFT + int'(lane_ctrl[lane])));
    return 1'b1;
  endfunction

  // Each lane's TED, read between two dumps, bit for bit against the lane model's detector over the symbols
  // that the lane put out. The symbol read with sample beat n carries the common write index n - 64 + c_i.
  task automatic check_detector_sums(int dumps);
    int first [DETECTOR_DUMPS][LANES];
    longint dump_at [DETECTOR_DUMPS];
    longint middle;
    int expected;
    int seen;
    symbol_tracking = 1'b1;
    wait_samples(2 * DUMP_SAMPLES);
    for (int k = 0; k < dumps; k++) begin
      // halfway between two dumps, so that every read sees the same one
      middle = after_next_dump() - DUMP_SAMPLES / 2;
      if (middle <= samples_since_reset)
        middle += DUMP_SAMPLES;
      wait_samples(middle - samples_since_reset);
      dump_at[k] = middle - DUMP_SAMPLES / 2;
      for (int i = 0; i < LANES; i++)
        first[k][i] = queue_read({8'(i + 1), LANE_REG_TED}, 1);
      settle_config();
    end
    wait_samples(3 * DUMP_SAMPLES);
    symbol_tracking = 1'b0;
    for (int k = 0; k < dumps; k++)
      for (int i = 0; i < LANES; i++) begin
        seen = signed24(reply_value[first[k][i] + 1][23:0]);
        if (!detector_sum(i, dump_at[k], expected))
          fail($sformatf("lane %0d: the symbols of the dump at sample beat %0d did not all reach the output", i, dump_at[k]));
        else if (expected != seen)
          fail($sformatf("lane %0d TED %0d for the dump at sample beat %0d, the lane model gives %0d from its output",
                         i, seen, dump_at[k], expected));
      end
    $display("tick %0d: TED of every lane checked against the lane model over %0d dumps", tick, dumps);
  endtask

  task automatic expect_value(int id, logic [31:0] value, string what);
    wait_reply(id);
    if (reply_value.exists(id) && reply_value[id] !== value)
      fail($sformatf("%s: %08h, expected %08h", what, reply_value[id], value));
  endtask

  task automatic expect_values(int first, logic [31:0] values [$], string what);
    foreach (values[k])
      expect_value(first + 1 + k, values[k], $sformatf("%s word %0d", what, k));
  endtask

  task automatic wait_samples(longint count);
    longint target;
    target = samples_since_reset + count;
    while (samples_since_reset < target)
      @(tick_event);
  endtask

  // sample beats up to a count since the reset, then an idle stream
  task automatic run_samples_to(longint count);
    longint start;
    stop_at_sample = count;
    start = tick;
    while (samples_since_reset < count) begin
      @(tick_event);
      if (tick - start > 20000) begin
        fail($sformatf("sample beat %0d after the reset was not reached", count));
        break;
      end
    end
  endtask

  // the sample beat of the next dump: its update reaches the lanes in the idle cycles after it
  function automatic longint after_next_dump();
    return DUMP_SAMPLES * ((samples_since_reset + DUMP_SAMPLES - 1) / DUMP_SAMPLES);
  endfunction

  function automatic int saturate24(longint value);
    if (value > 64'sd8388607)
      return 8388607;
    if (value < -64'sd8388608)
      return -8388608;
    return int'(value);
  endfunction

  task automatic read_loop_words(output int theta, output int omega, output int sigma [LANES],
                                 output logic [31:0] common, output int net [LANES]);
    int first_theta;
    int first_sigma;
    int first_slips;
    int first_common;
    first_theta = queue_read({8'h00, REG_THETA}, 2);
    first_sigma = queue_read({8'h00, REG_SIGMA}, LANES);
    first_slips = queue_read({8'h00, REG_LANE_SLIPS}, LANES);
    first_common = queue_read({8'h00, REG_COMMON_SLIPS}, 1);
    wait_reply(first_common + 1);
    theta = signed24(reply_value[first_theta + 1][23:0]);
    omega = signed24(reply_value[first_theta + 2][23:0]);
    for (int i = 0; i < LANES; i++) begin
      sigma[i] = signed24(reply_value[first_sigma + 1 + i][23:0]);
      net[i] = signed8(reply_value[first_slips + 1 + i][7:0]);
    end
    common = reply_value[first_common + 1];
  endtask

  // An update held over idle cycles is applied whole by the next sample beat. While a scheduled skip
  // waits, the lane loads every phase 2.0 samples lower.
  task automatic check_lane_phases(int theta, int sigma [LANES], logic [7:0] lanes, bit skip_waits);
    int first [LANES];
    int expected;
    for (int i = 0; i < LANES; i++)
      if (lanes[i])
        first[i] = queue_read({8'(i + 1), LANE_REG_PHASE}, 1);
    settle_config();
    for (int i = 0; i < LANES; i++)
      if (lanes[i]) begin
        expected = saturate24(longint'(theta) + longint'(sigma[i]));
        if (skip_waits)
          expected = 24'(expected - 2 ** 21);
        if (signed24(reply_value[first[i] + 1][23:0]) != expected)
          fail($sformatf("lane %0d PHASE %06h one sample beat after a held update, expected %06h (THETA + SIGMA_%0d%s)",
                         i, reply_value[first[i] + 1][23:0], 24'(expected), i, skip_waits ? " - 2.0" : ""));
      end
  endtask

  // A held update carries its frequency as well, so the sample beat after the one that applies it moves
  // every lane's phase by the OMEGA of that update, even where OMEGA has since been cleared.
  task automatic check_held_frequency(int theta, int omega, int sigma [LANES]);
    int first [LANES];
    logic [23:0] expected;
    for (int i = 0; i < LANES; i++)
      first[i] = queue_read({8'(i + 1), LANE_REG_PHASE}, 1);
    settle_config();
    for (int i = 0; i < LANES; i++) begin
      expected = 24'(((longint'(saturate24(longint'(theta) + longint'(sigma[i]))) <<< 8) + longint'(omega)) >>> 8);
      if (reply_value[first[i] + 1][23:0] !== expected)
        fail($sformatf("lane %0d PHASE %06h one sample beat after a held update was applied, expected %06h (THETA + SIGMA_%0d + OMEGA %0d / 256)",
                       i, reply_value[first[i] + 1][23:0], expected, i, omega));
    end
  endtask

  // Updates of the loop checked bit for bit against their equations, each from the states before it and
  // each lane's TED, with every lane in the reduction.
  task automatic check_loop_step();
    int theta [2];
    int omega [2];
    int sigma [2][LANES];
    logic [31:0] common [2];
    int net [2][LANES];
    int ted [LANES];
    int first [LANES];
    longint stop;
    longint error_sum;
    longint common_term;
    int expected;
    int slips;
    bit skipped;
    if (restart_mask() != 8'h00)
      fail($sformatf("loop step checked with lanes %02h out of the reduction", restart_mask()));

    // A common skip still waiting in some lane moves its phase by 2.0, so the step starts again after
    // every skip that COMMON_SLIPS counts has shown at the output.
    for (int attempt = 0; attempt < 8; attempt++) begin
      stop = after_next_dump();
      if (stop - 1 <= samples_since_reset)
        stop += DUMP_SAMPLES;

      // one sample beat short of a dump nothing moves over idle cycles, since a dump needs a sample beat
      run_samples_to(stop - 1);
      wait_ticks(UPDATE_SETTLE);
      read_loop_words(theta[0], omega[0], sigma[0], common[0], net[0]);
      wait_ticks(2 * UPDATE_SETTLE);
      read_loop_words(theta[1], omega[1], sigma[1], common[1], net[1]);
      if (theta[1] != theta[0] || omega[1] != omega[0] || sigma[1] != sigma[0] || common[1] != common[0] || net[1] != net[0])
        fail($sformatf("the loop states moved over idle cycles one sample beat before a dump (THETA %0d to %0d)", theta[0], theta[1]));

      run_samples_to(stop);
      wait_ticks(UPDATE_SETTLE);
      read_loop_words(theta[0], omega[0], sigma[0], common[0], net[0]);
      if (common[0][31:16] == 16'(skip_flags))
        break;
      stop_at_sample = -1;
      if (attempt == 7)
        fail($sformatf("COMMON_SLIPS counts %0d skips, the output flagged %0d", common[0][31:16], skip_flags));
      wait_ticks(3 * DUMP_SAMPLES);
    end
    run_samples_to(stop + 1);
    wait_ticks(8);
    check_lane_phases(theta[0], sigma[0], 8'hFF, 1'b0);

    // the next dumps, each update held again
    for (int step = 1; step <= LOOP_STEPS; step++) begin
      run_samples_to(stop + step * DUMP_SAMPLES);
      wait_ticks(UPDATE_SETTLE);
      for (int i = 0; i < LANES; i++)
        first[i] = queue_read({8'(i + 1), LANE_REG_TED}, 1);
      read_loop_words(theta[1], omega[1], sigma[1], common[1], net[1]);
      error_sum = 0;
      for (int i = 0; i < LANES; i++) begin
        ted[i] = signed24(reply_value[first[i] + 1][23:0]);
        error_sum += ted[i];
      end

      slips = int'(common[1][31:16] - common[0][31:16]) - int'(common[1][15:0] - common[0][15:0]);
      expected = saturate24(longint'(theta[0]) + (longint'(omega[0]) >>> 2) -
                            ((longint'(signed16(top_value[REG_K_THETA][15:0])) * error_sum) >>> 12)) + slips * 2 ** 21;
      if (theta[1] != expected)
        fail($sformatf("THETA %0d after an update from %0d with OMEGA %0d and E %0d, expected %0d",
                       theta[1], theta[0], omega[0], error_sum, expected));
      expected = saturate24(longint'(omega[0]) - ((longint'(signed16(top_value[REG_K_OMEGA][15:0])) * error_sum) >>> 12));
      if (omega[1] != expected)
        fail($sformatf("OMEGA %0d after an update from %0d with E %0d, expected %0d", omega[1], omega[0], error_sum, expected));
      common_term = (longint'(signed16(top_value[REG_K_C][15:0])) * error_sum) >>> 12;
      for (int i = 0; i < LANES; i++) begin
        expected = saturate24(longint'(sigma[0][i]) -
                              ((longint'(signed16(top_value[REG_K_SIGMA + i][15:0])) * longint'(ted[i])) >>> 12) +
                              common_term) + (net[1][i] - net[0][i]) * 2 ** 21;
        if (sigma[1][i] != expected)
          fail($sformatf("SIGMA_%0d %0d after an update from %0d with TED %0d and E %0d, expected %0d",
                         i, sigma[1][i], sigma[0][i], ted[i], error_sum, expected));
      end
      skipped = common[1][31:16] != common[0][31:16];
      run_samples_to(stop + step * DUMP_SAMPLES + 1);
      wait_ticks(8);
      check_lane_phases(theta[1], sigma[1], 8'hFF, skipped);
      $display("tick %0d: loop update checked, E %0d, THETA %0d to %0d, OMEGA %0d to %0d", tick, error_sum,
               theta[0], theta[1], omega[0], omega[1]);

      // a common skip moves the phases of the lanes that still wait for it, so the updates end with one
      if (skipped)
        break;
      theta[0] = theta[1];
      omega[0] = omega[1];
      sigma[0] = sigma[1];
      common[0] = common[1];
      net[0] = net[1];
    end
    stop_at_sample = -1;
  endtask

  // A restart that ends two sample beats after a dump: that dump's sum was taken while the lane was
  // restarting, so the lane enters the reduction and its lock count with the next dump.
  task automatic restart_after_dump(int lane);
    longint taken;
    void'(queue_write({8'h00, REG_CTRL}, '{CTRL_RESET | (32'h100 << lane)}));
    settle_config();
    run_samples_to(after_next_dump() + 2);
    void'(queue_write({8'h00, REG_CTRL}, '{CTRL_RESET}));
    settle_config();
    stop_at_sample = -1;
    $display("tick %0d: lane %0d restarts from sample beat %0d, so its restart ends %0d sample beats after a dump",
             tick, lane, samples_since_reset, (samples_since_reset + RESTART_SAMPLES) % DUMP_SAMPLES);
    wait_locked(8'(1 << lane), 3000, taken);
  endtask

  // a lane reset while every lane holds an update: the reset drops the held update
  task automatic held_update_reset(int lane);
    int theta;
    int omega;
    int sigma [LANES];
    logic [31:0] common;
    int net [LANES];
    int id;
    run_samples_to(after_next_dump());
    wait_ticks(UPDATE_SETTLE);
    read_loop_words(theta, omega, sigma, common, net);
    void'(queue_write({8'h00, REG_CTRL}, '{CTRL_RESET | (32'h100 << lane)}));
    void'(queue_write({8'h00, REG_CTRL}, '{CTRL_RESET}));
    settle_config();
    run_samples_to(samples_since_reset + 1);
    wait_ticks(8);
    id = queue_read({8'(lane + 1), LANE_REG_PHASE}, 1);
    expect_value(id + 1, 32'h0, "PHASE one sample beat after a lane reset that met a held update");
    check_lane_phases(theta, sigma, ~(8'h01 << lane), 1'b0);
    stop_at_sample = -1;
  endtask

  // rate change seen at sb_rate_ack
  function automatic void rate_changed();
    for (int i = 0; i < LANES; i++) begin
      lock_hold[i] = 1'b0;
      lock_low_from[i] = tick + RATE_ACK_CYCLES;
      if (!lane_stopped(i))
        lane_restarts(i);
    end
  endfunction

  // the ports' view of clk_core's edges, for the handshake's spacing
  always @(posedge sb_rate_ack or negedge sb_rate_ack) begin
    ack_change_ns = $realtime;

    // sb_lock falls one edge of the new clock after the ack, which can fall in the same cycle of the old
    // clock that the neighbours still run on, so the locks are taken at the ack's own change
    lock_at_ack = sb_lock;
  end

  always @(posedge s_axis_tready)
    ready_rise_ns = $realtime;

  always @(negedge s_axis_tready)
    ready_fall_ns = $realtime;

  // The old clock carries the drain's edges from the fall of s_axis_tready to the new select, and then
  // two more while its side's two-register synchronizer shuts it and one while its shut report clears.
  // The new side's synchronizer opens on the second edge of the new clock after that, its first pulse
  // follows, and sb_rate_ack's synchronizer shows the new rate on the edge after it. A fall of
  // rate_b_enable may be taken one clk_core edge sooner (Hold exception on sb_rate_ack).
  task automatic watch_switch_edges(bit rate);
    switch_marked = 1'b0;
    switch_new_edges = 0;
    @(negedge s_axis_tready);
    repeat (RATE_DRAIN_EDGES + RATE_CLOSE_EDGES) begin
      if (rate)
        @(posedge clk_a);
      else
        @(posedge clk_b);
    end
    switch_marked = 1'b1;
    while (sb_rate_ack !== rate && switch_new_edges < 4 * RATE_OPEN_EDGES) begin
      if (rate)
        @(posedge clk_b);
      else
        @(posedge clk_a);
      #(IO_DELAY_NS);
      switch_new_edges++;
    end
  endtask

  // The neighbours run on the PLL output that clk_core carries, keep offering beats and honour
  // s_axis_tready, and move both streams to the new output at a random time within the settle time after
  // sb_rate_ack changes. The common symbol index runs on through the switch, so a beat lost or taken
  // twice at either port shows in the data once the lanes have relocked.
  task automatic switch_rate(bit rate, bit hold_update, output longint from_select, output longint from_ack);
    longint select_tick;
    longint fall_tick;
    longint ack_tick;
    longint taken;
    real old_period;
    real new_period;
    real cycles;
    int packet;
    int theta;
    int omega;
    int sigma [LANES];
    logic [31:0] common;
    int net [LANES];
    int first;
    logic [31:0] values [$];
    int theta_read;
    settle_config();
    old_period = clock_select == 0 ? period_a : CLK_B_PERIOD_NS;
    new_period = rate == 0 ? period_a : CLK_B_PERIOD_NS;

    // an update held by every lane over the switch is applied whole by the first sample beat after it
    if (hold_update) begin
      run_samples_to(after_next_dump());
      wait_ticks(UPDATE_SETTLE);
      read_loop_words(theta, omega, sigma, common, net);
    end

    // THETA keeps its value through the switch. It is read once the last update has landed, and the
    // packet follows the read at once, so no sample beat and no dump falls between the read and the
    // fall of s_axis_tready.
    while (tick - dump_beat_tick < UPDATE_SETTLE || samples_since_reset % DUMP_SAMPLES > DUMP_SAMPLES - 4)
      @(tick_event);
    theta_read = queue_read({8'h00, REG_THETA}, 1);

    // a packet whose data beats straddle the switch: gains one above their values, skews as they are
    for (int i = 0; i < LANES; i++)
      values.push_back(top_value[REG_K_SIGMA + i] + 32'd1);
    for (int i = 0; i < LANES - 1; i++)
      values.push_back(top_value[REG_SKEW + i]);
    packet = queue_write({8'h00, REG_K_SIGMA}, values);
    while (!request_tick.exists(packet + 2))
      @(tick_event);

    // the change falls anywhere before the next edge, and the locks clear at the ack
    #(random.between(0.0, old_period - 2.0 * IO_DELAY_NS));
    lock_hold = 8'h00;
    lane_settled = '{LANES{1'b0}};
    rate_known = 1'b0;
    switch_stopped = 1'b1;
    sb_rate_sel = rate;
    select_tick = tick;
    fork
      watch_switch_edges(rate);
    join_none

    // s_axis_tready falls on the third edge, or the fourth, and no beat is taken after it
    while (s_axis_tready !== 1'b0) begin
      @(tick_event);
      if (tick - select_tick > RATE_READY_FALL_CYCLES) begin
        fail($sformatf("s_axis_tready still high %0d edges after sb_rate_sel changed", tick - select_tick));
        break;
      end
    end
    fall_tick = tick;
    if (fall_tick - select_tick < RATE_READY_FALL_CYCLES - 1)
      fail($sformatf("s_axis_tready fell %0d edges after sb_rate_sel changed, before the synchronizer", fall_tick - select_tick));
    while (sb_rate_ack !== rate) begin
      @(tick_event);
      if (tick - select_tick > 400) begin
        fail("sb_rate_ack did not follow sb_rate_sel");
        break;
      end
    end
    ack_tick = tick;
    rate_changed();

    // the neighbours' new signal, placed against the THETA read before the switch
    if (switch_signal_distance != 0.0) begin
      wait_reply(theta_read + 1);
      new_line_signal(signed24(reply_value[theta_read + 1][23:0]), switch_signal_distance, switch_signal_spread,
                      switch_signal_late);
    end
    first = 0;
    for (int k = 0; k <= values.size(); k++)
      if (request_tick.exists(packet + k))
        first++;
    $display("tick %0d: %0d of the packet's %0d beats taken before the switch", tick, first, values.size() + 1);
    if (first > values.size())
      fail("the packet meant to straddle the rate switch was taken whole before it");

    // the neighbours move within the settle time, whose end s_axis_tready marks
    #(random.between(0.0, 0.8 * RATE_SETTLE_CYCLES * new_period));
    clock_select = rate;
    while (s_axis_tready !== 1'b1) begin
      @(tick_event);
      if (tick - ack_tick > 4 * RATE_SETTLE_CYCLES) begin
        fail("s_axis_tready did not rise after the rate change");
        break;
      end
    end
    cycles = (ready_rise_ns - ack_change_ns) / new_period;
    $display("rate %0d: s_axis_tready low %0d cycles after the select, ack %0d cycles after that, tready high %0.2f cycles of the new clock after the ack",
             rate, fall_tick - select_tick, ack_tick - fall_tick, cycles);
    if (cycles < real'(RATE_SETTLE_CYCLES) - 1.01 || cycles > real'(RATE_SETTLE_CYCLES) + 1.01)
      fail($sformatf("s_axis_tready rose %0.2f cycles after sb_rate_ack changed, expected %0d", cycles, RATE_SETTLE_CYCLES));
    switch_stopped = 1'b0;
    rate_known = 1'b1;
    $display("rate %0d: sb_rate_ack changed on edge %0d of the new clock after edge %0d of the old one from the fall of s_axis_tready",
             rate, switch_new_edges, RATE_DRAIN_EDGES + RATE_CLOSE_EDGES);
    if (!switch_marked || switch_new_edges > RATE_OPEN_EDGES || switch_new_edges < RATE_OPEN_EDGES - (rate ? 0 : 1))
      fail($sformatf("sb_rate_ack changed on edge %0d of the new clock after edge %0d of the old one from the fall of s_axis_tready, expected %0d%0s, so the drain is not %0d edges",
                     switch_new_edges, RATE_DRAIN_EDGES + RATE_CLOSE_EDGES, RATE_OPEN_EDGES, rate ? "" : " or one sooner",
                     RATE_DRAIN_EDGES));
    if (sb_lock !== 8'h00)
      fail($sformatf("sb_lock %02h after the rate change", sb_lock));

    // OMEGA, SIGMA_i and LANE_SLIPS_i are cleared and THETA kept, and so they stay while every lane restarts
    wait_reply(theta_read + 1);
    first = queue_read({8'h00, REG_THETA}, 2);
    expect_values(first, '{reply_value[theta_read + 1], 32'h0}, "THETA and OMEGA after the rate change");
    first = queue_read({8'h00, REG_SIGMA}, LANES);
    expect_values(first, '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0}, "SIGMA_i after the rate change");
    first = queue_read({8'h00, REG_LANE_SLIPS}, LANES);
    expect_values(first, '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0}, "LANE_SLIPS_i after the rate change");
    if (hold_update) begin
      run_samples_to(samples_since_reset + 1);
      wait_ticks(8);
      check_lane_phases(theta, sigma, 8'hFF, 1'b0);
      run_samples_to(samples_since_reset + 1);
      wait_ticks(8);
      check_held_frequency(theta, omega, sigma);
      stop_at_sample = -1;
    end
    first = queue_read({8'h00, REG_K_SIGMA}, values.size());
    expect_values(first, values, "the packet that straddled the switch");
    wait_locked(8'hFF, RELOCK_LIMIT + 2000, taken);
    from_ack = longint'(($realtime - IO_DELAY_NS - ack_change_ns) / new_period);
    from_select = tick - select_tick;
    $display("rate %0d: all lanes in lock %0d clk_core cycles after the change of sb_rate_sel, %0d cycles of the new clock after the ack",
             rate, from_select, from_ack);
    if (from_select > RELOCK_LIMIT)
      fail($sformatf("lanes back in lock %0d cycles after the change of sb_rate_sel, limit %0d", from_select,
                     RELOCK_LIMIT));

    // every word is checked on the index that ran through the switch, once the lanes have settled
    wait_ticks(2 * DUMP_SAMPLES);
    check_common_symbol($sformatf("after the switch to rate %s", rate ? "B" : "A"));
    lane_settled = '{LANES{1'b1}};
  endtask

  // The same comparison over a long series of dumps, each checked once its symbols have left the output.
  // A sum that differs only below the detector's shift shows in a few dumps in a hundred.
  task automatic check_detector_series(int dumps);
    int first [$];
    longint dump_at [$];
    longint middle;
    int expected;
    int seen;
    int compared;
    symbol_tracking = 1'b1;
    compared = 0;
    wait_samples(2 * DUMP_SAMPLES);
    for (int k = 0; k <= dumps; k++) begin
      if (k < dumps) begin
        middle = after_next_dump() - DUMP_SAMPLES / 2;
        if (middle <= samples_since_reset)
          middle += DUMP_SAMPLES;
        wait_samples(middle - samples_since_reset);
        dump_at.push_back(middle - DUMP_SAMPLES / 2);
        for (int i = 0; i < LANES; i++)
          first.push_back(queue_read({8'(i + 1), LANE_REG_TED}, 1));
        settle_config();
      end else begin
        wait_samples(3 * DUMP_SAMPLES);
      end

      // dumps whose symbols have all reached the output
      while (dump_at.size() > 0 && (k == dumps || dump_at[0] + 3 * DUMP_SAMPLES <= samples_since_reset)) begin
        for (int i = 0; i < LANES; i++) begin
          seen = signed24(reply_value[first[i] + 1][23:0]);
          if (!detector_sum(i, dump_at[0], expected))
            fail($sformatf("lane %0d: the symbols of the dump at sample beat %0d did not all reach the output", i, dump_at[0]));
          else if (expected != seen)
            fail($sformatf("lane %0d TED %0d for the dump at sample beat %0d, the lane model gives %0d from its output",
                           i, seen, dump_at[0], expected));
        end
        compared++;
        void'(dump_at.pop_front());
        for (int i = 0; i < LANES; i++)
          void'(first.pop_front());
      end
    end
    symbol_tracking = 1'b0;
    if (compared != dumps)
      fail($sformatf("TED compared over %0d of %0d dumps", compared, dumps));
    $display("tick %0d: TED of every lane checked against the lane model over a series of %0d dumps", tick, compared);
  endtask

  // tests
  task automatic test_workload();
    longint start_tick;
    longint start_beats;
    real symbols;
    logic [31:0] common;
    longint repeats;
    longint skips;
    logic [31:0] value;
    choose_lanes(40, timing_spread, 1'b1);
    build_sources();
    start_run();
    lock_and_acquire(8000);
    check_symbol_count(3, 300);
    check_symbol_count(6, 150);
    slip_snapshot(common, repeats, skips);
    settle_config();
    wait_ticks(stream_latency + 4);
    start_tick = tick;
    start_beats = data_beats;
    wait_ticks(6000);
    symbols = 8.0 * real'(data_beats - start_beats) / real'(tick - start_tick);
    $display("FIGURE out_symbols_per_cycle %0.4f", symbols);
    if (symbols < THROUGHPUT_GOAL)
      fail($sformatf("%0.4f symbols per cycle, below %0.2f", symbols, THROUGHPUT_GOAL));
    check_loop_state(2.0e-5);
    check_detector_sums(DETECTOR_DUMPS);
    check_detector_series(DETECTOR_SERIES);
    read_word({8'h00, REG_STATUS}, value);
    read_word({8'h00, REG_COMMON_SLIPS}, value);
    if (value != common)
      fail("common slips at 0 ppm");
    for (int i = 0; i < LANES; i++) begin
      read_word({8'h00, REG_LANE_SLIPS + 8'(i)}, value);
      if (value != 32'h0)
        fail($sformatf("lane %0d slipped at 0 ppm", i));
    end
    finish_run();
  endtask

  task automatic test_config();
    logic [31:0] saved [$];
    logic [31:0] values [$];
    int id;
    choose_lanes(30, timing_spread, 1'b0);
    build_sources();
    start_run();

    // reset values over the whole top map, and the default gains
    for (int base = 0; base < 256; base += 15)
      void'(queue_read(16'(base), base + 15 > 256 ? 256 - base : 15));
    settle_config();
    id = queue_read({8'h00, REG_STATUS}, 1);
    expect_value(id + 1, STATUS_RESET, "STATUS before the first sample beats");

    // lane maps, and addresses that wrap into the next space
    for (int i = 0; i < LANES; i++)
      void'(queue_read({8'(i + 1), 8'h00}, 8));
    void'(queue_read(16'h09_00, 1));
    void'(queue_read(16'hFF_00, 2));
    void'(queue_read(16'h01_F0, 3));
    void'(queue_read(16'h00_FF, 2));
    void'(queue_read(16'hFF_FF, 2));
    settle_config();

    // read and write registers
    id = queue_write({8'h00, REG_SLIP}, '{32'h0000_0ABC});
    id = queue_read({8'h00, REG_SLIP}, 1);
    id = queue_write({8'h00, REG_SLIP}, '{32'hFFFF_F123});
    expect_value(id + 1, 32'h0000_0123, "SLIP write with bits outside the field");

    // the largest hysteresis the lane's window holds is taken, anything above it refused
    id = queue_write({8'h00, REG_SLIP}, '{MAX_SLIP});
    expect_value(id + 1, MAX_SLIP, "SLIP write of its largest value");
    id = queue_write({8'h00, REG_SLIP}, '{MAX_SLIP + 32'd1});
    expect_status(id + 1, STATUS_REFUSED, "SLIP write above its largest value");
    id = queue_write({8'h00, REG_SLIP}, '{32'h0000_0FFF});
    expect_status(id + 1, STATUS_REFUSED, "SLIP write of 0xFFF");
    id = queue_read({8'h00, REG_SLIP}, 1);
    expect_value(id + 1, MAX_SLIP, "SLIP after refused writes");
    void'(queue_write({8'h00, REG_SLIP}, '{SLIP_RESET}));
    settle_config();
    saved.delete();
    for (int r = 0; r < 32; r++)
      saved.push_back(top_value[r]);
    void'(queue_write({8'h00, REG_LOCK}, '{32'h000A_1234}));
    void'(queue_read({8'h00, REG_LOCK}, 1));
    void'(queue_write({8'h00, REG_LOCK}, '{32'hFFF0_0000}));
    void'(queue_read({8'h00, REG_LOCK}, 1));
    void'(queue_write({8'h00, REG_K_THETA}, '{32'h0000_5A5A, 32'hFFFF_A5A5, 32'h1234_8001}));
    void'(queue_read({8'h00, REG_K_THETA}, 3));
    values.delete();
    for (int i = 0; i < LANES; i++)
      values.push_back(32'h0000_1111 * (i + 1) ^ 32'h0000_8000);
    void'(queue_write({8'h00, REG_K_SIGMA}, values));
    void'(queue_read({8'h00, REG_K_SIGMA}, 8));

    // every register keeps its value through the writes to the others
    void'(queue_write({8'h00, REG_SLIP}, '{32'h0000_0ABC}));
    for (int base = 0; base < 32; base += 8)
      void'(queue_read(16'(base), 8));
    void'(queue_write({8'h00, REG_SLIP}, '{SLIP_RESET}));
    void'(queue_write({8'h00, REG_LOCK}, '{saved[REG_LOCK]}));
    void'(queue_write({8'h00, REG_K_THETA}, '{saved[REG_K_THETA], saved[REG_K_OMEGA], saved[REG_K_C]}));
    values.delete();
    for (int i = 0; i < LANES; i++)
      values.push_back(saved[REG_K_SIGMA + i]);
    void'(queue_write({8'h00, REG_K_SIGMA}, values));
    void'(queue_read({8'h00, REG_K_THETA}, 3));
    settle_config();

    // skews: limits, refused values and bits outside the field
    void'(queue_write({8'h00, REG_SKEW}, '{32'hC4, 32'h3C, 32'h00, 32'h01, 32'hFF, 32'h3B, 32'hC5, 32'h1E}));
    void'(queue_read({8'h00, REG_SKEW}, 8));
    id = queue_write({8'h00, REG_SKEW}, '{32'h3D});
    expect_status(id + 1, STATUS_REFUSED, "SKEW_0 write of 61");
    id = queue_write({8'h00, REG_SKEW + 8'd1}, '{32'hC3});
    expect_status(id + 1, STATUS_REFUSED, "SKEW_1 write of -61");
    id = queue_write({8'h00, REG_SKEW + 8'd2}, '{32'h7F, 32'h80});
    expect_status(id + 1, STATUS_REFUSED, "SKEW_2 write of 127");
    expect_status(id + 2, STATUS_REFUSED, "SKEW_3 write of -128");
    id = queue_write({8'h00, REG_SKEW + 8'd4}, '{32'h0000_0100, 32'hFFFF_FFC4});
    expect_value(id + 1, 32'h0, "SKEW_4 write with bits outside the field");
    expect_value(id + 2, 32'hC4, "SKEW_5 write of -60 with ones above the field");
    id = queue_read({8'h00, REG_SKEW}, 8);
    expect_values(id, '{32'hC4, 32'h3C, 32'h00, 32'h01, 32'h00, 32'hC4, 32'hC5, 32'h1E}, "SKEW after refused writes");
    write_skews();

    // read-only registers refuse writes
    void'(queue_write({8'h00, REG_ID}, '{32'h0}));
    void'(queue_write({8'h00, REG_STATUS}, '{32'h0000_FFFF}));
    void'(queue_write({8'h00, REG_THETA}, '{32'h1, 32'h2}));
    void'(queue_write({8'h00, REG_SIGMA + 8'd2}, '{32'h1}));
    void'(queue_write({8'h00, REG_LANE_SLIPS + 8'd6}, '{32'h1, 32'h1}));
    void'(queue_write({8'h00, REG_COMMON_SLIPS}, '{32'hFFFF_FFFF}));
    // 0x06 is LOCK_LOST from release 1.4 and takes its word, so 0x07 alone is refused here
    void'(queue_write({8'h00, 8'h06}, '{32'h1, 32'h1}));
    void'(queue_write({8'h00, 8'h3F}, '{32'h1}));
    id = queue_write({8'h00, REG_OVERFLOW}, '{32'hFFFF_FFFF});
    expect_value(id + 1, 32'h0, "OVERFLOW after writing ones");
    void'(queue_read({8'h00, REG_ID}, 3));
    settle_config();

    // lane registers
    for (int i = 0; i < LANES; i++) begin
      id = queue_write({8'(i + 1), LANE_REG_CTRL}, '{32'(i % 4)});
      expect_value(id + 1, 32'(i % 4), $sformatf("lane %0d CTRL write", i));
    end
    id = queue_write({8'h02, LANE_REG_CTRL}, '{32'hFFFF_FFFE});
    expect_value(id + 1, 32'h2, "lane 1 CTRL write with bits outside the field");
    void'(queue_write({8'h05, LANE_REG_ID}, '{32'h0}));
    void'(queue_write({8'h05, LANE_REG_INDEX}, '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0}));
    void'(queue_write({8'h05, 8'h07}, '{32'h0}));
    for (int i = 0; i < LANES; i++)
      void'(queue_read({8'(i + 1), LANE_REG_CTRL}, 1));
    for (int i = 0; i < LANES; i++)
      void'(queue_write({8'(i + 1), LANE_REG_CTRL}, '{32'h0}));
    settle_config();

    // lanes off and in reset
    id = queue_write({8'h00, REG_CTRL}, '{32'h1234_00F7});
    expect_value(id + 1, 32'h0000_00F7, "CTRL write with bits outside the field");
    id = queue_read({8'h04, LANE_REG_ID}, 2);
    expect_status(id + 1, STATUS_LANE_OFF, "read of a disabled lane");
    void'(queue_write({8'h04, LANE_REG_CTRL}, '{32'h1}));
    id = queue_read({8'h04, 8'h07}, 1);
    expect_status(id + 1, STATUS_BAD_ADDRESS, "bad address in a disabled lane's space");
    void'(queue_write({8'h04, LANE_REG_ID}, '{32'h1}));
    void'(queue_write({8'h00, REG_CTRL}, '{32'h0000_20FF}));
    id = queue_read({8'h06, LANE_REG_ID}, 1);
    expect_status(id + 1, STATUS_LANE_OFF, "read of a lane in reset");
    void'(queue_read({8'h00, REG_STATUS}, 1));
    void'(queue_write({8'h00, REG_CTRL}, '{32'h0000_FF00}));
    void'(queue_read({8'h01, LANE_REG_ID}, 1));
    wait_ticks(100);
    void'(queue_write({8'h00, REG_CTRL}, '{32'h0000_20DF}));
    void'(queue_write({8'h00, REG_CTRL}, '{32'h0000_00DF}));
    void'(queue_read({8'h06, LANE_REG_ID}, 1));
    void'(queue_write({8'h00, REG_CTRL}, '{CTRL_RESET}));
    id = queue_read({8'h06, LANE_REG_CTRL}, 6);
    expect_values(id, '{32'h0, LANE_INDEX_RESET, 32'h0, 32'h0, 32'h0, 32'h0}, "lane 5 registers after its reset");
    void'(queue_read({8'h00, REG_STATUS}, 1));
    settle_config();

    // malformed packets
    void'(queue_beat(header(8'h00, 16'h0001, 2), 1'b0));
    void'(queue_beat(32'h1, 1'b0));
    void'(queue_beat(32'h2, 1'b1));
    void'(queue_beat(header(8'h03, 16'h0004, 1), 1'b1));
    void'(queue_beat(header(8'hFF, 16'hFFFE, 5), 1'b0));
    for (int k = 0; k < 4; k++)
      void'(queue_beat(32'(k), k == 3));
    void'(queue_beat(header(OP_WRITE, 16'h0004, 0), 1'b0));
    void'(queue_beat(32'h0, 1'b1));
    void'(queue_beat(header(OP_READ, 16'h0000, 16), 1'b0));
    for (int k = 0; k < 3; k++)
      void'(queue_beat(32'h0, k == 2));
    void'(queue_beat(header(OP_READ, 16'h0000, 255), 1'b1));
    void'(queue_beat(header(OP_READ, 16'h0000, 3), 1'b1));
    void'(queue_beat(header(OP_WRITE, {8'h00, REG_SLIP}, 3), 1'b0));
    void'(queue_beat(32'h0000_0080, 1'b0));
    void'(queue_beat(32'h0000_0000, 1'b1));
    void'(queue_read({8'h00, REG_SLIP}, 2));
    void'(queue_beat(header(OP_WRITE, {8'h00, REG_SKEW + 8'd7}, 1), 1'b0));
    void'(queue_beat(32'h0000_001D, 1'b0));
    void'(queue_beat(header(OP_READ, 16'h0000, 1), 1'b0));
    void'(queue_beat(32'h0, 1'b0));
    void'(queue_beat(32'h0, 1'b1));
    void'(queue_read({8'h00, REG_SKEW + 8'd7}, 1));
    void'(queue_write({8'h00, REG_SLIP}, '{SLIP_RESET}));
    settle_config();
    write_skews();

    // packets spread over idle cycles and sample beats
    void'(queue_beat(header(OP_READ, {8'h00, REG_K_THETA}, 3), 1'b0));
    queue_gap(GAP_IDLE);
    queue_gap(GAP_SAMPLE);
    void'(queue_beat(32'h0, 1'b0));
    queue_gap(GAP_SAMPLE);
    queue_gap(GAP_SAMPLE);
    void'(queue_beat(32'h0, 1'b0));
    queue_gap(GAP_IDLE);
    void'(queue_beat(32'h0, 1'b1));
    void'(queue_read({8'h03, LANE_REG_ID}, 15));
    void'(queue_read({8'h00, REG_K_SIGMA}, 15));
    settle_config();

    // requests while the stream is idle
    traffic_on = 1'b0;
    wait_ticks(200);
    check_symbol_count(2, 150);
    void'(queue_read({8'h00, REG_STATUS}, 1));
    settle_config();
    wait_ticks(100);
    traffic_on = 1'b1;
    wait_ticks(200);
    reset_around_read(1);
    finish_run();
  endtask

  task automatic test_ppm();
    logic [31:0] common [2];
    longint repeats [2];
    longint skips [2];
    longint beats;
    int expected;
    int seen;
    int spurious;
    logic [31:0] value;
    logic [31:0] slips;
    logic [31:0] net [LANES];
    logic [31:0] applied [LANES];
    int voids [LANES];
    int worst;
    int voids_after_lock [LANES];
    choose_lanes(40, timing_spread, 1'b0);
    if (equal_skews)
      lane_delay = '{LANES{0}};

    // At a positive offset every odd lane is a copy of the even lane below it, so that each pair takes
    // the common repeats on the same beats and must stay bit for bit equal through them.
    if (ppm > 0.0) begin
      for (int i = 1; i < LANES; i += 2) begin
        lane_twin[i] = i - 1;
        lane_delay[i] = lane_delay[i - 1];
        lane_timing[i] = lane_timing[i - 1];
      end
      twin_check = 1'b1;
    end

    // Every loop update reaches the lanes in idle cycles and waits there for the next sample beat. At a
    // negative offset the stream resumes in the cycle after the update reaches the lanes, so that each
    // scheduled skip is held for one cycle only.
    dump_gap = ppm < 0.0 ? ARRIVAL_GAP : DUMP_GAP;
    build_sources();
    start_run();
    lock_and_acquire(12000);
    start_loss_count();
    voids_after_lock = void_beats;
    slip_snapshot(common[0], repeats[0], skips[0]);
    beats = sample_beats;
    for (int k = 0; k < (ppm < 0.0 ? 15 : 10); k++) begin
      // The last common skips at a negative offset come with no idle cycles, so that each update is applied
      // as it arrives while the one last held in the lanes still carries an older skip target.
      if (k == 10)
        dump_gap = 0;
      wait_ticks(1800);
      void'(queue_read({8'h00, REG_STATUS}, 1));
      if (k == 4)
        check_loop_step();
    end
    if (twin_check)
      compare_twins();
    check_loop_state(0.15 * (ppm > 0 ? ppm : -ppm) * 2.0e-6 + 4.0e-6);
    slip_snapshot(common[1], repeats[1], skips[1]);
    beats = sample_beats - beats;
    if (common[1][15:0] - common[0][15:0] != 16'(repeats[1] - repeats[0]))
      fail($sformatf("%0d common repeats counted, %0d empty cycles at the output",
                     common[1][15:0] - common[0][15:0], repeats[1] - repeats[0]));
    if (common[1][31:16] - common[0][31:16] != 16'(skips[1] - skips[0]))
      fail($sformatf("%0d common skips counted, %0d flagged at the output",
                     common[1][31:16] - common[0][31:16], skips[1] - skips[0]));
    expected = int'(real'(beats) * (ppm > 0 ? ppm : -ppm) * 1.0e-6);
    seen = ppm > 0 ? int'(repeats[1] - repeats[0]) : int'(skips[1] - skips[0]);
    spurious = ppm > 0 ? int'(skips[1] - skips[0]) : int'(repeats[1] - repeats[0]);
    $display("%0d common slips over %0d sample beats, %0d expected", seen, beats, expected);
    if (seen < expected - 2 || seen > expected + 2 || spurious != 0)
      fail($sformatf("%0d common slips and %0d of the other kind, expected %0d", seen, spurious, expected));

    // no lane slips, and the void ledger has seen no void from the common skips on any lane
    for (int i = 0; i < LANES; i++) begin
      read_word({8'h00, REG_LANE_SLIPS + 8'(i)}, value);
      if (value != 32'h0)
        fail($sformatf("lane %0d slipped at a common frequency offset alone (LANE_SLIPS %08h)", i, value));
      if (void_beats[i] != voids_after_lock[i])
        fail($sformatf("lane %0d showed %0d void beats across %0d common skips", i, void_beats[i] - voids_after_lock[i], skip_flags));
    end

    // each lane applied every common slip, and no slip of its own
    slip_state(slips, net, applied, voids);
    for (int i = 0; i < LANES; i++)
      if (applied[i] != slips)
        fail($sformatf("lane %0d SLIPS %0d repeats %0d skips, COMMON_SLIPS %0d repeats %0d skips",
                       i, applied[i][15:0], applied[i][31:16], slips[15:0], slips[31:16]));

    // common symbols a lane did not deliver, against the common skips over the same beats
    worst = 0;
    for (int i = 0; i < LANES; i++) begin
      $display("lane %0d: skew %0d, %0d common symbols not delivered", i, lane_delay[i], lane_lost[i]);
      if (lane_lost[i] > lane_lost[worst])
        worst = i;
    end
    $display("skip loss: worst lane %0d symbols over %0d common skips", lane_lost[worst], loss_skips);
    if (ppm > 0.0) begin
      gain_write_updates();
      restart_on_held_slip(random.range(0, LANES - 1));
    end else
      skew_writes_near_skips();
    finish_run();
  endtask

  // Each pair of twin lanes, held one sample beat short of a dump: INDEX, PHASE, TED, SYMBOLS, SLIPS,
  // SIGMA_i and LANE_SLIPS_i must agree.
  task automatic compare_twins();
    int first [LANES];
    int sigma_first;
    int slips_first;
    int compared;
    longint stop;
    string names [5] = '{"INDEX", "PHASE", "TED", "SYMBOLS", "SLIPS"};
    stop = after_next_dump();
    if (stop - 1 <= samples_since_reset)
      stop += DUMP_SAMPLES;
    run_samples_to(stop - 1);
    wait_ticks(UPDATE_SETTLE);
    for (int i = 0; i < LANES; i++)
      first[i] = queue_read({8'(i + 1), LANE_REG_INDEX}, 5);
    sigma_first = queue_read({8'h00, REG_SIGMA}, LANES);
    slips_first = queue_read({8'h00, REG_LANE_SLIPS}, LANES);
    settle_config();
    compared = 0;
    for (int i = 0; i < LANES; i++) begin
      if (lane_twin[i] < 0)
        continue;
      for (int k = 0; k < 5; k++)
        if (reply_value[first[i] + 1 + k] !== reply_value[first[lane_twin[i]] + 1 + k])
          fail($sformatf("lane %0d %s %08h, its twin lane %0d reads %08h", i, names[k], reply_value[first[i] + 1 + k],
                         lane_twin[i], reply_value[first[lane_twin[i]] + 1 + k]));
      if (reply_value[sigma_first + 1 + i] !== reply_value[sigma_first + 1 + lane_twin[i]])
        fail($sformatf("SIGMA_%0d %06h, SIGMA_%0d of its twin %06h", i, reply_value[sigma_first + 1 + i][23:0],
                       lane_twin[i], reply_value[sigma_first + 1 + lane_twin[i]][23:0]));
      if (reply_value[slips_first + 1 + i] !== reply_value[slips_first + 1 + lane_twin[i]])
        fail($sformatf("LANE_SLIPS_%0d %02h, LANE_SLIPS_%0d of its twin %02h", i, reply_value[slips_first + 1 + i][7:0],
                       lane_twin[i], reply_value[slips_first + 1 + lane_twin[i]][7:0]));
      compared++;
    end
    stop_at_sample = -1;
    twin_check = 1'b0;
    $display("tick %0d: %0d lanes compared with their twins after %0d repeat gaps", tick, compared, repeat_bubbles);
  endtask

  // A lane whose reset ends while an update with a common slip is held over idle cycles restarts with
  // that slip in the common index, so its symbols must line up with the other lanes' again.
  task automatic restart_on_held_slip(int lane);
    logic [31:0] common_before;
    logic [31:0] common_after;
    longint stop;
    longint taken;
    void'(queue_write({8'h00, REG_CTRL}, '{CTRL_RESET | (32'h100 << lane)}));
    settle_config();
    read_word({8'h00, REG_COMMON_SLIPS}, common_before);
    common_after = common_before;
    for (int dumps = 0; dumps < HELD_SLIP_DUMPS && common_after == common_before; dumps++) begin
      stop = after_next_dump();
      if (stop <= samples_since_reset)
        stop += DUMP_SAMPLES;
      run_samples_to(stop);
      wait_ticks(UPDATE_SETTLE);
      read_word({8'h00, REG_COMMON_SLIPS}, common_after);
      if (common_after == common_before)
        stop_at_sample = -1;
    end
    if (common_after == common_before)
      fail($sformatf("no common slip in %0d dumps", HELD_SLIP_DUMPS));
    $display("tick %0d: lane %0d released while an update with a common slip is held (COMMON_SLIPS %08h to %08h)",
             tick, lane, common_before, common_after);
    void'(queue_write({8'h00, REG_CTRL}, '{CTRL_RESET}));
    settle_config();
    wait_ticks(8);
    stop_at_sample = -1;
    wait_locked(8'(1 << lane), 3000, taken);
    wait_ticks(4 * DUMP_SAMPLES);
  endtask

  task automatic test_skew();
    logic [31:0] common;
    logic [31:0] net [LANES];
    logic [31:0] applied [LANES];
    int voids [LANES];
    logic [31:0] gains [$];
    logic [31:0] sigma;
    int id;
    int expected_net;
    int repeats;
    int skips;
    int expected [LANES];
    real distance;
    longint taken;
    choose_lanes(40, timing_spread, 1'b0);
    lane_delay[0] = MAX_SKEW;
    lane_delay[1] = -MAX_SKEW;
    lane_delay[2] = 25;
    lane_delay[3] = -25;
    lane_delay[7] = 0;

    // lanes 4 to 6 at skews of 0 or less, so that each can hold two voids at once
    for (int i = 4; i < 7; i++)
      if (lane_delay[i] > 0)
        lane_delay[i] = -lane_delay[i];

    // lanes 0, 3, 5 and 6 skip on the first step and repeat on the second, the others the other way
    for (int i = 0; i < LANES; i++)
      lane_timing[i] = skew_group(i) ? -SKEW_TEST_TIMING : SKEW_TEST_TIMING;
    skip_lanes = 8'hFF;

    // every lane slip reaches its lane in idle cycles and waits there for the next sample beat
    dump_gap = DUMP_GAP;
    build_sources();
    start_run();

    // a faster skew loop, so that lanes settle on a step within the run
    for (int i = 0; i < LANES; i++)
      gains.push_back(32'(SKEW_TEST_GAIN));
    void'(queue_write({8'h00, REG_K_SIGMA}, gains));
    lock_and_acquire(8000);
    id = queue_write({8'h00, REG_SKEW}, '{32'h3D});
    expect_status(id + 1, STATUS_REFUSED, "SKEW_0 write of 61");
    id = queue_write({8'h00, REG_SKEW + 8'd1}, '{32'hC3});
    expect_status(id + 1, STATUS_REFUSED, "SKEW_1 write of -61");
    id = queue_read({8'h00, REG_SKEW}, 2);
    expect_values(id, '{32'h3C, 32'hC4}, "SKEW_0 and SKEW_1 after refused writes");

    // Timing steps across the slip threshold, one way and then back, then across the far threshold in
    // three moves that the loop follows one by one, and back. Every lane so leaves a count of 0 by a skip
    // and by a repeat. The first two far moves take each lane to the mirror of its start, so that the two
    // groups stay within one sample of each other until the step across, and the return from the far side
    // starts with that step.
    for (int step = 0; step < 4; step++) begin

      // The way back runs without the idle cycles, so that each lane slip is applied by the sample beat
      // of its decision. OVERFLOW, read at the end of the run, must stay 0 through it.
      dump_gap = step == 1 ? 0 : DUMP_GAP;

      // every word of a lane is checked again from shortly after its slip, in lock or not
      for (int i = 0; i < LANES; i++) begin
        lock_hold[i] = 1'b0;
        lane_settled[i] = 1'b0;
        expected[i] = step % 2 == 1 ? 0 : ((skew_group(i) == (step == 0)) ? 1 : -1);
      end

      // The lane detector is weak 0.85 sample off the symbol, and a lane can take four updates to pass the
      // threshold after the step across. Moves are 8 dumps apart, so that no lane meets the next move short
      // of its slip, which would leave it near the unstable point.
      for (int move = 0; move < (step < 2 ? 1 : 3); move++) begin
        if (move > 0)
          wait_samples(8 * DUMP_SAMPLES);
        distance = (step < 2 || move == (step == 2 ? 2 : 0)) ? SKEW_TEST_STEP : SKEW_FAR_STEP;
        for (int i = 0; i < LANES; i++)
          source[i].move((skew_group(i) == (step == 0 || step == 3) ? -1.0 : 1.0) * distance);
      end
      settle_after_slips(expected);
      wait_locked(8'hFF, 8000, taken);
      wait_ticks(2 * DUMP_SAMPLES);
      check_unlocked = '{LANES{1'b0}};

      // s_i counts every lane slip the top commands, taken or cancelled by a common slip
      slip_state(common, net, applied, voids);
      for (int i = 0; i < LANES; i++) begin
        read_word({8'h00, REG_SIGMA + 8'(i)}, sigma);
        expected_net = expected[i];
        $display("step %0d: lane %0d SIGMA %0.3f, LANE_SLIPS %0d, lane SLIPS %0d repeats %0d skips, %0d void beats, COMMON_SLIPS %0d repeats %0d skips",
                 step, i, real'(signed24(sigma[23:0])) * PHASE_LSB, signed8(net[i][7:0]), applied[i][15:0], applied[i][31:16],
                 voids[i], common[15:0], common[31:16]);
        if (net[i][31:8] != 24'h0 || signed8(net[i][7:0]) != expected_net)
          fail($sformatf("LANE_SLIPS_%0d is %08h after step %0d, expected %0d", i, net[i], step, expected_net));

        // what a lane applies is the common slips plus its own, less those a common slip cancelled
        repeats = int'(applied[i][15:0]) - int'(common[15:0]);
        skips = int'(applied[i][31:16]) - int'(common[31:16]);
        if (skips - repeats != expected_net)
          fail($sformatf("lane %0d applied %0d skips and %0d repeats beyond the common ones, LANE_SLIPS is %0d",
                         i, skips, repeats, expected_net));
        if (voids[i] != skips)
          fail($sformatf("lane %0d applied %0d skips of its own, but %0d void beats were seen", i, skips, voids[i]));
      end
    end
    if (common != 32'h0)
      fail($sformatf("COMMON_SLIPS %08h with no common frequency offset", common));

    // a common skip and a slip of lane 0 in one update, against it and then with it
    skip_lanes = 8'h00;
    coincident_skip(1'b1);
    coincident_skip(1'b0);
    double_skip();

    // lanes 0 and 1 sit at the skew limits
    lane_skip_lower(low_skew_lane(8'h03));
    finish_run();
  endtask

  function automatic bit skew_group(int lane);
    return lane == 0 || lane == 3 || lane == 5 || lane == 6;
  endfunction

  // A lane's words are checked again five dumps after LANE_SLIPS_i reaches its expected count, when
  // the faster skew loop has pulled the lane in, whether sb_lock has risen again or not.
  task automatic settle_after_slips(int expected [LANES]);
    logic [7:0] waiting;
    logic [31:0] value;
    longint slipped [LANES];
    longint start;
    waiting = 8'hFF;
    start = tick;
    while (waiting != 8'h00) begin
      wait_ticks(DUMP_SAMPLES);
      for (int i = 0; i < LANES; i++)
        if (waiting[i]) begin
          read_word({8'h00, REG_LANE_SLIPS + 8'(i)}, value);
          if (signed8(value[7:0]) == expected[i]) begin
            waiting[i] = 1'b0;
            slipped[i] = samples_since_reset;
          end
        end
      if (tick - start > 6000) begin
        fail($sformatf("lanes %02h did not reach their LANE_SLIPS count after the step", waiting));
        break;
      end
    end
    for (int k = 0; k < 8 * DUMP_SAMPLES; k++) begin
      @(tick_event);
      for (int i = 0; i < LANES; i++)
        if (!lane_settled[i] && (waiting[i] || samples_since_reset >= slipped[i] + 5 * DUMP_SAMPLES)) begin
          lane_settled[i] = 1'b1;
          check_unlocked[i] = !waiting[i];
        end
    end
  endtask

  // With the largest hysteresis the lanes are walked to phases where theta and sigma_0 lie beyond the
  // default threshold, sigma_0 against theta (a repeat that meets the common skip) or with it (a skip
  // that waits). Restoring SLIP then lets both pass the threshold in one update.
  task automatic coincident_skip(bit cancel);
    logic [31:0] common [2];
    logic [31:0] net [2][LANES];
    logic [31:0] applied [2][LANES];
    int voids [2][LANES];
    int net_change;
    int skips;
    int repeats;
    int steps;
    real theta;
    real sigma [LANES];
    real largest;
    real sum;
    real target [LANES];
    real step [LANES];
    real miss;
    real common_miss;
    longint taken;
    slip_state(common[0], net[0], applied[0], voids[0]);
    write_word({8'h00, REG_SLIP}, MAX_SLIP);
    loop_phases(theta, sigma, largest);

    // no slip moves the sum of sigma_i while the hysteresis is at its largest
    sum = 0.0;
    for (int i = 0; i < LANES; i++)
      sum += sigma[i];
    steps = 1;
    for (int i = 0; i < LANES; i++) begin
      target[i] = -SKIP_WALK_THETA + (i == 0 ? (cancel ? SKIP_WALK_SIGMA : -SKIP_WALK_SIGMA) :
                                   (sum - (cancel ? SKIP_WALK_SIGMA : -SKIP_WALK_SIGMA)) / 7.0);
      step[i] = target[i] - theta - sigma[i];
      while (step[i] > 0.4 * steps || step[i] < -0.4 * steps)
        steps++;
    end
    lock_hold = 8'h00;
    lane_settled = '{LANES{1'b0}};
    for (int k = 0; k < steps; k++) begin
      for (int i = 0; i < LANES; i++)
        source[i].offset += step[i] / real'(steps);
      wait_ticks(6 * DUMP_SAMPLES);
    end
    wait_locked(8'hFF, 4000, taken);
    wait_ticks(2 * DUMP_SAMPLES);

    // The walk lands within about 0.1 sample, wider than the band below, so every lane is moved on
    // for theta and lane 0 alone for sigma_0, of whose moves theta takes an eighth.
    for (int round = 0; round < 6; round++) begin
      loop_phases(theta, sigma, largest);
      miss = (cancel ? SKIP_WALK_SIGMA : -SKIP_WALK_SIGMA) - sigma[0];
      common_miss = -SKIP_WALK_THETA - theta;
      if (miss < 0.015 && miss > -0.015 && common_miss < 0.015 && common_miss > -0.015)
        break;
      for (int i = 0; i < LANES; i++)
        source[i].move(common_miss - (i == 0 ? 0.0 : miss / 7.0));
      source[0].move(miss);
      wait_ticks(6 * DUMP_SAMPLES);
    end

    // inside a hysteresis of 3/16 sample neither theta nor sigma_0, both at 1.125, may slip
    write_word({8'h00, REG_SLIP}, SKIP_WALK_SLIP);
    wait_ticks(4 * DUMP_SAMPLES);
    slip_state(common[1], net[1], applied[1], voids[1]);
    if (common[1] != common[0])
      fail($sformatf("COMMON_SLIPS went from %08h to %08h with THETA %0.3f inside the hysteresis", common[0], common[1], theta));
    for (int i = 0; i < LANES; i++)
      if (net[1][i] != net[0][i])
        fail($sformatf("LANE_SLIPS_%0d went from %0d to %0d with SIGMA_%0d %0.3f inside the hysteresis",
                       i, signed8(net[0][i][7:0]), signed8(net[1][i][7:0]), i, sigma[i]));
    skip_lanes[0] = !cancel;
    write_word({8'h00, REG_SLIP}, SLIP_RESET);
    wait_ticks(8 * DUMP_SAMPLES);
    wait_locked(8'hFF, 4000, taken);
    wait_ticks(2 * DUMP_SAMPLES);
    lane_settled = '{LANES{1'b1}};
    loop_phases(theta, sigma, largest);
    skip_lanes[0] = 1'b0;
    slip_state(common[1], net[1], applied[1], voids[1]);

    // one common skip, and lane 0's own slip cancelled or one update later
    if (common[1][15:0] != common[0][15:0] || common[1][31:16] != common[0][31:16] + 16'd1)
      fail($sformatf("COMMON_SLIPS went from %08h to %08h, expected one more skip", common[0], common[1]));
    for (int i = 0; i < LANES; i++) begin
      net_change = signed8(net[1][i][7:0]) - signed8(net[0][i][7:0]);
      skips = int'(applied[1][i][31:16]) - int'(applied[0][i][31:16]);
      repeats = int'(applied[1][i][15:0]) - int'(applied[0][i][15:0]);
      $display("%s: lane %0d LANE_SLIPS %0d to %0d, applied %0d skips %0d repeats, %0d void beats of its own",
               cancel ? "cancel" : "wait", i, signed8(net[0][i][7:0]), signed8(net[1][i][7:0]), skips, repeats,
               voids[1][i] - voids[0][i]);
      if (i != 0 && (net_change != 0 || skips != 1 || repeats != 0))
        fail($sformatf("lane %0d: LANE_SLIPS moved by %0d and %0d skips, %0d repeats applied, expected the common skip alone",
                       i, net_change, skips, repeats));
      if (i == 0 && cancel && (net_change != -1 || skips != 0 || repeats != 0))
        fail($sformatf("lane 0: LANE_SLIPS moved by %0d and %0d skips, %0d repeats applied, expected a cancelled repeat",
                       net_change, skips, repeats));
      if (i == 0 && !cancel && (net_change != 1 || skips != 2 || repeats != 0))
        fail($sformatf("lane 0: LANE_SLIPS moved by %0d and %0d skips, %0d repeats applied, expected the common skip and its own",
                       net_change, skips, repeats));
      if (voids[1][i] - voids[0][i] != (i == 0 && !cancel ? 1 : 0))
        fail($sformatf("lane %0d showed %0d voids of its own skips", i, voids[1][i] - voids[0][i]));
    end
  endtask

  // the stream held one sample beat short of a dump that many dumps ahead, every earlier update applied
  task automatic hold_before_dump(int dumps, output longint stop);
    stop = after_next_dump() + longint'(dumps - 1) * DUMP_SAMPLES;
    if (stop - 1 <= samples_since_reset)
      stop += DUMP_SAMPLES;
    run_samples_to(stop - 1);
    wait_ticks(UPDATE_SETTLE);
  endtask

  // K_C and K_SIGMA_i for the next update, so that it takes every SIGMA_i to one value for the TEDs given
  task automatic set_skew_kick(real target, int ted [LANES], int sigma [LANES]);
    longint error_sum;
    longint change [LANES];
    longint mean;
    longint common_term;
    int coupling;
    int gain;
    logic [31:0] gains [$];
    error_sum = 0;
    mean = 0;
    for (int i = 0; i < LANES; i++) begin
      error_sum += ted[i];
      change[i] = longint'(target / PHASE_LSB) - longint'(sigma[i]);
      mean += change[i];
    end
    mean /= LANES;
    coupling = int'((real'(mean) * 4096.0) / real'(error_sum));
    coupling = coupling > 32767 ? 32767 : (coupling < -32768 ? -32768 : coupling);
    common_term = (longint'(coupling) * error_sum) >>> 12;
    for (int i = 0; i < LANES; i++) begin
      gain = ted[i] == 0 ? 0 : int'((real'(common_term - change[i]) * 4096.0) / real'(ted[i]));
      gain = gain > 32767 ? 32767 : (gain < -32768 ? -32768 : gain);
      gains.push_back(32'(gain) & 32'hFFFF);
    end
    void'(queue_write({8'h00, REG_K_C}, '{32'(coupling) & 32'hFFFF}));
    void'(queue_write({8'h00, REG_K_SIGMA}, gains));
    settle_config();
  endtask

  task automatic read_teds(output int ted [LANES], output int theta, output int sigma [LANES], output logic [31:0] net [LANES]);
    int first [LANES];
    int theta_first;
    int sigma_first;
    int slips_first;
    for (int i = 0; i < LANES; i++)
      first[i] = queue_read({8'(i + 1), LANE_REG_TED}, 1);
    theta_first = queue_read({8'h00, REG_THETA}, 1);
    sigma_first = queue_read({8'h00, REG_SIGMA}, LANES);
    slips_first = queue_read({8'h00, REG_LANE_SLIPS}, LANES);
    settle_config();
    theta = signed24(reply_value[theta_first + 1][23:0]);
    for (int i = 0; i < LANES; i++) begin
      ted[i] = signed24(reply_value[first[i] + 1][23:0]);
      sigma[i] = signed24(reply_value[sigma_first + 1 + i][23:0]);
      net[i] = reply_value[slips_first + 1 + i];
    end
  endtask

  // One update that takes every SIGMA_i to a target, the loop frozen before and after it. Each TED of the
  // kick's dump is taken from the two dumps before it, because OMEGA still moves the lanes off their
  // symbols by the same amount at every dump.
  task automatic skew_kick(real target, int hold_dumps, logic [31:0] slip, output int theta [2], output int sigma [2][LANES],
                           output logic [31:0] net [2][LANES]);
    int ted [2][LANES];
    int predicted [LANES];
    longint stop;
    hold_before_dump(hold_dumps, stop);
    read_teds(ted[0], theta[0], sigma[0], net[0]);
    stop_at_sample = -1;
    hold_before_dump(1, stop);
    read_teds(ted[1], theta[0], sigma[0], net[0]);
    for (int i = 0; i < LANES; i++)
      predicted[i] = 2 * ted[1][i] - ted[0][i];
    set_skew_kick(target, predicted, sigma[0]);
    write_word({8'h00, REG_SLIP}, slip);
    run_samples_to(stop);
    wait_ticks(UPDATE_SETTLE);
    void'(queue_write({8'h00, REG_K_C}, '{32'h0}));
    void'(queue_write({8'h00, REG_K_SIGMA}, '{LANES{32'h0}}));
    settle_config();
    read_teds(ted[0], theta[1], sigma[1], net[1]);
  endtask

  // a lane's timing moved since the first state, in samples, with 2.0 added back for each of its slips
  function automatic real timing_moved(int theta [2], int sigma [2][LANES], logic [31:0] net [2][LANES], int lane);
    return real'(theta[1] - theta[0] + sigma[1][lane] - sigma[0][lane]) * PHASE_LSB -
           2.0 * real'(signed8(net[1][lane][7:0]) - signed8(net[0][lane][7:0]));
  endfunction

  // Every lane skips in two updates in a row, so that a lane with c_i - s_i of 0 or less records its second
  // void before R has read its first. The loop is frozen with every gain at 0 and every lane held
  // DOUBLE_SKIP_OFFSET off its symbol, so that each TED stays near its peak. One update then takes every
  // SIGMA_i to DOUBLE_SKIP_FIRST under the largest SLIP, and the sources follow the lanes. A later one, with
  // SLIP restored, takes them to DOUBLE_SKIP_SECOND, so every lane skips and is left below the threshold.
  // The next update, with every gain at 0, skips every lane again.
  task automatic double_skip();
    logic [31:0] common [2];
    logic [31:0] net [2][LANES];
    logic [31:0] applied [2][LANES];
    int voids [2][LANES];
    logic [31:0] saved_gains [$];
    logic [31:0] saved_sigma_gains [$];
    logic [31:0] saved_slip;
    int ted [LANES];
    int theta [2];
    int sigma [2][LANES];
    logic [31:0] slips [2][LANES];
    int kick_theta [2];
    int kick_sigma [2][LANES];
    logic [31:0] kick_slips [2][LANES];
    int last_theta [2];
    int last_sigma [2][LANES];
    logic [31:0] last_slips [2][LANES];
    real moved [LANES];
    longint stop;
    longint taken;
    int skips;
    int repeats;
    int doubled;
    slip_state(common[0], net[0], applied[0], voids[0]);
    for (int k = 0; k < 3; k++)
      saved_gains.push_back(top_value[REG_K_THETA + 8'(k)]);
    for (int i = 0; i < LANES; i++)
      saved_sigma_gains.push_back(top_value[REG_K_SIGMA + 8'(i)]);
    saved_slip = top_value[REG_SLIP];
    lock_hold = 8'h00;
    lane_settled = '{LANES{1'b0}};
    skip_lanes = 8'hFF;
    void_log = 1'b1;
    for (int i = 0; i < LANES; i++)
      void_position[i].delete();

    // frozen loop, every lane off its symbol
    hold_before_dump(1, stop);
    void'(queue_write({8'h00, REG_K_THETA}, '{32'h0, 32'h0, 32'h0}));
    void'(queue_write({8'h00, REG_K_SIGMA}, '{LANES{32'h0}}));
    void'(queue_write({8'h00, REG_SLIP}, '{MAX_SLIP}));
    settle_config();
    read_teds(ted, theta[0], sigma[0], slips[0]);
    for (int i = 0; i < LANES; i++) begin
      moved[i] = DOUBLE_SKIP_OFFSET;
      source[i].move(DOUBLE_SKIP_OFFSET);
    end
    stop_at_sample = -1;

    // first move, within the largest hysteresis, followed by the sources
    skew_kick(DOUBLE_SKIP_FIRST, 3, MAX_SLIP, kick_theta, kick_sigma, kick_slips);
    for (int i = 0; i < LANES; i++) begin
      source[i].move(timing_moved(kick_theta, kick_sigma, kick_slips, i));
      moved[i] += timing_moved(kick_theta, kick_sigma, kick_slips, i);
    end
    stop_at_sample = -1;

    // second move and its skip, then the skip of the next update
    skew_kick(DOUBLE_SKIP_SECOND, 3, SLIP_RESET, last_theta, last_sigma, last_slips);
    stop = stop_at_sample;
    run_samples_to(stop + DUMP_SAMPLES);
    wait_ticks(UPDATE_SETTLE);
    read_teds(ted, theta[1], sigma[1], slips[1]);

    // LANE_SLIPS_i counts a slip from the sample beat that applies it
    run_samples_to(stop + DUMP_SAMPLES + 2);
    wait_ticks(UPDATE_SETTLE);
    read_teds(ted, theta[1], sigma[1], slips[1]);
    doubled = 0;
    for (int i = 0; i < LANES; i++) begin
      $display("double skip: lane %0d skew %0d, SIGMA %0.3f, %0.3f, %0.3f, %0.3f, %0.3f, LANE_SLIPS %0d, %0d, %0d, %0d",
               i, skew_value(i), real'(sigma[0][i]) * PHASE_LSB, real'(kick_sigma[0][i]) * PHASE_LSB,
               real'(kick_sigma[1][i]) * PHASE_LSB, real'(last_sigma[1][i]) * PHASE_LSB, real'(sigma[1][i]) * PHASE_LSB,
               signed8(slips[0][i][7:0]), signed8(kick_slips[1][i][7:0]), signed8(last_slips[0][i][7:0]),
               signed8(slips[1][i][7:0]));
      if (signed8(slips[1][i][7:0]) == signed8(last_slips[0][i][7:0]) + 2 && last_sigma[1][i] < -(1 << 20) - (1 << 16) &&
          skew_value(i) - signed8(slips[1][i][7:0]) <= 0)
        doubled++;
    end
    if (doubled == 0)
      fail("no lane with c_i - s_i of 0 or less took two skips in a row");

    // back on the symbol
    for (int i = 0; i < LANES; i++)
      source[i].move(timing_moved(theta, sigma, slips, i) - moved[i]);
    void'(queue_write({8'h00, REG_K_THETA}, saved_gains));
    void'(queue_write({8'h00, REG_K_SIGMA}, saved_sigma_gains));
    void'(queue_write({8'h00, REG_SLIP}, '{saved_slip}));
    settle_config();
    stop_at_sample = -1;

    // relock, with sb_lock left unjudged while the lanes settle
    wait_ticks(12 * DUMP_SAMPLES);
    wait_locked(8'hFF, 4000, taken);
    lock_hold = 8'h00;
    wait_ticks(4 * DUMP_SAMPLES);
    lane_settled = '{LANES{1'b1}};
    wait_ticks(4 * DUMP_SAMPLES);
    slip_state(common[1], net[1], applied[1], voids[1]);
    void_log = 1'b0;

    // Each lane skip leaves one void, and the two skips of a lane, applied 64 sample beats apart, pass over
    // indices 65 apart, since the second also counts the first.
    if (common[1] != common[0])
      fail($sformatf("COMMON_SLIPS went from %08h to %08h with the common loop frozen", common[0], common[1]));
    for (int i = 0; i < LANES; i++) begin
      skips = int'(applied[1][i][31:16]) - int'(applied[0][i][31:16]);
      repeats = int'(applied[1][i][15:0]) - int'(applied[0][i][15:0]);
      if (skips - repeats != signed8(net[1][i][7:0]) - signed8(net[0][i][7:0]))
        fail($sformatf("lane %0d applied %0d skips and %0d repeats, LANE_SLIPS moved by %0d", i, skips, repeats,
                       signed8(net[1][i][7:0]) - signed8(net[0][i][7:0])));
      if (voids[1][i] - voids[0][i] != skips)
        fail($sformatf("lane %0d applied %0d skips, but %0d void beats were seen", i, skips, voids[1][i] - voids[0][i]));
      if (skips == 2 && void_position[i].size() == 2 && void_position[i][1] - void_position[i][0] != 65)
        fail($sformatf("lane %0d voids at read positions %0d and %0d, expected 65 apart", i, void_position[i][0],
                       void_position[i][1]));
    end
    $display("tick %0d: %0d lanes with c_i - s_i of 0 or less took two skips in a row", tick, doubled);
  endtask

  task automatic test_lane_reset();
    int order [LANES];
    int lane;
    int swap;
    int other;
    int id;
    int inflight;
    longint taken;
    choose_lanes(40, timing_spread, 1'b0);
    lane_mirror = '{LANES{1'b1}};
    build_sources();
    start_run();
    lock_and_acquire(8000);
    for (int i = 0; i < LANES; i++)
      order[i] = i;
    for (int i = LANES - 1; i > 0; i--) begin
      other = random.range(0, i);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    for (int k = 0; k < LANES; k++) begin
      lane = order[k];
      id = queue_write({8'(lane + 1), LANE_REG_CTRL}, '{32'h1});
      expect_value(id + 1, 32'h1, "lane CTRL before its reset");
      wait_ticks(random.range(0, 40));

      // a read in flight when the reset is written still gets the lane's answer
      inflight = queue_read({8'(lane + 1), LANE_REG_CTRL}, 1);
      void'(queue_write({8'h00, REG_CTRL}, '{CTRL_RESET | (32'h100 << lane)}));
      id = queue_read({8'(lane + 1), LANE_REG_ID}, 1);
      expect_status(inflight + 1, STATUS_OK, "read of a lane in flight when its reset was written");
      expect_value(inflight + 1, 32'h1, "read of a lane in flight when its reset was written");
      expect_status(id + 1, STATUS_LANE_OFF, "read of a lane in the beat after its reset");
      id = queue_write({8'(lane + 1), LANE_REG_CTRL}, '{32'h2});
      expect_status(id + 1, STATUS_LANE_OFF, "write to a lane in reset");
      void'(queue_read({8'h00, REG_STATUS}, 1));
      settle_config();
      wait_ticks(random.range(20, 80));
      if (k % 2 == 1)
        queue_gap(GAP_SAMPLE);

      // half the lanes are read in the beats right after the release, the others take samples at once
      void'(queue_write({8'h00, REG_CTRL}, '{CTRL_RESET}));
      if (k % 2 == 0) begin
        id = queue_read({8'(lane + 1), LANE_REG_CTRL}, 6);
        expect_values(id, '{32'h0, LANE_INDEX_RESET, 32'h0, 32'h0, 32'h0, 32'h0}, "lane registers in the beat after its reset");
      end else begin
        id = queue_read({8'(lane + 1), LANE_REG_CTRL}, 1);
        expect_value(id + 1, 32'h0, "lane CTRL after its reset");
      end
      void'(queue_read({8'h00, REG_STATUS}, 1));
      settle_config();
      wait_locked(8'(1 << lane), 3000, taken);
      $display("tick %0d: lane %0d in lock again %0d cycles after its reset, %0d sample beats after its lock count allowed",
               tick, lane, taken, lock_rise_delay[lane]);
      expect_lock_lost(32'h0, $sformatf("LOCK_LOST after lane %0d was reset in lock", lane));

      // the lane restarts on its held phase, so its first dumps already count
      if (lock_rise_delay[lane] >= DUMP_SAMPLES)
        fail($sformatf("lane %0d relocked %0d sample beats after its restart allowed, later than its first dumps",
                       lane, lock_rise_delay[lane]));
    end
    check_symbol_count(order[0], 200);

    // a reset that meets an update the lane holds over idle cycles drops it with the lane's other state
    held_update_reset(order[1]);
    wait_locked(8'hFF, 3000, taken);
    restart_after_dump(order[2]);
    finish_run();
  endtask

  task automatic test_core_reset();
    int id;
    longint rise;
    real run_ppm;
    choose_lanes(40, timing_spread, 1'b0);

    // both polarizations the same, and lane 7 near full scale
    lane_mirror = '{LANES{1'b1}};
    lane_loud[7] = 1'b1;
    build_sources();
    start_run();

    // defaults first, then registers away from their reset values
    void'(queue_read({8'h00, REG_LOCK}, 1));
    void'(queue_read({8'h00, REG_K_THETA}, 3));
    void'(queue_read({8'h00, REG_K_SIGMA}, 8));
    settle_config();
    void'(queue_write({8'h00, REG_SLIP}, '{32'h0000_0180}));
    void'(queue_write({8'h00, REG_LOCK}, '{top_value[REG_LOCK] ^ 32'h0003_0001}));
    void'(queue_write({8'h00, REG_K_THETA}, '{top_value[REG_K_THETA] + 1, top_value[REG_K_OMEGA] + 1, top_value[REG_K_C] + 1}));
    void'(queue_write({8'h00, REG_K_SIGMA + 8'd2}, '{top_value[REG_K_SIGMA + 2] + 1}));
    void'(queue_write({8'h05, LANE_REG_CTRL}, '{32'h2}));
    lock_and_acquire(8000);
    void'(queue_write({8'h00, REG_CTRL}, '{32'h0000_007F}));
    void'(queue_write({8'h00, REG_OVERFLOW}, '{32'h0000_0000}));
    wait_ticks(random.range(0, 60));

    // reset in mid traffic, with a request in flight and one offered throughout
    void'(queue_read({8'h00, REG_K_SIGMA}, 8));
    wait_ticks(4);
    reset_request = 1'b1;
    wait (core_in_reset);
    reset_request = 1'b0;
    traffic_on = 1'b0;
    dropped_requests += expected_replies.size();
    expected_replies.delete();
    config_queue.delete();
    parse_state = PARSE_HEADER;
    acquired = 1'b0;
    acquire_request = 1'b0;
    lock_hold = 8'h00;
    id = queue_read({8'h00, REG_STATUS}, 1);
    wait_ticks(RESET_CYCLES + random.range(0, 8));
    @(negedge clk_a);
    rst_n = 1'b1;
    reset_register_model();
    for (int i = 0; i < LANES; i++)
      lane_restarts(i);
    samples_since_reset = 0;
    new_history();
    core_in_reset = 1'b0;
    reset_release_tick = tick;
    rise = -1;
    while (rise < 0) begin
      @(tick_event);
      if (s_axis_tready === 1'b1)
        rise = tick;
      if (tick - reset_release_tick > READY_LIMIT) begin
        fail("s_axis_tready did not rise after the reset");
        rise = tick;
      end
    end
    wait_reply(id);
    if (request_tick.exists(id) && request_tick[id] != rise + 1)
      fail($sformatf("request offered through the reset accepted at tick %0d, tready rose at %0d", request_tick[id], rise));
    expect_value(id, header(OP_READ, {8'h00, REG_STATUS}, 1), "header echo after the reset");
    expect_value(id + 1, STATUS_RESET, "STATUS after the reset");
    id = queue_read({8'h00, REG_SKEW}, 8);
    expect_values(id, '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0}, "SKEW after the reset");
    void'(queue_read({8'h00, REG_ID}, 6));
    void'(queue_read({8'h00, REG_K_THETA}, 3));
    void'(queue_read({8'h00, REG_K_SIGMA}, 8));
    id = queue_read({8'h00, REG_THETA}, 2);
    expect_values(id, '{32'h0, 32'h0}, "THETA and OMEGA after the reset");
    id = queue_read({8'h00, REG_SIGMA}, 15);
    expect_values(id, '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0},
                  "SIGMA_i and LANE_SLIPS_i after the reset");
    id = queue_read({8'h00, REG_COMMON_SLIPS}, 1);
    expect_value(id + 1, 32'h0, "COMMON_SLIPS after the reset");
    id = queue_read({8'h00, REG_SLIP}, 1);
    expect_value(id + 1, SLIP_RESET, "SLIP after the reset");
    id = queue_read({8'h05, LANE_REG_CTRL}, 5);
    expect_values(id, '{32'h0, LANE_INDEX_RESET, 32'h0, 32'h0, 32'h0}, "lane 4 registers after the reset");
    traffic_on = 1'b1;
    lock_and_acquire(8000);
    wait_ticks(1000);
    foreach (ACQUIRE_TIMINGS[k])
      acquire_at_timing(ACQUIRE_TIMINGS[k]);

    // theta starts near the unstable point of the common detector, with X and Y independent
    lane_mirror = '{LANES{1'b0}};
    foreach (UNSTABLE_TIMINGS[k])
      acquire_at_timing(UNSTABLE_TIMINGS[k], ALIGNED_DUMPS);

    // lanes 0.45 sample either side of a common timing 0.35 or 0.65 sample from theta's start
    foreach (PROBE_DISTANCES[k])
      for (int trial = 0; trial < PROBE_TRIALS; trial++)
        acquire_at_timing(PROBE_DISTANCES[k], ALIGNED_DUMPS, PROBE_SPREAD);

    // one or two lone lanes 0.45 sample from the rest, at 200 ppm either way
    run_ppm = ppm;
    foreach (UNEVEN_TIMINGS[n])
      for (int lone = 1; lone <= 2; lone++)
        for (int side = 0; side < 2; side++) begin
          ppm = side == 0 ? UNEVEN_PPM : -UNEVEN_PPM;
          acquire_at_timing(UNEVEN_TIMINGS[n], ALIGNED_DUMPS, PROBE_SPREAD, lone_late(n + 4 * side, lone, ppm));
        end
    ppm = run_ppm;
    finish_run();
  endtask

  // A lane's true delay moves by a quarter symbol while the lane is stopped. It restarts on its old phase,
  // so it must pull in the step as well: the restart span, the rest of that dump window, the acquisition
  // and the lock count, in sample beats.
  task automatic lane_restart_moved(int lane);
    int id;
    longint start;
    longint bound;
    bound = RESTART_SAMPLES + DUMP_SAMPLES + (ACQUIRE_DUMPS + lock_dumps()) * DUMP_SAMPLES;
    void'(queue_write({8'h00, REG_CTRL}, '{CTRL_RESET & ~(32'h1 << lane)}));
    settle_config();
    wait_ticks(random.range(100, 300));
    source[lane].move(LANE_MOVE);
    lane_timing[lane] += LANE_MOVE;
    lane_settled[lane] = 1'b0;
    wait_ticks(random.range(50, 150));
    id = queue_write({8'h00, REG_CTRL}, '{CTRL_RESET});
    wait_reply(id + 1);
    start = request_samples[id + 1];

    // decisions are checked from the end of the restart and its acquisition on, before the lock
    decide_from[lane] = start - sample_beats + samples_since_reset + RESTART_SAMPLES + (ACQUIRE_DUMPS + 1) * DUMP_SAMPLES;
    lane_settled[lane] = 1'b1;
    while (sb_lock[lane] !== 1'b1) begin
      @(tick_event);
      if (sample_beats - start > bound) begin
        fail($sformatf("lane %0d not in lock %0d sample beats after it was enabled with its delay moved by %0.2f sample",
                       lane, bound, LANE_MOVE));
        break;
      end
    end
    $display("tick %0d: lane %0d in lock %0d sample beats after it was enabled with its delay moved, bound %0d",
             tick, lane, sample_beats - start, bound);
    lock_hold[lane] = sb_lock[lane];
    decide_from[lane] = -1;
  endtask

  task automatic test_disable();
    int id;
    int inflight;
    logic [31:0] value;
    int first;
    int stop;
    longint taken;
    longint beats;
    logic [31:0] count_before;
    logic [31:0] count_after;
    choose_lanes(40, timing_spread, 1'b0);
    build_sources();
    start_run();
    lock_and_acquire(8000);

    // one lane off and on again, with a read in flight when it stops
    void'(queue_write({8'h07, LANE_REG_CTRL}, '{32'h1}));
    first = queue_read({8'h07, LANE_REG_SYMBOLS}, 1);
    wait_ticks(random.range(0, 30));
    inflight = queue_read({8'h07, LANE_REG_CTRL}, 1);
    stop = queue_write({8'h00, REG_CTRL}, '{32'h0000_00BF});
    id = queue_read({8'h07, LANE_REG_ID}, 2);
    expect_status(inflight + 1, STATUS_OK, "read of a lane in flight when it was disabled");
    expect_value(inflight + 1, 32'h1, "read of a lane in flight when it was disabled");
    expect_status(id + 1, STATUS_LANE_OFF, "read of a disabled lane");
    expect_status(id + 2, STATUS_LANE_OFF, "read of a disabled lane");
    id = queue_write({8'h07, LANE_REG_CTRL}, '{32'h2});
    expect_status(id + 1, STATUS_LANE_OFF, "write to a disabled lane");
    void'(queue_read({8'h00, REG_STATUS}, 1));
    wait_ticks(300);

    // requests while the stream is idle
    traffic_on = 1'b0;
    wait_ticks(400);
    check_symbol_count(2, 200);
    void'(queue_read({8'h00, REG_STATUS}, 1));
    void'(queue_read({8'h00, REG_THETA}, 2));
    settle_config();
    wait_ticks(300);
    traffic_on = 1'b1;
    wait_ticks(200);

    void'(queue_write({8'h00, REG_CTRL}, '{CTRL_RESET}));
    id = queue_read({8'h07, LANE_REG_SYMBOLS}, 1);
    wait_reply(id + 1);
    wait_reply(first + 1);
    read_word({8'h07, LANE_REG_CTRL}, value);
    if (value !== 32'h1)
      fail($sformatf("lane 6 CTRL %08h after it was enabled again, expected 1 from before the refused write", value));
    void'(queue_write({8'h07, LANE_REG_CTRL}, '{32'h0}));
    beats = request_samples[stop + 1] - request_samples[first + 1];
    count_before = reply_value[first + 1];
    count_after = reply_value[id + 1];
    if (count_after - count_before > 32'(beats) || count_after - count_before + 32 < 32'(beats))
      fail($sformatf("lane 6 SYMBOLS went from %0d to %0d across its stop, %0d sample beats before it",
                     count_before, count_after, beats));
    wait_locked(8'h40, 3000, taken);
    $display("tick %0d: lane 6 in lock again %0d cycles after it was enabled", tick, taken);

    // two lanes off, enabled apart
    void'(queue_write({8'h00, REG_CTRL}, '{32'h0000_007E}));
    wait_ticks(200);
    void'(queue_write({8'h00, REG_CTRL}, '{32'h0000_00FE}));
    id = queue_read({8'h08, LANE_REG_ID}, 1);
    expect_value(id + 1, LANE_ID_VALUE, "read of lane 7 in the beat after it was enabled");
    wait_ticks(150);
    void'(queue_write({8'h00, REG_CTRL}, '{CTRL_RESET}));
    wait_locked(8'h81, 3000, taken);

    // a reset that ends while the lane is off leaves it stopped
    void'(queue_write({8'h00, REG_CTRL}, '{32'h0000_02FD}));
    wait_ticks(50);
    void'(queue_write({8'h00, REG_CTRL}, '{32'h0000_00FD}));
    id = queue_read({8'h02, LANE_REG_ID}, 1);
    expect_status(id + 1, STATUS_LANE_OFF, "read of a lane whose reset ended while it was off");
    wait_ticks(100);
    void'(queue_write({8'h00, REG_CTRL}, '{CTRL_RESET}));
    id = queue_read({8'h02, LANE_REG_SYMBOLS}, 1);
    expect_value(id + 1, 32'h0, "lane 1 SYMBOLS after a reset that ended while it was off");
    wait_locked(8'h02, 3000, taken);
    wait_ticks(500);
    lane_restart_moved(3);
    wait_ticks(500);

    // lanes disabled or reset through CTRL while in lock set no LOCK_LOST bit, from release 1.4
    expect_lock_lost(32'h0, "LOCK_LOST after lanes were disabled in lock");

    // lanes 4 to 7 joining the reduction during the probe after a core reset, 0.45 sample before a common
    // timing of 0.35 sample and 0.45 after one of -0.35
    for (int k = 0; k < 2; k++)
      foreach (JOIN_SAMPLES[j])
        acquire_at_timing(PROBE_DISTANCES[k], ALIGNED_DUMPS, PROBE_SPREAD, k == 0 ? 8'h0F : 8'hF0, JOIN_SAMPLES[j]);
    finish_run();
  endtask

  // THETA and SIGMA_i, and the largest lane phase theta + sigma_i
  task automatic loop_phases(output real theta, output real sigma [LANES], output real largest);
    logic [31:0] value;
    string line;
    read_word({8'h00, REG_THETA}, value);
    theta = real'(signed24(value[23:0])) * PHASE_LSB;
    line = "";
    largest = 0.0;
    for (int i = 0; i < LANES; i++) begin
      read_word({8'h00, REG_SIGMA + 8'(i)}, value);
      sigma[i] = real'(signed24(value[23:0])) * PHASE_LSB;
      line = {line, $sformatf(" %0.3f", sigma[i])};
      if (theta + sigma[i] > largest)
        largest = theta + sigma[i];
      if (-theta - sigma[i] > largest)
        largest = -theta - sigma[i];
    end
    $display("tick %0d: THETA %0.3f, SIGMA_i:%s", tick, theta, line);
  endtask

  task automatic test_rate_switch();
    longint from_select;
    longint from_ack;
    real theta;
    real sigma [LANES];
    real largest;
    real centre [LANES];
    real run_ppm;
    int id;
    run_clk_b = 1'b1;
    choose_lanes(40, timing_spread, 1'b0);
    build_sources();
    start_run();
    lock_and_acquire(8000);
    measure_edges = 1'b1;
    for (int k = 0; k < 4; k++) begin
      wait_ticks(random.range(100, 400));

      // lane phases at the switch, for the record
      loop_phases(theta, sigma, largest);
      $display("tick %0d: switch %0d with the largest lane phase at %0.3f sample", tick, k + 1, largest);

      // the third switch meets an update that every lane holds over idle cycles
      switch_rate(~sb_rate_sel, k == 2, from_select, from_ack);
      if (from_select > relock_worst)
        relock_worst = from_select;
      id = queue_read({8'h00, REG_STATUS}, 1);
      wait_reply(id + 1);
      if (reply_value.exists(id + 1) && reply_value[id + 1][8] !== sb_rate_sel)
        fail("STATUS.rate does not show the new rate");

      // every lane in lock at the ack sets its LOCK_LOST bit, from release 1.4
      expect_lock_lost(32'(lock_at_ack), "LOCK_LOST after the rate change");
      write_lost_words('{32'hFF}, '{32'h0}, "LOCK_LOST after the rate change");
      void'(queue_read({8'h00, REG_THETA}, 2));
      wait_ticks(300);
    end
    switch_beyond_sample();
    switch_after_lane_slip(3);

    // new signals one sample either way from the kept THETA
    switch_new_signal(1.0, LANE_SPREAD);
    switch_new_signal(-1.0, LANE_SPREAD);
    measure_edges = 1'b0;
    $display("shortest spacing of output changes %0.3f ns", min_change_ns);
    $display("FIGURE relock_cycles %0d", relock_worst);

    // new signals 0.35 and 0.65 sample from a kept THETA near 0, lanes 0.45 sample either side
    centre = '{LANES{0.0}};
    foreach (PROBE_DISTANCES[k])
      for (int trial = 0; trial < PROBE_TRIALS; trial++) begin
        walk_phases(centre);
        switch_new_signal(PROBE_DISTANCES[k], PROBE_SPREAD);
      end

    // One or two lone lanes 0.45 sample from the rest, at 200 ppm either way. THETA is kept where the last
    // acquisition left it.
    run_ppm = ppm;
    foreach (UNEVEN_TIMINGS[n])
      for (int lone = 1; lone <= 2; lone++) begin
        ppm = (n + lone) % 2 == 0 ? UNEVEN_PPM : -UNEVEN_PPM;
        switch_new_signal(UNEVEN_TIMINGS[n], PROBE_SPREAD, lone_late(n, lone, ppm));
      end
    ppm = run_ppm;
    finish_run();
  endtask

  // Each lane's symbol over RECENT data beats is fitted for the lane alone and compared with the common
  // index, or before one is acquired with the symbol that most lanes carry.
  task automatic check_common_symbol(string what);
    logic [511:0] word [RECENT];
    logic [7:0] void_flags [RECENT];
    int offset [RECENT][LANES];
    longint step_sum [RECENT];
    history_t entry;
    longint base;
    longint fit [LANES];
    int fits [LANES];
    longint reference;
    int votes;
    int most;
    int beats;
    longint start;
    bit good;
    bit apart;
    bit fitted;
    bit off;
    bit listed [LANES];
    string line;
    string group;

    // data beats as they leave
    beats = 0;
    start = tick;
    while (beats < RECENT) begin
      @(tick_event);
      if (tick - start > 4000) begin
        fail($sformatf("%s: no data beats to find the lanes' symbols in", what));
        return;
      end
      if (!latency_known || m_axis_tvalid !== 1'b1 || m_axis_tuser[TUSER_REPLY] !== 1'b0)
        continue;
      entry = history[int'((tick - stream_latency) % HISTORY)];
      if (entry.tick != tick - stream_latency || entry.kind != BEAT_SAMPLE)
        continue;
      if (beats == 0)
        base = acquired ? current_index : index_estimate();
      word[beats] = m_axis_tdata;
      void_flags[beats] = m_axis_tuser[TUSER_VOID +: LANES];
      step_sum[beats] = beats == 0 ? 0 : step_sum[beats - 1] + (m_axis_tuser[TUSER_SKIP] ? 2 : 1);
      offset[beats] = entry.offset;
      beats++;
    end

    // the symbols that fit each lane alone
    for (int i = 0; i < LANES; i++) begin
      fits[i] = 0;
      fit[i] = 0;
      for (longint n = base - (acquired ? 130 : 400); n <= base + (acquired ? 130 : 80); n++) begin
        good = 1'b1;
        for (int k = 0; k < RECENT && good; k++)
          if (!void_flags[k][i] && !lane_decides(i, n + step_sum[k] + offset[k][i], word[k]))
            good = 1'b0;
        if (good) begin
          fits[i]++;
          fit[i] = n;
        end
      end
    end

    reference = base;
    if (!acquired) begin
      most = 0;
      for (int i = LANES - 1; i >= 0; i--) begin
        votes = 0;
        for (int j = 0; j < LANES; j++)
          if (fits[i] == 1 && fits[j] == 1 && fit[j] == fit[i])
            votes++;
        if (votes > 0 && votes >= most) begin
          most = votes;
          reference = fit[i];
        end
      end
    end

    fitted = 1'b1;
    apart = 1'b0;
    off = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      listed[i] = 1'b0;
      if (fits[i] != 1)
        fitted = 1'b0;
      else if (fit[i] != reference)
        off = 1'b1;
      for (int j = 0; j < i; j++)
        if (fits[i] == 1 && fits[j] == 1 && fit[j] != fit[i])
          apart = 1'b1;
    end
    if (fitted && !off) begin
      $display("tick %0d: every lane on one common symbol %s", tick, what);
      return;
    end

    // lanes grouped by the symbols they fit, against n
    line = "";
    for (int i = 0; i < LANES; i++) begin
      if (listed[i])
        continue;
      group = "";
      votes = 0;
      for (int j = i; j < LANES; j++)
        if (!listed[j] && fits[j] == fits[i] && (fits[i] != 1 || fit[j] == fit[i])) begin
          group = {group, $sformatf(" %0d", j)};
          listed[j] = 1'b1;
          votes++;
        end
      if (fits[i] == 0)
        group = {votes > 1 ? "lanes" : "lane", group, votes > 1 ? " fit no symbol" : " fits no symbol"};
      else if (fits[i] > 1)
        group = {votes > 1 ? "lanes" : "lane", group, $sformatf(" %s %0d symbols", votes > 1 ? "fit" : "fits", fits[i])};
      else if (fit[i] == reference)
        group = {votes > 1 ? "lanes" : "lane", group, votes > 1 ? " carry n" : " carries n"};
      else
        group = {votes > 1 ? "lanes" : "lane", group, $sformatf(" %s n %s %0d", votes > 1 ? "carry" : "carries",
                 fit[i] > reference ? "+" : "-",
                 fit[i] > reference ? fit[i] - reference : reference - fit[i])};
      line = {line, line == "" ? "" : ", ", group};
    end
    if (!fitted)
      fail($sformatf("%s: lanes not on one common symbol over %0d data beats, %s%s", what, RECENT, line,
                     acquired ? " (n the common index)" : ""));
    else if (apart || !acquired)
      fail($sformatf("%s: lanes a whole symbol apart, %s%s", what, line,
                     acquired ? " (n the common index)" : ""));
    else
      fail($sformatf("%s: every lane a whole symbol off the common index n, %s", what, line));
  endtask

  // Every lane is walked in steps of at most WALK_STEP until its theta + sigma_i lies within
  // WALK_TOLERANCE of its target. Each step takes half the distance left, because the loop overshoots a
  // step and is still settling at the next reading, and leads by the phase that the frequency offset adds
  // until then. The lane's words are checked again once it has settled.
  task automatic walk_phases(real target [LANES]);
    real theta;
    real sigma [LANES];
    real largest;
    real move [LANES];
    real lead;
    longint read_at;
    bit there;
    longint taken;
    lock_hold = 8'h00;
    lane_settled = '{LANES{1'b0}};
    there = 1'b0;
    read_at = samples_since_reset - WALK_DUMPS * DUMP_SAMPLES;
    for (int attempt = 0; attempt < WALK_ATTEMPTS; attempt++) begin
      loop_phases(theta, sigma, largest);
      lead = real'(SAMPLES_PER_SYMBOL) * ppm * 1.0e-6 * real'(samples_since_reset - read_at);
      read_at = samples_since_reset;
      there = 1'b1;
      for (int i = 0; i < LANES; i++) begin
        move[i] = target[i] - theta - sigma[i];
        if (move[i] > WALK_TOLERANCE || move[i] < -WALK_TOLERANCE)
          there = 1'b0;
      end
      if (there)
        break;
      for (int i = 0; i < LANES; i++) begin
        move[i] = 0.5 * move[i] - lead;
        if (move[i] > WALK_STEP)
          move[i] = WALK_STEP;
        else if (move[i] < -WALK_STEP)
          move[i] = -WALK_STEP;
        source[i].move(move[i]);
        lane_timing[i] += move[i];
      end
      wait_samples(WALK_DUMPS * DUMP_SAMPLES);
    end
    if (!there)
      fail($sformatf("lane phases not within %0.2f sample of their targets after %0d steps", WALK_TOLERANCE, WALK_ATTEMPTS));
    wait_locked(8'hFF, 8000, taken);
    wait_ticks(2 * DUMP_SAMPLES);
    lane_settled = '{LANES{1'b1}};
  endtask

  // Lanes 0 to 3 are walked beyond one sample and lanes 4 to 7 inside it, on the side of zero that the
  // frequency offset moves them to, and the rate is switched with the signal unchanged.
  task automatic switch_beyond_sample();
    real theta;
    real sigma [LANES];
    real largest;
    real side;
    real target [LANES];
    longint from_select;
    longint from_ack;
    loop_phases(theta, sigma, largest);
    if (ppm != 0.0)
      side = ppm > 0.0 ? 1.0 : -1.0;
    else
      side = theta < 0.0 ? -1.0 : 1.0;
    for (int i = 0; i < LANES; i++)
      target[i] = side * (SPLIT_THETA + (i < LANES / 2 ? LANE_SPREAD : -LANE_SPREAD));
    walk_phases(target);
    loop_phases(theta, sigma, largest);
    for (int i = 0; i < LANES; i++)
      if ((side * (theta + sigma[i]) > 1.0) != (i < LANES / 2))
        fail($sformatf("lane %0d at %0.3f sample before the switch, meant to lie %s one sample", i, theta + sigma[i],
                       i < LANES / 2 ? "beyond" : "within"));
    switch_rate(~sb_rate_sel, 1'b0, from_select, from_ack);
  endtask

  // Every lane is walked to one timing and the lane's delay then drifts until its skew loop gives it a
  // lane slip. At the new rate the lane's delay is back where SKEW_i puts it, and the move is made at
  // the change of sb_rate_ack, while no sample beat is taken.
  task automatic switch_after_lane_slip(int lane);
    real target [LANES];
    real moved;
    logic [31:0] value;
    logic [31:0] expected [$];
    longint taken;
    longint from_select;
    longint from_ack;
    int id;
    target = '{LANES{0.0}};
    walk_phases(target);

    // drift until the slip
    skip_lanes[lane] = 1'b1;
    lock_hold[lane] = 1'b0;
    lane_settled[lane] = 1'b0;
    moved = 0.0;
    value = 32'h0;
    while (value[7:0] == 8'h00 && moved < DRIFT_LIMIT) begin
      source[lane].move(DRIFT_STEP);
      lane_timing[lane] += DRIFT_STEP;
      moved += DRIFT_STEP;
      wait_samples(DUMP_SAMPLES / 2);
      read_word({8'h00, REG_LANE_SLIPS + 8'(lane)}, value);
    end
    if (value[7:0] == 8'h00)
      fail($sformatf("lane %0d took no lane slip with its delay moved by %0.2f sample", lane, moved));
    $display("tick %0d: lane %0d took a lane slip (LANE_SLIPS_%0d %0d) with its delay moved by %0.2f sample",
             tick, lane, lane, signed8(value[7:0]), moved);

    // The pull-in after the slip can still end the lane's lock within one lock count, so its lock is
    // awaited after that.
    wait_samples((lock_dumps() + 2) * DUMP_SAMPLES);
    wait_locked(8'(1 << lane), 8000, taken);
    wait_ticks(2 * DUMP_SAMPLES);
    lane_settled[lane] = 1'b1;
    for (int i = 0; i < LANES; i++)
      expected.push_back(i == lane ? value : 32'h0);
    id = queue_read({8'h00, REG_LANE_SLIPS}, LANES);
    expect_values(id, expected, "LANE_SLIPS_i after the lane slip");
    wait_samples(2 * DUMP_SAMPLES);

    fork
      begin
        @(sb_rate_ack);
        source[lane].move(-moved);
        lane_timing[lane] -= moved;
      end
    join_none
    switch_rate(~sb_rate_sel, 1'b0, from_select, from_ack);
    skip_lanes[lane] = 1'b0;
  endtask

  // The neighbours' signal at the new line rate: new symbols, an unrelated symbol index and a common
  // timing at the given distance from the THETA that the switch keeps. At 100 ppm the timing moves 0.0128
  // sample a dump, so it is placed for the fifth dump after the lanes' restart, inside the loop's hold.
  // Placed for the end of the restart, it is already past the unstable point when theta starts to move.
  function automatic void new_line_signal(int theta_word, real distance, real spread, logic [7:0] late);
    real theta;
    real common;
    longint start;
    longint first_symbol;
    longint unsigned symbols;
    theta = real'(theta_word) * PHASE_LSB;

    // common timing within one symbol of zero
    common = theta + distance;
    if (common > real'(SAMPLES_PER_SYMBOL) || common < -real'(SAMPLES_PER_SYMBOL))
      common = theta - distance;
    $display("tick %0d: new signal, common timing %0.3f sample at dump %0d after the restart, THETA %0.3f, lanes %02h after it, %0.0f ppm",
             tick, common, NEW_SIGNAL_DUMPS, theta, late, ppm);
    for (int i = 0; i < LANES; i++)
      lane_timing[i] = common + (late[i] ? spread : -spread);
    build_sources();

    // The index is set back by 40 to 240 symbols, which keeps it inside the window that the acquisition
    // searches.
    start = sample_beats + RESTART_SAMPLES + NEW_SIGNAL_DUMPS * DUMP_SAMPLES;
    first_symbol = longint'($floor(real'(SAMPLES_PER_SYMBOL * start) / source[0].period)) - random.range(40, 240);
    symbols = random.next();
    for (int i = 0; i < LANES; i++) begin
      source[i].seed = symbols;
      source[i].move(real'(SAMPLES_PER_SYMBOL * start) - source[i].period * real'(first_symbol));
    end

    // the beat held over the switch is drawn again, since the block ignores it until tready rises
    if (bus_valid && bus_kind == BEAT_SAMPLE)
      s_axis_tdata = sample_word(sample_beats);
    acquired = 1'b0;
    acquire_request = 1'b0;
  endfunction

  // rate switch to a new signal, then a fresh acquisition
  task automatic switch_new_signal(real distance, real spread, logic [7:0] late = 8'h0F);
    longint from_select;
    longint from_ack;
    int errors_before;
    real theta;
    real sigma [LANES];
    real largest;
    errors_before = errors;
    switch_signal_distance = distance;
    switch_signal_spread = spread;
    switch_signal_late = late;
    switch_rate(~sb_rate_sel, 1'b0, from_select, from_ack);
    switch_signal_distance = 0.0;
    if (errors == errors_before) begin
      acquire(600);
      wait_samples(ALIGNED_DUMPS * DUMP_SAMPLES);
    end else begin
      loop_phases(theta, sigma, largest);
    end
  endtask

  // The lanes placed after the common timing: the lone lanes at a positive frequency offset, every other
  // lane at a negative one.
  function automatic logic [7:0] lone_late(int first, int count, real offset_ppm);
    logic [7:0] lone;
    lone = 8'h00;
    for (int k = 0; k < count; k++)
      lone[(first + 3 * k) % LANES] = 1'b1;
    return offset_ppm > 0.0 ? lone : ~lone;
  endfunction

  // A core reset with the lanes around one common timing, the late lanes (0 to 3 unless given) the spread
  // after it and the others as much before it, QPSK at the usual level and every SKEW_i at 0. Every data
  // beat is checked on the common symbol for the given number of dumps after it is found. With join_at,
  // lanes 4 to 7 are disabled right after the reset and enabled at that sample beat.
  task automatic acquire_at_timing(real common, int dumps = 1, real spread = LANE_SPREAD, logic [7:0] late = 8'h0F,
                                   longint join_at = -1);
    longint taken;
    int errors_before;
    real theta;
    real sigma [LANES];
    real largest;
    string placed;
    placed = $sformatf("a common timing of %0.2f sample", common);
    if (late != 8'h0F || ppm != 0.0)
      placed = {placed, $sformatf(", lanes %02h after it, %0.0f ppm", late, ppm)};
    if (join_at >= 0)
      placed = {placed, $sformatf(", lanes 4 to 7 enabled at sample beat %0d", join_at)};
    settle_config();
    reset_request = 1'b1;
    wait (core_in_reset);
    reset_request = 1'b0;
    traffic_on = 1'b0;
    acquired = 1'b0;
    acquire_request = 1'b0;
    lock_hold = 8'h00;
    for (int i = 0; i < LANES; i++) begin
      lane_delay[i] = 0;
      lane_timing[i] = common + (late[i] ? spread : -spread);
      lane_qam16[i] = 1'b0;
      lane_loud[i] = 1'b0;
    end
    build_sources();
    wait_ticks(RESET_CYCLES);
    @(negedge clk_a);
    rst_n = 1'b1;
    reset_register_model();
    for (int i = 0; i < LANES; i++)
      lane_restarts(i);
    samples_since_reset = 0;
    new_history();
    core_in_reset = 1'b0;
    reset_release_tick = tick;
    wait_ready(READY_LIMIT);
    traffic_on = 1'b1;
    if (join_at >= 0) begin
      void'(queue_write({8'h00, REG_CTRL}, '{32'h0000_000F}));
      wait_samples(join_at - samples_since_reset);
      void'(queue_write({8'h00, REG_CTRL}, '{CTRL_RESET}));
    end
    wait_locked(8'hFF, 8000, taken);
    $display("tick %0d: all lanes in lock %0d cycles after a reset at %s", tick, taken, placed);
    errors_before = errors;
    check_common_symbol({"after the acquisition at ", placed});
    if (errors == errors_before) begin
      acquire(600);
      wait_samples(dumps * DUMP_SAMPLES);
    end else begin
      loop_phases(theta, sigma, largest);
    end
  endtask

  task automatic test_test_mode();
    int id;
    longint taken;
    run_scan_clk = 1'b1;
    choose_lanes(40, timing_spread, 1'b0);
    build_sources();
    start_run();
    lock_and_acquire(8000);

    // drain, then move clk_core to scan_clk
    settle_config();
    force_idle = 1'b1;
    lock_hold = 8'h00;
    wait_ticks(stream_latency + 16);
    data_off = 1'b1;
    acquired = 1'b0;
    structure_off = 1'b1;

    // clk_a stopped low, so that nothing but test_mode can shut the rate side of the test mux
    clock_select = 2;
    @(posedge clk_a);
    run_clk_a = 1'b0;
    #(random.between(0.0, period_a) + period_a);
    test_mode = 1'b1;
    repeat (SCAN_ENTRY_CYCLES) @(posedge scan_clk);
    clock_select = 2;
    wait_ticks(2);
    new_history();
    structure_off = 1'b0;
    force_idle = 1'b0;
    traffic_on = 1'b0;

    // capture cycles on scan_clk, with rst_n of no effect
    id = queue_read({8'h00, REG_ID}, 1);
    expect_value(id + 1, ID_VALUE, "ID in test mode");
    id = queue_read({8'h04, LANE_REG_ID}, 1);
    expect_value(id + 1, LANE_ID_VALUE, "lane 3 ID in test mode");
    run_clk_a = 1'b1;
    rst_n = 1'b0;
    wait_ticks(24);
    id = queue_read({8'h00, REG_ID}, 1);
    expect_value(id + 1, ID_VALUE, "ID in test mode with rst_n low");

    // lane resets are held released as well, so each lane keeps its CTRL through lane_reset
    resets_held = 1'b1;
    for (int i = 0; i < LANES; i++)
      void'(queue_write({8'(i + 1), LANE_REG_CTRL}, '{32'(i % 3 + 1)}));
    void'(queue_write({8'h00, REG_CTRL}, '{32'h0000_FFFF}));
    wait_ticks(16);
    void'(queue_write({8'h00, REG_CTRL}, '{32'h0000_00FF}));
    for (int i = 0; i < LANES; i++) begin
      id = queue_read({8'(i + 1), LANE_REG_CTRL}, 1);
      expect_value(id + 1, 32'(i % 3 + 1), $sformatf("lane %0d CTRL after lane_reset in test mode", i));
    end
    settle_config();

    // shift, then leave test mode with the reset applied
    structure_off = 1'b1;
    scan_state = 1'b1;
    scan_en = 1'b1;
    for (int k = 0; k < 40; k++) begin
      scan_in = {4'(random.next()), 32'(random.next())};
      wait_ticks(1);
    end
    scan_en = 1'b0;
    wait_ticks(2);
    test_mode = 1'b0;
    resets_held = 1'b0;
    core_in_reset = 1'b1;
    reset_assert_tick = tick + 4;
    clock_select = 0;
    dropped_requests += expected_replies.size();
    expected_replies.delete();
    config_queue.delete();
    parse_state = PARSE_HEADER;
    wait_ticks(RESET_CYCLES + 8);
    scan_state = 1'b0;
    structure_off = 1'b0;
    wait_ticks(4);
    @(negedge clk_a);
    rst_n = 1'b1;
    reset_register_model();
    for (int i = 0; i < LANES; i++)
      lane_restarts(i);
    samples_since_reset = 0;
    new_history();
    core_in_reset = 1'b0;
    reset_release_tick = tick;
    wait_ready(READY_LIMIT);
    data_off = 1'b0;
    traffic_on = 1'b1;
    id = queue_read({8'h00, REG_STATUS}, 1);
    lock_and_acquire(8000);
    wait_ticks(500);
    acquire_at_timing(CONTROL_TIMING);
    finish_run();
  endtask

  task automatic test_random();
    int id;
    int lane;
    int step;
    longint taken;
    longint start;
    longint fall [LANES];
    logic [7:0] fallen;
    logic [31:0] value;
    logic [31:0] lock_value;
    choose_lanes(MAX_SKEW, timing_spread, 1'b0);
    for (int i = 0; i < LANES; i++)
      lane_qam16[i] = random.range(0, 1);
    build_sources();
    if (start_rate != 0) begin
      run_clk_b = 1'b1;
      sb_rate_sel = 1'b1;
    end
    start_run();
    lock_and_acquire(8000);

    // lock threshold and count
    read_word({8'h00, REG_LOCK}, lock_value);
    for (int pass = 0; pass < 2; pass++) begin
      lock_hold = 8'h00;
      start = samples_since_reset;
      void'(queue_write({8'h00, REG_LOCK}, '{(lock_value & 32'hF_0000) | (pass == 0 ? 32'h0 : 32'h0)}));

      // every lane counts its own dumps above the threshold from a quiet one
      fallen = 8'h00;
      while (fallen !== 8'hFF) begin
        @(tick_event);
        for (int i = 0; i < LANES; i++)
          if (!fallen[i] && sb_lock[i] !== 1'b1) begin
            fallen[i] = 1'b1;
            fall[i] = samples_since_reset - start;
          end
        if (samples_since_reset - start > (lock_dumps() + 2) * DUMP_SAMPLES) begin
          fail($sformatf("sb_lock %02h did not fall with a lock threshold of 0", sb_lock));
          break;
        end
      end
      for (int i = 0; i < LANES; i++)
        if (fallen[i] && fall[i] < (lock_dumps() - 1) * DUMP_SAMPLES)
          fail($sformatf("lane %0d lock fell %0d sample beats after the threshold went to 0, before %0d dumps",
                         i, fall[i], lock_dumps()));

      // long enough for the count of dumps above the threshold to reach its ceiling of 15
      if (pass == 0)
        wait_ticks(9 * DUMP_SAMPLES);
      start = samples_since_reset;
      void'(queue_write({8'h00, REG_LOCK}, '{pass == 0 ? lock_value : ((lock_value & 32'hFFFF) | 32'h1_0000)}));
      wait_locked(8'hFF, RELOCK_LIMIT, taken);
      if (samples_since_reset - start < (lock_dumps() - 1) * DUMP_SAMPLES)
        fail("locks rose before the stated number of dumps");

      // with a count of 1 a lane in lock stays there through quiet dumps
      if (pass == 1)
        wait_samples(LOCK_HOLD_DUMPS * DUMP_SAMPLES);
    end
    void'(queue_write({8'h00, REG_LOCK}, '{lock_value}));
    settle_config();

    // skew steps under traffic
    for (int k = 0; k < 3; k++) begin
      lane = random.range(0, LANES - 1);
      step = random.range(-5, 5);
      if (skew_value(lane) + step > MAX_SKEW || skew_value(lane) + step < -MAX_SKEW)
        step = -step;
      id = queue_write({8'h00, REG_SKEW + 8'(lane)}, '{32'(skew_value(lane) + step) & 32'hFF});
      wait_reply(id + 1);
      $display("tick %0d: SKEW_%0d stepped by %0d with the write taken at tick %0d", tick, lane, step, request_tick[id + 1]);
      wait_ticks(random.range(100, 300));
    end
    write_skews();
    acquire(600);

    // mixed requests over traffic
    for (int k = 0; k < 12; k++) begin
      case (random.range(0, 5))
        0: void'(queue_read(16'(random.range(0, 63)), random.range(1, MAX_WORDS)));
        1: void'(queue_read({8'(random.range(1, 8)), 8'(random.range(0, 6))}, random.range(1, 3)));
        2: begin
          void'(queue_write({8'h00, REG_SLIP}, '{32'(random.range(0, 4095))}));
          void'(queue_read({8'h00, REG_SLIP}, 1));
        end
        3: begin
          lane = random.range(0, LANES - 1);
          void'(queue_write({8'(lane + 1), LANE_REG_CTRL}, '{32'(random.range(0, 1))}));
        end
        4: begin
          traffic_on = 1'b0;
          wait_ticks(random.range(20, 200));
          traffic_on = 1'b1;
        end
        default: begin
          void'(queue_beat(header(OP_READ, 16'(random.range(0, 63)), 2), 1'b0));
          queue_gap(GAP_SAMPLE);
          void'(queue_beat(32'h0, 1'b0));
          queue_gap(GAP_IDLE);
          void'(queue_beat(32'h0, 1'b1));
        end
      endcase
      wait_ticks(random.range(50, 400));
    end
    void'(queue_write({8'h00, REG_SLIP}, '{SLIP_RESET}));
    for (int i = 0; i < LANES; i++)
      void'(queue_write({8'(i + 1), LANE_REG_CTRL}, '{32'h0}));
    settle_config();
    wait_ticks(1000);
    check_loop_step();
    wait_ticks(500);
    finish_run();
  endtask

  // One dump on which every lane in lock leaves it, with LOCK's threshold at 0 for that dump alone. The
  // stream is held one sample beat short of the dump, and single-word packets of one kind go out around
  // the dump beat, each data beat at an offset in cycles from it. The dump beat may fall between a header
  // and its data beat. Offsets that did not fit are returned for the next trial.
  task automatic sweep_trial(int kind, int offsets [$], output int placed [$], output int ids [$], output int left [$],
                             output longint dump_tick, output longint fall_tick);
    config_beat_t slots [$];
    int first_slot;
    int next_free;
    int header_slot;
    int id;
    logic [15:0] address;
    longint stop;
    longint start;
    placed.delete();
    ids.delete();
    left.delete();
    lock_hold = 8'h00;
    hold_before_dump(1, stop);
    write_word({8'h00, REG_LOCK}, LOCK_ALWAYS_LOST);

    // slots from the first header on, the dump beat in slot 0 and idle cycles in the gaps
    address = {8'h00, kind == SWEEP_STATUS ? REG_STATUS : kind == SWEEP_DISABLE ? REG_CTRL : REG_LOCK_LOST};
    first_slot = offsets.size() > 0 && offsets[0] < 2 ? offsets[0] - 2 : 0;
    next_free = first_slot;
    foreach (offsets[k]) begin
      header_slot = offsets[k] - 1 == 0 ? offsets[k] - 2 : offsets[k] - 1;
      if (offsets[k] == 0 || header_slot < next_free || placed.size() == LANES) begin
        left.push_back(offsets[k]);
        continue;
      end
      while (slots.size() <= offsets[k] - first_slot)
        slots.push_back(sweep_gap(slots.size() + first_slot == 0));
      id = next_beat_id;
      next_beat_id += 2;
      slots[header_slot - first_slot] = sweep_beat(id, header(kind >= SWEEP_WRITE ? OP_WRITE : OP_READ, address, 1), 1'b0);
      slots[offsets[k] - first_slot] = sweep_beat(id + 1, kind == SWEEP_WRITE ? 32'(1 << placed.size()) :
                                                  kind == SWEEP_DISABLE ? CTRL_RESET & ~((32'h2 << placed.size()) - 1) : 32'h0, 1'b1);
      placed.push_back(offsets[k]);
      ids.push_back(id + 1);
      next_free = offsets[k] + 1;
    end
    while (slots.size() <= -first_slot)
      slots.push_back(sweep_gap(slots.size() + first_slot == 0));
    foreach (slots[k])
      config_queue.push_back(slots[k]);
    stop_at_sample = stop;

    // every lane falls on one edge, where no write stops lanes
    start = tick;
    while (sb_lock !== 8'h00) begin
      @(tick_event);
      if (sb_lock !== 8'hFF && sb_lock !== 8'h00 && kind != SWEEP_DISABLE)
        fail($sformatf("sb_lock %02h, the lanes left lock on different edges", sb_lock));
      if (tick - start > 4 * DUMP_SAMPLES) begin
        fail("no loss of lock with a lock threshold of 0");
        break;
      end
    end
    fall_tick = kind == SWEEP_DISABLE ? dump_beat_tick + fall_delay : tick;
    dump_tick = dump_beat_tick;
    settle_config();
    write_word({8'h00, REG_LOCK}, LOCK_ONE_DUMP);
    stop_at_sample = -1;
    if (kind != SWEEP_DISABLE && fall_tick - dump_tick != fall_delay)
      fail($sformatf("sb_lock fell %0d cycles after the dump beat, %0d for one lane in traffic", fall_tick - dump_tick, fall_delay));
  endtask

  function automatic config_beat_t sweep_gap(bit dump);
    config_beat_t beat;
    beat.data = 32'h0;
    beat.last = 1'b0;
    beat.gap = dump ? GAP_SAMPLE : GAP_IDLE;
    beat.id = -1;
    return beat;
  endfunction

  function automatic config_beat_t sweep_beat(int id, logic [31:0] data, bit last);
    config_beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.gap = GAP_NONE;
    beat.id = id;
    return beat;
  endfunction

  // Requests at every tick from low to high, counted from the fall of sb_lock, in as many trials as it
  // takes. Each reply comes with its request's tick from the fall and its trial, and each trial gives
  // LOCK_LOST after it.
  task automatic sweep(int kind, int low, int high, output int at [$], output logic [31:0] seen [$], output int trial_of [$],
                       output logic [7:0] finals [$]);
    int offsets [$];
    int placed [$];
    int ids [$];
    int left [$];
    longint dump_tick;
    longint fall_tick;
    longint taken;
    logic [31:0] value;
    at.delete();
    seen.delete();
    trial_of.delete();
    finals.delete();
    for (int o = low + fall_delay; o <= high + fall_delay; o++)
      if (o != 0)
        offsets.push_back(o);
    for (int trial = 0; trial == 0 || offsets.size() > 0; trial++) begin
      write_word({8'h00, REG_LOCK_LOST}, 32'hFF);
      sweep_trial(kind, offsets, placed, ids, left, dump_tick, fall_tick);
      if (placed.size() == 0 && kind != SWEEP_NONE) begin
        fail("no request of the sweep could be placed");
        break;
      end
      read_word({8'h00, REG_LOCK_LOST}, value);
      finals.push_back(value[7:0]);
      if (kind == SWEEP_DISABLE)
        write_word({8'h00, REG_CTRL}, CTRL_RESET);
      foreach (placed[k]) begin
        at.push_back(int'(request_tick[ids[k]] - fall_tick));
        seen.push_back(reply_value[ids[k]]);
        trial_of.push_back(trial);
      end
      offsets = left;
      wait_locked(8'hFF, RESTART_SAMPLES + 16 * DUMP_SAMPLES, taken);
    end
  endtask

  // Lane i alone is moved half a sample off its symbol, with LOCK's count at 1, so that it leaves lock on
  // the next dump and locks again once its skew loop has pulled in the move. The move is made towards
  // zero, so that SIGMA_i stays far from a slip.
  task automatic lose_one_lane(int lane, output longint delay);
    longint start;
    real move;
    move = lane_timing[lane] > 0.0 ? -LANE_MOVE : LANE_MOVE;
    lock_hold[lane] = 1'b0;
    lane_settled[lane] = 1'b0;
    source[lane].move(move);
    lane_timing[lane] += move;
    start = tick;
    while (sb_lock[lane] !== 1'b0) begin
      @(tick_event);
      if (tick - start > 4 * DUMP_SAMPLES) begin
        fail($sformatf("lane %0d did not leave lock half a sample off its symbol", lane));
        break;
      end
    end
    delay = tick - dump_beat_tick;
  endtask

  // The lane may lock and fall again once or twice while its loop settles, with LOCK's count at 1. It
  // is taken as settled once it has stayed in lock for three dumps.
  task automatic wait_steady_lock(int lane);
    longint start;
    longint since;
    start = tick;
    since = -1;
    while (since < 0 || samples_since_reset - since < 3 * DUMP_SAMPLES) begin
      @(tick_event);
      if (sb_lock[lane] !== 1'b1)
        since = -1;
      else if (since < 0)
        since = samples_since_reset;
      if (tick - start > 32 * DUMP_SAMPLES) begin
        fail($sformatf("lane %0d did not stay in lock for three dumps", lane));
        break;
      end
    end
    lock_hold[lane] = 1'b1;
  endtask

  // write packets of one word each, back to back, and the reply of each
  task automatic write_lost_words(logic [31:0] values [$], logic [31:0] expected [$], string what);
    int first [$];
    foreach (values[k])
      first.push_back(queue_write({8'h00, REG_LOCK_LOST}, '{values[k]}));
    foreach (values[k])
      expect_value(first[k] + 1, expected[k], $sformatf("%s, reply to a write of %02h", what, values[k]));
  endtask

  task automatic expect_lock_lost(logic [31:0] value, string what);
    int id;
    id = queue_read({8'h00, REG_LOCK_LOST}, 1);
    expect_value(id + 1, value, what);
  endtask

  // a CTRL write, and a read of LOCK_LOST whose header takes the next beat
  task automatic ctrl_then_lock_lost(logic [31:0] ctrl, logic [31:0] value, string what);
    int write;
    int read;
    write = queue_write({8'h00, REG_CTRL}, '{ctrl});
    read = queue_read({8'h00, REG_LOCK_LOST}, 1);
    expect_value(read + 1, value, what);
    if (request_tick[read] != request_tick[write + 1] + 1)
      fail($sformatf("%s: read %0d cycles after the CTRL write", what, request_tick[read] - request_tick[write + 1]));
  endtask

  // rst_n in mid-traffic with a request in flight, and a read of LOCK_LOST offered through the reset
  task automatic core_reset_read();
    int id;
    longint rise;
    void'(queue_read({8'h00, REG_LOCK_LOST}, 1));
    wait_ticks(4);
    reset_request = 1'b1;
    wait (core_in_reset);
    reset_request = 1'b0;
    traffic_on = 1'b0;
    dropped_requests += expected_replies.size();
    expected_replies.delete();
    config_queue.delete();
    parse_state = PARSE_HEADER;
    acquired = 1'b0;
    acquire_request = 1'b0;
    lock_hold = 8'h00;
    id = queue_read({8'h00, REG_LOCK_LOST}, 1);
    wait_ticks(RESET_CYCLES + random.range(0, 8));
    @(negedge clk_a);
    rst_n = 1'b1;
    reset_register_model();
    for (int i = 0; i < LANES; i++)
      lane_restarts(i);
    samples_since_reset = 0;
    new_history();
    core_in_reset = 1'b0;
    reset_release_tick = tick;
    rise = -1;
    while (rise < 0) begin
      @(tick_event);
      if (s_axis_tready === 1'b1)
        rise = tick;
      if (tick - reset_release_tick > READY_LIMIT) begin
        fail("s_axis_tready did not rise after the reset");
        rise = tick;
      end
    end
    expect_value(id + 1, 32'h0, "LOCK_LOST read offered through the core reset");
    if (request_tick.exists(id) && request_tick[id] != rise + 1)
      fail($sformatf("request offered through the reset accepted at tick %0d, tready rose at %0d", request_tick[id], rise));
    traffic_on = 1'b1;
    lock_and_acquire(8000);
  endtask

  task automatic test_lock_lost();
    int order [LANES];
    int other;
    int swap;
    int at [$];
    logic [31:0] seen [$];
    int trial_of [$];
    logic [7:0] finals [$];
    int edge_delay;
    int last_locked;
    int first_lost;
    int coincident;
    int last_clear;
    int first_set;
    int on_edge;
    int after_edge;
    logic [7:0] expected;
    logic [7:0] cleared;
    logic [7:0] kept;
    longint delay;
    longint taken;
    int lane [4];
    longint from_select;
    longint from_ack;
    run_clk_b = 1'b1;
    choose_lanes(40, timing_spread, 1'b0);
    build_sources();
    start_run();
    expect_lock_lost(32'h0, "LOCK_LOST after the reset");
    lock_and_acquire(8000);
    for (int i = 0; i < LANES; i++)
      order[i] = i;
    for (int i = LANES - 1; i > 0; i--) begin
      other = random.range(0, i);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end

    // each lane in turn leaves lock in traffic, and its bit alone is set and kept until a 1 is written
    write_word({8'h00, REG_LOCK}, LOCK_ONE_DUMP);
    fall_delay = -1;
    foreach (order[k]) begin
      lose_one_lane(order[k], delay);
      if (fall_delay < 0)
        fall_delay = delay;
      else if (delay != fall_delay)
        fail($sformatf("lane %0d left lock %0d cycles after its dump beat, lane %0d after %0d", order[k], delay, order[0], fall_delay));
      wait_ticks(stream_latency + 2);
      expect_lock_lost(32'(1 << order[k]), $sformatf("LOCK_LOST after lane %0d left lock", order[k]));
      wait_steady_lock(order[k]);
      expect_lock_lost(32'(1 << order[k]), $sformatf("LOCK_LOST after lane %0d locked again", order[k]));
      write_lost_words('{32'h0, 32'hFF & ~(32'h1 << order[k]), 32'h1 << order[k]},
                       '{32'h1 << order[k], 32'h1 << order[k], 32'h0}, $sformatf("LOCK_LOST of lane %0d", order[k]));
      expect_lock_lost(32'h0, $sformatf("LOCK_LOST after lane %0d's bit was cleared", order[k]));
      wait_ticks(2 * DUMP_SAMPLES);
      lane_settled[order[k]] = 1'b1;
    end
    $display("tick %0d: every lane left lock once, sb_lock falling %0d cycles after the dump beat", tick, fall_delay);

    // The edge on which a request is carried out, from reads of STATUS against the fall of sb_lock. A
    // read sampled on the edge of the fall still shows the lock.
    sweep(SWEEP_STATUS, -stream_latency - 2, 2, at, seen, trial_of, finals);
    last_locked = -1000;
    first_lost = 1000;
    foreach (at[k]) begin
      if (seen[k][7:0] === 8'hFF && at[k] > last_locked)
        last_locked = at[k];
      if (seen[k][7:0] === 8'h00 && at[k] < first_lost)
        first_lost = at[k];
      if (seen[k][7:0] !== 8'hFF && seen[k][7:0] !== 8'h00)
        fail($sformatf("STATUS lock %02h %0d cycles from the fall of sb_lock", seen[k][7:0], at[k]));
    end
    edge_delay = -last_locked;
    if (first_lost != last_locked + 1 || edge_delay < 1 || edge_delay > stream_latency)
      fail($sformatf("STATUS reads show the lock up to %0d and none from %0d cycles from the fall of sb_lock", last_locked, first_lost));
    $display("tick %0d: a request is carried out on edge %0d after its beat", tick, edge_delay);

    // reads about the setting edge, one cycle after the fall, where the read sampled on it returns the bits clear
    sweep(SWEEP_READ, -edge_delay - 2, -edge_delay + 3, at, seen, trial_of, finals);
    on_edge = 0;
    after_edge = 0;
    foreach (at[k]) begin
      expected = at[k] + edge_delay > 1 ? 8'hFF : 8'h00;
      if (seen[k] !== 32'(expected))
        fail($sformatf("LOCK_LOST read %0d cycles from the fall of sb_lock gave %08h, expected %02h", at[k], seen[k], expected));
      on_edge += at[k] + edge_delay == 1;
      after_edge += at[k] + edge_delay == 2;
    end
    if (on_edge != 1 || after_edge != 1)
      fail($sformatf("%0d reads sampled on the setting edge and %0d on the next, expected one each", on_edge, after_edge));

    // Writes of 1 about the setting edge, each to the bit of its place in the trial. One write meets the
    // loss, which wins, and its reply shows every bit set.
    sweep(SWEEP_WRITE, -edge_delay - 2, -edge_delay + 4, at, seen, trial_of, finals);
    coincident = 0;
    for (int trial = 0; trial < finals.size(); trial++) begin
      cleared = 8'h00;
      for (int k = 0, place = 0; k < at.size(); k++)
        if (trial_of[k] == trial) begin
          if (at[k] + edge_delay < 1)
            expected = 8'h00;
          else if (at[k] + edge_delay == 1)
            expected = 8'hFF;
          else begin
            cleared |= 8'(1 << place);
            expected = ~cleared;
          end
          coincident += at[k] + edge_delay == 1;
          if (seen[k] !== 32'(expected))
            fail($sformatf("write of 1 to LOCK_LOST bit %0d %0d cycles from the fall of sb_lock answered %08h, expected %02h",
                           place, at[k], seen[k], expected));
          place++;
        end
      expected = ~cleared;
      if (finals[trial] !== expected)
        fail($sformatf("LOCK_LOST %02h after the writes of trial %0d, expected %02h", finals[trial], trial, expected));
    end
    if (coincident != 1)
      fail($sformatf("%0d writes met the loss on its edge, expected one", coincident));
    $display("tick %0d: LOCK_LOST swept with reads and writes, %0d read on the setting edge, %0d write on it",
             tick, on_edge, coincident);

    // CTRL writes about the fall, each disabling one more lane. The dump decides the loss of every lane in
    // its reduction, so a lane's loss is set where its write was accepted after the dump beat and not set
    // where the write came at or before it.
    sweep(SWEEP_DISABLE, -stream_latency - 2, 2, at, seen, trial_of, finals);
    last_clear = -1000;
    first_set = 1000;
    for (int trial = 0; trial < finals.size(); trial++)
      for (int k = 0, place = 0; k < at.size(); k++)
        if (trial_of[k] == trial) begin
          if (!finals[trial][place] && at[k] > last_clear)
            last_clear = at[k];
          if (finals[trial][place] && at[k] < first_set)
            first_set = at[k];
          place++;
          if (k + 1 == at.size() || trial_of[k + 1] != trial)
            if ((finals[trial] >> place) != 8'hFF >> place)
              fail($sformatf("LOCK_LOST %02h after trial %0d, lanes %0d to 7 stayed enabled", finals[trial], trial, place));
        end
    if (first_set != 1 - fall_delay || last_clear != -1 - fall_delay)
      fail($sformatf("disabling writes up to %0d cycles from the dump beat hid the loss, from %0d they did not, expected up to -1 and from 1",
                     last_clear + fall_delay, first_set + fall_delay));
    $display("tick %0d: a write that disables a lane %0d cycles before the dump's fall of sb_lock leaves its loss set",
             tick, -first_set);
    for (int k = 0; k < 4; k++)
      stop_after_dump(order[k], k + 1, 1'b0);
    stop_after_dump(order[4], 2, 1'b1);
    stop_after_dump(order[5], 4, 1'b1);

    // every bit set, then two cleared
    for (int k = 0; k < 4; k++)
      lane[k] = order[k];
    sweep(SWEEP_NONE, 0, 0, at, seen, trial_of, finals);
    kept = 8'hFF & ~8'(1 << lane[0]) & ~8'(1 << lane[2]);
    write_lost_words('{32'hFF & ~32'(kept)}, '{32'(kept)}, "LOCK_LOST with two bits cleared");

    // Each lane's SLIPS has the low address 0x06 too, and must not show LOCK_LOST. No lane slips at 0 ppm
    // with its timing within half a sample.
    for (int i = 0; i < LANES; i++) begin
      first_set = queue_read({8'(i + 1), LANE_REG_SLIPS}, 1);
      expect_value(first_set + 1, 32'h0, $sformatf("lane %0d SLIPS with LOCK_LOST at %02h", i, kept));
    end

    // lanes 0 and 1 of the order disabled in lock, the first with its bit clear and the second with it set
    if (sb_lock !== 8'hFF)
      fail($sformatf("sb_lock %02h before lanes were disabled in lock", sb_lock));
    ctrl_then_lock_lost(CTRL_RESET & ~(32'h1 << lane[0]) & ~(32'h1 << lane[1]), 32'(kept),
                        "LOCK_LOST right after two lanes in lock were disabled");
    wait_ticks(4 * DUMP_SAMPLES);
    if ((sb_lock & (8'(1 << lane[0]) | 8'(1 << lane[1]))) !== 8'h00)
      fail($sformatf("sb_lock %02h with lanes %0d and %0d disabled", sb_lock, lane[0], lane[1]));
    expect_lock_lost(32'(kept), "LOCK_LOST with two lanes disabled");
    ctrl_then_lock_lost(CTRL_RESET, 32'(kept), "LOCK_LOST right after two lanes were enabled again");
    wait_locked(8'(1 << lane[0]) | 8'(1 << lane[1]), RESTART_SAMPLES + 8 * DUMP_SAMPLES, taken);
    expect_lock_lost(32'(kept), "LOCK_LOST after two lanes restarted and locked again");

    // lane 2 of the order reset alone, its bit clear, and then lane 3, its bit set
    for (int k = 2; k < 4; k++) begin
      if (sb_lock[lane[k]] !== 1'b1)
        fail($sformatf("lane %0d not in lock before its reset", lane[k]));
      ctrl_then_lock_lost(CTRL_RESET | (32'h100 << lane[k]), 32'(kept),
                          $sformatf("LOCK_LOST right after lane %0d was reset in lock", lane[k]));
      wait_ticks(random.range(20, 80));
      ctrl_then_lock_lost(CTRL_RESET, 32'(kept), $sformatf("LOCK_LOST right after lane %0d's reset ended", lane[k]));
      wait_locked(8'(1 << lane[k]), RESTART_SAMPLES + 8 * DUMP_SAMPLES, taken);
    end
    expect_lock_lost(32'(kept), "LOCK_LOST after lane resets");

    // the core reset clears every bit
    wait_ticks(random.range(0, 60));
    core_reset_read();

    // Lanes 0 and 1 of the order restarting, and so not in lock, when the rate changes. Every other lane
    // sets its bit.
    void'(queue_write({8'h00, REG_CTRL}, '{CTRL_RESET | (32'h100 << lane[0]) | (32'h100 << lane[1])}));
    void'(queue_write({8'h00, REG_CTRL}, '{CTRL_RESET}));
    settle_config();
    if (restart_mask() != (8'(1 << lane[0]) | 8'(1 << lane[1])))
      fail($sformatf("lanes %02h out of the reduction before the rate switch", restart_mask()));
    switch_rate(1'b1, 1'b0, from_select, from_ack);
    expected = 8'hFF & ~8'(1 << lane[0]) & ~8'(1 << lane[1]);
    if (lock_at_ack !== expected)
      fail($sformatf("sb_lock %02h at the rate change, expected %02h", lock_at_ack, expected));
    expect_lock_lost(32'(expected), "LOCK_LOST after a rate switch with two lanes restarting");
    finish_run();
  endtask

  // stops, gain writes and skew writes near a dump
  localparam int SKEW_REWRITE_BEATS = 20;
  localparam int SKEW_RAISE = 3;
  localparam int SKEW_RAISE_BEATS = 60;
  localparam int SKEW_LOWER = 5;
  localparam int REREAD_SPAN = 24;
  localparam real LANE_SKIP_MOVE = 0.5;
  localparam int LANE_SKIP_MOVES = 5;
  localparam int GAIN_CHANGE = 1500;
  localparam int SERIES_SKEW = 54;
  localparam real SERIES_OFFSET = 0.5;
  localparam int SERIES_UPDATES = 24;
  // OMEGA of -5 * 2^20, so that theta falls 1.25 sample per update and every second update skips
  localparam int SERIES_OMEGA = -5242880;

  // K_THETA, K_OMEGA, K_C and K_SIGMA_i, in that order
  function automatic void current_gains(output int gains [3 + LANES]);
    for (int k = 0; k < 3; k++)
      gains[k] = signed16(top_value[REG_K_THETA + 8'(k)][15:0]);
    for (int i = 0; i < LANES; i++)
      gains[3 + i] = signed16(top_value[REG_K_SIGMA + 8'(i)][15:0]);
  endfunction

  function automatic void loop_update(int gains [3 + LANES], int theta, int omega, int sigma [LANES], int ted [LANES],
                                      output int next_theta, output int next_omega, output int next_sigma [LANES]);
    longint error_sum;
    longint common_term;
    error_sum = 0;
    for (int i = 0; i < LANES; i++)
      error_sum += ted[i];
    next_theta = saturate24(longint'(theta) + (longint'(omega) >>> 2) - ((longint'(gains[0]) * error_sum) >>> 12));
    next_omega = saturate24(longint'(omega) - ((longint'(gains[1]) * error_sum) >>> 12));
    common_term = (longint'(gains[2]) * error_sum) >>> 12;
    for (int i = 0; i < LANES; i++)
      next_sigma[i] = saturate24(longint'(sigma[i]) - ((longint'(gains[3 + i]) * longint'(ted[i])) >>> 12) + common_term);
  endfunction

  // A single-word write whose data beat is accepted that many cycles after the dump beat, with the stream
  // held one sample beat short of the dump. The id of the data beat is returned.
  function automatic int queue_after_dump(logic [15:0] address, logic [31:0] value, int offset, longint stop);
    int id;
    if (offset == 1) begin
      id = queue_beat(header(OP_WRITE, address, 1), 1'b0);
      queue_gap(GAP_SAMPLE);
    end else begin
      queue_gap(GAP_SAMPLE);
      repeat (offset - 2)
        queue_gap(GAP_IDLE);
      id = queue_beat(header(OP_WRITE, address, 1), 1'b0);
    end
    void'(queue_beat(value, 1'b1));
    stop_at_sample = stop;
    return id + 1;
  endfunction

  task automatic check_after_dump(int id, int offset, string what);
    if (request_tick[id] - dump_beat_tick != offset)
      fail($sformatf("%s: the write was accepted %0d cycles after the dump beat, not %0d", what, request_tick[id] - dump_beat_tick, offset));
  endtask

  // A read of the lane in flight while its reset is set and cleared in the next beats. The reset waits for
  // the read's answer and must then act, so with the stream idle from the packets on every lane register
  // reads its reset value afterwards.
  task automatic reset_around_read(int lane);
    int id;
    longint taken;
    logic [31:0] reset_values [6] = '{32'h0, LANE_INDEX_RESET, 32'h0, 32'h0, 32'h0, 32'h0};
    string names [6] = '{"CTRL", "INDEX", "PHASE", "TED", "SYMBOLS", "SLIPS"};
    for (int words = 1; words <= 7; words++) begin
      traffic_on = 1'b1;
      write_word({8'(lane + 1), LANE_REG_CTRL}, 32'h2);
      wait_ticks(random.range(40, 120));

      // one idle cycle in all between the three packets, or none
      void'(queue_read({8'(lane + 1), LANE_REG_ID}, words));
      if (words % 3 == 1)
        queue_gap(GAP_IDLE);
      void'(queue_write({8'h00, REG_CTRL}, '{CTRL_RESET | (32'h100 << lane)}));
      if (words % 3 == 2)
        queue_gap(GAP_IDLE);
      void'(queue_write({8'h00, REG_CTRL}, '{CTRL_RESET}));
      traffic_on = 1'b0;
      settle_config();
      wait_ticks(2 * stream_latency);

      // PHASE is left out, since the lane may take a phase held for it
      id = queue_read({8'(lane + 1), LANE_REG_CTRL}, 6);
      settle_config();
      for (int k = 0; k < 6; k++)
        if (k != 2 && reply_status[id + 1 + k] == STATUS_OK && reply_value[id + 1 + k] !== reset_values[k])
          fail($sformatf("lane %0d %s %08h after its reset was set and cleared behind a read of %0d words in flight, expected %08h",
                         lane, names[k], reply_value[id + 1 + k], words, reset_values[k]));
    end
    traffic_on = 1'b1;
    wait_locked(8'(1 << lane), 3000, taken);
    $display("tick %0d: lane %0d reset behind reads of 1 to 7 words in flight, its registers read at reset values", tick, lane);
  endtask

  // A CTRL write that stops one lane a few cycles after the 64th sample beat of a dump whose sum ends every
  // lane's lock. The dump alone decides the membership, so the lane is in that update with its e_i and the
  // dump sets its LOCK_LOST bit. A disabled lane still holds that dump's TED when it is enabled again.
  task automatic stop_after_dump(int lane, int offset, bit reset);
    int theta [2];
    int omega [2];
    int sigma [2][LANES];
    logic [31:0] common [2];
    int net [2][LANES];
    int ted [LANES];
    int first [LANES];
    int gains [3 + LANES];
    int next_theta [2];
    int next_omega [2];
    int next_sigma [2][LANES];
    int slips;
    int id;
    longint stop;
    longint taken;
    logic [31:0] lock_value;
    logic [31:0] value;
    string what;
    what = $sformatf("lane %0d %s %0d cycles after the dump beat", lane, reset ? "reset" : "disabled", offset);
    lock_value = top_value[REG_LOCK];
    write_word({8'h00, REG_LOCK_LOST}, 32'hFF);
    lock_hold = 8'h00;
    hold_before_dump(1, stop);
    read_loop_words(theta[0], omega[0], sigma[0], common[0], net[0]);
    write_word({8'h00, REG_LOCK}, LOCK_ALWAYS_LOST);
    id = queue_after_dump({8'h00, REG_CTRL}, reset ? CTRL_RESET | (32'h100 << lane) : CTRL_RESET & ~(32'h1 << lane),
                          offset, stop);
    settle_config();
    wait_ticks(UPDATE_SETTLE);
    check_after_dump(id, offset, what);
    for (int i = 0; i < LANES; i++)
      if (i != lane)
        first[i] = queue_read({8'(i + 1), LANE_REG_TED}, 1);
    read_loop_words(theta[1], omega[1], sigma[1], common[1], net[1]);
    read_word({8'h00, REG_LOCK_LOST}, value);
    if (value !== 32'hFF)
      fail($sformatf("LOCK_LOST %02h after a dump that ended every lane's lock, %s, expected FF", value[7:0], what));
    write_word({8'h00, REG_LOCK}, lock_value);
    write_word({8'h00, REG_CTRL}, CTRL_RESET);

    // the update from the states before the dump, with and without the stopped lane's sum
    if (!reset) begin
      read_word({8'(lane + 1), LANE_REG_TED}, value);
      for (int i = 0; i < LANES; i++)
        ted[i] = i == lane ? signed24(value[23:0]) : signed24(reply_value[first[i] + 1][23:0]);
      current_gains(gains);
      loop_update(gains, theta[0], omega[0], sigma[0], ted, next_theta[0], next_omega[0], next_sigma[0]);
      ted[lane] = 0;
      loop_update(gains, theta[0], omega[0], sigma[0], ted, next_theta[1], next_omega[1], next_sigma[1]);
      next_sigma[1][lane] = sigma[0][lane];
      slips = int'(common[1][31:16] - common[0][31:16]) - int'(common[1][15:0] - common[0][15:0]);
      if (theta[1] != next_theta[0] + slips * 2 ** 21)
        fail($sformatf("THETA %0d after the update, %s, expected %0d with its e_i %0d in E, %0d without it",
                       theta[1], what, next_theta[0] + slips * 2 ** 21, signed24(value[23:0]), next_theta[1] + slips * 2 ** 21));
      if (omega[1] != next_omega[0])
        fail($sformatf("OMEGA %0d after the update, %s, expected %0d with its e_i in E, %0d without it",
                       omega[1], what, next_omega[0], next_omega[1]));
      for (int i = 0; i < LANES; i++)
        if (sigma[1][i] != next_sigma[0][i] + (net[1][i] - net[0][i]) * 2 ** 21) begin
          fail($sformatf("SIGMA_%0d %0d after the update, %s, expected %0d with its e_i in E, %0d without it", i, sigma[1][i],
                         what, next_sigma[0][i] + (net[1][i] - net[0][i]) * 2 ** 21, next_sigma[1][i] + (net[1][i] - net[0][i]) * 2 ** 21));
          break;
        end
    end
    stop_at_sample = -1;
    wait_locked(8'hFF, RESTART_SAMPLES + 16 * DUMP_SAMPLES, taken);
    $display("tick %0d: update and LOCK_LOST checked, %s", tick, what);
  endtask

  function automatic string gain_name(logic [7:0] register);
    case (register)
      REG_K_THETA: return "K_THETA";
      REG_K_OMEGA: return "K_OMEGA";
      REG_K_C: return "K_C";
      default: return $sformatf("K_SIGMA_%0d", register - REG_K_SIGMA);
    endcase
  endfunction

  // One gain written a few cycles after the dump beat. The update reads every gain once, so its states
  // follow the equations with either the old or the new value of that gain throughout.
  task automatic gain_write_trial(logic [7:0] register, int offset);
    int theta [2];
    int omega [2];
    int sigma [2][LANES];
    logic [31:0] common [2];
    int net [2][LANES];
    int ted [LANES];
    int first [LANES];
    int gains [3 + LANES];
    int next_theta [2];
    int next_omega [2];
    int next_sigma [2][LANES];
    int slips;
    int id;
    bit fits [2];
    string names [2 + LANES];
    int seen [2 + LANES];
    int expected [2][2 + LANES];
    longint stop;
    logic [31:0] old_value;
    logic [31:0] new_value;
    string what;
    old_value = top_value[register];
    new_value = 32'(signed16(old_value[15:0]) + GAIN_CHANGE) & 32'hFFFF;
    what = $sformatf("%s written from %0d to %0d %0d cycles after the dump beat", gain_name(register),
                     signed16(old_value[15:0]), signed16(new_value[15:0]), offset);
    hold_before_dump(1, stop);
    read_loop_words(theta[0], omega[0], sigma[0], common[0], net[0]);
    id = queue_after_dump({8'h00, register}, new_value, offset, stop);
    settle_config();
    wait_ticks(UPDATE_SETTLE);
    check_after_dump(id, offset, what);
    for (int i = 0; i < LANES; i++)
      first[i] = queue_read({8'(i + 1), LANE_REG_TED}, 1);
    read_loop_words(theta[1], omega[1], sigma[1], common[1], net[1]);
    write_word({8'h00, register}, old_value);
    stop_at_sample = -1;
    for (int i = 0; i < LANES; i++)
      ted[i] = signed24(reply_value[first[i] + 1][23:0]);
    slips = int'(common[1][31:16] - common[0][31:16]) - int'(common[1][15:0] - common[0][15:0]);
    current_gains(gains);
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1)
        gains[register < REG_K_SIGMA ? register - REG_K_THETA : 3 + register - REG_K_SIGMA] = signed16(new_value[15:0]);
      loop_update(gains, theta[0], omega[0], sigma[0], ted, next_theta[pass], next_omega[pass], next_sigma[pass]);
      fits[pass] = theta[1] == next_theta[pass] + slips * 2 ** 21 && omega[1] == next_omega[pass];
      for (int i = 0; i < LANES; i++)
        if (sigma[1][i] != next_sigma[pass][i] + (net[1][i] - net[0][i]) * 2 ** 21)
          fits[pass] = 1'b0;
    end
    if (fits[0] || fits[1])
      return;

    // the first state that neither gain explains
    names[0] = "THETA";
    seen[0] = theta[1];
    expected[0][0] = next_theta[0] + slips * 2 ** 21;
    expected[1][0] = next_theta[1] + slips * 2 ** 21;
    names[1] = "OMEGA";
    seen[1] = omega[1];
    expected[0][1] = next_omega[0];
    expected[1][1] = next_omega[1];
    for (int i = 0; i < LANES; i++) begin
      names[2 + i] = $sformatf("SIGMA_%0d", i);
      seen[2 + i] = sigma[1][i];
      for (int pass = 0; pass < 2; pass++)
        expected[pass][2 + i] = next_sigma[pass][i] + (net[1][i] - net[0][i]) * 2 ** 21;
    end
    for (int k = 0; k < 2 + LANES; k++)
      if (seen[k] != expected[0][k] && seen[k] != expected[1][k]) begin
        fail($sformatf("%s: %s %0d after the update, expected %0d with the old gain or %0d with the new one",
                       what, names[k], seen[k], expected[0][k], expected[1][k]));
        return;
      end
    fail($sformatf("%s: the states after the update follow the old gain in part and the new one in part", what));
  endtask

  task automatic gain_write_updates();
    for (int offset = 3; offset <= 7; offset++) begin
      gain_write_trial(REG_K_THETA, offset);
      gain_write_trial(REG_K_OMEGA, offset);
      gain_write_trial(REG_K_C, offset);
      gain_write_trial(REG_K_SIGMA + 8'(offset), offset);
    end
    $display("tick %0d: gains written 3 to 7 cycles after the dump beat, each update with the old or the new gain", tick);
  endtask

  // the lane with the most negative skew, outside a mask
  function automatic int low_skew_lane(logic [7:0] exclude);
    int lane;
    lane = -1;
    for (int i = 0; i < LANES; i++)
      if (!exclude[i] && (lane < 0 || skew_value(i) < skew_value(lane)))
        lane = i;
    return lane;
  endfunction

  // A lane walked earlier until it takes a lane skip, with K_SIGMA_i raised so that its loop follows within a
  // few dumps, and the stream held over each dump so that the skip is seen at the beat that applies it.
  // SKEW_i is written with its own value some sample beats after the skip, before the read reaches the slot
  // the skip passed over, and that slot must still be void.
  task automatic lane_skip_rewrite(int lane);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] gain;
    int voids [LANES];
    int moves;
    longint stop;
    longint skipped;
    longint taken;
    voids = void_beats;
    skip_lanes[lane] = 1'b1;
    lock_hold[lane] = 1'b0;
    lane_settled[lane] = 1'b0;
    gain = top_value[REG_K_SIGMA + 8'(lane)];
    write_word({8'h00, REG_K_SIGMA + 8'(lane)}, 32'(SKEW_TEST_GAIN));
    read_word({8'h00, REG_LANE_SLIPS + 8'(lane)}, previous);
    skipped = -1;
    moves = 0;
    for (int dump = 0; dump < 3 * LANE_SKIP_MOVES + 3 && skipped < 0; dump++) begin
      hold_before_dump(1, stop);
      if (dump % 3 == 0 && moves < LANE_SKIP_MOVES) begin
        source[lane].move(-LANE_SKIP_MOVE);
        lane_timing[lane] -= LANE_SKIP_MOVE;
        moves++;
      end
      run_samples_to(stop);
      wait_ticks(UPDATE_SETTLE);
      run_samples_to(stop + 1);
      wait_ticks(stream_latency + 4);
      read_word({8'h00, REG_LANE_SLIPS + 8'(lane)}, value);
      if (value != previous) begin
        skipped = samples_since_reset;
        if (8'(value - previous) != 8'd1)
          fail($sformatf("LANE_SLIPS_%0d went from %0d to %0d, expected one skip", lane, signed8(previous[7:0]), signed8(value[7:0])));
        run_samples_to(stop + 1 + SKEW_REWRITE_BEATS);
        write_word({8'h00, REG_SKEW + 8'(lane)}, 32'(skew_value(lane)) & 32'hFF);
      end
      stop_at_sample = -1;
    end
    write_word({8'h00, REG_K_SIGMA + 8'(lane)}, gain);
    if (skipped < 0)
      fail($sformatf("lane %0d took no lane skip after %0d moves of %0.2f sample", lane, moves, -LANE_SKIP_MOVE));
    wait_samples(3 * DUMP_SAMPLES);
    if (void_beats[lane] - voids[lane] != 1)
      fail($sformatf("lane %0d showed %0d void beats for its lane skip, with SKEW_%0d rewritten with its own value %0d sample beats after the skip, expected 1",
                     lane, void_beats[lane] - voids[lane], lane, SKEW_REWRITE_BEATS));
    for (int i = 0; i < LANES; i++)
      if (i != lane && void_beats[i] != voids[i])
        fail($sformatf("lane %0d showed %0d void beats while lane %0d took a lane skip", i, void_beats[i] - voids[i], lane));
    skip_lanes[lane] = 1'b0;
    wait_locked(8'(1 << lane), 4000, taken);
    wait_ticks(4 * DUMP_SAMPLES);
    lane_settled[lane] = 1'b1;
    $display("tick %0d: lane %0d took a lane skip at sample beat %0d, SKEW_%0d rewritten %0d sample beats later", tick, lane,
             skipped, lane, SKEW_REWRITE_BEATS);
  endtask

  // A lane walked earlier until it takes a lane skip, and SKEW_i lowered by SKEW_LOWER once the data beat
  // that read the passed-over slot has left, so that the read comes back over that slot SKEW_LOWER data
  // beats later. Both reads must be void. The stream is stepped one sample beat at a time near the first
  // read, so that no read at the old skew is in flight when the write is taken.
  task automatic lane_skip_lower(int lane);
    logic [31:0] previous;
    logic [31:0] value;
    int voids [LANES];
    int skew;
    int moves;
    longint stop;
    longint skipped;
    longint first_read;
    longint first_position;
    longint taken;
    string line;
    skew = skew_value(lane);
    voids = void_beats;
    skip_lanes = 8'(1 << lane);
    lock_hold[lane] = 1'b0;
    lane_settled[lane] = 1'b0;
    void_log = 1'b1;
    void_position[lane].delete();

    // walk until the skip, and keep the stream stopped on its applying beat
    read_word({8'h00, REG_LANE_SLIPS + 8'(lane)}, previous);
    value = previous;
    skipped = -1;
    moves = 0;
    for (int dump = 0; dump < 3 * LANE_SKIP_MOVES + 3 && skipped < 0; dump++) begin
      hold_before_dump(1, stop);
      if (dump % 3 == 0 && moves < LANE_SKIP_MOVES) begin
        source[lane].move(-LANE_SKIP_MOVE);
        lane_timing[lane] -= LANE_SKIP_MOVE;
        moves++;
      end
      run_samples_to(stop);
      wait_ticks(UPDATE_SETTLE);
      run_samples_to(stop + 1);
      wait_ticks(stream_latency + 4);
      read_word({8'h00, REG_LANE_SLIPS + 8'(lane)}, value);
      if (value != previous)
        skipped = samples_since_reset;
      else
        stop_at_sample = -1;
    end
    if (skipped < 0) begin
      fail($sformatf("lane %0d took no lane skip after %0d moves of %0.2f sample", lane, moves, -LANE_SKIP_MOVE));
      stop_at_sample = -1;
      skip_lanes = 8'h00;
      void_log = 1'b0;
      return;
    end
    if (8'(value - previous) != 8'd1)
      fail($sformatf("LANE_SLIPS_%0d went from %0d to %0d, expected one skip", lane, signed8(previous[7:0]), signed8(value[7:0])));

    // The passed-over index is W + s_i - 1 of the applying beat, so R + c_i meets it no sooner than
    // READ_DISTANCE - c_i + s_i - 1 sample beats later. The lane's own pipeline adds some beats to that.
    first_read = skipped + READ_DISTANCE - skew + signed8(value[7:0]) - 1;
    run_samples_to(first_read - 2);
    wait_ticks(stream_latency + 2);
    while (void_beats[lane] == voids[lane] && samples_since_reset < first_read + REREAD_SPAN) begin
      run_samples_to(samples_since_reset + 1);
      wait_ticks(stream_latency + 2);
    end
    first_position = read_position;
    if (void_beats[lane] == voids[lane])
      fail($sformatf("lane %0d not void in the %0d sample beats from sample beat %0d, where its read can first meet the slot its lane skip passed over",
                     lane, REREAD_SPAN, first_read));

    // the lowered skew, from the next sample beat on
    write_word({8'h00, REG_SKEW + 8'(lane)}, 32'(skew - SKEW_LOWER) & 32'hFF);
    stop_at_sample = -1;
    wait_samples(3 * DUMP_SAMPLES);

    // the lane is checked at the lowered skew once it has relocked, and then at its own skew again
    wait_locked(8'(1 << lane), 4000, taken);
    wait_ticks(4 * DUMP_SAMPLES);
    lane_settled[lane] = 1'b1;
    wait_samples(2 * DUMP_SAMPLES);
    write_word({8'h00, REG_SKEW + 8'(lane)}, 32'(skew) & 32'hFF);
    wait_samples(2 * DUMP_SAMPLES);
    void_log = 1'b0;
    skip_lanes = 8'h00;

    line = "";
    for (int k = 0; k < void_position[lane].size(); k++)
      line = {line, $sformatf(" %0d", void_position[lane][k])};
    if (void_beats[lane] - voids[lane] != 2 || void_position[lane].size() != 2 || void_position[lane][0] != first_position ||
        void_position[lane][1] != first_position + SKEW_LOWER)
      fail($sformatf("lane %0d void at read positions {%s } after a lane skip, with SKEW_%0d lowered from %0d to %0d right after the void read at %0d, expected %0d and %0d, the same slot read twice",
                     lane, line, lane, skew, skew - SKEW_LOWER, first_position, first_position, first_position + SKEW_LOWER));
    for (int i = 0; i < LANES; i++)
      if (i != lane && void_beats[i] != voids[i])
        fail($sformatf("lane %0d showed %0d void beats while lane %0d took a lane skip", i, void_beats[i] - voids[i], lane));
    $display("tick %0d: lane %0d took a lane skip at sample beat %0d, SKEW_%0d lowered from %0d to %0d, void at read positions {%s }",
             tick, lane, skipped, lane, skew, skew - SKEW_LOWER, line);
  endtask

  // SKEW_j raised by 3 while a common skip waits. The read R = K - 3 then meets lane j's index K + c_j, the
  // slot its scheduled skip passed over, which must be void. That is the data beat four read positions
  // before the one that flags the skip.
  task automatic common_skip_raise(int lane);
    logic [31:0] previous;
    logic [31:0] value;
    int id;
    int voids [LANES];
    longint dump;
    longint start;
    longint flag;
    longint void_at [$];
    string line;
    read_word({8'h00, REG_COMMON_SLIPS}, previous);
    value = previous;
    start = tick;
    while (value[31:16] == previous[31:16]) begin
      id = queue_read({8'h00, REG_COMMON_SLIPS}, 1);
      wait_reply(id + 1);
      value = reply_value[id + 1];
      if (tick - start > 6000) begin
        fail("no common skip decided within 6000 cycles");
        return;
      end
    end
    dump = DUMP_SAMPLES * ((samples_since_reset - (sample_beats - request_samples[id + 1])) / DUMP_SAMPLES);
    if (dump + SKEW_RAISE_BEATS > samples_since_reset)
      wait_samples(dump + SKEW_RAISE_BEATS - samples_since_reset);
    skip_lanes[lane] = 1'b1;
    voids = void_beats;
    void'(queue_write({8'h00, REG_SKEW + 8'(lane)}, '{32'(skew_value(lane) + SKEW_RAISE) & 32'hFF}));
    flag = -1;
    start = tick;
    while (flag < 0 || read_position < flag + 8) begin
      @(tick_event);
      if (m_axis_tvalid && !m_axis_tuser[TUSER_REPLY]) begin
        if (m_axis_tuser[TUSER_VOID + lane])
          void_at.push_back(read_position);
        if (m_axis_tuser[TUSER_SKIP] && flag < 0)
          flag = read_position;
      end
      if (tick - start > 1000) begin
        fail($sformatf("no common skip flagged within 1000 cycles of the SKEW_%0d write", lane));
        break;
      end
    end
    line = "";
    foreach (void_at[k])
      line = {line, $sformatf(" %0d", void_at[k])};
    if (void_at.size() != 1 || void_at[0] != flag - 4)
      fail($sformatf("lane %0d void at read positions {%s } after SKEW_%0d was raised by %0d while a common skip waited, expected only %0d, the slot its skip passed over (skip flagged at %0d)",
                     lane, line, lane, SKEW_RAISE, flag - 4, flag));
    for (int i = 0; i < LANES; i++)
      if (i != lane && void_beats[i] != voids[i])
        fail($sformatf("lane %0d showed %0d void beats across a common skip", i, void_beats[i] - voids[i]));
    skip_lanes[lane] = 1'b0;
    $display("tick %0d: SKEW_%0d raised by %0d in a common skip's wait, void at read position %0d, skip flagged at %0d",
             tick, lane, SKEW_RAISE, void_at.size() > 0 ? void_at[0] : -1, flag);
  endtask

  // a source's symbol period changed from the next sample beat on, with its timing kept at that beat
  function automatic void retime_source(int lane, real period);
    real position;
    real symbol;
    position = real'(SAMPLES_PER_SYMBOL * sample_beats);
    symbol = (position - source[lane].offset) / source[lane].period;
    source[lane].period = period;
    source[lane].offset = position - period * symbol;
  endfunction

  // Every gain but K_OMEGA at 0, every lane held SERIES_OFFSET late, and K_OMEGA set for single updates
  // until OMEGA reaches SERIES_OMEGA. The sources follow each new OMEGA, so every lane stays late and each
  // sum is known from the one before. With OMEGA then held, a common skip comes every second update and
  // lane 2, at SKEW_2 = 54, passes over each target 125 sample beats after its applying beat, 3 before the
  // next skip is applied. OVERFLOW must stay 0. Data is not judged from here on.
  task automatic skip_series_overflow();
    logic [31:0] common [2];
    logic [31:0] value;
    logic [31:0] net [LANES];
    int ted [LANES];
    int theta;
    int sigma [LANES];
    int omega;
    int gain;
    int skips;
    int repeats;
    longint error_sum;
    longint stop;
    data_off = 1'b1;
    lock_hold = 8'h00;
    skip_lanes[2] = 1'b1;
    hold_before_dump(1, stop);
    void'(queue_write({8'h00, REG_K_THETA}, '{32'h0, 32'h0, 32'h0}));
    void'(queue_write({8'h00, REG_K_SIGMA}, '{LANES{32'h0}}));
    void'(queue_write({8'h00, REG_SKEW + 8'd2}, '{32'(SERIES_SKEW)}));
    settle_config();
    for (int i = 0; i < LANES; i++)
      source[i].move(-SERIES_OFFSET);
    stop_at_sample = -1;
    wait_samples(2 * DUMP_SAMPLES);
    read_word({8'h00, REG_OMEGA}, value);
    omega = signed24(value[23:0]);
    for (int kick = 0; kick < 4 && omega > SERIES_OMEGA; kick++) begin
      hold_before_dump(1, stop);
      read_teds(ted, theta, sigma, net);
      error_sum = 0;
      for (int i = 0; i < LANES; i++)
        error_sum += ted[i];
      if (error_sum <= 0) begin
        fail($sformatf("E %0d with every lane %0.2f sample late", error_sum, SERIES_OFFSET));
        break;
      end
      gain = int'(real'(longint'(omega) - longint'(SERIES_OMEGA)) * 4096.0 / real'(error_sum)) + 1;
      gain = gain > 32767 ? 32767 : gain;
      write_word({8'h00, REG_K_OMEGA}, 32'(gain) & 32'hFFFF);
      run_samples_to(stop);
      wait_ticks(UPDATE_SETTLE);
      write_word({8'h00, REG_K_OMEGA}, 32'h0);
      read_word({8'h00, REG_OMEGA}, value);
      omega = signed24(value[23:0]);
      for (int i = 0; i < LANES; i++)
        retime_source(i, real'(SAMPLES_PER_SYMBOL) + real'(omega) * FREQUENCY_LSB);
      $display("tick %0d: K_OMEGA %0d for one update with E %0d, OMEGA now %0d", tick, gain, error_sum, omega);
      stop_at_sample = -1;
    end
    if (omega > SERIES_OMEGA)
      fail($sformatf("OMEGA %0d after the kicks, not at or below %0d", omega, SERIES_OMEGA));

    // the series, with sample beats in every cycle and no request in flight
    read_word({8'h00, REG_COMMON_SLIPS}, common[0]);
    wait_samples(SERIES_UPDATES * DUMP_SAMPLES);
    read_word({8'h00, REG_COMMON_SLIPS}, common[1]);
    skips = int'(common[1][31:16] - common[0][31:16]);
    repeats = int'(common[1][15:0] - common[0][15:0]);
    if (skips < SERIES_UPDATES / 2 - 1 || repeats != 0)
      fail($sformatf("%0d common skips and %0d repeats over %0d updates with OMEGA at %0d, expected a skip every second update",
                     skips, repeats, SERIES_UPDATES, omega));
    read_word({8'h00, REG_OVERFLOW}, value);
    if (value !== 32'h0)
      fail($sformatf("OVERFLOW %02h after %0d common skips, one every second update, with SKEW_2 at %0d, expected 0",
                     value[7:0], skips, SERIES_SKEW));
    $display("tick %0d: %0d common skips over %0d updates with SKEW_2 at %0d, OVERFLOW %02h", tick, skips, SERIES_UPDATES,
             SERIES_SKEW, value[7:0]);
    skip_lanes[2] = 1'b0;
  endtask

  task automatic skew_writes_near_skips();
    int lane;
    lane = low_skew_lane(8'h04);
    lane_skip_rewrite(lane);
    common_skip_raise(low_skew_lane(8'h04 | 8'(1 << lane)));
    skip_series_overflow();
  endtask

  // Each test runs in a process of its own, so that no single routine of the compiled bench holds every
  // test's code, which multiplies its compile time.
  typedef enum int {NO_TEST, WORKLOAD_TEST, CONFIG_TEST, PPM_TEST, SKEW_TEST, LANE_RESET_TEST, CORE_RESET_TEST, DISABLE_TEST, RATE_SWITCH_TEST, TEST_MODE_TEST, RANDOM_TEST, LOCK_LOST_TEST} test_t;
  test_t test_request = NO_TEST;
  int tests_done = 0;

  task automatic run_test();
    int done;
    done = tests_done;
    case (test_name)
      "workload": test_request = WORKLOAD_TEST;
      "config": test_request = CONFIG_TEST;
      "ppm_pos", "ppm_neg": test_request = PPM_TEST;
      "skew": test_request = SKEW_TEST;
      "lane_reset": test_request = LANE_RESET_TEST;
      "core_reset": test_request = CORE_RESET_TEST;
      "disable": test_request = DISABLE_TEST;
      "rate_switch": test_request = RATE_SWITCH_TEST;
      "test_mode": test_request = TEST_MODE_TEST;
      "random": test_request = RANDOM_TEST;
      "lock_lost": test_request = LOCK_LOST_TEST;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    wait (tests_done != done);
  endtask

`define TEST_PROCESS(code, body) \
  initial forever begin \
    wait (test_request == code); \
    body; \
    test_request = NO_TEST; \
    tests_done++; \
  end

  `TEST_PROCESS(WORKLOAD_TEST, test_workload())
  `TEST_PROCESS(CONFIG_TEST, test_config())
  `TEST_PROCESS(PPM_TEST, test_ppm())
  `TEST_PROCESS(SKEW_TEST, test_skew())
  `TEST_PROCESS(LANE_RESET_TEST, test_lane_reset())
  `TEST_PROCESS(CORE_RESET_TEST, test_core_reset())
  `TEST_PROCESS(DISABLE_TEST, test_disable())
  `TEST_PROCESS(RATE_SWITCH_TEST, test_rate_switch())
  `TEST_PROCESS(TEST_MODE_TEST, test_test_mode())
  `TEST_PROCESS(RANDOM_TEST, test_random())
  `TEST_PROCESS(LOCK_LOST_TEST, test_lock_lost())

  initial begin
    errors = 0;
    tick = 0;
    test_name = "workload";
    seed = 1;
    period_a = CLK_A_PERIOD_NS;
    ppm = 0.0;
    timing_spread = 0.35;
    start_rate = 0;
    void'($value$plusargs("test=%s", test_name));
    next_test = "";
    void'($value$plusargs("then=%s", next_test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_a));
    void'($value$plusargs("ppm=%f", ppm));
    void'($value$plusargs("timing=%f", timing_spread));
    void'($value$plusargs("rate=%d", start_rate));
    trace_from = 0;
    trace_to = 0;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    random = new(seed * 64'd1000003 + 64'(test_name.len()));
    tr_pulse::build(ROLL_OFF, PULSE_SPAN, PULSE_STEPS);

    rst_n = 1'b1;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    sb_rate_sel = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    clk_a = 1'b0;
    clk_b = 1'b0;
    scan_clk = 1'b0;
    run_clk_b = 1'b0;
    run_scan_clk = 1'b0;
    clock_select = 0;
    stream_latency = 0;
    latency_known = 1'b0;
    first_sample_tick = -1;
    error_limit = ERROR_LIMIT;
    void'($value$plusargs("max_errors=%d", error_limit));
    equal_skews = $test$plusargs("equal_skews");
    stop_at_sample = -1;
    dump_gap = 0;
    gap_left = 0;
    config_beats = 0;
    dropped_requests = 0;
    loss_tracking = 1'b0;
    loss_skips = 0;
    switch_stopped = 1'b0;
    switch_signal_distance = 0.0;
    switch_signal_spread = LANE_SPREAD;
    switch_signal_late = 8'h0F;
    ack_change_ns = 0.0;
    ready_fall_ns = 0.0;
    ready_rise_ns = 0.0;
    traffic_on = 1'b0;
    force_idle = 1'b0;
    reset_request = 1'b0;
    bus_valid = 1'b0;
    bus_kind = BEAT_IDLE;
    tready_before = 1'b0;
    rst_before = 1'b0;
    sample_beats = 0;
    samples_since_reset = 0;
    next_beat_id = 0;
    core_in_reset = 1'b1;
    reset_acted = 1'b0;
    reset_release_tick = 0;
    reset_assert_tick = 0;
    new_history();
    for (int k = 0; k < HISTORY; k++) begin
      history[k].kind = BEAT_NONE;
      history[k].tick = -1;
      lock_history[k] = 8'h00;
      lost_history[k] = 8'h00;
      lost_unsure_history[k] = 8'h00;
      restart_history[k] = 8'h00;
      ack_history[k] = 1'b0;
    end
    parse_state = PARSE_HEADER;
    packet_op = 8'h0;
    packet_address = 16'h0;
    packet_count = 0;
    packet_word = 0;
    discard_status = 8'h0;
    init_register_defaults();
    lost_lock_before = 8'h00;
    for (int i = 0; i < LANES; i++) begin
      lane_stop_tick[i] = -1000;
      lane_restart_left[i] = 0;
      lane_restart_event[i] = 0;
      lock_earliest[i] = 0;
      lock_low_from[i] = 0;
      lock_rise_delay[i] = 0;
      void_beats[i] = 0;
      skip_void_beats[i] = 0;
      lane_delay[i] = 0;
      lane_timing[i] = 0.0;
      lane_drift[i] = 0.0;
      lane_qam16[i] = 1'b0;
      lane_mirror[i] = 1'b0;
      lane_loud[i] = 1'b0;
      lane_twin[i] = -1;
      check_unlocked[i] = 1'b0;
      decide_from[i] = -1;
      lane_delivered[i] = -1;
      lane_lost[i] = 0;
      for (int k = 0; k < SYMBOL_RING; k++)
        made_position[i][k] = -1;
    end
    symbol_tracking = 1'b0;
    switch_marked = 1'b0;
    switch_new_edges = 0;
    lock_hold = 8'h00;
    skip_lanes = 8'h00;
    last_lock = 8'h00;
    acquire_request = 1'b0;
    acquired = 1'b0;
    current_index = 0;
    acquire_beats = 0;
    for (int i = 0; i < LANES; i++)
      lane_settled[i] = 1'b1;
    recent_count = 0;
    for (int i = 0; i < LANES; i++) begin
      lane_reported[i] = 1'b0;
      lane_misses[i] = 0;
    end
    data_beats = 0;
    repeat_bubbles = 0;
    skip_flags = 0;
    reply_beats = 0;
    checked_symbols = 0;
    amplitude_worst = 0;
    for (int i = 0; i < LANES; i++) begin
      bits_high[i] = '0;
      bits_low[i] = '0;
      for (int k = 0; k < 8; k++) begin
        error_power[i][k] = 0.0;
        error_count[i][k] = 0;
      end
    end
    structure_off = 1'b0;
    rate_known = 1'b0;
    data_off = 1'b0;
    measure_edges = 1'b0;
    edges_seen = 1'b0;
    last_change_ns = 0.0;
    min_change_ns = 1.0e9;
    min_change_limit_ns = period_a * 0.99;
    relock_worst = 0;
    dump_beat_tick = -1;
    fall_delay = -1;

    $display("test %s, seed %0d, clk_a period %0.6f ns, %0.1f ppm", test_name, seed, period_a, ppm);
    fork
      run_clock_a();
      run_clock_b(random.between(0.0, CLK_B_PERIOD_NS));
      run_scan_clock(random.between(0.0, SCAN_CLK_PERIOD_NS));
      cycle_loop();
      watchdog();
    join_none
    run_test();

    // only a test handed on by +then returns here
    run_test();
  end

endmodule
