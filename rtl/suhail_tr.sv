module suhail_tr
  import suhail_tr_pkg::*;
(
  input  logic clk_a,
  input  logic clk_b,
  input  logic scan_clk,
  input  logic rst_n,

  input  logic [511:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tuser,
  input  logic s_axis_tlast,
  output logic s_axis_tready,

  output logic [511:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  output logic [9:0] m_axis_tuser,

  input  logic sb_rate_sel,
  output logic sb_rate_ack,
  output logic [7:0] sb_lock,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  logic clk_rate;
  logic clk_core;
  logic [LANES-1:0] clk_lane;
  logic reset_a_n;
  logic reset_b_n;
  logic reset_scan_n;
  logic reset_rate_n;
  logic reset_core_n;
  logic rate_b_enable;
  logic rate;
  logic rate_mux_select;
  logic rate_pause;

  // lane pins
  logic [LANES-1:0] lane_rst_n;
  logic [LANES-1:0] lane_clock_enable;
  logic [LANES-1:0] lane_smp_valid;
  logic [LANES-1:0][LANE_BITS-1:0] lane_smp_data;
  logic [LANES-1:0] lane_cfg_valid;
  logic lane_cfg_write;
  logic [7:0] lane_cfg_addr;
  logic [31:0] lane_cfg_wdata;
  logic [LANES-1:0] lane_cfg_rvalid;
  logic [LANES-1:0][31:0] lane_cfg_rdata;
  logic [LANES-1:0] lane_ted_dump;
  logic [LANES-1:0] lane_ted_valid;
  logic [LANES-1:0][ERROR_BITS-1:0] lane_ted_error;
  logic [LANES-1:0] lane_ph_valid;
  logic [LANES-1:0][PHASE_BITS-1:0] lane_ph_phase;
  logic [PHASE_BITS-1:0] lane_ph_freq;
  logic [LANES-1:0][1:0] lane_ph_slip;
  logic [LANES-1:0][INDEX_BITS-1:0] lane_ph_skip_index;
  logic [LANES-1:0] lane_ix_load;
  logic [LANES-1:0][INDEX_BITS-1:0] lane_ix_value;
  logic [LANES-1:0][INDEX_BITS-1:0] lane_wr_index;
  logic [LANES-1:0] lane_rd_en;
  logic [LANES-1:0][RAM_ADDR_BITS-1:0] lane_rd_addr;
  logic [LANES-1:0][LANE_BITS-1:0] lane_rd_data;

  // between units
  logic sample_valid;
  logic config_valid;
  logic [31:0] config_data;
  logic config_last;
  logic dump_guard;
  logic request_valid;
  logic request_write;
  logic [7:0] request_address;
  logic [31:0] request_data;
  logic [7:0] response_status;
  logic [31:0] response_data;
  logic reply_valid;
  logic reply_last;
  logic [7:0] reply_status;
  logic [15:0] reply_address;
  logic [31:0] reply_data;
  logic head_valid;
  logic [56:0] head_data;
  logic reply_pop;
  logic [11:0] hysteresis;
  logic [15:0] lock_threshold;
  logic [3:0] lock_count;
  logic [15:0] gain_theta;
  logic [15:0] gain_omega;
  logic [15:0] gain_coupling;
  logic [LANES-1:0][15:0] gain_sigma;
  logic [LANES-1:0][7:0] skew;
  logic [LANES-1:0] skew_written;
  logic capture_valid;
  logic sum_valid;
  logic signed [ERROR_BITS+2:0] error_sum;
  logic [LANES-1:0][ERROR_BITS-1:0] lane_error;
  logic [LANES-1:0] lane_active;
  logic decision_valid;
  logic [1:0] common_slip;
  logic [LANES-1:0][1:0] lane_change;
  logic [LANES-1:0][1:0] lane_send;
  logic kalman_busy;
  logic acquiring;
  logic [PHASE_BITS-1:0] theta;
  logic [PHASE_BITS-1:0] omega;
  logic [LANES-1:0][PHASE_BITS-1:0] sigma;
  logic [15:0] common_repeats;
  logic [15:0] common_skips;
  logic rate_change;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] in_reduction;
  logic [LANES-1:0] restarting;
  logic [LANES-1:0] lock;
  logic [LANES-1:0] lock_loss;
  logic read_valid;
  logic read_drop;
  logic [LANES-1:0] read_void;
  logic [LANES-1:0] overflow_set;
  logic [LANES-1:0][7:0] lane_slips;
  logic [LANES-1:0][INDEX_BITS-1:0] restart_index;
  logic apply_pending;
  logic common_hold;
  logic [LANES-1:0] lane_hold;
  logic [LANES-1:0] index_start;
  logic quiet;
  logic started;
  logic control_write;
  logic [15:0] control_data;
  logic read_reply;

  // resets, released in each clock domain
  tr_reset_sync u_reset_sync_a (
    .clock(clk_a),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(reset_a_n)
  );

  tr_reset_sync u_reset_sync_b (
    .clock(clk_b),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(reset_b_n)
  );

  tr_reset_sync u_reset_sync_scan (
    .clock(scan_clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(reset_scan_n)
  );

  tr_reset_sync u_reset_sync_rate (
    .clock(clk_rate),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(reset_rate_n)
  );

  tr_reset_sync u_reset_sync_core (
    .clock(clk_core),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(reset_core_n)
  );

  // clock muxes
  tr_clock_mux u_rate_mux (
    .clock_0(clk_a),
    .clock_1(clk_b),
    .reset_0_n(reset_a_n),
    .reset_1_n(reset_b_n),
    .clear_0(1'b0),
    .clear_1(1'b0),
    .select(rate_mux_select),
    .clock_out(clk_rate),
    .enable_1(rate_b_enable)
  );

  // test_mode clears the far side at once, which the latch in each gate keeps glitch-free as long
  // as scan_clk rests low when test_mode falls
  tr_clock_mux u_test_mux (
    .clock_0(clk_rate),
    .clock_1(scan_clk),
    .reset_0_n(reset_rate_n),
    .reset_1_n(reset_scan_n),
    .clear_0(test_mode),
    .clear_1(~test_mode),
    .select(test_mode),
    .clock_out(clk_core),
    .enable_1()
  );

  tr_sync u_rate_ack_sync (
    .clock(clk_core),
    .reset_n(reset_core_n),
    .data_in(rate_b_enable),
    .data_out(rate)
  );

  assign sb_rate_ack = rate;

  // rate switch handshake
  tr_rate_control u_rate_control (
    .clock(clk_core),
    .reset_n(reset_core_n),
    .rate_select(sb_rate_sel),
    .rate(rate),
    .rate_change(rate_change),
    .mux_select(rate_mux_select),
    .pause(rate_pause)
  );

  // lane clock gates
  tr_clock_gate u_lane_gate0 (
    .clock(clk_core),
    .enable(lane_clock_enable[0]),
    .test_enable(scan_en),
    .gated_clock(clk_lane[0])
  );

  tr_clock_gate u_lane_gate1 (
    .clock(clk_core),
    .enable(lane_clock_enable[1]),
    .test_enable(scan_en),
    .gated_clock(clk_lane[1])
  );

  tr_clock_gate u_lane_gate2 (
    .clock(clk_core),
    .enable(lane_clock_enable[2]),
    .test_enable(scan_en),
    .gated_clock(clk_lane[2])
  );

  tr_clock_gate u_lane_gate3 (
    .clock(clk_core),
    .enable(lane_clock_enable[3]),
    .test_enable(scan_en),
    .gated_clock(clk_lane[3])
  );

  tr_clock_gate u_lane_gate4 (
    .clock(clk_core),
    .enable(lane_clock_enable[4]),
    .test_enable(scan_en),
    .gated_clock(clk_lane[4])
  );

  tr_clock_gate u_lane_gate5 (
    .clock(clk_core),
    .enable(lane_clock_enable[5]),
    .test_enable(scan_en),
    .gated_clock(clk_lane[5])
  );

  tr_clock_gate u_lane_gate6 (
    .clock(clk_core),
    .enable(lane_clock_enable[6]),
    .test_enable(scan_en),
    .gated_clock(clk_lane[6])
  );

  tr_clock_gate u_lane_gate7 (
    .clock(clk_core),
    .enable(lane_clock_enable[7]),
    .test_enable(scan_en),
    .gated_clock(clk_lane[7])
  );

  // input bank
  tr_input_bank u_input_bank (
    .clock(clk_core),
    .reset_n(reset_core_n),
    .started(started),
    .pause(rate_pause),
    .lane_ready(lane_ready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .sample_valid(sample_valid),
    .config_valid(config_valid),
    .config_data(config_data),
    .config_last(config_last),
    .dump_guard(dump_guard),
    .lane_valid(lane_smp_valid),
    .lane_data(lane_smp_data),
    .lane_dump(lane_ted_dump)
  );

  // configuration
  tr_parser u_parser (
    .clock(clk_core),
    .reset_n(reset_core_n),
    .config_valid(config_valid),
    .config_data(config_data),
    .config_last(config_last),
    .lane_ready(lane_ready),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .response_status(response_status),
    .response_data(response_data),
    .cfg_valid(lane_cfg_valid),
    .cfg_write(lane_cfg_write),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .cfg_rvalid(lane_cfg_rvalid),
    .cfg_rdata(lane_cfg_rdata),
    .control_write(control_write),
    .control_data(control_data),
    .reply_valid(reply_valid),
    .reply_last(reply_last),
    .reply_status(reply_status),
    .reply_address(reply_address),
    .reply_data(reply_data)
  );

  tr_registers u_registers (
    .clock(clk_core),
    .reset_n(reset_core_n),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .response_status(response_status),
    .response_data(response_data),
    .lock(lock),
    .rate(rate),
    .restart_busy(restarting),
    .overflow_set(overflow_set),
    .lock_loss(lock_loss),
    .theta(theta),
    .omega(omega),
    .sigma(sigma),
    .lane_slips(lane_slips),
    .common_repeats(common_repeats),
    .common_skips(common_skips),
    .hysteresis(hysteresis),
    .lock_threshold(lock_threshold),
    .lock_count(lock_count),
    .gain_theta(gain_theta),
    .gain_omega(gain_omega),
    .gain_coupling(gain_coupling),
    .gain_sigma(gain_sigma),
    .skew(skew),
    .skew_written(skew_written)
  );

  tr_reply_queue #(
    .WIDTH(57),
    .DEPTH(4)
  ) u_reply_queue (
    .clock(clk_core),
    .reset_n(reset_core_n),
    .push(reply_valid),
    .push_data({reply_last, reply_status, reply_address, reply_data}),
    .pop(reply_pop),
    .head_valid(head_valid),
    .head_data(head_data)
  );

  // timing loop
  tr_reduce u_reduce (
    .clock(clk_core),
    .reset_n(reset_core_n),
    .flush(rate_change),
    .ted_dump(lane_ted_dump),
    .ted_valid(lane_ted_valid),
    .ted_error(lane_ted_error),
    .in_reduction(in_reduction),
    .capture_valid(capture_valid),
    .sum_valid(sum_valid),
    .error_sum(error_sum),
    .lane_error(lane_error),
    .lane_active(lane_active)
  );

  tr_kalman u_kalman (
    .clock(clk_core),
    .reset_n(reset_core_n),
    .clear(rate_change),
    .sum_valid(sum_valid),
    .error_sum(error_sum),
    .lane_error(lane_error),
    .lane_active(lane_active),
    .gain_theta(gain_theta),
    .gain_omega(gain_omega),
    .gain_coupling(gain_coupling),
    .gain_sigma(gain_sigma),
    .hysteresis(hysteresis),
    .lane_ready(lane_ready),
    .common_hold(common_hold),
    .lane_hold(lane_hold),
    .ph_valid(lane_ph_valid),
    .ph_phase(lane_ph_phase),
    .ph_freq(lane_ph_freq),
    .ph_slip(lane_ph_slip),
    .decision_valid(decision_valid),
    .common_slip(common_slip),
    .lane_change(lane_change),
    .lane_send(lane_send),
    .busy(kalman_busy),
    .acquiring(acquiring),
    .theta(theta),
    .omega(omega),
    .sigma(sigma),
    .common_repeats(common_repeats),
    .common_skips(common_skips)
  );

  // restart and lock
  assign quiet = ~dump_guard & ~capture_valid & ~sum_valid & ~kalman_busy & ~apply_pending;

  tr_restart u_restart (
    .clock(clk_core),
    .reset_n(reset_core_n),
    .control_write(control_write),
    .control_data(control_data),
    .cfg_sent(lane_cfg_valid),
    .dump_sent(lane_ted_dump),
    .rate(rate),
    .quiet(quiet),
    .sample_valid(sample_valid),
    .restart_index(restart_index),
    .lock_valid(sum_valid),
    .acquiring(acquiring),
    .lane_error(lane_error),
    .lane_active(lane_active),
    .lock_threshold(lock_threshold),
    .lock_count(lock_count),
    .started(started),
    .rate_change(rate_change),
    .lane_rst_n(lane_rst_n),
    .lane_clock_enable(lane_clock_enable),
    .index_start(index_start),
    .ix_load(lane_ix_load),
    .ix_value(lane_ix_value),
    .lane_ready(lane_ready),
    .in_reduction(in_reduction),
    .restarting(restarting),
    .lock(lock),
    .lock_loss(lock_loss)
  );

  assign sb_lock = lock & {LANES{reset_core_n}};

  // deskew read and output
  tr_deskew_read u_deskew_read (
    .clock(clk_core),
    .reset_n(reset_core_n),
    .rate_change(rate_change),
    .sample_valid(sample_valid),
    .config_valid(config_valid),
    .lane_ready(lane_ready),
    .decision_valid(decision_valid),
    .common_slip(common_slip),
    .lane_change(lane_change),
    .lane_send(lane_send),
    .skew(skew),
    .skew_written(skew_written),
    .restarting(restarting),
    .index_load(index_start),
    .wr_index(lane_wr_index),
    .rd_en(lane_rd_en),
    .rd_addr(lane_rd_addr),
    .read_valid(read_valid),
    .read_reply(read_reply),
    .read_drop(read_drop),
    .read_void(read_void),
    .overflow_set(overflow_set),
    .lane_slips(lane_slips),
    .restart_index(restart_index),
    .skip_index(lane_ph_skip_index),
    .common_hold(common_hold),
    .lane_hold(lane_hold),
    .apply_pending(apply_pending)
  );

  tr_output_bank u_output_bank (
    .clock(clk_core),
    .reset_n(reset_core_n),
    .read_valid(read_valid),
    .read_reply(read_reply),
    .read_drop(read_drop),
    .read_void(read_void),
    .rd_data(lane_rd_data),
    .reply_valid(head_valid),
    .reply_last(head_data[56]),
    .reply_status(head_data[55:48]),
    .reply_address(head_data[47:32]),
    .reply_data(head_data[31:0]),
    .reply_pop(reply_pop),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser)
  );

  // lane partitions
  tr_lane u_lane0 (
    .clk_lane(clk_lane[0]),
    .clk_core(clk_core),
    .rst_n(lane_rst_n[0]),
    .smp_valid(lane_smp_valid[0]),
    .smp_data(lane_smp_data[0]),
    .cfg_valid(lane_cfg_valid[0]),
    .cfg_write(lane_cfg_write),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .cfg_rvalid(lane_cfg_rvalid[0]),
    .cfg_rdata(lane_cfg_rdata[0]),
    .ted_dump(lane_ted_dump[0]),
    .ted_valid(lane_ted_valid[0]),
    .ted_error(lane_ted_error[0]),
    .ph_valid(lane_ph_valid[0]),
    .ph_phase(lane_ph_phase[0]),
    .ph_freq(lane_ph_freq),
    .ph_slip(lane_ph_slip[0]),
    .ph_skip_index(lane_ph_skip_index[0]),
    .ix_load(lane_ix_load[0]),
    .ix_value(lane_ix_value[0]),
    .wr_index(lane_wr_index[0]),
    .rd_en(lane_rd_en[0]),
    .rd_addr(lane_rd_addr[0]),
    .rd_data(lane_rd_data[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  tr_lane u_lane1 (
    .clk_lane(clk_lane[1]),
    .clk_core(clk_core),
    .rst_n(lane_rst_n[1]),
    .smp_valid(lane_smp_valid[1]),
    .smp_data(lane_smp_data[1]),
    .cfg_valid(lane_cfg_valid[1]),
    .cfg_write(lane_cfg_write),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .cfg_rvalid(lane_cfg_rvalid[1]),
    .cfg_rdata(lane_cfg_rdata[1]),
    .ted_dump(lane_ted_dump[1]),
    .ted_valid(lane_ted_valid[1]),
    .ted_error(lane_ted_error[1]),
    .ph_valid(lane_ph_valid[1]),
    .ph_phase(lane_ph_phase[1]),
    .ph_freq(lane_ph_freq),
    .ph_slip(lane_ph_slip[1]),
    .ph_skip_index(lane_ph_skip_index[1]),
    .ix_load(lane_ix_load[1]),
    .ix_value(lane_ix_value[1]),
    .wr_index(lane_wr_index[1]),
    .rd_en(lane_rd_en[1]),
    .rd_addr(lane_rd_addr[1]),
    .rd_data(lane_rd_data[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  tr_lane u_lane2 (
    .clk_lane(clk_lane[2]),
    .clk_core(clk_core),
    .rst_n(lane_rst_n[2]),
    .smp_valid(lane_smp_valid[2]),
    .smp_data(lane_smp_data[2]),
    .cfg_valid(lane_cfg_valid[2]),
    .cfg_write(lane_cfg_write),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .cfg_rvalid(lane_cfg_rvalid[2]),
    .cfg_rdata(lane_cfg_rdata[2]),
    .ted_dump(lane_ted_dump[2]),
    .ted_valid(lane_ted_valid[2]),
    .ted_error(lane_ted_error[2]),
    .ph_valid(lane_ph_valid[2]),
    .ph_phase(lane_ph_phase[2]),
    .ph_freq(lane_ph_freq),
    .ph_slip(lane_ph_slip[2]),
    .ph_skip_index(lane_ph_skip_index[2]),
    .ix_load(lane_ix_load[2]),
    .ix_value(lane_ix_value[2]),
    .wr_index(lane_wr_index[2]),
    .rd_en(lane_rd_en[2]),
    .rd_addr(lane_rd_addr[2]),
    .rd_data(lane_rd_data[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  tr_lane u_lane3 (
    .clk_lane(clk_lane[3]),
    .clk_core(clk_core),
    .rst_n(lane_rst_n[3]),
    .smp_valid(lane_smp_valid[3]),
    .smp_data(lane_smp_data[3]),
    .cfg_valid(lane_cfg_valid[3]),
    .cfg_write(lane_cfg_write),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .cfg_rvalid(lane_cfg_rvalid[3]),
    .cfg_rdata(lane_cfg_rdata[3]),
    .ted_dump(lane_ted_dump[3]),
    .ted_valid(lane_ted_valid[3]),
    .ted_error(lane_ted_error[3]),
    .ph_valid(lane_ph_valid[3]),
    .ph_phase(lane_ph_phase[3]),
    .ph_freq(lane_ph_freq),
    .ph_slip(lane_ph_slip[3]),
    .ph_skip_index(lane_ph_skip_index[3]),
    .ix_load(lane_ix_load[3]),
    .ix_value(lane_ix_value[3]),
    .wr_index(lane_wr_index[3]),
    .rd_en(lane_rd_en[3]),
    .rd_addr(lane_rd_addr[3]),
    .rd_data(lane_rd_data[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  tr_lane u_lane4 (
    .clk_lane(clk_lane[4]),
    .clk_core(clk_core),
    .rst_n(lane_rst_n[4]),
    .smp_valid(lane_smp_valid[4]),
    .smp_data(lane_smp_data[4]),
    .cfg_valid(lane_cfg_valid[4]),
    .cfg_write(lane_cfg_write),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .cfg_rvalid(lane_cfg_rvalid[4]),
    .cfg_rdata(lane_cfg_rdata[4]),
    .ted_dump(lane_ted_dump[4]),
    .ted_valid(lane_ted_valid[4]),
    .ted_error(lane_ted_error[4]),
    .ph_valid(lane_ph_valid[4]),
    .ph_phase(lane_ph_phase[4]),
    .ph_freq(lane_ph_freq),
    .ph_slip(lane_ph_slip[4]),
    .ph_skip_index(lane_ph_skip_index[4]),
    .ix_load(lane_ix_load[4]),
    .ix_value(lane_ix_value[4]),
    .wr_index(lane_wr_index[4]),
    .rd_en(lane_rd_en[4]),
    .rd_addr(lane_rd_addr[4]),
    .rd_data(lane_rd_data[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  tr_lane u_lane5 (
    .clk_lane(clk_lane[5]),
    .clk_core(clk_core),
    .rst_n(lane_rst_n[5]),
    .smp_valid(lane_smp_valid[5]),
    .smp_data(lane_smp_data[5]),
    .cfg_valid(lane_cfg_valid[5]),
    .cfg_write(lane_cfg_write),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .cfg_rvalid(lane_cfg_rvalid[5]),
    .cfg_rdata(lane_cfg_rdata[5]),
    .ted_dump(lane_ted_dump[5]),
    .ted_valid(lane_ted_valid[5]),
    .ted_error(lane_ted_error[5]),
    .ph_valid(lane_ph_valid[5]),
    .ph_phase(lane_ph_phase[5]),
    .ph_freq(lane_ph_freq),
    .ph_slip(lane_ph_slip[5]),
    .ph_skip_index(lane_ph_skip_index[5]),
    .ix_load(lane_ix_load[5]),
    .ix_value(lane_ix_value[5]),
    .wr_index(lane_wr_index[5]),
    .rd_en(lane_rd_en[5]),
    .rd_addr(lane_rd_addr[5]),
    .rd_data(lane_rd_data[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  tr_lane u_lane6 (
    .clk_lane(clk_lane[6]),
    .clk_core(clk_core),
    .rst_n(lane_rst_n[6]),
    .smp_valid(lane_smp_valid[6]),
    .smp_data(lane_smp_data[6]),
    .cfg_valid(lane_cfg_valid[6]),
    .cfg_write(lane_cfg_write),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .cfg_rvalid(lane_cfg_rvalid[6]),
    .cfg_rdata(lane_cfg_rdata[6]),
    .ted_dump(lane_ted_dump[6]),
    .ted_valid(lane_ted_valid[6]),
    .ted_error(lane_ted_error[6]),
    .ph_valid(lane_ph_valid[6]),
    .ph_phase(lane_ph_phase[6]),
    .ph_freq(lane_ph_freq),
    .ph_slip(lane_ph_slip[6]),
    .ph_skip_index(lane_ph_skip_index[6]),
    .ix_load(lane_ix_load[6]),
    .ix_value(lane_ix_value[6]),
    .wr_index(lane_wr_index[6]),
    .rd_en(lane_rd_en[6]),
    .rd_addr(lane_rd_addr[6]),
    .rd_data(lane_rd_data[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  tr_lane u_lane7 (
    .clk_lane(clk_lane[7]),
    .clk_core(clk_core),
    .rst_n(lane_rst_n[7]),
    .smp_valid(lane_smp_valid[7]),
    .smp_data(lane_smp_data[7]),
    .cfg_valid(lane_cfg_valid[7]),
    .cfg_write(lane_cfg_write),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .cfg_rvalid(lane_cfg_rvalid[7]),
    .cfg_rdata(lane_cfg_rdata[7]),
    .ted_dump(lane_ted_dump[7]),
    .ted_valid(lane_ted_valid[7]),
    .ted_error(lane_ted_error[7]),
    .ph_valid(lane_ph_valid[7]),
    .ph_phase(lane_ph_phase[7]),
    .ph_freq(lane_ph_freq),
    .ph_slip(lane_ph_slip[7]),
    .ph_skip_index(lane_ph_skip_index[7]),
    .ix_load(lane_ix_load[7]),
    .ix_value(lane_ix_value[7]),
    .wr_index(lane_wr_index[7]),
    .rd_en(lane_rd_en[7]),
    .rd_addr(lane_rd_addr[7]),
    .rd_data(lane_rd_data[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  // the top's own chains are stitched in layout
  assign scan_out[35:32] = 4'b0000;

endmodule
