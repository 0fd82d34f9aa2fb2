module tr_registers
  import suhail_tr_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  input  logic request_valid,
  input  logic request_write,
  input  logic [7:0] request_address,
  input  logic [31:0] request_data,
  output logic [7:0] response_status,
  output logic [31:0] response_data,

  input  logic [LANES-1:0] lock,
  input  logic rate,
  input  logic [LANES-1:0] restart_busy,
  input  logic [LANES-1:0] overflow_set,
  input  logic [LANES-1:0] lock_loss,
  input  logic [PHASE_BITS-1:0] theta,
  input  logic [PHASE_BITS-1:0] omega,
  input  logic [LANES-1:0][PHASE_BITS-1:0] sigma,
  input  logic [LANES-1:0][7:0] lane_slips,
  input  logic [15:0] common_repeats,
  input  logic [15:0] common_skips,

  output logic [11:0] hysteresis,
  output logic [15:0] lock_threshold,
  output logic [3:0] lock_count,
  output logic [15:0] gain_theta,
  output logic [15:0] gain_omega,
  output logic [15:0] gain_coupling,
  output logic [LANES-1:0][15:0] gain_sigma,
  output logic [LANES-1:0][7:0] skew,
  output logic [LANES-1:0] skew_written
);

  // reset values; the gains are those of the loop's derivation
  localparam logic [31:0] ID_VALUE = 32'h5452_0001;
  localparam logic [11:0] HYSTERESIS_DEFAULT = 12'h100;
  localparam logic [15:0] LOCK_THRESHOLD_DEFAULT = 16'h6100;
  localparam logic [3:0] LOCK_COUNT_DEFAULT = 4'd8;
  localparam logic [15:0] GAIN_THETA_DEFAULT = 16'h0400;
  localparam logic [15:0] GAIN_OMEGA_DEFAULT = 16'h030A;
  localparam logic [15:0] GAIN_COUPLING_DEFAULT = 16'h043D;
  localparam logic [15:0] GAIN_SIGMA_DEFAULT = 16'h21E8;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_OVERFLOW = 8'h03;
  localparam logic [7:0] ADDRESS_SLIP = 8'h04;
  localparam logic [7:0] ADDRESS_LOCK = 8'h05;
  localparam logic [7:0] ADDRESS_LOCK_LOST = 8'h06;
  localparam logic [7:0] ADDRESS_K_THETA = 8'h08;
  localparam logic [7:0] ADDRESS_K_OMEGA = 8'h09;
  localparam logic [7:0] ADDRESS_K_C = 8'h0A;
  localparam logic [7:0] ADDRESS_THETA = 8'h20;
  localparam logic [7:0] ADDRESS_OMEGA = 8'h21;
  localparam logic [7:0] ADDRESS_COMMON_SLIPS = 8'h38;

  logic [LANES-1:0] overflow;
  logic [LANES-1:0] lock_lost;
  (* keep *) logic lock_lost_selected;
  (* keep *) logic [LANES-1:0] lock_lost_view;
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] lane_reset;
  logic [2:0] lane;
  logic writable;
  logic readable;
  logic refused;
  logic [7:0] status;
  logic [31:0] read_data;
  logic write_enable;
  logic signed [7:0] skew_value;
  logic [31:0] written_view;

  assign lane = request_address[2:0];
  assign skew_value = $signed(request_data[7:0]);

  // decode
  always_comb begin
    writable = 1'b0;
    readable = 1'b1;
    refused = 1'b0;
    read_data = '0;
    case (request_address[7:3])
      5'h00: begin
        case (request_address)
          ADDRESS_ID: begin
            read_data = ID_VALUE;
          end
          ADDRESS_CTRL: begin
            writable = 1'b1;
            read_data = {16'h0000, lane_reset, lane_enable};
          end
          ADDRESS_STATUS: begin
            read_data = {8'h00, restart_busy, 7'h00, rate, lock};
          end
          ADDRESS_OVERFLOW: begin
            writable = 1'b1;
            read_data = {24'h000000, overflow};
          end
          ADDRESS_SLIP: begin
            writable = 1'b1;
            refused = request_write & (request_data[11:0] > MAX_HYSTERESIS);
            read_data = {20'h00000, hysteresis};
          end
          ADDRESS_LOCK: begin
            writable = 1'b1;
            read_data = {12'h000, lock_count, lock_threshold};
          end
          ADDRESS_LOCK_LOST: begin
            writable = 1'b1;
          end
          default: begin
            readable = 1'b0;
          end
        endcase
      end
      5'h01: begin
        case (request_address)
          ADDRESS_K_THETA: begin
            writable = 1'b1;
            read_data = {16'h0000, gain_theta};
          end
          ADDRESS_K_OMEGA: begin
            writable = 1'b1;
            read_data = {16'h0000, gain_omega};
          end
          ADDRESS_K_C: begin
            writable = 1'b1;
            read_data = {16'h0000, gain_coupling};
          end
          default: begin
            readable = 1'b0;
          end
        endcase
      end
      5'h02: begin
        writable = 1'b1;
        read_data = {16'h0000, gain_sigma[lane]};
      end
      5'h03: begin
        writable = 1'b1;
        refused = request_write & ((skew_value > 8'sd60) | (skew_value < -8'sd60));
        read_data = {24'h000000, skew[lane]};
      end
      5'h04: begin
        case (request_address)
          ADDRESS_THETA: begin
            read_data = {8'h00, theta};
          end
          ADDRESS_OMEGA: begin
            read_data = {8'h00, omega};
          end
          default: begin
            readable = 1'b0;
          end
        endcase
      end
      5'h05: begin
        read_data = {8'h00, sigma[lane]};
      end
      5'h06: begin
        read_data = {24'h000000, lane_slips[lane]};
      end
      5'h07: begin
        if (request_address == ADDRESS_COMMON_SLIPS) begin
          read_data = {common_skips, common_repeats};
        end else begin
          readable = 1'b0;
        end
      end
      default: begin
        readable = 1'b0;
      end
    endcase
  end

  always_comb begin
    status = STATUS_OK;
    if (!readable || (request_write && !writable)) begin
      status = STATUS_BAD_ADDRESS;
    end else if (refused) begin
      status = STATUS_REFUSED;
    end
  end

  assign write_enable = request_valid & request_write & (status == STATUS_OK);

  // a write answers with the register's value after the write
  always_comb begin
    written_view = '0;
    case (request_address[7:3])
      5'h00: begin
        if (request_address == ADDRESS_CTRL) begin
          written_view = {16'h0000, request_data[15:0]};
        end
        if (request_address == ADDRESS_OVERFLOW) begin
          written_view = {24'h000000, (overflow & ~request_data[7:0]) | overflow_set};
        end
        if (request_address == ADDRESS_SLIP) begin
          written_view = {20'h00000, request_data[11:0]};
        end
        if (request_address == ADDRESS_LOCK) begin
          written_view = {12'h000, request_data[19:0]};
        end
      end
      5'h03: begin
        written_view = {24'h000000, request_data[7:0]};
      end
      default: begin
        written_view = {16'h0000, request_data[15:0]};
      end
    endcase
  end

  // LOCK_LOST came as an ECO on the routed release 1.3. Its decode and read value are kept as nets
  // through synthesis and join the register multiplexer at its end, so that the ECO adds them to the
  // multiplexer's gates in the layout instead of building the multiplexer again.
  assign lock_lost_selected = request_address == ADDRESS_LOCK_LOST;

  always_comb begin
    lock_lost_view = '0;
    if (lock_lost_selected) begin
      lock_lost_view = request_write ? (lock_lost & ~request_data[7:0]) | lock_loss : lock_lost;
    end
  end

  always_ff @(posedge clock) begin
    response_status <= status;
    if (status != STATUS_OK) begin
      response_data <= '0;
    end else if (request_write) begin
      response_data <= written_view | {24'h000000, lock_lost_view};
    end else begin
      response_data <= read_data | {24'h000000, lock_lost_view};
    end
  end

  // writable registers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lane_enable <= '1;
      lane_reset <= '0;
      hysteresis <= HYSTERESIS_DEFAULT;
      lock_threshold <= LOCK_THRESHOLD_DEFAULT;
      lock_count <= LOCK_COUNT_DEFAULT;
      gain_theta <= GAIN_THETA_DEFAULT;
      gain_omega <= GAIN_OMEGA_DEFAULT;
      gain_coupling <= GAIN_COUPLING_DEFAULT;
      gain_sigma <= {LANES{GAIN_SIGMA_DEFAULT}};
      skew <= '0;
      skew_written <= '0;
    end else begin
      skew_written <= '0;
      if (write_enable) begin
        case (request_address[7:3])
          5'h00: begin
            if (request_address == ADDRESS_CTRL) begin
              lane_enable <= request_data[7:0];
              lane_reset <= request_data[15:8];
            end
            if (request_address == ADDRESS_SLIP) begin
              hysteresis <= request_data[11:0];
            end
            if (request_address == ADDRESS_LOCK) begin
              lock_threshold <= request_data[15:0];
              lock_count <= request_data[19:16];
            end
          end
          5'h01: begin
            if (request_address == ADDRESS_K_THETA) begin
              gain_theta <= request_data[15:0];
            end
            if (request_address == ADDRESS_K_OMEGA) begin
              gain_omega <= request_data[15:0];
            end
            if (request_address == ADDRESS_K_C) begin
              gain_coupling <= request_data[15:0];
            end
          end
          5'h02: begin
            gain_sigma[lane] <= request_data[15:0];
          end
          5'h03: begin
            skew[lane] <= request_data[7:0];
            skew_written[lane] <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // sticky flags, cleared by writing ones
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      overflow <= '0;
    end else if (write_enable && request_address == ADDRESS_OVERFLOW) begin
      overflow <= (overflow & ~request_data[7:0]) | overflow_set;
    end else begin
      overflow <= overflow | overflow_set;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lock_lost <= '0;
    end else if (request_valid && request_write && lock_lost_selected) begin
      lock_lost <= (lock_lost & ~request_data[7:0]) | lock_loss;
    end else begin
      lock_lost <= lock_lost | lock_loss;
    end
  end

endmodule
