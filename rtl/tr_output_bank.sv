module tr_output_bank
  import suhail_tr_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  input  logic read_valid,
  input  logic read_drop,
  input  logic [LANES-1:0] read_void,
  input  logic [LANES-1:0][LANE_BITS-1:0] rd_data,

  input  logic reply_valid,
  input  logic reply_last,
  input  logic [7:0] reply_status,
  input  logic [15:0] reply_address,
  input  logic [31:0] reply_data,
  output logic reply_pop,

  output logic [511:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  output logic [9:0] m_axis_tuser
);

  localparam int SAMPLES = LANE_BITS / SAMPLE_BITS;
  localparam int READ_CYCLES = 4;

  logic [READ_CYCLES-1:0] valid_pipe;
  logic [READ_CYCLES-1:0] drop_pipe;
  logic [LANES-1:0] void_pipe [READ_CYCLES];
  logic [LANES-1:0][LANE_BITS-1:0] lane_data;
  logic [511:0] word;
  logic data_turn;
  logic output_valid;
  logic [511:0] tdata_n;

  // flags wait for the lanes' read data
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_pipe <= '0;
      drop_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[READ_CYCLES-2:0], read_valid};
      drop_pipe <= {drop_pipe[READ_CYCLES-2:0], read_drop};
    end
  end

  always_ff @(posedge clock) begin
    void_pipe[0] <= read_void;
    for (int stage = 1; stage < READ_CYCLES; stage++) begin
      void_pipe[stage] <= void_pipe[stage-1];
    end
  end

  // lane input registers
  always_ff @(posedge clock) begin
    lane_data <= rd_data;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int sample = 0; sample < SAMPLES; sample++) begin
        word[(sample*LANES + lane)*SAMPLE_BITS +: SAMPLE_BITS] = lane_data[lane][sample*SAMPLE_BITS +: SAMPLE_BITS];
      end
    end
  end

  // replies take the bubbles
  assign data_turn = valid_pipe[READ_CYCLES-1];
  assign reply_pop = ~data_turn & reply_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end else begin
      output_valid <= data_turn | reply_valid;
      m_axis_tlast <= ~data_turn & reply_valid & reply_last;
      if (data_turn) begin
        m_axis_tuser <= {void_pipe[READ_CYCLES-1], drop_pipe[READ_CYCLES-1], 1'b0};
      end else begin
        m_axis_tuser <= {8'h00, 1'b0, reply_valid};
      end
    end
  end

  // the output register holds the complement, as the stage to the lanes does
  always_ff @(posedge clock) begin
    if (data_turn) begin
      tdata_n <= ~word;
    end else begin
      tdata_n <= ~{456'd0, reply_status, reply_address, reply_data};
    end
  end

  assign m_axis_tdata = ~tdata_n;

  // the clock stops while rst_n is low, so the reset term drops tvalid at once
  assign m_axis_tvalid = output_valid & reset_n;

endmodule
