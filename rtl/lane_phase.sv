module lane_phase (
  input  logic               clk,
  input  logic               reset,
  input  logic               advance,
  input  logic               ph_valid,
  input  logic [23:0]        ph_phase,
  input  logic [23:0]        ph_freq,
  input  logic [1:0]         ph_slip,
  output logic signed [31:0] phase,
  output logic               make,
  output logic               skip,
  output logic [15:0]        repeat_count,
  output logic [15:0]        skip_count
);

  localparam logic [1:0] SLIP_REPEAT = 2'b01;
  localparam logic [1:0] SLIP_SKIP = 2'b10;

  logic               update_valid;
  logic [23:0]        update_phase;
  logic [23:0]        update_freq;
  logic [1:0]         update_slip;
  logic               pending;
  logic [23:0]        held_phase;
  logic [23:0]        held_freq;
  logic [1:0]         held_slip;
  logic signed [23:0] freq;
  logic               take;
  logic               apply;
  logic [23:0]        next_phase;
  logic [23:0]        next_freq;
  logic [1:0]         next_slip;
  logic               apply_repeat;
  logic               apply_skip;

  // port registers
  always_ff @(posedge clk) begin
    update_valid <= ph_valid;
    update_phase <= ph_phase;
    update_freq <= ph_freq;
    update_slip <= ph_slip;
  end

  // an update waits for the next valid sample; a newer one replaces it
  assign take = update_valid && !reset;
  assign apply = advance && (take || pending);
  assign next_phase = take ? update_phase : held_phase;
  assign next_freq = take ? update_freq : held_freq;
  assign next_slip = take ? update_slip : held_slip;
  assign apply_repeat = apply && next_slip == SLIP_REPEAT;
  assign apply_skip = apply && next_slip == SLIP_SKIP;

  always_ff @(posedge clk)
    if (reset || take || advance)
      pending <= !reset && take && !advance;

  always_ff @(posedge clk)
    if (take && !advance) begin
      held_phase <= update_phase;
      held_freq <= update_freq;
      held_slip <= update_slip;
    end

  // phase accumulator, Q4.28
  always_ff @(posedge clk)
    if (reset || apply)
      freq <= reset ? '0 : next_freq;

  always_ff @(posedge clk)
    if (reset || advance)
      phase <= reset ? '0 : apply ? {next_phase, 8'h00} : phase + 32'(freq);

  // symbol tags
  always_ff @(posedge clk)
    if (reset || advance) begin
      make <= !reset && !apply_repeat;
      skip <= !reset && apply_skip;
    end

  // slip counters
  always_ff @(posedge clk)
    if (reset || apply_repeat)
      repeat_count <= reset ? '0 : repeat_count + 16'd1;

  always_ff @(posedge clk)
    if (reset || apply_skip)
      skip_count <= reset ? '0 : skip_count + 16'd1;

endmodule
