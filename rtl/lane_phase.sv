module lane_phase (
  input  logic               clk,
  input  logic               reset,
  input  logic               advance,
  input  logic               ph_valid,
  input  logic [23:0]        ph_phase,
  input  logic [23:0]        ph_freq,
  input  logic [1:0]         ph_slip,
  input  logic [7:0]         ph_skip_index,
  input  logic               load,
  input  logic [7:0]         load_index,
  output logic signed [31:0] phase,
  output logic               make,
  output logic               skip,
  output logic [15:0]        repeat_count,
  output logic [15:0]        skip_count
);

  localparam logic [1:0] SLIP_REPEAT = 2'b01;
  localparam logic [1:0] SLIP_SKIP = 2'b10;
  localparam logic [1:0] SLIP_SCHEDULE = 2'b11;
  localparam logic [23:0] TWO_SAMPLES = 24'h20_0000;

  logic               update_valid;
  logic [23:0]        update_phase;
  logic [23:0]        update_freq;
  logic [1:0]         update_slip;
  logic [7:0]         update_skip_index;
  logic               pending;
  logic [23:0]        held_phase;
  logic [23:0]        held_freq;
  logic [1:0]         held_slip;
  logic [7:0]         held_skip_index;
  logic signed [23:0] freq;
  logic               take;
  logic               apply;
  logic [23:0]        next_phase;
  logic [23:0]        next_freq;
  logic [1:0]         next_slip;
  logic [7:0]         next_skip_index;
  logic               apply_repeat;
  logic               apply_skip;
  logic               apply_schedule;
  logic               skip_waiting;
  logic [7:0]         skip_target;
  logic [7:0]         next_index;
  logic [7:0]         beat_index;
  logic               scheduled_skip;
  logic               leave;
  logic               still_waiting;
  logic [23:0]        load_phase;
  logic [7:0]         index_step;

  // port registers
  always_ff @(posedge clk) begin
    update_valid <= ph_valid;
    update_phase <= ph_phase;
    update_freq <= ph_freq;
    update_slip <= ph_slip;
    update_skip_index <= ph_skip_index;
  end

  // an update waits for the next valid sample; a newer one replaces it
  assign take = update_valid && !reset;
  assign apply = advance && (take || pending);
  assign next_phase = take ? update_phase : held_phase;
  assign next_freq = take ? update_freq : held_freq;
  assign next_slip = take ? update_slip : held_slip;
  assign next_skip_index = take ? update_skip_index : held_skip_index;
  assign apply_repeat = apply && next_slip == SLIP_REPEAT;
  assign apply_skip = apply && next_slip == SLIP_SKIP;
  assign apply_schedule = apply && next_slip == SLIP_SCHEDULE;

  always_ff @(posedge clk)
    if (reset || take || advance)
      pending <= !reset && take && !advance;

  always_ff @(posedge clk)
    if (take && !advance) begin
      held_phase <= update_phase;
      held_freq <= update_freq;
      held_slip <= update_slip;
      held_skip_index <= update_skip_index;
    end

  // index of the symbol that this beat makes, before any skip
  assign beat_index = load ? load_index : next_index;

  // A scheduled skip drops the symbol of index skip_target on the beat that would make it. A
  // repeat on that beat makes nothing, so the skip moves on to the next beat. An index load while
  // waiting takes the skip on the loaded beat, because the top loads the index that follows it.
  assign scheduled_skip = advance && skip_waiting && !load && !apply_repeat && beat_index == skip_target;
  assign leave = scheduled_skip || (advance && skip_waiting && load);
  assign still_waiting = apply_schedule || (skip_waiting && !leave);

  always_ff @(posedge clk)
    if (reset || advance)
      skip_waiting <= !reset && still_waiting;

  always_ff @(posedge clk)
    if (apply_schedule)
      skip_target <= next_skip_index;

  assign index_step = apply_repeat ? 8'd0 : (apply_skip || scheduled_skip) && !load ? 8'd2 : 8'd1;

  always_ff @(posedge clk)
    if (reset || advance)
      next_index <= reset ? '0 : beat_index + index_step;

  // phase accumulator, Q4.28; the top has moved theta by 2.0 for a skip that is still waiting
  assign load_phase = still_waiting ? next_phase - TWO_SAMPLES : next_phase;

  always_ff @(posedge clk)
    if (reset || apply)
      freq <= reset ? '0 : next_freq;

  always_ff @(posedge clk)
    if (reset || advance)
      phase <= reset ? '0 : apply ? {load_phase, 8'h00} : phase + 32'(freq) + {2'b00, leave, 29'd0};

  // symbol tags
  always_ff @(posedge clk)
    if (reset || advance) begin
      make <= !reset && !apply_repeat;
      skip <= !reset && (apply_skip || scheduled_skip);
    end

  // slip counters
  always_ff @(posedge clk)
    if (reset || apply_repeat)
      repeat_count <= reset ? '0 : repeat_count + 16'd1;

  always_ff @(posedge clk)
    if (reset || apply_skip || scheduled_skip)
      skip_count <= reset ? '0 : skip_count + 16'd1;

endmodule
