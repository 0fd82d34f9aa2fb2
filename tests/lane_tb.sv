`timescale 1ns/1ps

module lane_tb;

  // lane registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_INDEX = 8'h02;
  localparam logic [7:0] REG_PHASE = 8'h03;
  localparam logic [7:0] REG_TED = 8'h04;
  localparam logic [7:0] REG_SYMBOLS = 8'h05;
  localparam logic [7:0] REG_SLIPS = 8'h06;
  localparam logic [31:0] ID_VALUE = 32'h4C41_0001;

  // phase updates
  localparam logic [1:0] SLIP_NONE = 2'b00;
  localparam logic [1:0] SLIP_REPEAT = 2'b01;
  localparam logic [1:0] SLIP_SKIP = 2'b10;
  localparam logic [1:0] SLIP_SCHEDULE = 2'b11;
  localparam logic [23:0] TWO_SAMPLES = 24'h20_0000;
  localparam logic [31:0] TWO_SAMPLES_PHI = 32'h2000_0000;
  localparam real PHASE_UNIT = 1048576.0;
  localparam real PHI_UNIT = 268435456.0;
  localparam real DEFAULT_HYSTERESIS = 256.0 / 4096.0;
  localparam real LARGEST_HYSTERESIS = 3248.0 / 4096.0;
  localparam int SCHEDULE_LEAD = 72;

  // window: position 0 is the oldest of 16 samples, P0 is at position 6
  localparam int WINDOW_SAMPLES = 16;
  localparam int P0 = 6;
  localparam int BASE_MIN = -4;
  localparam int BASE_MAX = 5;

  // A symbol's detector product joins the sum 10 sample beats after the beat that makes it, 6 in
  // the interpolator and 4 in the detector.
  localparam int DETECTOR_BEATS = 10;

  // detector: fixed shift, and the band-edge window of the lane model, newest sample first
  localparam int DETECTOR_SHIFT = 11;
  localparam int EDGE_WINDOW [8] = '{1, 6, 12, 15, 15, 12, 6, 1};

  // detector readings of full-scale QPSK, whose largest sample is 127
  localparam real FULL_SCALE_STEP = 65.76;
  localparam real FULL_SCALE_READING_EIGHTH = 29943.0;
  localparam real FULL_SCALE_READING_ZERO = -566.0;
  localparam real READING_TOLERANCE = 10000.0;

  // The two offsets' readings scatter by up to 4,000 with the symbols drawn, but their half
  // difference stays within 3,000 of the model's, while a level of 56 reads about 21,000.
  localparam real SLOPE_TOLERANCE = 5000.0;

  // At TED_SHIFT 0 a band-edge tone of samples at 127 takes ted_error past its 24-bit range after 116
  // symbols and the 36-bit sum past its own after about 460, so dumps of 256 beats saturate with room
  // on both sides.
  localparam int SATURATION_BEATS = 256;
  localparam int SATURATION_DUMPS = 3;

  // mirrored samples between 104 and 127 in magnitude
  localparam int NEAR_LIMIT_BEATS = 1536;
  localparam int NEAR_LIMIT_LEAST = 2;

  // signal
  localparam real ROLL_OFF = 0.25;
  localparam int PULSE_SPAN = 8;
  localparam int PULSE_STEPS = 256;
  localparam real QPSK_STEP = 56.0;
  localparam real QAM16_STEP = 20.0;
  localparam real LOUD_STEP = 100.0;
  localparam int SAMPLE_TOLERANCE = 4;

  // run sizes
  localparam int SLOTS = 128;
  localparam int DUMP_BEATS = 64;
  localparam int FLUSH_BEATS = 24;
  localparam int LOOP_CYCLES = 10;
  localparam int MANY_SKIPS = 300;
  localparam int MANY_REPEATS = 260;
  localparam int SCRIPT_EVENTS = 4 * DUMP_BEATS;
  localparam int SCRIPT_BEATS = SCRIPT_EVENTS + FLUSH_BEATS;
  localparam int LEAD_BEATS = 24;
  localparam int TAIL_BEATS = 2 * DUMP_BEATS + FLUSH_BEATS;
  localparam int RING = 1024;
  localparam int HISTORY = 16;
  localparam int MAX_CYCLES = 16000;
  localparam realtime WATCHDOG = 60us;

  // other clocks of the top
  localparam real CLK_B_PERIOD_NS = 1.333333;
  localparam real SCAN_CLK_PERIOD_NS = 5.0;

  // clk_lane is clk_core gated at the top, so both come from one clock here
  realtime half = 0.941176 / 2;
  real period_ns = 0.941176;
  logic clock = 1'b0;
  bit clock_run = 1'b1;
  bit lane_on = 1'b1;
  logic lane_gate;
  wire clk_lane;

  always_latch
    if (!clock)
      lane_gate = lane_on;

  assign clk_lane = clock & lane_gate;

  initial begin
    real stated;
    stated = 0.941176;
    void'($value$plusargs("period_ns=%f", stated));
    half = stated / 2.0;
    forever begin
      #(half);
      if (clock || clock_run)
        clock = ~clock;
    end
  end

  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic smp_valid = 1'b0;
  logic [63:0] smp_data = '0;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic ted_dump = 1'b0;
  logic ph_valid = 1'b0;
  logic [23:0] ph_phase = '0;
  logic [23:0] ph_freq = '0;
  logic [1:0] ph_slip = '0;
  logic [7:0] ph_skip_index = '0;
  logic ix_load = 1'b0;
  logic [7:0] ix_value = '0;
  logic rd_en = 1'b0;
  logic [6:0] rd_addr = '0;

  wire cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire ted_valid;
  wire [23:0] ted_error;
  wire [7:0] wr_index;
  wire [63:0] rd_data;
  wire [3:0] scan_out;

  tr_lane dut (
    .clk_lane(clk_lane),
    .clk_core(clock),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .ted_dump(ted_dump),
    .ted_valid(ted_valid),
    .ted_error(ted_error),
    .ph_valid(ph_valid),
    .ph_phase(ph_phase),
    .ph_freq(ph_freq),
    .ph_slip(ph_slip),
    .ph_skip_index(ph_skip_index),
    .ix_load(ix_load),
    .ix_value(ix_value),
    .wr_index(wr_index),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic int signed8(logic [7:0] value);
    return int'($signed(value));
  endfunction

  typedef struct {
    logic [7:0] index;
    longint beat;
    logic [31:0] phi;
    int epoch;
    longint seq;
    bit lost;
  } symbol_t;

  typedef struct {
    logic write;
    logic [7:0] address;
    logic [1:0] ctrl;
    int cycle;
  } request_t;

  typedef struct {
    longint first;
    longint last;
    logic [1:0] shift;
    bit seen;
    logic [23:0] value;
  } dump_t;

  // raised-cosine pulse, tabulated once over the span
  class lane_pulse;
    static real table_values [2 * PULSE_SPAN * PULSE_STEPS + 2];

    static function void build();
      real pi;
      real x;
      real denominator;
      pi = 3.14159265358979323846;
      for (int k = 0; k < 2 * PULSE_SPAN * PULSE_STEPS + 2; k++) begin
        x = real'(k - PULSE_SPAN * PULSE_STEPS) / real'(PULSE_STEPS);
        denominator = 1.0 - (2.0 * ROLL_OFF * x) * (2.0 * ROLL_OFF * x);
        if (x == 0.0)
          table_values[k] = 1.0;
        else if (denominator < 1.0e-9 && denominator > -1.0e-9)
          table_values[k] = (pi / 4.0) * $sin(pi / (2.0 * ROLL_OFF)) / (pi / (2.0 * ROLL_OFF));
        else
          table_values[k] = ($sin(pi * x) / (pi * x)) * $cos(pi * ROLL_OFF * x) / denominator;
      end
    endfunction

    static function real value(real x);
      real position;
      int index;
      real fraction;
      if (x <= -real'(PULSE_SPAN) || x >= real'(PULSE_SPAN))
        return 0.0;
      position = (x + real'(PULSE_SPAN)) * real'(PULSE_STEPS);
      index = $rtoi(position);
      fraction = position - real'(index);
      return table_values[index] + fraction * (table_values[index + 1] - table_values[index]);
    endfunction
  endclass

  // signal source: symbol n sits at sample position period * n + offset
  class lane_source;
    int id;
    longint unsigned seed;
    bit qam16 [2];
    real step [2];
    bit mirror;
    real period;
    real offset;

    function new(int source_id, longint unsigned source_seed);
      id = source_id;
      seed = source_seed;
      qam16 = '{1'b0, 1'b0};
      step = '{QPSK_STEP, QPSK_STEP};
      mirror = 1'b0;
      period = 2.0;
      offset = 0.0;
    endfunction

    function longint unsigned mix64(longint unsigned value);
      longint unsigned x;
      x = value;
      x = x ^ (x >> 30);
      x = x * 64'hBF58_476D_1CE4_E5B9;
      x = x ^ (x >> 27);
      x = x * 64'h94D0_49BB_1331_11EB;
      x = x ^ (x >> 31);
      return x;
    endfunction

    // [1:0] X I, [3:2] X Q, [5:4] Y I, [7:6] Y Q
    function logic [7:0] bits(longint n);
      logic [7:0] value;
      value = 8'(mix64(seed + 64'h9E37_79B9_7F4A_7C15 * longint'(n)) >> 23);
      if (mirror)
        value[7:4] = value[3:0];
      return value;
    endfunction

    function real level(logic [1:0] field, bit use_qam16);
      if (!use_qam16)
        return field[1] ? 1.0 : -1.0;
      case (field)
        2'd0: return -3.0;
        2'd1: return -1.0;
        2'd2: return 1.0;
        default: return 3.0;
      endcase
    endfunction

    function real position(longint symbol);
      return period * real'(symbol) + offset;
    endfunction

    // Each output is assigned once, at the end: Verilator 5.046 loses all but the last of several
    // outputs that are accumulated in place.
    function void sample(real t, output real x_i, output real x_q, output real y_i, output real y_q);
      real u;
      longint centre;
      real weight;
      logic [7:0] field;
      real sums [4];
      u = (t - offset) / period;
      centre = longint'($floor(u));
      sums = '{0.0, 0.0, 0.0, 0.0};
      for (longint n = centre - PULSE_SPAN; n <= centre + PULSE_SPAN + 1; n++) begin
        weight = lane_pulse::value(u - real'(n));
        if (weight != 0.0) begin
          field = bits(n);
          for (int rail = 0; rail < 4; rail++)
            sums[rail] += weight * level(field[2 * rail +: 2], qam16[rail / 2]);
        end
      end
      x_i = sums[0] * step[0];
      x_q = sums[1] * step[0];
      y_i = sums[2] * step[1];
      y_q = sums[3] * step[1];
    endfunction

    // mean magnitude of each rail over some symbols
    function bit every_rail_carries(real least);
      real x_i;
      real x_q;
      real y_i;
      real y_q;
      real sums [4];
      sums = '{0.0, 0.0, 0.0, 0.0};
      for (int k = 0; k < 32; k++) begin
        sample(offset + 0.37 * real'(k), x_i, x_q, y_i, y_q);
        sums[0] += x_i < 0.0 ? -x_i : x_i;
        sums[1] += x_q < 0.0 ? -x_q : x_q;
        sums[2] += y_i < 0.0 ? -y_i : y_i;
        sums[3] += y_q < 0.0 ? -y_q : y_q;
      end
      foreach (sums[rail])
        if (sums[rail] < 32.0 * least)
          return 1'b0;
      return 1'b1;
    endfunction

    function logic [7:0] quantize(real value, inout bit clipped);
      if (value >= 127.0 || value <= -127.0)
        clipped = 1'b1;
      if (value >= 127.0)
        return 8'sd127;
      if (value <= -127.0)
        return -8'sd127;
      return 8'(int'(value));
    endfunction

    // sample j of a word at bits 16j+15:16j: X even, X odd, Y even, Y odd, each I then Q
    function logic [63:0] word(longint beat, output bit clipped);
      logic [63:0] value;
      real x_i;
      real x_q;
      real y_i;
      real y_q;
      clipped = 1'b0;
      for (int half_index = 0; half_index < 2; half_index++) begin
        sample(real'(2 * beat + half_index), x_i, x_q, y_i, y_q);
        value[16 * half_index +: 8] = quantize(x_i, clipped);
        value[16 * half_index + 8 +: 8] = quantize(x_q, clipped);
        value[16 * (2 + half_index) +: 8] = quantize(y_i, clipped);
        value[16 * (2 + half_index) + 8 +: 8] = quantize(y_q, clipped);
      end
      return value;
    endfunction
  endclass

  lane_source source;
  int sources_made = 0;

  // The symbol made on beat b at phase d is interpolated in the window that beat b+1 leaves, at
  // P0 + d.
  function automatic real window_origin(longint beat);
    return real'(2 * (beat + 1) - (WINDOW_SAMPLES - 2) + P0);
  endfunction

  function automatic real phase_for(longint symbol, longint beat);
    return source.position(symbol) - window_origin(beat);
  endfunction

  // lane model, stepped once per sample beat at the pins
  int epoch = 0;
  logic [7:0] model_index;
  longint model_symbol;
  bit update_held;
  logic [1:0] held_slip;
  logic [23:0] held_phase;
  logic [23:0] held_freq;
  logic [7:0] held_target;
  bit load_held;
  logic [7:0] held_value;
  longint held_symbol;
  bit skip_waiting;
  logic [7:0] skip_target;
  logic [31:0] model_phi;
  logic [23:0] model_freq;
  int model_skips;
  int model_repeats;
  int model_symbols;
  logic [1:0] model_shift;
  symbol_t pending_symbols [$];

  // detector reference: the lane's own symbols, read back from its memory
  longint made_count;
  longint made_after [32];
  longint epoch_first_beat;
  logic [63:0] made_value [longint];
  byte made_state [longint];
  dump_t dumps [$];
  longint dump_first;
  int dumps_judged = 0;
  int dumps_unjudged = 0;

  function automatic void model_reset();
    epoch++;
    model_index = 8'hFF;
    model_symbol = -1;
    update_held = 1'b0;
    load_held = 1'b0;
    skip_waiting = 1'b0;
    model_phi = '0;
    model_freq = '0;
    model_skips = 0;
    model_repeats = 0;
    model_symbols = 0;
    model_shift = '0;
    pending_symbols.delete();
    made_count = 0;
    made_value.delete();
    made_state.delete();
    dumps.delete();
    dump_first = 0;
  endfunction

  function automatic void model_beat(longint beat);
    bit apply;
    bit repeat_now;
    bit lane_skip;
    bit schedule;
    bit taken;
    bit leave;
    bit waiting_after;
    logic [7:0] index;
    symbol_t symbol;

    apply = update_held;
    repeat_now = apply && held_slip == SLIP_REPEAT;
    lane_skip = apply && held_slip == SLIP_SKIP;
    schedule = apply && held_slip == SLIP_SCHEDULE;
    taken = skip_waiting && !load_held && !repeat_now && model_index + 8'd1 == skip_target;
    leave = taken || (skip_waiting && load_held);
    waiting_after = schedule || (skip_waiting && !leave);

    if (repeat_now) begin
      model_repeats++;
    end else begin
      if (load_held) begin
        index = held_value;
        model_symbol = held_symbol;
      end else if (lane_skip || taken) begin
        index = model_index + 8'd2;
        model_symbol += 2;
      end else begin
        index = model_index + 8'd1;
        model_symbol += 1;
      end
      model_index = index;
      model_symbols++;
    end
    if (lane_skip || taken)
      model_skips++;

    if (apply) begin
      model_phi = {held_phase - (waiting_after ? TWO_SAMPLES : 24'd0), 8'h00};
      model_freq = held_freq;
    end else begin
      model_phi = model_phi + {{8{model_freq[23]}}, model_freq} + (leave ? TWO_SAMPLES_PHI : 32'd0);
    end

    if (schedule)
      skip_target = held_target;
    skip_waiting = waiting_after;
    update_held = 1'b0;

    // a repeat makes no symbol, so a load waits for the next one
    if (!repeat_now)
      load_held = 1'b0;

    if (!repeat_now) begin
      symbol.index = index;
      symbol.beat = beat;
      symbol.phi = model_phi;
      symbol.epoch = epoch;
      symbol.seq = made_count;
      symbol.lost = 1'b0;
      pending_symbols.push_back(symbol);
      made_state[made_count] = 0;
      made_count++;
    end
  endfunction

  // port monitor, silent until the first reset has acted
  bit tracking = 1'b0;
  logic [7:0] last_written;
  int writes_seen;
  logic [7:0] written [$];
  logic [2:0] request_history = '0;
  logic [1:0] dump_history = '0;
  logic [2:0] read_history = '0;
  logic [31:0] replies [$];
  logic [23:0] ted_errors [$];
  logic [63:0] read_words [$];
  request_t requests [$];
  bit read_seen = 1'b0;
  logic [63:0] last_read;

  // what each cycle left, for replies that may sample any edge up to their own
  logic [31:0] history_phi [HISTORY];
  logic [31:0] history_slips [HISTORY];
  logic [7:0] history_index [HISTORY];
  int history_count [HISTORY];
  logic [23:0] history_ted [HISTORY];

  // every beat at the pins: its epoch, its source and whether Y carries X
  longint beat_count = 0;
  int beat_epoch [RING];
  int beat_source [RING];
  bit beat_mirror [RING];
  bit beat_clipped [RING];
  bit beat_from_source = 1'b0;
  bit word_clipped = 1'b0;

  // reads that follow the writes, one a cycle, so that every symbol is read back
  symbol_t unread [$];
  symbol_t in_flight [$];
  bit read_kinds [$];
  bit follow_now = 1'b0;
  bit explicit_reads = 1'b0;
  bit load_symbol_set = 1'b0;
  longint load_symbol;

  // checks made
  longint symbols_read = 0;
  longint symbols_checked = 0;
  longint mirrors_checked = 0;
  int near_limit [8][2];
  int worst_sample = 0;
  real error_power = 0.0;
  longint error_count = 0;

  function automatic void add_dump(longint first_beat_of_cycle);
    longint last_beat;
    dump_t dump;
    last_beat = first_beat_of_cycle - 1 - DETECTOR_BEATS;
    dump.first = dump_first;
    dump.last = last_beat < epoch_first_beat ? 0 : made_after[last_beat % 32];
    dump.shift = model_shift;
    dump.seen = 1'b0;
    dump.value = 'x;
    dumps.push_back(dump);
    dump_first = dump.last;
  endfunction

  function automatic void keep_history();
    history_phi[cycle % HISTORY] = model_phi;
    history_slips[cycle % HISTORY] = {16'(model_skips), 16'(model_repeats)};
  endfunction

  // inputs of the cycle that is ending, as the lane registers them
  function automatic void account();
    bit live;
    bit beat;
    longint this_beat;

    read_history = {read_history[1:0], rd_en};
    if (rd_en)
      read_kinds.push_back(follow_now);

    if (!lane_on) begin
      if (smp_valid || cfg_valid || ted_dump || ph_valid || ix_load)
        fail("lane port driven while clk_lane is stopped");
      keep_history();
      return;
    end

    request_history = {request_history[1:0], cfg_valid};
    dump_history = {dump_history[0], ted_dump};
    live = rst_n || test_mode;
    beat = smp_valid;
    this_beat = beat_count;
    if (beat) begin
      beat_count++;
      beat_epoch[this_beat % RING] = -1;
      beat_source[this_beat % RING] = -1;
      beat_mirror[this_beat % RING] = 1'b0;
      beat_clipped[this_beat % RING] = 1'b0;
    end

    if (!live) begin
      tracking = 1'b0;
      request_history = '0;
      dump_history = '0;
      requests.delete();
      model_reset();
      epoch_first_beat = beat_count;
      keep_history();
      load_symbol_set = 1'b0;
      return;
    end
    if (!tracking) begin
      tracking = 1'b1;
      last_written = 8'hFF;
      writes_seen = 0;
      written.delete();
    end

    // a dump uses the detector shift from before a write in its own cycle
    if (ted_dump)
      add_dump(this_beat);
    if (cfg_valid) begin
      request_t request;
      request.write = cfg_write;
      request.address = cfg_addr;
      request.ctrl = cfg_write ? cfg_wdata[1:0] : model_shift;
      request.cycle = cycle;
      requests.push_back(request);
      if (cfg_write && cfg_addr == REG_CTRL)
        model_shift = cfg_wdata[1:0];
    end

    if (ph_valid) begin
      update_held = 1'b1;
      held_slip = ph_slip;
      held_phase = ph_phase;
      held_freq = ph_freq;
      held_target = ph_skip_index;
    end
    if (ix_load) begin
      load_held = 1'b1;
      held_value = ix_value;
      held_symbol = load_symbol_set ? load_symbol : model_symbol + longint'(8'(ix_value - model_index));
    end
    load_symbol_set = 1'b0;

    if (beat) begin
      model_beat(this_beat);
      beat_epoch[this_beat % RING] = epoch;
      beat_source[this_beat % RING] = beat_from_source ? source.id : -1;
      beat_mirror[this_beat % RING] = smp_data[63:32] === smp_data[31:0];
      beat_clipped[this_beat % RING] = beat_from_source && word_clipped;
      made_after[this_beat % 32] = made_count;
    end
    keep_history();
  endfunction

  // the window of a symbol, from the beat six before it to the beat after it
  function automatic bit window_mirrored(symbol_t symbol);
    for (longint b = symbol.beat - 6; b <= symbol.beat + 1; b++)
      if (b >= 0 && beat_epoch[b % RING] == symbol.epoch && !beat_mirror[b % RING])
        return 1'b0;
    return beat_count - symbol.beat < RING - 8;
  endfunction

  // samples clipped at the input are not the source's, and their neighbours interpolate them
  function automatic bit window_from_source(symbol_t symbol);
    if (symbol.beat < 6 || beat_count - symbol.beat >= RING - 8)
      return 1'b0;
    for (longint b = symbol.beat - 6; b <= symbol.beat + 1; b++)
      if (beat_epoch[b % RING] != symbol.epoch || beat_source[b % RING] != source.id || beat_clipped[b % RING])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void compare_with_source(symbol_t symbol, logic [63:0] value);
    int base;
    real position;
    real expected [8];
    int seen;
    int want;
    int error;
    base = $signed(symbol.phi[31:28]);
    if (base < BASE_MIN)
      base = BASE_MIN;
    if (base > BASE_MAX)
      base = BASE_MAX;
    position = window_origin(symbol.beat) + real'(base) + real'(symbol.phi[27:16]) / 4096.0;
    source.sample(position, expected[0], expected[1], expected[4], expected[5]);
    source.sample(position + 1.0, expected[2], expected[3], expected[6], expected[7]);
    for (int k = 0; k < 8; k++) begin
      seen = signed8(value[8 * k +: 8]);
      want = expected[k] >= 127.0 ? 127 : expected[k] <= -127.0 ? -127 : int'(expected[k]);
      error = seen - want;
      error_power += real'(error * error);
      error_count++;
      if (error < 0)
        error = -error;
      if (error > worst_sample)
        worst_sample = error;
      if (error > SAMPLE_TOLERANCE) begin
        fail($sformatf("symbol %h of beat %0d at phase %0.4f: sample %0d part %0d is %0d, expected %0.2f",
                       symbol.index, symbol.beat, real'($signed(symbol.phi)) / PHI_UNIT, k / 2, k % 2, seen,
                       expected[k]));
        return;
      end
    end
    symbols_checked++;
  endfunction

  function automatic void check_symbol(symbol_t symbol, logic [63:0] value);
    bit current;
    current = symbol.epoch == epoch;
    symbols_read++;
    if ($isunknown(value)) begin
      fail($sformatf("symbol %h reads back as %h", symbol.index, value));
      if (current)
        made_state[symbol.seq] = 2;
      return;
    end
    for (int k = 0; k < 8; k++)
      if (value[8 * k +: 8] == 8'h80)
        fail($sformatf("symbol %h holds -128 in byte %0d: %h", symbol.index, k, value));
    if (symbol.lost) begin
      if (current)
        made_state[symbol.seq] = 2;
      return;
    end
    if (current) begin
      made_value[symbol.seq] = value;
      made_state[symbol.seq] = 1;
    end
    if (window_mirrored(symbol)) begin
      mirrors_checked++;
      if (value[63:32] !== value[31:0])
        fail($sformatf("symbol %h of beat %0d: X %h and Y %h differ, from the same samples", symbol.index,
                       symbol.beat, value[31:0], value[63:32]));
      for (int k = 0; k < 8; k++) begin
        if (value[8 * k +: 8] == 8'h7E)
          near_limit[k][0]++;
        if (value[8 * k +: 8] == 8'h82)
          near_limit[k][1]++;
      end
    end
    if (window_from_source(symbol))
      compare_with_source(symbol, value);
  endfunction

  // Im(U conj(L)) over both polarizations, U and L the band-edge outputs at plus and minus half
  // the symbol rate, over the even sample of symbol s and the seven samples before it
  function automatic longint detector_product(longint s);
    longint total;
    total = 0;
    for (int polarization = 0; polarization < 2; polarization++) begin
      longint upper_re;
      longint upper_im;
      longint lower_re;
      longint lower_im;
      upper_re = 0;
      upper_im = 0;
      lower_re = 0;
      lower_im = 0;
      for (int k = 0; k < 8; k++) begin
        longint symbol;
        logic [63:0] word;
        int j;
        longint re;
        longint im;
        longint weight;
        symbol = s - (k + 1) / 2;
        word = symbol < 0 ? 64'd0 : made_value[symbol];
        j = 2 * polarization + k % 2;
        re = signed8(word[16 * j +: 8]);
        im = signed8(word[16 * j + 8 +: 8]);
        weight = EDGE_WINDOW[k];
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
      total += upper_im * lower_re - upper_re * lower_im;
    end
    return total;
  endfunction

  // 0 when the sum is known, 1 while a symbol is still to be read, 2 when one was lost
  function automatic int detector_sum(dump_t dump, output longint total);
    total = 0;
    for (longint s = dump.first - 4; s < dump.last; s++)
      if (s >= 0) begin
        if (!made_state.exists(s) || made_state[s] == 2)
          return 2;
        if (made_state[s] == 0)
          return 1;
      end
    for (longint s = dump.first; s < dump.last; s++)
      total += detector_product(s);
    return 0;
  endfunction

  function automatic logic [23:0] detector_error(longint total, logic [1:0] shift);
    longint shifted;
    shifted = total >>> (DETECTOR_SHIFT + int'(shift));
    if (shifted > 64'sd8388607)
      return 24'h7F_FFFF;
    if (shifted < -64'sd8388608)
      return 24'h80_0000;
    return shifted[23:0];
  endfunction

  function automatic void judge_dumps();
    while (dumps.size() > 0 && dumps[0].seen) begin
      longint total;
      int state;
      logic [23:0] expected;
      state = detector_sum(dumps[0], total);
      if (state == 1)
        break;
      if (state == 2) begin
        dumps_unjudged++;
      end else begin
        expected = detector_error(total, dumps[0].shift);
        if (dumps[0].value !== expected)
          fail($sformatf("ted_error %h over symbols %0d to %0d, expected %h (sum %0d, shift %0d)", dumps[0].value,
                         dumps[0].first, dumps[0].last - 1, expected, total, dumps[0].shift));
        dumps_judged++;
      end
      dumps.pop_front();
    end
  endfunction

  // symbols that will not be read any more leave their sums unjudged
  function automatic void detector_flush();
    foreach (made_state[s])
      if (made_state[s] == 0)
        made_state[s] = 2;
    judge_dumps();
  endfunction

  function automatic bit reply_matches(request_t request, logic [31:0] value);
    int from;
    from = request.cycle;
    case (request.address)
      REG_ID:
        return value === ID_VALUE;
      REG_CTRL:
        return value === {30'd0, request.ctrl};
      REG_INDEX: begin
        for (int c = from; c <= from + 3; c++)
          if (value === {24'd0, history_index[c % HISTORY]})
            return 1'b1;
        return 1'b0;
      end
      REG_PHASE: begin
        for (int c = from - 1; c <= from + 2; c++)
          if (value === {8'd0, history_phi[c % HISTORY][31:8]})
            return 1'b1;
        return 1'b0;
      end
      REG_TED: begin
        for (int c = from; c <= from + 3; c++)
          if (value === {8'd0, history_ted[c % HISTORY]})
            return 1'b1;
        return 1'b0;
      end
      REG_SYMBOLS: begin
        for (int c = from; c <= from + 3; c++)
          if (value === 32'(history_count[c % HISTORY]))
            return 1'b1;
        return 1'b0;
      end
      REG_SLIPS: begin
        for (int c = from - 1; c <= from + 2; c++)
          if (value === history_slips[c % HISTORY])
            return 1'b1;
        return 1'b0;
      end
      default:
        return value === 32'd0;
    endcase
  endfunction

  function automatic void written_symbol(logic [7:0] index);
    symbol_t symbol;
    if (pending_symbols.size() == 0) begin
      fail($sformatf("wr_index moved to %h with no symbol made", index));
      return;
    end
    symbol = pending_symbols.pop_front();
    if (index !== symbol.index)
      fail($sformatf("wr_index %h, expected %h", index, symbol.index));

    // an older symbol of the same slot can no longer be read
    foreach (unread[k])
      if (unread[k].index[6:0] == index[6:0])
        unread[k].lost = 1'b1;
    foreach (in_flight[k])
      if (in_flight[k].index[6:0] == index[6:0])
        in_flight[k].lost = 1'b1;
    unread.push_back(symbol);
  endfunction

  function automatic void observe();
    history_index[cycle % HISTORY] = wr_index;
    history_ted[cycle % HISTORY] = ted_error;

    // rd_data is on clk_core, which no reset touches
    if (read_history[2]) begin
      bit follows;
      follows = read_kinds.size() > 0 ? read_kinds.pop_front() : 1'b0;
      if (follows)
        check_symbol(in_flight.pop_front(), rd_data);
      else
        read_words.push_back(rd_data);
      last_read = rd_data;
      read_seen = 1'b1;
    end else if (read_seen && rd_data !== last_read) begin
      fail($sformatf("rd_data changed to %h with no read 3 cycles before", rd_data));
      last_read = rd_data;
    end

    if (!tracking) begin
      history_count[cycle % HISTORY] = 0;
      return;
    end

    if (cfg_rvalid !== request_history[2]) begin
      fail($sformatf("cfg_rvalid %b, expected %b from cfg_valid 3 cycles before", cfg_rvalid, request_history[2]));
    end else if (cfg_rvalid) begin
      replies.push_back(cfg_rdata);
      if (requests.size() == 0) begin
        fail("reply with no request");
      end else begin
        request_t request;
        request = requests.pop_front();
        if (!reply_matches(request, cfg_rdata))
          fail($sformatf("%s of address %h from cycle %0d replies %h", request.write ? "write" : "read",
                         request.address, request.cycle, cfg_rdata));
      end
    end

    if (ted_valid !== dump_history[1]) begin
      fail($sformatf("ted_valid %b, expected %b from ted_dump 2 cycles before", ted_valid, dump_history[1]));
    end else if (ted_valid) begin
      ted_errors.push_back(ted_error);
      foreach (dumps[k])
        if (!dumps[k].seen) begin
          dumps[k].seen = 1'b1;
          dumps[k].value = ted_error;
          break;
        end
    end

    if (wr_index !== last_written) begin
      written_symbol(wr_index);
      last_written = wr_index;
      writes_seen++;
      written.push_back(wr_index);
    end
    history_count[cycle % HISTORY] = writes_seen;
    judge_dumps();
  endfunction

  // the monitor takes the inputs at each rising edge and the outputs in the middle of the cycle
  event observed;

  always @(posedge clock)
    account();

  always @(negedge clock) begin
    cycle++;
    if (cycle > MAX_CYCLES) begin
      $display("cycle limit of %0d reached", MAX_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end
    observe();
    ->observed;
  end

  // One call per clock. Inputs set after it are taken at the next rising edge, and every payload is
  // random while its valid is low.
  task automatic next_cycle();
    @(observed);
    smp_valid = 1'b0;
    smp_data = {$urandom, $urandom};
    beat_from_source = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 8'($urandom);
    cfg_wdata = $urandom;
    ted_dump = 1'b0;
    ph_valid = 1'b0;
    ph_phase = 24'($urandom);
    ph_freq = 24'($urandom);
    ph_slip = 2'($urandom);
    ph_skip_index = 8'($urandom);
    ix_load = 1'b0;
    ix_value = 8'($urandom);
    rd_en = 1'b0;
    rd_addr = 7'($urandom);
    follow_now = 1'b0;
    if (!explicit_reads && unread.size() > 0) begin
      symbol_t symbol;
      symbol = unread.pop_front();
      rd_en = 1'b1;
      rd_addr = symbol.index[6:0];
      in_flight.push_back(symbol);
      follow_now = 1'b1;
    end
  endtask

  // stimulus for the current cycle
  function automatic void put_beat(logic [63:0] data);
    smp_valid = 1'b1;
    smp_data = data;
    beat_from_source = 1'b0;
  endfunction

  function automatic void put_source_beat();
    smp_valid = 1'b1;
    smp_data = source.word(beat_count, word_clipped);
    beat_from_source = 1'b1;
  endfunction

  function automatic void put_update(logic [1:0] slip, logic [23:0] phase, logic [23:0] freq, logic [7:0] target);
    ph_valid = 1'b1;
    ph_slip = slip;
    ph_phase = phase;
    ph_freq = freq;
    ph_skip_index = target;
  endfunction

  function automatic void put_load(logic [7:0] value);
    ix_load = 1'b1;
    ix_value = value;
  endfunction

  function automatic void put_load_symbol(longint symbol);
    put_load(8'(symbol));
    load_symbol_set = 1'b1;
    load_symbol = symbol;
  endfunction

  function automatic void put_request(logic write, logic [7:0] address, logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
  endfunction

  bit mirror_on = 1'b0;

  function automatic logic [63:0] random_word();
    logic [63:0] word;
    word = {$urandom, $urandom};
    if (mirror_on)
      word[63:32] = word[31:0];
    return word;
  endfunction

  // within plus and minus 1.5 samples, and a drift below 2^-14 sample per beat
  function automatic logic [23:0] random_phase();
    return 24'($signed($urandom_range(24'h30_0000, 0)) - 32'sh18_0000);
  endfunction

  function automatic logic [23:0] random_freq();
    return 24'($signed($urandom_range(16'h8000, 0)) - 32'sh4000);
  endfunction

  // a load value that neither repeats the last index nor equals the next one
  function automatic logic [7:0] load_value_after(logic [7:0] index);
    return index + 8'($urandom_range(250, 3));
  endfunction

  function automatic logic [23:0] phase_word(real samples);
    real scaled;
    scaled = samples * PHASE_UNIT;
    if (scaled > 8388607.0)
      scaled = 8388607.0;
    if (scaled < -8388608.0)
      scaled = -8388608.0;
    return 24'(longint'(scaled));
  endfunction

  function automatic logic [23:0] freq_word();
    return 24'(longint'((source.period - 2.0) * PHI_UNIT));
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic run_beats(int beats);
    repeat (beats) begin
      next_cycle();
      put_beat(random_word());
    end
  endtask

  task automatic reset_lane(int cycles);
    next_cycle();
    rst_n = 1'b0;
    repeat (cycles) next_cycle();
    rst_n = 1'b1;
  endtask

  // The pipeline only moves on sample beats, so symbols in flight need beats to reach the memory.
  task automatic flush(string name);
    int made;
    made = model_symbols;
    run_beats(FLUSH_BEATS);
    idle(4);
    if (writes_seen < made)
      fail($sformatf("%s: %0d symbols made before the flush, %0d written", name, made, writes_seen));
  endtask

  // configuration port
  task automatic request(logic write, logic [7:0] address, logic [31:0] data, output logic [31:0] reply);
    replies.delete();
    next_cycle();
    put_request(write, address, data);
    repeat (3) next_cycle();
    if (replies.size() != 1) begin
      fail($sformatf("%0d replies to a request of address %h", replies.size(), address));
      reply = 'x;
    end else begin
      reply = replies.pop_front();
    end
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    request(1'b0, address, $urandom, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic read_registers(output logic [31:0] values [7]);
    for (int address = 0; address < 7; address++)
      request(1'b0, 8'(address), $urandom, values[address]);
  endtask

  task automatic check_reset_values(string name);
    logic [31:0] values [7];
    logic [31:0] expected [7];
    expected = '{ID_VALUE, 32'd0, 32'h0000_00FF, 32'd0, 32'd0, 32'd0, 32'd0};
    read_registers(values);
    foreach (values[address])
      if (values[address] !== expected[address])
        fail($sformatf("%s: register %0d reads %h, reset value %h", name, address, values[address],
                       expected[address]));
  endtask

  // deskew memory, one read per cycle
  task automatic read_memory(output logic [63:0] image [SLOTS]);
    explicit_reads = 1'b1;
    read_words.delete();
    for (int address = 0; address < SLOTS; address++) begin
      next_cycle();
      rd_en = 1'b1;
      rd_addr = 7'(address);
    end
    repeat (3) next_cycle();
    explicit_reads = 1'b0;
    if (read_words.size() != SLOTS) begin
      fail($sformatf("%0d words read back for %0d reads", read_words.size(), SLOTS));
      image = '{default: 'x};
    end else begin
      foreach (image[address])
        image[address] = read_words.pop_front();
    end
  endtask

  function automatic void report(string name, int errors_before, string summary);
    if (errors == errors_before)
      $display("case %s ok: %s", name, summary);
    else
      $display("case %s %0d errors: %s", name, errors - errors_before, summary);
  endfunction

  // stream settings
  int idle_percent;
  int request_percent;
  int write_percent;
  bit loop_on;
  bit slips_on;
  bit scheduled_on;
  real hysteresis;
  real loop_offset;
  real loop_jitter;
  int dump_left;
  int update_in;
  int repeats_sent;
  int skips_sent;
  int schedules_sent;

  function automatic void stream_defaults();
    idle_percent = 0;
    request_percent = 0;
    write_percent = 0;
    loop_on = 1'b1;
    slips_on = 1'b1;
    scheduled_on = 1'b0;
    hysteresis = DEFAULT_HYSTERESIS;
    loop_offset = 0.0;
    loop_jitter = 0.0;
    dump_left = DUMP_BEATS;
    update_in = -1;
    repeats_sent = 0;
    skips_sent = 0;
    schedules_sent = 0;
    mirror_on = 1'b0;
  endfunction

  // A new source puts its next symbol at the given phase from the lane's next beat, so that the
  // lane's index names the source's symbols.
  function automatic void new_source(bit qam16_x, bit qam16_y, bit mirror, real ppm, real timing, real step = 0.0);
    sources_made++;
    source = new(sources_made, source.mix64(source.seed + longint'(sources_made)));
    source.mirror = mirror;
    source.qam16[0] = qam16_x;
    source.qam16[1] = mirror ? qam16_x : qam16_y;
    source.step[0] = step != 0.0 ? step : qam16_x ? QAM16_STEP : QPSK_STEP;
    source.step[1] = mirror ? source.step[0] : step != 0.0 ? step : qam16_y ? QAM16_STEP : QPSK_STEP;
    source.period = 2.0 * (1.0 + ppm * 1.0e-6);
    source.offset = timing - phase_for(model_symbol + 1, beat_count);
    if (!source.every_rail_carries(0.3 * QAM16_STEP))
      fail("a rail of the source carries no signal");
  endfunction

  // the lane's phase on its next beat, from the state it holds
  function automatic real lane_phase_next();
    return real'($signed(model_phi) + $signed({{8{model_freq[23]}}, model_freq})) / PHI_UNIT;
  endfunction

  // a step of the signal's true delay
  function automatic void move_source(real samples);
    sources_made++;
    source.offset += samples;
    source.id = sources_made;
  endfunction

  // The loop's update, as the top sends it: the phase of the symbol that the applying beat makes,
  // with a repeat or skip where the phase lies beyond one sample plus the hysteresis. While a
  // scheduled skip waits, the lane loads every phase 2.0 lower, so the update carries it 2.0 higher.
  function automatic void put_loop_update();
    longint beat;
    longint next;
    bit waiting;
    bit loading;
    bit takes;
    bit still_waiting;
    real ahead;
    real phase;
    logic [1:0] slip;
    logic [7:0] target;
    logic [23:0] freq;
    beat = beat_count;
    loading = load_symbol_set || load_held;
    next = load_symbol_set ? load_symbol : load_held ? held_symbol : model_symbol + 1;
    waiting = skip_waiting;
    takes = waiting && !loading && model_index + 8'd1 == skip_target;
    if (takes)
      next++;
    still_waiting = waiting && !takes && !loading;
    freq = freq_word();
    ahead = phase_for(next, beat);
    phase = ahead;
    slip = SLIP_NONE;
    target = 8'($urandom);
    if (slips_on && !waiting) begin
      if (ahead > 1.0 + hysteresis) begin
        slip = SLIP_REPEAT;
        phase = phase_for(next, beat + 1) - real'($signed(freq)) / PHI_UNIT;
        repeats_sent++;
      end else if (ahead < -1.0 - hysteresis) begin
        if (scheduled_on && (skips_sent + schedules_sent) % 2 == 0) begin
          slip = SLIP_SCHEDULE;
          target = 8'(next) + 8'($urandom_range(SCHEDULE_LEAD, 1));
          schedules_sent++;
        end else begin
          slip = SLIP_SKIP;
          phase = phase_for(next + 1, beat);
          skips_sent++;
        end
      end
    end
    phase += loop_offset + loop_jitter * (real'($urandom_range(2000, 0)) / 1000.0 - 1.0);
    if (slip == SLIP_SCHEDULE || still_waiting)
      phase += 2.0;
    put_update(slip, phase_word(phase), freq, target);
  endfunction

  function automatic void put_random_request();
    logic [7:0] address;
    address = $urandom_range(7, 0) == 7 ? 8'($urandom) : 8'($urandom_range(6, 0));
    put_request($urandom_range(99, 0) < write_percent, address, $urandom);
  endfunction

  // sample beats of the source, with dumps every 64 beats and the loop's update after each
  task automatic stream(int beats);
    int made;
    made = 0;
    while (made < beats) begin
      next_cycle();
      if (update_in == 0)
        put_loop_update();
      if (update_in >= 0)
        update_in--;
      if ($urandom_range(99, 0) >= idle_percent) begin
        put_source_beat();
        made++;
        dump_left--;
        if (dump_left == 0) begin
          ted_dump = 1'b1;
          dump_left = DUMP_BEATS;
          if (loop_on)
            update_in = LOOP_CYCLES;
        end
      end
      if ($urandom_range(99, 0) < request_percent)
        put_random_request();
    end
  endtask

  // beats until every symbol made is written and read back
  task automatic drain(string name);
    int made;
    made = model_symbols;
    update_in = -1;
    repeat (FLUSH_BEATS) begin
      next_cycle();
      put_source_beat();
    end
    idle(8);
    if (writes_seen < made)
      fail($sformatf("%s: %0d symbols made before the drain, %0d written", name, made, writes_seen));
    detector_flush();
  endtask

  // A restart as the top makes it: the index of the source's symbol nearest the lane's sampling
  // point and that symbol's phase, both taken with the next beat.
  task automatic restart_lane();
    longint symbol;
    real phase;
    next_cycle();
    symbol = longint'((window_origin(beat_count) - source.offset) / source.period);
    phase = phase_for(symbol, beat_count);
    put_load_symbol(symbol);
    put_update(SLIP_NONE, phase_word(phase + loop_offset), freq_word(), 8'($urandom));
    put_source_beat();
    dump_left--;
  endtask

  typedef struct {
    longint checked;
    longint mirrored;
    int judged;
  } counts_t;

  function automatic counts_t counts_now();
    counts_t counts;
    counts.checked = symbols_checked;
    counts.mirrored = mirrors_checked;
    counts.judged = dumps_judged;
    return counts;
  endfunction

  // a datapath case must have judged what it set out to judge
  function automatic string datapath_summary(string name, counts_t start, int least_checked, int least_mirrored,
                                             int least_judged);
    longint checked;
    longint mirrored;
    int judged;
    checked = symbols_checked - start.checked;
    mirrored = mirrors_checked - start.mirrored;
    judged = dumps_judged - start.judged;
    if (checked < least_checked)
      fail($sformatf("%s: %0d symbols checked against the source, at least %0d expected", name, checked,
                     least_checked));
    if (mirrored < least_mirrored)
      fail($sformatf("%s: %0d symbols checked for X equal to Y, at least %0d expected", name, mirrored,
                     least_mirrored));
    if (judged < least_judged)
      fail($sformatf("%s: %0d detector sums judged, at least %0d expected", name, judged, least_judged));
    return $sformatf("%0d symbols within %0d LSB, %0d with X equal to Y, %0d detector sums exact", checked,
                     worst_sample, mirrored, judged);
  endfunction

  // reset values and the configuration port
  task automatic case_registers();
    int errors_before;
    logic [31:0] data;
    logic [31:0] reply;
    logic [7:0] unknown;
    errors_before = errors;

    reset_lane(4);
    idle(2);
    check_register(REG_ID, ID_VALUE, "ID");
    check_register(REG_CTRL, 32'd0, "CTRL");
    check_register(REG_INDEX, 32'h0000_00FF, "INDEX");
    check_register(REG_PHASE, 32'd0, "PHASE");
    check_register(REG_TED, 32'd0, "TED");
    check_register(REG_SYMBOLS, 32'd0, "SYMBOLS");
    check_register(REG_SLIPS, 32'd0, "SLIPS");
    check_register(8'h07, 32'd0, "address 0x07");
    unknown = 8'($urandom_range(255, 8));
    check_register(unknown, 32'd0, $sformatf("address %h", unknown));

    data = $urandom;
    request(1'b1, REG_CTRL, data, reply);
    if (reply !== {30'd0, data[1:0]})
      fail($sformatf("CTRL write of %h replies %h", data, reply));
    check_register(REG_CTRL, {30'd0, data[1:0]}, "CTRL after a write");
    request(1'b1, unknown, $urandom, reply);
    if (reply !== 32'd0)
      fail($sformatf("write to address %h replies %h", unknown, reply));
    request(1'b1, REG_INDEX, $urandom, reply);
    if (reply !== 32'h0000_00FF)
      fail($sformatf("write to INDEX replies %h", reply));
    request(1'b1, REG_CTRL, 32'd0, reply);

    report("registers", errors_before, $sformatf("reset values, CTRL written with %h", data));
  endtask

  // Requests in every mix with sample beats, each answered 3 cycles later with the value of one
  // edge up to its reply.
  task automatic case_requests();
    int errors_before;
    counts_t start;
    int replies_before;
    errors_before = errors;
    start = counts_now();

    reset_lane(3);
    stream_defaults();
    new_source(1'b1, 1'b0, 1'b0, 300.0, 0.2);
    stream(2 * DUMP_BEATS);

    // one request in most cycles, writes of CTRL among them
    idle_percent = 25;
    request_percent = 60;
    write_percent = 25;
    replies_before = replies.size();
    stream(4 * DUMP_BEATS);

    // requests in every cycle over a pause
    request_percent = 0;
    repeat (24) begin
      next_cycle();
      put_random_request();
    end

    // back to back with full-rate samples
    idle_percent = 0;
    request_percent = 100;
    write_percent = 10;
    stream(2 * DUMP_BEATS);
    request_percent = 0;
    drain("requests");

    report("requests", errors_before, $sformatf("%0d replies in traffic; %s", replies.size() - replies_before,
                                                datapath_summary("requests", start, 400, 0, 4)));
  endtask

  // A load waits for the first sample beat at or after it, and a newer load replaces a waiting one.
  task automatic case_index_load();
    int errors_before;
    int loads;
    logic [7:0] value;
    logic [7:0] stale;
    errors_before = errors;
    loads = 0;

    reset_lane(3);
    run_beats(6);

    // alone in an idle cycle, beats three cycles later
    idle(2);
    next_cycle();
    put_load(load_value_after(model_index));
    loads++;
    idle(3);
    run_beats(5);

    // two loads in idle cycles
    idle(1);
    next_cycle();
    stale = load_value_after(model_index);
    put_load(stale);
    idle(2);
    next_cycle();
    value = load_value_after(model_index);
    if (value == stale)
      value = value + 8'd1;
    put_load(value);
    loads += 2;
    idle(2);
    run_beats(5);

    // with the sample beat
    next_cycle();
    put_load(load_value_after(model_index));
    put_beat(random_word());
    loads++;
    run_beats(4);

    // in the idle cycle right before a beat
    idle(2);
    next_cycle();
    put_load(load_value_after(model_index));
    loads++;
    run_beats(5);

    // an idle-cycle load replaced by one on the beat
    idle(1);
    next_cycle();
    stale = load_value_after(model_index);
    put_load(stale);
    next_cycle();
    value = load_value_after(model_index);
    if (value == stale)
      value = value + 8'd1;
    put_load(value);
    put_beat(random_word());
    loads += 2;
    run_beats(4);

    // back to back loads on consecutive beats
    next_cycle();
    put_load(load_value_after(model_index));
    put_beat(random_word());
    next_cycle();
    put_load(load_value_after(model_index));
    put_beat(random_word());
    loads += 2;
    run_beats(3);

    flush("index_load");
    check_register(REG_INDEX, {24'd0, last_written}, "INDEX");
    check_register(REG_SYMBOLS, writes_seen, "SYMBOLS");
    report("index_load", errors_before, $sformatf("%0d loads, %0d writes in order, INDEX %h", loads, writes_seen,
                                                  last_written));
  endtask

  // A scheduled skip takes its target from the cycle of ph_valid with ph_slip 11. Later updates and
  // ph_skip_index in other cycles must not move it.
  task automatic case_scheduled_skip();
    int errors_before;
    int taken;
    logic [7:0] first_target;
    logic [7:0] target;
    errors_before = errors;
    taken = 0;

    reset_lane(3);
    run_beats(8);

    // arriving in an idle cycle and applied three cycles later
    idle(1);
    next_cycle();
    target = model_index + 8'($urandom_range(12, 6));
    first_target = target;
    put_update(SLIP_SCHEDULE, random_phase(), random_freq(), target);
    idle(3);
    run_beats(1);
    idle(4);
    if (!skip_waiting)
      fail("scheduled skip not waiting after its update");
    check_register(REG_PHASE, {8'd0, model_phi[31:8]}, "PHASE while the skip waits");

    // updates while it waits, one on a beat and one held over idle cycles
    next_cycle();
    put_update(SLIP_NONE, random_phase(), random_freq(), target + 8'($urandom_range(200, 1)));
    put_beat(random_word());
    idle(2);
    next_cycle();
    put_update(SLIP_NONE, random_phase(), random_freq(), target - 8'($urandom_range(200, 1)));
    idle(2);
    check_register(REG_PHASE, {8'd0, model_phi[31:8]}, "PHASE before the held update");
    next_cycle();
    while (skip_waiting) begin
      put_beat(random_word());
      next_cycle();
    end
    taken++;
    run_beats(4);
    idle(4);
    check_register(REG_PHASE, {8'd0, model_phi[31:8]}, "PHASE after the skip");
    check_register(REG_SLIPS, {16'(model_skips), 16'(model_repeats)}, "SLIPS after the first skip");

    // on a beat cycle, with a repeat on the target beat that moves the skip on by one beat
    next_cycle();
    target = model_index + 8'($urandom_range(10, 5));
    put_update(SLIP_SCHEDULE, random_phase(), random_freq(), target);
    put_beat(random_word());
    next_cycle();
    while (model_index + 8'd1 != target) begin
      put_beat(random_word());
      next_cycle();
    end
    put_update(SLIP_REPEAT, random_phase(), random_freq(), 8'($urandom));
    put_beat(random_word());
    next_cycle();
    if (!skip_waiting)
      fail("scheduled skip taken on the repeat beat");
    put_beat(random_word());
    next_cycle();
    if (skip_waiting)
      fail("scheduled skip not taken on the beat after the repeat");
    taken++;
    run_beats(3);

    // in an idle cycle with the beat right after it
    idle(2);
    next_cycle();
    target = model_index + 8'($urandom_range(9, 4));
    put_update(SLIP_SCHEDULE, random_phase(), random_freq(), target);
    next_cycle();
    while (update_held || skip_waiting) begin
      put_beat(random_word());
      next_cycle();
    end
    taken++;
    run_beats(3);

    flush("scheduled_skip");
    if (model_skips != taken)
      fail($sformatf("model took %0d scheduled skips, %0d sent", model_skips, taken));
    check_register(REG_SLIPS, {16'(model_skips), 16'(model_repeats)}, "SLIPS");
    check_register(REG_PHASE, {8'd0, model_phi[31:8]}, "PHASE");
    check_register(REG_INDEX, {24'd0, last_written}, "INDEX");
    report("scheduled_skip", errors_before, $sformatf("%0d skips, first target %h, index %h", taken, first_target,
                                                      last_written));
  endtask

  // SLIPS holds 16-bit counts, so both are driven past 256
  task automatic case_slip_counts();
    int errors_before;
    int skips_left;
    int repeats_left;
    logic [31:0] slips;
    errors_before = errors;
    skips_left = MANY_SKIPS;
    repeats_left = MANY_REPEATS;

    reset_lane(3);
    run_beats(4);
    while (skips_left + repeats_left > 0) begin
      logic [1:0] slip;
      if ($urandom_range(skips_left + repeats_left - 1, 0) < skips_left) begin
        slip = SLIP_SKIP;
        skips_left--;
      end else begin
        slip = SLIP_REPEAT;
        repeats_left--;
      end
      next_cycle();
      put_update(slip, random_phase(), random_freq(), 8'($urandom));
      if ($urandom_range(1, 0))
        put_beat(random_word());
      else
        idle(1);
      run_beats($urandom_range(3, 1));
    end

    flush("slip_counts");
    request(1'b0, REG_SLIPS, $urandom, slips);
    if (slips !== {16'(MANY_SKIPS), 16'(MANY_REPEATS)} || model_skips != MANY_SKIPS || model_repeats != MANY_REPEATS)
      fail($sformatf("SLIPS reads %0d skips and %0d repeats, %0d and %0d applied", slips[31:16], slips[15:0],
                     model_skips, model_repeats));
    check_register(REG_SYMBOLS, writes_seen, "SYMBOLS");
    check_register(REG_PHASE, {8'd0, model_phi[31:8]}, "PHASE");
    report("slip_counts", errors_before, $sformatf("SLIPS %0d skips, %0d repeats, %0d writes in order", slips[31:16],
                                                   slips[15:0], writes_seen));
  endtask

  // one script of sample beats and events, played with and without idle cycles
  logic [63:0] script_data [SCRIPT_BEATS];
  bit script_update [SCRIPT_BEATS];
  logic [1:0] script_slip [SCRIPT_BEATS];
  logic [23:0] script_phase [SCRIPT_BEATS];
  logic [23:0] script_freq [SCRIPT_BEATS];
  int script_distance [SCRIPT_BEATS];
  bit script_load [SCRIPT_BEATS];
  int script_jump [SCRIPT_BEATS];
  bit script_dump [SCRIPT_BEATS];

  function automatic void make_script();
    logic [1:0] kinds [$];
    repeat (8) kinds.push_back(SLIP_REPEAT);
    repeat (4) kinds.push_back(SLIP_SKIP);
    repeat (2) kinds.push_back(SLIP_NONE);
    kinds.shuffle();
    for (int b = 0; b < SCRIPT_BEATS; b++) begin
      script_data[b] = random_word();
      script_update[b] = 1'b0;
      script_load[b] = 1'b0;
      script_dump[b] = b > 0 && b % DUMP_BEATS == 0;
    end

    // one update every 16 beats, longer than the scheduled skip waits
    for (int slot = 0; slot < 15; slot++) begin
      int b;
      b = 8 + 16 * slot;
      script_update[b] = 1'b1;
      script_slip[b] = slot == 5 ? SLIP_SCHEDULE : kinds.pop_front();
      script_phase[b] = random_phase();
      script_freq[b] = random_freq();
      script_distance[b] = $urandom_range(12, 4);
    end

    // loads between updates, clear of the scheduled skip's wait
    script_load[48] = 1'b1;
    script_jump[48] = $urandom_range(250, 3);
    script_load[160] = 1'b1;
    script_jump[160] = $urandom_range(250, 3);
  endfunction

  // Where idle cycles are played, each event goes into the beat's cycle or an idle cycle before it,
  // sometimes after a decoy that it must replace.
  task automatic play_script(bit sparse);
    for (int b = 0; b < SCRIPT_BEATS; b++) begin
      int gap;
      int update_at;
      int decoy_at;
      int load_at;
      int load_decoy_at;
      int dump_at;
      gap = sparse ? $urandom_range(3, 0) : 0;
      update_at = $urandom_range(gap, 0);
      decoy_at = update_at < gap && $urandom_range(1, 0) ? $urandom_range(gap, update_at + 1) : -1;
      load_at = $urandom_range(gap, 0);
      load_decoy_at = load_at < gap && $urandom_range(1, 0) ? $urandom_range(gap, load_at + 1) : -1;
      dump_at = $urandom_range(gap, 0);
      for (int position = gap; position >= 0; position--) begin
        next_cycle();
        if (script_update[b] && position == decoy_at)
          put_update(2'($urandom), 24'($urandom), 24'($urandom), 8'($urandom));
        if (script_update[b] && position == update_at)
          put_update(script_slip[b], script_phase[b], script_freq[b], model_index + 8'(script_distance[b]));
        if (script_load[b] && position == load_decoy_at)
          put_load(8'($urandom));
        if (script_load[b] && position == load_at)
          put_load(model_index + 8'(script_jump[b]));
        if (script_dump[b] && position == dump_at)
          ted_dump = 1'b1;
        if (position == 0)
          put_beat(script_data[b]);
      end
    end
  endtask

  typedef struct {
    logic [23:0] errors [$];
    logic [7:0] indices [$];
    logic [31:0] registers [7];
    logic [63:0] image [SLOTS];
  } record_t;

  task automatic collect(output record_t record);
    logic [31:0] value;
    idle(4);
    record.errors = ted_errors;
    record.indices = written;
    for (int address = 0; address < 7; address++) begin
      request(1'b0, 8'(address), $urandom, value);
      record.registers[address] = value;
    end
    read_memory(record.image);
    if (record.registers[REG_INDEX] !== {24'd0, last_written})
      fail($sformatf("INDEX %h, last write %h", record.registers[REG_INDEX], last_written));
    if (record.registers[REG_SYMBOLS] !== writes_seen)
      fail($sformatf("SYMBOLS %0d, %0d writes seen", record.registers[REG_SYMBOLS], writes_seen));
    if (record.registers[REG_SLIPS] !== {16'(model_skips), 16'(model_repeats)})
      fail($sformatf("SLIPS %h, expected %0d skips and %0d repeats", record.registers[REG_SLIPS], model_skips,
                     model_repeats));
    if (record.registers[REG_PHASE] !== {8'd0, model_phi[31:8]})
      fail($sformatf("PHASE %h, expected %h", record.registers[REG_PHASE], model_phi[31:8]));
    if (record.errors.size() != 0 && record.registers[REG_TED] !== {8'd0, record.errors[$]})
      fail($sformatf("TED %h, last ted_error %h", record.registers[REG_TED], record.errors[$]));
  endtask

  // Two runs that differ only in what the lane must not depend on leave the same outputs.
  function automatic void compare(string name, record_t first, record_t second, int dumps_expected);
    if (first.errors.size() != dumps_expected || second.errors.size() != dumps_expected)
      fail($sformatf("%s: %0d and %0d detector sums, expected %0d", name, first.errors.size(), second.errors.size(),
                     dumps_expected));
    else
      foreach (first.errors[k])
        if (first.errors[k] !== second.errors[k])
          fail($sformatf("%s: detector sum %0d is %h and %h", name, k, first.errors[k], second.errors[k]));
    if (first.indices.size() != second.indices.size()) begin
      fail($sformatf("%s: %0d and %0d writes", name, first.indices.size(), second.indices.size()));
      return;
    end
    foreach (first.indices[k])
      if (first.indices[k] !== second.indices[k]) begin
        fail($sformatf("%s: write %0d has index %h and %h", name, k, first.indices[k], second.indices[k]));
        return;
      end
    foreach (first.registers[address])
      if (first.registers[address] !== second.registers[address])
        fail($sformatf("%s: register %0d reads %h and %h", name, address, first.registers[address],
                       second.registers[address]));
    foreach (first.indices[k]) begin
      int slot;
      slot = first.indices[k] % SLOTS;
      if (first.image[slot] !== second.image[slot])
        fail($sformatf("%s: slot %0h holds %h and %h", name, slot, first.image[slot], second.image[slot]));
    end
  endfunction

  // A cycle without smp_valid pauses the sample path and loses nothing.
  task automatic case_pause();
    int errors_before;
    logic [31:0] reply;
    logic [1:0] shift;
    record_t dense;
    record_t sparse;
    int dense_cycles;
    int sparse_cycles;
    errors_before = errors;
    make_script();
    shift = 2'($urandom);

    reset_lane(3);
    request(1'b1, REG_CTRL, {30'd0, shift}, reply);
    ted_errors.delete();
    dense_cycles = cycle;
    play_script(1'b0);
    dense_cycles = cycle - dense_cycles;
    collect(dense);

    reset_lane(3);
    request(1'b1, REG_CTRL, {30'd0, shift}, reply);
    ted_errors.delete();
    sparse_cycles = cycle;
    play_script(1'b1);
    sparse_cycles = cycle - sparse_cycles;
    collect(sparse);

    compare("pause", dense, sparse, SCRIPT_EVENTS / DUMP_BEATS);
    report("pause", errors_before, $sformatf("%0d beats in %0d and %0d cycles, %0d sums, %0d writes, SLIPS %h",
                                             SCRIPT_BEATS, dense_cycles, sparse_cycles, sparse.errors.size(),
                                             sparse.indices.size(), sparse.registers[REG_SLIPS]));
  endtask

  // One low cycle of rst_n resets the lane as fully as a long reset.
  task automatic case_short_reset();
    int errors_before;
    logic [63:0] lead [LEAD_BEATS];
    logic [63:0] tail [TAIL_BEATS];
    record_t long_reset;
    record_t short_reset;
    errors_before = errors;
    foreach (lead[b])
      lead[b] = random_word();
    foreach (tail[b])
      tail[b] = random_word();

    for (int pass = 0; pass < 2; pass++) begin
      reset_lane(3);
      foreach (lead[b]) begin
        next_cycle();
        put_beat(lead[b]);
      end
      reset_lane(pass == 0 ? 6 : 1);
      ted_errors.delete();
      foreach (tail[b]) begin
        if (b > 0)
          next_cycle();
        put_beat(tail[b]);
        ted_dump = b > 0 && b % DUMP_BEATS == 0;
      end
      if (pass == 0)
        collect(long_reset);
      else
        collect(short_reset);
    end

    compare("short_reset", long_reset, short_reset, 2);
    report("short_reset", errors_before, $sformatf("sums %h %h after 6 and after 1 reset cycle, %0d writes",
                                                   short_reset.errors[0], short_reset.errors[1],
                                                   short_reset.indices.size()));
  endtask

  // A slot keeps its word until a symbol of its index is written again. That holds over idle cycles,
  // through a reset that arrives with samples and while the pipeline refills after it.
  task automatic case_memory_hold();
    int errors_before;
    logic [63:0] saved [SLOTS];
    logic [63:0] after_reset [SLOTS];
    logic [63:0] refilled [SLOTS];
    bit allowed [SLOTS];
    int mark;
    int held;
    errors_before = errors;

    reset_lane(3);
    run_beats(300);
    idle(4);
    read_memory(saved);
    mark = written.size();

    // samples run into the reset
    run_beats(12);
    next_cycle();
    allowed = '{default: 1'b0};
    for (int k = mark; k < written.size(); k++)
      allowed[written[k] % SLOTS] = 1'b1;
    foreach (pending_symbols[k])
      allowed[pending_symbols[k].index % SLOTS] = 1'b1;
    if (allowed[SLOTS - 1])
      fail("slot 7F may be written before the reset, so its check cannot run");
    rst_n = 1'b0;
    put_beat(random_word());
    repeat (2) begin
      next_cycle();
      put_beat(random_word());
    end
    idle(5);
    rst_n = 1'b1;
    idle(4);
    check_register(REG_INDEX, 32'h0000_00FF, "INDEX after the reset");
    check_register(REG_SYMBOLS, 32'd0, "SYMBOLS after the reset");
    read_memory(after_reset);
    held = 0;
    foreach (saved[slot])
      if (!allowed[slot]) begin
        held++;
        if (after_reset[slot] !== saved[slot])
          fail($sformatf("slot %0h changed over the reset from %h to %h", slot, saved[slot], after_reset[slot]));
      end

    // refill from index 0
    run_beats(20);
    idle(4);
    read_memory(refilled);
    allowed = '{default: 1'b0};
    foreach (written[k])
      allowed[written[k] % SLOTS] = 1'b1;
    if (written.size() == 0)
      fail("no symbol written after the reset");
    foreach (refilled[slot])
      if (!allowed[slot] && refilled[slot] !== after_reset[slot])
        fail($sformatf("slot %0h changed with no write of its index, from %h to %h", slot, after_reset[slot],
                       refilled[slot]));
    report("memory_hold", errors_before, $sformatf("%0d slots held over the reset, %0d rewritten after it, slot 7F %s",
                                                   held, written.size(),
                                                   refilled[SLOTS - 1] === saved[SLOTS - 1] ? "kept" : "lost"));
  endtask

  // Full-rate traffic as at the top: a read of every symbol, the loop's update after every dump, and
  // the detector's readings against its slope at a known timing error.
  task automatic case_workload();
    int errors_before;
    counts_t start;
    real offsets [3];
    real readings [3];
    real slope;
    int first_dump;
    errors_before = errors;
    start = counts_now();

    reset_lane(4);
    idle(2);
    stream_defaults();
    ted_errors.delete();
    new_source(1'b0, 1'b0, 1'b0, 0.0, real'($urandom_range(1800, 0)) / 1000.0 - 0.9, FULL_SCALE_STEP);
    stream(3 * DUMP_BEATS);

    // the first dump of each offset still holds beats of the one before
    offsets = '{0.125, -0.125, 0.0};
    foreach (offsets[k]) begin
      loop_offset = offsets[k];
      stream(5 * DUMP_BEATS);
    end
    loop_offset = 0.0;
    idle(4);
    foreach (offsets[k]) begin
      readings[k] = 0.0;
      first_dump = 4 + 5 * k;
      for (int d = first_dump; d < first_dump + 4; d++)
        readings[k] += real'($signed(ted_errors[d])) / 4.0;
    end
    if (readings[0] < FULL_SCALE_READING_EIGHTH - READING_TOLERANCE ||
        readings[0] > FULL_SCALE_READING_EIGHTH + READING_TOLERANCE)
      fail($sformatf("detector reads %0.0f at 1/8 sample late, expected %0.0f", readings[0],
                     FULL_SCALE_READING_EIGHTH));
    if (readings[1] > -FULL_SCALE_READING_EIGHTH + READING_TOLERANCE ||
        readings[1] < -FULL_SCALE_READING_EIGHTH - READING_TOLERANCE)
      fail($sformatf("detector reads %0.0f at 1/8 sample early, expected %0.0f", readings[1],
                     -FULL_SCALE_READING_EIGHTH));
    if (readings[2] < FULL_SCALE_READING_ZERO - READING_TOLERANCE ||
        readings[2] > FULL_SCALE_READING_ZERO + READING_TOLERANCE)
      fail($sformatf("detector reads %0.0f on the symbol, expected %0.0f", readings[2], FULL_SCALE_READING_ZERO));
    slope = (readings[0] - readings[1]) / 2.0;
    if (slope < FULL_SCALE_READING_EIGHTH - SLOPE_TOLERANCE || slope > FULL_SCALE_READING_EIGHTH + SLOPE_TOLERANCE)
      fail($sformatf("detector slope %0.0f per 1/8 sample, expected %0.0f at full scale", slope,
                     FULL_SCALE_READING_EIGHTH));

    // 16QAM on Y, a timing that wanders, reads of the registers and a new detector shift
    new_source(1'b0, 1'b1, 1'b0, 150.0, lane_phase_next());
    loop_jitter = 0.04;
    request_percent = 3;
    stream(8 * DUMP_BEATS);
    next_cycle();
    put_request(1'b1, REG_CTRL, $urandom_range(3, 1));
    stream(14 * DUMP_BEATS);
    request_percent = 0;
    drain("workload");

    report("workload", errors_before, $sformatf("detector %0.0f, %0.0f and %0.0f at +1/8, -1/8 and 0 sample, slope %0.0f; %s",
                                                readings[0], readings[1], readings[2], slope,
                                                datapath_summary("workload", start, 1800, 0, 30)));
  endtask

  // samples A, -A, -A, A repeated make a positive detector sum, and A, A, -A, -A a negative one
  function automatic logic [63:0] band_edge_word(int beat, bit positive);
    logic [7:0] sample [2];
    for (int half = 0; half < 2; half++) begin
      int position;
      bit high;
      position = (2 * beat + half) % 4;
      high = positive ? position == 0 || position == 3 : position < 2;
      sample[half] = high ? 8'h7F : 8'h81;
    end
    return {2{sample[1], sample[1], sample[0], sample[0]}};
  endfunction

  // The largest band-edge tone on every rail, first with a positive and then with a negative sum, at
  // the lane's reset phase. Every dump must read the saturated value and match the model.
  task automatic case_saturation();
    int errors_before;
    counts_t start;
    int saturated [2];
    logic [23:0] limits [2];
    string summary;
    errors_before = errors;
    start = counts_now();

    reset_lane(3);
    idle(2);
    stream_defaults();
    ted_errors.delete();
    for (int tone = 0; tone < 2; tone++)
      for (int b = 0; b < SATURATION_DUMPS * SATURATION_BEATS; b++) begin
        next_cycle();
        put_beat(band_edge_word(b, tone == 0));
        ted_dump = (b + 1) % SATURATION_BEATS == 0;
      end
    drain("saturation");

    limits = '{24'h7F_FFFF, 24'h80_0000};
    saturated = '{0, 0};
    if (ted_errors.size() != 2 * SATURATION_DUMPS)
      fail($sformatf("saturation: %0d dumps seen, %0d sent", ted_errors.size(), 2 * SATURATION_DUMPS));
    foreach (ted_errors[d])
      if (d < 2 * SATURATION_DUMPS && ted_errors[d] === limits[d / SATURATION_DUMPS])
        saturated[d / SATURATION_DUMPS]++;
    foreach (saturated[tone])
      if (saturated[tone] != SATURATION_DUMPS)
        fail($sformatf("saturation: %0d of the %s tone's %0d dumps read %h", saturated[tone],
                       tone == 0 ? "positive" : "negative", SATURATION_DUMPS, limits[tone]));
    summary = datapath_summary("saturation", start, 0, 4 * SATURATION_BEATS, 2 * SATURATION_DUMPS);
    report("saturation", errors_before, $sformatf("%0d dumps at %h and %0d at %h; %s", saturated[0], limits[0],
                                                  saturated[1], limits[1], summary));
  endtask

  // Random samples close to full scale, the same on both polarizations. Every sample of the output
  // must meet 126 and -126 a few times, one step inside each limit, and X must still equal Y there.
  task automatic case_near_limits();
    int errors_before;
    counts_t start;
    int earlier [8][2];
    int least;
    string summary;
    errors_before = errors;
    start = counts_now();
    earlier = near_limit;

    reset_lane(3);
    idle(2);
    stream_defaults();
    for (int b = 0; b < NEAR_LIMIT_BEATS; b++) begin
      logic [31:0] half;
      next_cycle();
      for (int k = 0; k < 4; k++) begin
        int level;
        level = $urandom_range(127, 104);
        half[8 * k +: 8] = 8'((b / 32) % 2 == 0 ? level : -level);
      end
      put_beat({half, half});
    end
    drain("near_limits");

    least = NEAR_LIMIT_BEATS;
    for (int k = 0; k < 8; k++)
      for (int sign = 0; sign < 2; sign++) begin
        int seen;
        seen = near_limit[k][sign] - earlier[k][sign];
        if (seen < least)
          least = seen;
        if (seen < NEAR_LIMIT_LEAST)
          fail($sformatf("near_limits: byte %0d read %0d %0d times, at least %0d expected", k,
                         sign == 0 ? 126 : -126, seen, NEAR_LIMIT_LEAST));
      end
    summary = datapath_summary("near_limits", start, 0, NEAR_LIMIT_BEATS / 2, 0);
    report("near_limits", errors_before, $sformatf("each sample at 126 and at -126 at least %0d times; %s", least,
                                                   summary));
  endtask

  // A frequency offset moves the timing through the slip thresholds: repeats at a positive offset,
  // lane skips and scheduled skips at a negative one.
  task automatic case_tracking(real ppm);
    int errors_before;
    counts_t start;
    errors_before = errors;
    start = counts_now();

    reset_lane(3);
    stream_defaults();
    scheduled_on = ppm < 0.0;
    idle_percent = 10;
    request_percent = 3;
    write_percent = 10;
    loop_jitter = 0.02;
    new_source(1'b0, 1'b1, 1'b0, ppm, ppm > 0.0 ? 0.95 : -0.95);
    stream(60 * DUMP_BEATS);
    request_percent = 0;
    drain("tracking");

    if (ppm > 0.0 && (repeats_sent < 3 || skips_sent + schedules_sent > 0))
      fail($sformatf("%0d repeats and %0d skips sent at %0.0f ppm", repeats_sent, skips_sent + schedules_sent, ppm));
    if (ppm < 0.0 && (skips_sent < 1 || schedules_sent < 1 || repeats_sent > 0))
      fail($sformatf("%0d lane skips, %0d scheduled skips and %0d repeats sent at %0.0f ppm", skips_sent,
                     schedules_sent, repeats_sent, ppm));
    if (model_repeats != repeats_sent || model_skips != skips_sent + schedules_sent)
      fail($sformatf("lane applied %0d repeats and %0d skips, %0d and %0d sent", model_repeats, model_skips,
                     repeats_sent, skips_sent + schedules_sent));
    report("tracking", errors_before, $sformatf("%0.0f ppm, %0d repeats, %0d skips, %0d scheduled; %s", ppm,
                                                repeats_sent, skips_sent, schedules_sent,
                                                datapath_summary("tracking", start, 3000, 0, 50)));
  endtask

  // Phases across the whole window, where the basepoint is clamped to -4 to 5, and steps of the
  // signal's delay that make lane slips both ways, first at the default hysteresis and then at the
  // largest. Y carries X, so both polarizations must come out equal.
  task automatic case_skew();
    int errors_before;
    counts_t start;
    real offsets [$];
    real steps [$];
    errors_before = errors;
    start = counts_now();

    reset_lane(3);
    stream_defaults();
    new_source(1'b0, 1'b0, 1'b1, 0.0, 0.3);
    stream(2 * DUMP_BEATS);

    slips_on = 1'b0;
    offsets = '{0.7, -0.7, 1.9, -1.9, 3.1, -3.4, 4.6, 5.7, 6.6, 7.99, -4.6, -5.5, -8.0, 0.0};
    foreach (offsets[k]) begin
      loop_offset = offsets[k];
      stream(DUMP_BEATS + DUMP_BEATS / 2);
    end
    loop_offset = 0.0;
    slips_on = 1'b1;
    stream(DUMP_BEATS);

    steps = '{0.7, 0.7, -0.7, -0.7, -0.7, 0.7, 0.65, 0.65, 0.65, -0.65, -0.65, -0.65, -0.65, -0.65};
    foreach (steps[k]) begin
      if (k == 6)
        hysteresis = LARGEST_HYSTERESIS;
      move_source(steps[k]);
      stream(2 * DUMP_BEATS);
    end
    drain("skew");

    if (repeats_sent < 2 || skips_sent < 2)
      fail($sformatf("%0d repeats and %0d skips from the delay steps", repeats_sent, skips_sent));
    if (model_repeats != repeats_sent || model_skips != skips_sent)
      fail($sformatf("lane applied %0d repeats and %0d skips, %0d and %0d sent", model_repeats, model_skips,
                     repeats_sent, skips_sent));
    report("skew", errors_before, $sformatf("%0d offsets, %0d repeats, %0d skips; %s", offsets.size(), repeats_sent,
                                            skips_sent, datapath_summary("skew", start, 2000, 2000, 30)));
  endtask

  // Resets in mid-traffic, of 1 to 40 cycles, with requests in flight and samples at the pins: reset
  // values from the first cycle after, then a restart onto the signal.
  task automatic case_restart();
    int errors_before;
    counts_t start;
    int lengths [3];
    errors_before = errors;
    start = counts_now();

    reset_lane(3);
    stream_defaults();
    request_percent = 10;
    new_source(1'b1, 1'b0, 1'b1, -200.0, -0.4);
    stream(2 * DUMP_BEATS);

    // A reset with a scheduled skip waiting, and an update and a load held over idle cycles, clears
    // all three: the first beat after it makes index 0 at phase 0, with no slip.
    update_in = -1;
    request_percent = 0;
    next_cycle();
    put_update(SLIP_SCHEDULE, random_phase(), random_freq(), model_index + 8'd40);
    put_source_beat();
    stream(4);
    update_in = -1;
    idle(3);
    next_cycle();
    put_update(SLIP_REPEAT, random_phase(), random_freq(), 8'($urandom));
    put_load(load_value_after(model_index));
    idle(2);
    if (!skip_waiting || !update_held || !load_held)
      fail("no skip waiting, or no update or load held, before the reset");
    reset_lane($urandom_range(3, 1));
    idle(2);
    next_cycle();
    put_source_beat();
    idle(4);
    check_register(REG_PHASE, 32'd0, "PHASE after the reset and one beat");
    check_register(REG_SLIPS, 32'd0, "SLIPS after the reset and one beat");
    dump_left = DUMP_BEATS;
    restart_lane();
    request_percent = 10;
    stream(2 * DUMP_BEATS);

    lengths[0] = 1;
    lengths[1] = $urandom_range(40, 2);
    lengths[2] = $urandom_range(40, 2);
    foreach (lengths[k]) begin
      stream($urandom_range(DUMP_BEATS - 1, 1));
      next_cycle();
      put_random_request();
      put_source_beat();
      next_cycle();
      rst_n = 1'b0;
      put_random_request();
      put_source_beat();
      repeat (lengths[k]) begin
        next_cycle();
        if ($urandom_range(1, 0))
          put_source_beat();
      end
      rst_n = 1'b1;
      check_reset_values($sformatf("after a reset of %0d cycles", lengths[k]));
      dump_left = DUMP_BEATS;
      update_in = -1;
      restart_lane();
      stream(3 * DUMP_BEATS);
    end
    request_percent = 0;
    drain("restart");

    report("restart", errors_before, $sformatf("resets of %0d, %0d and %0d cycles; %s", lengths[0], lengths[1],
                                               lengths[2], datapath_summary("restart", start, 600, 600,
                                                                            8)));
  endtask

  // clk_lane stopped, as the top stops it for a disabled lane: the lane keeps its state, its memory
  // is read on clk_core meanwhile, and the samples go on from where they stopped.
  task automatic case_disable();
    int errors_before;
    counts_t start;
    logic [31:0] at_stop [7];
    logic [31:0] at_restart [7];
    logic [63:0] image [SLOTS];
    logic [63:0] again [SLOTS];
    int stopped;
    errors_before = errors;
    start = counts_now();
    stopped = 0;

    reset_lane(3);
    stream_defaults();
    idle_percent = 5;
    new_source(1'b1, 1'b1, 1'b0, -400.0, 0.5);
    stream(3 * DUMP_BEATS);

    for (int stop = 0; stop < 3; stop++) begin
      int cycles;
      stream($urandom_range(DUMP_BEATS - 12, 4));

      // quiet ports, with an update held over the second stop
      update_in = -1;
      idle(6);
      if (stop == 1) begin
        next_cycle();
        put_loop_update();
      end
      read_registers(at_stop);
      idle(2);

      next_cycle();
      lane_on = 1'b0;
      cycles = $urandom_range(60, 20);
      idle(cycles);
      read_memory(image);
      idle(4);
      read_memory(again);
      foreach (image[slot])
        if (image[slot] !== again[slot])
          fail($sformatf("slot %0h changed from %h to %h while clk_lane was stopped", slot, image[slot], again[slot]));
      stopped += cycles + 2 * SLOTS + 10;
      next_cycle();
      lane_on = 1'b1;

      idle(2);
      read_registers(at_restart);
      foreach (at_stop[address])
        if (at_restart[address] !== at_stop[address])
          fail($sformatf("register %0d read %h before the stop and %h after it", address, at_stop[address],
                         at_restart[address]));
      stream(2 * DUMP_BEATS);
    end
    drain("disable");

    report("disable", errors_before, $sformatf("3 stops of clk_lane, %0d cycles in all; %s", stopped,
                                               datapath_summary("disable", start, 500, 0, 8)));
  endtask

  task automatic stop_clock(realtime pause, real new_period);
    clock_run = 1'b0;
    #(pause);
    half = new_period / 2.0;
    clock_run = 1'b1;
  endtask

  // A rate switch: both clocks stop, return at the other rate, and the lane goes on with an update
  // held over the switch and a load of its index on the first beat.
  task automatic case_rate_switch();
    int errors_before;
    counts_t start;
    real periods [4];
    errors_before = errors;
    start = counts_now();

    reset_lane(3);
    stream_defaults();
    idle_percent = 3;
    request_percent = 2;
    new_source(1'b0, 1'b1, 1'b0, 100.0, -0.6);
    stream(3 * DUMP_BEATS);

    periods = '{CLK_B_PERIOD_NS, period_ns, CLK_B_PERIOD_NS, period_ns};
    foreach (periods[k]) begin
      stream($urandom_range(DUMP_BEATS - 12, 4));
      update_in = -1;
      idle(6);
      if (k % 2 == 0) begin
        next_cycle();
        put_loop_update();
      end
      idle(1);
      stop_clock(real'($urandom_range(40, 20)) * period_ns, periods[k]);
      if (k % 2 == 1) begin
        next_cycle();
        put_load_symbol(model_symbol + 1);
        put_loop_update();
        put_source_beat();
        dump_left--;
      end
      stream(4 * DUMP_BEATS);
    end
    request_percent = 0;
    drain("rate_switch");

    report("rate_switch", errors_before, $sformatf("4 switches between %0.6f and %0.6f ns; %s", period_ns,
                                                   CLK_B_PERIOD_NS, datapath_summary("rate_switch", start, 1000, 0, 12)));
  endtask

  // In test mode rst_n has no effect, also on scan_clk. Lowering test_mode with rst_n low puts the
  // lane in reset.
  task automatic case_test_mode();
    int errors_before;
    counts_t start;
    int symbols_before;
    int symbols_in_test;
    errors_before = errors;
    start = counts_now();

    reset_lane(3);
    stream_defaults();
    request_percent = 5;
    new_source(1'b1, 1'b1, 1'b1, 0.0, 0.25);
    stream(2 * DUMP_BEATS);

    next_cycle();
    test_mode = 1'b1;
    stream(DUMP_BEATS);
    next_cycle();
    rst_n = 1'b0;
    symbols_before = model_symbols;
    stream(2 * DUMP_BEATS);

    // on scan_clk and back
    update_in = -1;
    idle(4);
    stop_clock(10.0, SCAN_CLK_PERIOD_NS);
    stream(DUMP_BEATS);
    update_in = -1;
    idle(4);
    stop_clock(10.0, period_ns);
    stream(DUMP_BEATS);
    symbols_in_test = model_symbols - symbols_before;
    if (symbols_in_test < 4 * DUMP_BEATS - 4)
      fail($sformatf("%0d symbols made with rst_n low in test mode", symbols_in_test));
    idle(4);
    check_register(REG_SYMBOLS, writes_seen, "SYMBOLS in test mode with rst_n low");

    // out of test mode with rst_n still low
    request_percent = 0;
    update_in = -1;
    idle(8);
    next_cycle();
    test_mode = 1'b0;
    idle(6);
    rst_n = 1'b1;
    check_reset_values("after test mode");
    dump_left = DUMP_BEATS;
    restart_lane();
    stream(3 * DUMP_BEATS);
    drain("test_mode");

    report("test_mode", errors_before, $sformatf("%0d symbols made with rst_n low in test mode; %s",
                                                 symbols_in_test,
                                                 datapath_summary("test_mode", start, 500, 500, 8)));
  endtask

  // Segments of random traffic with the events above mixed in.
  task automatic case_random();
    int errors_before;
    counts_t start;
    int events [8];
    errors_before = errors;
    start = counts_now();
    events = '{default: 0};

    reset_lane($urandom_range(6, 1));
    stream_defaults();
    new_source($urandom_range(1, 0), $urandom_range(1, 0), $urandom_range(1, 0), 0.0, 0.0);
    stream(2 * DUMP_BEATS);

    repeat (14) begin
      int kind;
      idle_percent = $urandom_range(2, 0) * 15;
      request_percent = $urandom_range(2, 0) * 4;
      write_percent = $urandom_range(30, 0);
      loop_jitter = real'($urandom_range(60, 0)) / 1000.0;
      scheduled_on = $urandom_range(1, 0);
      kind = $urandom_range(7, 0);
      events[kind]++;
      case (kind)
        0: new_source($urandom_range(1, 0), $urandom_range(1, 0), $urandom_range(1, 0),
                      real'($urandom_range(2000, 0)) - 1000.0, lane_phase_next());
        1: move_source(real'($urandom_range(1600, 0)) / 1000.0 - 0.8);
        2: begin
          update_in = -1;
          reset_lane($urandom_range(8, 1));
          dump_left = DUMP_BEATS;
          restart_lane();
        end
        3: begin
          update_in = -1;
          idle(6);
          next_cycle();
          lane_on = 1'b0;
          idle($urandom_range(30, 2));
          next_cycle();
          lane_on = 1'b1;
        end
        4: begin
          // a decoy update and a decoy load in idle cycles, replaced before the beat
          update_in = -1;
          next_cycle();
          put_update(2'($urandom), 24'($urandom), 24'($urandom), 8'($urandom));
          put_load(8'($urandom));
          idle($urandom_range(3, 0));
          next_cycle();
          put_load_symbol(model_symbol + 1);
          put_loop_update();
          idle($urandom_range(3, 0));
        end
        5: begin
          next_cycle();
          put_request(1'b1, REG_CTRL, $urandom);
        end
        6: new_source(1'b0, 1'b0, 1'b1, 0.0, lane_phase_next(), LOUD_STEP);
        default: hysteresis = $urandom_range(1, 0) ? LARGEST_HYSTERESIS : DEFAULT_HYSTERESIS;
      endcase
      stream($urandom_range(3 * DUMP_BEATS, DUMP_BEATS));
    end
    request_percent = 0;
    drain("random");

    report("random", errors_before, $sformatf("events %0d %0d %0d %0d %0d %0d %0d %0d; %s", events[0], events[1],
                                              events[2], events[3], events[4], events[5], events[6], events[7],
                                              datapath_summary("random", start, 100, 0, 8)));
  endtask

  initial begin
    int seed;
    string test;
    seed = 1;
    test = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    lane_pulse::build();
    source = new(0, 64'(seed));
    stream_defaults();
    $display("lane_tb: test %s, seed %0d, period %0.6f ns", test, seed, period_ns);

    idle(8);
    case (test)
      "workload": case_workload();
      "config": begin
        case_registers();
        case_requests();
        case_saturation();
        case_near_limits();
      end
      "index": begin
        case_index_load();
        case_scheduled_skip();
      end
      "slips": begin
        case_slip_counts();
        case_pause();
      end
      "ppm_pos": case_tracking(1000.0);
      "ppm_neg": case_tracking(-1000.0);
      "skew": case_skew();
      "lane_reset": begin
        case_short_reset();
        case_memory_hold();
        case_restart();
      end
      "disable": case_disable();
      "rate_switch": case_rate_switch();
      "test_mode": case_test_mode();
      "random": case_random();
      default: fail($sformatf("no test named %s", test));
    endcase

    $display("%0d cycles, %0d symbols read back, %0d checked against the source (worst %0d LSB, rms %0.2f), %0d with X equal to Y, %0d detector sums exact, %0d not judged",
             cycle, symbols_read, symbols_checked, worst_sample,
             error_count > 0 ? $sqrt(error_power / real'(error_count)) : 0.0, mirrors_checked, dumps_judged,
             dumps_unjudged);
    $display("%0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("watchdog: %0d cycles", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
