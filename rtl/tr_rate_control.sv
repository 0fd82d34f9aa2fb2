module tr_rate_control
  import suhail_tr_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  input  logic rate_select,
  input  logic rate,
  input  logic rate_change,

  output logic mux_select,
  output logic pause
);

  typedef enum logic [1:0] {
    RATE_STEADY,
    RATE_DRAIN,
    RATE_SWITCH,
    RATE_SETTLE
  } rate_state_t;

  localparam int LONGEST = (RATE_DRAIN_CYCLES > RATE_SETTLE_CYCLES) ? RATE_DRAIN_CYCLES : RATE_SETTLE_CYCLES;
  localparam int COUNT_BITS = $clog2(LONGEST + 1);

  logic requested;
  logic [3:0] start;
  logic own;
  logic select;
  logic target;
  logic request;
  logic drained;
  logic settled;
  logic [COUNT_BITS-1:0] count;
  rate_state_t state;
  rate_state_t state_next;

  tr_sync u_select_sync (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(rate_select),
    .data_out(requested)
  );

  // mux select
  // These registers reset at once, because clk_core stops while rst_n is low, and stay out of the
  // scan chains like the muxes' own. The select register is loaded from the synchronizer one cycle
  // before it takes over, so its term already holds the OR when the raw term drops out.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      start <= '0;
      select <= 1'b0;
    end else begin
      start <= {start[2:0], 1'b1};
      if (!start[2]) begin
        select <= requested;
      end else if (state == RATE_DRAIN && drained) begin
        select <= target;
      end
    end
  end

  assign own = start[3];
  assign mux_select = select | (rate_select & ~own);

  // switch sequence
  assign request = own & (requested != rate);
  assign drained = count == COUNT_BITS'(RATE_DRAIN_CYCLES - 1);
  assign settled = count == COUNT_BITS'(RATE_SETTLE_CYCLES - 1);

  always_comb begin
    state_next = state;
    case (state)
      RATE_STEADY: begin
        if (rate_change) begin
          state_next = RATE_SETTLE;
        end else if (request) begin
          state_next = RATE_DRAIN;
        end
      end
      RATE_DRAIN: begin
        if (drained) begin
          state_next = RATE_SWITCH;
        end
      end
      RATE_SWITCH: begin
        if (rate == target) begin
          state_next = RATE_SETTLE;
        end
      end
      default: begin
        if (settled) begin
          state_next = RATE_STEADY;
        end
      end
    endcase
  end

  // the settle count starts at 1, since sb_rate_ack changed one edge before
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= RATE_STEADY;
      count <= '0;
      target <= 1'b0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        count <= (state_next == RATE_SETTLE) ? COUNT_BITS'(1) : '0;
      end else if (state == RATE_DRAIN || state == RATE_SETTLE) begin
        count <= count + COUNT_BITS'(1);
      end
      if (state == RATE_STEADY && state_next == RATE_DRAIN) begin
        target <= requested;
      end
    end
  end

  assign pause = state_next != RATE_STEADY;

endmodule
