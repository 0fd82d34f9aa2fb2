`timescale 1ns/1ps

module case_source #(
  parameter string CASE = "tests/cases/dp16qam",
  parameter int DEPTH = 16384,
  parameter int REPORT_LIMIT = 20
) (
  input  logic         clk,
  input  logic         enable,

  output logic [511:0] s_axis_tdata,
  output logic         s_axis_tvalid,
  output logic         s_axis_tuser,
  output logic         s_axis_tlast,
  input  logic         s_axis_tready,

  input  logic [511:0] m_axis_tdata,
  input  logic         m_axis_tvalid,
  input  logic [9:0]   m_axis_tuser,
  input  logic         m_axis_tlast,
  input  logic [7:0]   sb_lock,

  output logic         done,
  output logic         aligned,
  output int           checked,
  output int           mismatches,
  output int           voids,
  output int           worst
);

  localparam int LANES = 8;
  localparam int FIELDS = 26;

  // metadata words
  localparam int FIELD_BEATS = 0;
  localparam int FIELD_SYMBOLS = 1;
  localparam int FIELD_MODEL_TOLERANCE = 6;
  localparam int FIELD_SYMBOL_TOLERANCE = 7;
  localparam int FIELD_SETTLE = 8;

  logic [31:0]  fields [FIELDS];
  logic [511:0] stream [DEPTH];
  logic [511:0] model [DEPTH];
  logic [255:0] symbols [DEPTH];

  int beats;
  int symbol_count;
  int model_tolerance;
  int symbol_tolerance;
  int settle;

  initial begin
    $readmemh({CASE, "_case.hex"}, fields);
    beats = int'(fields[FIELD_BEATS]);
    symbol_count = int'(fields[FIELD_SYMBOLS]);
    model_tolerance = int'(fields[FIELD_MODEL_TOLERANCE]);
    symbol_tolerance = int'(fields[FIELD_SYMBOL_TOLERANCE]);
    settle = int'(fields[FIELD_SETTLE]);
    if (beats <= 0 || beats > DEPTH || symbol_count <= 0 || symbol_count > DEPTH)
      $fatal(1, "case %s: %0d beats and %0d symbols do not fit DEPTH %0d", CASE, beats, symbol_count, DEPTH);
    $readmemh({CASE, "_stream.hex"}, stream);
    $readmemh({CASE, "_model.hex"}, model);
    $readmemh({CASE, "_symbols.hex"}, symbols);
  end

  // stream
  int next_beat;
  int sent;

  initial begin
    next_beat = 0;
    sent = 0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
  end

  assign s_axis_tuser = 1'b0;
  assign s_axis_tlast = 1'b0;
  assign done = sent == beats;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready)
      sent <= sent + 1;
    if (!s_axis_tvalid || s_axis_tready) begin
      if (enable && next_beat < beats) begin
        s_axis_tdata <= stream[next_beat];
        s_axis_tvalid <= 1'b1;
        next_beat <= next_beat + 1;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // sample k of a lane: X even I, X even Q, X odd I, ... Y odd Q
  function automatic int output_sample(logic [511:0] data, int lane, int k);
    return int'($signed(data[16 * (LANES * (k / 2) + lane) + 8 * (k % 2) +: 8]));
  endfunction

  // sample k of a lane's transmitted symbol: X I, X Q, Y I, Y Q
  function automatic int symbol_sample(logic [255:0] data, int lane, int k);
    return int'($signed(data[16 * (LANES * (k / 2) + lane) + 8 * (k % 2) +: 8]));
  endfunction

  function automatic int distance(int a, int b);
    return a > b ? a - b : b - a;
  endfunction

  // largest error of one lane's symbol against the model, and whether it also holds against the symbol
  function automatic int lane_error(logic [511:0] data, logic [511:0] expected, logic [255:0] sent_symbol, int lane,
                                    output bit symbol_fits);
    int largest;
    int seen;
    largest = 0;
    symbol_fits = 1'b1;
    for (int k = 0; k < 8; k++) begin
      seen = output_sample(data, lane, k);
      if (distance(seen, output_sample(expected, lane, k)) > largest)
        largest = distance(seen, output_sample(expected, lane, k));
      if ((k / 2) % 2 == 0 && distance(seen, symbol_sample(sent_symbol, lane, 2 * (k / 4) + k % 2)) > symbol_tolerance)
        symbol_fits = 1'b0;
    end
    return largest;
  endfunction

  function automatic bit beat_fits(logic [511:0] data, logic [7:0] void_flags, logic [511:0] expected,
                                   logic [255:0] sent_symbol);
    bit symbol_fits;
    for (int lane = 0; lane < LANES; lane++)
      if (!void_flags[lane] && (lane_error(data, expected, sent_symbol, lane, symbol_fits) > model_tolerance || !symbol_fits))
        return 1'b0;
    return 1'b1;
  endfunction

  // output check
  int locked_cycles;
  int index;
  int align_misses;
  int overruns;

  initial begin
    locked_cycles = 0;
    index = 0;
    align_misses = 0;
    overruns = 0;
    aligned = 1'b0;
    checked = 0;
    mismatches = 0;
    voids = 0;
    worst = 0;
  end

  always @(posedge clk) begin
    if (!aligned)
      locked_cycles <= &sb_lock ? locked_cycles + 1 : 0;

    if (m_axis_tvalid && !m_axis_tuser[0]) begin
      logic [7:0] void_flags;
      int target;
      int found;
      bit symbol_fits;
      int error;
      int beat_mismatches;
      int beat_voids;
      int beat_worst;
      void_flags = m_axis_tuser[9:2];
      target = -1;

      // alignment on the first data beat after the settling time
      if (!aligned && locked_cycles >= settle && void_flags != 8'hFF) begin
        found = -1;
        for (int n = 0; n < symbol_count && found < 0; n++)
          if (beat_fits(m_axis_tdata, void_flags, model[n], symbols[n]))
            found = n;
        if (found >= 0) begin
          aligned <= 1'b1;
          target = found;
          $display("case %s: aligned on symbol %0d after %0d cycles in lock", CASE, found, locked_cycles);
        end else begin
          if (align_misses < REPORT_LIMIT)
            $display("case %s: no symbol fits the data beat %0d cycles after lock", CASE, locked_cycles);
          align_misses <= align_misses + 1;
        end
      end else if (aligned) begin
        target = index + (m_axis_tuser[1] ? 2 : 1);
      end

      if (target >= symbol_count) begin
        overruns <= overruns + 1;
      end else if (target >= 0) begin
        beat_mismatches = 0;
        beat_voids = 0;
        beat_worst = worst;
        if (m_axis_tlast) begin
          if (mismatches < REPORT_LIMIT)
            $display("case %s: symbol %0d: m_axis_tlast high on a data beat", CASE, target);
          beat_mismatches++;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (void_flags[lane]) begin
            beat_voids++;
            continue;
          end
          error = lane_error(m_axis_tdata, model[target], symbols[target], lane, symbol_fits);
          if (error > beat_worst)
            beat_worst = error;
          if (error > model_tolerance || !symbol_fits) begin
            if (mismatches + beat_mismatches < REPORT_LIMIT)
              $display("case %s: symbol %0d lane %0d: %0d LSB from the model (tolerance %0d)%s", CASE, target, lane,
                       error, model_tolerance, symbol_fits ? "" : ", beyond the transmitted symbol's tolerance");
            beat_mismatches++;
          end
        end
        index <= target;
        checked <= checked + 1;
        mismatches <= mismatches + beat_mismatches;
        voids <= voids + beat_voids;
        worst <= beat_worst;
      end
    end
  end

  final
    $display("case %s: %0d of %0d beats sent, %0s, %0d data beats checked, %0d mismatches, %0d void lane symbols, worst %0d LSB, %0d beats without a fit, %0d beyond the file",
             CASE, sent, beats, aligned ? "aligned" : "never aligned", checked, mismatches, voids, worst, align_misses, overruns);

endmodule
