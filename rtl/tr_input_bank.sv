module tr_input_bank
  import suhail_tr_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic started,
  input  logic pause,
  input  logic [LANES-1:0] lane_ready,

  input  logic [511:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tuser,
  input  logic s_axis_tlast,
  output logic s_axis_tready,

  output logic sample_valid,
  output logic config_valid,
  output logic [31:0] config_data,
  output logic config_last,
  output logic dump_guard,

  output logic [LANES-1:0] lane_valid,
  output logic [LANES-1:0][LANE_BITS-1:0] lane_data,
  output logic [LANES-1:0] lane_dump
);

  localparam int SAMPLES = LANE_BITS / SAMPLE_BITS;

  logic ready;
  logic input_valid;
  logic input_user;
  logic input_last;
  logic [511:0] input_data;
  logic [5:0] dump_count;
  logic dump;
  logic [3:0] dump_history;
  logic [LANES-1:0][LANE_BITS-1:0] lane_data_n;

  // pin registers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready <= 1'b0;
      input_valid <= 1'b0;
      input_user <= 1'b0;
      input_last <= 1'b0;
    end else begin
      ready <= started & ~pause;
      input_valid <= s_axis_tvalid & s_axis_tready;
      input_user <= s_axis_tuser;
      input_last <= s_axis_tlast;
    end
  end

  always_ff @(posedge clock) begin
    input_data <= s_axis_tdata;
  end

  // Every beat is qualified by the registered tready, so inputs that a neighbour drives from another
  // clock during a rate switch are never taken. The clock stops while rst_n is low, so the reset
  // term keeps tready low at once.
  assign s_axis_tready = ready & reset_n;

  assign sample_valid = input_valid & ~input_user;
  assign config_valid = input_valid & input_user;
  assign config_data = input_data[31:0];
  assign config_last = input_last;

  // detector dump every 64 sample beats
  assign dump = sample_valid & (dump_count == 6'd63);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      dump_count <= 6'd0;
      dump_history <= 4'd0;
    end else begin
      dump_count <= dump_count + {5'd0, sample_valid};
      dump_history <= {dump_history[2:0], dump};
    end
  end

  assign dump_guard = (dump_count >= 6'd62) | (|dump_history);

  // stage to the lanes
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lane_valid <= '0;
      lane_dump <= '0;
    end else begin
      lane_valid <= {LANES{sample_valid}} & lane_ready;
      lane_dump <= {LANES{dump}} & lane_ready;
    end
  end

  // Slot k goes to lane k mod 8. The stage holds the complement because the kit's flip-flops
  // have only an inverted output, so the lanes take that output with no inverter per bit.
  always_ff @(posedge clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int sample = 0; sample < SAMPLES; sample++) begin
        lane_data_n[lane][sample*SAMPLE_BITS +: SAMPLE_BITS] <= ~input_data[(sample*LANES + lane)*SAMPLE_BITS +: SAMPLE_BITS];
      end
    end
  end

  assign lane_data = ~lane_data_n;

endmodule
