module tr_restart
  import suhail_tr_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  input  logic [LANES-1:0] lane_enable,
  input  logic [LANES-1:0] lane_reset,
  input  logic rate,
  input  logic quiet,
  input  logic sample_valid,
  input  logic [LANES-1:0][INDEX_BITS-1:0] restart_index,

  input  logic lock_valid,
  input  logic [LANES-1:0][ERROR_BITS-1:0] lane_error,
  input  logic [LANES-1:0] lane_active,
  input  logic [15:0] lock_threshold,
  input  logic [3:0] lock_count,

  output logic rate_change,
  output logic [LANES-1:0] lane_rst_n,
  output logic [LANES-1:0] lane_clock_enable,
  output logic [LANES-1:0] ix_load,
  output logic [LANES-1:0][INDEX_BITS-1:0] ix_value,
  output logic [LANES-1:0] lane_ready,
  output logic [LANES-1:0] in_reduction,
  output logic [LANES-1:0] restarting,
  output logic [LANES-1:0] restart_busy,
  output logic [LANES-1:0] lock
);

  typedef enum logic [1:0] {
    LANE_OFF,
    LANE_WAIT,
    LANE_FILL,
    LANE_RUN
  } lane_state_t;

  logic [2:0] startup;
  logic rate_seen;
  logic [LANES-1:0] lane_held;
  logic [LANES-1:0] lane_on;
  lane_state_t [LANES-1:0] state;
  logic [LANES-1:0][1:0] on_count;
  logic [LANES-1:0][7:0] fill_count;
  logic [LANES-1:0][3:0] good_count;
  logic [LANES-1:0][3:0] bad_count;
  logic [LANES-1:0] start_load;

  // lanes stay in reset a few cycles past the core so their synchronous reset sees clock edges
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      startup <= '0;
    end else if (startup != 3'd7) begin
      startup <= startup + 3'd1;
    end
  end

  // rate change
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rate_seen <= 1'b0;
      rate_change <= 1'b0;
    end else begin
      rate_seen <= rate;
      rate_change <= rate ^ rate_seen;
    end
  end

  // lane reset and clock gate enables
  assign lane_held = lane_reset | {LANES{startup != 3'd7}};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lane_rst_n <= '0;
      lane_clock_enable <= '1;
    end else begin
      lane_rst_n <= ~lane_held;
      lane_clock_enable <= lane_enable | lane_held;
    end
  end

  assign lane_on = lane_rst_n & lane_clock_enable & lane_enable & ~lane_held;

  // restart sequence
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      start_load[lane] = (state[lane] == LANE_WAIT) & quiet & sample_valid;
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n || !lane_on[lane]) begin
        state[lane] <= LANE_OFF;
        on_count[lane] <= '0;
        fill_count[lane] <= '0;
      end else begin
        if (on_count[lane] != 2'd3) begin
          on_count[lane] <= on_count[lane] + 2'd1;
        end
        case (state[lane])
          LANE_OFF: begin
            if (on_count[lane] == 2'd3) begin
              state[lane] <= LANE_WAIT;
            end
          end
          LANE_WAIT: begin
            if (start_load[lane]) begin
              state[lane] <= LANE_FILL;
              fill_count[lane] <= '0;
            end
          end
          LANE_FILL: begin
            if (rate_change) begin
              state[lane] <= LANE_WAIT;
            end else if (sample_valid) begin
              fill_count[lane] <= fill_count[lane] + 8'd1;
              if (fill_count[lane] == 8'd255) begin
                state[lane] <= LANE_RUN;
              end
            end
          end
          default: begin
            if (rate_change) begin
              state[lane] <= LANE_WAIT;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ix_load <= '0;
    end else begin
      ix_load <= start_load;
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (start_load[lane]) begin
        ix_value[lane] <= restart_index[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ready[lane] = lane_on[lane] & (on_count[lane] == 2'd3);
      in_reduction[lane] = state[lane] == LANE_RUN;
      restarting[lane] = state[lane] != LANE_RUN;
      restart_busy[lane] = (state[lane] == LANE_WAIT) | (state[lane] == LANE_FILL);
    end
  end

  // lock on the detector magnitude
  logic [LANES-1:0][ERROR_BITS-1:0] magnitude;
  logic [LANES-1:0] quiet_error;
  logic [LANES-1:0][3:0] good_next;
  logic [LANES-1:0][3:0] bad_next;
  logic [3:0] dumps_needed;

  assign dumps_needed = (lock_count == 4'd0) ? 4'd1 : lock_count;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      magnitude[lane] = lane_error[lane][ERROR_BITS-1] ? -lane_error[lane] : lane_error[lane];
      quiet_error[lane] = magnitude[lane] < {{(ERROR_BITS-16){1'b0}}, lock_threshold};
      good_next[lane] = quiet_error[lane] ? ((good_count[lane] == 4'hF) ? 4'hF : good_count[lane] + 4'd1) : 4'd0;
      bad_next[lane] = quiet_error[lane] ? 4'd0 : ((bad_count[lane] == 4'hF) ? 4'hF : bad_count[lane] + 4'd1);
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n || state[lane] != LANE_RUN || rate_change) begin
        lock[lane] <= 1'b0;
        good_count[lane] <= '0;
        bad_count[lane] <= '0;
      end else if (lock_valid && lane_active[lane]) begin
        good_count[lane] <= good_next[lane];
        bad_count[lane] <= bad_next[lane];
        if (!lock[lane] && good_next[lane] >= dumps_needed) begin
          lock[lane] <= 1'b1;
        end else if (lock[lane] && bad_next[lane] >= dumps_needed) begin
          lock[lane] <= 1'b0;
        end
      end
    end
  end

endmodule
