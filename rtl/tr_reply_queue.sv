module tr_reply_queue #(
  parameter int WIDTH = 57,
  parameter int DEPTH = 4
) (
  input  logic clock,
  input  logic reset_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic take;

  assign head_valid = count != '0;
  assign head_data = entries[read_pointer];
  assign take = pop & head_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (take) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(take);
    end
  end

  always_ff @(posedge clock) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  // each request beat makes its own output bubble two cycles after its reply is queued
  always_ff @(posedge clock) begin
    if (reset_n && push && !take) begin
      assert (count < (POINTER_BITS+1)'(DEPTH));
    end
  end

endmodule
