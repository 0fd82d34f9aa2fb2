module tr_kalman
  import suhail_tr_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic clear,

  input  logic sum_valid,
  input  logic signed [ERROR_BITS+2:0] error_sum,
  input  logic [LANES-1:0][ERROR_BITS-1:0] lane_error,
  input  logic [LANES-1:0] lane_active,

  input  logic [15:0] gain_theta,
  input  logic [15:0] gain_omega,
  input  logic [15:0] gain_coupling,
  input  logic [LANES-1:0][15:0] gain_sigma,
  input  logic [11:0] hysteresis,
  input  logic [LANES-1:0] lane_ready,

  output logic [LANES-1:0] ph_valid,
  output logic [LANES-1:0][PHASE_BITS-1:0] ph_phase,
  output logic [PHASE_BITS-1:0] ph_freq,
  output logic [LANES-1:0][1:0] ph_slip,

  output logic decision_valid,
  output logic [1:0] common_slip,
  output logic [LANES-1:0][1:0] lane_change,
  output logic [LANES-1:0][1:0] lane_send,
  output logic busy,

  output logic [PHASE_BITS-1:0] theta,
  output logic [PHASE_BITS-1:0] omega,
  output logic [LANES-1:0][PHASE_BITS-1:0] sigma,
  output logic [15:0] common_repeats,
  output logic [15:0] common_skips
);

  localparam int SUM_BITS = ERROR_BITS + 3;
  localparam int GAIN_SHIFT = 12;
  localparam int SUM_CORRECTION = SUM_BITS + 16 - GAIN_SHIFT;
  localparam int ERROR_CORRECTION = ERROR_BITS + 16 - GAIN_SHIFT;
  localparam int WIDE = PHASE_BITS + 9;
  localparam logic [1:0] SLIP_NONE = 2'b00;
  localparam logic [1:0] SLIP_REPEAT = 2'b01;
  localparam logic [1:0] SLIP_SKIP = 2'b10;

  localparam logic signed [WIDE-1:0] PHASE_MAX = WIDE'((1 << (PHASE_BITS-1)) - 1);
  localparam logic signed [WIDE-1:0] PHASE_MIN = -WIDE'(1 << (PHASE_BITS-1));

  function automatic logic [PHASE_BITS-1:0] saturate(input logic signed [WIDE-1:0] value);
    if (value > PHASE_MAX) begin
      return PHASE_MAX[PHASE_BITS-1:0];
    end else if (value < PHASE_MIN) begin
      return PHASE_MIN[PHASE_BITS-1:0];
    end else begin
      return value[PHASE_BITS-1:0];
    end
  endfunction

  logic valid_3;
  logic valid_4;
  logic valid_5;
  logic valid_6;
  logic [LANES-1:0] active_3;
  logic [LANES-1:0] active_4;
  logic [LANES-1:0] active_5;

  // stage 3: gains times the low part of each sum
  localparam int SUM_LOW = 14;
  localparam int ERROR_LOW = 12;

  logic signed [SUM_BITS-SUM_LOW-1:0] sum_high;
  logic signed [SUM_LOW+16:0] theta_low;
  logic signed [SUM_LOW+16:0] omega_low;
  logic signed [SUM_LOW+16:0] coupling_low;
  logic [LANES-1:0][ERROR_BITS-ERROR_LOW-1:0] error_high;
  logic signed [ERROR_LOW+16:0] sigma_low [LANES];

  always_ff @(posedge clock) begin
    sum_high <= error_sum[SUM_BITS-1:SUM_LOW];
    theta_low <= $signed(gain_theta) * $signed({1'b0, error_sum[SUM_LOW-1:0]});
    omega_low <= $signed(gain_omega) * $signed({1'b0, error_sum[SUM_LOW-1:0]});
    coupling_low <= $signed(gain_coupling) * $signed({1'b0, error_sum[SUM_LOW-1:0]});
    for (int lane = 0; lane < LANES; lane++) begin
      error_high[lane] <= lane_error[lane][ERROR_BITS-1:ERROR_LOW];
      sigma_low[lane] <= $signed(gain_sigma[lane]) * $signed({1'b0, lane_error[lane][ERROR_LOW-1:0]});
    end
  end

  // stage 4: times the high part, products shifted down
  logic signed [SUM_BITS+15:0] theta_product;
  logic signed [SUM_BITS+15:0] omega_product;
  logic signed [SUM_BITS+15:0] coupling_product;
  logic signed [ERROR_BITS+15:0] sigma_product [LANES];
  logic signed [SUM_CORRECTION-1:0] theta_correction;
  logic signed [SUM_CORRECTION-1:0] omega_correction;
  logic signed [SUM_CORRECTION-1:0] coupling_correction;
  logic [LANES-1:0][ERROR_CORRECTION-1:0] sigma_correction;

  always_comb begin
    theta_product = ((SUM_BITS+16)'($signed(gain_theta) * sum_high) <<< SUM_LOW) + (SUM_BITS+16)'(theta_low);
    omega_product = ((SUM_BITS+16)'($signed(gain_omega) * sum_high) <<< SUM_LOW) + (SUM_BITS+16)'(omega_low);
    coupling_product = ((SUM_BITS+16)'($signed(gain_coupling) * sum_high) <<< SUM_LOW) + (SUM_BITS+16)'(coupling_low);
    for (int lane = 0; lane < LANES; lane++) begin
      sigma_product[lane] = ((ERROR_BITS+16)'($signed(gain_sigma[lane]) * $signed(error_high[lane])) <<< ERROR_LOW) + (ERROR_BITS+16)'(sigma_low[lane]);
    end
  end

  always_ff @(posedge clock) begin
    theta_correction <= theta_product[SUM_BITS+15:GAIN_SHIFT];
    omega_correction <= omega_product[SUM_BITS+15:GAIN_SHIFT];
    coupling_correction <= coupling_product[SUM_BITS+15:GAIN_SHIFT];
    for (int lane = 0; lane < LANES; lane++) begin
      sigma_correction[lane] <= sigma_product[lane][ERROR_BITS+15:GAIN_SHIFT];
    end
  end

  // stage 5: state update
  logic signed [WIDE-1:0] theta_next;
  logic signed [WIDE-1:0] omega_next;
  logic signed [WIDE-1:0] sigma_next [LANES];

  always_comb begin
    theta_next = WIDE'($signed(theta)) + WIDE'($signed(omega) >>> 2) - WIDE'(theta_correction);
    omega_next = WIDE'($signed(omega)) - WIDE'(omega_correction);
    for (int lane = 0; lane < LANES; lane++) begin
      sigma_next[lane] = WIDE'($signed(sigma[lane])) - WIDE'($signed(sigma_correction[lane])) + WIDE'(coupling_correction);
    end
  end

  // stage 6: slips against one sample plus hysteresis
  logic signed [PHASE_BITS-1:0] threshold;
  logic common_repeat;
  logic common_skip;
  logic [1:0] common_decision;
  logic [LANES-1:0][1:0] lane_wish;
  logic [LANES-1:0][1:0] change_decision;
  logic [LANES-1:0][1:0] send_decision;

  assign threshold = {4'b0001, hysteresis, 8'h00};
  assign common_repeat = $signed(theta) > threshold;
  assign common_skip = $signed(theta) < -threshold;

  always_comb begin
    common_decision = SLIP_NONE;
    if (common_repeat) begin
      common_decision = SLIP_REPEAT;
    end else if (common_skip) begin
      common_decision = SLIP_SKIP;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_wish[lane] = SLIP_NONE;
      if (active_5[lane] && $signed(sigma[lane]) > threshold) begin
        lane_wish[lane] = SLIP_REPEAT;
      end else if (active_5[lane] && $signed(sigma[lane]) < -threshold) begin
        lane_wish[lane] = SLIP_SKIP;
      end
      // a lane slip that goes the common way waits one update; one against it cancels
      if (common_decision == SLIP_NONE) begin
        change_decision[lane] = lane_wish[lane];
        send_decision[lane] = lane_wish[lane];
      end else if (lane_wish[lane] == SLIP_NONE || lane_wish[lane] == common_decision) begin
        change_decision[lane] = SLIP_NONE;
        send_decision[lane] = common_decision;
      end else begin
        change_decision[lane] = lane_wish[lane];
        send_decision[lane] = SLIP_NONE;
      end
    end
  end

  // state registers
  always_ff @(posedge clock) begin
    if (!reset_n || clear) begin
      theta <= '0;
      omega <= '0;
      sigma <= '0;
    end else if (valid_4) begin
      theta <= saturate(theta_next);
      omega <= saturate(omega_next);
      for (int lane = 0; lane < LANES; lane++) begin
        if (active_4[lane]) begin
          sigma[lane] <= saturate(sigma_next[lane]);
        end
      end
    end else if (valid_5) begin
      if (common_decision == SLIP_REPEAT) begin
        theta <= theta - PHASE_BITS'(2 << 20);
      end else if (common_decision == SLIP_SKIP) begin
        theta <= theta + PHASE_BITS'(2 << 20);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (change_decision[lane] == SLIP_REPEAT) begin
          sigma[lane] <= sigma[lane] - PHASE_BITS'(2 << 20);
        end else if (change_decision[lane] == SLIP_SKIP) begin
          sigma[lane] <= sigma[lane] + PHASE_BITS'(2 << 20);
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      active_3 <= '0;
      active_4 <= '0;
      active_5 <= '0;
      common_slip <= SLIP_NONE;
      lane_change <= '0;
      lane_send <= '0;
      common_repeats <= '0;
      common_skips <= '0;
    end else begin
      valid_3 <= sum_valid & ~clear;
      valid_4 <= valid_3 & ~clear;
      valid_5 <= valid_4 & ~clear;
      valid_6 <= valid_5;
      active_3 <= lane_active;
      active_4 <= active_3;
      active_5 <= active_4;
      if (valid_5) begin
        common_slip <= common_decision;
        lane_change <= change_decision;
        lane_send <= send_decision;
        if (common_decision == SLIP_REPEAT) begin
          common_repeats <= common_repeats + 16'd1;
        end
        if (common_decision == SLIP_SKIP) begin
          common_skips <= common_skips + 16'd1;
        end
      end
    end
  end

  assign decision_valid = valid_6;

  // stage 7: registers to the lanes, from the state after the slips
  logic signed [WIDE-1:0] phase_out [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      phase_out[lane] = WIDE'($signed(theta)) + WIDE'($signed(sigma[lane]));
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ph_valid <= '0;
      ph_slip <= '0;
    end else begin
      ph_valid <= {LANES{valid_6}} & lane_ready;
      ph_slip <= valid_6 ? lane_send : '0;
    end
  end

  always_ff @(posedge clock) begin
    ph_freq <= omega;
    for (int lane = 0; lane < LANES; lane++) begin
      ph_phase[lane] <= saturate(phase_out[lane]);
    end
  end

  assign busy = valid_3 | valid_4 | valid_5 | valid_6 | (|ph_valid);

endmodule
