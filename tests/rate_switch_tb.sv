`timescale 1ns/1fs

module rate_switch_tb;

  import tr_signal_pkg::*;

  localparam realtime CLK_A_HALF = 0.941176 / 2;
  localparam realtime CLK_B_HALF = 1.333333 / 2;
  localparam realtime SCAN_HALF = 2.5;
  localparam realtime SHORTEST = CLK_A_HALF - 0.001;
  localparam int RELOCK_LIMIT = 4000;
  localparam int FIRST_LOCK_LIMIT = 8000;

  int switches = 12;
  int seed = 1;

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

  tr_random draw;
  realtime start_a;
  realtime start_b;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("switches=%d", switches));
    draw = new(seed);
    start_a = draw.between(0.0, 2.0 * CLK_A_HALF);
    start_b = draw.between(0.0, 2.0 * CLK_B_HALF);
  end

  initial begin
    #(start_a + 0.001);
    forever #(CLK_A_HALF) clk_a = ~clk_a;
  end

  initial begin
    #(start_b + 0.001);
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

  stream_source #(.SEED(11)) source (
    .clk(dut.clk_core),
    .enable(stream_on),
    .tdata(s_axis_tdata),
    .tvalid(s_axis_tvalid),
    .tuser(s_axis_tuser),
    .tlast(s_axis_tlast)
  );

  // every high and low phase of clk_core
  realtime last_edge = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  int short_phases = 0;
  longint core_cycles = 0;

  always @(dut.clk_core) begin
    realtime length;
    if ($isunknown(dut.clk_core)) begin
      if (rst_n && short_phases++ < 10)
        $display("%t: clk_core is unknown", $realtime);
    end else begin
      if (last_edge >= 0.0) begin
        length = $realtime - last_edge;
        // the phase that just ended is the opposite of the new level
        if (dut.clk_core)
          shortest_low = (length < shortest_low) ? length : shortest_low;
        else
          shortest_high = (length < shortest_high) ? length : shortest_high;
        if (length < SHORTEST && short_phases++ < 10)
          $display("%t: clk_core %s phase of %.4f ns", $realtime, dut.clk_core ? "low" : "high", length);
      end
      last_edge = $realtime;
      if (dut.clk_core)
        core_cycles++;
    end
  end

  // cycles of clk_core from a start until every lane is in lock
  task automatic wait_for_lock(input longint start, input int limit, output longint cycles, output bit locked);
    locked = 1'b0;
    while (core_cycles - start <= limit + 100) begin
      @(posedge dut.clk_core);
      if (sb_lock === 8'hFF) begin
        locked = 1'b1;
        break;
      end
    end
    cycles = core_cycles - start;
  endtask

  initial begin
    #(1ps);
    #(switches * 8us + 20us);
    $error("RATE FAIL: watchdog");
    $finish;
  end

  initial begin
    longint cycles;
    longint switched;
    bit locked;
    longint worst = 0;
    int failures = 0;

    repeat (20) @(posedge clk_b);
    rst_n = 1'b1;
    repeat (40) @(posedge clk_b);
    stream_on = 1'b1;
    wait_for_lock(core_cycles, FIRST_LOCK_LIMIT, cycles, locked);
    $display("first lock after %0d cycles", cycles);
    if (!locked) begin
      $error("RATE FAIL: no lock after reset within %0d cycles: sb_lock %b", FIRST_LOCK_LIMIT, sb_lock);
      $finish;
    end

    for (int switch_index = 0; switch_index < switches; switch_index++) begin
      int pause;
      pause = draw.range(0, 1500);
      repeat (pause) @(posedge dut.clk_core);
      #(draw.between(0.0, 2.0 * CLK_B_HALF));
      sb_rate_sel = ~sb_rate_sel;
      switched = core_cycles;
      // the old locks fall once the switch is seen
      fork
        begin
          wait (sb_lock !== 8'hFF);
        end
        begin
          repeat (200) @(posedge clk_a or posedge clk_b);
        end
      join_any
      disable fork;
      if (sb_lock === 8'hFF)
        $display("switch %0d: the locks did not fall", switch_index);
      wait_for_lock(switched, RELOCK_LIMIT, cycles, locked);
      $display("switch %0d to rate %s after %0d cycles: sb_rate_ack %b, every lane in lock %0d cycles after the switch",
               switch_index, sb_rate_sel ? "B" : "A", pause, sb_rate_ack, cycles);
      if (!locked || cycles > RELOCK_LIMIT) begin
        $display("switch %0d: lanes not in lock after %0d cycles: sb_lock %b", switch_index, cycles, sb_lock);
        failures++;
      end
      if (sb_rate_ack !== sb_rate_sel) begin
        $display("switch %0d: sb_rate_ack %b after relock, sb_rate_sel %b", switch_index, sb_rate_ack, sb_rate_sel);
        failures++;
      end
      worst = (cycles > worst) ? cycles : worst;
    end

    $display("relock_cycles %0d", worst);
    $display("shortest clk_core phases: high %.4f ns, low %.4f ns (clk_a's %.4f ns); %0d short or unknown", shortest_high,
             shortest_low, CLK_A_HALF, short_phases);
    if (short_phases != 0)
      failures++;
    if (failures != 0)
      $error("RATE FAIL: %0d faults over %0d switches", failures, switches);
    else
      $display("RATE PASS: %0d switches", switches);
    $finish;
  end

endmodule
