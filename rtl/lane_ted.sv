module lane_ted
  import lane_coeff_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              advance,
  input  logic              make,
  input  logic signed [7:0] even_sample [4],
  input  logic signed [7:0] odd_sample [4],
  input  logic [1:0]        ted_shift,
  input  logic              ted_dump,
  output logic              ted_valid,
  output logic [23:0]       ted_error
);

  localparam int FILTER_BITS = 14;
  localparam int PRODUCT_BITS = 2 * FILTER_BITS - 1;
  localparam int ERROR_BITS = 24;

  // rails: 0 X I, 1 X Q, 2 Y I, 3 Y Q
  logic signed [7:0]              even_history [4][3];
  logic signed [7:0]              odd_history [4][4];
  logic signed [FILTER_BITS-1:0]  even_value [4];
  logic signed [FILTER_BITS-1:0]  odd_value [4];
  logic signed [FILTER_BITS-1:0]  even_filter [4];
  logic signed [FILTER_BITS-1:0]  odd_filter [4];
  logic                           filter_valid;
  logic signed [PRODUCT_BITS-1:0] product [4];
  logic signed [TED_ACC_BITS-1:0] product_sum;
  logic                           product_valid;
  logic signed [TED_ACC_BITS-1:0] total;
  logic signed [TED_ACC_BITS-1:0] total_base;
  logic signed [TED_ACC_BITS-1:0] total_next;
  logic signed [TED_ACC_BITS-1:0] shifted;
  logic                           dump_request;
  logic                           dump;
  logic                           add;

  // history of made symbols, newest first; cleared in reset so that no unknown sample reaches the sum
  always_ff @(posedge clk)
    if (reset || (advance && make))
      for (int r = 0; r < 4; r++) begin
        even_history[r][0] <= reset ? '0 : even_sample[r];
        even_history[r][1] <= reset ? '0 : even_history[r][0];
        even_history[r][2] <= reset ? '0 : even_history[r][1];
        odd_history[r][0] <= reset ? '0 : odd_sample[r];
        for (int k = 1; k < 4; k++)
          odd_history[r][k] <= reset ? '0 : odd_history[r][k - 1];
      end

  // band-edge halves: upper = even + j odd, lower = even - j odd
  always_comb
    for (int r = 0; r < 4; r++) begin
      even_value[r] = FILTER_BITS'(EDGE_EVEN[0] * even_sample[r]);
      odd_value[r] = '0;
      for (int k = 1; k < 4; k++)
        even_value[r] = even_value[r] + FILTER_BITS'(EDGE_EVEN[k] * even_history[r][k - 1]);
      for (int k = 0; k < 4; k++)
        odd_value[r] = odd_value[r] + FILTER_BITS'(EDGE_ODD[k] * odd_history[r][k]);
    end

  always_ff @(posedge clk)
    if (reset || advance)
      filter_valid <= !reset && make;

  always_ff @(posedge clk)
    if (advance)
      for (int r = 0; r < 4; r++) begin
        even_filter[r] <= even_value[r];
        odd_filter[r] <= odd_value[r];
      end

  // Im(U conj(L)) / 2 = odd I * even I + odd Q * even Q, per polarization
  always_ff @(posedge clk)
    if (reset || advance)
      product_valid <= !reset && filter_valid;

  always_ff @(posedge clk)
    if (advance)
      for (int r = 0; r < 4; r++)
        product[r] <= even_filter[r] * odd_filter[r];

  always_comb begin
    product_sum = '0;
    for (int r = 0; r < 4; r++)
      product_sum = product_sum + TED_ACC_BITS'(product[r]);
  end

  // sum since the last dump; the symbol of the dump cycle starts the next sum
  always_ff @(posedge clk)
    dump_request <= ted_dump;

  assign dump = dump_request && !reset;
  assign add = advance && product_valid;
  assign total_base = dump ? '0 : total;
  assign total_next = total_base + (add ? product_sum : '0);

  always_ff @(posedge clk)
    if (reset || dump || add)
      total <= reset ? '0 : total_next;

  // dump: shift and saturate
  assign shifted = total >>> (TED_BASE_SHIFT - 1 + int'(ted_shift));

  always_ff @(posedge clk)
    ted_valid <= dump;

  always_ff @(posedge clk)
    if (reset || dump)
      if (reset)
        ted_error <= '0;
      else if (shifted > TED_ACC_BITS'((1 << (ERROR_BITS - 1)) - 1))
        ted_error <= 24'h7FFFFF;
      else if (shifted < TED_ACC_BITS'(-(1 << (ERROR_BITS - 1))))
        ted_error <= 24'h800000;
      else
        ted_error <= shifted[ERROR_BITS-1:0];

endmodule
