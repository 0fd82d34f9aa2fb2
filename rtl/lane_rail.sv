module lane_rail
  import lane_coeff_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              advance,
  input  logic signed [7:0] sample_even,
  input  logic signed [7:0] sample_odd,
  input  logic signed [3:0] base,
  output logic signed [7:0] taps [7]
);

  localparam int SPAN_LAST = WINDOW - 7;

  logic signed [7:0] window [WINDOW];
  logic [3:0]        start;
  logic [3:0]        start_next;

  // window, oldest sample first; cleared in reset so that no unknown sample reaches the detector
  always_ff @(posedge clk)
    if (reset || advance) begin
      for (int p = 0; p < WINDOW - 2; p++)
        window[p] <= reset ? '0 : window[p + 2];
      window[WINDOW - 2] <= reset ? '0 : sample_even;
      window[WINDOW - 1] <= reset ? '0 : sample_odd;
    end

  // basepoint, kept inside the window
  always_comb
    if (base < 4'(BASE_MIN))
      start_next = '0;
    else if (base > 4'(BASE_MAX))
      start_next = 4'(SPAN_LAST);
    else
      start_next = 4'(base + 4'(NOMINAL - 2));

  always_ff @(posedge clk)
    if (advance)
      start <= start_next;

  // seven samples cover the even and the odd output
  always_comb
    for (int i = 0; i < 7; i++)
      taps[i] = window[start + 4'(i)];

endmodule
