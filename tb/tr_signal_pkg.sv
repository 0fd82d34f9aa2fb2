`timescale 1ns/1ps

package tr_signal_pkg;

  // xorshift generator, so that a run repeats from its seed alone
  class tr_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(next() % span);
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    function real between(real low, real high);
      return low + (high - low) * uniform();
    endfunction
  endclass

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned x;
    x = value;
    x = x ^ (x >> 30);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  // transmitted bits of one symbol: [1:0] X I, [3:2] X Q, [5:4] Y I, [7:6] Y Q
  function automatic logic [7:0] symbol_bits(longint unsigned seed, int lane, longint index);
    longint unsigned key;
    key = seed + 64'h0000_0100_0000_01B3 * longint'(lane + 1) + 64'h9E37_79B9_7F4A_7C15 * index;
    return mix64(key) >> 17;
  endfunction

  // level of a 2-bit field in units of the amplitude step
  function automatic real level(logic [1:0] bits, bit qam16);
    if (!qam16)
      return bits[1] ? 1.0 : -1.0;
    case (bits)
      2'd0: return -3.0;
      2'd1: return -1.0;
      2'd2: return 1.0;
      default: return 3.0;
    endcase
  endfunction

  // raised-cosine pulse, tabulated once over the span
  class tr_pulse;
    static real table_values[];
    static int steps;
    static int span;
    static real roll_off;

    static function void build(real roll, int span_symbols, int steps_per_symbol);
      real pi;
      real x;
      real denominator;
      pi = 3.14159265358979323846;
      roll_off = roll;
      span = span_symbols;
      steps = steps_per_symbol;
      table_values = new[2 * span * steps + 2];
      for (int k = 0; k < 2 * span * steps + 2; k++) begin
        x = real'(k - span * steps) / real'(steps);
        denominator = 1.0 - (2.0 * roll * x) * (2.0 * roll * x);
        if (x == 0.0)
          table_values[k] = 1.0;
        else if (denominator < 1.0e-9 && denominator > -1.0e-9)
          table_values[k] = (pi / 4.0) * $sin(pi / (2.0 * roll)) / (pi / (2.0 * roll));
        else
          table_values[k] = ($sin(pi * x) / (pi * x)) * $cos(pi * roll * x) / denominator;
      end
    endfunction

    static function real value(real x);
      real position;
      int index;
      real fraction;
      if (x <= -real'(span) || x >= real'(span))
        return 0.0;
      position = (x + real'(span)) * real'(steps);
      index = $rtoi(position);
      fraction = position - real'(index);
      return table_values[index] + fraction * (table_values[index + 1] - table_values[index]);
    endfunction
  endclass

  // one lane's transmitted signal: symbol n sits at sample position period * n + offset
  class tr_lane_source;
    longint unsigned seed;
    int lane;
    bit qam16;
    bit same_polarizations;
    real step;
    real period;
    real offset;

    function new(longint unsigned seed_value, int lane_index, bit use_qam16, real amplitude_step,
                 real symbol_period, real position_offset);
      seed = seed_value;
      lane = lane_index;
      qam16 = use_qam16;
      step = amplitude_step;
      period = symbol_period;
      offset = position_offset;
      same_polarizations = 1'b0;
    endfunction

    // Y carries the symbols of X when the polarizations are the same
    function logic [7:0] bits(longint index);
      logic [7:0] value;
      value = symbol_bits(seed, lane, index);
      if (same_polarizations)
        value[7:4] = value[3:0];
      return value;
    endfunction

    // a change of the lane's true delay, effective from the next sample drawn
    function void move(real samples);
      offset += samples;
    endfunction

    function real symbol_position(longint index);
      return period * real'(index) + offset;
    endfunction

    // complex samples of both polarizations at sample time t
    function void sample(real t, output real x_i, output real x_q, output real y_i, output real y_q);
      real u;
      longint centre;
      real weight;
      logic [7:0] b;
      u = (t - offset) / period;
      centre = longint'($floor(u));
      x_i = 0.0;
      x_q = 0.0;
      y_i = 0.0;
      y_q = 0.0;
      for (longint n = centre - tr_pulse::span; n <= centre + tr_pulse::span + 1; n++) begin
        weight = tr_pulse::value(u - real'(n));
        if (weight != 0.0) begin
          b = bits(n);
          x_i += weight * level(b[1:0], qam16);
          x_q += weight * level(b[3:2], qam16);
          y_i += weight * level(b[5:4], qam16);
          y_q += weight * level(b[7:6], qam16);
        end
      end
      x_i *= step;
      x_q *= step;
      y_i *= step;
      y_q *= step;
    endfunction
  endclass

  function automatic logic [7:0] quantize(real value);
    int rounded;
    if (value >= 127.0)
      return 8'sd127;
    if (value <= -127.0)
      return -8'sd127;
    rounded = int'(value);
    return rounded[7:0];
  endfunction

endpackage
