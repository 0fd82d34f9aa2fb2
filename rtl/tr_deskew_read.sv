module tr_deskew_read
  import suhail_tr_pkg::*;
#(
  // The lane writes a symbol WRITE_BEATS sample beats after the beat that made it reached its
  // pins, and wr_index shows it INDEX_CYCLES cycles after the pin stage. Both follow tr_lane.
  parameter int WRITE_BEATS = LANE_WRITE_BEATS,
  parameter int INDEX_CYCLES = LANE_INDEX_CYCLES,
  // at the memory edge the read index trails the lanes' common write index by 64
  parameter int READ_DISTANCE = 65,
  parameter int LEAD = SKIP_LEAD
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
  input  logic [LANES-1:0] index_load,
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
  output logic [LANES-1:0][INDEX_BITS-1:0] skip_index,
  output logic common_hold,
  output logic [LANES-1:0] lane_hold,
  output logic apply_pending
);

  localparam logic [1:0] SLIP_NONE = 2'b00;
  localparam logic [1:0] SLIP_REPEAT = 2'b01;
  localparam logic [1:0] SLIP_SKIP = 2'b10;
  localparam logic [1:0] SLIP_SCHEDULE = 2'b11;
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

  // A rate change starts the net lane slips again, since SKEW_i gives each lane's whole skew at the
  // new rate. A slip of an update held over the change reaches the lane before its index load, which
  // overwrites it, so slips count again only from that load.
  logic [LANES-1:0] rate_restart;

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n || rate_change) begin
        rate_restart[lane] <= reset_n;
        lane_slips[lane] <= '0;
      end else if (index_load[lane]) begin
        rate_restart[lane] <= 1'b0;
      end else if (apply_now && !rate_restart[lane]) begin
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
  logic [INDEX_BITS-1:0] event_symbol;

  assign event_push = apply_now & (common_slip != SLIP_NONE);
  assign event_symbol = common_index + INDEX_BITS'(common_slip == SLIP_SKIP ? LEAD : 1);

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
        event_slot_next[0] = event_symbol;
        event_kind_next[0] = common_slip;
      end else begin
        event_valid_next[1] = 1'b1;
        event_slot_next[1] = event_symbol;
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

  // A common skip drops common symbol K = W + LEAD. W steps by 2 when the skip is applied, as
  // before, and each lane is one behind W + s_i until it passes over its own index K + c_i.
  logic [INDEX_BITS-1:0] skip_symbol;
  logic common_waiting;
  logic [LANES-1:0] lane_waiting;
  logic [LANES-1:0] schedule_now;
  logic [LANES-1:0] lane_skip_now;

  always_ff @(posedge clock) begin
    if (decision_valid && common_slip == SLIP_SKIP) begin
      skip_symbol <= common_index + INDEX_BITS'(LEAD);
      for (int lane = 0; lane < LANES; lane++) begin
        skip_index[lane] <= common_index + INDEX_BITS'(LEAD) + read_skew[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      schedule_now[lane] = apply_now & (lane_send[lane] == SLIP_SCHEDULE) & lane_ready[lane];
      lane_skip_now[lane] = sample_valid & lane_waiting[lane] & (common_index + lane_slips[lane] == skip_index[lane])
        & ~(apply_now & (lane_send[lane] == SLIP_REPEAT));
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      common_waiting <= 1'b0;
      lane_waiting <= '0;
    end else begin
      if (apply_now && common_slip == SLIP_SKIP) begin
        common_waiting <= 1'b1;
      end else if (common_index == skip_symbol) begin
        common_waiting <= 1'b0;
      end
      // a restart's index load takes the skip in the lane
      lane_waiting <= (schedule_now | (lane_waiting & ~lane_skip_now)) & lane_ready & ~index_load;
    end
  end

  assign common_hold = common_waiting | (|lane_waiting);
  assign lane_hold = lane_waiting;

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

  // Slots that a lane skip or a scheduled skip passed over. Each entry is kept in the lane's own
  // index space, where a SKEW_i write does not move it, and a lowered skew can read a slot twice, so
  // an entry is retired by age alone. The last read of a slot comes up to 137 symbols after the lane
  // passed it, with two common skips waiting for the read index, and the index comes round again
  // after 256.
  localparam int VOID_ENTRIES = 4;
  localparam logic [INDEX_BITS-1:0] VOID_LIFE = INDEX_BITS'(192);

  logic [LANES-1:0][VOID_ENTRIES-1:0] void_valid;
  logic [LANES-1:0][VOID_ENTRIES-1:0][INDEX_BITS-1:0] void_slot;
  logic [LANES-1:0][INDEX_BITS-1:0] lane_slot;
  logic [LANES-1:0][INDEX_BITS-1:0] lane_written;
  logic [LANES-1:0] void_hit;
  logic [LANES-1:0] void_push;
  logic [LANES-1:0][INDEX_BITS-1:0] void_symbol;
  logic [LANES-1:0][VOID_ENTRIES-1:0] void_valid_next;
  logic [LANES-1:0][VOID_ENTRIES-1:0][INDEX_BITS-1:0] void_slot_next;
  logic [LANES-1:0] void_placed;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_slot[lane] = slot + read_skew[lane];
      lane_written[lane] = common_index + lane_slips[lane];
      void_hit[lane] = 1'b0;
      void_valid_next[lane] = void_valid[lane];
      void_slot_next[lane] = void_slot[lane];
      for (int entry = 0; entry < VOID_ENTRIES; entry++) begin
        if (read && void_valid[lane][entry] && void_slot[lane][entry] == lane_slot[lane]) begin
          void_hit[lane] = 1'b1;
        end
        if (lane_written[lane] - void_slot[lane][entry] >= VOID_LIFE) begin
          void_valid_next[lane][entry] = 1'b0;
        end
      end
      if (rate_change) begin
        void_valid_next[lane] = '0;
      end

      void_push[lane] = 1'b0;
      void_symbol[lane] = restart_index[lane];
      if (apply_now && lane_send[lane] == SLIP_SKIP) begin
        void_push[lane] = 1'b1;
      end else if (lane_skip_now[lane]) begin
        void_push[lane] = 1'b1;
        void_symbol[lane] = skip_index[lane];
      end
      void_placed[lane] = 1'b0;
      for (int entry = 0; entry < VOID_ENTRIES; entry++) begin
        if (void_push[lane] && !void_placed[lane] && !void_valid_next[lane][entry]) begin
          void_valid_next[lane][entry] = 1'b1;
          void_slot_next[lane][entry] = void_symbol[lane];
          void_placed[lane] = 1'b1;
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
  logic [LANES-1:0] record_schedule;
  logic record_due;
  logic [LANES-1:0] skip_flight;
  logic [LANES-1:0][INDEX_BITS-1:0] skip_beat;
  logic [LANES-1:0] skip_due;
  logic [LANES-1:0] late_waiting;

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
      record_schedule <= schedule_now;
    end
  end

  // each lane's own skip, on its way to the delayed model
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      skip_due[lane] = late_valid & skip_flight[lane] & (late_count - INDEX_BITS'(WRITE_BEATS) == skip_beat[lane]);
    end
  end

  // flight_first: the pass in flight came before the schedule in flight
  logic [LANES-1:0] flight_first;

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n) begin
        skip_flight[lane] <= 1'b0;
        flight_first[lane] <= 1'b0;
      end else begin
        if (lane_skip_now[lane]) begin
          skip_flight[lane] <= 1'b1;
        end else if (skip_due[lane]) begin
          skip_flight[lane] <= 1'b0;
        end
        if (lane_skip_now[lane]) begin
          flight_first[lane] <= 1'b0;
        end else if (schedule_now[lane]) begin
          flight_first[lane] <= skip_flight[lane] & ~skip_due[lane];
        end
      end
      if (lane_skip_now[lane]) begin
        skip_beat[lane] <= beat_count;
      end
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
      // A pass still on its way keeps the lane waiting until the delayed model reaches it, unless the
      // schedule that it ends is itself still on its way.
      if (skip_flight[lane] && record_valid && record_schedule[lane]) begin
        late_waiting[lane] = flight_first[lane];
      end else if (skip_flight[lane]) begin
        late_waiting[lane] = 1'b1;
      end else if (record_valid && record_schedule[lane]) begin
        late_waiting[lane] = 1'b0;
      end else begin
        late_waiting[lane] = lane_waiting[lane];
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
      mismatch[lane] = written[lane] != late_index + late_slips[lane] - INDEX_BITS'(late_waiting[lane]);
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
