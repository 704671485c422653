// Timing recovery partition, two subcarriers

module trb_part
  import trb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,
  input  logic [127:0]          s_tdata,
  input  logic                  s_tvalid,
  input  logic                  s_tuser,
  output logic [63:0]           m_tdata,
  output logic                  m_tvalid,
  output logic [1:0]            est_valid,
  output logic [2*LAG_W-1:0]    est_lag,
  output logic [2*FRAC_W-1:0]   est_frac,
  output logic [2*PEAK_W-1:0]   est_peak,
  output logic [1:0]            est_edge,
  input  logic [1:0]            ph_load,
  input  logic [2*PHASE_W-1:0]  ph_word,
  input  logic [1:0]            ctl_capture,
  input  logic [1:0]            ctl_pass,
  input  logic [2*LAG_W-1:0]    ctl_lag_base,
  input  logic [2*LENGTH_W-1:0] ctl_length,
  input  logic [1:0]            ctl_last
);

  localparam int PAIRS = LAGS / 2;

  logic                             rst_n_q;
  logic [127:0]                     s_tdata_q;
  logic                             s_tvalid_q;
  logic                             s_tuser_q;
  logic [1:0]                       ph_load_q;
  logic [1:0][PHASE_W-1:0]          ph_word_q;
  logic [1:0]                       ctl_capture_q;
  logic [1:0]                       ctl_pass_q;
  logic [1:0][LAG_W-1:0]            ctl_lag_base_q;
  logic [1:0][LENGTH_W-1:0]         ctl_length_q;
  logic [1:0]                       ctl_last_q;
  logic                             sample_beat;

  logic [1:0][SEED_W-1:0]           seed_x;
  logic [1:0][SEED_W-1:0]           seed_y;

  logic [1:0]                       write_enable;
  logic [1:0][7:0]                  write_address;
  logic [1:0]                       read_enable;
  logic [1:0][7:0]                  read_address;
  logic [1:0][63:0]                 read_data;
  logic [1:0][LAG_W-1:0]            lag_base;
  logic [1:0][PAIRS-1:0]            pilot_valid;
  logic [1:0][PAIRS-1:0]            pilot_first;
  logic [1:0][PAIRS-1:0]            pair_done;
  logic [1:0][PAIRS-1:0][3:0]       pilot_symbol;
  logic [1:0]                       window_end;
  logic [1:0]                       pair_valid;
  logic [1:0][LAG_W-1:0]            pair_lag;
  logic [1:0][3:0][ACC_W-1:5]       magnitude_even;
  logic [1:0][3:0][ACC_W-1:5]       magnitude_odd;
  logic [1:0]                       fit_valid;
  logic [1:0][LAG_W-1:0]            fit_lag;
  logic [1:0][FRAC_W-1:0]           fit_frac;
  logic [1:0][PEAK_W-1:0]           fit_peak;
  logic [1:0]                       fit_edge;

  logic [1:0][15:0]                 symbol_x;
  logic [1:0][15:0]                 symbol_y;
  logic                             symbol_valid;

  // Register the inputs.
  // They carry no reset, because the top's registers drive them low in reset.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    s_tdata_q <= s_tdata;
    s_tvalid_q <= s_tvalid;
    s_tuser_q <= s_tuser;
    ph_load_q <= ph_load;
    ph_word_q <= ph_word;
    ctl_capture_q <= ctl_capture;
    ctl_pass_q <= ctl_pass;
    ctl_lag_base_q <= ctl_lag_base;
    ctl_length_q <= ctl_length;
    ctl_last_q <= ctl_last;
  end

  assign sample_beat = s_tvalid_q & !s_tuser_q;

  // Configuration
  trb_part_config u_config (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .beat_valid (s_tvalid_q),
    .beat_user  (s_tuser_q),
    .beat_data  (s_tdata_q),
    .seed_x     (seed_x),
    .seed_y     (seed_y)
  );

  // Subcarrier 0 pilot path
  trb_capture u_capture0 (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .start         (ctl_capture_q[0]),
    .sample_valid  (sample_beat),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0])
  );

  trb_pilot_buffer u_pilot_buffer0 (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (s_tdata_q[63:0]),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0])
  );

  trb_pilot_gen u_pilot_gen0 (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .pass_start    (ctl_pass_q[0]),
    .pass_lag_base (ctl_lag_base_q[0]),
    .pass_length   (ctl_length_q[0]),
    .pass_last     (ctl_last_q[0]),
    .seed_x        (seed_x[0]),
    .seed_y        (seed_y[0]),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .lag_base      (lag_base[0]),
    .pilot_valid   (pilot_valid[0]),
    .pilot_first   (pilot_first[0]),
    .pair_done     (pair_done[0]),
    .pilot_symbol  (pilot_symbol[0]),
    .window_end    (window_end[0])
  );

  trb_correlator u_correlator0 (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .read_data      (read_data[0]),
    .pilot_valid    (pilot_valid[0]),
    .pilot_first    (pilot_first[0]),
    .pair_done      (pair_done[0]),
    .pilot_symbol   (pilot_symbol[0]),
    .lag_base       (lag_base[0]),
    .pair_valid     (pair_valid[0]),
    .pair_lag       (pair_lag[0]),
    .magnitude_even (magnitude_even[0]),
    .magnitude_odd  (magnitude_odd[0])
  );

  trb_peak_fit u_peak_fit0 (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .clear          (ctl_capture_q[0]),
    .pair_valid     (pair_valid[0]),
    .pair_lag       (pair_lag[0]),
    .magnitude_even (magnitude_even[0]),
    .magnitude_odd  (magnitude_odd[0]),
    .window_end     (window_end[0]),
    .est_valid      (fit_valid[0]),
    .est_lag        (fit_lag[0]),
    .est_frac       (fit_frac[0]),
    .est_peak       (fit_peak[0]),
    .est_edge       (fit_edge[0])
  );

  // Subcarrier 1 pilot path
  trb_capture u_capture1 (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .start         (ctl_capture_q[1]),
    .sample_valid  (sample_beat),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1])
  );

  trb_pilot_buffer u_pilot_buffer1 (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (s_tdata_q[127:64]),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1])
  );

  trb_pilot_gen u_pilot_gen1 (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .pass_start    (ctl_pass_q[1]),
    .pass_lag_base (ctl_lag_base_q[1]),
    .pass_length   (ctl_length_q[1]),
    .pass_last     (ctl_last_q[1]),
    .seed_x        (seed_x[1]),
    .seed_y        (seed_y[1]),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .lag_base      (lag_base[1]),
    .pilot_valid   (pilot_valid[1]),
    .pilot_first   (pilot_first[1]),
    .pair_done     (pair_done[1]),
    .pilot_symbol  (pilot_symbol[1]),
    .window_end    (window_end[1])
  );

  trb_correlator u_correlator1 (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .read_data      (read_data[1]),
    .pilot_valid    (pilot_valid[1]),
    .pilot_first    (pilot_first[1]),
    .pair_done      (pair_done[1]),
    .pilot_symbol   (pilot_symbol[1]),
    .lag_base       (lag_base[1]),
    .pair_valid     (pair_valid[1]),
    .pair_lag       (pair_lag[1]),
    .magnitude_even (magnitude_even[1]),
    .magnitude_odd  (magnitude_odd[1])
  );

  trb_peak_fit u_peak_fit1 (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .clear          (ctl_capture_q[1]),
    .pair_valid     (pair_valid[1]),
    .pair_lag       (pair_lag[1]),
    .magnitude_even (magnitude_even[1]),
    .magnitude_odd  (magnitude_odd[1]),
    .window_end     (window_end[1]),
    .est_valid      (fit_valid[1]),
    .est_lag        (fit_lag[1]),
    .est_frac       (fit_frac[1]),
    .est_peak       (fit_peak[1]),
    .est_edge       (fit_edge[1])
  );

  // Interpolators, one per polarization. Only the valid of u_interp_x0 is
  // used, because all four take the same beats.
  trb_interpolator u_interp_x0 (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .sample_valid (sample_beat),
    .sample_0     (s_tdata_q[15:0]),
    .sample_1     (s_tdata_q[31:16]),
    .ph_load      (ph_load_q[0]),
    .ph_word      (ph_word_q[0]),
    .symbol       (symbol_x[0]),
    .symbol_valid (symbol_valid)
  );

  trb_interpolator u_interp_y0 (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .sample_valid (sample_beat),
    .sample_0     (s_tdata_q[47:32]),
    .sample_1     (s_tdata_q[63:48]),
    .ph_load      (ph_load_q[0]),
    .ph_word      (ph_word_q[0]),
    .symbol       (symbol_y[0]),
    .symbol_valid ()
  );

  trb_interpolator u_interp_x1 (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .sample_valid (sample_beat),
    .sample_0     (s_tdata_q[79:64]),
    .sample_1     (s_tdata_q[95:80]),
    .ph_load      (ph_load_q[1]),
    .ph_word      (ph_word_q[1]),
    .symbol       (symbol_x[1]),
    .symbol_valid ()
  );

  trb_interpolator u_interp_y1 (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .sample_valid (sample_beat),
    .sample_0     (s_tdata_q[111:96]),
    .sample_1     (s_tdata_q[127:112]),
    .ph_load      (ph_load_q[1]),
    .ph_word      (ph_word_q[1]),
    .symbol       (symbol_y[1]),
    .symbol_valid ()
  );

  // Register the outputs
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      m_tvalid <= 1'b0;
      est_valid <= '0;
    end else begin
      m_tvalid <= symbol_valid;
      est_valid <= fit_valid;
    end
    m_tdata <= {symbol_y[1], symbol_x[1], symbol_y[0], symbol_x[0]};
    est_lag <= fit_lag;
    est_frac <= fit_frac;
    est_peak <= fit_peak;
    est_edge <= fit_edge;
  end

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule
