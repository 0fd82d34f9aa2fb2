module tr_output_bank
  import suhail_tr_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  input  logic read_valid,
  input  logic read_reply,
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
  logic [READ_CYCLES-1:0] reply_pipe;
  logic reply_turn;
  logic last;
  logic [9:0] user;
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
      reply_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[READ_CYCLES-2:0], read_valid};
      reply_pipe <= {reply_pipe[READ_CYCLES-2:0], read_reply};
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

  // each reply takes the gap that its own request beat left
  assign data_turn = valid_pipe[READ_CYCLES-1];
  assign reply_turn = reply_pipe[READ_CYCLES-1] & reply_valid;
  assign reply_pop = reply_turn;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      last <= 1'b0;
      user <= '0;
    end else begin
      output_valid <= data_turn | reply_turn;
      last <= reply_turn & reply_last;
      if (data_turn) begin
        user <= {void_pipe[READ_CYCLES-1], drop_pipe[READ_CYCLES-1], 1'b0};
      end else begin
        user <= {8'h00, 1'b0, reply_turn};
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

  // the clock stops while rst_n is low, so the reset term clears these at once
  assign m_axis_tvalid = output_valid & reset_n;
  assign m_axis_tlast = last & reset_n;
  assign m_axis_tuser = user & {10{reset_n}};

endmodule
