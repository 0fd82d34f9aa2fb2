module tr_reduce
  import suhail_tr_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic flush,

  input  logic [LANES-1:0] ted_dump,
  input  logic [LANES-1:0] ted_valid,
  input  logic [LANES-1:0][ERROR_BITS-1:0] ted_error,
  input  logic [LANES-1:0] in_reduction,

  output logic capture_valid,
  output logic sum_valid,
  output logic signed [ERROR_BITS+2:0] error_sum,
  output logic [LANES-1:0][ERROR_BITS-1:0] lane_error,
  output logic [LANES-1:0] lane_active
);

  logic [LANES-1:0] dump_sent;
  logic [LANES-1:0] answer_due;
  logic [LANES-1:0] valid_in;
  logic [LANES-1:0] member_sent;
  logic [LANES-1:0] member_due;
  logic [LANES-1:0] member_in;
  logic [LANES-1:0][ERROR_BITS-1:0] error_in;
  logic [LANES-1:0] active;
  logic signed [ERROR_BITS+2:0] total;
  logic [LANES-1:0][ERROR_BITS-1:0] masked;

  // A lane's ted_valid counts only where it answers a dump sent to it. A lane that has just left
  // its reset or had its clock stopped can show a stale or unknown ted_valid.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      dump_sent <= '0;
      answer_due <= '0;
    end else begin
      dump_sent <= ted_dump;
      answer_due <= dump_sent;
    end
  end

  // A lane's membership is taken in the cycle of the dump, so that a lane whose restart ends
  // while its answer is on the way joins the reduction and its lock count only at the next dump.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      member_sent <= '0;
      member_due <= '0;
    end else begin
      member_sent <= ted_dump & in_reduction;
      member_due <= member_sent;
    end
  end

  // lane input registers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_in <= '0;
      member_in <= '0;
    end else begin
      valid_in <= ted_valid & answer_due;
      member_in <= ted_valid & member_due;
    end
  end

  always_ff @(posedge clock) begin
    error_in <= ted_error;
  end

  assign capture_valid = |valid_in;

  // lanes outside the reduction at the dump enter with zero
  assign active = member_in;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      masked[lane] = active[lane] ? error_in[lane] : '0;
    end
  end

  // eight-input adder tree
  assign total = (ERROR_BITS+3)'($signed(masked[0])) + (ERROR_BITS+3)'($signed(masked[1]))
               + (ERROR_BITS+3)'($signed(masked[2])) + (ERROR_BITS+3)'($signed(masked[3]))
               + (ERROR_BITS+3)'($signed(masked[4])) + (ERROR_BITS+3)'($signed(masked[5]))
               + (ERROR_BITS+3)'($signed(masked[6])) + (ERROR_BITS+3)'($signed(masked[7]));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      lane_active <= '0;
    end else begin
      sum_valid <= capture_valid & ~flush;
      lane_active <= active;
    end
  end

  always_ff @(posedge clock) begin
    error_sum <= total;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_error[lane] <= masked[lane];
    end
  end

endmodule
