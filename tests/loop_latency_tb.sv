`timescale 1ns/1ps

// each lane's probe watches its dump, the phase update that answers it and the interpolators' registers
bind tr_lane loop_probe probe (
  .clk(clk_lane),
  .ted_valid(ted_valid),
  .ph_valid(ph_valid),
  .apply(u_phase.apply),
  .phase(u_phase.phase),
  .offsets({u_farrow_xi_even.offset, u_farrow_xi_odd.offset, u_farrow_xq_even.offset, u_farrow_xq_odd.offset,
            u_farrow_yi_even.offset, u_farrow_yi_odd.offset, u_farrow_yq_even.offset, u_farrow_yq_odd.offset}),
  .starts({u_rail_xi.start, u_rail_xq.start, u_rail_yi.start, u_rail_yq.start}),
  .start_next({u_rail_xi.start_next, u_rail_xq.start_next, u_rail_yi.start_next, u_rail_yq.start_next})
);

module loop_latency_tb;

  localparam realtime CLK_B_HALF = 1.333333 / 2;
  localparam realtime SCAN_HALF = 2.5;
  localparam int LIMIT = 14;
  localparam int CYCLES = 3000;
  localparam int MEASURES = 10;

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

  stream_source #(.SEED(5)) source (
    .clk(dut.clk_core),
    .enable(stream_on),
    .tdata(s_axis_tdata),
    .tvalid(s_axis_tvalid),
    .tuser(s_axis_tuser),
    .tlast(s_axis_tlast)
  );

  task automatic result(string lane, int measured, int worst, int lost, inout int failures, inout int longest);
    $display("%s: %0d dumps measured, longest loop %0d cycles, %0d without a new phase", lane, measured, worst, lost);
    if (measured < MEASURES || lost != 0 || worst > LIMIT)
      failures++;
    longest = (worst > longest) ? worst : longest;
  endtask

  initial begin
    int failures = 0;
    int longest = 0;
    repeat (20) @(posedge clk_a);
    rst_n = 1'b1;
    repeat (40) @(posedge clk_a);
    stream_on = 1'b1;
    repeat (CYCLES) @(posedge clk_a);

    result("u_lane0", dut.u_lane0.probe.measured, dut.u_lane0.probe.worst, dut.u_lane0.probe.lost, failures, longest);
    result("u_lane1", dut.u_lane1.probe.measured, dut.u_lane1.probe.worst, dut.u_lane1.probe.lost, failures, longest);
    result("u_lane2", dut.u_lane2.probe.measured, dut.u_lane2.probe.worst, dut.u_lane2.probe.lost, failures, longest);
    result("u_lane3", dut.u_lane3.probe.measured, dut.u_lane3.probe.worst, dut.u_lane3.probe.lost, failures, longest);
    result("u_lane4", dut.u_lane4.probe.measured, dut.u_lane4.probe.worst, dut.u_lane4.probe.lost, failures, longest);
    result("u_lane5", dut.u_lane5.probe.measured, dut.u_lane5.probe.worst, dut.u_lane5.probe.lost, failures, longest);
    result("u_lane6", dut.u_lane6.probe.measured, dut.u_lane6.probe.worst, dut.u_lane6.probe.lost, failures, longest);
    result("u_lane7", dut.u_lane7.probe.measured, dut.u_lane7.probe.worst, dut.u_lane7.probe.lost, failures, longest);
    $display("loop_cycles %0d (limit %0d; the dump's cycle counts as the first)", longest, LIMIT);
    if (failures != 0)
      $error("LOOP FAIL: %0d lanes", failures);
    else
      $display("LOOP PASS");
    $finish;
  end

endmodule
