`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_B_HALF = 1.333333 / 2;
  localparam realtime SCAN_HALF = 2.5;
  localparam int CYCLES = 1500;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic sb_rate_sel = 1'b0;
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
    #(0.31);
    forever #(clk_a_half) clk_a = ~clk_a;
  end

  initial begin
    #(0.77);
    forever #(CLK_B_HALF) clk_b = ~clk_b;
  end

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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out)
  );

  stream_source #(.SEED(7)) source (
    .clk(dut.clk_core),
    .enable(stream_on),
    .tdata(s_axis_tdata),
    .tvalid(s_axis_tvalid),
    .tuser(s_axis_tuser),
    .tlast(s_axis_tlast)
  );

  wire [20:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, sb_rate_ack, sb_lock};
  bit watching = 1'b0;
  int unknown = 0;
  int samples = 0;

  // outputs sampled on both PLL clocks, whichever carries clk_core
  always @(posedge clk_a or posedge clk_b)
    if (watching) begin
      samples++;
      if ($isunknown(control)) begin
        if (unknown < 10)
          $display("%t: control outputs unknown: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b sb_rate_ack %b sb_lock %b",
                   $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, sb_rate_ack, sb_lock);
        unknown++;
      end
    end

  task automatic reset_and_watch(bit rate);
    watching = 1'b0;
    stream_on = 1'b0;
    sb_rate_sel = rate;
    rst_n = 1'b0;
    repeat (20) @(posedge clk_b);
    rst_n = 1'b1;
    watching = 1'b1;
    repeat (8) @(posedge clk_b);
    stream_on = 1'b1;
    repeat (CYCLES) @(posedge clk_b);
  endtask

  // a switch under traffic, watched throughout
  task automatic switch_and_watch();
    sb_rate_sel = ~sb_rate_sel;
    repeat (CYCLES) @(posedge clk_b);
  endtask

  initial begin
    reset_and_watch(1'b0);
    reset_and_watch(1'b1);
    switch_and_watch();
    watching = 1'b0;
    $display("control outputs checked at %0d clock edges after reset in rate A and rate B and through a switch: %0d unknown",
             samples, unknown);
    if (unknown != 0 || samples == 0)
      $error("XPROP FAIL");
    else
      $display("XPROP PASS");
    $finish;
  end

  initial begin
    #(10us);
    $error("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
