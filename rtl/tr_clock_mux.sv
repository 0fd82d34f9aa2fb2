module tr_clock_mux (
  input  logic clock_0,
  input  logic clock_1,
  input  logic reset_0_n,
  input  logic reset_1_n,
  input  logic clear_0,
  input  logic clear_1,
  input  logic select,
  output logic clock_out,
  output logic enable_1
);

  logic side_reset_0_n;
  logic side_reset_1_n;
  logic request_0;
  logic request_1;
  logic enable_0;
  logic hold_0;
  logic hold_1;
  logic busy_0;
  logic busy_1;
  logic gated_0;
  logic gated_1;

  assign side_reset_0_n = reset_0_n & ~clear_0;
  assign side_reset_1_n = reset_1_n & ~clear_1;

  // A side opens only once the other side has been shut for a full cycle of its own clock. The
  // select must then stay put for a few cycles of the slower clock, as a rate select does.
  assign request_0 = ~select & ~busy_1;
  assign request_1 = select & ~busy_0;

  tr_sync u_sync_0 (
    .clock(clock_0),
    .reset_n(side_reset_0_n),
    .data_in(request_0),
    .data_out(enable_0)
  );

  tr_sync u_sync_1 (
    .clock(clock_1),
    .reset_n(side_reset_1_n),
    .data_in(request_1),
    .data_out(enable_1)
  );

  // shut report
  always_ff @(posedge clock_0 or negedge side_reset_0_n) begin
    if (!side_reset_0_n) begin
      hold_0 <= 1'b0;
    end else begin
      hold_0 <= enable_0;
    end
  end

  always_ff @(posedge clock_1 or negedge side_reset_1_n) begin
    if (!side_reset_1_n) begin
      hold_1 <= 1'b0;
    end else begin
      hold_1 <= enable_1;
    end
  end

  assign busy_0 = enable_0 | hold_0;
  assign busy_1 = enable_1 | hold_1;

  // gates and join
  tr_clock_gate u_gate_0 (
    .clock(clock_0),
    .enable(enable_0),
    .test_enable(1'b0),
    .gated_clock(gated_0)
  );

  tr_clock_gate u_gate_1 (
    .clock(clock_1),
    .enable(enable_1),
    .test_enable(1'b0),
    .gated_clock(gated_1)
  );

  OR2x2_ASAP7_75t_L u_join (
    .A(gated_0),
    .B(gated_1),
    .Y(clock_out)
  );

endmodule
