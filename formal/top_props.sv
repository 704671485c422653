// Top level properties at the partition ports

module top_props
  import trb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tuser
);

  trb_top u_top (
    .clk           (clk),
    .rst_n         (rst_n),
    .refclk        (1'b0),
    .ref_rst_n     (1'b0),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tuser  (),
    .tune_word     (),
    .tune_req      (),
    .tune_ack      (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'b0),
    .scan_out      ()
  );

  // Check subcarrier 0 of the chosen partitions
  for (genvar part = `FIRST_PART; part <= `LAST_PART; part++) begin : g_part
    localparam int LANE = 2 * part;

`ifdef CLEAR_AFTER_RESET
    // Mark a partition reset that no capture has followed yet, power-up included
    logic reset_pending = 1'b1;

    always_ff @(posedge clk)
      if (u_top.ctl_capture[LANE])
        reset_pending <= 1'b0;
      else if (!u_top.part_reset_n)
        reset_pending <= 1'b1;

    // No pass starts between a reset and the next capture
    always_comb
      assert (!(u_top.ctl_pass[LANE] && reset_pending && !u_top.ctl_capture[LANE]));
`endif

`ifdef PASS_CONTROLS
    // Count the cycles of the pass that the partition reads, until a
    // partition reset stops it
    logic [8:0] pass_age = '0;
    logic       last_before = 1'b0;

    always_ff @(posedge clk) begin
      if (!u_top.part_reset_n)
        pass_age <= '0;
      else if (u_top.ctl_pass[LANE])
        pass_age <= 9'd1;
      else if (pass_age != '0 && pass_age != 9'(WINDOW))
        pass_age <= pass_age + 9'd1;
      else
        pass_age <= '0;
      last_before <= u_top.ctl_last[LANE];
    end

    // Pass lengths of 8 or more that end by word 251, the last pass exactly
    // there, and a last-pass flag that changes only with a pass, while no
    // pass reads or in a partition reset
    always_comb begin
      if (u_top.ctl_pass[LANE]) begin
        assert (u_top.ctl_length[LANE] >= 8'd8);
        assert ({1'b0, u_top.ctl_lag_base[LANE][LAG_W-1:1]} + {1'b0, u_top.ctl_length[LANE]} <= 9'(WINDOW - LAGS / 2));
        if (u_top.ctl_last[LANE])
          assert ({1'b0, u_top.ctl_lag_base[LANE][LAG_W-1:1]} + {1'b0, u_top.ctl_length[LANE]} == 9'(WINDOW - LAGS / 2));
      end
      assert (u_top.ctl_last[LANE] == last_before || u_top.ctl_pass[LANE] || pass_age == '0 || !u_top.part_reset_n);
    end
`endif
  end

`ifdef LOAD_AFTER_BEATS
  // Count the sample beats at u_interp_y0 of u_part0 since its reset, up to
  // two, power-up included
  logic [1:0] beat_count = 2'd0;

  always_ff @(posedge clk)
    if (!u_top.u_part0.u_interp_y0.rst_n)
      beat_count <= 2'd0;
    else if (u_top.u_part0.u_interp_y0.sample_valid && beat_count != 2'd2)
      beat_count <= beat_count + 2'd1;

  // No phase load there out of reset before the cycle of the second beat
  always_comb
    assert (!(u_top.u_part0.u_interp_y0.ph_load && u_top.u_part0.u_interp_y0.rst_n
              && beat_count + 2'(u_top.u_part0.u_interp_y0.sample_valid) < 2'd2));
`endif

`ifdef PASS_HELPERS
  // Tie subcarrier 4's window, passes and estimate to its arming, for
  // k-induction
  localparam int HELPED = 4;

  logic settled;
  logic window_busy;
  logic fit_busy;
  logic [9:0] fit_stage;

  assign fit_stage = {u_top.u_part2.u_pilot_gen0.window_end, u_top.u_part2.u_peak_fit0.fit_delay,
                      u_top.u_part2.u_peak_fit0.dividing, u_top.u_part2.u_peak_fit0.est_valid,
                      u_top.u_part2.est_valid[0], u_top.u_acquisition.g_lane[HELPED].est_valid_q};

  assign fit_busy = u_top.u_part2.u_pilot_gen0.window_end || u_top.u_part2.u_peak_fit0.fit_delay != '0
                    || u_top.u_part2.u_peak_fit0.dividing || u_top.u_part2.u_peak_fit0.est_valid
                    || u_top.u_part2.est_valid[0] || u_top.u_acquisition.g_lane[HELPED].est_valid_q;

  assign settled = u_top.reset_n && u_top.part_reset_n && u_top.u_part2.rst_n_q;
  assign window_busy = u_top.u_acquisition.g_lane[HELPED].capturing || u_top.u_acquisition.g_lane[HELPED].passing
                       || u_top.u_acquisition.g_lane[HELPED].last_held || u_top.ctl_pass[HELPED]
                       || g_part[2].pass_age != '0 || u_top.u_part2.ctl_pass_q[0] || u_top.u_part2.u_pilot_gen0.read_enable
                       || u_top.u_part2.u_pilot_gen0.window_end || u_top.u_part2.u_peak_fit0.fit_delay != '0
                       || u_top.u_part2.u_peak_fit0.dividing || u_top.u_part2.u_peak_fit0.est_valid
                       || u_top.u_part2.est_valid[0];

  always_comb begin
    if (settled && window_busy) begin
      assert (u_top.u_acquisition.g_lane[HELPED].in_flight);
      assert (!u_top.u_acquisition.g_lane[HELPED].armed_q);
      assert (!u_top.ctl_capture[HELPED]);
    end
    if (u_top.u_acquisition.g_lane[HELPED].capturing)
      assert (!u_top.u_acquisition.g_lane[HELPED].passing);
    if (settled && (g_part[2].pass_age != '0 || u_top.u_part2.ctl_pass_q[0] || u_top.u_part2.u_pilot_gen0.read_enable))
      assert (!u_top.u_acquisition.g_lane[HELPED].capturing);
    assert (g_part[2].pass_age <= 9'(WINDOW));
    if (settled && u_top.u_acquisition.g_lane[HELPED].passing)
      assert (g_part[2].pass_age != '0 && g_part[2].pass_age[7:0] == u_top.u_acquisition.g_lane[HELPED].window_count);
    if (settled && u_top.u_acquisition.g_lane[HELPED].passing)
      assert (!u_top.ctl_last[HELPED] && !u_top.u_part2.ctl_last_q[0]
              && (g_part[2].pass_age < 9'd2 || !u_top.u_part2.u_pilot_gen0.last_pass));
    if (settled && u_top.u_part2.ctl_pass_q[0])
      assert (g_part[2].pass_age == 9'd1);
    if (settled && u_top.u_part2.u_pilot_gen0.read_enable)
      assert (u_top.u_part2.u_pilot_gen0.read_address == 8'd255 ? g_part[2].pass_age <= 9'd1
              : g_part[2].pass_age == 9'(u_top.u_part2.u_pilot_gen0.read_address) + 9'd2);
    if (settled && fit_busy) begin
      assert (!u_top.u_part2.u_pilot_gen0.read_enable || u_top.u_part2.u_pilot_gen0.window_end);
      assert (g_part[2].pass_age == '0);
      assert (!u_top.u_part2.ctl_pass_q[0]);
      assert (!u_top.u_acquisition.g_lane[HELPED].capturing && !u_top.u_acquisition.g_lane[HELPED].passing);
      assert (!u_top.u_acquisition.g_lane[HELPED].last_held && !u_top.ctl_pass[HELPED]);
      assert ((fit_stage & (fit_stage - 10'd1)) == '0);
    end
    if (u_top.u_acquisition.g_lane[HELPED].capturing || u_top.u_acquisition.g_lane[HELPED].passing
        || u_top.u_acquisition.g_lane[HELPED].last_held || u_top.ctl_pass[HELPED]) begin
      assert (u_top.ctl_length[HELPED] == (u_top.u_acquisition.g_lane[HELPED].window_acquire ? 8'(ACQ_LENGTH) : 8'(TRACK_LENGTH)));
      assert (u_top.ctl_lag_base[HELPED][2:0] == '0);
      assert (u_top.ctl_lag_base[HELPED] <= 9'((ACQ_PASSES - 1) * LAGS));
      if (!u_top.u_acquisition.g_lane[HELPED].window_acquire)
        assert (u_top.ctl_lag_base[HELPED] == '0 && u_top.ctl_last[HELPED] && !u_top.u_acquisition.g_lane[HELPED].passing);
      else
        assert (u_top.ctl_last[HELPED] == (u_top.ctl_lag_base[HELPED] == 9'((ACQ_PASSES - 1) * LAGS)));
      if (u_top.u_acquisition.g_lane[HELPED].passing)
        assert (u_top.ctl_lag_base[HELPED] <= 9'((ACQ_PASSES - 2) * LAGS));
      if (u_top.u_acquisition.g_lane[HELPED].capturing || u_top.u_acquisition.g_lane[HELPED].last_held)
        assert (u_top.ctl_lag_base[HELPED] == '0);
    end
  end
`endif

endmodule
