`timescale 1ns/1ps

module common_skip_tb;

  import tr_signal_pkg::*;

  localparam realtime CLK_B_HALF = 1.333333 / 2;
  localparam realtime SCAN_HALF = 2.5;
  localparam int LANES = 8;
  localparam real STEP = 56.0;
  localparam real PPM = -500.0;
  localparam int LOCK_LIMIT = 9000;
  localparam int CHECK_CYCLES = 12000;
  localparam int LEAST_SKIPS = 4;
  localparam int ACQUIRE_BEATS = 8;
  localparam int SEARCH = 600;
  localparam logic [15:0] REG_OVERFLOW = 16'h0003;
  localparam logic [15:0] REG_SKEW = 16'h0018;
  localparam logic [15:0] REG_LANE_SLIPS = 16'h0030;
  localparam logic [15:0] REG_COMMON_SLIPS = 16'h0038;

  // eight unequal skews in symbols, with small timing offsets in samples
  localparam int SKEW [LANES] = '{-60, -41, -17, -3, 0, 9, 34, 60};
  localparam real OFFSET [LANES] = '{0.12, -0.21, 0.05, 0.30, -0.08, 0.17, -0.26, 0.02};

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic stream_on = 1'b0;

  logic [511:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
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

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("FAIL %0t: %s", $realtime, message);
  endfunction

  // lane i carries the common stream late by SKEW[i] symbols
  tr_lane_source lanes [LANES];
  longint symbol = 0;

  initial begin
    real period;
    period = 2.0 * (1.0 + PPM * 1.0e-6);
    tr_pulse::build(0.25, 8, 512);
    for (int lane = 0; lane < LANES; lane++)
      lanes[lane] = new(3, lane, 1'b0, STEP, period, real'(SKEW[lane]) * period + OFFSET[lane]);
  end

  // configuration beats go out ahead of samples; every beat waits for tready
  logic [32:0] config_queue [$];

  function automatic void send_packet(logic [7:0] operation, logic [15:0] address, logic [31:0] words [$]);
    config_queue.push_back({1'b0, 8'(words.size()), address, operation});
    foreach (words[k])
      config_queue.push_back({k == words.size() - 1, words[k]});
  endfunction

  always @(posedge dut.clk_core) begin
    if (!s_axis_tvalid || s_axis_tready) begin
      s_axis_tuser <= 1'b0;
      s_axis_tlast <= 1'b0;
      s_axis_tvalid <= 1'b0;
      if (config_queue.size() != 0) begin
        logic [32:0] beat;
        beat = config_queue.pop_front();
        s_axis_tdata <= {480'd0, beat[31:0]};
        s_axis_tuser <= 1'b1;
        s_axis_tlast <= beat[32];
        s_axis_tvalid <= 1'b1;
      end else if (stream_on) begin
        logic [511:0] word;
        for (int lane = 0; lane < LANES; lane++) begin
          real x_i [2];
          real x_q [2];
          real y_i [2];
          real y_q [2];
          for (int half = 0; half < 2; half++)
            lanes[lane].sample(real'(2 * symbol + half), x_i[half], x_q[half], y_i[half], y_q[half]);
          word[16 * (lane + 0) +: 16] = {quantize(x_q[0]), quantize(x_i[0])};
          word[16 * (lane + 8) +: 16] = {quantize(x_q[1]), quantize(x_i[1])};
          word[16 * (lane + 16) +: 16] = {quantize(y_q[0]), quantize(y_i[0])};
          word[16 * (lane + 24) +: 16] = {quantize(y_q[1]), quantize(y_i[1])};
        end
        s_axis_tdata <= word;
        s_axis_tvalid <= 1'b1;
        symbol <= symbol + 1;
      end
    end
  end

  // QPSK decisions of lane i on the symbol instant
  function automatic bit decides(int lane, longint index, logic [511:0] word);
    logic [7:0] bits;
    logic signed [7:0] value;
    bits = lanes[lane].bits(index);
    for (int part = 0; part < 4; part++) begin
      value = word[16 * ((part < 2 ? 0 : 16) + lane) + 8 * (part % 2) +: 8];
      if (value == 0 || (value > 0) != bits[2 * part + 1])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // output data beats against the common symbol, which steps by 2 where tuser[1] flags a drop
  bit checking = 1'b0;
  bit acquired = 1'b0;
  longint common_index;
  int data_beats = 0;
  int flagged = 0;
  int void_beats = 0;
  int wrong = 0;
  logic [511:0] first_words [ACQUIRE_BEATS];
  int first_count = 0;
  logic [31:0] replies [$];

  always @(posedge dut.clk_core) begin
    if (m_axis_tvalid && m_axis_tuser[0]) begin
      replies.push_back(m_axis_tdata[31:0]);
    end else if (m_axis_tvalid && checking) begin
      data_beats++;
      if (m_axis_tuser[9:2] != 0) begin
        if (void_beats++ < 8)
          $display("%0t: void flags %b on a data beat%s", $realtime, m_axis_tuser[9:2],
                   m_axis_tuser[1] ? " with the drop flag" : "");
      end
      if (!acquired) begin
        if (m_axis_tuser[1])
          first_count = 0;
        first_words[first_count++] = m_axis_tdata;
        if (first_count == ACQUIRE_BEATS) begin
          for (longint n = symbol - SEARCH; n < symbol && !acquired; n++) begin
            bit fits;
            fits = 1'b1;
            for (int k = 0; k < ACQUIRE_BEATS && fits; k++)
              for (int lane = 0; lane < LANES && fits; lane++)
                fits = decides(lane, n + k, first_words[k]);
            if (fits) begin
              acquired = 1'b1;
              common_index = n + ACQUIRE_BEATS - 1;
              $display("%0t: output on common symbol %0d, %0d symbols behind the input", $realtime,
                       common_index, symbol - common_index);
            end
          end
          if (!acquired) begin
            fail("no common symbol fits all eight lanes");
            checking = 1'b0;
          end
        end
      end else begin
        common_index += m_axis_tuser[1] ? 2 : 1;
        if (m_axis_tuser[1]) begin
          flagged++;
          $display("%0t: common symbol %0d dropped", $realtime, common_index - 1);
        end
        for (int lane = 0; lane < LANES; lane++)
          if (!m_axis_tuser[2 + lane] && !decides(lane, common_index, m_axis_tdata) && wrong++ < 8)
            $display("%0t: lane %0d is not on common symbol %0d", $realtime, lane, common_index);
      end
    end
  end

  task automatic read_words(logic [15:0] address, int count, output logic [31:0] words [$]);
    logic [31:0] beats [$];
    int first;
    for (int k = 0; k < count; k++)
      beats.push_back(32'd0);
    first = replies.size();
    send_packet(8'h02, address, beats);
    wait (replies.size() >= first + count + 1);
    words = replies[first + 1 : first + count];
  endtask

  initial begin
    logic [31:0] skews [$];
    logic [31:0] words [$];
    int cycles;

    repeat (20) @(posedge clk_a);
    rst_n = 1'b1;
    repeat (20) @(posedge clk_a);
    for (int lane = 0; lane < LANES; lane++)
      skews.push_back(32'(SKEW[lane]) & 32'hFF);
    send_packet(8'h01, REG_SKEW, skews);
    stream_on = 1'b1;

    cycles = 0;
    while (sb_lock != 8'hFF && cycles < LOCK_LIMIT) begin
      @(posedge clk_a);
      cycles++;
    end
    if (sb_lock != 8'hFF)
      fail($sformatf("lanes %b not in lock after %0d cycles", ~sb_lock, LOCK_LIMIT));
    $display("%0t: all lanes in lock after %0d cycles", $realtime, cycles);

    // the first beats after lock may still show the end of a restart
    repeat (300) @(posedge clk_a);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk_a);
    checking = 1'b0;

    read_words(REG_OVERFLOW, 1, words);
    if (words[0][7:0] != 8'h00)
      fail($sformatf("OVERFLOW is %02h", words[0][7:0]));
    read_words(REG_LANE_SLIPS, LANES, words);
    foreach (words[lane])
      if (words[lane][7:0] != 8'h00)
        fail($sformatf("lane %0d took lane slips (LANE_SLIPS %02h), so c_i - s_i is not the skew", lane, words[lane][7:0]));
    read_words(REG_COMMON_SLIPS, 1, words);
    $display("COMMON_SLIPS repeats %0d, skips %0d", words[0][15:0], words[0][31:16]);

    $display("data beats %0d, drops flagged %0d, beats with a void flag %0d, lane symbols off the common symbol %0d",
             data_beats, flagged, void_beats, wrong);
    if (!acquired)
      fail("the output was never on a common symbol");
    if (flagged < LEAST_SKIPS)
      fail($sformatf("%0d common skips in the checked span, at least %0d needed", flagged, LEAST_SKIPS));
    if (void_beats != 0)
      fail($sformatf("%0d data beats with a void flag", void_beats));
    if (wrong != 0)
      fail($sformatf("%0d lane symbols off the common symbol", wrong));
    if (failures != 0)
      $error("SKIP FAIL: %0d checks", failures);
    else
      $display("SKIP PASS: %0d common skips, each dropping one common symbol on every lane", flagged);
    $finish;
  end

endmodule
