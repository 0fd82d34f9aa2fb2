`timescale 1ns/1ps

module lane_tb;

  // lane registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_INDEX = 8'h02;
  localparam logic [7:0] REG_PHASE = 8'h03;
  localparam logic [7:0] REG_TED = 8'h04;
  localparam logic [7:0] REG_SYMBOLS = 8'h05;
  localparam logic [7:0] REG_SLIPS = 8'h06;
  localparam logic [31:0] ID_VALUE = 32'h4C41_0001;

  // phase updates
  localparam logic [1:0] SLIP_NONE = 2'b00;
  localparam logic [1:0] SLIP_REPEAT = 2'b01;
  localparam logic [1:0] SLIP_SKIP = 2'b10;
  localparam logic [1:0] SLIP_SCHEDULE = 2'b11;
  localparam logic [23:0] TWO_SAMPLES = 24'h20_0000;
  localparam logic [31:0] TWO_SAMPLES_PHI = 32'h2000_0000;

  // run sizes
  localparam int SLOTS = 128;
  localparam int DUMP_BEATS = 64;
  localparam int FLUSH_BEATS = 24;
  localparam int MANY_SKIPS = 300;
  localparam int MANY_REPEATS = 260;
  localparam int SCRIPT_EVENTS = 4 * DUMP_BEATS;
  localparam int SCRIPT_BEATS = SCRIPT_EVENTS + FLUSH_BEATS;
  localparam int LEAD_BEATS = 24;
  localparam int TAIL_BEATS = 2 * DUMP_BEATS + FLUSH_BEATS;
  localparam int MAX_CYCLES = 40000;

  // clk_lane is a gated branch of clk_core at the top, so both come from one clock here
  realtime half = 0.941176 / 2;
  logic clock = 1'b0;

  always #(half) clock = ~clock;

  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [63:0] smp_data = '0;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic ted_dump = 1'b0;
  logic ph_valid = 1'b0;
  logic [23:0] ph_phase = '0;
  logic [23:0] ph_freq = '0;
  logic [1:0] ph_slip = '0;
  logic [7:0] ph_skip_index = '0;
  logic ix_load = 1'b0;
  logic [7:0] ix_value = '0;
  logic rd_en = 1'b0;
  logic [6:0] rd_addr = '0;

  wire cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire ted_valid;
  wire [23:0] ted_error;
  wire [7:0] wr_index;
  wire [63:0] rd_data;
  wire [3:0] scan_out;

  tr_lane dut (
    .clk_lane(clock),
    .clk_core(clock),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .ted_dump(ted_dump),
    .ted_valid(ted_valid),
    .ted_error(ted_error),
    .ph_valid(ph_valid),
    .ph_phase(ph_phase),
    .ph_freq(ph_freq),
    .ph_slip(ph_slip),
    .ph_skip_index(ph_skip_index),
    .ix_load(ix_load),
    .ix_value(ix_value),
    .wr_index(wr_index),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("FAIL cycle %0d: %s", cycle, message);
  endfunction

  // lane model, stepped once per sample beat at the pins
  logic [7:0] model_index;
  bit update_held;
  logic [1:0] held_slip;
  logic [23:0] held_phase;
  logic [23:0] held_freq;
  logic [7:0] held_target;
  bit load_held;
  logic [7:0] held_value;
  bit skip_waiting;
  logic [7:0] skip_target;
  logic [31:0] model_phi;
  logic [23:0] model_freq;
  int model_skips;
  int model_repeats;
  int model_symbols;
  logic [7:0] pending_writes [$];

  function automatic void model_reset();
    model_index = 8'hFF;
    update_held = 1'b0;
    load_held = 1'b0;
    skip_waiting = 1'b0;
    model_phi = '0;
    model_freq = '0;
    model_skips = 0;
    model_repeats = 0;
    model_symbols = 0;
    pending_writes.delete();
  endfunction

  function automatic void model_beat();
    bit apply;
    bit repeat_now;
    bit lane_skip;
    bit schedule;
    bit taken;
    bit leave;
    bit waiting_after;
    logic [7:0] index;

    apply = update_held;
    repeat_now = apply && held_slip == SLIP_REPEAT;
    lane_skip = apply && held_slip == SLIP_SKIP;
    schedule = apply && held_slip == SLIP_SCHEDULE;
    taken = skip_waiting && !load_held && !repeat_now && model_index + 8'd1 == skip_target;
    leave = taken || (skip_waiting && load_held);
    waiting_after = schedule || (skip_waiting && !leave);

    if (repeat_now) begin
      model_repeats++;
    end else begin
      if (load_held)
        index = held_value;
      else if (lane_skip || taken)
        index = model_index + 8'd2;
      else
        index = model_index + 8'd1;
      model_index = index;
      model_symbols++;
      pending_writes.push_back(index);
    end
    if (lane_skip || taken)
      model_skips++;

    if (apply) begin
      model_phi = {held_phase - (waiting_after ? TWO_SAMPLES : 24'd0), 8'h00};
      model_freq = held_freq;
    end else begin
      model_phi = model_phi + {{8{model_freq[23]}}, model_freq} + (leave ? TWO_SAMPLES_PHI : 32'd0);
    end

    if (schedule)
      skip_target = held_target;
    skip_waiting = waiting_after;
    update_held = 1'b0;
    load_held = 1'b0;
  endfunction

  // port monitor, silent until the first reset has acted
  bit tracking = 1'b0;
  logic [7:0] last_written;
  int writes_seen;
  logic [7:0] written [$];
  logic [2:0] request_history = '0;
  logic [1:0] dump_history = '0;
  logic [2:0] read_history = '0;
  logic [31:0] replies [$];
  logic [23:0] ted_errors [$];
  logic [63:0] read_words [$];
  bit read_seen = 1'b0;
  logic [63:0] last_read;

  // inputs of the cycle that is ending, as the lane registers them
  function automatic void account();
    request_history = {request_history[1:0], cfg_valid};
    dump_history = {dump_history[0], ted_dump};
    read_history = {read_history[1:0], rd_en};
    if (!rst_n) begin
      tracking = 1'b0;
      request_history = '0;
      dump_history = '0;
      model_reset();
      return;
    end
    if (!tracking) begin
      tracking = 1'b1;
      last_written = 8'hFF;
      writes_seen = 0;
      written.delete();
    end
    if (ph_valid) begin
      update_held = 1'b1;
      held_slip = ph_slip;
      held_phase = ph_phase;
      held_freq = ph_freq;
      held_target = ph_skip_index;
    end
    if (ix_load) begin
      load_held = 1'b1;
      held_value = ix_value;
    end
    if (smp_valid)
      model_beat();
  endfunction

  function automatic void observe();
    // rd_data is on clk_core, which no reset touches
    if (read_history[2]) begin
      read_words.push_back(rd_data);
      last_read = rd_data;
      read_seen = 1'b1;
    end else if (read_seen && rd_data !== last_read) begin
      fail($sformatf("rd_data changed to %h with no read 3 cycles before", rd_data));
      last_read = rd_data;
    end

    if (!tracking)
      return;

    if (cfg_rvalid !== request_history[2])
      fail($sformatf("cfg_rvalid %b, expected %b from cfg_valid 3 cycles before", cfg_rvalid, request_history[2]));
    else if (cfg_rvalid)
      replies.push_back(cfg_rdata);

    if (ted_valid !== dump_history[1])
      fail($sformatf("ted_valid %b, expected %b from ted_dump 2 cycles before", ted_valid, dump_history[1]));
    else if (ted_valid)
      ted_errors.push_back(ted_error);

    if (wr_index !== last_written) begin
      if (pending_writes.size() == 0) begin
        fail($sformatf("wr_index moved to %h with no symbol made", wr_index));
      end else begin
        logic [7:0] expected;
        expected = pending_writes.pop_front();
        if (wr_index !== expected)
          fail($sformatf("wr_index %h, expected %h", wr_index, expected));
      end
      last_written = wr_index;
      writes_seen++;
      written.push_back(wr_index);
    end
  endfunction

  // One call per clock. Inputs set after it are taken at the next rising edge, and every payload is
  // random while its valid is low.
  task automatic next_cycle();
    account();
    @(negedge clock);
    cycle++;
    observe();
    smp_valid = 1'b0;
    smp_data = {$urandom, $urandom};
    cfg_valid = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 8'($urandom);
    cfg_wdata = $urandom;
    ted_dump = 1'b0;
    ph_valid = 1'b0;
    ph_phase = 24'($urandom);
    ph_freq = 24'($urandom);
    ph_slip = 2'($urandom);
    ph_skip_index = 8'($urandom);
    ix_load = 1'b0;
    ix_value = 8'($urandom);
    rd_en = 1'b0;
    rd_addr = 7'($urandom);
  endtask

  // stimulus for the current cycle
  function automatic void put_beat(logic [63:0] data);
    smp_valid = 1'b1;
    smp_data = data;
  endfunction

  function automatic void put_update(logic [1:0] slip, logic [23:0] phase, logic [23:0] freq, logic [7:0] target);
    ph_valid = 1'b1;
    ph_slip = slip;
    ph_phase = phase;
    ph_freq = freq;
    ph_skip_index = target;
  endfunction

  function automatic void put_load(logic [7:0] value);
    ix_load = 1'b1;
    ix_value = value;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // within plus and minus 1.5 samples, and a drift below 2^-14 sample per beat
  function automatic logic [23:0] random_phase();
    return 24'($signed($urandom_range(24'h30_0000, 0)) - 32'sh18_0000);
  endfunction

  function automatic logic [23:0] random_freq();
    return 24'($signed($urandom_range(16'h8000, 0)) - 32'sh4000);
  endfunction

  // a load value that neither repeats the last index nor equals the next one
  function automatic logic [7:0] load_value_after(logic [7:0] index);
    return index + 8'($urandom_range(250, 3));
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic run_beats(int beats);
    repeat (beats) begin
      next_cycle();
      put_beat(random_word());
    end
  endtask

  task automatic reset_lane(int cycles);
    next_cycle();
    rst_n = 1'b0;
    repeat (cycles) next_cycle();
    rst_n = 1'b1;
  endtask

  // The pipeline only moves on sample beats, so symbols in flight need beats to reach the memory.
  task automatic flush(string name);
    int made;
    made = model_symbols;
    run_beats(FLUSH_BEATS);
    idle(4);
    if (writes_seen < made)
      fail($sformatf("%s: %0d symbols made before the flush, %0d written", name, made, writes_seen));
  endtask

  // configuration port
  task automatic request(logic write, logic [7:0] address, logic [31:0] data, output logic [31:0] reply);
    replies.delete();
    next_cycle();
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    repeat (3) next_cycle();
    if (replies.size() != 1) begin
      fail($sformatf("%0d replies to a request of address %h", replies.size(), address));
      reply = 'x;
    end else begin
      reply = replies.pop_front();
    end
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    request(1'b0, address, $urandom, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // deskew memory, one read per cycle
  task automatic read_memory(output logic [63:0] image [SLOTS]);
    read_words.delete();
    for (int address = 0; address < SLOTS; address++) begin
      next_cycle();
      rd_en = 1'b1;
      rd_addr = 7'(address);
    end
    repeat (3) next_cycle();
    if (read_words.size() != SLOTS) begin
      fail($sformatf("%0d words read back for %0d reads", read_words.size(), SLOTS));
      image = '{default: 'x};
    end else begin
      foreach (image[address])
        image[address] = read_words.pop_front();
    end
  endtask

  function automatic void report(string name, int errors_before, string summary);
    if (errors == errors_before)
      $display("case %-15s ok: %s", name, summary);
    else
      $display("case %-15s %0d errors: %s", name, errors - errors_before, summary);
  endfunction

  // reset values and the configuration port
  task automatic case_registers();
    int errors_before;
    logic [31:0] data;
    logic [31:0] reply;
    logic [7:0] unknown;
    errors_before = errors;

    reset_lane(4);
    idle(2);
    check_register(REG_ID, ID_VALUE, "ID");
    check_register(REG_CTRL, 32'd0, "CTRL");
    check_register(REG_INDEX, 32'h0000_00FF, "INDEX");
    check_register(REG_PHASE, 32'd0, "PHASE");
    check_register(REG_TED, 32'd0, "TED");
    check_register(REG_SYMBOLS, 32'd0, "SYMBOLS");
    check_register(REG_SLIPS, 32'd0, "SLIPS");
    check_register(8'h07, 32'd0, "address 0x07");
    unknown = 8'($urandom_range(255, 8));
    check_register(unknown, 32'd0, $sformatf("address %h", unknown));

    data = $urandom;
    request(1'b1, REG_CTRL, data, reply);
    if (reply !== {30'd0, data[1:0]})
      fail($sformatf("CTRL write of %h replies %h", data, reply));
    check_register(REG_CTRL, {30'd0, data[1:0]}, "CTRL after a write");
    request(1'b1, unknown, $urandom, reply);
    if (reply !== 32'd0)
      fail($sformatf("write to address %h replies %h", unknown, reply));
    request(1'b1, REG_INDEX, $urandom, reply);
    if (reply !== 32'h0000_00FF)
      fail($sformatf("write to INDEX replies %h", reply));
    request(1'b1, REG_CTRL, 32'd0, reply);

    report("registers", errors_before, $sformatf("reset values, CTRL written with %h", data));
  endtask

  // A load waits for the first sample beat at or after it, and a newer load replaces a waiting one.
  task automatic case_index_load();
    int errors_before;
    int loads;
    logic [7:0] value;
    logic [7:0] stale;
    errors_before = errors;
    loads = 0;

    reset_lane(3);
    run_beats(6);

    // alone in an idle cycle, beats three cycles later
    idle(2);
    next_cycle();
    put_load(load_value_after(model_index));
    loads++;
    idle(3);
    run_beats(5);

    // two loads in idle cycles
    idle(1);
    next_cycle();
    stale = load_value_after(model_index);
    put_load(stale);
    idle(2);
    next_cycle();
    value = load_value_after(model_index);
    if (value == stale)
      value = value + 8'd1;
    put_load(value);
    loads += 2;
    idle(2);
    run_beats(5);

    // with the sample beat
    next_cycle();
    put_load(load_value_after(model_index));
    put_beat(random_word());
    loads++;
    run_beats(4);

    // in the idle cycle right before a beat
    idle(2);
    next_cycle();
    put_load(load_value_after(model_index));
    loads++;
    run_beats(5);

    // an idle-cycle load replaced by one on the beat
    idle(1);
    next_cycle();
    stale = load_value_after(model_index);
    put_load(stale);
    next_cycle();
    value = load_value_after(model_index);
    if (value == stale)
      value = value + 8'd1;
    put_load(value);
    put_beat(random_word());
    loads += 2;
    run_beats(4);

    // back to back loads on consecutive beats
    next_cycle();
    put_load(load_value_after(model_index));
    put_beat(random_word());
    next_cycle();
    put_load(load_value_after(model_index));
    put_beat(random_word());
    loads += 2;
    run_beats(3);

    flush("index_load");
    check_register(REG_INDEX, {24'd0, last_written}, "INDEX");
    check_register(REG_SYMBOLS, writes_seen, "SYMBOLS");
    report("index_load", errors_before, $sformatf("%0d loads, %0d writes in order, INDEX %h", loads, writes_seen,
                                                  last_written));
  endtask

  // A scheduled skip takes its target from the cycle of ph_valid with ph_slip 11. Later updates and
  // ph_skip_index in other cycles must not move it.
  task automatic case_scheduled_skip();
    int errors_before;
    int taken;
    logic [7:0] first_target;
    logic [7:0] target;
    errors_before = errors;
    taken = 0;

    reset_lane(3);
    run_beats(8);

    // arriving in an idle cycle and applied three cycles later
    idle(1);
    next_cycle();
    target = model_index + 8'($urandom_range(12, 6));
    first_target = target;
    put_update(SLIP_SCHEDULE, random_phase(), random_freq(), target);
    idle(3);
    run_beats(1);
    idle(4);
    if (!skip_waiting)
      fail("scheduled skip not waiting after its update");
    check_register(REG_PHASE, {8'd0, model_phi[31:8]}, "PHASE while the skip waits");

    // updates while it waits, one on a beat and one held over idle cycles
    next_cycle();
    put_update(SLIP_NONE, random_phase(), random_freq(), target + 8'($urandom_range(200, 1)));
    put_beat(random_word());
    idle(2);
    next_cycle();
    put_update(SLIP_NONE, random_phase(), random_freq(), target - 8'($urandom_range(200, 1)));
    idle(2);
    check_register(REG_PHASE, {8'd0, model_phi[31:8]}, "PHASE before the held update");
    next_cycle();
    while (skip_waiting) begin
      put_beat(random_word());
      next_cycle();
    end
    taken++;
    run_beats(4);
    idle(4);
    check_register(REG_PHASE, {8'd0, model_phi[31:8]}, "PHASE after the skip");
    check_register(REG_SLIPS, {16'(model_skips), 16'(model_repeats)}, "SLIPS after the first skip");

    // on a beat cycle, with a repeat on the target beat that moves the skip on by one beat
    next_cycle();
    target = model_index + 8'($urandom_range(10, 5));
    put_update(SLIP_SCHEDULE, random_phase(), random_freq(), target);
    put_beat(random_word());
    next_cycle();
    while (model_index + 8'd1 != target) begin
      put_beat(random_word());
      next_cycle();
    end
    put_update(SLIP_REPEAT, random_phase(), random_freq(), 8'($urandom));
    put_beat(random_word());
    next_cycle();
    if (!skip_waiting)
      fail("scheduled skip taken on the repeat beat");
    put_beat(random_word());
    next_cycle();
    if (skip_waiting)
      fail("scheduled skip not taken on the beat after the repeat");
    taken++;
    run_beats(3);

    // in an idle cycle with the beat right after it
    idle(2);
    next_cycle();
    target = model_index + 8'($urandom_range(9, 4));
    put_update(SLIP_SCHEDULE, random_phase(), random_freq(), target);
    next_cycle();
    while (update_held || skip_waiting) begin
      put_beat(random_word());
      next_cycle();
    end
    taken++;
    run_beats(3);

    flush("scheduled_skip");
    if (model_skips != taken)
      fail($sformatf("model took %0d scheduled skips, %0d sent", model_skips, taken));
    check_register(REG_SLIPS, {16'(model_skips), 16'(model_repeats)}, "SLIPS");
    check_register(REG_PHASE, {8'd0, model_phi[31:8]}, "PHASE");
    check_register(REG_INDEX, {24'd0, last_written}, "INDEX");
    report("scheduled_skip", errors_before, $sformatf("%0d skips, first target %h, index %h", taken, first_target,
                                                      last_written));
  endtask

  // SLIPS holds 16-bit counts, so both are driven past 256
  task automatic case_slip_counts();
    int errors_before;
    int skips_left;
    int repeats_left;
    logic [31:0] slips;
    errors_before = errors;
    skips_left = MANY_SKIPS;
    repeats_left = MANY_REPEATS;

    reset_lane(3);
    run_beats(4);
    while (skips_left + repeats_left > 0) begin
      logic [1:0] slip;
      if ($urandom_range(skips_left + repeats_left - 1, 0) < skips_left) begin
        slip = SLIP_SKIP;
        skips_left--;
      end else begin
        slip = SLIP_REPEAT;
        repeats_left--;
      end
      next_cycle();
      put_update(slip, random_phase(), random_freq(), 8'($urandom));
      if ($urandom_range(1, 0))
        put_beat(random_word());
      else
        idle(1);
      run_beats($urandom_range(3, 1));
    end

    flush("slip_counts");
    request(1'b0, REG_SLIPS, $urandom, slips);
    if (slips !== {16'(MANY_SKIPS), 16'(MANY_REPEATS)} || model_skips != MANY_SKIPS || model_repeats != MANY_REPEATS)
      fail($sformatf("SLIPS reads %0d skips and %0d repeats, %0d and %0d applied", slips[31:16], slips[15:0],
                     model_skips, model_repeats));
    check_register(REG_SYMBOLS, writes_seen, "SYMBOLS");
    check_register(REG_PHASE, {8'd0, model_phi[31:8]}, "PHASE");
    report("slip_counts", errors_before, $sformatf("SLIPS %0d skips, %0d repeats, %0d writes in order", slips[31:16],
                                                   slips[15:0], writes_seen));
  endtask

  // one script of sample beats and events, played with and without idle cycles
  logic [63:0] script_data [SCRIPT_BEATS];
  bit script_update [SCRIPT_BEATS];
  logic [1:0] script_slip [SCRIPT_BEATS];
  logic [23:0] script_phase [SCRIPT_BEATS];
  logic [23:0] script_freq [SCRIPT_BEATS];
  int script_distance [SCRIPT_BEATS];
  bit script_load [SCRIPT_BEATS];
  int script_jump [SCRIPT_BEATS];
  bit script_dump [SCRIPT_BEATS];

  function automatic void make_script();
    logic [1:0] kinds [$];
    repeat (8) kinds.push_back(SLIP_REPEAT);
    repeat (4) kinds.push_back(SLIP_SKIP);
    repeat (2) kinds.push_back(SLIP_NONE);
    kinds.shuffle();
    for (int b = 0; b < SCRIPT_BEATS; b++) begin
      script_data[b] = random_word();
      script_update[b] = 1'b0;
      script_load[b] = 1'b0;
      script_dump[b] = b > 0 && b % DUMP_BEATS == 0;
    end

    // one update every 16 beats, longer than the scheduled skip waits
    for (int slot = 0; slot < 15; slot++) begin
      int b;
      b = 8 + 16 * slot;
      script_update[b] = 1'b1;
      script_slip[b] = slot == 5 ? SLIP_SCHEDULE : kinds.pop_front();
      script_phase[b] = random_phase();
      script_freq[b] = random_freq();
      script_distance[b] = $urandom_range(12, 4);
    end

    // loads between updates, clear of the scheduled skip's wait
    script_load[48] = 1'b1;
    script_jump[48] = $urandom_range(250, 3);
    script_load[160] = 1'b1;
    script_jump[160] = $urandom_range(250, 3);
  endfunction

  // Where idle cycles are played, each event goes into the beat's cycle or an idle cycle before it,
  // sometimes after a decoy that it must replace.
  task automatic play_script(bit sparse);
    for (int b = 0; b < SCRIPT_BEATS; b++) begin
      int gap;
      int update_at;
      int decoy_at;
      int load_at;
      int load_decoy_at;
      int dump_at;
      gap = sparse ? $urandom_range(3, 0) : 0;
      update_at = $urandom_range(gap, 0);
      decoy_at = update_at < gap && $urandom_range(1, 0) ? $urandom_range(gap, update_at + 1) : -1;
      load_at = $urandom_range(gap, 0);
      load_decoy_at = load_at < gap && $urandom_range(1, 0) ? $urandom_range(gap, load_at + 1) : -1;
      dump_at = $urandom_range(gap, 0);
      for (int position = gap; position >= 0; position--) begin
        next_cycle();
        if (script_update[b] && position == decoy_at)
          put_update(2'($urandom), 24'($urandom), 24'($urandom), 8'($urandom));
        if (script_update[b] && position == update_at)
          put_update(script_slip[b], script_phase[b], script_freq[b], model_index + 8'(script_distance[b]));
        if (script_load[b] && position == load_decoy_at)
          put_load(8'($urandom));
        if (script_load[b] && position == load_at)
          put_load(model_index + 8'(script_jump[b]));
        if (script_dump[b] && position == dump_at)
          ted_dump = 1'b1;
        if (position == 0)
          put_beat(script_data[b]);
      end
    end
  endtask

  typedef struct {
    logic [23:0] errors [$];
    logic [7:0] indices [$];
    logic [31:0] registers [7];
    logic [63:0] image [SLOTS];
  } record_t;

  task automatic collect(output record_t record);
    logic [31:0] value;
    idle(4);
    record.errors = ted_errors;
    record.indices = written;
    for (int address = 0; address < 7; address++) begin
      request(1'b0, 8'(address), $urandom, value);
      record.registers[address] = value;
    end
    read_memory(record.image);
    if (record.registers[REG_INDEX] !== {24'd0, last_written})
      fail($sformatf("INDEX %h, last write %h", record.registers[REG_INDEX], last_written));
    if (record.registers[REG_SYMBOLS] !== writes_seen)
      fail($sformatf("SYMBOLS %0d, %0d writes seen", record.registers[REG_SYMBOLS], writes_seen));
    if (record.registers[REG_SLIPS] !== {16'(model_skips), 16'(model_repeats)})
      fail($sformatf("SLIPS %h, expected %0d skips and %0d repeats", record.registers[REG_SLIPS], model_skips,
                     model_repeats));
    if (record.registers[REG_PHASE] !== {8'd0, model_phi[31:8]})
      fail($sformatf("PHASE %h, expected %h", record.registers[REG_PHASE], model_phi[31:8]));
    if (record.errors.size() != 0 && record.registers[REG_TED] !== {8'd0, record.errors[$]})
      fail($sformatf("TED %h, last ted_error %h", record.registers[REG_TED], record.errors[$]));
  endtask

  // Two runs that differ only in what the lane must not depend on leave the same outputs.
  function automatic void compare(string name, record_t first, record_t second, int dumps);
    if (first.errors.size() != dumps || second.errors.size() != dumps)
      fail($sformatf("%s: %0d and %0d detector sums, expected %0d", name, first.errors.size(), second.errors.size(),
                     dumps));
    else
      foreach (first.errors[k])
        if (first.errors[k] !== second.errors[k])
          fail($sformatf("%s: detector sum %0d is %h and %h", name, k, first.errors[k], second.errors[k]));
    if (first.indices.size() != second.indices.size()) begin
      fail($sformatf("%s: %0d and %0d writes", name, first.indices.size(), second.indices.size()));
      return;
    end
    foreach (first.indices[k])
      if (first.indices[k] !== second.indices[k]) begin
        fail($sformatf("%s: write %0d has index %h and %h", name, k, first.indices[k], second.indices[k]));
        return;
      end
    foreach (first.registers[address])
      if (first.registers[address] !== second.registers[address])
        fail($sformatf("%s: register %0d reads %h and %h", name, address, first.registers[address],
                       second.registers[address]));
    foreach (first.indices[k]) begin
      int slot;
      slot = first.indices[k] % SLOTS;
      if (first.image[slot] !== second.image[slot])
        fail($sformatf("%s: slot %0h holds %h and %h", name, slot, first.image[slot], second.image[slot]));
    end
  endfunction

  // A cycle without smp_valid pauses the sample path and loses nothing.
  task automatic case_pause();
    int errors_before;
    logic [31:0] reply;
    logic [1:0] shift;
    record_t dense;
    record_t sparse;
    int dense_cycles;
    int sparse_cycles;
    errors_before = errors;
    make_script();
    shift = 2'($urandom);

    reset_lane(3);
    request(1'b1, REG_CTRL, {30'd0, shift}, reply);
    ted_errors.delete();
    dense_cycles = cycle;
    play_script(1'b0);
    dense_cycles = cycle - dense_cycles;
    collect(dense);

    reset_lane(3);
    request(1'b1, REG_CTRL, {30'd0, shift}, reply);
    ted_errors.delete();
    sparse_cycles = cycle;
    play_script(1'b1);
    sparse_cycles = cycle - sparse_cycles;
    collect(sparse);

    compare("pause", dense, sparse, SCRIPT_EVENTS / DUMP_BEATS);
    report("pause", errors_before, $sformatf("%0d beats in %0d and %0d cycles, %0d sums, %0d writes, SLIPS %h",
                                             SCRIPT_BEATS, dense_cycles, sparse_cycles, sparse.errors.size(),
                                             sparse.indices.size(), sparse.registers[REG_SLIPS]));
  endtask

  // One low cycle of rst_n resets the lane as fully as a long reset.
  task automatic case_short_reset();
    int errors_before;
    logic [63:0] lead [LEAD_BEATS];
    logic [63:0] tail [TAIL_BEATS];
    record_t long_reset;
    record_t short_reset;
    errors_before = errors;
    foreach (lead[b])
      lead[b] = random_word();
    foreach (tail[b])
      tail[b] = random_word();

    for (int pass = 0; pass < 2; pass++) begin
      reset_lane(3);
      foreach (lead[b]) begin
        next_cycle();
        put_beat(lead[b]);
      end
      reset_lane(pass == 0 ? 6 : 1);
      ted_errors.delete();
      foreach (tail[b]) begin
        if (b > 0)
          next_cycle();
        put_beat(tail[b]);
        ted_dump = b > 0 && b % DUMP_BEATS == 0;
      end
      if (pass == 0)
        collect(long_reset);
      else
        collect(short_reset);
    end

    compare("short_reset", long_reset, short_reset, 2);
    report("short_reset", errors_before, $sformatf("sums %h %h after 6 and after 1 reset cycle, %0d writes",
                                                   short_reset.errors[0], short_reset.errors[1],
                                                   short_reset.indices.size()));
  endtask

  // A slot keeps its word until a symbol of its index is written again. That holds over idle cycles,
  // through a reset that arrives with samples and while the pipeline refills after it.
  task automatic case_memory_hold();
    int errors_before;
    logic [63:0] saved [SLOTS];
    logic [63:0] after_reset [SLOTS];
    logic [63:0] refilled [SLOTS];
    bit allowed [SLOTS];
    int mark;
    int held;
    errors_before = errors;

    reset_lane(3);
    run_beats(300);
    idle(4);
    read_memory(saved);
    mark = written.size();

    // samples run into the reset
    run_beats(12);
    next_cycle();
    allowed = '{default: 1'b0};
    for (int k = mark; k < written.size(); k++)
      allowed[written[k] % SLOTS] = 1'b1;
    foreach (pending_writes[k])
      allowed[pending_writes[k] % SLOTS] = 1'b1;
    if (allowed[SLOTS - 1])
      fail("slot 7F may be written before the reset, so its check cannot run");
    rst_n = 1'b0;
    put_beat(random_word());
    repeat (2) begin
      next_cycle();
      put_beat(random_word());
    end
    idle(5);
    rst_n = 1'b1;
    idle(4);
    check_register(REG_INDEX, 32'h0000_00FF, "INDEX after the reset");
    check_register(REG_SYMBOLS, 32'd0, "SYMBOLS after the reset");
    read_memory(after_reset);
    held = 0;
    foreach (saved[slot])
      if (!allowed[slot]) begin
        held++;
        if (after_reset[slot] !== saved[slot])
          fail($sformatf("slot %0h changed over the reset from %h to %h", slot, saved[slot], after_reset[slot]));
      end

    // refill from index 0
    run_beats(20);
    idle(4);
    read_memory(refilled);
    allowed = '{default: 1'b0};
    foreach (written[k])
      allowed[written[k] % SLOTS] = 1'b1;
    if (written.size() == 0)
      fail("no symbol written after the reset");
    foreach (refilled[slot])
      if (!allowed[slot] && refilled[slot] !== after_reset[slot])
        fail($sformatf("slot %0h changed with no write of its index, from %h to %h", slot, after_reset[slot],
                       refilled[slot]));
    report("memory_hold", errors_before, $sformatf("%0d slots held over the reset, %0d rewritten after it, slot 7F %s",
                                                   held, written.size(),
                                                   refilled[SLOTS - 1] === saved[SLOTS - 1] ? "kept" : "lost"));
  endtask

  initial begin
    int seed;
    real period_ns;
    seed = 1;
    period_ns = 0.941176;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    half = period_ns / 2.0;
    void'($urandom(seed));
    $display("lane_tb: seed %0d, period %0.6f ns", seed, period_ns);

    idle(8);
    case_registers();
    case_index_load();
    case_scheduled_skip();
    case_slip_counts();
    case_pause();
    case_short_reset();
    case_memory_hold();

    $display("%0d cycles, %0d errors", cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    real period_ns;
    period_ns = 0.941176;
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns * MAX_CYCLES);
    $display("watchdog: %0d cycles", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
