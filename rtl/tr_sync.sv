module tr_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_1 <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      stage_1 <= data_in;
      data_out <= stage_1;
    end
  end

endmodule
