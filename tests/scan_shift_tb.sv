`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime CLK_B_HALF = 1.333333 / 2;
  localparam realtime SCAN_HALF = 2.5;
  localparam int EXTRA = 64;
  localparam int SHIFTS = LONGEST + EXTRA;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  logic [511:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [511:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [9:0] m_axis_tuser;
  logic sb_rate_sel = 1'b0;
  wire sb_rate_ack;
  wire [7:0] sb_lock;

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
    .sb_rate_sel(sb_rate_sel),
    .sb_rate_ack(sb_rate_ack),
    .sb_lock(sb_lock),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit pattern [CHAINS][SHIFTS];
  int errors [CHAINS];
  int checked [CHAINS];
  int failures = 0;

  task automatic functional_reset(int cycles);
    rst_n = 1'b0;
    repeat (20) @(posedge clk_a);
    rst_n = 1'b1;
    repeat (cycles) @(posedge clk_a);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++)
      for (int t = 0; t < SHIFTS; t++)
        pattern[c][t] = $urandom_range(1, 0);

    // functional mode first
    functional_reset(200);

    // test mode, with the tester's 4 scan_clk cycles before shifting
    @(negedge scan_clk);
    test_mode = 1'b1;
    repeat (4) @(negedge scan_clk);
    scan_en = 1'b1;

    for (int t = 0; t < SHIFTS; t++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern[c][t];
      @(negedge scan_clk);
      for (int c = 0; c < CHAINS; c++) begin
        int age = t + 1 - CHAIN_LENGTH[c];
        logic expected;
        if (age < 0)
          continue;
        expected = pattern[c][age] ^ CHAIN_INVERT[c][0];
        checked[c]++;
        if (scan_out[CHAIN_OUT[c]] !== expected) begin
          if (errors[c] == 0)
            $display("chain %0d: scan_out[%0d] is %b after %0d shifts, expected %b",
                     c, CHAIN_OUT[c], scan_out[CHAIN_OUT[c]], t + 1, expected);
          errors[c]++;
        end
      end
    end

    // back to functional mode
    scan_en = 1'b0;
    @(negedge scan_clk);
    test_mode = 1'b0;
    repeat (4) @(negedge scan_clk);
    functional_reset(300);

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: length %0d, inverting %0d, out %0d, %0d bits checked, %0d wrong",
               c, CHAIN_LENGTH[c], CHAIN_INVERT[c], CHAIN_OUT[c], checked[c], errors[c]);
      if (errors[c] != 0 || checked[c] < EXTRA)
        failures++;
    end
    if (s_axis_tready !== 1'b1 || sb_rate_ack !== 1'b0 || $isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tuser, sb_lock})) begin
      $display("after shift, functional mode did not return: s_axis_tready %b sb_rate_ack %b m_axis_tvalid %b sb_lock %b",
               s_axis_tready, sb_rate_ack, m_axis_tvalid, sb_lock);
      failures++;
    end
    if (failures != 0) begin
      $error("SCAN FAIL: %0d of %0d chains or the return to functional mode failed", failures, CHAINS);
    end else
      $display("SCAN PASS: %0d chains, longest %0d", CHAINS, LONGEST);
    $finish;
  end

  initial begin
    #(1us + 2 * SCAN_HALF * (SHIFTS + 400));
    $error("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
