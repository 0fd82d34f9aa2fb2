module lane_config (
  input  logic        clk,
  input  logic        reset,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  ted_shift,
  input  logic [7:0]  wr_index,
  input  logic [23:0] phase,
  input  logic [23:0] ted_error,
  input  logic [31:0] symbol_count,
  input  logic [15:0] repeat_count,
  input  logic [15:0] skip_count
);

  localparam logic [31:0] LANE_ID = 32'h4C41_0001;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_INDEX = 8'h02;
  localparam logic [7:0] ADDR_PHASE = 8'h03;
  localparam logic [7:0] ADDR_TED = 8'h04;
  localparam logic [7:0] ADDR_SYMBOLS = 8'h05;
  localparam logic [7:0] ADDR_SLIPS = 8'h06;

  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_data;
  logic        take;
  logic        write_ctrl;
  logic [31:0] read_value;
  logic        reply_valid;
  logic [31:0] reply_data;

  // port registers
  always_ff @(posedge clk) begin
    request_valid <= cfg_valid;
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_data <= cfg_wdata;
  end

  assign take = request_valid && !reset;
  assign write_ctrl = take && request_write && request_addr == ADDR_CTRL;

  always_ff @(posedge clk)
    if (reset || write_ctrl)
      ted_shift <= reset ? '0 : request_data[1:0];

  // a write replies with the value the register holds after it
  always_comb
    case (request_addr)
      ADDR_ID:      read_value = LANE_ID;
      ADDR_CTRL:    read_value = {30'd0, write_ctrl ? request_data[1:0] : ted_shift};
      ADDR_INDEX:   read_value = {24'd0, wr_index};
      ADDR_PHASE:   read_value = {8'd0, phase};
      ADDR_TED:     read_value = {8'd0, ted_error};
      ADDR_SYMBOLS: read_value = symbol_count;
      ADDR_SLIPS:   read_value = {skip_count, repeat_count};
      default:      read_value = '0;
    endcase

  // reply pipeline, three cycles from the pins
  always_ff @(posedge clk)
    reply_valid <= take;

  always_ff @(posedge clk)
    if (take)
      reply_data <= read_value;

  always_ff @(posedge clk)
    cfg_rvalid <= reply_valid && !reset;

  always_ff @(posedge clk)
    if (reply_valid)
      cfg_rdata <= reply_data;

endmodule
