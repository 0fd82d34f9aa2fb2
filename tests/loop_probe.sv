`timescale 1ns/1ps

module loop_probe #(
  parameter int LIMIT = 14
) (
  input logic              clk,
  input logic              ted_valid,
  input logic              ph_valid,
  input logic              apply,
  input logic [31:0]       phase,
  input logic [8*12-1:0]   offsets,
  input logic [4*4-1:0]    starts,
  input logic [4*4-1:0]    start_next
);

  typedef enum {IDLE, WAIT_UPDATE, WAIT_APPLY, WAIT_LOAD, WAIT_REGISTERS} state_t;

  state_t state = IDLE;
  int cycle = 0;
  int dump_cycle;
  int load_cycle;
  logic [11:0] expected_offset;
  logic [4*4-1:0] expected_starts;
  int measured = 0;
  int worst = 0;
  int lost = 0;

  always @(posedge clk)
    cycle++;

  // registers are read between edges; a dump counts as cycle 0
  always @(negedge clk) begin
    if (state != IDLE && cycle - dump_cycle > 3 * LIMIT) begin
      if (lost++ < 4)
        $display("%m: no new phase at the interpolators %0d cycles after the dump at cycle %0d", cycle - dump_cycle, dump_cycle);
      state = IDLE;
    end
    case (state)
      IDLE:
        if (ted_valid === 1'b1) begin
          dump_cycle = cycle;
          state = WAIT_UPDATE;
        end
      WAIT_UPDATE:
        if (ph_valid === 1'b1)
          state = WAIT_APPLY;
      WAIT_APPLY:
        if (apply === 1'b1) begin
          load_cycle = cycle + 1;
          state = WAIT_LOAD;
        end
      WAIT_LOAD:
        if (cycle == load_cycle) begin
          expected_offset = {!phase[27], phase[26:16]};
          expected_starts = start_next;
          state = WAIT_REGISTERS;
        end
      WAIT_REGISTERS:
        if (offsets === {8{expected_offset}} && starts === expected_starts) begin
          measured++;
          if (cycle - dump_cycle + 1 > worst)
            worst = cycle - dump_cycle + 1;
          state = IDLE;
        end
    endcase
  end

endmodule
