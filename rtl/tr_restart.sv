module tr_restart
  import suhail_tr_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  input  logic control_write,
  input  logic [15:0] control_data,
  input  logic [LANES-1:0] cfg_sent,
  input  logic [LANES-1:0] dump_sent,
  input  logic rate,
  input  logic quiet,
  input  logic sample_valid,
  input  logic [LANES-1:0][INDEX_BITS-1:0] restart_index,

  input  logic lock_valid,
  input  logic acquiring,
  input  logic [LANES-1:0][ERROR_BITS-1:0] lane_error,
  input  logic [LANES-1:0] lane_active,
  input  logic [15:0] lock_threshold,
  input  logic [3:0] lock_count,

  output logic started,
  output logic rate_change,
  output logic [LANES-1:0] lane_rst_n,
  output logic [LANES-1:0] lane_clock_enable,
  output logic [LANES-1:0] index_start,
  output logic [LANES-1:0] ix_load,
  output logic [LANES-1:0][INDEX_BITS-1:0] ix_value,
  output logic [LANES-1:0] lane_ready,
  output logic [LANES-1:0] in_reduction,
  output logic [LANES-1:0] restarting,
  output logic [LANES-1:0] lock,
  output logic [LANES-1:0] lock_loss
);

  typedef enum logic [1:0] {
    LANE_OFF,
    LANE_RESTART,
    LANE_RUN
  } lane_state_t;

  logic [2:0] startup;
  logic rate_seen;
  logic [LANES-1:0] enable;
  logic [LANES-1:0] held;
  logic [LANES-1:0] reset_bits;
  logic [LANES-1:0] reset_next;
  logic startup_hold;
  logic [LANES-1:0] enable_next;
  logic [LANES-1:0] held_next;
  logic [LANES-1:0][2:0] cfg_history;
  logic [LANES-1:0] dump_history;
  logic [LANES-1:0] answer_pending;
  logic [LANES-1:0] reset_owed;
  logic [LANES-1:0] reset_owed_next;
  logic [LANES-1:0] owed_acting;
  logic [LANES-1:0] lane_rst_n_next;
  lane_state_t [LANES-1:0] state;
  logic [LANES-1:0] index_pending;
  logic [LANES-1:0][1:0] up_count;
  logic [LANES-1:0][8:0] beat_count;
  logic [LANES-1:0] start_load;
  logic [LANES-1:0] lane_on;
  logic [LANES-1:0] lane_on_seen;

  // lanes stay in reset a few cycles past the core so their synchronous reset sees clock edges
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      startup <= '0;
    end else if (startup != 3'd7) begin
      startup <= startup + 3'd1;
    end
  end

  assign started = startup == 3'd7;

  // rate change, acted on in the cycle in which sb_rate_ack changes
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rate_seen <= 1'b0;
    end else begin
      rate_seen <= rate;
    end
  end

  assign rate_change = rate ^ rate_seen;

  // A CTRL write takes effect on the lanes one cycle after its beat, so the next request sees it.
  // A reset or a stop waits until the lane has answered the requests and the dump already sent to
  // it. A reset that had to wait is owed until it has acted, even where lane_reset has been cleared
  // meanwhile, and the lane counts as held until its reset is over.
  assign startup_hold = startup < 3'd6;
  assign enable_next = control_write ? control_data[7:0] : enable;
  assign reset_next = control_write ? control_data[15:8] : reset_bits;
  assign held_next = reset_next | {LANES{startup_hold}};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      answer_pending[lane] = (|cfg_history[lane]) | dump_history[lane] | dump_sent[lane];
    end
  end

  assign lane_rst_n_next = ~(held_next | reset_owed) | (lane_rst_n & answer_pending);
  assign reset_owed_next = (held_next | reset_owed) & lane_rst_n_next;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      enable <= '1;
      reset_bits <= '0;
      held <= '1;
      reset_owed <= '0;
      owed_acting <= '0;
      cfg_history <= '0;
      dump_history <= '0;
    end else begin
      enable <= enable_next;
      reset_bits <= reset_next;
      held <= held_next | reset_owed_next | ~lane_rst_n_next;
      reset_owed <= reset_owed_next;
      owed_acting <= reset_owed & ~lane_rst_n_next;
      dump_history <= dump_sent;
      for (int lane = 0; lane < LANES; lane++) begin
        cfg_history[lane] <= {cfg_history[lane][1:0], cfg_sent[lane]};
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lane_rst_n <= '0;
      lane_clock_enable <= '1;
    end else begin
      lane_rst_n <= lane_rst_n_next;
      lane_clock_enable <= enable_next | held_next | reset_owed_next | ~lane_rst_n_next | owed_acting
                         | (lane_clock_enable & answer_pending);
    end
  end

  assign lane_on = enable & ~held;
  assign lane_ready = lane_on;

  // restart: from its event through the 256th sample beat after it, with the index loaded early on
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      start_load[lane] = (state[lane] == LANE_RESTART) & index_pending[lane] & (up_count[lane] == 2'd3) & quiet & sample_valid;
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n || !lane_on[lane]) begin
        state[lane] <= LANE_OFF;
        lane_on_seen[lane] <= 1'b0;
        index_pending[lane] <= 1'b0;
        up_count[lane] <= '0;
        beat_count[lane] <= '0;
      end else begin
        lane_on_seen[lane] <= 1'b1;
        if (lane_rst_n[lane] && up_count[lane] != 2'd3) begin
          up_count[lane] <= up_count[lane] + 2'd1;
        end
        if (start_load[lane]) begin
          index_pending[lane] <= 1'b0;
        end
        // the sample beat of the event's own cycle is the first of the restart
        if (!lane_on_seen[lane] || rate_change) begin
          state[lane] <= LANE_RESTART;
          index_pending[lane] <= 1'b1;
          beat_count[lane] <= {8'd0, sample_valid};
        end else if (state[lane] == LANE_RESTART && sample_valid) begin
          beat_count[lane] <= beat_count[lane] + 9'd1;
          if (beat_count[lane] == 9'd255 && !index_pending[lane]) begin
            state[lane] <= LANE_RUN;
          end
        end
      end
    end
  end

  assign index_start = start_load;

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
      in_reduction[lane] = (state[lane] == LANE_RUN) & lane_on[lane] & ~rate_change;
      restarting[lane] = ~in_reduction[lane];
    end
  end

  // lock on the detector magnitude
  logic [LANES-1:0][ERROR_BITS-1:0] magnitude;
  logic [LANES-1:0] quiet_error;
  logic [LANES-1:0][3:0] good_count;
  logic [LANES-1:0][3:0] bad_count;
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

  // The dump decides the loss of every lane in its reduction, also of one stopped since, whose lock
  // has already cleared. A stopped lane keeps its counts until that dump's sum has been judged.
  logic [LANES-1:0] lock_stopped;
  logic [LANES-1:0] dump_loss;
  logic [LANES-1:0] lock_running;

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n || rate_change) begin
        lock[lane] <= 1'b0;
        lock_stopped[lane] <= 1'b0;
        good_count[lane] <= '0;
        bad_count[lane] <= '0;
        dump_loss[lane] <= 1'b0;
      end else begin
        dump_loss[lane] <= lock_valid & lane_active[lane] & (lock[lane] | lock_stopped[lane])
                         & (bad_next[lane] >= dumps_needed);
        if (state[lane] != LANE_RUN) begin
          lock[lane] <= 1'b0;
          lock_stopped[lane] <= lock_stopped[lane] | lock[lane];
        end
        if (lock_valid) begin
          lock_stopped[lane] <= 1'b0;
          if (lane_active[lane] && !acquiring) begin
            good_count[lane] <= good_next[lane];
            bad_count[lane] <= bad_next[lane];
            if (state[lane] == LANE_RUN && !lock[lane] && good_next[lane] >= dumps_needed) begin
              lock[lane] <= 1'b1;
            end else if (state[lane] == LANE_RUN && lock[lane] && bad_next[lane] >= dumps_needed) begin
              lock[lane] <= 1'b0;
            end
          end else if (state[lane] != LANE_RUN) begin
            good_count[lane] <= '0;
            bad_count[lane] <= '0;
          end
        end
      end
    end
  end

  // a rate change clears the lock of every running lane
  always_ff @(posedge clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n) begin
        lock_running[lane] <= 1'b0;
      end else begin
        lock_running[lane] <= lock[lane] & lane_on[lane] & (state[lane] == LANE_RUN);
      end
    end
  end

  assign lock_loss = (lock_running & ~lock) | dump_loss;

endmodule
