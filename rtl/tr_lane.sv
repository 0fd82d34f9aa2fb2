module tr_lane (
  input  logic        clk_lane,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [63:0] smp_data,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  input  logic        ted_dump,
  output logic        ted_valid,
  output logic [23:0] ted_error,
  input  logic        ph_valid,
  input  logic [23:0] ph_phase,
  input  logic [23:0] ph_freq,
  input  logic [1:0]  ph_slip,
  input  logic [7:0]  ph_skip_index,
  input  logic        ix_load,
  input  logic [7:0]  ix_value,
  output logic [7:0]  wr_index,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic               reset_n_q;
  logic               reset;
  logic               sample_valid;
  logic [63:0]        sample_data;
  logic signed [31:0] phase;
  logic               phase_make;
  logic               phase_skip;
  logic [15:0]        repeat_count;
  logic [15:0]        skip_count;
  logic               beat_load;
  logic [7:0]         beat_load_index;
  logic signed [7:0]  taps [4][7];
  logic signed [7:0]  even_taps [4][6];
  logic signed [7:0]  odd_taps [4][6];
  logic signed [7:0]  even_out [4];
  logic signed [7:0]  odd_out [4];
  logic               symbol_ready;
  logic               write_enable;
  logic [6:0]         write_address;
  logic [63:0]        write_data;
  logic [31:0]        symbol_count;
  logic [1:0]         ted_shift;
  logic               read_enable;
  logic [6:0]         read_address;
  logic [63:0]        read_data;

  // scan chains are stitched in layout
  assign scan_out = '0;

  // reset, released in test mode
  always_ff @(posedge clk_lane)
    reset_n_q <= rst_n;

  assign reset = !reset_n_q && !test_mode;

  // sample port
  always_ff @(posedge clk_lane) begin
    sample_valid <= smp_valid;
    sample_data <= smp_data;
  end

  lane_phase u_phase (
    .clk           (clk_lane),
    .reset         (reset),
    .advance       (sample_valid),
    .ph_valid      (ph_valid),
    .ph_phase      (ph_phase),
    .ph_freq       (ph_freq),
    .ph_slip       (ph_slip),
    .ph_skip_index (ph_skip_index),
    .load          (beat_load),
    .load_index    (beat_load_index),
    .phase         (phase),
    .make          (phase_make),
    .skip          (phase_skip),
    .repeat_count  (repeat_count),
    .skip_count    (skip_count)
  );

  // rails: X I, X Q, Y I, Y Q; samples: X even, X odd, Y even, Y odd
  lane_rail u_rail_xi (
    .clk         (clk_lane),
    .reset       (reset),
    .advance     (sample_valid),
    .sample_even (sample_data[7:0]),
    .sample_odd  (sample_data[23:16]),
    .base        (phase[31:28]),
    .taps        (taps[0])
  );

  lane_rail u_rail_xq (
    .clk         (clk_lane),
    .reset       (reset),
    .advance     (sample_valid),
    .sample_even (sample_data[15:8]),
    .sample_odd  (sample_data[31:24]),
    .base        (phase[31:28]),
    .taps        (taps[1])
  );

  lane_rail u_rail_yi (
    .clk         (clk_lane),
    .reset       (reset),
    .advance     (sample_valid),
    .sample_even (sample_data[39:32]),
    .sample_odd  (sample_data[55:48]),
    .base        (phase[31:28]),
    .taps        (taps[2])
  );

  lane_rail u_rail_yq (
    .clk         (clk_lane),
    .reset       (reset),
    .advance     (sample_valid),
    .sample_even (sample_data[47:40]),
    .sample_odd  (sample_data[63:56]),
    .base        (phase[31:28]),
    .taps        (taps[3])
  );

  always_comb
    for (int r = 0; r < 4; r++)
      for (int k = 0; k < 6; k++) begin
        even_taps[r][k] = taps[r][k];
        odd_taps[r][k] = taps[r][k + 1];
      end

  lane_farrow u_farrow_xi_even (
    .clk     (clk_lane),
    .advance (sample_valid),
    .mu      (phase[27:16]),
    .taps    (even_taps[0]),
    .sample  (even_out[0])
  );

  lane_farrow u_farrow_xi_odd (
    .clk     (clk_lane),
    .advance (sample_valid),
    .mu      (phase[27:16]),
    .taps    (odd_taps[0]),
    .sample  (odd_out[0])
  );

  lane_farrow u_farrow_xq_even (
    .clk     (clk_lane),
    .advance (sample_valid),
    .mu      (phase[27:16]),
    .taps    (even_taps[1]),
    .sample  (even_out[1])
  );

  lane_farrow u_farrow_xq_odd (
    .clk     (clk_lane),
    .advance (sample_valid),
    .mu      (phase[27:16]),
    .taps    (odd_taps[1]),
    .sample  (odd_out[1])
  );

  lane_farrow u_farrow_yi_even (
    .clk     (clk_lane),
    .advance (sample_valid),
    .mu      (phase[27:16]),
    .taps    (even_taps[2]),
    .sample  (even_out[2])
  );

  lane_farrow u_farrow_yi_odd (
    .clk     (clk_lane),
    .advance (sample_valid),
    .mu      (phase[27:16]),
    .taps    (odd_taps[2]),
    .sample  (odd_out[2])
  );

  lane_farrow u_farrow_yq_even (
    .clk     (clk_lane),
    .advance (sample_valid),
    .mu      (phase[27:16]),
    .taps    (even_taps[3]),
    .sample  (even_out[3])
  );

  lane_farrow u_farrow_yq_odd (
    .clk     (clk_lane),
    .advance (sample_valid),
    .mu      (phase[27:16]),
    .taps    (odd_taps[3]),
    .sample  (odd_out[3])
  );

  // output symbol in the sample order of the input
  assign write_data = {odd_out[3], odd_out[2], even_out[3], even_out[2], odd_out[1], odd_out[0], even_out[1], even_out[0]};

  lane_ted u_ted (
    .clk         (clk_lane),
    .reset       (reset),
    .advance     (sample_valid),
    .make        (symbol_ready),
    .even_sample (even_out),
    .odd_sample  (odd_out),
    .ted_shift   (ted_shift),
    .ted_dump    (ted_dump),
    .ted_valid   (ted_valid),
    .ted_error   (ted_error)
  );

  lane_deskew_write u_write (
    .clk             (clk_lane),
    .reset           (reset),
    .advance         (sample_valid),
    .make            (phase_make),
    .skip            (phase_skip),
    .ix_load         (ix_load),
    .ix_value        (ix_value),
    .beat_load       (beat_load),
    .beat_load_index (beat_load_index),
    .symbol_ready    (symbol_ready),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .wr_index        (wr_index),
    .symbol_count    (symbol_count)
  );

  lane_config u_config (
    .clk          (clk_lane),
    .reset        (reset),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .ted_shift    (ted_shift),
    .wr_index     (wr_index),
    .phase        (phase[31:8]),
    .ted_error    (ted_error),
    .symbol_count (symbol_count),
    .repeat_count (repeat_count),
    .skip_count   (skip_count)
  );

  lane_read u_read (
    .clk_core     (clk_core),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  dsk_ram u_ram (
    .clk_write     (clk_lane),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .clk_read      (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
