`timescale 1ns/1ps

module lane_scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime SCAN_HALF = 2.5;
  localparam int EXTRA = 64;
  localparam int SHIFTS = LONGEST + EXTRA;

  // the top's clock mux hands clk_core from the functional clock to scan_clk
  logic clock = 1'b0;
  realtime functional_half;
  realtime half;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  wire cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire ted_valid;
  wire [23:0] ted_error;
  wire [7:0] wr_index;
  wire [63:0] rd_data;

  // the functional clock at the grade under test
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $fatal(1, "FAIL +period_ns is missing: clk_a's period in ns at the grade under test");
    functional_half = period_ns / 2.0;
    half = functional_half;
    forever #(half) clock = ~clock;
  end

  tr_lane dut (
    .clk_lane(clock),
    .clk_core(clock),
    .rst_n(rst_n),
    .smp_valid(1'b0),
    .smp_data(64'd0),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(8'd0),
    .cfg_wdata(32'd0),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .ted_dump(1'b0),
    .ted_valid(ted_valid),
    .ted_error(ted_error),
    .ph_valid(1'b0),
    .ph_phase(24'd0),
    .ph_freq(24'd0),
    .ph_slip(2'd0),
    .ix_load(1'b0),
    .ix_value(8'd0),
    .wr_index(wr_index),
    .rd_en(1'b0),
    .rd_addr(7'd0),
    .rd_data(rd_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit pattern [CHAINS][SHIFTS];
  int errors [CHAINS];
  int checked [CHAINS];
  int failures = 0;

  task automatic functional_reset(int cycles);
    rst_n = 1'b0;
    repeat (8) @(posedge clock);
    rst_n = 1'b1;
    repeat (cycles) @(posedge clock);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++)
      for (int t = 0; t < SHIFTS; t++)
        pattern[c][t] = $urandom_range(1, 0);

    functional_reset(50);

    @(negedge clock);
    half = SCAN_HALF;
    test_mode = 1'b1;
    repeat (4) @(negedge clock);
    scan_en = 1'b1;

    for (int t = 0; t < SHIFTS; t++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern[c][t];
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        int age = t + 1 - CHAIN_LENGTH[c];
        logic expected;
        if (age < 0)
          continue;
        expected = pattern[c][age] ^ CHAIN_INVERT[c][0];
        checked[c]++;
        if (scan_out[CHAIN_OUT[c]] !== expected) begin
          if (errors[c] == 0)
            $display("chain %0d: scan_out[%0d] is %b after %0d shifts, expected %b",
                     c, CHAIN_OUT[c], scan_out[CHAIN_OUT[c]], t + 1, expected);
          errors[c]++;
        end
      end
    end

    scan_en = 1'b0;
    @(negedge clock);
    test_mode = 1'b0;
    half = functional_half;
    functional_reset(50);

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: length %0d, inverting %0d, out %0d, %0d bits checked, %0d wrong",
               c, CHAIN_LENGTH[c], CHAIN_INVERT[c], CHAIN_OUT[c], checked[c], errors[c]);
      if (errors[c] != 0 || checked[c] < EXTRA)
        failures++;
    end
    if ($isunknown({cfg_rvalid, ted_valid, wr_index})) begin
      $display("after shift, functional mode did not return: cfg_rvalid %b ted_valid %b wr_index %h",
               cfg_rvalid, ted_valid, wr_index);
      failures++;
    end
    if (failures != 0)
      $error("SCAN FAIL: %0d of %0d chains or the return to functional mode failed", failures, CHAINS);
    else
      $display("SCAN PASS: %0d chains, longest %0d", CHAINS, LONGEST);
    $finish;
  end

  initial begin
    #(1us + 2 * SCAN_HALF * (SHIFTS + 100));
    $error("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
