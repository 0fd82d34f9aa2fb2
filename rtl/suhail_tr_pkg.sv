package suhail_tr_pkg;

  // interpolator size
  parameter int FARROW_ORDER = 3;

  // lane count and widths
  parameter int LANES = 8;
  parameter int SAMPLE_BITS = 16;
  parameter int LANE_BITS = 64;
  parameter int PHASE_BITS = 24;
  parameter int ERROR_BITS = 24;
  parameter int INDEX_BITS = 8;
  parameter int RAM_ADDR_BITS = 7;

  // loop
  parameter int DUMP_SYMBOLS = 64;
  parameter int LANE_CFG_LATENCY = 3;

  // lane pipeline: sample beats from the lane's pins to its memory write, and cycles from the pins
  // to wr_index at the top's input register
  parameter int LANE_WRITE_BEATS = FARROW_ORDER + 4;
  parameter int LANE_INDEX_CYCLES = 4;

  // configuration packets
  parameter logic [7:0] OP_WRITE = 8'h01;
  parameter logic [7:0] OP_READ = 8'h02;
  parameter int MAX_WORDS = 15;

  parameter logic [7:0] STATUS_OK = 8'd0;
  parameter logic [7:0] STATUS_BAD_OP = 8'd1;
  parameter logic [7:0] STATUS_BAD_COUNT = 8'd2;
  parameter logic [7:0] STATUS_TRUNCATED = 8'd3;
  parameter logic [7:0] STATUS_REFUSED = 8'd4;
  parameter logic [7:0] STATUS_BAD_ADDRESS = 8'd5;
  parameter logic [7:0] STATUS_LANE_OFF = 8'd6;
  parameter logic [7:0] STATUS_UNEXPECTED = 8'd7;

  parameter int MAX_SKEW = 60;

  // common skip: the dropped common symbol lies this far ahead of the common write index
  parameter int SKIP_LEAD = 72;

  // rate switch: edges from s_axis_tready falling to the new mux select, at least the stream latency
  // with margin, and from the change of sb_rate_ack to s_axis_tready rising
  parameter int RATE_DRAIN_CYCLES = 16;
  parameter int RATE_SETTLE_CYCLES = 32;

  // largest hysteresis whose phase reach stays inside the lane's basepoint range
  parameter logic [11:0] MAX_HYSTERESIS = 12'hCB0;

endpackage
