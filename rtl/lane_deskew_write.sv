module lane_deskew_write
  import suhail_tr_pkg::LANE_WRITE_BEATS;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        advance,
  input  logic        make,
  input  logic        skip,
  input  logic        ix_load,
  input  logic [7:0]  ix_value,
  output logic        beat_load,
  output logic [7:0]  beat_load_index,
  output logic        symbol_ready,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [7:0]  wr_index,
  output logic [31:0] symbol_count
);

  // stages from the phase accumulator to the interpolator outputs
  localparam int DEPTH = LANE_WRITE_BEATS;

  logic       make_pipe [DEPTH];
  logic       skip_pipe [DEPTH];
  logic       load_pipe [DEPTH - 1];
  logic [7:0] value_pipe [DEPTH - 1];
  logic       load_request;
  logic [7:0] load_request_value;
  logic       load_pending;
  logic [7:0] load_value;
  logic       take;
  logic       load_tag;
  logic [7:0] load_tag_value;
  logic       carry;
  logic       arrive;
  logic [7:0] index;
  logic [7:0] index_next;

  // symbol tags, moving with the interpolator pipeline
  always_ff @(posedge clk)
    if (reset || advance) begin
      make_pipe[0] <= !reset && make;
      skip_pipe[0] <= !reset && skip;
      for (int s = 1; s < DEPTH; s++) begin
        make_pipe[s] <= !reset && make_pipe[s - 1];
        skip_pipe[s] <= !reset && skip_pipe[s - 1];
      end
    end

  assign symbol_ready = make_pipe[DEPTH - 1];

  // port registers
  always_ff @(posedge clk) begin
    load_request <= ix_load;
    load_request_value <= ix_value;
  end

  // a load waits for the next sample beat; a newer one replaces it
  assign take = load_request && !reset;

  always_ff @(posedge clk)
    if (reset || take || advance)
      load_pending <= !reset && take && !advance;

  always_ff @(posedge clk)
    if (take)
      load_value <= load_request_value;

  // the load as the phase stage sees it on this beat
  assign beat_load = take || load_pending;
  assign beat_load_index = take ? load_request_value : load_value;

  // The load tags the sample beat in step with the phase tags. A repeat on that beat makes no
  // symbol, so the tag moves on to the next beat and the index still starts from ix_value.
  assign carry = load_tag && !make;

  always_ff @(posedge clk)
    if (reset || advance)
      load_tag <= !reset && (beat_load || carry);

  always_ff @(posedge clk)
    if (advance && beat_load)
      load_tag_value <= beat_load_index;

  always_ff @(posedge clk)
    if (reset || advance) begin
      load_pipe[0] <= !reset && load_tag && make;
      for (int s = 1; s < DEPTH - 1; s++)
        load_pipe[s] <= !reset && load_pipe[s - 1];
    end

  always_ff @(posedge clk)
    if (advance) begin
      value_pipe[0] <= load_tag_value;
      for (int s = 1; s < DEPTH - 1; s++)
        value_pipe[s] <= value_pipe[s - 1];
    end

  // index of the symbol in the output registers
  assign arrive = advance && make_pipe[DEPTH - 2];

  always_comb
    if (load_pipe[DEPTH - 2])
      index_next = value_pipe[DEPTH - 2];
    else if (skip_pipe[DEPTH - 2])
      index_next = index + 8'd2;
    else
      index_next = index + 8'd1;

  always_ff @(posedge clk)
    if (reset || arrive)
      index <= reset ? 8'hFF : index_next;

  assign write_address = index[6:0];

  always_ff @(posedge clk)
    write_enable <= arrive && !reset;

  // index of the last symbol written
  always_ff @(posedge clk)
    if (reset || write_enable)
      wr_index <= reset ? 8'hFF : index;

  always_ff @(posedge clk)
    if (reset || write_enable)
      symbol_count <= reset ? '0 : symbol_count + 32'd1;

endmodule
