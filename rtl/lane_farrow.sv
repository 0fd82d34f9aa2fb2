module lane_farrow
  import suhail_tr_pkg::FARROW_ORDER;
  import lane_coeff_pkg::*;
(
  input  logic              clk,
  input  logic              advance,
  input  logic [11:0]       mu,
  input  logic signed [7:0] taps [6],
  output logic signed [7:0] sample
);

  localparam int SHIFT = COEF_FRAC - BRANCH_FRAC;
  localparam int SUM_BITS = BRANCH_BITS + SHIFT;
  localparam int PRODUCT_BITS = BRANCH_BITS + MU_BITS;
  localparam int OUTPUT_BITS = BRANCH_BITS - BRANCH_FRAC;

  logic signed [MU_BITS-1:0]      offset;
  logic signed [MU_BITS-1:0]      offset_pairs;
  logic signed [8:0]              sums [3];
  logic signed [8:0]              differences [3];
  logic signed [SUM_BITS-1:0]     branch_sum [FARROW_ORDER + 1];
  logic signed [BRANCH_BITS-1:0]  partial [FARROW_ORDER + 1];
  logic signed [BRANCH_BITS-1:0]  rest [FARROW_ORDER][FARROW_ORDER];
  logic signed [MU_BITS-1:0]      offsets [FARROW_ORDER];
  logic signed [PRODUCT_BITS-1:0] step [FARROW_ORDER];
  logic signed [OUTPUT_BITS-1:0]  rounded;

  // offset from the centre interval, mu - 1/2
  always_ff @(posedge clk)
    if (advance)
      offset <= {!mu[11], mu[10:0]};

  // symmetric pairs
  always_ff @(posedge clk)
    if (advance) begin
      for (int k = 0; k < 3; k++) begin
        sums[k] <= 9'(taps[k]) + 9'(taps[5 - k]);
        differences[k] <= 9'(taps[k]) - 9'(taps[5 - k]);
      end
      offset_pairs <= offset;
    end

  // branch filters; branch 0 carries half an output step for the final rounding
  always_comb
    for (int m = 0; m <= FARROW_ORDER; m++) begin
      branch_sum[m] = (m == 0) ? SUM_BITS'(1 << (COEF_FRAC - 1)) : '0;
      for (int k = 0; k < 3; k++)
        branch_sum[m] = branch_sum[m] + SUM_BITS'(FARROW_COEF[FARROW_ORDER][m][k] * 32'((m % 2 == 0) ? sums[k] : differences[k]));
    end

  // horner steps, one multiply-add per stage
  always_comb
    for (int s = 0; s < FARROW_ORDER; s++)
      step[s] = partial[s] * offsets[s] + (PRODUCT_BITS'(rest[s][FARROW_ORDER - 1 - s]) <<< MU_BITS);

  always_ff @(posedge clk)
    if (advance) begin
      partial[0] <= BRANCH_BITS'(branch_sum[FARROW_ORDER] >>> SHIFT);
      for (int m = 0; m < FARROW_ORDER; m++)
        rest[0][m] <= BRANCH_BITS'(branch_sum[m] >>> SHIFT);
      offsets[0] <= offset_pairs;
      for (int s = 0; s < FARROW_ORDER; s++)
        partial[s + 1] <= step[s][PRODUCT_BITS-1:MU_BITS];
      for (int s = 1; s < FARROW_ORDER; s++) begin
        offsets[s] <= offsets[s - 1];
        for (int m = 0; m < FARROW_ORDER; m++)
          rest[s][m] <= rest[s - 1][m];
      end
    end

  // round and saturate to [-127, 127]
  assign rounded = partial[FARROW_ORDER][BRANCH_BITS-1:BRANCH_FRAC];

  always_ff @(posedge clk)
    if (advance)
      sample <= (rounded > OUTPUT_BITS'(127)) ? 8'sd127 : (rounded < OUTPUT_BITS'(-127)) ? -8'sd127 : 8'(rounded);

endmodule
