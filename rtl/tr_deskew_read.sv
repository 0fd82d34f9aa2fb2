module tr_deskew_read
  import suhail_tr_pkg::*;
#(
  // The lane writes a symbol WRITE_BEATS sample beats after the beat that made it reached its
  // pins, and wr_index shows it INDEX_CYCLES cycles after the pin stage. Both follow tr_lane.
  parameter int WRITE_BEATS = LANE_WRITE_BEATS,
  parameter int INDEX_CYCLES = LANE_INDEX_CYCLES,
  // at the memory edge the read index trails the lanes' common write index by 64
  parameter int READ_DISTANCE = 65
) (
  input  logic clock,
  input  logic reset_n,
  input  logic rate_change,

  input  logic sample_valid,
  input  logic config_valid,
  input  logic [LANES-1:0] lane_ready,
  input  logic decision_valid,
  input  logic [1:0] common_slip,
  input  logic [LANES-1:0][1:0] lane_change,
  input  logic [LANES-1:0][1:0] lane_send,

  input  logic [LANES-1:0][7:0] skew,
  input  logic [LANES-1:0] skew_written,
  input  logic [LANES-1:0] restarting,
  input  logic [LANES-1:0][INDEX_BITS-1:0] wr_index,

  output logic [LANES-1:0] rd_en,
  output logic [LANES-1:0][RAM_ADDR_BITS-1:0] rd_addr,
  output logic read_valid,
  output logic read_reply,
  output logic read_drop,
  output logic [LANES-1:0] read_void,

  output logic [LANES-1:0] overflow_set,
  output logic [LANES-1:0][7:0] lane_slips,
  output logic [LANES-1:0][INDEX_BITS-1:0] restart_index,
  output logic apply_pending
);

  localparam logic [1:0] SLIP_NONE = 2'b00;
  localparam logic [1:0] SLIP_REPEAT = 2'b01;
  localparam logic [1:0] SLIP_SKIP = 2'b10;
  localparam logic [INDEX_BITS-1:0] INDEX_RESET = '0;
  localparam logic [INDEX_BITS-1:0] READ_RESET = INDEX_BITS'(1 - WRITE_BEATS - READ_DISTANCE);
  localparam logic [INDEX_BITS-1:0] LATE_RESET = INDEX_BITS'(-WRITE_BEATS);

  function automatic logic [7:0] add_change(input logic [7:0] count, input logic [1:0] change);
    if (change == SLIP_SKIP && count != 8'h7F) begin
      return count + 8'd1;
    end else if (change == SLIP_REPEAT && count != 8'h80) begin
      return count - 8'd1;
    end else begin
      return count;
    end
  endfunction

  // index model at the pin stage, one step per sample beat
  logic [INDEX_BITS-1:0] common_index;
  logic [INDEX_BITS-1:0] beat_count;
  logic apply_wait;
  logic apply_now;
  logic [INDEX_BITS-1:0] step;

  assign apply_pending = decision_valid | apply_wait;
  assign apply_now = apply_pending & sample_valid;

  always_comb begin
    step = INDEX_BITS'(1);
    if (apply_now && common_slip == SLIP_REPEAT) begin
      step = INDEX_BITS'(0);
    end else if (apply_now && common_slip == SLIP_SKIP) begin
      step = INDEX_BITS'(2);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      common_index <= INDEX_RESET;
      beat_count <= '0;
      apply_wait <= 1'b0;
    end else begin
      apply_wait <= apply_pending & ~sample_valid;
      if (sample_valid) begin
        common_index <= common_index + step;
        beat_count <= beat_count + INDEX_BITS'(1);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n) begin
        lane_slips[lane] <= '0;
      end else if (apply_now) begin
        lane_slips[lane] <= add_change(lane_slips[lane], lane_change[lane]);
      end
    end
  end

  // the beat that enters the pin stage with ix_load carries this index
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      restart_index[lane] = common_index + INDEX_BITS'(1) + lane_slips[lane];
    end
  end

  // common slips wait for the read index in a two-entry queue
  logic [1:0] event_valid;
  logic [1:0][INDEX_BITS-1:0] event_slot;
  logic [1:0][1:0] event_kind;
  logic [1:0] event_valid_next;
  logic [1:0][INDEX_BITS-1:0] event_slot_next;
  logic [1:0][1:0] event_kind_next;
  logic event_push;
  logic event_pop;

  assign event_push = apply_now & (common_slip != SLIP_NONE);

  always_comb begin
    event_valid_next = event_valid;
    event_slot_next = event_slot;
    event_kind_next = event_kind;
    if (event_pop) begin
      event_valid_next = {1'b0, event_valid[1]};
      event_slot_next[0] = event_slot[1];
      event_kind_next[0] = event_kind[1];
    end
    if (event_push) begin
      if (!event_valid_next[0]) begin
        event_valid_next[0] = 1'b1;
        event_slot_next[0] = common_index + INDEX_BITS'(1);
        event_kind_next[0] = common_slip;
      end else begin
        event_valid_next[1] = 1'b1;
        event_slot_next[1] = common_index + INDEX_BITS'(1);
        event_kind_next[1] = common_slip;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      event_valid <= '0;
    end else begin
      event_valid <= event_valid_next;
    end
  end

  always_ff @(posedge clock) begin
    event_slot <= event_slot_next;
    event_kind <= event_kind_next;
  end

  // read index, two cycles behind the pin stage to leave room for the replies
  logic pin_valid;
  logic read_turn;
  logic pin_config;
  logic read_config;
  logic [LANES-1:0] pin_restarting;
  logic [LANES-1:0] read_restarting;
  logic [LANES-1:0] pin_ready;
  logic [LANES-1:0] read_ready;
  logic [INDEX_BITS-1:0] read_index;
  logic event_hit;
  logic hold;
  logic jump;
  logic read;
  logic [INDEX_BITS-1:0] slot;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
      read_turn <= 1'b0;
      pin_config <= 1'b0;
      read_config <= 1'b0;
      pin_restarting <= '1;
      read_restarting <= '1;
      pin_ready <= '0;
      read_ready <= '0;
    end else begin
      pin_valid <= sample_valid;
      read_turn <= pin_valid;
      pin_config <= config_valid;
      read_config <= pin_config;
      pin_restarting <= restarting;
      read_restarting <= pin_restarting;
      pin_ready <= lane_ready;
      read_ready <= pin_ready;
    end
  end

  // a new skew holds from the first sample beat accepted after its write, whose read comes
  // three cycles after the register changes
  logic [LANES-1:0][7:0] read_skew;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_skew <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (skew_written[lane]) begin
          read_skew[lane] <= skew[lane];
        end
      end
    end
  end

  assign event_hit = event_valid[0] & (read_index == event_slot[0]);
  assign hold = read_turn & event_hit & (event_kind[0] == SLIP_REPEAT);
  assign jump = read_turn & event_hit & (event_kind[0] == SLIP_SKIP);
  assign read = read_turn & ~hold;
  assign slot = jump ? read_index + INDEX_BITS'(1) : read_index;
  assign event_pop = hold | jump;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_index <= READ_RESET;
    end else if (read) begin
      read_index <= slot + INDEX_BITS'(1);
    end
  end

  // slots that a lane skip passed over
  logic [LANES-1:0][1:0] void_valid;
  logic [LANES-1:0][1:0][INDEX_BITS-1:0] void_slot;
  logic [LANES-1:0][INDEX_BITS-1:0] lane_slot;
  logic [LANES-1:0] passed_over;
  logic [LANES-1:0] void_hit;
  logic [LANES-1:0][1:0] void_valid_next;
  logic [LANES-1:0][1:0][INDEX_BITS-1:0] void_slot_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_slot[lane] = slot + read_skew[lane];
      // the jump of a common skip reads past exactly this lane's own void slot when c_i equals s_i
      passed_over[lane] = (common_slip == SLIP_SKIP) & (read_skew[lane] == lane_slips[lane]);
      void_hit[lane] = 1'b0;
      void_valid_next[lane] = void_valid[lane];
      void_slot_next[lane] = void_slot[lane];
      for (int entry = 0; entry < 2; entry++) begin
        if (read && void_valid[lane][entry] && void_slot[lane][entry] == lane_slot[lane]) begin
          void_hit[lane] = 1'b1;
          void_valid_next[lane][entry] = 1'b0;
        end
      end
      if (rate_change || skew_written[lane]) begin
        void_valid_next[lane] = '0;
      end
      if (apply_now && lane_send[lane] == SLIP_SKIP && !passed_over[lane]) begin
        if (!void_valid_next[lane][0]) begin
          void_valid_next[lane][0] = 1'b1;
          void_slot_next[lane][0] = restart_index[lane];
        end else begin
          void_valid_next[lane][1] = 1'b1;
          void_slot_next[lane][1] = restart_index[lane];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      void_valid <= '0;
    end else begin
      void_valid <= void_valid_next;
    end
  end

  always_ff @(posedge clock) begin
    void_slot <= void_slot_next;
  end

  // read port registers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rd_en <= '0;
      read_valid <= 1'b0;
      read_reply <= 1'b0;
      read_drop <= 1'b0;
      read_void <= '0;
    end else begin
      rd_en <= {LANES{read}} & read_ready;
      read_valid <= read;
      read_reply <= read_config;
      read_drop <= jump;
      read_void <= read_restarting | void_hit;
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      rd_addr[lane] <= lane_slot[lane][RAM_ADDR_BITS-1:0];
    end
  end

  // model delayed to the lanes' wr_index
  logic [INDEX_CYCLES-2:0] late_pipe;
  logic late_valid;
  logic [INDEX_BITS-1:0] late_count;
  logic [INDEX_BITS-1:0] late_index;
  logic [LANES-1:0][7:0] late_slips;
  logic record_valid;
  logic [INDEX_BITS-1:0] record_beat;
  logic [INDEX_BITS-1:0] record_step;
  logic [LANES-1:0][1:0] record_change;
  logic record_due;

  assign late_valid = late_pipe[INDEX_CYCLES-2];
  assign record_due = late_valid & record_valid & (late_count - INDEX_BITS'(WRITE_BEATS) == record_beat);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      late_pipe <= '0;
      late_count <= '0;
      late_index <= INDEX_RESET + LATE_RESET;
      record_valid <= 1'b0;
    end else begin
      late_pipe <= {late_pipe[INDEX_CYCLES-3:0], pin_valid};
      if (late_valid) begin
        late_count <= late_count + INDEX_BITS'(1);
        late_index <= late_index + (record_due ? record_step : INDEX_BITS'(1));
      end
      if (apply_now) begin
        record_valid <= 1'b1;
      end else if (record_due) begin
        record_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (apply_now) begin
      record_beat <= beat_count;
      record_step <= step;
      record_change <= lane_change;
    end
  end

  // slips that the delayed model has not reached yet
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      late_slips[lane] = lane_slips[lane];
      if (record_valid && record_change[lane] == SLIP_SKIP) begin
        late_slips[lane] = lane_slips[lane] - 8'd1;
      end else if (record_valid && record_change[lane] == SLIP_REPEAT) begin
        late_slips[lane] = lane_slips[lane] + 8'd1;
      end
    end
  end

  // overflow: wr_index off the model
  logic [LANES-1:0][INDEX_BITS-1:0] written;
  logic [LANES-1:0] mismatch;

  always_ff @(posedge clock) begin
    written <= wr_index;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      mismatch[lane] = written[lane] != late_index + late_slips[lane];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      overflow_set <= '0;
    end else begin
      overflow_set <= ~restarting & mismatch;
    end
  end

endmodule
