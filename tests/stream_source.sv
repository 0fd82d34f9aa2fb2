`timescale 1ns/1ps

module stream_source
  import tr_signal_pkg::*;
#(
  parameter longint unsigned SEED = 1,
  parameter real STEP = 56.0,
  parameter real ROLL_OFF = 0.25,
  parameter real MAX_OFFSET = 0.35,
  parameter real MAX_PPM = 50.0
) (
  input  logic         clk,
  input  logic         enable,
  output logic [511:0] tdata,
  output logic         tvalid,
  output logic         tuser,
  output logic         tlast
);

  tr_lane_source lanes [8];
  longint symbol = 0;

  initial begin
    tr_random draw;
    draw = new(SEED);
    tr_pulse::build(ROLL_OFF, 8, 512);
    for (int lane = 0; lane < 8; lane++)
      lanes[lane] = new(SEED, lane, 1'b0, STEP, 2.0 * (1.0 + draw.between(-MAX_PPM, MAX_PPM) * 1.0e-6),
                        draw.between(-MAX_OFFSET, MAX_OFFSET));
    tdata = '0;
    tvalid = 1'b0;
    tuser = 1'b0;
    tlast = 1'b0;
  end

  always @(posedge clk) begin
    tuser <= 1'b0;
    tlast <= 1'b0;
    tvalid <= enable;
    if (enable) begin
      logic [511:0] word;
      for (int lane = 0; lane < 8; lane++) begin
        real x_i [2];
        real x_q [2];
        real y_i [2];
        real y_q [2];
        for (int half = 0; half < 2; half++)
          lanes[lane].sample(real'(2 * symbol + half), x_i[half], x_q[half], y_i[half], y_q[half]);
        // sample j of a lane: X even, X odd, Y even, Y odd
        word[16 * (lane + 0) +: 16] = {quantize(x_q[0]), quantize(x_i[0])};
        word[16 * (lane + 8) +: 16] = {quantize(x_q[1]), quantize(x_i[1])};
        word[16 * (lane + 16) +: 16] = {quantize(y_q[0]), quantize(y_i[0])};
        word[16 * (lane + 24) +: 16] = {quantize(y_q[1]), quantize(y_i[1])};
      end
      tdata <= word;
      symbol <= symbol + 1;
    end
  end

endmodule
