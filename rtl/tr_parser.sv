module tr_parser
  import suhail_tr_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  input  logic config_valid,
  input  logic [31:0] config_data,
  input  logic config_last,
  input  logic [LANES-1:0] lane_ready,

  output logic request_valid,
  output logic request_write,
  output logic [7:0] request_address,
  output logic [31:0] request_data,
  input  logic [7:0] response_status,
  input  logic [31:0] response_data,

  output logic [LANES-1:0] cfg_valid,
  output logic cfg_write,
  output logic [7:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [LANES-1:0] cfg_rvalid,
  input  logic [LANES-1:0][31:0] cfg_rdata,

  output logic control_write,
  output logic [15:0] control_data,

  output logic reply_valid,
  output logic reply_last,
  output logic [7:0] reply_status,
  output logic [15:0] reply_address,
  output logic [31:0] reply_data
);

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_DATA,
    DISCARD,
    EXTRA
  } parser_state_t;

  typedef enum logic [1:0] {
    ACCESS_NONE,
    ACCESS_TOP,
    ACCESS_LANE
  } access_t;

  typedef struct packed {
    logic valid;
    logic last;
    logic read;
    access_t access;
    logic [2:0] lane;
    logic [7:0] status;
    logic [15:0] address;
    logic [31:0] data;
  } record_t;

  localparam int LANE_REGISTERS = 7;
  localparam logic [7:0] LANE_CTRL = 8'h01;

  parser_state_t state;
  parser_state_t state_next;
  logic write_packet;
  logic [15:0] address;
  logic [3:0] remaining;
  logic [7:0] discard_status;
  logic [7:0] discard_status_next;
  logic write_packet_next;
  logic [15:0] address_next;
  logic [3:0] remaining_next;

  logic [7:0] beat_op;
  logic [15:0] beat_address;
  logic [7:0] beat_count;
  logic [7:0] lane_page;
  logic [2:0] lane_number;
  record_t beat;

  assign beat_op = config_data[7:0];
  assign beat_address = config_data[23:8];
  assign beat_count = config_data[31:24];
  assign lane_page = address[15:8] - 8'd1;
  assign lane_number = lane_page[2:0];

  // one reply record per request beat
  always_comb begin
    state_next = state;
    write_packet_next = write_packet;
    address_next = address;
    remaining_next = remaining;
    discard_status_next = discard_status;
    beat = '0;
    beat.valid = config_valid;
    beat.last = config_last;
    beat.access = ACCESS_NONE;
    beat.lane = lane_number;
    beat.address = address;
    beat.status = STATUS_OK;
    case (state)
      EXPECT_HEADER: begin
        beat.address = beat_address;
        beat.data = config_data;
        if (beat_op != OP_WRITE && beat_op != OP_READ) begin
          beat.status = STATUS_BAD_OP;
        end else if (beat_count == 8'd0 || beat_count > 8'(MAX_WORDS)) begin
          beat.status = STATUS_BAD_COUNT;
        end else if (config_last) begin
          beat.status = STATUS_TRUNCATED;
        end
        if (beat.status == STATUS_OK) begin
          state_next = EXPECT_DATA;
          write_packet_next = beat_op == OP_WRITE;
          address_next = beat_address;
          remaining_next = beat_count[3:0];
        end else if (!config_last) begin
          state_next = DISCARD;
          discard_status_next = beat.status;
          address_next = beat_address;
        end
      end
      EXPECT_DATA: begin
        beat.read = ~write_packet;
        address_next = address + 16'd1;
        remaining_next = remaining - 4'd1;
        if (config_last && remaining != 4'd1) begin
          beat.status = STATUS_TRUNCATED;
          state_next = EXPECT_HEADER;
        end else begin
          if (address[15:8] == 8'h00) begin
            beat.access = ACCESS_TOP;
          end else if (address[15:8] > 8'(LANES)) begin
            beat.status = STATUS_BAD_ADDRESS;
          end else if (address[7:0] >= 8'(LANE_REGISTERS) || (write_packet && address[7:0] != LANE_CTRL)) begin
            beat.status = STATUS_BAD_ADDRESS;
          end else if (!lane_ready[lane_number]) begin
            beat.status = STATUS_LANE_OFF;
          end else begin
            beat.access = ACCESS_LANE;
          end
          if (remaining == 4'd1) begin
            state_next = config_last ? EXPECT_HEADER : EXTRA;
          end
        end
      end
      DISCARD: begin
        beat.status = discard_status;
        address_next = address + 16'd1;
        if (config_last) begin
          state_next = EXPECT_HEADER;
        end
      end
      default: begin
        beat.status = STATUS_UNEXPECTED;
        beat.address = '0;
        if (config_last) begin
          state_next = EXPECT_HEADER;
        end
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= EXPECT_HEADER;
      write_packet <= 1'b0;
      address <= '0;
      remaining <= '0;
      discard_status <= STATUS_OK;
    end else if (config_valid) begin
      state <= state_next;
      write_packet <= write_packet_next;
      address <= address_next;
      remaining <= remaining_next;
      discard_status <= discard_status_next;
    end
  end

  assign control_write = config_valid & write_packet & (beat.access == ACCESS_TOP) & (address == 16'h0001);
  assign control_data = config_data[15:0];

  // requests to the register file and the lanes
  record_t record_request;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      record_request <= '0;
      request_valid <= 1'b0;
      cfg_valid <= '0;
    end else begin
      record_request <= beat;
      request_valid <= config_valid & (beat.access == ACCESS_TOP);
      for (int lane = 0; lane < LANES; lane++) begin
        cfg_valid[lane] <= config_valid & (beat.access == ACCESS_LANE) & (beat.lane == 3'(lane));
      end
    end
  end

  always_ff @(posedge clock) begin
    request_write <= ~beat.read;
    request_address <= address[7:0];
    request_data <= config_data;
    cfg_write <= ~beat.read;
    cfg_addr <= address[7:0];
    cfg_wdata <= config_data;
  end

  // the register file answers from its output register one cycle after the request
  record_t record_top;
  record_t record_answered;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      record_top <= '0;
    end else begin
      record_top <= record_request;
    end
  end

  always_comb begin
    record_answered = record_top;
    if (record_top.access == ACCESS_TOP) begin
      record_answered.status = response_status;
      if (response_status != STATUS_OK) begin
        record_answered.data = '0;
      end else begin
        record_answered.data = response_data;
      end
    end
  end

  // wait for the lanes, which answer a fixed number of cycles after cfg_valid
  record_t record_delay [LANE_CFG_LATENCY];
  logic [LANES-1:0] lane_answer;
  logic [LANES-1:0][31:0] lane_answer_data;
  record_t record_last;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int stage = 0; stage < LANE_CFG_LATENCY; stage++) begin
        record_delay[stage] <= '0;
      end
      lane_answer <= '0;
    end else begin
      record_delay[0] <= record_answered;
      for (int stage = 1; stage < LANE_CFG_LATENCY; stage++) begin
        record_delay[stage] <= record_delay[stage-1];
      end
      lane_answer <= cfg_rvalid;
    end
  end

  always_ff @(posedge clock) begin
    lane_answer_data <= cfg_rdata;
  end

  // a lane that stopped or went into reset after the check gives no answer
  always_comb begin
    record_last = record_delay[LANE_CFG_LATENCY-1];
    if (record_last.access == ACCESS_LANE) begin
      if (!lane_answer[record_last.lane]) begin
        record_last.status = STATUS_LANE_OFF;
        record_last.data = '0;
      end else begin
        record_last.data = lane_answer_data[record_last.lane];
      end
    end
  end

  assign reply_valid = record_last.valid;
  assign reply_last = record_last.last;
  assign reply_status = record_last.status;
  assign reply_address = record_last.address;
  assign reply_data = record_last.data;

endmodule
