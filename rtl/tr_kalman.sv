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
  input  logic common_hold,
  input  logic [LANES-1:0] lane_hold,

  output logic [LANES-1:0] ph_valid,
  output logic [LANES-1:0][PHASE_BITS-1:0] ph_phase,
  output logic [PHASE_BITS-1:0] ph_freq,
  output logic [LANES-1:0][1:0] ph_slip,

  output logic decision_valid,
  output logic [1:0] common_slip,
  output logic [LANES-1:0][1:0] lane_change,
  output logic [LANES-1:0][1:0] lane_send,
  output logic busy,
  output logic acquiring,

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
  localparam logic [1:0] SLIP_SCHEDULE = 2'b11;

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

  // the gains are taken once per update, so a write between the two stages cannot mix them
  logic [15:0] theta_gain;
  logic [15:0] omega_gain;
  logic [15:0] coupling_gain;
  logic [LANES-1:0][15:0] sigma_gain;

  always_ff @(posedge clock) begin
    sum_high <= error_sum[SUM_BITS-1:SUM_LOW];
    theta_gain <= gain_theta;
    omega_gain <= gain_omega;
    coupling_gain <= gain_coupling;
    sigma_gain <= gain_sigma;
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
    theta_product = ((SUM_BITS+16)'($signed(theta_gain) * sum_high) <<< SUM_LOW) + (SUM_BITS+16)'(theta_low);
    omega_product = ((SUM_BITS+16)'($signed(omega_gain) * sum_high) <<< SUM_LOW) + (SUM_BITS+16)'(omega_low);
    coupling_product = ((SUM_BITS+16)'($signed(coupling_gain) * sum_high) <<< SUM_LOW) + (SUM_BITS+16)'(coupling_low);
    for (int lane = 0; lane < LANES; lane++) begin
      sigma_product[lane] = ((ERROR_BITS+16)'($signed(sigma_gain[lane]) * $signed(error_high[lane])) <<< ERROR_LOW) + (ERROR_BITS+16)'(sigma_low[lane]);
    end
  end

  logic sum_negative;
  logic signed [SUM_BITS-1:0] sum_3;
  logic signed [SUM_BITS-1:0] sum_4;

  always_ff @(posedge clock) begin
    sum_3 <= error_sum;
    sum_4 <= sum_3;
  end

  always_ff @(posedge clock) begin
    sum_negative <= sum_high[SUM_BITS-SUM_LOW-1];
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
  // no common slip while a scheduled skip is still on its way through the lanes
  assign common_repeat = !common_hold && $signed(theta) > threshold;
  assign common_skip = !common_hold && $signed(theta) < -threshold;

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
      end else if (active_5[lane] && !lane_hold[lane] && $signed(sigma[lane]) < -threshold) begin
        lane_wish[lane] = SLIP_SKIP;
      end
      // a lane slip that goes the common way waits one update; one against it cancels
      if (common_decision == SLIP_NONE) begin
        change_decision[lane] = lane_wish[lane];
        send_decision[lane] = lane_wish[lane];
      end else if (lane_wish[lane] == SLIP_NONE || lane_wish[lane] == common_decision) begin
        change_decision[lane] = SLIP_NONE;
        send_decision[lane] = (common_decision == SLIP_SKIP) ? SLIP_SCHEDULE : common_decision;
      end else begin
        change_decision[lane] = lane_wish[lane];
        send_decision[lane] = SLIP_NONE;
      end
    end
  end

  // After the core reset and a rate change the skew loops wait while the common phase and frequency
  // settle, so that every lane settles on the symbol nearest the common phase and not on the one
  // nearest 0. The frequency also waits through the probe, so that it does not chase lanes that are
  // still spread over a symbol, and then follows the drift before a lane far from theta is released.
  localparam int ACQUIRE_UPDATES = 18;
  localparam int ACQUIRE_BITS = $clog2(ACQUIRE_UPDATES + 1);

  // The hold opens with a probe of eight updates, in which theta holds but for one step. The first
  // three send the lanes theta plus half a sample, so the sums of the third and fourth, taken wholly a
  // quarter symbol late, read the common detector's cosine part at theta. The sums of the sixth and
  // seventh, taken wholly at theta again, read its sine part. Together they place the lanes' common
  // timing to the nearest quarter sample, and theta steps there in the seventh update, a whole sample
  // towards 0. The fifth and eighth sums are partly from another phase and are dropped.
  localparam int PROBE_UPDATES = 8;
  localparam int PROBE_BITS = SUM_BITS + 1;
  localparam int BOUND_BITS = SUM_BITS + 3;
  localparam logic [PHASE_BITS-1:0] QUARTER_SYMBOL = PHASE_BITS'(1 << 19);
  localparam logic signed [WIDE-1:0] QUARTER_SAMPLE = WIDE'(1 << 18);
  localparam logic signed [WIDE-1:0] ONE_SAMPLE = WIDE'(1 << 20);

  logic [ACQUIRE_BITS-1:0] acquire_left;
  logic probing;
  logic probe_sent;
  logic probe_update;
  logic [ACQUIRE_BITS-1:0] probe_count;

  // A lane that joins or leaves the reduction during the probe starts the hold again, since the
  // probe's sums would otherwise come from two sets of lanes.
  logic [LANES-1:0] probe_lanes;
  logic probe_restart;

  always_ff @(posedge clock) begin
    if (!reset_n || clear) begin
      acquire_left <= ACQUIRE_BITS'(ACQUIRE_UPDATES);
    end else if (probe_restart) begin
      acquire_left <= ACQUIRE_BITS'(ACQUIRE_UPDATES);
    end else if (valid_4 && (|active_4) && acquire_left != ACQUIRE_BITS'(0)) begin
      acquire_left <= acquire_left - ACQUIRE_BITS'(1);
    end
  end

  always_ff @(posedge clock) begin
    if (probe_update) begin
      probe_lanes <= active_4;
    end
  end

  assign acquiring = acquire_left != ACQUIRE_BITS'(0);
  assign probing = acquire_left > ACQUIRE_BITS'(ACQUIRE_UPDATES - PROBE_UPDATES);
  assign probe_update = valid_4 && (|active_4) && probing;
  assign probe_count = ACQUIRE_BITS'(ACQUIRE_UPDATES + 1) - acquire_left;
  assign probe_restart = probe_update && probe_count != ACQUIRE_BITS'(1) && active_4 != probe_lanes;
  assign probe_sent = acquire_left > ACQUIRE_BITS'(ACQUIRE_UPDATES - 4)
      && acquire_left < ACQUIRE_BITS'(ACQUIRE_UPDATES);

  // cosine sum of the third and fourth updates, sine sum of the sixth and seventh
  logic signed [PROBE_BITS-1:0] cosine;
  logic signed [PROBE_BITS-1:0] sine;

  always_ff @(posedge clock) begin
    if (probe_update) begin
      case (probe_count)
        ACQUIRE_BITS'(3): cosine <= PROBE_BITS'(sum_4);
        ACQUIRE_BITS'(4): cosine <= cosine + PROBE_BITS'(sum_4);
        ACQUIRE_BITS'(6): sine <= PROBE_BITS'(sum_4);
        default: ;
      endcase
    end
  end

  // bounds at tan(pi/8) and tan(3 pi/8) of the cosine sum, settled long before the sine sum ends
  logic [PROBE_BITS-1:0] cosine_magnitude;
  logic signed [BOUND_BITS-1:0] low_bound;
  logic signed [BOUND_BITS-1:0] high_bound;

  always_ff @(posedge clock) begin
    cosine_magnitude <= cosine[PROBE_BITS-1] ? PROBE_BITS'(-cosine) : PROBE_BITS'(cosine);
    low_bound <= BOUND_BITS'((cosine_magnitude >> 2) + (cosine_magnitude >> 3) + (cosine_magnitude >> 5)
        + (cosine_magnitude >> 7));
    high_bound <= BOUND_BITS'({cosine_magnitude, 1'b0}) + low_bound;
  end

  // the seventh update's sine sum against the bounds
  logic signed [PROBE_BITS-1:0] sine_total;
  logic signed [BOUND_BITS-1:0] sine_wide;
  logic sine_small;
  logic sine_large;
  logic sine_negative;

  assign sine_wide = BOUND_BITS'(sine_total);

  always_ff @(posedge clock) begin
    sine_total <= sine + PROBE_BITS'(error_sum);
    sine_small <= sine_wide <= low_bound && sine_wide >= -low_bound;
    sine_large <= sine_wide >= high_bound || sine_wide <= -high_bound;
    sine_negative <= sine_total[PROBE_BITS-1];
  end

  // the sine part is that of theta less the common timing, so a negative sum steps theta up
  logic signed [WIDE-1:0] probe_step;

  always_comb begin
    if (sine_small) begin
      probe_step = !cosine[PROBE_BITS-1] ? '0 : theta[PHASE_BITS-1] ? ONE_SAMPLE : -ONE_SAMPLE;
    end else if (sine_large) begin
      probe_step = sine_negative ? 2 * QUARTER_SAMPLE : -2 * QUARTER_SAMPLE;
    end else if (cosine[PROBE_BITS-1]) begin
      probe_step = sine_negative ? 3 * QUARTER_SAMPLE : -3 * QUARTER_SAMPLE;
    end else begin
      probe_step = sine_negative ? QUARTER_SAMPLE : -QUARTER_SAMPLE;
    end
  end

  // State registers. A rate change keeps theta, so the common index runs on through it, and a slip
  // already decided still moves theta, since it still reaches the read index.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      theta <= '0;
      omega <= '0;
      sigma <= '0;
    end else begin
      if (valid_4 && !clear) begin
        if (!probing) begin
          theta <= saturate(theta_next);
        end else if (probe_update && probe_count == ACQUIRE_BITS'(7) && !probe_restart) begin
          theta <= saturate(WIDE'($signed(theta)) + probe_step);
        end
        if (!probing) begin
          omega <= saturate(omega_next);
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (active_4[lane] && !acquiring) begin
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
      if (clear) begin
        omega <= '0;
        sigma <= '0;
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
      phase_out[lane] = WIDE'($signed(theta)) + WIDE'($signed(sigma[lane])) + (probe_sent ? WIDE'(QUARTER_SYMBOL) : '0);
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
