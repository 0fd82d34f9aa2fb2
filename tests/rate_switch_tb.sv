`timescale 1ns/1fs

module rate_switch_tb;

  import tr_signal_pkg::*;

  localparam realtime CLK_B_HALF = 1.333333 / 2;
  localparam realtime SCAN_HALF = 2.5;
  localparam int RELOCK_LIMIT = 4000;
  localparam int FIRST_LOCK_LIMIT = 8000;
  localparam int SETTLE_CYCLES = 32;
  localparam int DRAIN_CYCLES = 16;
  localparam int ACK_CYCLES = 4;
  localparam int REQUEST_CYCLES = 3;
  localparam int OLD_CLOCK_CYCLES = 3;
  localparam realtime STOP_GAP = 2.0;

  // sb_rate_sel to sb_rate_ack: the fall of s_axis_tready at the fourth edge at the latest, the drain,
  // the old clock while its side closes and the new clock up to the ack
  localparam int REQUEST_TO_ACK = REQUEST_CYCLES + 1 + DRAIN_CYCLES + OLD_CLOCK_CYCLES + ACK_CYCLES;
  localparam int WITHDRAWN_TO_ACK = 2 * REQUEST_TO_ACK + SETTLE_CYCLES;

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

  // Phases are compared in whole femtoseconds, the bench's time precision, because a difference of
  // two $realtime values in ns can come out a few attoseconds short of clk_a's own half period. The
  // half period is cut to whole femtoseconds as well, so that the clock and its limit agree where a
  // grade's half period falls between two steps (444.4445 ps at 888.889 ps).
  longint shortest_fs;
  realtime clk_a_half;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $fatal(1, "FAIL +period_ns is missing: clk_a's period in ns at the grade under test");
    shortest_fs = longint'(period_ns * 1.0e6) / 2;
    clk_a_half = real'(shortest_fs) / 1.0e6;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("switches=%d", switches));
    draw = new(seed);
    start_a = draw.between(0.0, 2.0 * clk_a_half);
    start_b = draw.between(0.0, 2.0 * CLK_B_HALF);
  end

  initial begin
    #(start_a + 0.001);
    forever #(clk_a_half) clk_a = ~clk_a;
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
  longint last_edge_fs = -1;
  longint shortest_high = 64'sd1_000_000_000;
  longint shortest_low = 64'sd1_000_000_000;
  int short_phases = 0;
  longint core_cycles = 0;

  always @(dut.clk_core) begin
    longint now_fs;
    longint length;
    now_fs = longint'($realtime * 1.0e6);
    if ($isunknown(dut.clk_core)) begin
      if (rst_n && short_phases++ < 10)
        $error("%.3f ns: FAIL clk_core is unknown", $realtime);
    end else begin
      if (last_edge_fs >= 0) begin
        length = now_fs - last_edge_fs;
        // the phase that just ended is the opposite of the new level
        if (dut.clk_core)
          shortest_low = (length < shortest_low) ? length : shortest_low;
        else
          shortest_high = (length < shortest_high) ? length : shortest_high;
        if (length < shortest_fs && short_phases++ < 10)
          $error("%.3f ns: FAIL clk_core %s phase of %.3f ps, limit %.3f ps", $realtime, dut.clk_core ? "low" : "high",
                 real'(length) / 1000.0, real'(shortest_fs) / 1000.0);
      end
      last_edge_fs = now_fs;
      if (dut.clk_core)
        core_cycles++;
    end
  end

  // handshake at the stream ports, sampled after each rising edge of clk_core, so that a value
  // belongs to the cycle that the edge starts
  longint first_accept = -1;
  longint first_output = -1;
  longint latency = -1;
  longint last_accept = -1;
  longint ready_fall = -1;
  longint select_change = -1;
  longint new_edge = -1;
  longint ack_change = -1;
  int ack_changes = 0;
  int handshake_faults = 0;
  bit ready_seen = 1'b0;
  bit select_seen = 1'b0;
  bit ack_seen = 1'b0;
  bit muted = 1'b0;
  bit watch_handshake = 1'b0;
  realtime last_rise = -1.0;

  task automatic handshake_fault(input string text);
    if (handshake_faults++ < 10)
      $error("%.3f ns: cycle %0d: FAIL %s", $realtime, core_cycles, text);
  endtask

  // drain from the fall of s_axis_tready to the new select
  longint drain_start = -1;
  int drains = 0;
  int drains_withdrawn = 0;
  int drain_faults = 0;
  longint shortest_drain = -1;
  longint longest_drain = -1;

  task automatic drain_fault(input string text);
    if (drain_faults++ < 10)
      $error("%.3f ns: cycle %0d: FAIL %s", $realtime, core_cycles, text);
  endtask

  task automatic drain_ended(input longint edges);
    drains++;
    if (sb_rate_sel !== dut.rate_mux_select)
      drains_withdrawn++;
    shortest_drain = (shortest_drain < 0 || edges < shortest_drain) ? edges : shortest_drain;
    longest_drain = (edges > longest_drain) ? edges : longest_drain;
    if (edges != DRAIN_CYCLES)
      drain_fault($sformatf("the mux select changed %0d clk_core edges after s_axis_tready fell, not %0d", edges,
                            DRAIN_CYCLES));
  endtask

  // the first edge after clk_core has stopped is the first of the new clock
  always @(posedge dut.clk_core) begin
    if (watch_handshake && select_change >= 0 && new_edge < 0 && last_rise >= 0.0 && $realtime - last_rise > STOP_GAP)
      new_edge = core_cycles;
    last_rise = $realtime;
  end

  always @(negedge dut.clk_core) begin
    if (rst_n && s_axis_tvalid && s_axis_tready) begin
      last_accept = core_cycles;
      if (first_accept < 0)
        first_accept = core_cycles;
    end
    if (rst_n && m_axis_tvalid && first_output < 0 && first_accept >= 0) begin
      first_output = core_cycles;
      latency = first_output - first_accept;
      $display("stream latency %0d cycles", latency);
    end
    if (!rst_n || !watch_handshake) begin
      ready_seen = s_axis_tready;
      select_seen = dut.rate_mux_select;
      ack_seen = sb_rate_ack;
      drain_start = -1;
    end else begin
      if (dut.u_input_bank.input_valid && !ready_seen)
        handshake_fault("a beat was taken while s_axis_tready was low");
      if (ready_seen && !s_axis_tready) begin
        ready_fall = core_cycles;
        select_change = -1;
        new_edge = -1;
      end
      if (dut.rate_mux_select !== select_seen) begin
        select_change = core_cycles;
        if (s_axis_tready || ready_fall < 0)
          handshake_fault("the mux select changed while s_axis_tready was high");
        if (latency < 0 || core_cycles <= last_accept + latency)
          handshake_fault($sformatf("the mux select changed %0d cycles after the last beat was taken, within the latency %0d",
                                    core_cycles - last_accept, latency));
        muted = 1'b1;
      end
      if (muted && m_axis_tvalid)
        handshake_fault("an output beat left between the new select and s_axis_tready rising");
      if (sb_rate_ack !== ack_seen) begin
        ack_change = core_cycles;
        ack_changes++;
        if (select_change >= 0 && (new_edge < 0 || core_cycles - new_edge + 1 > ACK_CYCLES))
          handshake_fault($sformatf("sb_rate_ack changed %0d cycles after the first edge of the new clock",
                                    new_edge < 0 ? -1 : core_cycles - new_edge + 1));
      end
      if (!ready_seen && s_axis_tready) begin
        if (muted && core_cycles - ack_change != SETTLE_CYCLES)
          handshake_fault($sformatf("s_axis_tready rose %0d cycles after sb_rate_ack changed, not %0d",
                                    core_cycles - ack_change, SETTLE_CYCLES));
        muted = 1'b0;
      end

      // A withdrawn request still runs its whole drain to the rate it asked for, and the return of
      // sb_rate_sel makes a second switch with a drain of its own, so every fall starts one.
      if (dut.rate_mux_select !== select_seen) begin
        if (drain_start < 0)
          drain_fault("the mux select changed with no fall of s_axis_tready before it");
        else
          drain_ended(core_cycles - drain_start);
        drain_start = -1;
      end else if (drain_start >= 0 && s_axis_tready) begin
        drain_fault($sformatf("s_axis_tready rose %0d clk_core edges after it fell, with no new select",
                              core_cycles - drain_start));
        drain_start = -1;
      end
      if (ready_seen && !s_axis_tready)
        drain_start = core_cycles;

      ready_seen = s_axis_tready;
      select_seen = dut.rate_mux_select;
      ack_seen = sb_rate_ack;
    end
  end

  // a request is seen through a two-register synchronizer and drops s_axis_tready at the next edge
  task automatic expect_ready_fall(input longint from);
    while (s_axis_tready === 1'b1 && core_cycles - from <= REQUEST_CYCLES + 1)
      @(negedge dut.clk_core);
    if (s_axis_tready !== 1'b0 || core_cycles - from > REQUEST_CYCLES)
      handshake_fault($sformatf("s_axis_tready still high %0d cycles after the change of sb_rate_sel", core_cycles - from));
  endtask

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
    #(switches * 8us + 60us);
    $error("RATE FAIL: watchdog");
    $finish;
  end

  // every switch until s_axis_tready has risen after the last expected change of sb_rate_ack
  task automatic wait_for_switches(input int earlier, input int expected, output bit done);
    longint start;
    start = core_cycles;
    done = 1'b0;
    while (core_cycles - start < 2000) begin
      @(negedge dut.clk_core);
      if (ack_changes >= earlier + expected && s_axis_tready === 1'b1) begin
        done = 1'b1;
        break;
      end
    end
  endtask

  realtime a_rise = -1.0;
  realtime b_rise = -1.0;

  always @(posedge clk_a)
    a_rise = $realtime;

  always @(posedge clk_b)
    b_rise = $realtime;

  // clk_b gate of the rate mux
  logic enable_seen = 1'bx;
  bit early_ack = 1'b0;
  bit opening = 1'b0;
  bit b_pulse = 1'b0;
  bit b_shut = 1'b1;
  realtime shut_time = 0.0;
  int openings = 0;
  int closings = 0;
  int reset_closings = 0;
  int gate_faults = 0;
  int early_captures = 0;
  int early_acks = 0;
  int early_resets = 0;
  int early_faults = 0;

  initial
    early_ack = $test$plusargs("early_ack");

  task automatic gate_fault(input string text);
    if (gate_faults++ < 10)
      $error("%.3f ns: FAIL %s", $realtime, text);
  endtask

  task automatic early_fault(input string text);
    if (early_faults++ < 10)
      $error("%.3f ns: FAIL %s", $realtime, text);
  endtask

  always @(posedge dut.u_rate_mux.gated_1) begin
    b_pulse = 1'b1;
    if (b_shut && $realtime > shut_time && dut.u_rate_mux.gated_1 === 1'b1)
      gate_fault("gated_1 rose after rate_b_enable fell and before it rose again");
  end

  always @(negedge clk_b) begin
    if (opening && b_pulse)
      gate_fault("gated_1 passed the clk_b edge at which rate_b_enable rose");
    opening = 1'b0;
    b_pulse = 1'b0;
  end

  // The hold exception on u_rate_ack_sync lets stage_1 take the fall of rate_b_enable at the last
  // clk_b pulse on clk_core. With +early_ack it is forced to 0 just after that pulse.
  task automatic take_early();
    #(0.001);
    if (dut.u_rate_ack_sync.stage_1 !== 1'b1)
      return;
    force dut.u_rate_ack_sync.stage_1 = 1'b0;
    release dut.u_rate_ack_sync.stage_1;
    if (dut.u_rate_ack_sync.stage_1 !== 1'b0) begin
      early_fault("stage_1 of u_rate_ack_sync did not take the forced 0");
      return;
    end
    early_captures++;
    @(posedge dut.clk_core or negedge rst_n);
    #(0.001);
    if (rst_n !== 1'b1)
      early_resets++;
    else if (sb_rate_ack === 1'b0)
      early_acks++;
    else
      early_fault("sb_rate_ack did not fall at the first clk_core edge after the early capture");
  endtask

  always @(dut.u_rate_mux.enable_1) begin
    if (enable_seen === 1'b0 && dut.u_rate_mux.enable_1 === 1'b1) begin
      openings++;
      opening = 1'b1;
      b_shut = 1'b0;
    end else if (enable_seen === 1'b1 && dut.u_rate_mux.enable_1 === 1'b0) begin
      b_shut = 1'b1;
      shut_time = $realtime;
      if (dut.reset_b_n === 1'b1 && b_rise == $realtime) begin
        closings++;
        if (early_ack && last_rise == $realtime)
          fork
            take_early();
          join_none
      end else begin
        reset_closings++;
      end
    end
    enable_seen = dut.u_rate_mux.enable_1;
  end

  // inputs of the rate mux's enable synchronizers: request_0 = ~select & ~busy_1 into u_sync_0 on
  // clk_a, request_1 = select & ~busy_0 into u_sync_1 on clk_b. Moves are kept only while rst_n is
  // high and, for the mux's own registers, while both sides are out of reset, since a synchronizer
  // in reset samples nothing.
  realtime select_moves[$];
  bit select_values[$];
  realtime reset_falls[$];
  realtime busy_0_moves[$];
  realtime busy_1_moves[$];
  realtime request_0_moves[$];
  realtime request_1_moves[$];
  int crossing_faults = 0;

  function automatic bit mux_running();
    return rst_n === 1'b1 && dut.reset_a_n === 1'b1 && dut.reset_b_n === 1'b1;
  endfunction

  always @(dut.rate_mux_select)
    if (rst_n === 1'b1 && !$isunknown(dut.rate_mux_select)) begin
      select_moves.push_back($realtime);
      select_values.push_back(dut.rate_mux_select);
    end

  always @(negedge rst_n)
    reset_falls.push_back($realtime);

  always @(dut.u_rate_mux.busy_0)
    if (mux_running())
      busy_0_moves.push_back($realtime);

  always @(dut.u_rate_mux.busy_1)
    if (mux_running())
      busy_1_moves.push_back($realtime);

  always @(dut.u_rate_mux.request_0)
    if (mux_running())
      request_0_moves.push_back($realtime);

  always @(dut.u_rate_mux.request_1)
    if (mux_running())
      request_1_moves.push_back($realtime);

  task automatic crossing_fault(input string text);
    if (crossing_faults++ < 10)
      $error("FAIL crossing: %s", text);
  endtask

  function automatic int moves_within(input realtime moves[$], input realtime from, input realtime to);
    int count = 0;
    foreach (moves[index])
      if (moves[index] >= from && moves[index] < to)
        count++;
    return count;
  endfunction

  function automatic realtime first_move(input realtime moves[$], input realtime from, input realtime to);
    foreach (moves[index])
      if (moves[index] >= from && moves[index] < to)
        return moves[index];
    return -1.0;
  endfunction

  function automatic realtime nearest_move(input realtime moves[$], input realtime at);
    realtime gap;
    realtime nearest = 1.0e9;
    foreach (moves[index]) begin
      gap = (moves[index] > at) ? moves[index] - at : at - moves[index];
      nearest = (gap < nearest) ? gap : nearest;
    end
    return nearest;
  endfunction

  // Every move of the select opens a switch that lasts until the next one. In a switch each request
  // moves once: the old side's with the select, the new side's with the fall of the old side's busy,
  // at least one cycle of the new side's clock later. Neither busy moves within one cycle of the
  // clock of the synchronizer it feeds from a move of the select.
  int crossing_switches = 0;
  int crossing_cut = 0;
  int crossing_to_b = 0;
  realtime closest_0 = 1.0e9;
  realtime closest_1 = 1.0e9;

  task automatic check_crossing();
    realtime start;
    realtime stop;
    realtime reset_at;
    realtime gap_0;
    realtime gap_1;
    int moves_0;
    int moves_1;
    int late_moves;
    realtime old_move;
    realtime new_move;
    realtime busy_gap;
    realtime period;
    string name;

    if (select_moves.size() > 0) begin
      moves_0 = moves_within(request_0_moves, 0.0, select_moves[0]);
      moves_1 = moves_within(request_1_moves, 0.0, select_moves[0]);
      if (moves_0 + moves_1 != 0)
        crossing_fault($sformatf("request_0 moved %0d times and request_1 %0d times before the first switch", moves_0,
                                 moves_1));
    end
    foreach (select_moves[index]) begin
      start = select_moves[index];
      stop = (index + 1 < select_moves.size()) ? select_moves[index + 1] : $realtime;
      name = $sformatf("the switch at %.3f ns", start);

      // a reset ends the switch, and no request moves from then until the next switch
      reset_at = stop;
      foreach (reset_falls[reset_index])
        if (reset_falls[reset_index] >= start && reset_falls[reset_index] < reset_at)
          reset_at = reset_falls[reset_index];
      moves_0 = moves_within(request_0_moves, start, reset_at);
      moves_1 = moves_within(request_1_moves, start, reset_at);
      late_moves = moves_within(request_0_moves, reset_at, stop) + moves_within(request_1_moves, reset_at, stop);
      if (late_moves != 0)
        crossing_fault($sformatf("the requests moved %0d times after rst_n ended %s", late_moves, name));
      if (reset_at < stop && moves_0 <= 1 && moves_1 <= 1 && moves_0 + moves_1 < 2) begin
        crossing_cut++;
      end else begin
        crossing_switches++;
        if (select_values[index])
          crossing_to_b++;
        if (moves_0 != 1)
          crossing_fault($sformatf("request_0 into u_sync_0 moved %0d times in %s, not once", moves_0, name));
        if (moves_1 != 1)
          crossing_fault($sformatf("request_1 into u_sync_1 moved %0d times in %s, not once", moves_1, name));
        if (moves_0 == 1 && moves_1 == 1) begin
          if (select_values[index]) begin
            old_move = first_move(request_0_moves, start, reset_at);
            new_move = first_move(request_1_moves, start, reset_at);
            busy_gap = nearest_move(busy_0_moves, new_move);
            period = 2.0 * CLK_B_HALF;
          end else begin
            old_move = first_move(request_1_moves, start, reset_at);
            new_move = first_move(request_0_moves, start, reset_at);
            busy_gap = nearest_move(busy_1_moves, new_move);
            period = 2.0 * clk_a_half;
          end
          if (old_move != start)
            crossing_fault($sformatf("the old side's request moved %.3f ns after the select in %s, not with it",
                                     old_move - start, name));
          if (new_move - start < period)
            crossing_fault($sformatf("request_%0d moved %.3f ns after the select in %s, within one clk_%s cycle",
                                     select_values[index] ? 1 : 0, new_move - start, name, select_values[index] ? "b" : "a"));
          if (busy_gap != 0.0)
            crossing_fault($sformatf("request_%0d moved %.3f ns after the select in %s, not with the fall of busy_%0d",
                                     select_values[index] ? 1 : 0, new_move - start, name, select_values[index] ? 0 : 1));
        end
      end

      gap_0 = nearest_move(busy_1_moves, start);
      gap_1 = nearest_move(busy_0_moves, start);
      closest_0 = (gap_0 < closest_0) ? gap_0 : closest_0;
      closest_1 = (gap_1 < closest_1) ? gap_1 : closest_1;
      if (gap_0 < 2.0 * clk_a_half)
        crossing_fault($sformatf("busy_1 moved %.3f ns from the select in %s, within one clk_a cycle at u_sync_0", gap_0,
                                 name));
      if (gap_1 < 2.0 * CLK_B_HALF)
        crossing_fault($sformatf("busy_0 moved %.3f ns from the select in %s, within one clk_b cycle at u_sync_1", gap_1,
                                 name));
    end
  endtask

  // relock by kind of switch: to rate A, to rate B, withdrawn
  longint relock_from_ack[3] = '{0, 0, 0};
  longint relock_from_select[3] = '{0, 0, 0};
  longint request_to_ack[3] = '{0, 0, 0};
  int kind_switches[3] = '{0, 0, 0};

  initial begin
    longint cycles;
    longint switched;
    longint last_select;
    longint from_ack;
    longint span;
    longint span_limit;
    bit locked;
    bit done;
    int kind;
    int failures;
    int resets;

    failures = 0;
    resets = 4;
    repeat (20) @(posedge clk_b);
    rst_n = 1'b1;
    repeat (40) @(posedge clk_b);
    stream_on = 1'b1;
    wait_for_lock(core_cycles, FIRST_LOCK_LIMIT, cycles, locked);
    $display("first lock after %0d cycles", cycles);
    if (!locked) begin
      $error("RATE FAIL: seed %0d, no lock after reset within %0d cycles: sb_lock %b", seed, FIRST_LOCK_LIMIT, sb_lock);
      $finish;
    end
    watch_handshake = 1'b1;

    // every fourth request is withdrawn during its switch, which makes a second switch back
    for (int switch_index = 0; switch_index < switches; switch_index++) begin
      int pause;
      int earlier;
      int back;
      bit twice;
      pause = draw.range(0, 1500);
      twice = switch_index % 4 == 3;
      repeat (pause) @(posedge dut.clk_core);
      #(draw.between(0.0, 2.0 * CLK_B_HALF));
      earlier = ack_changes;
      sb_rate_sel = ~sb_rate_sel;
      switched = core_cycles;
      last_select = switched;
      expect_ready_fall(switched);
      if (twice) begin
        back = draw.range(0, 60);
        repeat (back) @(posedge clk_a or posedge clk_b);
        sb_rate_sel = ~sb_rate_sel;
        last_select = core_cycles;
      end
      wait_for_switches(earlier, twice ? 2 : 1, done);
      if (!done) begin
        $display("FAIL switch %0d: sb_rate_ack changed %0d times, s_axis_tready %b", switch_index, ack_changes - earlier,
                 s_axis_tready);
        failures++;
      end
      if (sb_lock !== 8'h00) begin
        $display("FAIL switch %0d: the locks did not fall at the change of sb_rate_ack: sb_lock %b", switch_index, sb_lock);
        failures++;
      end
      wait_for_lock(last_select, RELOCK_LIMIT, cycles, locked);
      from_ack = core_cycles - ack_change;
      span = ack_change - switched;
      span_limit = twice ? WITHDRAWN_TO_ACK : REQUEST_TO_ACK;
      $display("switch %0d to rate %s after %0d cycles%s: sb_rate_ack %b %0d cycles after sb_rate_sel, every lane in lock %0d cycles after the last change of sb_rate_sel, %0d after the ack",
               switch_index, sb_rate_sel ? "B" : "A", pause, twice ? $sformatf(", withdrawn after %0d edges", back) : "",
               sb_rate_ack, span, cycles, from_ack);
      if (!locked || cycles > RELOCK_LIMIT) begin
        $display("FAIL switch %0d: lanes not in lock %0d cycles after the last change of sb_rate_sel, limit %0d: sb_lock %b",
                 switch_index, cycles, RELOCK_LIMIT, sb_lock);
        failures++;
      end
      if (span > span_limit) begin
        $display("FAIL switch %0d: sb_rate_ack changed %0d cycles after the first change of sb_rate_sel, at most %0d expected",
                 switch_index, span, span_limit);
        failures++;
      end
      if (sb_rate_ack !== sb_rate_sel) begin
        $display("FAIL switch %0d: sb_rate_ack %b after relock, sb_rate_sel %b", switch_index, sb_rate_ack, sb_rate_sel);
        failures++;
      end
      kind = twice ? 2 : int'(sb_rate_sel);
      kind_switches[kind]++;
      relock_from_select[kind] = (cycles > relock_from_select[kind]) ? cycles : relock_from_select[kind];
      relock_from_ack[kind] = (from_ack > relock_from_ack[kind]) ? from_ack : relock_from_ack[kind];
      request_to_ack[kind] = (span > request_to_ack[kind]) ? span : request_to_ack[kind];
    end

    // rst_n during a switch wins, and clk_core starts again on the clock that sb_rate_sel selects
    for (int reset_index = 0; reset_index < resets; reset_index++) begin
      realtime start;
      repeat (draw.range(100, 400)) @(posedge dut.clk_core);
      sb_rate_sel = ~sb_rate_sel;
      repeat (draw.range(2, 60)) @(posedge clk_a or posedge clk_b);
      watch_handshake = 1'b0;
      muted = 1'b0;
      select_change = -1;
      rst_n = 1'b0;
      repeat (20) @(posedge clk_b);
      if (reset_index % 2 == 1)
        sb_rate_sel = ~sb_rate_sel;
      #(draw.between(0.0, 2.0 * CLK_B_HALF));
      rst_n = 1'b1;
      @(posedge dut.clk_core);
      start = sb_rate_sel ? b_rise : a_rise;
      if ($realtime != start) begin
        $display("FAIL reset %0d: clk_core started at %.3f ns, not on a rising edge of clk_%s", reset_index, $realtime,
                 sb_rate_sel ? "b" : "a");
        failures++;
      end
      wait_for_lock(core_cycles, FIRST_LOCK_LIMIT, cycles, locked);
      $display("reset %0d during a switch, released at rate %s: sb_rate_ack %b, every lane in lock %0d cycles after the release",
               reset_index, sb_rate_sel ? "B" : "A", sb_rate_ack, cycles);
      if (!locked || sb_rate_ack !== sb_rate_sel) begin
        $display("FAIL reset %0d: sb_lock %b, sb_rate_ack %b, sb_rate_sel %b", reset_index, sb_lock, sb_rate_ack,
                 sb_rate_sel);
        failures++;
      end
      watch_handshake = 1'b1;
    end

    $display("relock_cycles %0d from the last change of sb_rate_sel (to A %0d, to B %0d, withdrawn %0d), limit %0d",
             relock_from_select.max()[0], relock_from_select[0], relock_from_select[1], relock_from_select[2],
             RELOCK_LIMIT);
    $display("relock from the change of sb_rate_ack %0d (to A %0d, to B %0d, withdrawn %0d)", relock_from_ack.max()[0],
             relock_from_ack[0], relock_from_ack[1], relock_from_ack[2]);
    $display("request to sb_rate_ack at most %0d cycles (to A %0d, to B %0d, withdrawn %0d), limits %0d and %0d withdrawn",
             request_to_ack.max()[0], request_to_ack[0], request_to_ack[1], request_to_ack[2], REQUEST_TO_ACK,
             WITHDRAWN_TO_ACK);
    $display("handshake faults over the switches: %0d in %0d changes of sb_rate_ack", handshake_faults, ack_changes);
    $display("shortest clk_core phases: high %.3f ps, low %.3f ps, limit %.3f ps (clk_a's own); %0d short or unknown",
             real'(shortest_high) / 1000.0, real'(shortest_low) / 1000.0, real'(shortest_fs) / 1000.0, short_phases);
    $display("rate_b_enable: %0d rises and %0d falls at a clk_b edge (%0d more in reset) checked at u_gate_1, %0d clk_b pulses out of place",
             openings, closings, reset_closings, gate_faults);
    if (early_ack)
      $display("rate_b_enable taken early at %0d of %0d falls: sb_rate_ack fell at the next clk_core edge after %0d, a reset came first after %0d, %0d faults",
               early_captures, closings, early_acks, early_resets, early_faults);
    if (drain_start >= 0)
      drain_fault($sformatf("the mux select had not changed %0d clk_core edges after s_axis_tready fell",
                            core_cycles - drain_start));
    if (drains == 0)
      $error("FAIL drain: no switch was measured from the fall of s_axis_tready to the new select");
    else if (drain_faults == 0)
      $display("drain: %0d switches (%0d with sb_rate_sel already back), every one %0d clk_core edges", drains,
               drains_withdrawn, DRAIN_CYCLES);
    else
      $error("FAIL drain: %0d switches (%0d with sb_rate_sel already back), %0d to %0d clk_core edges, not %0d: %0d faults",
               drains, drains_withdrawn, shortest_drain, longest_drain, DRAIN_CYCLES, drain_faults);

    check_crossing();
    if (crossing_switches == 0 || crossing_to_b == 0 || crossing_to_b == crossing_switches)
      crossing_fault("the select did not move both ways outside reset");
    $display("crossing: %0d switches of the select (%0d to B, %0d to A, %0d more cut by rst_n); busy_1 at least %.3f ns (%.2f clk_a cycles) from the select at u_sync_0, busy_0 at least %.3f ns (%.2f clk_b cycles) at u_sync_1; %0d faults",
             crossing_switches, crossing_to_b, crossing_switches - crossing_to_b, crossing_cut, closest_0,
             closest_0 / (2.0 * clk_a_half), closest_1, closest_1 / (2.0 * CLK_B_HALF), crossing_faults);
    if (kind_switches[0] == 0 || kind_switches[1] == 0)
      $display("FAIL no switch to rate %s", kind_switches[0] == 0 ? "A" : "B");

    if (short_phases != 0 || handshake_faults != 0)
      failures++;
    if (drains == 0 || drain_faults != 0)
      failures++;
    if (gate_faults != 0 || openings == 0 || closings == 0)
      failures++;
    if (early_ack && (early_captures == 0 || early_faults != 0))
      failures++;
    if (crossing_faults != 0 || kind_switches[0] == 0 || kind_switches[1] == 0)
      failures++;
    if (failures != 0)
      $error("RATE FAIL: seed %0d, %0d faults over %0d switches", seed, failures, switches);
    else
      $display("RATE PASS: seed %0d, %0d switches and %0d resets%s", seed, switches, resets,
               early_ack ? ", rate_b_enable taken early" : "");
    $finish;
  end

endmodule
