`timescale 1ns/1ps

module model_case_tb;

  localparam realtime CLK_B_HALF = 1.333333 / 2;
  localparam realtime SCAN_HALF = 2.5;
  localparam realtime WATCHDOG = 40us;
  localparam int LANES = 8;
  localparam int REPLY_LIMIT = 200;
  localparam int DRAIN_MARGIN = 16;
  localparam logic [15:0] REG_OVERFLOW = 16'h0003;
  localparam logic [15:0] REG_SKEW = 16'h0018;
  localparam logic [15:0] REG_LANE_SLIPS = 16'h0030;
  localparam logic [15:0] REG_COMMON_SLIPS = 16'h0038;

  // case words beyond those that the source reads itself
  localparam int FIELD_LEAST_CHECKED = 9;
  localparam int FIELD_SKEW = 10;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic stream_on = 1'b0;

  wire [511:0] s_axis_tdata;
  wire s_axis_tvalid;
  wire s_axis_tuser;
  wire s_axis_tlast;
  wire s_axis_tready;
  wire [511:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [9:0] m_axis_tuser;
  wire sb_rate_ack;
  wire [7:0] sb_lock;
  wire [35:0] scan_out;

  // clk_a at the grade under test
  realtime clk_a_half;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $fatal(1, "FAIL +period_ns is missing: clk_a's period in ns at the grade under test");
    clk_a_half = period_ns / 2.0;
    forever #(clk_a_half) clk_a = ~clk_a;
  end

  always #(CLK_B_HALF) clk_b = ~clk_b;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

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
    .sb_rate_sel(1'b0),
    .sb_rate_ack(sb_rate_ack),
    .sb_lock(sb_lock),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out)
  );

  // case stream and output check
  wire [511:0] case_tdata;
  wire case_tvalid;
  wire case_tuser;
  wire case_tlast;
  wire done;
  wire aligned;
  int checked;
  int mismatches;
  int voids;
  int worst;

  case_source source (
    .clk(dut.clk_core),
    .enable(stream_on),
    .s_axis_tdata(case_tdata),
    .s_axis_tvalid(case_tvalid),
    .s_axis_tuser(case_tuser),
    .s_axis_tlast(case_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .sb_lock(sb_lock),
    .done(done),
    .aligned(aligned),
    .checked(checked),
    .mismatches(mismatches),
    .voids(voids),
    .worst(worst)
  );

  // configuration beats take the bus only while the case source is idle
  logic [31:0] config_data = '0;
  logic config_valid = 1'b0;
  logic config_last = 1'b0;
  logic [32:0] config_queue [$];

  assign s_axis_tdata = config_valid ? {480'd0, config_data} : case_tdata;
  assign s_axis_tvalid = config_valid | case_tvalid;
  assign s_axis_tuser = config_valid | case_tuser;
  assign s_axis_tlast = config_valid ? config_last : case_tlast;

  function automatic void send_packet(logic [7:0] operation, logic [15:0] address, logic [31:0] words [$]);
    config_queue.push_back({1'b0, 8'(words.size()), address, operation});
    foreach (words[k])
      config_queue.push_back({k == words.size() - 1, words[k]});
  endfunction

  always @(posedge dut.clk_core) begin
    if (!config_valid || s_axis_tready) begin
      config_valid <= 1'b0;
      config_last <= 1'b0;
      if (config_queue.size() != 0 && !stream_on && !case_tvalid) begin
        logic [32:0] beat;
        beat = config_queue.pop_front();
        config_data <= beat[31:0];
        config_last <= beat[32];
        config_valid <= 1'b1;
      end
    end
  end

  // replies, stream latency and lock, counted in clk_core cycles
  logic [55:0] replies [$];
  longint cycle = 0;
  longint first_config = -1;
  longint latency = -1;
  int lock_beats = -1;
  int lock_losses = 0;
  bit all_locked = 1'b0;

  always @(posedge dut.clk_core) begin
    cycle++;
    if (config_valid && s_axis_tready && first_config < 0)
      first_config = cycle;
    if (m_axis_tvalid && m_axis_tuser[0]) begin
      replies.push_back(m_axis_tdata[55:0]);
      if (latency < 0 && first_config >= 0)
        latency = cycle - first_config;
    end
    if (sb_lock === 8'hFF && !all_locked && stream_on) begin
      if (lock_beats < 0)
        lock_beats = source.sent;
      else
        lock_losses++;
    end
    all_locked = sb_lock === 8'hFF;
  end

  // worst even sample against the transmitted symbol, on every beat that the source checks
  logic [511:0] held_data;
  logic [7:0] held_voids;
  int last_checked = 0;
  int symbol_worst = 0;
  int first_symbol = -1;
  int align_beats = -1;

  always @(posedge dut.clk_core) begin
    held_data <= m_axis_tdata;
    held_voids <= m_axis_tuser[9:2];
  end

  function automatic int signed_byte(logic [7:0] value);
    return int'($signed(value));
  endfunction

  always @(negedge dut.clk_core) begin
    if (checked != last_checked) begin
      logic [255:0] sent_symbol;
      int error;
      if (first_symbol < 0) begin
        first_symbol = source.index;
        align_beats = source.sent;
      end
      sent_symbol = source.symbols[source.index];
      for (int lane = 0; lane < LANES; lane++) begin
        if (held_voids[lane])
          continue;
        for (int polarization = 0; polarization < 2; polarization++)
          for (int part = 0; part < 2; part++) begin
            error = signed_byte(held_data[16 * (16 * polarization + lane) + 8 * part +: 8]) -
                    signed_byte(sent_symbol[16 * (8 * polarization + lane) + 8 * part +: 8]);
            error = error < 0 ? -error : error;
            if (error > symbol_worst)
              symbol_worst = error;
          end
      end
      last_checked = checked;
    end
  end

  initial begin
    #(WATCHDOG);
    $error("MODEL FAIL: watchdog at %0t, %0d of %0d beats sent, %0d data beats checked", $realtime, source.sent,
           source.beats, checked);
    $finish;
  end

  task automatic wait_for_replies(int count, output bit arrived);
    int cycles;
    cycles = 0;
    while (replies.size() < count && cycles < REPLY_LIMIT) begin
      @(posedge dut.clk_core);
      cycles++;
    end
    arrived = replies.size() >= count;
  endtask

  task automatic read_words(logic [15:0] address, int count, output logic [31:0] words [$], output bit arrived);
    logic [31:0] beats [$];
    int first;
    for (int k = 0; k < count; k++)
      beats.push_back(32'd0);
    first = replies.size();
    send_packet(8'h02, address, beats);
    wait_for_replies(first + count + 1, arrived);
    words = {};
    if (arrived)
      for (int k = 1; k <= count; k++)
        words.push_back(replies[first + k][31:0]);
  endtask

  initial begin
    logic [31:0] skews [$];
    logic [31:0] words [$];
    string skew_text;
    string registers;
    string summary;
    bit arrived;
    int failures;
    int least_checked;
    int stream_cycles;

    failures = 0;
    repeat (20) @(posedge clk_a);
    rst_n = 1'b1;
    repeat (20) @(posedge clk_a);

    // skews from the case, then the stream from its first line
    least_checked = int'(source.fields[FIELD_LEAST_CHECKED]);
    skew_text = "";
    for (int lane = 0; lane < LANES; lane++) begin
      skews.push_back(source.fields[FIELD_SKEW + lane] & 32'hFF);
      skew_text = {skew_text, $sformatf(" %0d", $signed(source.fields[FIELD_SKEW + lane]))};
    end
    send_packet(8'h01, REG_SKEW, skews);
    wait_for_replies(LANES + 1, arrived);
    if (!arrived) begin
      $error("MODEL FAIL: %0d of %0d replies to the SKEW write", replies.size(), LANES + 1);
      $finish;
    end
    foreach (replies[k])
      if (replies[k][55:48] != 8'd0) begin
        $display("reply %0d to the SKEW write has status %0d", k, replies[k][55:48]);
        failures++;
      end
    $display("stream latency %0d cycles, SKEW_0 to SKEW_7%s", latency, skew_text);

    @(posedge dut.clk_core);
    stream_on = 1'b1;
    stream_cycles = 0;
    while (!done && stream_cycles < 2 * source.beats) begin
      @(posedge dut.clk_core);
      stream_cycles++;
    end
    stream_on = 1'b0;
    if (!done) begin
      $display("only %0d of %0d beats taken in %0d cycles", source.sent, source.beats, stream_cycles);
      failures++;
    end
    repeat (latency + DRAIN_MARGIN) @(posedge dut.clk_core);

    // slips and overflow after the run
    registers = "";
    read_words(REG_COMMON_SLIPS, 1, words, arrived);
    if (arrived)
      registers = $sformatf("COMMON_SLIPS repeats %0d skips %0d", words[0][15:0], words[0][31:16]);
    read_words(REG_LANE_SLIPS, LANES, words, arrived);
    if (arrived) begin
      registers = {registers, ", LANE_SLIPS"};
      foreach (words[lane])
        registers = {registers, $sformatf(" %0d", $signed(words[lane][7:0]))};
    end
    read_words(REG_OVERFLOW, 1, words, arrived);
    if (arrived)
      registers = {registers, $sformatf(", OVERFLOW %02h", words[0][7:0])};
    $display("registers after the run: %s", registers);

    summary = $sformatf("%0d of %0d beats sent, ", source.sent, source.beats);
    if (lock_beats < 0)
      summary = {summary, "never in lock, "};
    else
      summary = {summary, $sformatf("lock after %0d sample beats (%0d losses), ", lock_beats, lock_losses)};
    if (first_symbol < 0)
      summary = {summary, "never aligned, "};
    else
      summary = {summary, $sformatf("aligned on symbol %0d after %0d sample beats, ", first_symbol, align_beats)};
    summary = {summary, $sformatf({"%0d data beats checked (at least %0d), %0d mismatches, ",
                                   "worst %0d LSB from the model (tolerance %0d), ",
                                   "worst %0d LSB from the transmitted symbols (tolerance %0d), ",
                                   "%0d void lane symbols, %0d beats beyond the file"},
                                  checked, least_checked, mismatches, worst, source.model_tolerance, symbol_worst,
                                  source.symbol_tolerance, voids, source.overruns)};
    $display("model case %s: %s", source.CASE, summary);

    if (lock_beats < 0) begin
      $display("sb_lock never reached 8'hFF");
      failures++;
    end
    if (!aligned) begin
      $display("the output was never aligned to the model");
      failures++;
    end
    if (checked == 0 || checked < least_checked) begin
      $display("%0d data beats checked, at least %0d needed", checked, least_checked);
      failures++;
    end
    if (mismatches != 0)
      failures++;

    if (failures != 0)
      $error("MODEL FAIL: %0d faults, %0d data beats checked, %0d mismatches, worst %0d / %0d LSB", failures, checked,
             mismatches, worst, symbol_worst);
    else
      $display("MODEL PASS: %0d data beats checked, worst %0d LSB from the model and %0d from the symbols", checked,
               worst, symbol_worst);
    $finish;
  end

endmodule
